# Sombor-LLS functional mode, 1.41 GHz grade

source constraints/grade_1410.sdc
source constraints/mode_func.sdc
