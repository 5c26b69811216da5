BIST schedules on the release 1.3 layout
========================================

Release 1.3 runs March C- on all nine memories at once. These runs measure that schedule and the ones tried in its place with the droop estimate's BIST judgment, on the layout, power tables and parasitics of run R13 (commit a743c93), so that only the schedule changes between rows. Each BIST trace comes from the bench's ``bist`` run (five BISTs, one from the pins and four by ``COMMAND.BIST``) on the RTL of that schedule, with the gate and memory monitors of ``tb/gate_trace.sv``. The first five rows ran on the two-session controller before it closed any gate, with the grouping set by its ``SECOND_SESSION`` parameter (``-D BIST_SECOND_SESSION=9'hNNN`` to the bench). The last four ran on the controller that closes the idle session's gate, with the boundary changed in the RTL between runs. The last row is the RTL of commit 6940c7d, whose BIST the release keeps.

.. code-block:: text

   python3 scripts/droop_estimate.py --table R13/signoff/deskew/power/instances.tsv \
     --activity R13/signoff/deskew/activity/activity.tcl --def R13/deskew/final.def --netlist R13/deskew/final.v \
     --spef R13/signoff/deskew/parasitics/typ_1p20V_25C.spef --trace R13/signoff/droop/gates.trace \
     --caps R13/signoff/droop/cell_caps.csv --bist-trace SCHEDULE/bist.trace --bist-runs 5 --jobs 4

Results
-------

The workload's worst tile stays at 17.6 mV (x10y0) in every row, since only the BIST trace changes.

.. list-table::
   :header-rows: 1

   * - Schedule
     - ``SECOND_SESSION``
     - BIST worst tile
     - mV a rail
   * - all nine at once, both pass gates open (release 1.3)
     - 0x000
     - x11y0
     - 25.7
   * - two sessions, neighbours on the die apart (profile 0 and 2, strip 1 and 2 second), both gates open
     - 0x056
     - x10y0
     - 19.3
   * - two sessions by row, the bottom row first, both gates open
     - 0x08F
     - x11y7
     - 20.0
   * - two sessions by column, the west half first, both gates open
     - 0x06A
     - x6y0
     - 20.3
   * - two sessions by pass gate, both gates open
     - 0x00F
     - x9y0
     - 20.5
   * - by pass gate, the idle gate closed, both clocked for two edges at the boundary, no gap
     - 0x00F
     - x12y7
     - 19.2
   * - by pass gate, the idle gate closed, eight SWITCH cycles, both gates closed in two
     - 0x00F
     - x13y7
     - 18.1
   * - by pass gate, the idle gate closed, two SWITCH cycles
     - 0x00F
     - x13y7
     - 16.2
   * - by pass gate, the idle gate closed, one SWITCH cycle (release 1.4)
     - 0x00F
     - x13y7
     - 15.7

Half the parallel schedule's droop is the memories' access current and half the two pass trees clocked together. The groupings that keep both trees open stay near 20 mV whatever they put side by side, because most of the droop is the package's response to the whole core's current: the worst tiles of a row differ by tenths of a millivolt. Closing the idle session's gate removes the second part. At the boundary, cycles in which both trees run with an access cost 3.5 mV, and idle cycles between the sessions let the current step twice, so the shortest boundary that keeps the trees apart, one SWITCH cycle, is the best.

The first estimate moved every window's first cycle to an even one, which left out a BIST cycle kind that occurs only at an odd cycle (review finding B-4). With that corrected, the release 1.4 row reads 16.2 mV, at the start of the fourth BIST with the SPI register gates open (tile x6y0). The release 1.4 layout's own figures are in the run record of release 1.4.
