#!/bin/sh
# Inputs of the droop estimate cases
set -eu
out=$1
mkdir -p "$out"

# Write the layout, netlist and parasitics here at run time, because the project keeps no such files.
# Tile x0y0 (x 10 to 100 um) holds the gated flops, which the power table loads with 1 mW each, one decap
# cell and twenty fill cells. Tile x1y0 holds the root's flop, the clock buffer and fifty decap cells, and
# the supply pair stands below it.
{
  cat <<'END'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( -100000 -300000 ) ( 300000 40000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 375 BY 1 STEP 480 0 ;
COMPONENTS 80 ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 0 -200000 ) N ;
    - u_pad_vdd0 sg13g2_IOPadVdd + FIXED ( 110000 -200000 ) N ;
    - u_pad_vss0 sg13g2_IOPadVss + FIXED ( 190000 -200000 ) N ;
    - u_gate_a.u_gate sg13g2_slgcp_1 + PLACED ( 12000 10000 ) N ;
    - u_bank.q0 sg13g2_dfrbp_1 + PLACED ( 24000 10000 ) N ;
    - u_bank.q1 sg13g2_dfrbp_1 + PLACED ( 24000 13780 ) FS ;
    - u_logic sg13g2_nand2_1 + PLACED ( 48000 10000 ) N ;
    - decap_0 sg13g2_decap_8 + SOURCE DIST + PLACED ( 60000 17560 ) N ;
    - clkbuf_0 sg13g2_buf_1 + PLACED ( 110400 10000 ) N ;
    - u_root_q sg13g2_dfrbp_1 + PLACED ( 120000 10000 ) N ;
END
  for index in $(seq 0 19); do
    echo "    - FILLER_$index sg13g2_fill_8 + SOURCE DIST + PLACED ( $((12000 + index * 3840)) 21340 ) FS ;"
  done
  for index in $(seq 1 50); do
    echo "    - decap_$index sg13g2_decap_8 + SOURCE DIST + PLACED ( $((98640 + index % 25 * 3360)) $((13780 + index / 26 * 3780)) ) N ;"
  done
  cat <<'END'
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 190000 13780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 21340 ) ( 190000 21340 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 190000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 17560 ) ( 190000 17560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 25120 ) ( 190000 25120 ) ;
END SPECIALNETS
END DESIGN
END
} >"$out/layout.def"

cat >"$out/netlist.v" <<'END'
module tiny (core_clk, a, en, rst_n, y);
  input core_clk;
  input a;
  input en;
  input rst_n;
  output y;
  wire clk_pad;
  wire clk_root;
  wire gclk;
  wire q0;
  wire q1;
  wire rq;

  sg13g2_IOPadIn u_pad_clk (.pad(core_clk), .p2c(clk_pad));
  sg13g2_IOPadVdd u_pad_vdd0 ();
  sg13g2_IOPadVss u_pad_vss0 ();
  sg13g2_buf_1 clkbuf_0 (.A(clk_pad), .X(clk_root));
  sg13g2_slgcp_1 \u_gate_a.u_gate  (.CLK(clk_root), .GATE(en), .SCE(rst_n), .GCLK(gclk));
  sg13g2_dfrbp_1 \u_bank.q0  (.CLK(gclk), .D(a), .RESET_B(rst_n), .Q(q0), .Q_N());
  sg13g2_dfrbp_1 \u_bank.q1  (.CLK(gclk), .D(q0), .RESET_B(rst_n), .Q(q1), .Q_N());
  sg13g2_nand2_1 u_logic (.A(q1), .B(rq), .Y(y));
  sg13g2_dfrbp_1 u_root_q (.CLK(clk_root), .D(y), .RESET_B(rst_n), .Q(rq), .Q_N());
endmodule
END

cat >"$out/parasitics.spef" <<'END'
*SPEF "ieee 1481-1999"
*DESIGN "tiny"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk_pad
*2 clk_root
*3 gclk
*4 q0
*5 q1
*6 rq
*7 y
*11 u_pad_clk
*12 clkbuf_0
*13 u_gate_a\.u_gate
*14 u_bank\.q0
*15 u_bank\.q1
*16 u_logic
*17 u_root_q

*PORTS
core_clk I
y O

*D_NET *1 0.008
*CONN
*I *11:p2c O *D sg13g2_IOPadIn
*I *12:A I *D sg13g2_buf_1
*CAP
1 *12:A 0.008
*END

*D_NET *2 0.012
*CONN
*I *12:X O *D sg13g2_buf_1
*I *13:CLK I *D sg13g2_slgcp_1
*I *17:CLK I *D sg13g2_dfrbp_1
*CAP
1 *12:X 0.012
*END

*D_NET *3 0.006
*CONN
*I *13:GCLK O *D sg13g2_slgcp_1
*I *14:CLK I *D sg13g2_dfrbp_1
*I *15:CLK I *D sg13g2_dfrbp_1
*CAP
1 *13:GCLK 0.006
*END

*D_NET *4 0.004
*CONN
*I *14:Q O *D sg13g2_dfrbp_1
*I *15:D I *D sg13g2_dfrbp_1
*CAP
1 *14:Q 0.003
2 *14:Q *5:1 0.001
*END

*D_NET *5 0.004
*CONN
*I *15:Q O *D sg13g2_dfrbp_1
*I *16:A I *D sg13g2_nand2_1
*CAP
1 *15:Q 0.003
2 *15:Q *4:1 0.001
*END

*D_NET *6 0.010
*CONN
*I *17:Q O *D sg13g2_dfrbp_1
*I *16:B I *D sg13g2_nand2_1
*CAP
1 *17:Q 0.010
*END

*D_NET *7 0.005
*CONN
*P y O
*I *16:Y O *D sg13g2_nand2_1
*I *17:D I *D sg13g2_dfrbp_1
*CAP
1 *16:Y 0.005
*END
END

# Give every decap and fill cell a row of the power table, as the power tool does
{
  printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'
  while read -r name cell internal switching leakage total; do
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$cell" "$internal" "$switching" "$leakage" "$total"
  done <<'END'
u_pad_clk sg13g2_IOPadIn 1e-05 2e-05 1e-09 3.0001e-05
u_pad_vdd0 sg13g2_IOPadVdd 0.0 0.0 1e-09 1e-09
u_pad_vss0 sg13g2_IOPadVss 0.0 0.0 1e-09 1e-09
u_gate_a.u_gate sg13g2_slgcp_1 3e-06 1e-06 4e-10 4.0004e-06
u_bank.q0 sg13g2_dfrbp_1 8e-04 2e-04 6e-10 1.0000006e-03
u_bank.q1 sg13g2_dfrbp_1 8e-04 2e-04 6e-10 1.0000006e-03
u_logic sg13g2_nand2_1 1e-06 1e-06 2e-10 2.0002e-06
clkbuf_0 sg13g2_buf_1 3e-06 3e-06 3e-10 6.0003e-06
u_root_q sg13g2_dfrbp_1 5e-06 1e-06 6e-10 6.0006e-06
END
  for index in $(seq 0 19); do
    printf 'FILLER_%s\tsg13g2_fill_8\t0.0\t0.0\t0.0\t0.0\n' "$index"
  done
  for index in $(seq 0 50); do
    printf 'decap_%s\tsg13g2_decap_8\t0.0\t0.0\t3e-10\t3e-10\n' "$index"
  done
} >"$out/instances.tsv"

cat >"$out/activity.tcl" <<'END'
set "::so::activity(core_clk)" {2.4e+08 0.5}
set "::so::activity(a)" {1.2e+07 0.5}
set "::so::activity(en)" {1.2e+07 0.25}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(u_pad_clk.p2c)" {2.4e+08 0.5}
set "::so::activity(clkbuf_0.A)" {2.4e+08 0.5}
set "::so::activity(clkbuf_0.X)" {2.4e+08 0.5}
set "::so::activity(u_gate_a.u_gate.CLK)" {2.4e+08 0.5}
set "::so::activity(u_gate_a.u_gate.GATE)" {1.2e+07 0.25}
set "::so::activity(u_gate_a.u_gate.GCLK)" {6e+07 0.125}
set "::so::activity(u_bank.q0.CLK)" {6e+07 0.125}
set "::so::activity(u_bank.q0.Q)" {6e+06 0.5}
set "::so::activity(u_bank.q0.Q_N)" {6e+06 0.5}
set "::so::activity(u_bank.q1.CLK)" {6e+07 0.125}
set "::so::activity(u_bank.q1.Q)" {6e+06 0.5}
set "::so::activity(u_bank.q1.Q_N)" {6e+06 0.5}
set "::so::activity(u_logic.A)" {6e+06 0.5}
set "::so::activity(u_logic.B)" {1.2e+06 0.1}
set "::so::activity(u_logic.Y)" {6e+06 0.9}
set "::so::activity(u_root_q.CLK)" {2.4e+08 0.5}
set "::so::activity(u_root_q.Q)" {1.2e+06 0.1}
set "::so::activity(u_root_q.Q_N)" {1.2e+06 0.9}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
END

# The slowest net toggles 1.2e6 times a second against 1.2e8 cycles, so the trace must cover 100 cycles.
# The gate opens in 30 of its 200 cycles, in two bursts.
cat >"$out/gates.trace" <<'END'
# gate trace: first cycle, its rising core_clk edge in ns, cycles, open gates and accesses
# an access is r (read), w (write), b (both) or e (enable alone) and the number of the memory
gate 0 tb.dut.u_gate_a
0 4.167 70
70 587.477 10 0
80 670.807 10
90 754.137 20 0
110 920.797 90
end 200
END

cat >"$out/caps.csv" <<'END'
# Figures of scripts/cell_caps.py on the kit's cell netlist, copied for this case
master,capacitance_ff,slow_ff,source
sg13g2_buf_1,4.0613,,"cell netlist, inputs low"
sg13g2_decap_8,35.4748,33.7665,"cell netlist, inputs low"
sg13g2_dfrbp_1,23.4125,,"cell netlist, inputs low"
sg13g2_fill_8,0.0000,,"cell netlist, inputs low"
sg13g2_nand2_1,4.2966,,"cell netlist, inputs low"
sg13g2_slgcp_1,18.2387,,"cell netlist, inputs low"
END
