# deliberate bad input: the first placed cell of the top moves 9 um east
0,/PLACED ( [0-9]* /s/PLACED ( \([0-9]*\) /PLACED ( 9\1 /
