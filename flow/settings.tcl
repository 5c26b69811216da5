# Layout settings

# Whole flow
set flow_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_site CoreSite
# Keep signal wires off the top metals, which carry the supply grid
set flow_signal_layers Metal2-Metal5
set flow_track_pitch_x 0.48
set flow_track_pitch_y 0.42
# Time setup and hold at both corners from the clock tree on
set flow_corners {
  slow {
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
  }
  fast {
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
  }
}
# Time and repair the test modes too from the clock tree on, which is built for the functional mode
set flow_test_modes {bist shift}
# Extraction rules, and the scale on capacitance by which sign-off reads the slow and fast corners
set flow_extraction_rules ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set flow_corner_capacitance {slow 1.12 fast 0.88}
set flow_clock_gate_cells {sg13g2_slgcp_1}
# Worst setup slack at the slow corner and worst hold slack at both corners that the layout must keep in every
# mode (release 1.4's figures)
set flow_setup_target 0.135
set flow_hold_target 0.059
set flow_dont_use {sg13g2_IOPad* sg13g2_sdfbbp_* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Floorplan
# The die width comes from the north pads and the fillers kept between them, and the core height gave 52%
# starting utilization with the frozen netlist (see the plan, section Floorplan). The die height keeps the die
# area within the specification's bound.
set floorplan_die {3842.00 1855.98}
set floorplan_core {360.00 362.88 3480.00 1496.88}
set floorplan_utilization 0.52
set floorplan_bond_pad 70
set floorplan_seal_ring 70
# Leave room between pads and core for the core ring
set floorplan_ring_gap 40

# Pad ring
set pads_corner sg13g2_Corner
# The kit's 70 um bond pad as the flow's platform lays it out
set pads_bond_master bondpad_70x70
set pads_bond_lef platforms/ihp-sg13g2/lef/bondpad_70x70.lef
set pads_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
# Pairs of pads, left then right along their edge, that break the kit's contact and via spacing where they abut:
# an IOVdd pad against the next pad on its right. The narrowest filler goes between them.
set pads_apart {u_pad_iovdd1 u_pad_iovss1 u_pad_iovdd2 u_pad_iovss2}
set pads_spacer sg13g2_Filler200

# Macros
set macros_link_band 60
set macros_halo_pins 40
set macros_halo_sides 20
set macros_drop_channel 100

# Power grid
# Budget the core at 60 mW from 1.2 V, doubled, until the workload gives a figure.
# A memory draws its largest access energy (91.4 pJ, write-through) in every cycle.
set pdn_core_power_mw 60
set pdn_supply_volts 1.2
set pdn_current_margin 2.0
set pdn_clock_mhz 120
set pdn_macro_access_pj 91.4
set pdn_drop_pct 3
set pdn_ring_width 10
set pdn_ring_spacing 5
set pdn_strap_width 6
set pdn_strap_pitch 150
set pdn_pad_strap_width 30
set pdn_m5_width 2
set pdn_macro_pitch 25
# TM2.bR: 5 um between TopMetal2 lines wider than 5 um that run side by side for over 50 um
set pdn_wide_width 5
set pdn_wide_spacing 5
set pdn_wide_run 50

# Scan
set scan_enable_pad u_pad_scan_en
set scan_in_pad u_pad_li_data_%d
set scan_out_pad u_pad_lo_data_%d
set scan_out_pin A1
set scan_sync_first *u_first
set scan_head_flops {u_core.u_link_rx.capture_high*}
set scan_chains 8
set scan_balance 0.05
# Snake each chain through bands of this height
set scan_band 20
set scan_en_fanout 8
set scan_en_leaf sg13g2_buf_2
set scan_en_trunk sg13g2_buf_4

# Global placement
set place_link_pads {u_pad_l[io]_*}
set place_link_clocks {u_pad_li_clk u_pad_lo_clk}
# Keep the status outputs' port registers within this depth of their pads, since the pads take half the period
set place_status_pads {u_pad_irq u_pad_bist_done u_pad_spi_miso}
set place_status_depth 40
set place_status_span 20
set place_density 0.62
set place_seed 1
set place_timing_driven 1

# Spare cells
# One group in each 250 um square of the core that holds logic; the mix follows the design's own cells.
set spares_tile 250
set spares_min_cells 20
set spares_spacing 150
# Every logic cell lies within this distance, in x plus y, of a group
set spares_reach 250
set spares_group {
  sg13g2_inv_2 2
  sg13g2_buf_2 2
  sg13g2_dlygate4sd3_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a21oi_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_sdfrbpq_1 2
  sg13g2_antennanp 1
}
set spares_tie sg13g2_tielo
set spares_tie_fanout 8

# Detailed placement
set detail_max_displacement 200

# Clock trees
# Liberty's fanout limit of 8 holds for clock nets too, so a leaf drives 8 pins at most.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_buffer_distance 1000
set cts_max_skew 0.15
# Clock the memories 0.6 ns ahead of their flops (see flow/cts.tcl)
set cts_macro_offset 0.6
set cts_macro_pins {u_core.*.u_macro/A_CLK u_core.*.u_macro/A_BIST_CLK}
# Clock the port registers of irq and bist_done 0.5 ns ahead of their flops (see flow/cts.tcl)
set cts_status_pads {u_pad_irq u_pad_bist_done}
set cts_status_offset 0.5
# Give the input link's capture flops short branches of their own, 4 flops a leaf
set cts_capture_flops {u_core.u_link_rx.capture_*}
set cts_capture_leaf_size 4
set cts_capture_root sg13g2_buf_8
set cts_capture_leaf sg13g2_buf_4
set cts_link_clock_pad u_pad_li_clk
set cts_capture_inverter {sg13g2_inv_2 Y}
# Give the link output muxes' selects, the forwarded clock's among them, a branch of their own, 4 selects a leaf
set cts_select_muxes {u_core.u_link_tx.*_mux.u_mux}
set cts_select_count 16
set cts_select_root sg13g2_buf_16
set cts_select_leaf sg13g2_buf_4
set cts_select_leaf_size 4
set cts_forward_pin {u_core.u_lo_clk_mux.u_mux A0}
set cts_forward_delay sg13g2_dlygate4sd2_1
# Sizes of the forwarded clock's delay cell, and the cells that may stand behind it, to centre the output window
set cts_forward_delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set cts_forward_trims {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set cts_forward_ports {lo_data*}
set cts_keep_cells {scan_en_*_buffer}
set cts_setup_margin 0.05
set cts_hold_margin 0.1

# Global routing
# Cut Metal2 and Metal3 capacity, where pin access and the rails crowd, more than the layers above
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set grt_diode sg13g2_antennanp
set grt_antenna_margin 30
set grt_setup_margin 0.15
set grt_hold_margin 0.05
# Slew repair aims under the limit by this share, in percent: a net of the register file's read
# multiplexer left at its limit (2.51 ns) on the global routes read 3.18 ns at sign-off, which extracts
# the detailed routes with 12% more capacitance at the slow corner.
set grt_slew_margin 30
# Capacitance repair aims under each driver's limit by this share, in percent, for the same reason: two scan
# enable buffers left under their 0.30 pF limit on the global routes read 0.32 and 0.34 pF on the detailed routes.
set grt_cap_margin 20
# Every cell pin of the kit's slow timing view has this slew limit, in ns
set grt_slew_limit 2.507
set grt_slew_buffer sg13g2_buf_4

# Decoupling capacitance
# Capacitance in fF of each decap cell, largest first, by ngspice AC at 1.2 V, typical models
set decap_cells {sg13g2_decap_8 35.46 sg13g2_decap_4 17.92}
set decap_clock_radius 10
# Share of the rows with registers that count as busy, densest first
set decap_busy_share 0.25
set decap_link_band 60
# Plain fill sites kept on each side of a spare cell
set decap_spare_sites 1

# Detailed routing
# Fill the gaps that the decap stage left with plain fill cells after routing.
# Decap goes in before detailed routing, so that the router keeps its Via1 landings clear of the decap's Metal1.
# Decap added after routing broke no Metal1 rule on release 1.2, where no landing reached past its cell.
set route_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair after routing
# Setup and hold repair aim this far past the layout's targets. The layout tool's timer read hold at the fast
# corner within 3 ps of sign-off on release 1.5, and setup 60 ps short of it at the link outputs.
set repair_setup_margin 0.02
set repair_hold_margin 0.015
# Hold endpoints within this much over the target are padded too, for the difference between the timers
set repair_hold_select 0.01
# Delay cells for hold, shortest first
set repair_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set repair_path_classes {
  reset {*/RESET_B rst_n}
  memory {*.u_macro/*}
  link {li_* lo_* u_core.u_link_*}
  spi {spi_* u_core.u_spi_slave.*}
  regfile {u_core.u_regfile.*}
}
# Decap comes out only in tiles whose last droop estimate, workload or BIST, stays this far under the margin line,
# and at most this share of a tile's decap capacitance.
set repair_droop_table runs/droop_r22.csv
set repair_droop_line 16.2
set repair_droop_guard 0.5
set repair_tile_share 0.02
# A new cell's sites lie within this distance, and a femtofarad of decap taken counts as this many microns
set repair_search_radius 60
set repair_decap_cost 0.5

# Metal revisions
# Liberty's fanout limit, which every net that a change touches keeps
set eco_fanout 8
