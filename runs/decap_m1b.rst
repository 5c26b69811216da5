Decap and Metal1 spacing
========================

Release 1.2 fills its rows with plain fill cells after detailed routing, because decap cells were said to break the Metal1 spacing rule M1.b (0.18 um) beside some neighbours. These runs test that claim on the release layout, and then on a layout whose decap goes in before detailed routing.

The probe is ``scripts/decap_m1_probe.sh``. It reads a routed DEF and, in ``refill`` mode, takes out the fill cells and fills the rows again with ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``, as a stock fill step after routing does. In ``as-is`` mode it keeps the layout as routed. It then checks the layout against the router's own rules, streams the GDS with the flow's GDS merge (no seal ring and no fill, which do not touch Metal1), runs the kit's Metal1 table (M1.a, M1.b, M1.e, M1.f, M1.g, M1.i) on the whole chip, and sorts the markers by the cells and shapes on each side. It also reports the router's Metal1 (Via1 landings and patches) that meets a decap's Metal1 off the rails, since a spacing rule does not see two shapes that touch, the router's Metal1 that reaches past the logic cells into the sites that fill or decap hold, and the closest approach of the router's Metal1 to a decap's Metal1.

.. code-block:: text

   sh scripts/decap_m1_probe.sh build/decap/deskew/final.def build/decap/probe/refill refill   # release 1.2 layout
   sh scripts/decap_m1_probe.sh build/decap/deskew/final.def build/decap/probe/asis as-is      # decap stage layout

The first command ran on a copy of the release 1.2 layout of run R11, before the decap stage was built in the same folder. The second ran on the layout that the decap stage and the router made in that folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Decap cells
     - Metal1 markers
     - Router Metal1 meeting decap Metal1
     - Router Metal1 past the logic cells
     - Closest router Metal1 to decap Metal1
   * - R11, rows refilled with decap after routing
     - 84,127
     - none
     - 0 of 143,922 shapes
     - none
     - 0.260 um (21 pairs under 0.3 um)
   * - decap stage before detailed routing
     - 84,294
     - none
     - 0 of 143,921 shapes
     - none
     - 0.260 um (22 pairs under 0.3 um)

The Metal1 table took 263 s and 269 s. The router's own rules found the same two Metal2 items (one spacing, one minimum width) on both layouts and on the R11 layout with its plain fill, so neither comes from decap. The router's own check at the end of the routing stage found none on either layout, and the two items come from reading the layout back from DEF.

Every one of the closest pairs is a ``sg13g2_xor2_1`` beside a ``sg13g2_decap_4``, in either row orientation::

   0.260 um at (3262.080, 579.180) | _45802_ sg13g2_xor2_1 MX | FILLER_57_6046 sg13g2_decap_4 MX
   0.260 um at (3259.200, 783.720) | _45079_ sg13g2_xor2_1 R180 | FILLER_111_6036 sg13g2_decap_4 MX
   0.260 um at (835.200, 1045.800) | _41627_ sg13g2_xor2_1 R0 | FILLER_180_990 sg13g2_decap_4 R0

The router's shape there is a Via1 landing (``Via1_YY``) on the ``xor2_1`` output pin. It ends flush with the pin's own edge, 0.13 um inside the cell, and the ``decap_4``'s Metal1 begins 0.13 um inside its own cell, which leaves 0.26 um.

Cause
-----

The claim does not hold on the release 1.2 layout: a decap in every free site after routing breaks no Metal1 rule. The kit's cells keep their Metal1 at least 0.105 um from their left and right edges (``sg13g2_and2_1``), the ``decap_4`` 0.13 um and the ``decap_8`` 0.155 um, so two cells that abut are at least 0.235 um apart on Metal1. The router draws Metal1 only as Via1 landings on pins, since signals run on Metal2 to Metal5, and on this layout none of them reaches past the outline of its cell. A decap beside a cell is therefore no closer to any Metal1 than the cell's own abutment allows.

A break would need a landing or patch that reaches more than 0.05 um past a cell's edge into a site that a ``decap_4`` later takes. The router can put one there only while the site is empty, which is the case when decap goes in after routing. The decap stage therefore places decap after global routing and before detailed routing, so that the router sees the decap's Metal1 as fixed shapes. No neighbour or orientation needs to be kept from a decap, and the kit's files give no such rule: the flow platform for this kit lists the decap cells among its fill cells after routing.

Checks on the probe
-------------------

The probe was seen to find a break: a 0.31 by 0.40 um Metal1 box added 0.10 um from a ``decap_4``'s Metal1 in a 25 um window of the refilled GDS gave 4 M1.b markers, and the probe named the box as router Metal1 meeting and nearing a decap and reaching past the logic cells. The window also gave 8 M1.a markers where it cuts shapes at its border.

Not checked by the probe: the Metal1 rules of the kit's extra deck (M1.c, M1.c1 and M1.d), which judge a cell's own contacts and areas and which an abutting decap cannot change, and shorts through other layers. Sign-off's DRC with the extra rules ran on the decap stage layout (below).

Decap stage layout
------------------

The decap stage layout was built in ``build/decap/deskew`` from synthesis on, because the release build had been made at 4 threads and this folder at 8. Its signal routing differs from R11's on a few nets only (R11 has one antenna diode more), and the router needed the same iterations (486, 36, 19, 13, 8, then 0 violations).

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (plain fill)
     - Decap stage
   * - decap cells
     - 0
     - 75,819 ``decap_8`` and 8,475 ``decap_4``, 1,024,470 um2, 2,840 pF
   * - fill cells after routing
     - 94,033
     - 19,128
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - setup / hold at the slow corner (ns)
     - +0.064 / +0.127
     - +0.061 / +0.132
   * - setup / hold at the fast corner (ns)
     - +0.258 / +0.028
     - +0.256 / +0.029
   * - static drop, VDD / VSS at 60 mW
     - 5.9 mV / 6.0 mV
     - 5.9 mV / 6.0 mV
   * - Metal1 markers (probe)
     - none with decap refilled
     - none

Sign-off's DRC with the extra rules passed on this folder's layout, 3 of 3 items in 3,087 s, with no marker outside the kit's black boxes. The 781 markers where a bond pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``) lie inside black boxes and are not counted. That run read the layout of a first version of the stage, which had one ``decap_4`` more, beside a revision tie that the stage now keeps clear. The probe's figures above are from the final version.

.. code-block:: text

   signoff run signoff/deskew.toml --only drc -D build=build/decap/deskew --out build/decap/signoff_drc -j 8
   PASS  drc          3 of 3 items passed, 3087 s
