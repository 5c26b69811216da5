# Link ports

# Forward the link clock
create_generated_clock -name lo_clk -source [get_ports li_clk] -master_clock link_clk -combinational [get_ports lo_clk]
set_clock_uncertainty -setup 0.6 [get_clocks lo_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lo_clk]

# Time the input pixel on both edges
set pixel_in [get_ports li_data*]
set_input_delay -clock link_clk -min 2.0 $pixel_in
set_input_delay -clock link_clk -max 7.0 $pixel_in
set_input_delay -clock link_clk -clock_fall -min 2.0 -add_delay $pixel_in
set_input_delay -clock link_clk -clock_fall -max 7.0 -add_delay $pixel_in

# Time the input markers on the rising edge
set markers_in [get_ports {li_valid li_line li_page}]
set_input_delay -clock link_clk -min 2.0 $markers_in
set_input_delay -clock link_clk -max 17.0 $markers_in

# Time the ready to the SoC
set_output_delay -clock link_clk -min 0.0 [get_ports li_ready]
set_output_delay -clock link_clk -max 0.0 [get_ports li_ready]

# Hold the output pixel and markers to lo_clk
set pixel_out [get_ports lo_data*]
set markers_out [get_ports {lo_valid lo_line lo_page}]
set_output_delay -clock lo_clk -min 1.5 [concat $pixel_out $markers_out]
set_output_delay -clock lo_clk -max -1.5 [concat $pixel_out $markers_out]
set_output_delay -clock lo_clk -clock_fall -min 1.5 -add_delay $pixel_out
set_output_delay -clock lo_clk -clock_fall -max -1.5 -add_delay $pixel_out

# Every link output, lo_clk included, changes when its multiplexer select follows li_clk.
# Compare each output with lo_clk on that same edge, rising with rising and falling with falling.
# This only tightens the setup check, which the default would make against the next edge. The testbench
# asserts that no link output moves between two edges of lo_clk while pixels flow.
# Before the clock tree lo_clk has no latency, so the comparison waits for the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set output_select [get_pins u_core.u_link_tx.*_mux.u_mux/S]
    set_multicycle_path 0 -setup -rise_from [get_clocks link_clk] -through $output_select -rise_to [get_clocks lo_clk]
    set_multicycle_path -1 -hold -rise_from [get_clocks link_clk] -through $output_select -rise_to [get_clocks lo_clk]
    set_multicycle_path 0 -setup -fall_from [get_clocks link_clk] -through $output_select -fall_to [get_clocks lo_clk]
    set_multicycle_path -1 -hold -fall_from [get_clocks link_clk] -through $output_select -fall_to [get_clocks lo_clk]
}

# The receiver's ready is asynchronous and reaches only a synchronizer.
# Bound it to half a link cycle in place of an input delay.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports lo_ready]
set_false_path -hold -from [get_ports lo_ready]
