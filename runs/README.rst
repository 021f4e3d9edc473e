====
Runs
====

Every run that decided something has a row here and a short record beside this file. Slack is at
the slow corner (SS) for setup and at the fast corner (FF) for hold, in ps, from the flow's own
timer unless the row says sign-off. Area is standard-cell area without the macros. Cells are the
instances after layout without fill and taps. The pictures are in ``images/``.

.. list-table::
   :header-rows: 1
   :widths: 7 14 16 9 9 9 9 9 9 9

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 01
     - working tree before ``2c8087e``
     - detailed placement
     - -51.0
     - -3075
     - -6.8
     - 0
     - not routed
     - 8,520
     - 50,742
   * - 02
     - ``2c8087e`` with the old clock mux
     - detailed placement
     - -135.2
     - -11497
     - -6.8
     - 0
     - not routed
     - not recorded
     - 46,432
   * - 03
     - ``49d35df``
     - GDS and whole sign-off
     - +27.1 (sign-off +30.2)
     - 0
     - +0.4 (sign-off -20.6, shift mode)
     - 0
     - 0
     - 9,081
     - 57,388

   * - 04
     - ``2f5a3d3``
     - routing refused on one overflowing edge
     - +15.2 (after the tree)
     - 0
     - +3.9 (after the tree)
     - 1 edge
     - not routed
     - not recorded
     - not recorded
   * - 05
     - ``342aaab``, bench runs of ``067bf01``
     - GDS and whole sign-off
     - +23.4
     - 0
     - +0.8 (sign-off -5.0, shift mode)
     - 0
     - 0
     - 10,268
     - 73,173
   * - 06
     - ``a3052ed``
     - GDS; sign-off slack, electrical, placement, structure
     - +23.3 (sign-off +23.2)
     - 0
     - +4.5 (sign-off +3.9)
     - 0
     - 0
     - 9,430
     - 59,844
   * - 07
     - ``43b18d4``
     - GDS; sign-off placement, grid, routing, power, ir, slack, electrical; project checks
     - +34.8 (sign-off +35.4)
     - 0
     - +1.5 (sign-off +0.9)
     - 0
     - 0
     - 9,454
     - 59,762
   * - 08
     - ``35f102f``
     - whole ``make signoff`` from a clean clone
     - sign-off +35.4
     - 0
     - sign-off +0.9
     - 0
     - 0
     - 9,454
     - 59,762
   * - 09
     - ``602a734``
     - whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - sign-off +35.4
     - 0
     - sign-off +0.9
     - 0
     - 0
     - 9,454
     - 59,762
   * - 10
     - ``1bb5f2e``
     - whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - sign-off +35.4
     - 0
     - sign-off +0.9
     - 0
     - 0
     - 9,454
     - 59,762
   * - 11
     - ``2c59e05``
     - GDS; sign-off slack and electrical; project checks
     - +35.5 (sign-off +38.6)
     - 0
     - +8.0 (sign-off +7.6)
     - 0
     - 0
     - not run
     - 54,396
   * - 12
     - ``2c59e05`` with hold repair at global routing changed by hand
     - GDS; sign-off slack and electrical
     - +37.0 (sign-off +38.8)
     - 0
     - +8.0 (sign-off +5.1)
     - 0
     - 0
     - not run
     - 52,455
   * - 13
     - ``e53dcc3``
     - whole ``make signoff`` in the project's build folder, SIGNOFF PASS
     - sign-off +38.9
     - 0
     - sign-off +6.8
     - 0
     - 0
     - 9,039
     - 52,705
   * - 14
     - ``7f2296f``, tag ``v1.0``
     - whole ``make signoff`` and ``make views`` from a clean clone, SIGNOFF PASS, release run
     - sign-off +38.9
     - 0
     - sign-off +6.8
     - 0
     - 0
     - 9,039
     - 52,705
   * - 15
     - ``e53dcc3`` with a core of 163.242 x 228.69 um and the routing stage's hold limit changed by hand
     - GDS; sign-off slack, electrical and ir
     - +14.7 (sign-off +15.3)
     - 0
     - +10.0 (sign-off +8.1)
     - 0
     - not run
     - 9,001 (``check_outline``)
     - 52,240
   * - 16
     - ``61cd387`` to ``3cd5252``, one change at a time
     - GDS on the 1.1 outline; sign-off slack, electrical and ir, and the project's checks
     - +36.3 (sign-off +36.2)
     - 0
     - +10.0 (sign-off +7.2)
     - 0
     - not run
     - 9,006
     - 52,334
   * - 17
     - ``3cd5252``
     - whole ``make signoff`` in a clone with run 16's build folder, SIGNOFF PASS
     - sign-off +36.2
     - 0
     - sign-off +7.2
     - 0
     - 0
     - 9,006
     - 52,334
   * - 18
     - ``080b9fe``, tag ``v1.1``
     - whole ``make signoff`` and ``make views`` from a clean clone, SIGNOFF PASS, release run
     - sign-off +36.2
     - 0
     - sign-off +7.2
     - 0
     - 0
     - 9,006
     - 52,334
   * - 19
     - ``f1ab0bc`` (run 17's flow), measured with the idle-power check of ``c6ac80c``
     - GDS and ``check_idle_power``; instance report equal to run 17's
     - as run 17
     - 0
     - as run 17
     - 0
     - not run
     - 9,006
     - 52,334
   * - 20 to 24
     - ``49c9536`` to ``029b71f``, one change a run
     - GDS and ``check_idle_power``; run 20 also sign-off slack and electrical
     - run 20: sign-off +31.0
     - 0
     - run 20: sign-off +7.0
     - 0
     - not run
     - not recorded
     - not recorded
   * - 25
     - ``42d8ff0``
     - whole ``make signoff`` in a clean clone, SIGNOFF PASS; SS idle-power ratio missed
     - +28.0 (sign-off +41.8)
     - 0
     - +10.0 (sign-off +8.8)
     - 0
     - 0
     - 8,892
     - 50,680
   * - 26 to 29
     - working trees between ``42d8ff0`` and ``a3004ea``, one change a run
     - GDS, clock report, instance report and ``check_idle_power``
     - see the record
     - 0
     - see the record
     - 0
     - not run
     - not recorded
     - not recorded
   * - 30
     - ``a3004ea``
     - whole ``make signoff`` in a clean clone, SIGNOFF PASS; SDC readback failed (two rows at SS), SS idle-power ratio missed; not released
     - +26.3 (sign-off +29.7)
     - 0
     - +10.0 (sign-off +7.3)
     - 0
     - 0
     - 8,956
     - 51,454
   * - 31
     - ``5a036fd``, tag ``v1.2`` (flow of ``42d8ff0``)
     - whole ``make signoff`` and ``make views`` from a clean clone, SIGNOFF PASS, release run; run 25's DEF byte for byte
     - sign-off +41.8
     - 0
     - sign-off +8.8
     - 0
     - 0
     - 8,892
     - 50,680
   * - 32
     - ``6ab96b9``
     - GDS and project checks; race tracker root gate
     - +27.7
     - 0
     - +10.0
     - 0
     - 0
     - not recorded
     - 51,421
   * - 33
     - ``959193b``
     - GDS, project checks, sign-off ``slack``, ``electrical`` (failed: one unbuffered input port), ``clocks``
     - +26.8
     - 0
     - +10.0
     - 0
     - 0
     - not recorded
     - 51,321
   * - 34
     - ``519de77``
     - stopped at global routing (setup -22.7 on the global routes); second RTL change taken out
     - -22.7 on the global routes
     - not recorded
     - +2.4 on the global routes
     - 0
     - not run
     - not recorded
     - not recorded
   * - 35
     - ``acb91c8``
     - whole sign-off on the build, SIGNOFF PASS, every project check passed; 282 redundant output buffers
     - +26.1 (sign-off +27.1)
     - 0
     - +10.1 (sign-off +8.3)
     - 0
     - 0
     - 8,975
     - 51,596
   * - 36
     - ``304109f``
     - GDS, every project check passed, sign-off ``slack``, ``electrical``, ``power``, ``routing`` with the record; release layout of 1.3
     - +27.4 (sign-off +36.7)
     - 0
     - +10.0 (sign-off +7.9)
     - 0
     - 0
     - 8,959
     - 51,423
   * - 37
     - ``832d953``, tag ``v1.3`` (flow of ``304109f``)
     - whole ``make signoff`` and ``make views`` from a clean clone, SIGNOFF PASS, release run; run 36's DEF byte for byte; Liberty readback failed on one port
     - sign-off +36.7
     - 0
     - sign-off +7.9
     - 0
     - 0
     - 8,959
     - 51,423

   * - 38
     - ``0a04302``
     - GDS and whole sign-off, SIGNOFF PASS (spare cells in one row each)
     - sign-off +29.7
     - 0
     - sign-off +8.5
     - 0
     - 0
     - 9,014
     - not recorded
   * - 39
     - ``a6e95cd``
     - GDS and every project check (clusters in three rows)
     - not recorded
     - 0
     - not recorded
     - 0
     - not checked
     - not recorded
     - not recorded
   * - 40
     - ``6f21a1b``
     - GDS (test clock tap at the pin, shift repair on estimated wires, scan-input ECO margin); 1,950 hold buffers
     - +26.1
     - 0
     - +8.5
     - 0
     - not checked
     - not recorded
     - not recorded
   * - 41a
     - working tree of ``d5540c0``, four threads
     - GDS (shift-mode hold repair of missing ends only); 1,722 hold buffers
     - +27.7
     - 0
     - +8.1
     - 0
     - not checked
     - not recorded
     - not recorded
   * - 41b
     - working tree of ``d5540c0``, four threads
     - GDS (hold repair of missing ends only at the tree stage); 1,613 hold buffers
     - +29.8
     - 0
     - +8.2
     - 0
     - not checked
     - not recorded
     - not recorded
   * - 42
     - ``5c9e426``
     - whole ``make signoff`` with ``--record``, SIGNOFF PASS (28 groups, record written); its first SDC readback failed on the open spare outputs and passed after ``62353a2``; every project check passed; 41b's DEF byte for byte; the release layout
     - sign-off +33.3
     - 0
     - sign-off +6.8
     - 0
     - 0
     - 8,968
     - 51,374
   * - 43
     - ``62353a2``, tag ``v1.4`` (flow of ``5c9e426``)
     - release run, whole ``make signoff`` and ``make views`` from a clean clone: SIGNOFF PASS (28 groups, record compared; lock not applicable in the clone), both readbacks and every project check passed, both make calls exited 0; run 42's DEF byte for byte
     - sign-off +33.3
     - 0
     - sign-off +6.8
     - 0
     - 0
     - 8,968
     - 51,374
   * - 44
     - ``3e5009f``
     - GDS and the sign-off layout groups (SIGNOFF PARTIAL, 23 passed); every project check but the spare reach (65.8 um); the TX turn rule
     - sign-off +30.2
     - 0
     - sign-off +7.9
     - 0 (one edge at capacity)
     - 0
     - 8,972
     - 51,391
   * - 45
     - ``20f9d3a``
     - GDS and views; spare reach 51.1 um; its ``make signoff`` stopped after the bench and coverage passed
     - +47.0 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - 0
     - 8,984
     - 51,403
   * - 46
     - ``1f00a6a``, tag ``v1.5``
     - release run, whole ``make signoff`` with ``--record`` and ``make views`` from a clean clone: SIGNOFF PASS (28 groups, lock compared), both readbacks and every project check passed, both make calls exited 0; run 45's DEF byte for byte
     - sign-off +32.0
     - 0
     - sign-off +5.8
     - 0
     - 0
     - 8,984
     - 51,403
   * - 47
     - ``e9ef825``
     - whole ``make signoff`` and ``make views`` from a clean clone after the bench's turn checks were corrected (no RTL or flow change): SIGNOFF PASS (29 groups with the record compared, lock compared), both readbacks and every project check passed, both make calls exited 0; run 46's DEF byte for byte
     - sign-off +32.0
     - 0
     - sign-off +5.8
     - 0
     - 0
     - 8,984
     - 51,403

Records:

- ``run01_first_placement.rst``: the first placement of the full RTL, and the test clock mux
  that let core_clk reach the cfg_clk and rx_fclk registers.
- ``run03_first_signoff.rst``: the first whole pass to GDS and the first whole sign-off run.
- ``run04_06_closing.rst``: an overflow at the forward buffer's pin face, the hold buffers of a wide
  shift-mode margin, and the unbuffered scan outputs.
- ``run07_outline_grid.rst``: the IR drop at the in-flight table SRAMs, the outline fixed for 53%
  utilization, and rule G1 per set.
- ``run08_10_whole_signoff.rst``: the three whole runs from a clean clone, the record file renewed, and
  the first SIGNOFF PASS.
- ``run11_15_hold_closure.rst``: hold closed at its causes (scan order by clock leaf, SRAM clocks from
  their slacks, port hold delays, hold repair at global routing and in the ECO), with the hold buffers
  by class before and after, and the smaller outline tried in run 15.
- ``run14_release.rst``: the release run of tag ``v1.0``.
- ``run16_18_outline_53.rst``: release 1.1 on the outline derived again at 53%, the hold lost at
  global routing and the TX launch delay, the hand-off SPEF with via resistance, and the
  register-to-register hold buffers traced and one attempt at them.
- ``run18_release.rst``: the release run of tag ``v1.1``.
- ``run19_31_power.rst``: release 1.2, power recovery: the power by group at TT and SS before and
  after, threshold-voltage recovery, the hold buffers by class, the clock tree's idle power and the
  attempts at the idle-power ratio at SS, the whole sign-off of the release layout and its release
  run.
- ``run32_37_tracker_gate.rst``: release 1.3: the race tracker's root clock gate and its review, the
  second RTL change tried and taken out, the clock trunk's rule, the hand-off constraints per corner,
  the port buffers, the power by group and the hold buffers by class, and the release run.
- ``run38_43_spares.rst``: release 1.4: the spare cells, their plan, check and clusters, the Liberty
  readback's cause and fix, the SDC readback by group, the hold buffers by class and their causes, the
  two new testbench cases and the proof for the surviving mutant, every target against run 36, and the
  release run.
- ``run44_46_tx_turns.rst``: release 1.5: the TX turn rule and the writeback buffer's yield, the lines of
  present answers across a core reset and the rules that keep them, the global-route edge at capacity, the
  spare clusters pulled toward the farthest cells, every target against run 42, and the release run.

Tracker depth
-------------

The first synthesis of the full RTL (run 01's netlist) counted 47,448 cells at ``TRACKER_ENTRIES`` =
32. On the RTL of ``a3052ed`` the synthesis counts 44,062 cells at 32 entries and 41,837 at 24, both
with the flow's synthesis script at eight and four threads. Both lie below the planned 50,000, and 32
lies nearest, so the depth stays at 32. After layout the block holds 59,844 cells (run 06), of which
the hold buffers and port buffers are the growth beyond the synthesized logic. The RTL frozen at
``f82932c`` synthesizes to 44,307 cells at 32 entries and holds 59,762 after layout (run 09).
