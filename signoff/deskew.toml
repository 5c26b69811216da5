include = "signoff/deskew.limits.toml"
design = "design.json"

# The layout under sign-off is metal revision 2, drawn in metal on the base layers of the base build
[vars]
build = "build/deskew_eco"
base = "build/deskew"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Cell views as the layout flow reads them, the pad ring's included

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# Corners, with the cell views that synthesis and the layout flow read and the pad ring's

[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Port budgets that the specification leaves to the implementation

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["li_ready", "irq", "bist_done"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [40.0, 50.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["bist"]
input_pct = [40.0, 50.0]

[[timing.port]]
name = ["lo_clk", "lo_valid", "lo_line", "lo_page"]
modes = ["bist"]
output_ns = [0.0, 0.0]

# Pads and port registers

[[timing.macro_pin]]
name = ["u_pad_li_ready/pad", "u_pad_lo_clk/pad", "u_pad_lo_data_*/pad", "u_pad_lo_valid/pad", "u_pad_lo_line/pad",
        "u_pad_lo_page/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_done/pad"]
reason = "the output pads drive the 10 pF board load, past their Liberty limit but within their delay tables"

[[timing.offset]]
name = ["u_core.u_link_rx.capture_*"]
reason = "the input capture flops hang on a short branch of link_clk of their own to keep the 2 ns hold window"

[[timing.offset]]
name = ["u_core.u_regfile.irq$*", "u_core.u_bist_ctrl.done$*"]
reason = "the port registers of irq and bist_done are clocked 0.5 ns ahead, since their pads take 4.5 ns of the period into 10 pF"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.wr_gray", "u_core.u_in_fifo.rd_gray", "u_core.u_out_fifo.wr_gray", "u_core.u_out_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, one bit changes for each push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.u_wr_reset.u_second", "u_core.u_in_fifo.u_rd_reset.u_second", "u_core.u_out_fifo.u_wr_reset.u_second",
        "u_core.u_out_fifo.u_rd_reset.u_second"]
modes = ["func"]
reason = "the reset state of each FIFO side, a level that the other side waits for"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.gen_word*", "u_core.u_out_fifo.gen_word*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle", "u_core.u_regfile.ack_toggle"]
reason = "SPI request and acknowledge, one toggle for each register access"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata", "u_core.u_regfile.rdata"]
reason = "request and read data, held from before their toggle until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist_ctrl.running"]
reason = "BIST hold of li_ready, a level for the whole run"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.overrun_toggle"]
reason = "one toggle for each pixel dropped at a full input FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["lo_ready"]
reason = "the receiver's ready, asynchronous at the pin"

[[crossing]]
scheme = "reset"
from = ["u_core.u_pass_ctrl.link_reset_req", "u_core.u_pass_ctrl.fifo_reset_req"]
reason = "soft resets from the core, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "the SPI logic leaves reset with spi_cs_n, and the host keeps spi_cs_n high and spi_sclk idle around a chip reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "bist"]
reason = "test mode bypasses the reset synchronizers, and the tester releases rst_n between clock pulses"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pads, held at one value in each mode"

# Metal revision 2 keeps the base layers, the pins and the outline of revision 0's layout
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only revision: the saturation flag is drawn in spare cells and metal, and li_ready's reset is moved in metal, on release 1.6's base layers"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["lo_data[0]", "lo_data[1]", "lo_data[2]", "lo_data[3]", "lo_data[4]", "lo_data[5]", "lo_data[6]", "lo_data[7]"]
stage = "layout"
reason = "scan flops and chains come in after synthesis, and the chains end on lo_data[7:0] in test mode"
