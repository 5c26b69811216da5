# Chip synthesis

set top $::env(TOP)
set output $::env(SYNTH_NETLIST)
set cells_report $::env(SYNTH_CELLS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(NUM_THREADS)

# Read the slow corner, cells first for the units and macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar pads, scan flops, latches, delay and physical cells from mapping
# Scan flops come in after the floorplan, and the wrappers instantiate the latch-based clock gates.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_* sg13g2_slgcp_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_* sg13g2_buf_16 sg13g2_inv_16
}

# Keep every register of the text so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Defines from the flow, such as the one that gives the base layers' own metal revision
set defines {}
if {![info exists ::env(RTL_DEFINES)]} {
  error "RTL_DEFINES is not set: give it empty for the revised design"
}
foreach name [split [string trim $::env(RTL_DEFINES)]] {
  lappend defines -define $name
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design $top
read_sdc $::env(SDC)

# Keep every pad, read or not
set_dont_touch [get_cells u_pad_*]

# Keep both ties of each revision bit for a metal-only change
set_dont_touch [get_cells -hierarchical *u_revision*]

synthesize
write_netlist $output

report_results
report_memories
report_cell_usage -flat > $cells_report
