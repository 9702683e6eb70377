# Sombor-LLS timing-model constraints, 1.41 GHz grade

source constraints/grade_1410.sdc
source constraints/mode_model.sdc
