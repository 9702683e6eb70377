# Synthesis of sombor_lls
#
# Run from the project root: gatesyn tools/synth.tcl
# Environment: LLS_NUM_VC, SYNTH_RTL (file list), SYNTH_SDC, SYNTH_NETLIST,
# SYNTH_REPORTS, PLATFORM_DIR.

set top sombor_lls
set num_vc $::env(LLS_NUM_VC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
puts "synth: $top with LLS_NUM_VC=$num_vc"

set_thread_count 4

# Read the slow corner, LVT first
# The first library sets the time unit (ps). LVT gives the flops and clock
# cells, RVT and SLVT the rest; the macros' views are typical only and in ns,
# so they come last.
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin
# Only DFFHQNx1 to x3 have one (SDFHx1 to x3), which the layout swaps in after
# the floorplan. Negative-edge, set/reset and x4 flops, latches and the scan
# flops themselves stay out, as do the platform's weak cells and the SLVT
# buffers, which would spend the SLVT share on repeaters.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* SDFL* ICG*
    BUF*_SL INV*_SL CKINV*_SL HB*
    FAx1_* HAxp5_*
}

# Clock gates for registers that share an enable
# Wide registers that load under one enable take a clock gate in place of
# their hold multiplexers. The gate's test enable is tied low here and joined
# to the scan enable by the layout (flow/scan_swap.tcl), as the gates that the
# RTL places are.
if {[info exists ::env(LLS_CLOCK_GATING)] && $::env(LLS_CLOCK_GATING) ne "0"} {
    unset_dont_use ICGx1_ASAP7_75t_R
    set gating_args [list -cells ICGx1_ASAP7_75t_R -min_bits $::env(LLS_CLOCK_GATING)]
    if {[info exists ::env(LLS_CLOCK_GATE_MAX_BITS)] && $::env(LLS_CLOCK_GATE_MAX_BITS) ne ""} {
        lappend gating_args -max_bits $::env(LLS_CLOCK_GATE_MAX_BITS)
    }
    set_clock_gating {*}$gating_args
    puts "synth: clock gating of enables shared by $::env(LLS_CLOCK_GATING) bits or more"
}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -define LLS_NUM_VC=$num_vc {*}$::env(SYNTH_RTL)

# Keep the hand-built clock muxes
foreach clock {ring phy_tx phy_rx reg} {
    set_dont_touch [list u_clk_${clock}_mux.u_mux u_clk_${clock}_mux.u_select_inv]
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $::env(SYNTH_REPORTS)/stages
write_netlist $::env(SYNTH_NETLIST)

# Reports
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/checks.rpt
report_wns > $reports/wns.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
puts "synth: wrote $::env(SYNTH_NETLIST)"
