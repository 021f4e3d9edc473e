===========================================================================
Runs 38 to 43: release 1.4, spare cells, hand-off readbacks, hold buffers
===========================================================================

Release 1.3 (run 36, release run 37) had no spare cells, its Liberty readback failed on one port, its
SDC readback compared only the worst slack of each mode and corner, the testbench left mutant 110 and
design review finding R26 without a test, and it had 2,085 hold buffers against the goal of 1,750.
Release 1.4 adds 504 spare cells in 28 clusters for metal-only ECOs, mends both readbacks, adds two
testbench cases, and takes the hold buffers to 1,613. Every run was built on this machine at eight
threads from the commits named below, except runs 41a and 41b at four threads; run 42's final DEF is run 41b's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Change
   * - 38
     - ``0a04302``
     - spare cells, each cluster in one row; whole sign-off, SIGNOFF PASS
   * - 39
     - ``a6e95cd``
     - each cluster a block of three rows on an anchor clear of the core edge and the macros; flow to
       GDS and every project check
   * - 40
     - ``6f21a1b``
     - test clock tap at the ``core_clk`` pin, shift-mode hold repair on the estimated wires, scan-input
       ECO margin 8 ps; flow to GDS
   * - 41a, 41b
     - working tree of ``d5540c0``
     - hold repair at the clock tree stage mends only the ends that miss, in shift mode (41a) and in both
       modes (41b); flow to GDS at four threads
   * - 42
     - ``5c9e426``
     - 41b at eight threads; whole ``make signoff`` with ``--record`` (the candidate layout)
   * - 43
     - tag ``v1.4``
     - release run from a clean checkout, empty build and home folders

Spare cells
-----------

The plan is in the specification, section Spare cells: per cluster two ``SDFHx1`` RVT flops, one
``ICGx3`` LVT clock gate, and 15 LVT gates (two ``INVx1``, a ``BUFx2``, two ``NAND2xp5``, two
``NOR2xp33``, ``AND2x2``, ``OR2x2``, ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``XOR2xp5``, ``XNOR2xp5``,
``AO22x1``), with one RVT tie cell; 28 clusters, 532 cells with the ties, 1.0% of release 1.3's
instances. ``flow/spares.tcl`` runs after scan stitching (stage ``5_spares``): a weighted k-means over
the placed cells gives the centres, each centre moves onto the nearest placed cell at least 5 um from the
core edge and every macro, and the cluster stands there as a block of three rows before detailed
placement.

Run 38 put each cluster in one row. Detailed placement then spread cluster 3, whose anchor lay on the
bottom rows beside the writeback buffer, over 39 um: its flop 1 and tie cell ended 38 um from the rest.
Run 39 anchors clear of the edge and the macros and stacks three rows; after detailed placement every
cluster spans at most 3.4 x 1.9 um (run 42). Where the clusters landed in run 42, with the two units that have the most named cells within
12 um (Manhattan) of each centre (synthesis names many cells by number only, so this shows the units
nearby, not every cell):

.. code-block:: text

    cluster   x (um)  y (um)  extent (um)  units nearby
         01     19.1    16.2      2.6x0.8  (unnamed synthesized cells, repair buffers)
         02     78.1    40.5      2.9x0.8  tx_sched
         03    129.3    25.9      2.5x0.8  (unnamed synthesized cells, repair buffers)
         04    154.3    25.3      3.1x1.4  wb_buffer, wb_if
         05     11.1    45.0      2.6x0.8  tx_out
         06     80.0    61.0      3.0x1.4  tx_sched, race_tracker
         07    113.9    65.7      3.1x1.3  race_tracker, fwd_buffer
         08    158.5    48.5      2.8x1.9  wb_buffer, wb_if
         09     15.5    87.8      3.0x0.8  cmp_if, tx_sched
         10     89.1    96.6      3.1x1.1  race_tracker, lookup
         11    124.1    97.7      3.0x0.8  fwd_table, tx_sched
         12    145.0    83.2      3.0x1.3  fwd_buffer, fwd_table
         13     19.6   110.9      2.8x1.6  rx_elastic, cmp_if
         14     67.7   116.9      2.9x1.1  csr, lookup
         15    105.5   121.0      3.0x1.1  lookup, cmp_if
         16    147.9   108.3      3.4x1.1  fwd_table, tx_sched
         17     16.9   142.0      2.9x1.3  decode, rx_elastic
         18     40.4   123.4      3.1x0.8  decode, tx_sched
         19    110.2   146.2      2.8x0.8  lookup, tag_banks
         20    136.9   126.2      3.0x1.3  fwd_table, snoop_if
         21     15.7   172.3      2.8x1.1  rx_elastic, decode
         22     58.6   142.5      3.0x1.1  decode, csr
         23    109.9   178.0      3.0x1.3  lookup
         24    145.4   150.4      2.6x1.3  snoop_if, cmp_if
         25     12.2   198.9      2.9x1.1  rx_elastic, decode
         26     55.9   225.1      2.7x0.8  csr, cfg_reset_sync
         27    109.6   214.4      3.1x1.9  lookup
         28    155.3   194.4      2.5x0.8  snoop_if

.. image:: images/run42_floorplan.png

The picture marks each cluster with a yellow square and its number.

``scripts/check_spares.py`` (in ``make checks`` and so in ``make signoff``) holds the count and the mix
of every cluster against ``flow/settings.tcl``, the reach (every placed functional cell within 55 um of
a spare flop), tied inputs, open outputs, no spare in a scan chain and none on a clock net. Its two bad
inputs fail as they must: ``tests/cases/spares_output_used.awk`` (one spare output on a scan net:
``spare_outputs_connected 1``, ``spare_scan_faults 1``) and ``tests/cases/spares_flop_dropped.awk``
(``spare_clusters_complete 27``, ``spare_cells 531``). On run 42::

    check_spares: plan and layout
      kind     master                 per cluster    plan  layout
      flop     SDFHx1_ASAP7_75t_R               2      56      56
      icg      ICGx3_ASAP7_75t_L                1      28      28
      inv      INVx1_ASAP7_75t_L                2      56      56
      buf      BUFx2_ASAP7_75t_L                1      28      28
      nand2    NAND2xp5_ASAP7_75t_L             2      56      56
      nor2     NOR2xp33_ASAP7_75t_L             2      56      56
      and2     AND2x2_ASAP7_75t_L               1      28      28
      or2      OR2x2_ASAP7_75t_L                1      28      28
      aoi21    AOI21xp5_ASAP7_75t_L             1      28      28
      oai21    OAI21xp5_ASAP7_75t_L             1      28      28
      aoi22    AOI22xp5_ASAP7_75t_L             1      28      28
      xor2     XOR2xp5_ASAP7_75t_L              1      28      28
      xnor2    XNOR2xp5_ASAP7_75t_L             1      28      28
      ao22     AO22x1_ASAP7_75t_L               1      28      28
      tie      TIELOx1_ASAP7_75t_R              1      28      28
      total                                    19     532     532
      clusters                                         28      28
      reach    um                                    55.0    47.6
    spare_clusters_complete 28 (of 28, each with the planned kinds, masters and counts and its tie) PASS
    spare_cells 532 (planned 532, ties included) PASS
    spare_reach_um 47.6 (limit 55.0, Manhattan from a cell centre to the nearest spare flop) PASS
    spare_inputs_untied 0 (limit 0, every signal input on its cluster's tie net) PASS
    spare_tie_net_faults 0 (limit 0, one tie driving each net and only spare inputs on it) PASS
    spare_outputs_connected 0 (limit 0, every output of a spare open) PASS
    check_spares: 13994 nets on the scan paths
    spare_scan_faults 0 (limit 0, no spare listed or on a scan path) PASS
    check_spares: 1051 nets on the clock trees and behind clock cells
    spare_clock_pins 0 (limit 0, no spare pin on a clock net) PASS
    check_spares: PASS

The instance report counts the spares and their ties as a class of their own, the gated-flop share
leaves the 56 spare flops out (they have no clock) and prints their number, the floorplan check's chain
cover leaves them out, and the constraint check allows their tied clock pins by name. ``make views``
writes ``hfg_spares.csv`` (504 spares: instance, cell, centre, cluster).

Equivalence (sign-off ``equiv`` and ``rtl``, and ``make eqcheck`` on the placed netlist: "instances
dropped: 0 in the golden, 6165 in the candidate"), the gate simulation, the scan shift of all 16
chains and both four-state checks passed with the spares in (runs 38, 42 and 43).

Liberty readback
----------------

Release 1.3's slow and typical views read ``snpreq_ready``'s setup 5.1 and 5.6 ps earlier than the
layout. The path reports of both sides agree on the input constraint, the port buffer (input slew
0.17 ps, load 8.22 fF), the wires and the capture clock (231.9 against 232.0 ps). One cell differs:
``_048177_``, an OA33x2 whose A2 and A3 are both on net ``_017890_``::

    layout timer:  0.75 22.94 68.16 v _048177_/Y
    view writer:   0.75 23.83 76.26 v _048177_/Y
    view writer's report_dcalc: Inputs that switch together: delay 7.734

The layout tool that writes the views times two inputs on one net as switching together by default;
the sign-off timer takes them one at a time. That added 8.1 ps at SS and 5.3 ps at TT. The views now set
it off (``tools/views_timing.tcl``, read by ``flow/views.tcl``), and the view rule depends on that file.
On run 37's layout every port then agreed within 0.7 ps without drivers except the reset ports, at all
three corners. The single pin capacitance of ``core_clk`` stays listed in ``signoff/pending`` with its
cause (a Liberty pin has no resistance, and 11.5 fF of the 17.0 fF net sits behind 2.07 kOhm of wire).
The readback's case ``liberty_pin_renamed`` had not been run by ``test_checks.sh``; it runs now, with a
new case ``liberty_typical_as_slow``.

SDC readback
------------

The readback now compares, for each mode and corner, the worst setup and hold slack of each port budget
group of ``constraints/hfg_func.sdc`` and ``constraints/hfg_shift.sdc`` (func: east and AXI inputs and
outputs; shift: scan in and out, data inputs and outputs) and of the register paths, besides the worst
of all: 48 rows. Each reference comes from the sign-off report where it gives that figure, otherwise
from a session on the same netlist and parasitics with the block's own constraints; the report also
compares those sessions with sign-off wherever both exist. On run 37's layout all 48 rows agreed within
0.01 ps, and both bad inputs failed:

- ``readback_other_corner_pin``: east inputs setup -2.84 ps and hold +1.19 ps, east outputs setup
  +2.84 ps and hold -1.19 ps, AXI inputs and outputs setup 1.47 ps.
- ``readback_root_pin``: all hold -82.23 against +7.92 ps, east inputs setup +107.64 ps.

On run 42's layout (``make sdc-readback`` after the fix below), 48 rows, 18 against sign-off, every
row within 0.01 ps; the functional rows::

    mode   corner  group         kind   hand-off (ps)  reference (ps)  difference (ps)  reference from  status
    func   slow    all           setup          33.34           33.34            +0.00        sign-off  within limit
    func   slow    all           hold           20.15           20.15            +0.00        sign-off  within limit
    func   slow    registers     setup          39.00           39.00            +0.00           timer  within limit
    func   slow    registers     hold           20.15           20.15            +0.00        sign-off  within limit
    func   slow    east_inputs   setup          33.34           33.34            +0.00        sign-off  within limit
    func   slow    east_inputs   hold           21.86           21.86            +0.00           timer  within limit
    func   slow    east_outputs  setup         201.91          201.91            +0.00           timer  within limit
    func   slow    east_outputs  hold          111.58          111.58            +0.00           timer  within limit
    func   slow    axi_inputs    setup         725.25          725.25            +0.00           timer  within limit
    func   slow    axi_inputs    hold           56.33           56.33            +0.00           timer  within limit
    func   slow    axi_outputs   setup         857.84          857.84            +0.00           timer  within limit
    func   slow    axi_outputs   hold          114.34          114.34            +0.00           timer  within limit
    func   fast    all           setup          47.04           47.04            +0.00        sign-off  within limit
    func   fast    all           hold            6.81            6.81            +0.00        sign-off  within limit
    func   fast    registers     setup         412.94          412.94            +0.00           timer  within limit
    func   fast    registers     hold            6.81            6.81            +0.00        sign-off  within limit
    func   fast    east_inputs   setup         234.62          234.62            +0.00           timer  within limit
    func   fast    east_inputs   hold            7.74            7.74            +0.00           timer  within limit
    func   fast    east_outputs  setup         352.70          352.70            +0.00           timer  within limit
    func   fast    east_outputs  hold           45.28           45.28            +0.00        sign-off  within limit
    func   fast    axi_inputs    setup         909.93          909.93            +0.00           timer  within limit
    func   fast    axi_inputs    hold           17.31           17.31            +0.00           timer  within limit
    func   fast    axi_outputs   setup         976.31          976.31            +0.00           timer  within limit
    func   fast    axi_outputs   hold           51.80           51.80            +0.00           timer  within limit

Run 42's first readback, inside its ``make signoff``, failed before any row: the parasitic
annotation check counted the 504 spare outputs, which have no net, as drivers without parasitics
("504 drivers have no parasitics, such as spare_c01_and2_1/Y"). The check now leaves out open spare
outputs by name (``62353a2``) and still fails on any other driver without parasitics. The release
run's first start (on ``97ba241``) was stopped for that fix before its sign-off began.

Hold buffers
------------

Run 36's paths in shift mode (FF) showed two causes. The rx lane bits need hold at the D pin of their
capture scan cells, which the cell times in shift mode too: port at 215.0 ps through its hold cell
(39.6 ps) and the reset AND (14.0 ps), against a capture clock of 252.2 ps through ``core_clk``'s pin
(10.6), the test tap (37.0 to 58.9), 138 um of wire to the mux at the ``rx_fclk`` pin (86.3), the mux
(115.5) and the ``rx_fclk`` tree. The rx registers arrived 45.6 ps after ``core_clk``'s mean; the tap's
path made all of it, since the rx tree below the mux is shorter than ``core_clk``'s branches below the
root. Second, the shift-mode repair read its constraints before the wires were estimated, so the port
budgets counted from a pin 13 ps early at FF. The scan inputs were 108 links onto the SLVT TX lane
registers that met hold at FF by 9 to 10 ps against the routed ECO's 10 ps margin.

Three changes came of that (``c9f1c34``, ``c46851b``, ``63b7bfd``): the test clock tap stands at the
``core_clk`` pin, the shift-mode repair reads its constraints again on the estimated wires, and the
routed ECO holds scan inputs to 8 ps. On run 36's placement they gave 1,366 hold buffers. On the spare
layout (run 40) the total was 1,950: the register-to-register class rose to 534, 440 of them on the
writeback bus from ``u_wb_if.held_data`` to ``u_wb_buffer.held_data``. That bus has one inverter
between its registers, and its capture branch passes two clock gates (``u_buffer_root_gate`` and the
buffer's data gate) against one on the launch side::

    launch  u_wb_if.u_data_gate GCLK 85.3, register clock 170.7 ps
    capture u_buffer_root_gate GCLK 103.5, u_wb_buffer.u_data_gate GCLK 123.1, register clock 205.6 ps
    u_wb_buffer.held_data[101]/D hold slack at FF, shift mode, on 7_cts_func: +9.3 ps (margin 5 ps)

The shift-mode repair put a buffer on that end anyway: the layout tool's hold repair also pads ends
that already meet its margin unless told ``-hold_missed_only``, which global routing already used.
Runs 41a and 41b mended only missing ends at the clock tree stage, in shift mode and then in both
modes; run 42 is 41b at eight threads (``5c9e426``). Hold buffers by class after the routed ECO:

.. code-block:: text

    class                               run 36   run 40   run 41a   run 42
    east input ports                      1014      782       709      772
    register to register                    69      534       524      409
    west input ports through a gate        514      201       248      248
    SRAM inputs                            240      264       167      113
    scan inputs                            160       54        38       33
    west input ports                        14       92        26       26
    north input ports through a gate        51       16         3        3
    east input ports through a gate          1        1         2        6
    logic to register                       13        6         5        3
    north input ports                        9        -         -        -
    total                                 2085     1950      1722     1613

The goal of 1,750 is met. The writeback bus still takes 350 buffers in the routed ECO, where it meets
hold by about 9 ps against the ECO's 10 ps margin; that margin covers the via resistance that the flow's
extraction leaves out, so it was not lowered. The 248 rx lane buffers serve shift mode only; a hold
exception on those D inputs in shift mode would remove them, but needs a proof that this release does
not have (``signoff/pending``).

Testbench
---------

The testbench gained two cases and lost nothing (``git diff v1.3 -- tb/`` shows additions, and two
changed lines in the device model that keep the old behaviour unless the new option is on). The bench
keeps its 12 runs, the most that the sign-off design check allows (a 13th run failed it with "13 runs
(at most 12)").

- Mutant 110 (entry 30's sent-index compare stuck at 1). The scheduler reads an entry's sent flag when
  a forward's lookup reaches it; a stray flag lets a drop-flagged answer leave before that entry's own
  writeback. The races run ends now with a tracker full of unsent writebacks (the gateway's 188 spare
  writeback credits spent on fresh lines), released one credit at a time with the waiting forwards sent
  after each. On the mutant, sign-off's races run fails: "ERROR drop-flagged response for tag 910 left
  before its writeback of line 87b2a1b5c8". Mutants: control draw 20 of 20.
- R26. The host model can hold its WbAcks across a core reset and deliver them late, and the device
  model can write back again every line that had no writeback-done report. The core reset run ends
  with two rounds: four writebacks whose WbAcks are held across a reset, the same lines written back
  into the same entries, and the late WbAcks delivered ahead of the host's credit initialization, then
  during the tag sweep. The case checks that STATUS still shows the four entries, that ERROR and the
  protocol error count stay 0 and that no writeback-done report appears. On a scratch copy of the RTL
  that acts on early WbAcks it failed ("writeback done report 0 with no acknowledged writeback
  pending"); that copy is not committed.
- Mutant 6 of the draw ``all`` (in-flight entry 51's parked-flag hold term stuck at 0), a survivor
  since release 1.3 that the 1.3 documents did not list, cannot be killed at the ports: the proof in
  ``tb/formal`` shows the term is never sampled in functional mode (k-induction, depth 4, 13 s); its
  cover reaches a parked answer that is read; the task with ``scan_en`` free fails as it must. With
  entry 51's clock gate forced open in a scratch copy, the bench kills the mutant (stalls and csr runs),
  so the bench would see the flag if it ever mattered. Listed in ``signoff/pending``.

Bench, coverage (lines 99.84%, branches 99.54%) and mutants (all 29 of 30, control 20 of 20) passed on the
new testbench in the helpers' runs; the bench figures equal ``runs/signoff.csv``.

R38's comment is mended (``47a0c01``); synthesis gives the same netlist byte for byte, and the
equivalence checks passed.

Targets against run 36
----------------------

Every README target on run 42 (release layout) against run 36 (release 1.3). Sign-off figures from run
42's whole sign-off; the rest from ``make checks`` on the same final layout.

.. code-block:: text

    target                                   limit            run 36            run 42
    setup slack, func, SS (sign-off)         >= 10 ps         +36.7             +33.3
    hold slack, func and shift, FF (sign-off) >= 5 ps         +7.9              +6.8
    forwards per cycle / TX lines per cycle  1.0 / 0.5        1.0 / 0.5         1.0 / 0.5
    RX to snoop request, cycles              <= 10            8.97 (8.78)       8.97 (8.78)
    core_clk skew, SS / FF                   80 ps            56.6 / 38.3       62.1 / 41.6
    core_clk insertion, SS / FF              350 ps           311.4 / 182.3     323.8 / 186.3
    rx_fclk spread, lane / all, SS           25 / 50 ps       4.8 / 5.9         2.3 / 2.4
    TX window, SS / FF                       50 ps            11.1 / 6.8        12.0 / 6.9
    TX centre, SS / FF                       +-80 ps          -7.0 / +7.1       -12.8 / +5.1
    utilization                              52.5 to 53.5%    52.74%            52.76%
    SLVT share                               <= 25%           1.1%              1.1% (541 cells)
    gated flops                              >= 85%           97.4%             97.4% (56 spare flops left out)
    idle ratio, TT                           <= 15%           11.1%             11.2% (1.050 / 9.344 mW)
    idle ratio, SS                           <= 15%           14.3%             14.4% (1.121 / 7.758 mW)
    SS leakage, idle window                  (1.3 goal 0.316) 0.310 mW          0.305 mW
    hold buffers                             <= 1,750         2,085             1,613
    IR drop, VDD / VSS (sign-off)            2%               1.32 / 1.28%      1.32 / 1.28%
    clock trunk rule, core_clk / cfg_clk     >= 95%           99.7 / 99.6%      99.8 / 99.6%
    scan shift, reset four-state, gate X     pass             pass              pass
    spare cells, reach                       plan, 55 um      (none)            532 cells, 47.6 um
    instances without taps                   -                51,423            51,374 (532 spares and ties)
    cell area (sign-off)                     -                8,959.0 um2       8,967.5 um2
    LEF and pin table                        unchanged        1.1's             equal to run 37's, byte for byte

The core_clk skew and insertion rose by 5.5 and 12.4 ps at SS. On run 36's placement the test clock
tap at the pin alone added 6.3 to 6.8 ps of insertion at SS, since its stub loads the ``core_clk`` port
net; the rest came with this placement's tree, which was not traced further. The TX centre at SS moved
from -7.0 to -12.8 ps, within its +-80 ps.


Release run
-----------

Run 43: a clean clone of ``62353a2`` (tag ``v1.4``) in a folder of its own, with an empty build folder
and an empty home folder, ``make signoff`` and then ``make views``. Its final DEF equals run 42's byte
for byte (MD5 ``3615fffc7160b02be92639b2e3021e3a``), and the hand-off netlist, the four SDC files and
the spare list are equal to run 42's; the LEF and the pin table are equal to release 1.3's (run 37), so
chip integration keeps the 1.1 LEF. Sign-off, excerpt::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  bench        17 of 17 items passed, 399 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  electrical   13 of 13 items passed, 626 s
    PASS  slack        42 of 42 items passed, 633 s
    PASS  ir           2 of 2 items passed, 1666 s
    PASS  gatesim      24 of 24 items passed, 1669 s
    PASS  drc          3 of 3 items passed, 2021 s
    PASS  mutants      2 of 2 items passed, 2087 s
    PASS  clocks       16 of 16 items passed, 2766 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS hfg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.033345 hold_slack_ns=0.006809 cell_area_um2=8967.5 ir_drop_pct=1.32

The clone had no ``../shared`` beside it, so the lock was not applicable there; run 42, in the working
checkout on the same limits file, compared it (``lock`` passed), and ``signoff lock`` passed on the final
main. ``make signoff`` then ran the SDC readback (48 rows, every one within 0.01 ps, the same report as run 42's), the Liberty readback (passed at SS, TT and FF; 21 figures with a driver on ``core_clk`` 5.0 to 5.1 ps late at SS, explained) and every
project check (``checks: all passed``, every figure equal to run 42's in the table above); it ended with exit status 0, and ``make views``, which found nothing to do,
with exit status 0. The run took 100 minutes at eight threads, beside run 42's readbacks and
project checks and ``make test-checks``. A CI dry run (``.ci/run`` in a clean clone of ``97ba241``,
empty home folder) passed, 5 of 5, in 9 min 21 s.

``make test-checks`` on run 42's build (the same layout): 22 cases failed as expected and 0 did not, and
the three readback cases (unmatched port, root pin, other corner's pin) failed as expected; it took 32
minutes.

What failed or went unchecked
-----------------------------

- Run 42's first SDC readback failed on the spare outputs' missing parasitics (above); the release
  run's first start was stopped for the fix.
- Runs 39, 40, 41a and 41b had no sign-off; their slack figures are the flow's own. Run 39's hold
  buffers were not counted.
- The hold helper's three changes were measured on run 36's placement (1,366 hold buffers) at four
  threads, outside ``make``; only runs 40 to 42 carry them on the release placement.
- The writeback bus's 350 routed-ECO hold buffers and the 248 shift-mode rx buffers remain, with their
  causes above; no attempt aimed at the bus.
- The spare check fails on a layout in which an ECO has used spares; the power breakdown counts the
  spare flops among the registers and the spare clock gates among the clock gates (the spares leak
  about 2.4 uW at SS by the kit's tables, an estimate).
- The R26 case's failing RTL copy is not committed; the proof's neighbour rules are assumed, not proved.
- The ``core_clk`` pin of the Liberty views is still one capacitance (``signoff/pending``).
- Releases 1.0 to 1.3 were not rebuilt in this session.

