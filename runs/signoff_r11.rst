Release 1.2
===========

A fresh clone of commit 34b7297, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``, 75 minutes) and then ``signoff run signoff/deskew.toml --release -j 8 --out build/signoff/release`` on the same build. Commit 34b7297 carries the spare cells, the ``REVISION`` register and its tie pairs, the change stage, the strict antenna deck in ``make signoff`` and the figures that the sign-off of run R10 recorded. Its ``final.def`` is byte for byte the one of run R10 and the base of the change stage's run R12.

A first clean checkout, of commit 182ee7b, gave ``SIGNOFF PASS`` on the same layout, but ``make signoff`` failed in the hand-off check: the hand-off parasitics left 816 drivers unannotated at every corner. They were the open outputs of the spare cells, which are on no net and have nothing to annotate. Commit b68eaa4 has the check count only drivers on a net, name the open outputs, and fail on parasitics that lack a net (``bad_handoff_spef``). Nothing in the layout changed, and the run was made again from a new clone.

.. code-block:: text

   make signoff
   PASS  slack        57 of 57 items passed, 178 s
   PASS  power        5 of 5 items passed, 624 s
   PASS  ir           2 of 2 items passed, 1062 s
   PASS  lvs          25 of 25 items passed, 1342 s
   PASS  gatesim      24 of 24 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 2543 s
   PASS  drc          3 of 3 items passed, 3898 s
         note: not counted: 781 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ok   utilization: (576422 + 1246129) um2 / 3538080 um2 = 51.51%, target 52 +- 1.0%
   ok   chains: 8 chains hold all 7321 flops, lengths 912 to 917 (0.55%, limit 5%), every scan enable on scan_en
   ok   spares: 51 groups of 17 cells (867 spares, 255 ties), inputs tied and outputs open, every logic cell within 242 um of a group (_43762_)
   ok   revision: 8 bits, each a tie-high and tie-low pair within 10.0 um, one driving the bit
   Floorplan check passed
   Scan shift passed: 8 chains of 912 to 917 flops, 1898 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist, from the pins and over SPI, and cleared by the next BIST (35 s)
   ok   spef: fast_1p32V_m40C: capacitance at 0.88 of nominal, every driver on a net annotated (816 outputs on no net)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   bad_handoff_lef: the check failed, as it must
   bad_handoff_liberty: the check failed, as it must
   bad_handoff_spef: the check failed, as it must
   Memory paths passed: worst setup slack 1.039 ns at u_core.u_strip_ram0.u_macro/A_DOUT[59], margin 0.4 ns
   The table total is within 0.5% of the report's power_mw (+0.0000 mW)
   strict antenna deck 1728 s
   Strict antenna deck: no markers

.. code-block:: text

   signoff run --release
   PASS  slack        57 of 57 items passed, 195 s
   PASS  power        5 of 5 items passed, 615 s
   PASS  drc          3 of 3 items passed, 1266 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 1474 s
   PASS  gatesim      24 of 24 items passed, 1666 s
   PASS  mutants      2 of 2 items passed, 1826 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 31 minutes and caught 28 of 30 and 15 of 20 mutants, as ``make signoff`` did. The extra DRC rules and the strict antenna deck ran under ``make signoff`` only.

The figures equal those that run R10 recorded: 26.10 mW on the workload (goal at most 35.0, release 1.1 27.32, release 1.0 43.70), worst setup slack +0.132 ns (``lo_data[3]`` in func mode at the slow corner), worst hold slack +0.024 ns (``din_q[17]`` to ``A_DIN[17]`` of ``u_strip_ram2`` at the fast corner in every mode), 30,869 synthesized cells, 28,712 logic cells, 776,723 um2 of standard cells (57.2% of the core with the memories), 2.90 m of wire and 0.16% of static drop. Coverage is 99.1% of lines and 97.5% of branches, and the mutant check caught 28 of 30 and 15 of 20. The bench measured BIST at 5,139 edges from the pins and 5,136 periods from ``COMMAND.BIST``.

Against release 1.1 (run R9) the standard-cell area grew from 766,936 to 776,723 um2 (the spares and ties take 15,731 um2), the power fell by 1.2 mW, and the worst hold slack fell from +0.041 to +0.024 ns. The hold path moved from the row memory's ``A_BIST_ADDR[2]`` to a data input of ``u_strip_ram2``, whose flop stands about 250 um from the memory pin in this placement. The memory paths' worst setup slack fell from +1.503 to +1.039 ns, still above the 0.4 ns margin. The spares sit in the rows, held static in reset or tied low, and draw only leakage.

The worst hold path is the one that the change stage's test raised in run R12, to +0.356 ns, by a spare delay cell and metal alone.
