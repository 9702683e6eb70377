# Sombor-LLS layout constraints, 1.5 GHz grade

# One layout serves both grades. The 1.5 GHz grade differs only in the ring
# clock's period and setup uncertainty, and every bound of the 1.41 GHz grade
# is looser, so the layout is closed at the faster grade.
source constraints/grade_1500.sdc
source constraints/mode_flow.sdc
