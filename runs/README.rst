Runs
====

Each row is one run of the flow from a clean build folder, at the commit named. Slacks are at the slow corner in ns, with 5% derates and 3% setup uncertainty; before the clock tree they use ideal clocks and placement estimates of the wires. A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / shift / bist
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Record
   * - R1 trial synthesis
     - 0c64f4e
     - synthesis, ``TAPS`` 2 to 6
     - estimate only
     - 
     - 
     - 
     - 
     - 32,849 to 51,487
     - 
     - trial_synthesis.rst
   * - R2 trial placement
     - ec3870d
     - detailed placement
     - +0.168 / +1.020 / +0.490
     - 0
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 32,849 synthesized
     - 724,000 placed (56% with macros)
     - trial_placement.rst
   * - R3 first full sign-off
     - 6ff2956 flow, old output budgets in the layout
     - GDS, whole sign-off
     - +0.053 (all modes and corners)
     - 0
     - +0.0098
     - 0
     - 0
     - 32,822 synthesized, 40,536 placed
     - 780,130
     - first_signoff.rst
   * - R4 whole sign-off
     - d759a27
     - GDS, whole sign-off, recorded
     - -0.284 / +2.47 / -1.500 (output ports only)
     - -0.454 func, -8.0 bist (outputs)
     - +0.0098
     - 0
     - 0
     - 32,822 synthesized, 40,979 placed
     - 780,130
     - signoff_r4.rst
   * - R5 whole sign-off with the extra rules
     - f422c5d
     - GDS, whole sign-off
     - +0.111 / +1.612 / +0.827
     - 0
     - +0.058
     - 0
     - 42,719 (GFil.c, fill)
     - 32,854 synthesized, 41,033 routed
     - 779,680
     - signoff_r5.rst
   * - R6 clean checkout, make signoff and --release
     - 931f2d8
     - GDS, whole sign-off, release run
     - +0.111 / +1.612 / +0.827
     - 0
     - +0.058
     - 0
     - 0 (extra rules included)
     - 32,854 synthesized, 41,033 routed
     - 779,680
     - signoff_r6.rst
   * - R7 release 1.0
     - 5fda440
     - GDS, whole sign-off, release run
     - +0.111 / +1.612 / +0.827
     - 0
     - +0.058
     - 0
     - 0 (extra rules included)
     - 32,854 synthesized, 41,033 routed
     - 779,680
     - signoff_r7.rst
   * - R8 clock gating, make signoff
     - cf8bcbf
     - GDS, whole sign-off
     - +0.083 / +2.733 / +0.866
     - 0
     - +0.041
     - 0
     - 0 (extra rules included)
     - 30,861 synthesized
     - 766,936
     - signoff_r8.rst
   * - R9 release 1.1
     - 737578f
     - GDS, whole sign-off, release run
     - +0.083 / +2.733 / +0.866
     - 0
     - +0.041
     - 0
     - 0 (extra rules included)
     - 30,861 synthesized
     - 766,936
     - signoff_r9.rst
   * - R10 spares and revision ties, sign-off checks in parts
     - 1d10344
     - GDS; slack, record and layout checks
     - +0.132 / +2.585 / +1.027
     - 0
     - +0.024
     - 0
     - not run
     - 30,869 synthesized
     - 776,720
     - (figures in signoff.csv)
   * - R11 release 1.2
     - 34b7297
     - GDS, whole sign-off, release run
     - +0.132 / +2.585 / +1.027
     - 0
     - +0.024
     - 0
     - 0 (extra rules included)
     - 30,869 synthesized
     - 776,720
     - signoff_r11.rst
   * - R12 metal-only change on the R11 layout
     - 3085e4f, again at 182ee7b
     - changed GDS; slack, drc, lvs, antenna
     - +0.132 / +2.585 / +1.027
     - 0
     - +0.048
     - 0
     - 0 (extra rules included)
     - 30,869 synthesized and one spare used
     - 776,720
     - eco_r12.rst

   * - R13 release 1.3
     - a743c93
     - GDS with decap, whole sign-off, droop estimate, release run
     - +0.132 / +2.585 / +1.027
     - 0
     - +0.024
     - 0
     - 0 (extra rules included)
     - 30,869 synthesized, 84,294 decap
     - 776,717
     - signoff_r13.rst
   * - R14 metal-only change on the R13 layout
     - a743c93
     - changed GDS; slack, drc, lvs, antenna
     - +0.132 / +2.585 / +1.027
     - 0
     - +0.048
     - 0
     - 0 (extra rules included)
     - 30,869 synthesized and one spare used
     - 776,717
     - eco_r14.rst
   * - R15 release 1.4
     - aee62c4 (layout of 05c4a60)
     - GDS with decap, whole sign-off, droop estimate with BIST, release run
     - +0.135 / +2.606 / +1.029
     - 0
     - +0.059
     - 0
     - 0 (extra rules included)
     - 30,799 synthesized, 84,221 decap
     - 777,198
     - signoff_r15.rst
   * - R16 metal-only change on the R15 layout
     - 05c4a60 (layout of R15)
     - changed GDS; slack, drc, lvs, antenna
     - +0.135 / +2.606 / +1.029
     - 0
     - +0.059
     - 0
     - 0 (extra rules included)
     - 30,799 synthesized and one spare used
     - 777,198
     - eco_r16.rst
   * - R17 trial layout of the release 1.5 changes
     - working tree after 63ffd94 (clear, settings gates, collar data, no datapath gates)
     - GDS; sign-off power, ir and slack; BIST power tables; droop estimate
     - not recorded
     - 0
     - not recorded
     - 0
     - not run
     - not recorded
     - not recorded
     - droop_changes.rst
   * - R18 trial layout with datapath gates from ``core_clk``
     - working tree after 63ffd94
     - GDS; sign-off power, ir and slack; BIST power tables; droop estimate
     - +0.152 / +1.625 / +0.907
     - 0
     - +0.059
     - 0
     - not run
     - not recorded
     - not recorded
     - droop_changes.rst
   * - R19 layout of the release 1.5 RTL, datapath gates behind the pass gates
     - d0e205c
     - GDS; sign-off power, ir, slack, placement, routing and the record; BIST power tables; droop estimate
     - +0.082 / +1.508 / +1.133
     - 0
     - +0.040
     - 0
     - not run
     - 31,003 synthesized
     - 786,796
     - droop_changes.rst
   * - R20 first release run of release 1.5
     - 498bcec (layout of R19)
     - GDS, whole sign-off; stopped after sign-off's electrical check failed
     - +0.082 / +1.508 / +1.133
     - 0
     - +0.040
     - 0
     - not finished
     - 31,003 synthesized
     - 786,796
     - signoff_r22.rst
   * - R21 layout with the slew repair
     - 1ffc796
     - GDS; sign-off bench, slack, electrical, power, placement and the record; BIST power tables; droop estimate
     - +0.093 / +1.509 / +1.141
     - 0
     - +0.042
     - 0
     - not run
     - 31,003 synthesized
     - 786,940
     - droop_changes.rst
   * - R22 release 1.5
     - e112ee9 (layout of R21)
     - GDS with decap, whole sign-off, droop estimate with BIST, release run
     - +0.093 / +1.509 / +1.141
     - 0
     - +0.042
     - 0
     - 0 (extra rules included)
     - 31,003 synthesized, 83,566 decap
     - 786,940
     - signoff_r22.rst
   * - R23 metal-only change on the R21 layout
     - 1ffc796 (layout of R21 and R22)
     - changed GDS; slack, drc, lvs, antenna
     - +0.093 / +1.509 / +1.141
     - 0
     - +0.042
     - 0
     - 0 (extra rules included)
     - 31,003 synthesized and one spare used
     - 786,940
     - eco_r23.rst
   * - R24 first layout with the repair stage
     - ee15021
     - GDS; sign-off bench, exceptions, sdc, constrained, slack, size, power, placement, electrical and routing with the record; BIST power tables; droop estimate
     - +0.234 / +2.346 / +1.228
     - 0
     - +0.064
     - 0
     - 0 router markers
     - 31,014 synthesized, 19 repair cells
     - 779,651
     - repair_r24.rst
   * - R25 first release run of release 1.6
     - fa5dc2a (layout of R24)
     - GDS, whole sign-off (SIGNOFF PASS), droop estimate with BIST; one project check failed
     - +0.234 / +2.346 / +1.228
     - 0
     - +0.064
     - 0
     - 0 (extra rules included)
     - 31,014 synthesized, 84,193 decap
     - 779,651
     - signoff_r27.rst
   * - R26 metal-only change on the R24 layout
     - ee15021 (layout of R24 and R25)
     - changed GDS; slack, drc, lvs, antenna
     - +0.234 / +2.346 / +1.228
     - 0
     - +0.064
     - 0
     - 0 (extra rules included)
     - 31,014 synthesized and one spare used
     - 779,651
     - eco_r26.rst
   * - R27 release 1.6
     - e14aa38
     - GDS, whole sign-off, droop estimate with BIST, release run
     - +0.234 / +2.346 / +1.228
     - 0
     - +0.064
     - 0
     - 0 (extra rules included)
     - 31,014 synthesized, 84,193 decap
     - 779,651
     - signoff_r27.rst

   * - R28 metal revision 1 drawn on the R27 base
     - cf8d171 (base layout of R27)
     - revised layout; frozen, slack, electrical, structure, crossings
     - +0.234 / +2.346 / +1.228
     - 0
     - +0.064
     - 0
     - not run
     - 31,014 synthesized, 46 spares used
     - 779,651
     - eco_r28.rst

   * - R29 release 1.7, first clean checkout
     - de63872
     - whole sign-off of the revised chip; stopped in the project checks
     - +0.234 / +2.346 / +0.983
     - 0
     - +0.064
     - 0
     - 0 (extra rules included)
     - 30,996 synthesized (revision 1), 46 spares used
     - 779,650
     - signoff_r30.rst
   * - R30 release 1.7
     - a4ae78c
     - base, revision 1, whole sign-off, droop estimate with BIST, release run
     - +0.234 / +2.346 / +0.983
     - 0
     - +0.064
     - 0
     - 0 (extra rules included)
     - 30,996 synthesized (revision 1), 46 spares used
     - 779,650
     - signoff_r30.rst
   * - R31 scan enable delay
     - 6dfa22a
     - revision 1 rebuilt as R30, report of ``scan_en`` to every scan and test enable at three corners
     - not judged (report only): 9.212 arrival plus setup at slow
     - 
     - 
     - 
     - 
     - 7,339 scan flops and 48 clock gates on ``scan_en``
     - 
     - scan_enable_r31.rst
   * - R32 metal revision 2
     - 9aa3c4a
     - base rebuilt as R30, revision 2 drawn twice (the first draw failed the fanout check), electrical, slack, equivalence, netlist bench, scan enable report
     - +0.234 / not run / not run
     - 0
     - +0.064
     - 
     - 
     - 30,973 synthesized (revision 2), 46 spares used
     - 
     - eco_r32.rst
   * - R33 release 1.8
     - cbb5fd9
     - base, revision 2, whole sign-off, droop estimate with BIST, release run
     - +0.234 / +2.346 / +0.986
     - 0
     - +0.064
     - 0
     - 0 (extra rules included)
     - 30,973 synthesized (revision 2), 46 spares used
     - 779,650
     - signoff_r33.rst
   * - R34 release 1.9
     - 245b197, release run at 6eddf98
     - base of set 7 with the new pad ring, revision 2, whole sign-off (``record`` failed on release 1.8's figures, renewed in 6eddf98), the kit's decks on the pad ring, droop estimate with BIST, release run
     - +0.215 / +2.991 / +0.215
     - 0
     - +0.062
     - 0
     - 0 (extra rules included); pad ring 0 required, 1,437 recommended
     - 31,084 synthesized (revision 2), 47 spares used
     - 784,871
     - signoff_r34.rst

Two records stand beside the table without a run of their own: decap_m1b.rst, the Metal1 probe of decap placed after routing on the R11 layout, and bist_schedules.rst, the droop estimate of each BIST schedule tried on the R13 layout before release 1.4. droop_changes.rst also holds the estimates of the release 1.5 changes on the R15 layout, droop_r22_r27.rst compares the droop estimates of the release runs R22 and R27, and release19_layout.sha256 and release19_gds.sha256 hold the sums of the final layout database, DEF, netlist and parasitics of release 1.9's base build and the digest of its GDS without dates, written by make record-base-release, against which make signoff holds the base build.
