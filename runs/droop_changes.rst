Supply droop changes of release 1.5
===================================

Release 1.4 met the droop budget of 18 mV a rail with 0.3 mV to spare on the workload. These runs find what drew the current steps near the budget on the release 1.4 layout, estimate each change tried, and follow the changes through three layouts to the one that release 1.5 keeps. Every figure is the droop estimate of ``make check-droop`` at commit 310c6ee or later (neighbourhood data charge, design margin, window explanation), in mV a rail.

Windows near the budget on the release 1.4 layout
-------------------------------------------------

Run R15's build (commit aee62c4): its power tables, parasitics, traces and the power tables of ``make check-bist-ir``. The estimate lists each window whose worst tile comes within 2 mV of the budget, what changes in it, and how much of the worst tile's droop is the package's response to the whole core (the same window with the core's charge spread evenly over the tiles) and how much is local.

.. list-table::
   :header-rows: 1

   * - Trace and cycles
     - Worst tile
     - Droop
     - Package / local
     - What starts or stops
   * - workload 848 to 858
     - x10y0
     - 17.8
     - 15.4 / 2.4
     - the analysis pass gate opens at 848, and all four profile memories start the 512-cycle clear at 858, written in every cycle
   * - BIST 104,127
     - x7y0
     - 16.6 (16.4 at the workload's data charge)
     - 13.2 / 3.4
     - a register write in the first session of a BIST by command: the request, answer and settings gates open, and the settings gate clocks 371 registers
   * - BIST 5,170
     - x13y7
     - 16.5 (15.8)
     - 13.8 / 2.7
     - the session boundary: the five memories of the first session stop at 5,169, the analysis gate closes and the rotation gate opens with the four strip memories at 5,170

In each window the package's response to the whole core is most of the droop, so a change must lower the step of the whole core's current, not the charge of one tile. BIST's data charge from its own sessions is 64.7 and 83.5 pC a cycle against the workload's mean of 48.4, which BIST took up to release 1.4. The sessions' power tables show why: the idle datapath is clocked by its pass gate (the vertical shear alone 26.7 pC a cycle in the second session), and the data pins of every memory toggle in almost every cycle, at 100 million toggles a second each. With its own data charge BIST reads 16.6 mV on this layout, with the workload's mean 16.4 mV.

.. code-block:: text

   R15 workload 848-858: x10y0 17.8 mV a rail, 15.4 mV of it the package's response to the whole core and 2.4 mV local
   R15 BIST data charge, first session: 64.7 pC a cycle ..., against 48.4 pC at the workload's mean
   R15 BIST data charge, second session: 83.5 pC a cycle ..., against 48.4 pC at the workload's mean
   R15 Budget: worst tile x10y0 17.8 mV, BIST worst tile x7y0 16.6 mV against 18.0 mV per rail, met
   R15 Design margin: ... against 16.2 mV per rail (18.0 mV less 1.8 mV), missed

Changes tried on the release 1.4 layout
---------------------------------------

A change that moves only accesses and gate openings can be estimated on the same layout by editing the traces, so that only the schedule changes between rows.

.. list-table::
   :header-rows: 1

   * - Change, as a trace edit on R15
     - Workload
     - BIST
   * - none
     - 17.8 (x10y0)
     - 16.6 (x7y0)
   * - clear writing the four profile memories one per cycle in turn (2,048 cycles)
     - 15.0 (x15y7, rotation pass)
     - 16.6
   * - clear with each memory starting 8 cycles after the one before (512 cycles each)
     - 17.8 (x11y0)
     - 16.6
   * - no register-file gate opening in BIST, a bound for gating each register group apart
     - 17.8
     - 16.5 (x13y7, the boundary)

Staggering the clear's start does nothing, since all four memories still write in each of its cycles: the droop is the steady level of four writes a cycle, not the step into it. Interleaving them cuts that level to a quarter and is kept. A trace edit that staggered each memory's March C- by one cycle read 21.6 mV, but it shifted accesses across the pass gates' edges of the trace, so it measures no schedule and was taken no further. The remaining BIST windows need less charge in every BIST cycle, which only a layout can show.

Layouts of the changes
----------------------

Each layout was built from the committed flow at 8 threads, signed off for ``power``, ``ir`` and ``slack``, and estimated with the power tables of ``make check-bist-ir``.

.. list-table::
   :header-rows: 1

   * - Run and RTL
     - Workload
     - BIST
     - BIST data, first / second session (pC a cycle)
     - Clock tree cells, every gate open (pC)
     - Power, setup, hold
   * - R17: clear interleaved, register-file settings gate split in five, BIST write data held between writes
     - 15.1 (x15y7)
     - 16.4 (x13y7, boundary)
     - 62.9 / 81.8
     - 49.3
     - not recorded
   * - R18: as R17, and each pass's datapath on a gate from ``core_clk`` that stays closed in BIST
     - 16.2 (x15y7)
     - 14.7 (x0y0)
     - 50.8 / 49.3
     - 57.6
     - 27.14 mW, +0.152 ns, +0.059 ns
   * - R19: the datapath gates behind the pass gates (commit d0e205c)
     - 16.1 (x15y7)
     - 14.8 (x0y0)
     - 51.0 / 49.4
     - 56.2
     - 27.11 mW, +0.082 ns, +0.040 ns

R17 first read 18.4 mV at tile x21y3 in a coefficient write, from a tile of coefficient registers whose whole mean data charge the estimate drew in the cycles of those writes. The estimate now draws the data charge with the registers of the tile and its neighbours (design review M-3); the figures above are with that fix. In R17 the BIST boundary stayed at 16.4 mV: per cycle the core drew 377 pC in the first session, 102 pC in the SWITCH cycle and 435 pC in the second, whose datapath was clocked and idle. The datapath gates of R18 took the second session to 49 pC of data and its clock with it, and BIST's worst tile fell to 14.7 mV, but their trees added 10.7 pC of clock with every gate open and raised the rotation pass from 15.1 to 16.2 mV. Behind the pass gates (R19) the trees give back 1.4 pC and the rotation pass reads 16.1 mV. Release 1.5 keeps R19.

.. code-block:: text

   R19 workload 115,628-115,734: x15y7 16.1 mV a rail, 12.6 mV of it the package's response to the whole core and 3.4 mV local
   R19 Budget: worst tile x15y7 16.1 mV, BIST worst tile x0y0 14.8 mV against 18.0 mV per rail, met
   R19 Design margin: worst tile x15y7 16.1 mV, BIST worst tile x0y0 14.8 mV against 16.2 mV per rail (18.0 mV less 1.8 mV), met
   R19 first session: 46.83 mW, static drop 0.41% (4.92 mV) against 3%
   R19 second session: 44.18 mW, static drop 0.57% (6.79 mV) against 3%

The workload's worst window is now the rotation pass, where the vertical shear reads three strip memories in one cycle of every four and the first horizontal shear writes one in another. Its 16.1 mV keeps 0.1 mV to the margin line. The vertical shear's three-cycle read path fixes that pattern, and no change to it was tried.

Not run: a layout with the collar's held write data alone or the settings gates alone, so their own shares of R17's BIST figure are not measured apart.
