# Sombor-LLS scan shift mode, 1.5 GHz grade

source constraints/grade_1500.sdc
source constraints/mode_shift.sdc
