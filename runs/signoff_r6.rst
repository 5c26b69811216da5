First sign-off pass from a clean checkout
=========================================

A fresh clone of commit 931f2d8, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``, 70 minutes) and then ``signoff run signoff/deskew.toml --release -j 8`` on the same build (28 minutes). The layout is byte for byte that of run R5 (the same ``final.def`` and netlist), and the GDS carries the shortened GatPoly fill stripes.

.. code-block:: text

   make signoff
   PASS  slack        57 of 57 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3651 s
         note: not counted: 781 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run --release
   PASS  drc          3 of 3 items passed, 1373 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks on the same build passed: floorplan, scan shift (8 chains of 912 to 917 flops, 1,898 shifts each), X propagation, the BIST fault simulation on ``final.v`` (9 of 9 memories, from the pins and over SPI), memory paths (+1.447 ns) and the hand-off views (timing models within 21.0, 11.8 and 5.3 ps of the routed chip at the slow, typical and fast corners, against a tolerance of 25 ps), with both hand-off bad cases failing as they must.

The DRC with the kit's extra rules, which found 42,719 GFil.c markers in run R5, now finds none.

The stricter antenna deck that the kit's notes describe (its ``antenna.drc`` with the diode credit removed, so that a net counts as protected only by its own diode) was run by hand on the same GDS: KLayout, 29 minutes, no marker in any category. It is not part of ``make signoff``.

Sign-off's exceptions check notes that the multicycle paths from ``link_clk`` to ``lo_clk`` (``constraints/ports_link.tcl``, lines 38 to 41) need the project's own proof or assertion, and none existed. The testbench now asserts that no link output moves between two edges of ``lo_clk`` while pixels flow (commit 5fda440), and the release is built again from that commit in run R7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R5
     - Run R6
   * - verdict of ``make signoff``
     - FAIL (drc, stale pending rows, record)
     - PASS, 30 checks
   * - DRC markers, extra rules
     - 42,719 (GFil.c)
     - 0
   * - worst setup / hold slack (ns)
     - +0.111 / +0.058
     - +0.111 / +0.058
