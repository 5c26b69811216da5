Release 1.0 power breakdown
===========================

The power of the release 1.0 layout (run R7, commit 5fda440) is summed here by kind of cell and by unit, so that later layouts can be judged against it. The figures are those of the sign-off power step: the workload run of the testbench (``test=workload``), functional mode, typical corner (``typ_1p20V_25C``), with routed parasitics. They add up to 43.703 mW, as the report does. The tables come from one run of the breakdown script on that sign-off folder and the routed netlist:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/deskew/power/instances.tsv \
       --report build/signoff/deskew/report.json \
       --netlist build/deskew/final.v --run R7 --csv runs/power_r7.csv

   Read 135,719 instances
   Read 135,538 instances on 41,702 nets
   181 bond pads, pad fillers and corners of the table are not in the netlist, as expected
   Split 1,312 clock tree cells over 28 units by their sinks: 7,321 flops, 18 macro clock pins, 16 mux selects, 1 output pad (7,321 of 7,321 flops)
   The table total is within 0.5% of the report's power_mw (+0.0000 mW)

The sums are kept in ``power_r7.csv`` for the comparison (``--before runs/power_r7.csv``) on the next layout.

Where the power goes
--------------------

The flip-flops take 21.6 mW, half of the chip, and 21.4 mW of it is internal power while their outputs switch only 0.14 mW. In the activity that sign-off annotated, a flop output makes 1.1 million transitions per second on average against 142 million at its clock pin, and 2,143 of the 7,321 flops never change in the workload. Most of this power is therefore spent clocking registers that seldom change. The flops and the clock tree (10.0 mW) together take 31.6 mW, or 72% of the total.

The output pads take 10.8 mW, 9.5 mW of it switching power, because every output drives the board's 10 pF load in the sign-off constraints. The forwarded ``lo_clk`` alone takes 6.2 mW of it (row ``u_pad_lo_clk`` of the power table).

Among the units, ``u_regfile`` leads with 6.0 mW, then ``u_coef_table`` (4.0 mW) and ``u_out_fifo`` (3.1 mW). The shear and strip-memory units run at about 1 uW per flop, against about 5 uW in the register file, the coefficient table and the controllers.

.. table:: Power by kind, run R7

   ================================  =========  ===========  ============  ==========  ========  ======
   Kind                              Instances  Internal mW  Switching mW  Leakage mW  Total mW   Share
   ================================  =========  ===========  ============  ==========  ========  ======
   flip-flops                            7,321       21.439         0.140       0.005    21.584   49.4%
   clock tree buffers and inverters      1,310        4.373         5.651       0.001    10.024   22.9%
   clock gates                               2        0.005         0.003       0.000     0.008    0.0%
   output pads                              20        1.295         9.546       0.000    10.841   24.8%
   input, supply and bond pads             104        0.019         0.018       0.000     0.037    0.1%
   other logic                          32,399        0.290         0.623       0.004     0.918    2.1%
   SRAM macros                               9        0.288         0.001       0.003     0.292    0.7%
   fill, tap and antenna                94,554        0.000         0.000       0.000     0.000    0.0%
   total                               135,719       27.709        15.981       0.013    43.703  100.0%
   ================================  =========  ===========  ============  ==========  ========  ======

.. table:: Power by unit, run R7

   ================  =====  =======  ===========  ========  =======  =============  ========
   Unit              Flops  Flop mW  uW per flop  Other mW  SRAM mW  Clock tree mW  Total mW
   ================  =====  =======  ===========  ========  =======  =============  ========
   u_regfile           844    4.117         4.88     0.000    0.000          1.920     6.037
   u_coef_table        576    2.781         4.83     0.000    0.000          1.218     3.999
   u_out_fifo          464    2.117         4.56     0.000    0.000          0.958     3.075
   u_scorer            590    1.817         3.08     0.000    0.000          0.836     2.653
   u_pass_ctrl         271    1.347         4.97     0.000    0.000          0.662     2.009
   u_bist_ctrl         227    1.170         5.16     0.000    0.000          0.668     1.838
   u_profile_acc       356    1.119         3.14     0.000    0.000          0.505     1.624
   u_in_fifo           464    0.915         1.97     0.000    0.000          0.551     1.466
   u_vshear            793    0.781         0.99     0.000    0.000          0.300     1.082
   u_profile_ram3      204    0.657         3.22     0.000    0.010          0.304     0.972
   u_profile_ram2      204    0.661         3.24     0.000    0.011          0.287     0.959
   u_decimator         208    0.674         3.24     0.000    0.000          0.283     0.957
   u_profile_ram1      204    0.648         3.18     0.000    0.011          0.276     0.934
   u_profile_ram0      204    0.652         3.20     0.000    0.010          0.269     0.932
   u_hshear1           316    0.376         1.19     0.000    0.000          0.121     0.497
   u_hshear2           323    0.340         1.05     0.000    0.000          0.121     0.461
   u_strip_ram0        204    0.218         1.07     0.000    0.061          0.086     0.365
   u_strip_ram3        204    0.216         1.06     0.000    0.061          0.085     0.362
   u_strip_ram2        204    0.217         1.06     0.000    0.061          0.081     0.359
   u_strip_ram1        204    0.216         1.06     0.000    0.061          0.081     0.358
   u_link_tx            61    0.126         2.07     0.014    0.000          0.172     0.313
   u_link_rx            58    0.182         3.15     0.000    0.000          0.115     0.297
   u_row_ram            60    0.198         3.30     0.000    0.005          0.082     0.285
   u_spi_slave          72    0.013         0.18     0.000    0.000          0.031     0.043
   u_core_reset          2    0.010         5.22     0.000    0.000          0.009     0.020
   u_pipe_reset          2    0.010         5.15     0.000    0.000          0.004     0.015
   u_link_reset          2    0.005         2.25     0.000    0.000          0.004     0.009
   u_lo_clk_mux          0    0.000                  0.005    0.000          0.000     0.005
   u_link_clk_n_mux      0    0.000                  0.003    0.000          0.000     0.003
   u_link_clk_mux        0    0.000                  0.003    0.000          0.000     0.003
   gen_scan_mux          0    0.000                  0.002    0.000          0.000     0.002
   gen_data_mux          0    0.000                  0.002    0.000          0.000     0.002
   u_link_clk_inv        0    0.000                  0.001    0.000          0.000     0.001
   u_spi_clk_mux         0    0.000                  0.000    0.000          0.000     0.000
   u_spi_clk_n_mux       0    0.000                  0.000    0.000          0.000     0.000
   u_spi_clk_inv         0    0.000                  0.000    0.000          0.000     0.000
   u_lo_line_mux         0    0.000                  0.000    0.000          0.000     0.000
   u_lo_valid_mux        0    0.000                  0.000    0.000          0.000     0.000
   u_lo_page_mux         0    0.000                  0.000    0.000          0.000     0.000
   pad ring              0    0.000                 10.878    0.000          0.002    10.880
   top level             0    0.000                  0.887    0.000          0.000     0.887
   total             7,321   21.584         2.95    11.796    0.292         10.032    43.703
   ================  =====  =======  ===========  ========  =======  =============  ========

.. table:: Sign-off report and power table, run R7

   ======================  =========  =============================================  ========  =============
   Report figure           Report mW  Table kinds                                    Table mW  Difference mW
   ======================  =========  =============================================  ========  =============
   power_mw                   43.703  all kinds                                        43.703          0.000
   sequential_power_mw        21.584  flip-flops                                       21.584          0.000
   clock_power_mw             10.062  clock tree buffers and inverters, clock gates    10.032         -0.031
   combinational_power_mw      0.887  other logic, fill, tap and antenna                0.918         +0.031
   macro_power_mw              0.292  SRAM macros                                       0.292          0.000
   pad_power_mw               10.878  output pads, input, supply and bond pads         10.878          0.000
   ======================  =========  =============================================  ========  =============

How the tables are made
-----------------------

Kinds are taken from the cell names in the table and clock tree cells from their instance names. A unit is the second level of the instance name under ``u_core``. Synthesis flattened the core, so its combinational cells carry no unit in their names. Their 0.887 mW stands in the row ``top level``, and the ``Other mW`` of a unit holds only the cells that kept its name (tie cells and the hand-placed muxes). The ``pad ring`` row holds the pads.

The clock tree column splits the power of each of the 1,312 tree cells (the two clock gates among them) over the units of the clock pins that it feeds, in proportion to their count. The walk through the netlist passes through further buffers, inverters, clock gates and the six clock muxes and inverters on the clock paths, whose own power stays in their units. Besides the 7,321 flops it ends at 18 memory clock pins (``A_CLK`` and ``A_BIST_CLK`` of each memory share a net, so each memory counts twice), at the select pins of the 16 data muxes in ``u_link_tx`` (which the link clock drives), and at the ``lo_clk`` output pad.

The report groups 0.031 mW more as clock power than the tree cells and clock gates here, and as much less as combinational power. The sequential, macro and pad figures and the total agree with the table to 0.001 mW.

The SRAM figures rest on the memories' typical timing models and are estimates. Glitch power is left out, because the activity comes from a simulation without cell delays. The split of ``u_bist_ctrl`` into its collars (``--collars``) was not recorded here.
