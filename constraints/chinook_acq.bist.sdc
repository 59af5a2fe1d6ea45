# chinook_acq, memory BIST mode
# BIST mode is the functional mode with every macro's BIST port selected, so the same
# clocks time the BIST paths at the core clock's period.
set bist_enable 1
source constraints/chinook_acq.func.sdc
