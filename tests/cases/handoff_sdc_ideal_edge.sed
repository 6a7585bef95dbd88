# The partition's constraints in one file, read without sign-off's procs, as
# the hand-off once left a chip team to read them: every port budget counts
# from the ideal clock edge at the pin.
/^source /d
s/\[at_mean_arrival \([a-z]*\)\]/"-clock \1"/
