==================================================
Runs 19 to 31: release 1.2, power recovery
==================================================

Release 1.1 (run 17) met every target but had not been worked on for power. Its standard cells were
all LVT or SLVT, it carried 2,948 hold buffers, and its idle-power ratio was measured at TT only.
Release 1.2 keeps the RTL frozen at ``f82932c``, the locked testbench and the 1.1 outline, and
recovers power in the flow. Run 19 measures run 17's layout at both corners, runs 20 to 24 try the
changes on full layouts, run 25 is the whole sign-off of their result, runs 26 to 29 try four more
changes that run 25's breakdown pointed to, and run 30 is the whole sign-off of those that were
taken. Run 30's SDC readback failed, so release 1.2 takes run 25's layout, and run 31 is its release
run.

Measuring first
---------------

``check_idle_power`` now times both activity windows at TT (0.7 V, 25 C) and at SS (0.63 V, 100 C),
fails when either ratio is over 15%, and splits the power by group. Run 19 is run 17's flow
(``f1ab0bc``) rebuilt on this machine with that check; its instance report equals run 17's
(52,334 instances, 2,948 hold buffers). Power in mW, by group::

    run 19 (layout of release 1.1)   TT idle   TT load   SS idle   SS load
    clock gates                       0.0451    0.2346    0.0533    0.2138
    clock buffers                     0.7695    2.5345    0.6524    2.0407
    register clock pins               0.3584    2.3605    0.2885    1.9231
    registers, data and leakage       0.1294    1.6934    0.4482    1.7774
    logic                             0.0453    3.0219    0.4367    2.8317
    hold buffers                      0.0012    0.0687    0.0139    0.0653
    port buffers                      0.0014    0.0760    0.0139    0.0729
    standard cells                    1.3504    9.9896    1.9070    8.9249
      of which leakage                0.0986    0.0896    0.8869    0.8070
    idle over full load               13.5%               21.4%
    SRAMs (estimate, typical view)    1.2890    8.9690    1.2890    8.9690

At TT the ratio passed, at SS it failed. Leakage was 47% of the idle power at SS and 7% at TT. The
rest of the idle power is the clock: the buffers of the trees that run at idle and the clock pins of
the 358 registers that cannot be gated (the 264 RX capture registers among them). A trace of the
idle activity found 124 clock cells toggling. The tree from the root to the 84 clock gates that the
RTL hangs on ``core_clk`` itself (the race tracker's 64 entry gates among them) took 0.436 mW at
TT, the RX tree 0.254 mW, and ``cfg_clk``, the test clock tap and the TX clock buffer 0.076 mW.

Threshold voltage
-----------------

The flow's own timing repair can trade slack for power (run 20a). At the clock tree stage it rebuilt
803 cones of logic on the way, and the next layout overflowed one gcell edge at global routing; with
threshold-voltage swaps alone it swapped 26,785 cells and gave 2,666 hold buffers; with the flops
free to swap too, it took the whole repair back, because the worst path, a TX lane output, lost
2.7 ps. The flow now swaps by its own script (``flow/vt_recover.tcl``): every LVT or SLVT cell on
the data paths whose paths keep the margin of setup slack at SS becomes its RVT twin, in rounds from
the most slack down, and a swapped cell whose paths fall under the margin goes back. The clock
network, the cells that the RTL places, XOR2 and XNOR2 (their FF RVT arcs do not match the SS ones)
and the cells behind the TX lane pins keep their cells. The clock tree stage swaps ahead of hold
repair with a 30 ps margin, the routed ECO ahead of its hold buffers with 25 ps. Hold repair takes
the RVT delay cells. Run 20::

    vt: 52696 candidate cells, RVT 270, LVT 54266, SLVT 930 cells
    vt: reserve 80 ps, 51864 cells swapped, 5275 returned, worst setup slack 23.9 ps
    vt: after, RVT 46890, LVT 7805, SLVT 771 cells

Sign-off's slack group read +31.0 ps of setup and +7.0 ps of hold on run 20, but its electrical
group failed: four scan-out buffers, now RVT, drove their ports with 345 ps of slew at SS, over the
limit of 320 ps. A swapped cell whose output slew passes 250 ps now goes back, and each recovery first
returns the RVT cells that the routed wires have slowed past it (11 in the routed ECO of run 23).

Hold buffers
------------

The slower RVT paths, the RVT flops' longer clock-to-output and the RVT delay cells took the hold
buffers of run 20 from 2,948 to 1,543. The register-to-register class, which sat on register copies
with only the clock-to-output as data delay, fell from 875 to 100 without a change aimed at it.

The 538 buffers in front of the RX capture registers serve shift mode only. A trace on run 17's
layout at FF in shift mode gave the cause. The test clock reaches the RX tree through the tap beside
the root and a 138 um wire to the mux at the ``rx_fclk`` pin (port to mux output 96 ps, against
46 ps to the root's output), so the capture registers arrive 13 to 18 ps after core_clk's mean,
from which the RX ports count. Their data reaches D through the port buffer and the reset gate in
20 ps. A tap at the ``core_clk`` pin brought the capture registers 20 ps ahead of the mean, but the
280 paths that the RX registers launch in shift mode lost as much hold, and the stub on the port net
added 14 ps to core_clk's insertion; the hold buffers rose to 3,076, so it was not taken. The RX
lane port buffers became HB4xp67 instead, as the other late ports' are (run 23). Each pin still
needs one buffer more.

The clock tree
--------------

Three attempts aimed at the clock's idle power:

- Run 21 let the tree builder aim at 70 ps of clock slew rather than 55 ps. Full load fell by
  0.17 mW at TT, idle by 0.005 mW, and the skew at SS rose from 31.6 to 46.7 ps, which took the
  hold buffers from 1,543 to 1,770. Not taken.
- Run 22 sized the leaf buffers down after the tree was built, while the clock pins kept 50 ps of
  slew and each leaf added at most 10 ps (45 steps). Idle fell by 0.014 mW and full load by 0.028 mW
  at TT, and the hold buffers rose to 2,019, most at the east inputs. Not taken.
- Run 24 gathers the 84 clock gates that hang on ``core_clk`` in rows below the root, so that the
  tree that runs at idle is short. The search for the root gates had read the port net, which holds
  only the root buffer once it is inserted, so only the TX data and forwarding gates stood beside the
  root; it now reads the root's net, and all five stand within 20 um. The clock buffers' idle power
  fell from 0.761 to 0.703 mW at TT. Taken.

Run 23 also tried margins of 20 and 15 ps for the threshold-voltage swaps: 300 cells more became
RVT, idle power moved by 0.002 mW and the flow's setup fell from 25.2 to 13.3 ps, so the margins
stay at 30 and 25 ps.

.. list-table:: Runs 20 to 24 (the flow's figures, power from ``check_idle_power``)
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - TT idle / load (mW)
     - SS idle / load (mW)
     - SS ratio
   * - 19
     - release 1.1
     - 2,948
     - 1.350 / 9.990
     - 1.907 / 8.925
     - 21.4%
   * - 20
     - threshold-voltage recovery, RVT hold cells
     - 1,543
     - 1.267 / 9.612
     - 1.298 / 7.973
     - 16.3%
   * - 21
     - 20, clock slew aim 70 ps
     - 1,770
     - 1.262 / 9.440
     - 1.267 / 7.808
     - 16.2%
   * - 22
     - 20, leaf buffers sized down
     - 2,019
     - 1.253 / 9.584
     - 1.277 / 7.941
     - 16.1%
   * - 23
     - 20, slew limit, RX port hold cells
     - 1,462
     - 1.270 / 9.597
     - 1.313 / 7.969
     - 16.5%
   * - 24
     - 23, clock gates beside the root
     - 1,511
     - 1.206 / 9.543
     - 1.255 / 7.916
     - 15.9%

Run 25: the whole sign-off of runs 20 to 24
-------------------------------------------

Run 25 is a whole ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit ``42d8ff0`` in a clean
clone with an empty build folder and an empty home folder. An earlier whole run of ``c0be786`` (the
layout of run 24) had failed only the electrical group: a scan-out buffer swapped to RVT drove its
port with 329.9 ps of slew at SS, over the limit of 320 ps, where the flow's own extraction had read
under 250 ps. Cells that drive output ports now keep their cells (``42d8ff0``). Run 25 gave SIGNOFF
PASS (28 groups passed), sign-off setup +41.8 ps at SS and hold +8.8 ps at FF, both readbacks
passed, and every project check passed but the idle-power ratio at SS: 12.6% at TT and 15.8% at SS
(1.255 of 7.916 mW).

Runs 26 to 29: from run 25's breakdown
---------------------------------------

A timer session on run 25's layout at SS, with the idle activity, gave the power of each cell. Of
the standard cells' 0.316 mW of leakage, the 797 SLVT cells took 0.072 mW (a quarter, from 1.6% of
the cells): 267 SLVT scan flops, 264 of them the TX lane registers, at 151 nW each, and 528 SLVT
logic cells. The 7,033 LVT cells took 0.150 mW, 0.051 mW of it in the clock buffers and gates and
0.030 mW in 1,272 XOR2 and XNOR2, which do not become RVT. Of the
clock buffers' 0.557 mW of idle dynamic power, the tree from the root to the 84 clock gates on
``core_clk`` and to the 46 ungated core registers took 0.295 mW in 44 buffers, the RX tree 0.201 mW
in 49 buffers, ``cfg_clk`` 0.026 mW and the test clock tap, the TX forwarding clock and its gate
0.036 mW. The leaves beside the root were BUFx12f and BUFx16f for three to seven gates each, and the
gates' clock pins arrived 186 to 270 ps after the port, against 101 ps at the root's output: the tree
builder balances each gated branch with buffers above its gate, which run at idle.

- Run 26 sized the buffers of that tree down where the arrival at their loads moved at most 4 ps,
  and swapped SLVT cells that could not become RVT to LVT. Only 9 of 43 buffers could be sized
  down, since BUFx12f is the fastest size for these loads and BUFx6f is about 5 ps slower; the
  arrivals below two sized levels still moved up to 16 ps. The SLVT cells fell from 797 to 558 and
  leakage at SS from 0.316 to 0.299 mW. The SS ratio went to 15.4%, with 1,648 hold buffers. The
  SLVT step went on to run 28, the sizing not.
- Run 27 fed the gates early from buffers beside them on the root's net and gave each gate a chain
  below it that restores its registers' arrival. The first version aimed the chains at the arrivals
  before the change, but the new loads delayed the root by 6 ps, and the old tree, lighter by 18
  buffers, clocked the ungated core registers up to 35 ps early: skew at SS rose from 32.6 to
  63.4 ps and the east input ports took 1,111 hold buffers (872 in run 25). Not taken.
- Run 28 aims the chains at the old arrivals plus the root's shift, tunes each chain's driver and
  head cell at both corners, and puts delay cells ahead of the leaves of the ungated registers. The
  83 moved gates (one gate on the root's net arrives early enough) hang on 7 BUFx12f, with 214 chain
  cells; the registers arrive within 8.5 ps of their old arrival at SS and 5.9 ps at FF, and the
  ungated leaves within -7.8 to -1.6 ps. The clock buffers' idle power at SS fell only from 0.598
  to 0.566 mW: each feeder costs 0.016 mW, 0.011 of it the switching of its twelve gates' clock pins
  (2.1 fF each at every ICG size) and their wires, so the clock pins of the gates themselves are most
  of what still runs. It went on to run 30.
- Run 29 tried BUFx6f feeders, which halve the feeders' internal power, and the TX lane registers as
  LVT all together. The lanes would have kept 6.2 ps of setup slack after the tree and 24.6 ps in
  the ECO, against the margins of 30 and 25 ps, so they stayed SLVT. The weaker feeders matched
  the chains less well (12.4 ps at SS): skew at SS rose to 43.6 ps and the hold buffers to 1,884,
  for 0.010 mW less idle power at SS and the same ratio. The feeder size was not taken; the group
  swap of the lane registers went on to run 30.

.. list-table:: Runs 25 to 29 (the flow's figures, power from ``check_idle_power``; skew and insertion at SS from the ECO's clock report)
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Skew / insertion at SS (ps)
     - TT idle / load (mW)
     - SS idle / load (mW)
     - SS leakage (mW)
     - SS ratio
   * - 25
     - ``42d8ff0``, whole sign-off
     - 1,488
     - 32.6 / 302.0
     - 1.205 / 9.545
     - 1.255 / 7.916
     - 0.316
     - 15.8%
   * - 26
     - 25, root tree sized down, SLVT to LVT
     - 1,648
     - 30.4 / 310.2
     - 1.173 / 9.511
     - 1.214 / 7.879
     - 0.299
     - 15.4%
   * - 27
     - 25, SLVT to LVT, gates fed early with chains below, first version
     - 1,734
     - 63.4 / 314.9
     - 1.162 / 9.563
     - 1.219 / 7.942
     - 0.314
     - 15.3%
   * - 28
     - 27 with the root's shift, tuning at both corners and the ungated leaves
     - 1,717
     - 38.6 / 316.6
     - 1.163 / 9.520
     - 1.210 / 7.893
     - 0.304
     - 15.3%
   * - 29
     - 28, BUFx6f feeders, TX lane registers tried as LVT
     - 1,884
     - 43.6 / 318.0
     - 1.153 / 9.527
     - 1.205 / 7.903
     - 0.306
     - 15.3%

The skew figures here are the ECO's clock report over registers, SRAMs aside; ``check_clock_tree``
counts the SRAMs in (60.2 ps in run 25).

Run 30: the whole sign-off of runs 26 to 29
-------------------------------------------

Run 30 is a whole ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of commit ``a3004ea`` (the flow
of run 28 with the group swap of the TX lane registers) in a clean clone with an empty build folder
and an empty home folder. Its DEF after the clock tree stage and after detailed routing equals run
28's byte for byte. In the routed ECO the TX lanes kept 30.3 ps of setup slack with their registers
as LVT, so the 264 lane registers left SLVT::

    vt: 264 SLVT TX lane registers kept, the lanes would keep 6.4 ps of setup slack
    vt: 264 SLVT TX lane registers swapped to LVT, the lanes keep 30.3 ps of setup slack
    vt: after, RVT 49448, LVT 7793, SLVT 298 cells

It gave SIGNOFF PASS (28 groups), setup +29.7 ps at SS and hold +7.3 ps at FF, 1,616 hold buffers,
skew 59.6 ps and insertion 316.6 ps at SS, TT idle 1.156 mW and full load 9.431 mW (12.3%), and at
SS 1.176 of 7.760 mW (15.2%), with 0.270 mW of leakage. Its worst setup path ended at the enable of
``u_snoop_if.u_answer_gate``, one of the moved gates, whose clock pin the feeder reaches about
100 ps earlier than the old tree did. Its SDC readback failed on two rows::

    mode   corner  check  readback (ps)  sign-off (ps)  difference (ps)  status
    func   slow    setup           28.5           29.7             -1.2  compared
    func   slow    hold            23.0           24.6             -1.6  differs by more than 1.5 ps
    func   fast    setup           48.2           48.2             +0.0  compared
    func   fast    hold             7.7            7.3             +0.4  compared
    shift  slow    setup          812.1          812.1             +0.0  compared
    shift  slow    hold            26.1           28.0             -1.9  differs by more than 1.5 ps
    shift  fast    setup          874.9          874.9             -0.0  compared
    shift  fast    hold             9.1            9.1             -0.0  compared

The hand-off SDC counts the ``core_clk`` port budgets from one register pin for both corners, the
one nearest the mean at both; sign-off picks the pin nearest the mean at each corner alone
(``u_lookup.g_update[1].g_slot[1].data[16]$_DFF_P_/CLK`` in func at SS, against the hand-off's
``u_snoop_if.snpreq_data[26]$_DFF_P_/CLK``). On run 30's tree their early arrivals at SS differ by
up to 1.9 ps. A readback of run 30's hand-off netlist and SPEF with the SDC edited to name
sign-off's SS pins (``u_csr.g_counter[2].low[11]$_DFFE_PP_/CLK`` in shift) matched the SS rows
exactly (func setup 29.7, hold 24.6; shift hold 28.0 ps) but read hold at FF 2.0 ps (func, 5.3
against 7.3 ps) and 2.1 ps (shift, 7.0 against 9.1 ps) under sign-off: on that tree no single pin
serves both corners. A first try of that test was started through ``make`` in run 30's build folder
at four threads, which began to rebuild the layout there before it was stopped; the project checks
of run 30 that read the synthesized netlist (``check_reset_x`` on the netlist and the instance
report) then ran on a netlist synthesized again at four threads, and are not counted here. Release 1.2 takes run 25's layout, whose readback rows lie within 0.3 ps of
sign-off, and the two flow commits of runs 26 to 30 are reverted (``50bb9ef``, ``9c22ba0``). Run 30's
pictures show the chains below the gates in the middle of the core:

.. image:: images/run30_clock_tree.png

The release layout: run 25
--------------------------

Release 1.2 is run 25's layout. The power of run 25's layout by group, against run 19 (release 1.1),
in mW::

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

    run 19 (release 1.1)             TT idle   TT load   SS idle   SS load
    standard cells                    1.3504    9.9896    1.9070    8.9249
      of which leakage                0.0986    0.0896    0.8869    0.8070
    idle over full load               13.5%               21.4%

Leakage at SS with the idle activity fell from 0.887 to 0.316 mW (36% of release 1.1's), and the
standard cells' idle power at SS from 1.907 to 1.255 mW. The ratio at SS fell from 21.4% to 15.8%
and stays over the 15% asked: the full-load power fell too (8.925 to 7.916 mW at SS), because the
same leakage and the same clock run in both windows. The clock buffers and the registers' clock
pins are 0.872 of the 1.255 mW that remain at idle at SS.

Run 25's sign-off, from its report::

    SIGNOFF PASS hfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns  0.041843
    hold_slack_func_FF_ns   0.008813
    hold_slack_shift_FF_ns  0.008813
    ir_drop_pct             1.3214 (9.25 mV)
    clock_skew_ns           0.058982
    port_skew_ns            0.034960
    clock_slew_ps           41.209
    cell_area_um2           8892.2
    utilisation_pct         52.56

Its readbacks::

    mode   corner  check  readback (ps)  sign-off (ps)  difference (ps)  status
    func   slow    setup           41.8           41.8             -0.0  compared
    func   slow    hold            22.4           22.1             +0.3  compared
    func   fast    setup           50.1           50.1             +0.0  compared
    func   fast    hold             8.8            8.8             -0.0  compared
    shift  slow    setup          887.2          887.2             -0.0  compared
    shift  slow    hold            27.1           27.1             +0.0  compared
    shift  fast    setup          912.8          912.8             +0.0  compared
    shift  fast    hold             8.8            8.8             -0.0  compared
    liberty_readback: PASS, slow typical fast

Its project checks::

    utilization_pct 52.56 (target 53.0, 52.5 to 53.5) PASS
    slvt_share_pct 1.6 (limit 25) PASS
    clock_gated_flops_pct 97.4 (limit at least 85) PASS
    clock_skew_ps_slow 60.2 (limit 80) PASS
    clock_insertion_ps_slow 302.0 (limit 350) PASS
    clock_skew_ps_fast 48.9 (limit 80) PASS
    clock_insertion_ps_fast 177.6 (limit 350) PASS
    rx_lane_spread_ps_slow 6.9 (worst lane, limit 25) PASS
    rx_spread_ps_slow 11.1 (all lanes, limit 50) PASS
    tx_window_ps_slow 13.0 (worst lane, limit 50) PASS
    tx_centre_ps_slow -15.7 (worst lane, limit +-80) PASS
    tx_window_ps_fast 7.6 (worst lane, limit 50) PASS
    tx_centre_ps_fast -4.2 (worst lane, limit +-80) PASS
    idle_power_ratio_pct 12.6 (standard cells with clock tree at TT (0.7 V, 25 C), limit 15) PASS
    idle_power_ratio_slow_pct 15.8 (standard cells with clock tree at SS (0.63 V, 100 C), limit 15) FAIL
    scan_chains_shifted 16 (of 16, each length and sequence as listed) PASS
    reset_unknown_outputs 0 (RTL, limit 0) PASS
    reset_unknown_outputs 0 (hfg.v, limit 0) PASS
    gate_unknown_output_samples 0 (epoch initialized, limit 0) PASS
    checks: failed: check-idle-power

Its LEF and pin table equal byte for byte those of ``080b9fe`` (release 1.1), rebuilt in this
session with ``make views`` at four threads, so chip integration keeps the 1.1 LEF.

The layout pictures of run 25 (``make backend-images``):

.. image:: images/run25_floorplan.png

.. image:: images/run25_routed.png

.. image:: images/run25_clock_tree.png

Every target against release 1.1
--------------------------------

Run 17 is the layout of release 1.1; run 25 is the layout of release 1.2. The sign-off command gives
the rows marked sign-off; the project's checks the rest, on the same final layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run 17
     - Run 25
   * - Setup slack at SS, func (sign-off)
     - >= 10 ps
     - +36.2 ps
     - +41.8 ps
   * - Hold slack at FF, func and shift (sign-off)
     - >= 5 ps
     - +7.2 ps
     - +8.8 ps
   * - Bench figures (sign-off): forwards, TX lines, RX to snoop
     - >= 1.0, >= 0.5, <= 10 cycles
     - 1.0, 0.5, 8.97
     - 1.0, 0.5, 8.97
   * - core_clk skew over registers and SRAMs, SS / FF
     - 80 ps
     - 57.2 / 43.5 ps
     - 60.2 / 48.9 ps
   * - core_clk insertion, SS / FF
     - 350 ps
     - 310.6 / 186.4 ps
     - 302.0 / 177.6 ps
   * - rx_fclk spread, worst lane / all lanes, SS
     - 25 / 50 ps
     - 6.5 / 9.9 ps
     - 6.9 / 11.1 ps
   * - TX lane window, worst lane, SS / FF
     - 50 ps
     - 11.8 / 7.9 ps
     - 13.0 / 7.6 ps
   * - TX window centre, SS / FF
     - +-80 ps
     - -11.1 / -3.3 ps
     - -15.7 / -4.2 ps
   * - Utilization
     - 52.5% to 53.5%
     - 52.87%
     - 52.56%
   * - SLVT share of cells
     - <= 25%
     - 1.8%
     - 1.6%
   * - Flops behind clock gates
     - >= 85%
     - 97.4%
     - 97.4%
   * - Idle-power ratio, TT
     - <= 15%
     - 13.5%
     - 12.6%
   * - Idle-power ratio, SS (0.63 V, 100 C)
     - <= 15%
     - 21.4% (run 19)
     - 15.8%, missed
   * - Standard-cell power at TT, idle / full load
     - <= 1.22 / 9.60 mW
     - 1.351 / 9.989 mW
     - 1.205 / 9.545 mW
   * - Standard-cell leakage at SS, idle window
     - <= 0.443 mW
     - 0.887 mW (run 19)
     - 0.316 mW
   * - Hold buffers
     - <= 2,000
     - 2,948
     - 1,488
   * - Static IR drop, VDD / VSS (sign-off)
     - 2%
     - 1.32% / 1.28%
     - 1.32% / 1.28%
   * - DRC, LVS, routing (sign-off)
     - clean
     - passed
     - passed
   * - Scan shift, 16 chains
     - every chain
     - passed
     - passed
   * - Reset four-state, RTL and netlist
     - 0 unknown
     - 0
     - 0 (RTL and netlist)
   * - Four-state netlist run, epoch initialized
     - 0 unknown
     - 0
     - 0
   * - SDC readback against sign-off
     - 1.5 ps held
     - 1.1 ps (func hold at SS)
     - 8 rows within 0.3 ps
   * - Liberty readback
     - no unexplained difference
     - passed
     - passed

Hold buffers by class, from the instance report::

    class                         run 17   run 25
    east input ports                 959   872
    register to register             875   59
    west input ports through a gate  538   173
    SRAM inputs                      408   208
    scan inputs                      141   66
    other                             27   110
    total                          2,948   1,488

The threshold-voltage mix by cell count: release 1.1 had 270 RVT, 51,087 LVT and 967 SLVT cells;
run 25 has 42,840 RVT, 7,033 LVT and 797 SLVT cells.

What failed or went unchecked
-----------------------------

- The idle-power ratio at SS: 15.8% against 15% on the release layout (run 25), after the attempts of
  runs 20 to 30; run 30 reached 15.2% and was not released. It stays in ``signoff/pending``.
  ``check_idle_power`` fails on it, so ``make signoff`` and ``make checks`` exit with an error on
  every run of this release.
- Run 30's SDC readback failed (two rows of hold at SS, 1.6 and 1.9 ps from sign-off, limit 1.5 ps),
  and naming sign-off's SS pins moved the miss to FF (2.0 and 2.1 ps). Hand-off constraints per
  corner, or budgets that do not hang on one pin, were not tried.
- Runs 20 to 24 ran in a session whose machine was replaced: their figures above are the ones
  written down then, and their build folders, area and cell counts are lost. Runs 26 to 29 ran in
  working trees without a commit of their own; the flow of each is described above, and the flow of
  runs 28 to 30 is in ``f41cd48`` and ``a3004ea``, reverted for the release.
- The power figures come from two-state netlist simulation without cell delays, so glitch power is
  left out, and the SRAMs' power rests on their typical view at every corner.
- The ``core_clk`` and ``cfg_clk`` trunks are routed at the default width though they carry the rule
  ``clock_trunk``: every M5 and M6 segment is marked ``TAPER`` in the final DEF of runs 25 and 30.
  This was seen in the DEF and not traced further.
- The register-to-register hold buffers fell from 875 to 59 with the slower RVT paths and flops,
  without a change aimed at them alone; the attempts that the issue named at their cause (an RVT or
  smaller launching flop on such a pair, or gates placed so that pairs share more of the tree) were
  not made beyond the threshold-voltage recovery, which swaps the launching flops too.

Run 31: the release run of v1.2
-------------------------------

Run 31 is the release run of tag ``v1.2``, commit ``5a036fd``, whose flow is ``42d8ff0``'s. It ran
in a fresh clone beside the project, so the lock was compared (the limits and the testbench), with
``build/`` a link to an empty cache folder and an empty home folder: ``make signoff THREADS=8`` and
then ``make views THREADS=8``. ``SIGNOFF_ARGS`` was empty, so the record check compared the figures
with ``runs/signoff.csv`` of run 25.

The final DEF and every hand-off view but the SPEF are byte for byte run 25's; the SPEF differs only
in its date line, and the GDS only in the date fields of its library and structure records (every
other record equal, read record by record). ``images/run25_*.png`` show this layout.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 389 s
    PASS  drc          3 of 3 items passed, 2204 s
    PASS  mutants      2 of 2 items passed, 2284 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS hfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    files                 0 of 7 locked files are missing or changed
    setup/func/SS         0.044151 ns (at least 0), u_lookup.l1_ahead_tag[25]$_DFF_P_/QN to u_lookup.l2_ways[0]$_DFF_P_/D
    output_setup/func/SS  0.041843 ns (at least 0), u_tx_out.output_flit[252]$_DFF_P_/QN to tx_lane3_data[54]
    hold/func/FF          0.008813 ns (at least 0), u_csr.ift_data[76]$_DFF_P_/QN to u_lookup.ev_tracker_hit$_DFF_P_/SI
    hold/shift/FF         0.008813 ns (at least 0), u_csr.ift_data[76]$_DFF_P_/QN to u_lookup.ev_tracker_hit$_DFF_P_/SI
    drop/VDD              1.3214 % (at most 2), 9.25 mV at u_fwd_table.g_table[1].u_sram.u_macro (84.427, 134.88)
    drop/VSS              1.28 % (at most 2), 8.96 mV at u_fwd_table.g_table[1].u_sram.u_macro (84.427, 134.496)
    lines                 99.839 % (at least 90), 1240 of 1242 covered
    branches              99.538 % (at least 90), 431 of 433 covered
    all                   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control               100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    setup_slack_ns        0.041843, recorded as 0.041843 (within 0.0188)
    hold_slack_ns         0.008813, recorded as 0.008813 (within 0.0188)
    cell_area_um2         8892.2, recorded as 8892.2 (within 178)

The SDC readback gave run 25's table (every row within 0.3 ps of sign-off, no warning, every driver
annotated), and the Liberty readback passed at all three corners. The project checks gave run 25's
figures:

::

    utilization_pct 52.56 (target 53.0, 52.5 to 53.5) PASS
    clock_skew_ps_slow 60.2 (limit 80) PASS
    clock_insertion_ps_slow 302.0 (limit 350) PASS
    tx_centre_ps_slow -15.7 (worst lane, limit +-80) PASS
    tx_centre_ps_fast -4.2 (worst lane, limit +-80) PASS
    idle_power_ratio_pct 12.6 (standard cells with clock tree at TT (0.7 V, 25 C), limit 15) PASS
    idle_power_ratio_slow_pct 15.8 (standard cells with clock tree at SS (0.63 V, 100 C), limit 15) FAIL
    cell_power_mw_idle 1.205
    cell_power_mw_workload 9.545
    cell_leakage_mw_slow 0.3161
    scan_chains_shifted 16 (of 16, each length and sequence as listed) PASS
    gate_unknown_output_samples 0 (epoch initialized, limit 0) PASS
    checks: failed: check-idle-power

``make signoff`` therefore ended with status 2, and ``make views`` with 0. The instance report gave
run 25's counts: 50,680 instances without fill and taps, 1,488 hold buffers, 59 of them register to
register.

``make test-checks`` on run 25's build, whose DEF this run equals, gave "16 failed as expected, 0 did
not" (missing_def, outline_square, outline_low_utilization, slvt_heavy, ungated_flops,
scan_chain_short, scan_chain_leaf_split, reset_x_lost_reset, gate_x_no_init, no_tree,
late_leaves_clock_tree, late_leaves_rx_spread, late_leaves_tx_window, idle_as_workload,
idle_all_lvt, readback_net_renamed).

``.ci/run`` in a clean clone of ``5a036fd`` with an empty home folder gave "5 passed, 0 failed" in
11 minutes.

The whole run took 88 minutes: 5 minutes to GDS, 51 minutes of sign-off with the views, 11 of the
readbacks and 21 of the project checks.
