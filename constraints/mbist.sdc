# Memory BIST: the sequencer and collars run the macros at the link clock while
# the TAP starts the test and reads the results on TCK. The timing is that of
# functional mode, since BIST uses the same clocks and the same macro ports.
source constraints/func.sdc
