==========================================================
Runs 32 to 37: release 1.3, the race tracker's root gate
==========================================================

Release 1.2 (run 25) met every target but the idle-power ratio at SS, 15.8% of full load against
15%. Its breakdown put 0.872 of the 1.255 mW left at idle at SS in the clock buffers and register clock
pins, and 0.295 mW in the 44 buffers of the tree from the root to the 84 clock gates that hang on
``core_clk`` itself. 66 of those gates are the race tracker's, which the top tied to ``core_clk``
because ``wb_*`` allocates an entry at its acceptance edge. Release 1.3 puts those gates behind a
root gate of their own, writes the hand-off constraints per corner, and gives the clock trunks a
routing rule that the router keeps. Runs 32 to 36 were built on this machine at eight threads from
the commits named below. Run 35 had a whole sign-off; run 36, whose flow differs from run 35's only
in the port buffers, is the release layout, with a partial sign-off and every project check; run 37
is the release run.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Change
   * - 32
     - ``6ab96b9``
     - race tracker root gate (RTL), SLVT-to-LVT swaps taken back from run 30
   * - 33
     - ``959193b``
     - clock trunk rule at the least width with twice the spacing
   * - 34
     - ``519de77``
     - clock gates for the elastic buffer's read side and the control registers' status (RTL); stopped
       at global routing, taken out in ``69d8f9c``
   * - 35
     - ``acb91c8``
     - port buffers put back after setup repair; whole sign-off, SIGNOFF PASS
   * - 36
     - ``304109f``
     - input port buffers only; the release layout
   * - 37
     - tag ``v1.3``
     - release run from a clean checkout, empty build and home folders

The RTL change and its review
-----------------------------

``u_race_tracker.u_root_gate`` takes ``core_clk`` beside the root and gives ``entry_clk`` to the 66
gates of the entries, the writeback counter and the count of entries in use. Its enable is
``core_rst``, the port's own ``wb_valid``, any valid entry, and the stale flag of the count. Each
entry's flag gate now takes events other than allocation only while the entry is valid, so every
child enable lies inside the root enable by construction. An assertion in the tracker checks it in
every bench run on the RTL. ``scripts/check_tracker_gates.py`` runs the bench's races and core reset
runs with it in the simulator (0 violations on the RTL), and it failed on
``tests/cases/tracker_root_enable_term.patch``, a root enable without the stale flag (2,822
violations in the core reset run).

The change was written into the specification (section Race tracker, Entry clock) and reviewed
before its RTL, against the requirements alone, by a reviewer who had no part in it. The review
reported two faults as high: a late WbAck across a core reset (R26) and the RX reset's return of both
Gray pointers to zero (R27). Neither needed a design change. WbAcks are ignored from a core reset until
the host's credit initialization, and the RX side and the core each hold off while the other's pointer
jumps. The specification now says both, and R26 stays open because no bench run drives a WbAck across
a core reset. The enable budget was corrected (R28, R29): the east inputs count from the registers'
mean clock arrival, not from the port, which leaves 83 ps of slack from ``wb_valid`` at the root
gate instead of the 303 ps first written. ``doc/design_review.rst`` holds every finding.

The enable budget against the layout (run 35, the project's timing session on sign-off's SS
parasitics, without the 5% derate; run 36 has the same tree and this path's cells)::

    Startpoint: wb_valid (input port clocked by core_clk)
    Endpoint: u_race_tracker.u_root_gate.u_cell
     301.7  301.7   clock network delay (propagated)
     425.0  726.7 v input external delay
      31.0  769.1 v input4747/Y (BUFx3_ASAP7_75t_SL)
      72.1  880.8 ^ _051758_/Y (AND5x1_ASAP7_75t_R)
      23.9  904.7 v _051759_/Y (INVx2_ASAP7_75t_R)
     108.7 1049.7   clock network delay (propagated)
     -39.8  981.6   library setup time
            75.7   slack (MET)

The budget gave an arrival of 875 ps from ``wb_valid`` and 83 ps of slack; the layout gives 905.9 ps and
75.7 ps. The port buffer, the inverter and the AND took 179 ps against 150 ps written, while the clock
reached the gate 8.7 ps later and its setup time was 40 ps against 55. Run 35's worst setup path in
sign-off, +27.1 ps, was an enable of the same kind: ``wb_valid`` to ``u_wb_if.u_control_gate``, a gate
that stands below the root.

A second RTL change, clock gates for 32 control registers that run ungated on ``core_clk`` (the
elastic buffer's read side and the control registers' clear and error state), was reviewed the same
way (R33 to R37) and built in run 34. Its layout's tree grew one level at the root: insertion at the
clock tree stage 334.8 ps against 315.9 in run 33, skew over registers and SRAMs 80.4 ps against the
limit of 80, and the TX lanes missed their window by 24.9 ps at global routing, which stopped the run::

    cts: 4 buffers ahead of the cfg_clk mux; cfg_clk mean 304.2 ps, core_clk mean 312.8 ps
    core_clk insertion 334.8 ps (latest register), skew 36.8 ps over registers, 80.4 ps with the SRAMs
    route: worst setup slack -22.7 ps, hold 2.4 ps on the global routes
    Error: route.tcl, 20 route: timing too far from closure for detailed routing

It was taken out for the release. The specification gives both groups and the enables that would
serve them, and the reason they stay ungated.

Power
-----

Power by group in mW, run 36 against run 25, from ``check_idle_power``::

    run 36 (release 1.3)             TT idle   TT load   SS idle   SS load
    clock gates                       0.0179    0.2030    0.0259    0.1838
    clock buffers                     0.5664    2.3229    0.4955    1.8777
    register clock pins               0.3498    2.2964    0.2745    1.8383
    registers, data and leakage       0.0923    1.5580    0.1623    1.3553
    logic                             0.0154    2.9072    0.1551    2.4585
    hold buffers                      0.0001    0.0550    0.0019    0.0446
    port buffers                      0.0003    0.0598    0.0032    0.0500
    standard cells                    1.0422    9.4023    1.1184    7.8082
      of which leakage                0.0326    0.0276    0.3101    0.2637
    idle over full load               11.1%               14.3%

    run 25 (release 1.2)             TT idle   TT load   SS idle   SS load
    clock gates                       0.0449    0.2324    0.0530    0.2120
    clock buffers                     0.7019    2.4632    0.5977    1.9839
    register clock pins               0.3491    2.2956    0.2742    1.8381
    registers, data and leakage       0.0917    1.5557    0.1614    1.3527
    logic                             0.0168    2.9068    0.1637    2.4539
    hold buffers                      0.0001    0.0292    0.0013    0.0240
    port buffers                      0.0003    0.0618    0.0033    0.0517
    standard cells                    1.2048    9.5447    1.2546    7.9162
      of which leakage                0.0339    0.0282    0.3161    0.2629
    idle over full load               12.6%               15.8%

The clock buffers' idle power fell by 0.136 mW at TT and 0.102 mW at SS, and the clock gates' by
0.027 mW at both: the tree from the root to the tracker's gates and the gates' own clock pins stop
while no writeback is in flight. Leakage at SS fell from 0.316 to 0.310 mW with the SLVT-to-LVT swaps
(797 to 542 SLVT cells; the 264 TX lane registers stayed SLVT, because the lanes would have kept
18.3 ps of setup slack in the ECO against its 25 ps margin). The ratio at SS is 14.3%, 0.7 points under
the limit. Run 35, whose 282 extra output buffers are described below, read 14.4%.

Hold buffers
------------

Run 36 has 2,085 hold buffers against the release's goal of 1,750 (run 25: 1,488), by class::

    class                               run 36   run 25
    east input ports                      1014      872 (and 6 behind a gate)
    west input ports through a gate        514      173
    SRAM inputs                            240      208
    scan inputs                            160       66
    register to register                    69       59
    north input ports through a gate        51        1
    west input ports                        14       96
    logic to register                       13        7
    north input ports                        9        -
    east input ports through a gate          1        6

The class that grew most is the RX lanes in shift mode. There the capture registers are clocked from
``core_clk`` through the test clock tap and the ``rx_fclk`` tree, and their inputs count from
``core_clk``'s mean arrival. The tree builder made the ``rx_fclk`` tree one level deeper than in run 25
from the same mux and nearly the same sinks (run 25: 135 buffers, depth 5 to 6, latency 209.2 to
215.2 ps at the clock tree stage; runs 33 to 36: 109 buffers, depth 6 to 7, 249.6 to 256.1 ps), so
each lane bit needs one more delay cell. The scan inputs vary from layout to layout (50 in run 35,
160 in run 36). No attempt aimed at these classes was made in this release. The miss is listed in
``signoff/pending``.

Clock trunk
-----------

Twice the least width on M5 and M6 (0.048 and 0.064 um) is not in those layers' width tables, so the
detailed router wrote every M5 and M6 segment of both trunks at the least width as taper, without the
rule's spacing, and ``core_clk``'s trunk ran 115.7 um on M7 (run 25's routing log)::

    [WARNING DRT-9973] Wires of wide rules on M5 M6 keep the least width and are written as taper,
    without the rule's spacing, since the cuts under them have to be as wide as the metal, or the
    layer's table of widths lacks theirs.

The rule is now the least width with twice the spacing. A trial of the next legal width (0.12 um on
M5, 0.16 um on M6) on run 25's placement kept the rule too but added 19 ps of insertion at SS, since
the port's driver limits the trunk; the spacing alone added 7.6 ps there. The final DEF of run 36::

    NONDEFAULTRULES 2 ;
        - clock_trunk
          + LAYER M5 WIDTH 24 SPACING 48
          + LAYER M6 WIDTH 32 SPACING 64
    - core_clk ( PIN core_clk ) ( clock_root5017 A ) ( clock_test_tap A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
          NEW M6 ( 83868 230160 ) ( 83964 * )
          NEW M5 ( 83964 116844 ) ( * 230160 )
          NEW M5 ( 83868 230160 ) ( * 232752 )
    - cfg_clk ( PIN cfg_clk ) ( cfg_clock_delay5022 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
          NEW M6 ( 50700 232848 ) ( 81148 * )
          NEW M5 ( 50700 229136 ) ( * 232848 )

``check_clock_trunk`` reads 99.7% of ``core_clk``'s and 99.6% of ``cfg_clk``'s M5 and M6 wire under the
rule, 0.3 um of taper each at the pins, and none above M6. It failed on run 25's final DEF and on
``tests/cases/clock_trunk_taper.def``.

Port buffers
------------

Run 33's sign-off failed ``electrical`` on one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: snpreq_ready

The placement stage's repair had replaced that port's buffer by a rebuffer cell, and setup repair at
the clock tree stage took it out of the critical east path. Run 35 ran ``buffer_ports -inputs
-outputs`` after setup repair at the clock tree stage and at global routing. It put the one input
buffer back, but it also buffered the same 141 output ports at each call, whatever buffer they had,
so three buffers stood in a row in front of each::

    [INFO RSZ-0027] Inserted 1 BUFx3_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 141 BUFx3_ASAP7_75t_SL output buffers.
    [INFO RSZ-0027] Inserted 0 BUFx3_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 141 BUFx3_ASAP7_75t_SL output buffers.

Run 36 buffers inputs only. Its sign-off ``electrical`` passed, 13 of 13.

Hand-off constraints
--------------------

``make views`` writes one SDC for each mode and corner, each naming the register pin that sign-off
picks at that corner, and each is written in a session with its one corner loaded. On runs 25 and
30 every readback row agreed with sign-off within 0.05 ps (run 30's single-pin files had missed by
1.6 and 1.9 ps), and the readback's limit is back at 1.0 ps. Run 35's readback is in the table below.
The bad inputs of the readback run in ``make test-checks``: a port that matches nothing, and the fast
file with the slow file's pins, which missed sign-off by 2.8 ps (run 25) and 2.0 ps (run 30).

Targets, run 36 against run 25
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 18 19 19

   * - Target
     - Limit or goal
     - Run 25
     - Run 36
   * - setup slack at SS, func (sign-off)
     - >= 10 ps
     - +41.8 ps
     - +36.7 ps
   * - hold slack at FF, func and shift (sign-off)
     - >= 5 ps
     - +8.8 ps
     - +7.9 ps
   * - ``core_clk`` skew, SS / FF
     - 80 ps
     - 60.2 / 48.9 ps
     - 56.6 / 38.3 ps
   * - ``core_clk`` insertion, SS / FF
     - 350 ps
     - 302.0 / 177.6 ps
     - 311.4 / 182.3 ps
   * - ``rx_fclk`` spread, worst lane / all lanes, SS
     - 25 / 50 ps
     - 6.9 / 11.1 ps
     - 4.8 / 5.9 ps
   * - TX lane window, SS / FF
     - 50 ps
     - 13.0 / 7.6 ps
     - 11.1 / 6.8 ps
   * - TX window centre, SS / FF
     - +-80 ps
     - -15.7 / -4.2 ps
     - -7.0 / +7.1 ps
   * - utilization
     - 52.5% to 53.5%
     - 52.56%
     - 52.74%
   * - SLVT share
     - <= 25%
     - 1.6%
     - 1.1%
   * - flops behind clock gates
     - >= 85%
     - 97.4%
     - 97.4%
   * - idle over full load, TT
     - <= 15%
     - 12.6%
     - 11.1%
   * - idle over full load, SS
     - <= 15%
     - 15.8%
     - 14.3%
   * - TT idle power
     - <= 1.205 mW
     - 1.205 mW
     - 1.042 mW
   * - SS leakage, idle
     - <= 0.316 mW
     - 0.316 mW
     - 0.310 mW
   * - hold buffers
     - <= 1,750
     - 1,488
     - **2,085, missed**
   * - bench figures (forwards, TX lines, RX to snoop)
     - 1.0 / 0.5 / 10 cycles
     - 1.0 / 0.5 / 8.97
     - 1.0 / 0.5 / 8.97
   * - scan shift, four-state reset (RTL and netlist), four-state netlist run
     - pass
     - pass
     - pass
   * - race tracker child gates inside the root gate
     - 0
     - (no root gate)
     - 0
   * - clock trunk rule kept on M5 and M6
     - 95% of the wire
     - 0%
     - 99.7 / 99.6%

IR drop, DRC, LVS, the SDC and Liberty readbacks and the gate simulation of run 36's layout come from
the release run, below. Run 35, which differs by the 282 output buffers, passed all of them in its
whole sign-off (IR drop 1.32% and 1.28%).

Sign-off of run 35 (``signoff run`` on the build, without ``--record``)::

    PASS  slack        42 of 42 items passed, 794 s
    PASS  electrical   13 of 13 items passed, 790 s
    PASS  ir           2 of 2 items passed, 1790 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  mutants      2 of 2 items passed, 2208 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS hfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Partial sign-off of run 36 with ``--record``, which renewed ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 469 s
    PASS  slack        42 of 42 items passed, 472 s
    PASS  power        5 of 5 items passed, 659 s
    PASS  routing      5 of 5 items passed, 835 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=8959 wire_length_um=6.0099e+05 power_mw=46.627 period_ns=0.941
             setup_slack_ns=0.036682 hold_slack_ns=0.007915

The mutant run on the release RTL (the RTL of ``6ab96b9``, unchanged since) drew one survivor in the
changed tracker: entry 30's compare of the TX sent index stuck at 1. It is listed in
``signoff/pending``, since the testbench is locked in this release. Run 36 has 51,423 instances
without taps (42,697 RVT, 8,174 LVT, 542 SLVT), 8,959.0 um2 of cells, and the 1.1 outline and pins.

Pictures of run 36, routed and with the clock tree:

.. image:: images/run36_routed.png

.. image:: images/run36_clock_tree.png

Release run
-----------

Run 37 rebuilt the release commit ``832d953``, tag ``v1.3``, from a clean clone with ``build/`` a link to
an empty cache folder and an empty home folder: ``make signoff THREADS=8`` (which builds the views), then
``make views``, which found nothing to do. It took 100 minutes, beside a CI run of the same commit. Its
final DEF equals run 36's byte for byte, and its LEF and pin table equal release 1.2's::

    SIGNOFF PASS hfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       27 of 27 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1658 s   (VDD 1.3199 %, VSS 1.2794 %)
    figures: ... setup_slack_ns=0.036682 hold_slack_ns=0.007915 ...

The SDC readback read every row within 0.05 ps of sign-off::

    mode   corner  check  readback (ps)  sign-off (ps)  difference (ps)  status
    func   slow    setup           36.7           36.7             +0.0  compared
    func   slow    hold            17.3           17.3             +0.0  compared
    func   fast    setup           47.2           47.2             +0.0  compared
    func   fast    hold             7.9            7.9             -0.0  compared
    shift  slow    setup          672.8          672.8             +0.0  compared
    shift  slow    hold            23.4           23.4             +0.0  compared
    shift  fast    setup          810.4          810.4             -0.0  compared
    shift  fast    hold             7.9            7.9             -0.0  compared

The Liberty readback failed on one figure at the slow and typical corners, so ``make signoff`` ended
with an error::

    snpreq_ready latest arrival meeting setup: layout 775.1 ps, view 769.9 ps, difference -5.1 ps
    slow timing, written: FAIL, 3567 figures, 3562 within 5 ps, 4 explained, 1 beyond
    typical timing, written: FAIL, 3567 figures, 3563 within 5 ps, 3 explained, 1 beyond

The view is the pessimistic side. ``snpreq_ready`` is the port whose buffer the clock tree stage puts
back after setup repair; why the timer that writes the views and the open timer differ by 5 ps on its
path was not traced. Every project check passed with run 36's figures, and the instance report gave
run 36's 2,085 hold buffers. The standard cells' leakage in the views is 0.2421 mW at SS, 0.0250 at TT
and 0.0151 at FF.

``make test-checks`` on run 37's build: the readback's bad inputs ran first, and
``readback_unmatched_port`` failed as expected, but ``readback_other_corner_pin`` read sign-off's
slacks exactly and did not fail, which stops the target (listed in ``signoff/pending``). The script's
cases, run after it with the readback cases skipped, gave "18 failed as expected, 0 did not", the new
``tracker_root_term`` and ``clock_trunk_taper`` among them. The bad input added after the release run,
``readback_root_pin``, failed as expected on the same build (hold at FF read -82.2 ps against
sign-off's 7.9 ps).

What failed or went unchecked
-----------------------------

- Hold buffers: 1,980 against the goal of 1,750, from the deeper ``rx_fclk`` tree; not attempted.
- Run 34 (the second RTL change) stopped at global routing and was taken out; its findings R33 to R37
  stay open for its return. R26 (a late WbAck across a core reset) has no bench run.
- No parent gate was put over the 18 other gates on ``core_clk`` itself, which are idle together at
  idle too (specification, section Power and test, says why). Run 30's clock-gate chains were not taken
  back, because the ratio was met without them.
- The XOR2 and XNOR2 cells stay out of threshold-voltage recovery. A probe found which arcs the flow's
  two-corner session drops at FF (specification, section Power and test); no flow change was made.
- The enable budget's slack was read in a project timing session without the 5% derate; sign-off
  judged the whole design with it.
- The Liberty readback fails on ``snpreq_ready`` (5.1 and 5.6 ps over 5 ps); the cause is not traced.
- The readback's bad input ``readback_other_corner_pin`` did not fail on run 37's layout: its worst
  setup and hold paths do not count from a port budget, so the fast file with the slow file's pins read
  sign-off's slacks exactly. The readback compares each mode's and corner's worst slacks only, so a wrong
  reference pin shows only where a port path is the worst. A further bad input, ``readback_root_pin``
  (every ``core_clk`` budget counted from the race tracker's root gate), was added.
- Runs 32 and 33 had project checks and, for run 33, a partial sign-off (``slack``, ``electrical``,
  ``clocks``). Run 35 had the whole sign-off; run 36 a partial one with the record, and its whole
  sign-off is the release run's.
