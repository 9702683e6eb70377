# Spare-cell mapping of the ECO logic
#
# Run from the project root: gatesyn tools/eco_map.tcl MODULE SOURCE NETLIST [BUDGET_PS]

lassign $argv module source netlist budget
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the RVT cells of the spare clusters
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

# Allow only the masters of a spare cluster
set_dont_use {*}
unset_dont_use {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}

read_rtl -top $module $source

# Map for delay where the block has a budget
# Inputs come from spare flops or inverters, and each output drives a few
# spare gates.
if {$budget ne ""} {
    set_max_delay $budget -from [all_inputs] -to [all_outputs]
    set_load 3 [all_outputs]
    set_driving_cell -lib_cell INVx2_ASAP7_75t_R -pin Y [all_inputs]
    puts "eco_map: $module within $budget ps"
}
synthesize -effort high
write_netlist $netlist
report_cell_usage
puts "eco_map: wrote $netlist"
