# Memory BIST and scan capture mode

set constraints [file dirname [info script]]

# Leave the scan path, with every flop on core_clk through the test clock muxes
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clock the core and every other flop
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Read the clocks, board and tester ports
source [file join $constraints clocks.tcl]
source [file join $constraints board.tcl]
set test_clock_name core_clk
source [file join $constraints ports_test.tcl]

# Give the tester outputs until the second core_clk edge after a change
# No output is strobed at speed in BIST: the tester reads bist_done as a level, and the chain outputs
# carry nothing in this mode.
set_output_delay -clock $test_clock -max [expr {-$test_period}] $tester_out
source [file join $constraints reset.tcl]
