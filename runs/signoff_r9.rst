Release 1.1
===========

A fresh clone of commit 737578f, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``, 70 minutes) and then ``signoff run signoff/deskew.toml --release -j 8 --out build/signoff/release`` on the same build. Commit 737578f carries the forty clock gates of the specification's section Clock gating and the figures that run R8 recorded. The routed layout is the one of run R8 (the same DEF, byte for byte).

.. code-block:: text

   make signoff
   PASS  slack        57 of 57 items passed, 171 s
   PASS  power        5 of 5 items passed, 526 s
   PASS  lvs          25 of 25 items passed, 1098 s
   PASS  ir           2 of 2 items passed, 1207 s
   PASS  gatesim      24 of 24 items passed, 2312 s
   PASS  mutants      2 of 2 items passed, 2572 s
   PASS  drc          3 of 3 items passed, 3696 s
         note: not counted: 781 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Floorplan check passed
   Scan shift passed: 8 chains of 912 to 917 flops, 1898 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist, from the pins and over SPI (27 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   bad_handoff_lef: the check failed, as it must
   bad_handoff_liberty: the check failed, as it must
   Memory paths passed: worst setup slack 1.503 ns at u_core.u_strip_ram0.u_macro/A_DOUT[47], margin 0.4 ns
   The table total is within 0.5% of the report's power_mw (+0.0000 mW)

.. code-block:: text

   signoff run --release
   PASS  slack        57 of 57 items passed, 171 s
   PASS  power        5 of 5 items passed, 523 s
   PASS  lvs          25 of 25 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1500 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1910 s
   PASS  mutants      2 of 2 items passed, 2121 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 36 minutes and caught 28 of 30 and 15 of 20 mutants, as ``make signoff`` did.

Every figure equals that of run R8 but one: 27.316 mW on the workload (goal at most 35.0, release 1.0 43.703), worst setup slack +0.083 ns (``lo_data[7]`` in func mode at the slow corner), worst hold slack +0.041 ns (``A_BIST_ADDR[2]`` of the row memory at the fast corner), 30,861 synthesized cells, 766,936 um2 of standard cells, 2.83 m of wire and 0.18% of static drop. The mutant check caught 28 of 30 and 15 of 20, where run R8 caught 14 of 20. In this run sign-off set the FINISH mutant of the control draw aside by its rule on a RAM's idle pins and drew another, which the bench caught, and in run R8 the same rule's analysis did not settle it. The power table by kind and by unit is the one in runs/signoff_r8.rst.

The stricter antenna deck (the kit's antenna deck without the diode credit) is not part of ``make signoff``. It ran once by hand, single-threaded for 27 minutes, on the GDS of run R8, which comes from the same DEF, and reported no marker. The extra DRC rules ran under ``make signoff`` only, since ``--release`` leaves them out above 10,000 cells.
