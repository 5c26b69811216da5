Workload droop of releases 1.5 and 1.6 compared (runs R22 and R27)
===================================================================

The workload's worst tile is x15y7 in both releases, and its droop fell from 16.1 mV a rail (run R22, release
1.5) to 15.2 mV (run R27, release 1.6). This record sets the two release runs' droop estimates side by side. The
lines below are excerpts of the estimate's output in each run's ``make signoff`` and of its tile table
(``build/signoff/droop/droop.csv``), and the clock tree stage's log and final netlist of each build.

The tile itself did not change
------------------------------

The tile's own charge and capacitance are the same in both layouts, and its neighbours fell by the same amount:

=====  ==================  ============================  ============================  ==================
Tile   Q worst pC (both)   C total pF, R22 / R27         Droop mV a rail, R22 / R27    BIST mV, R22 / R27
=====  ==================  ============================  ============================  ==================
x15y7  3.5656              24.402 / 24.452               16.050 / 15.247               14.320 / 14.079
x14y7  3.5936              24.209 / 24.201               16.010 / 15.200               14.459 / 14.224
x15y6  7.5312              8.764 / 8.764                 15.928 / 15.124               14.240 / 14.004
=====  ==================  ============================  ============================  ==================

In run R22, 12.6 mV of the 16.1 mV was the package's response to the whole core and 3.4 mV local::

    workload cycles 115,628 to 115,734: x15y7 16.1 mV a rail, 12.6 mV of it the package's response to the
    whole core and 3.4 mV local.

The whole core drew less charge, in its clock
---------------------------------------------

The estimate's charge lines, R22 then R27::

    Clock edges: 15.9 pC on the root tree, 9.5 pC on the link tree, 187.6 pC behind the gates with all open;
      63.5 pC a cycle at the traced duty (34.1 pC of nets, 126.6 of clock pins and 56.2 of tree cells with all open)
    Data: 48.7 pC a cycle on average
    Charge check: clock, memory and data at their traced mean draw 125.0 pC a cycle

    Clock edges: 13.8 pC on the root tree, 8.3 pC on the link tree, 184.4 pC behind the gates with all open;
      58.5 pC a cycle at the traced duty (33.4 pC of nets, 126.6 of clock pins and 50.1 of tree cells with all open)
    Data: 48.4 pC a cycle on average
    Charge check: clock, memory and data at their traced mean draw 119.8 pC a cycle

Of the 5.2 pC a cycle less, 5.0 pC is clock and 0.3 pC data. The clock pins are the same (126.6 pC), and the
tree cells fell from 56.2 to 50.1 pC with every gate open. The clock tree stage built the core clock's tree for
the same 7,373 sinks with other buffer sizes:

============  ============  ============
Tree buffer   R22           R27
============  ============  ============
``buf_16``    111           97
``buf_8``     288           257
``buf_4``     643           428
``buf_2``     373           616
All           1,408         1,393
============  ============  ============

Cause
-----

The tile's own charge and decap are unchanged, so the whole 0.8 mV lies in the package's response to the whole
core. The core's mean charge fell 4.2%, which alone takes 0.5 mV off 12.6 mV. The worst window lies in the
rotation pass, whose gated trees run on every cycle of it, so the clock is a larger part of its charge than of
the mean, and the window's charge fell by more. The run records do not split the window's charge into clock and
data, so that last step is not measured.

The lighter tree is not a change made for the supply. Release 1.6 changed the RTL only in the
constant ``BASE_LAYERS``, but synthesis then gave 31,014 cells against 31,003, placement moved with the netlist,
and the tree builder, which sizes its buffers for the placement it is given, chose smaller ones. The clock tree
stage's new step in release 1.6, which sizes the forwarded clock's delay cells, runs after the tree is built and
does not change it.

A new set of base layers may therefore not keep the 0.8 mV. Metal revision 1 (release 1.7) keeps the tree of
release 1.6 as it is, since every cell stays in its place.
