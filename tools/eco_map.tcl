# Map the logic of a metal revision onto the spare cell types alone
# Environment: PATCH_TOP, PATCH_FILES (its RTL), PATCH_NETLIST (output), PATCH_CELLS (the cell types allowed,
# as Liberty names) and PATCH_PERIOD (ns), with PDK_ROOT and NUM_THREADS.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set_thread_count $::env(NUM_THREADS)
read_liberty $liberty
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar every cell of the library but the allowed ones
set file [open $liberty]
set text [read $file]
close $file
set allowed [split [string trim $::env(PATCH_CELLS)]]
set barred {}
foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
  if {[lsearch -exact $allowed $cell] < 0} {
    lappend barred $cell
  }
}
if {[llength $barred] == 0} {
  error "no cell of $liberty read"
}
foreach cell $allowed {
  if {[lsearch -exact [regexp -all -inline {[A-Za-z0-9_]+} $text] $cell] < 0} {
    error "the allowed cell $cell is not in $liberty"
  }
}
set_dont_use $barred

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(PATCH_TOP) {*}[split [string trim $::env(PATCH_FILES)]]
link_design $::env(PATCH_TOP)
synthesize -period $::env(PATCH_PERIOD) -goal area
write_netlist $::env(PATCH_NETLIST)
report_cell_usage -flat
