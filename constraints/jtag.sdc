# JTAG: the TAP alone on TCK, with the rest of the chip in functional mode
source constraints/func.sdc
