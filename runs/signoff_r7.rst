Release 1.0
===========

A fresh clone of commit 5fda440, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``, 65 minutes) and then ``signoff run signoff/deskew.toml --release -j 8`` on the same build (25 minutes). Commit 5fda440 adds the link-output assertion to the testbench and is otherwise the commit of run R6. The routed layout is the one of runs R5 and R6 (the same DEF, byte for byte).

.. code-block:: text

   make signoff
   PASS  bench        17 of 17 items passed, 33 s
   PASS  slack        57 of 57 items passed, 147 s
   PASS  exceptions   3 of 3 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 1741 s
   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 3380 s
         note: not counted: 781 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Floorplan check passed
   Scan shift passed: 8 chains of 912 to 917 flops, 1898 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist, from the pins and over SPI (25 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   bad_handoff_lef: the check failed, as it must
   bad_handoff_liberty: the check failed, as it must
   Memory paths passed: worst setup slack 1.447 ns at u_core.u_profile_ram3.u_macro/A_DOUT[42], margin 0.4 ns

   signoff run --release
   PASS  slack        57 of 57 items passed, 163 s
   PASS  lvs          25 of 25 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1259 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1360 s
   PASS  mutants      2 of 2 items passed, 1486 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run R6: worst setup slack +0.111 ns (``lo_data[8]`` in func mode at the slow corner), worst hold slack +0.058 ns (``u_profile_ram0`` ``A_DIN[55]`` at the fast corner), 32,854 synthesized cells, 41,033 routed logic cells, 779,680 um2 of standard cells, 2.85 m of wire, 43.7 mW on the workload and 0.39% of static drop. The bench with its new assertion passed on the RTL and on both netlists, and the mutant check still catches 26 of 30 and 18 of 20.

Not run: the stricter antenna deck, which found nothing on the same GDS in run R6. The extra DRC rules ran under ``make signoff`` only, since ``--release`` leaves them out above 10,000 cells.
