# Deskew coprocessor, chip level
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks, 3% of each period for setup and 50 ps for hold

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["link_clk", "lo_clk"]
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Input link, valid from 3 ns before to 2 ns after each edge of li_clk

[[timing.port]]
name = ["li_data*"]
modes = ["func"]
input_ns = [2.0, 7.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["li_valid", "li_line", "li_page"]
modes = ["func"]
input_ns = [2.0, 17.0]
against = "pin"

# Output link, within 1.5 ns of the forwarded clock at the pins

[[timing.port]]
name = ["lo_data*"]
modes = ["func"]
output_ns = [1.5, -1.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["lo_valid", "lo_line", "lo_page"]
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"

# MISO valid 15 ns after SCLK falls, sampled on the next rise at 20 MHz

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"

# Tester outputs in bist mode, strobed no sooner than the second core_clk edge after a change

[[timing.port]]
name = ["li_ready", "lo_data*", "spi_miso", "irq", "bist_done"]
modes = ["bist"]
output_ns = [0.0, -8.333]
against = "pin"

# Board load on every output pad

[[timing.port]]
name = ["*"]
load_ff = 10000

# Link rate over each pass, and the March C- length

[[goal]]
figure = "bench_pixel_rate_mpps"
min = 49.0

[[goal]]
figure = "bench_bist_cycles"
max = 12000

# Outline at RTL freeze: die width from the north pads, core height from 52% starting utilization

[[goal]]
figure = "die_area_um2"
max = 7132000

# Power on the whole workload run, functional mode, typical corner: 20% below release 1.0

[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 35.0
