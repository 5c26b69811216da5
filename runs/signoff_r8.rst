Clock gating
============

Release 1.0 drew 43.7 mW on the workload run (run R7, runs/power_r7.rst), and 31.6 mW of it went to the flip-flops and the clock tree, mostly to registers that are clocked in every cycle and seldom change. Run R8 is the first layout with the forty clock gates of the specification's section Clock gating (commits ae29a2e and cf8bcbf), built by the unchanged flow at ``NUM_THREADS=8`` and judged by sign-off. Its power check gave 27.3 mW, 16.4 mW less than release 1.0 and 7.7 mW inside the goal of 35.0 mW.

The layout
----------

The flow placed every new gate beside its registers without help. The clock-tree and global-route stages now list each gate with its registers, its distance from their centre, how far its clock leads theirs and the slack of its enable at the slow corner (``report_clock_gates`` in ``flow/common.tcl``). From the global-route log:

.. code-block:: text

   u_core.u_bist_ctrl.u_sequence_gate.u_gate   223 registers, 136.3 um from their centre, slow 1.322 ns ahead, fast 0.579 ns ahead, enable slack 3.082 ns
   u_core.u_coef_table.u_write_gate.u_gate     576 registers,  10.1 um from their centre, slow 0.936 ns ahead, fast 0.407 ns ahead, enable slack 3.008 ns
   u_core.u_regfile.u_answer_gate.u_gate        17 registers,  17.1 um from their centre, slow 0.604 ns ahead, fast 0.254 ns ahead, enable slack 4.150 ns
   u_core.u_regfile.u_request_gate.u_gate       25 registers,  12.3 um from their centre, slow 0.624 ns ahead, fast 0.266 ns ahead, enable slack 4.300 ns
   u_core.u_regfile.u_result_gate.u_gate       157 registers,   7.7 um from their centre, slow 0.800 ns ahead, fast 0.348 ns ahead, enable slack 3.112 ns
   u_core.u_regfile.u_settings_gate.u_gate     371 registers, 102.6 um from their centre, slow 0.831 ns ahead, fast 0.361 ns ahead, enable slack 3.362 ns
   u_core.u_regfile.u_tan_gate.u_gate          256 registers,  12.5 um from their centre, slow 0.791 ns ahead, fast 0.347 ns ahead, enable slack 3.214 ns
   u_core.u_scorer.u_window_gate.u_gate        590 registers,   9.7 um from their centre, slow 0.873 ns ahead, fast 0.386 ns ahead, enable slack 3.024 ns

The 32 FIFO word gates stand 1 to 26 um from their 26 registers, with 3.4 to 15.4 ns of enable slack. The sequencer gate and the settings gate stand farther from the centre of their registers because these are spread out: the nine collars lie beside their memories, and the settings feed both passes. The tree below each gate is built from its output, and every gate's clock leads its registers' by the depth of that tree, 0.5 to 1.3 ns at the slow corner, which the enable slack already allows for.

Synthesis gave 30,861 cells in sign-off's count (32,854 in release 1.0), because the 832 FIFO word registers lost their write multiplexers to the gates. Global routing left the same 10 tracks of overflow on 10 edges as release 1.0, and the router ended with no violation.

Power
-----

The power was first measured on this layout by sign-off's power check alone, in an output folder of its own (``--only power``, 27.316 mW), before the whole sign-off ran. ``make power-breakdown`` sums sign-off's power table by kind and by unit and compares it with release 1.0. The flip-flops fell from 21.6 to 9.6 mW and the clock tree from 10.0 to 5.6 mW, while the 42 gates take 0.07 mW. The pads, which drive the board's 10 pF, are unchanged.

.. code-block:: text

   Kind                              Before mW  After mW  Difference mW
   flip-flops                           21.584     9.605        -11.979
   clock tree buffers and inverters     10.024     5.568         -4.456
   clock gates                           0.008     0.068         +0.060
   output pads                          10.841    10.841          0.000
   input, supply and bond pads           0.037     0.038         +0.001
   other logic                           0.918     0.905         -0.013
   SRAM macros                           0.292     0.292          0.000
   total                                43.703    27.316        -16.387

.. code-block:: text

   Unit              Before mW  After mW  Difference mW   Flops mW before, after   Tree mW before, after
   u_regfile             6.037     0.442         -5.595          4.117, 0.095            1.920, 0.347
   u_coef_table          3.999     0.063         -3.936          2.781, 0.004            1.218, 0.059
   u_out_fifo            3.075     0.517         -2.558          2.117, 0.217            0.958, 0.300
   u_scorer              2.653     0.277         -2.375          1.817, 0.175            0.836, 0.102
   u_bist_ctrl           1.838     0.070         -1.768          1.170, 0.025            0.668, 0.045
   u_in_fifo             1.466     0.701         -0.764          0.915, 0.427            0.551, 0.274
   u_pass_ctrl           2.009     2.406         +0.397          1.347, 1.346            0.662, 1.060
   other units and pads 23.626    22.840         -0.786
   total                43.703    27.316        -16.387

The tree power of ``u_pass_ctrl`` rose by 0.4 mW in the breakdown only because it splits each shared tree buffer by the registers below it: the buffers that fed both the pass control and the now gated units count wholly to the pass control. Its flip-flops are unchanged. The input FIFO keeps more than the others because its words are written at the link's rate in every pass.

Timing
------

Sign-off's slack check on the same layout (``signoff run`` with ``--only`` on the changed checks and ``--record``, whose figures commit 737578f holds in runs/signoff.csv) met every item in all three modes at every corner. The enable of each gate is timed by the gate cell's own setup and hold checks at ``GATE``, which are endpoints of the setup and hold items like any register input.

.. code-block:: text

   output_setup/func/slow_1p08V_125C  0.083201 ns (at least 0), li_clk to lo_data[7]
   setup/func/slow_1p08V_125C         0.86559 ns (at least 0), u_core.u_regfile.step2[1]$_DFFE_PN0P_/Q to u_core.u_vshear.column_sum[31]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C          0.040541 ns (at least 0), u_core.u_bist_ctrl.u_row_collar.bist_addr[2]$_DFF_PN0_/Q to u_core.u_row_ram.u_macro/A_BIST_ADDR[2]

Setup is +0.083 ns at worst (release 1.0: +0.111 ns), again at the output link window, which the gates do not touch. Hold is +0.041 ns at worst (release 1.0: +0.058 ns), now at the row memory's BIST address. That is the case that the gating review raised (G-2): the collars now hang on the tree below the sequencer gate, and the row collar's address register drives a memory that is clocked ahead of it. The flow's hold repair keeps 0.1 ns at its own estimate, and sign-off, with routed parasitics, finds 0.041 ns.

Whole sign-off
--------------

``make signoff`` on the same build (``NUM_THREADS=8``, 72 minutes; the build folder held earlier runs, so this is not the release run) passed every check and every project script:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 207 s
   PASS  power        5 of 5 items passed, 715 s
   PASS  lvs          25 of 25 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1432 s
   PASS  gatesim      24 of 24 items passed, 2308 s
   PASS  mutants      2 of 2 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 3591 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Scan shift passed: 8 chains of 912 to 917 flops, 1898 shifts each
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist, from the pins and over SPI (24 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   Memory paths passed: worst setup slack 1.503 ns at u_core.u_strip_ram0.u_macro/A_DOUT[47], margin 0.4 ns

The goal ``power_mw`` passed at 27.316 mW (at most 35). The static drop fell with the power, to 0.18% (2.15 mV). Coverage is 99.1% of lines and 97.5% of branches (release 1.0: 99.1% and 99.1%), and the mutant check catches 28 of 30 over all modules and 14 of 20 in control logic (release 1.0: 26 of 30 and 18 of 20). Four control survivors change logic behind a closed gate, and tb/README.rst gives each reason. DRC with the kit's extra rules found nothing, and the bench passed on the RTL and on both netlists.

Not run: the stricter antenna deck.
