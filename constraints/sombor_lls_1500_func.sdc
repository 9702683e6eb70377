# Sombor-LLS functional mode, 1.5 GHz grade

source constraints/grade_1500.sdc
source constraints/mode_func.sdc
