# The first VDD feed point moves 1 um west by hand, off the generator's grid.
0,/\["M9", 9\.5, 6\.5\]/s//["M9", 8.5, 6.5]/
