# Port loads

set_load 4 [all_outputs]
