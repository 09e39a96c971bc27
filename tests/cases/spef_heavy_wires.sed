# Parasitics with every wire's resistance five times over and its
# capacitance at 5 pF a unit, about four and a half times the slow corner's
s/^\*C_UNIT [0-9.]* PF$/*C_UNIT 5 PF/
s/^\*R_UNIT 1 OHM$/*R_UNIT 5 OHM/
