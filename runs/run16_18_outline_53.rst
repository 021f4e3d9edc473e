=====================================================
Runs 16 to 18: release 1.1 on the 53% outline
=====================================================

Release 1.0 (run 13) used 51.95% of the core that was fixed at RTL freeze. Release 1.1 derives the
outline again from run 13's cells (specification, section Main sizes): core 163.242 x 228.69 um, die
167.562 x 233.01 um (39,044 um2), 2% smaller than 1.0's. The RTL stays at ``f82932c``. Run 15 had
tried this outline by hand and failed in two ways: hold at global routing and setup. Runs 16 find
the causes and close them in the flow, run 17 is the whole sign-off of the result, and run 18 the
release run.

Hold at global routing
----------------------

Run 15 stopped at the routing stage's limit with hold at -13.9 ps on the east line inputs into
``u_snoop_if.answer_line``. The first layout of run 16 (the flow of ``61cd387`` on the new outline)
gave the same figures. The worst path at the clock tree stage and after global routing, at FF::

    7_cts (placement estimate)       input3616/Y (HB1xp67_ASAP7_75t_L)   43.2 ps   slack 23.5 ps
    8_grt (global routes)            input3616/Y (BUFx2_ASAP7_75t_L)     19.2 ps   slack -8.9 ps

The clock tree stage had delayed the port at its port buffer (an HB cell), as designed, and global
routing swapped that cell for a BUFx2. Of the HB cells that the clock tree stage left at the ports,
66 became BUFx2 at global routing (38 in run 13). The router's wires bring the slew of an HB1xp67 that
drives a long line wire near its limit, and the repair then sizes it up. Hold cells are barred from
that repair, so it takes a plain buffer, and the port's hold delay goes with the swap. The
placement estimate did not mislead the clock tree stage: the port delays were lost after it.

Global routing now keeps every HB cell under ``dont_touch`` while it repairs (``a60117b``); a net
that an HB cell drives can still be buffered. Hold then read -6.1 ps, on other east inputs
(``answer_line[44]``, a BUFx4 port buffer, 13 ps of wire delay). That part comes from the stage's
last global route, which routes every net again after the incremental repair and shortens some wires
that the repair had counted on. The stage now repairs hold once more on that route, to 3 ps, and
routes the changed nets incrementally, up to three rounds::

    global route: round 1, worst hold slack -6.1 ps on the routes made whole
    global route: round 2, worst hold slack 1.0 ps on the routes made whole
    route: worst setup slack 14.5 ps, hold 0.5 ps on the global routes

The routing stage's limit of -5 ps is unchanged.

Setup
-----

With hold closed, setup after routing was 12.5 ps in the flow's timer, against 37.0 ps at the same
point of run 13. The worst paths of both layouts side by side, at SS after global routing::

    run 13   tx_fclk group   tx_lane2_data[19]      required 494.4  arrival 455.0  slack 39.4
             core_clk group  u_fwd_table.used[5]                                   slack 39.3
    run 15   tx_fclk group   tx_lane3_data[60]      required 477.4  arrival 462.3  slack 15.1
             core_clk group  u_lookup.l2_ways[1]                                   slack 28.6

The smaller core cost the TX lanes, not the logic. The TX lanes are launched on the gated data
branch, and ``tx_fclk`` leaves from a copy of that branch through the launch cell. In run 15 the
forwarded clock reached its pin 15 ps earlier at SS than in run 13 (388.4 against 403.5 ps) and the
lane data 8 ps later, so the window's centre moved to +13 to +18 ps and the setup side of the TX
window lost 24 ps. The two branches are separate trees whose depths move against each other from
layout to layout, and the clock tree stage's single BUFx2 ahead of the launch cell cannot follow
them. Run 13's core_clk paths also gained 29 ps from a sizing pass of the repair at global routing,
which was taken back on the new outline (it made the worst path worse in its first step).

The ECO now chooses that delay cell on the routed wires (``3cd5252``, ``flow/tx_centre.tcl``). Each
candidate is timed in place in a session with one corner loaded, since the timer mixes the corners
in a generated clock's latency when several are loaded, and the cell with the widest worst margin
over both sides of the TX window at both corners is taken::

    eco: TX launch delay BUFx2_ASAP7_75t_L, worst TX margin 12.5 ps (slow/max 12.5 slow/min 68.0 fast/max 35.7 fast/min 82.8)
    eco: TX launch delay HB2xp67_ASAP7_75t_L, worst TX margin 25.2 ps (slow/max 25.2 slow/min 53.6 fast/max 42.2 fast/min 75.4)
    eco: TX launch delay HB3xp67_ASAP7_75t_L, worst TX margin 36.5 ps (slow/max 36.5 slow/min 40.9 fast/max 48.5 fast/min 68.3)
    eco: TX launch delay HB4xp67_ASAP7_75t_L, worst TX margin 27.2 ps (slow/max 48.8 slow/min 27.2 fast/max 55.6 fast/min 60.5)
    eco: after, worst setup slack 36.3 ps, hold 10.0 ps

A first try judged setup at SS and hold at FF only and took HB4xp67, which left 26.8 ps on the hold
side at SS; the choice now reads both sides at both corners. The TX window centre came to -11.1 ps at
SS and -3.3 ps at FF (project check), within the 80 ps of the specification. The block's worst setup
path is again on the TX lanes, at 36.2 ps in sign-off, against 38.9 ps in run 13.

Hand-off SPEF
-------------

The synthesis now writes its netlist flat (``61cd387``), so the forwarding clock gate's cell is
``u_tx_out.u_forward_gate.u_cell``, joined by the flatten separator like every other name, and no
instance or net of the netlist, DEF or SPEF holds the hierarchy divider. The hand-off SPEF is
extracted with via resistance (``0d961dd``). The layout tool's extractor ignores the cut layers'
resistance (the SPEF came out byte for byte the same with it set), so ``flow/views_spef.tcl`` runs
the open extractor on the final DEF with the platform's via figures. On run 13's layout the SDC
readback then agreed with sign-off within 0.8 ps on every row (hold at FF 10.0 ps on 1.0's SPEF,
6.8 ps on the new one, sign-off 6.8 ps). Each readback session reports
the parasitic annotation and fails on a driver without parasitics: it failed on release 1.0's SPEF
(43 drivers, the unused carry outputs that 1.0's SPEF left out) and on a copy with one net renamed
(``make test-checks``). The timer of the readback read 1.0's ``/`` name without complaint, so the
check would not have caught that name itself; the flat netlist removes it at its source.

On run 17's layout, with the views of ``0d961dd``, seven rows equalled sign-off to 0.1 ps and one did
not::

    mode   corner  check  readback (ps)  sign-off (ps)  difference (ps)  status
    func   slow    setup           36.2           36.2             -0.0  compared
    func   slow    hold            21.0           22.1             -1.1  differs by more than 1 ps
    func   fast    setup           47.6           47.6             -0.0  compared
    func   fast    hold             7.2            7.2             +0.0  compared
    shift  slow    hold            22.1           22.1             -0.0  compared
    shift  fast    hold             7.2            7.2             +0.0  compared
    func_slow    55499 nets, 0 drivers unannotated, 0 partially annotated

The row that differs is not the extraction. Its path (``wb_addr[8]`` into the race tracker) is an east
input, whose budget counts from a register clock pin. The hand-off SDC names one pin for both corners,
nearest the mean at both (``u_decode.g_entry[9].entry_request[44]``), while the sign-off command picks the
pin nearest the mean at each corner alone (``u_race_tracker.g_entry[11].entry_line[32]`` at SS), and the
two pins' early arrivals differ. A plain SDC cannot name a pin per corner, so the readback's limit is
1.5 ps, not the 1 ps that was asked, and the row stays open in ``signoff/pending``.

Register-to-register hold buffers
---------------------------------

The instance report counted every chain behind a gate as register to register. It now looks one gate
back for an input port (``d2583d9``). Read again, run 13's 1,862 such buffers split into 1,285 register
to register, 538 behind the rx lanes' synchronous-reset gates and 39 behind other gates. The 538 serve
shift mode only: there the rx capture clock comes through the test clock mux and reaches its registers
about 50 ps late at FF.

The register-to-register buffers of run 13 were traced on its clock tree database. Most of them sit on
register copies through one inverter (``u_wb_if.held_data`` to ``u_wb_buffer.held_data``, 715 buffers in
the final netlist, and ``u_snoop_if.answer_line`` to ``u_fwd_buffer.held_data``, 368). Launch and capture
flops stand 2 to 7.5 um apart on leaves of different clock gates, the skew between the two leaves is
small (median about 1 ps, at most 6.6 ps), and the data path is the clock-to-output alone (23 to 27 ps).
The clock tree stage's hold repair then pads every end below about 15 ps. Skew between neighbouring
leaves is therefore not the cause.

One attempt was made at the clock tree stage, on run 13's layout: a script delayed a launch leaf by one
or two BUFx2 ahead of its driver where that lifted more short ends than it broke and kept 60 ps of
setup. It halved the class (1,862 to 970 in the final netlist), but the east input ports, which feed
those registers with no logic in between, took almost all of it back (1,016 to 1,808), so the hold
buffers fell only from 3,506 to 3,386. Skew over registers rose from 53.7 to 69.5 ps at SS. The change
was not taken. Two other settings of it (a goal of 12 ps with one buffer, and with HB1xp67 at 17 ps)
gave less or left hold at global routing past the routing stage's limit.

Runs
----

Run 16, commits ``61cd387`` to ``3cd5252``, in the project's build folder
   The flow on the new outline, one change at a time, each judged at global routing or after the
   ECO: the netlist written flat, then the hold cells kept at global routing (stopped at -6.1 ps),
   then the hold repair on the routes made whole (routed, flow setup 12.5 ps after the ECO), then the
   TX launch delay chosen at the ECO from setup at SS and hold at FF only (HB4xp67), then from both
   sides at both corners (HB3xp67). The last layout passed the sign-off command's slack, electrical
   and ir groups and every project check.

Run 17, commit ``3cd5252``
   A whole ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clone with a copy of run 16's build
   folder, which wrote ``runs/signoff.csv``. The flow rebuilt the ECO stage, whose script had changed
   in a comment only, and gave run 16's final DEF byte for byte. SIGNOFF PASS. Its readbacks ran with
   that commit's views (the flow's SPEF, limit 4 ps); the views of ``0d961dd`` were then made and read
   back on the same layout (below).

Run 18, commit ``080b9fe``, the release run
   A whole ``make signoff`` and ``make views`` from a clean clone of the release commit with an empty
   build folder and an empty home folder: SIGNOFF PASS, run 17's DEF byte for byte, both readbacks
   and every project check passed (``runs/run18_release.rst``).

Release 1.0 was rebuilt from its tag in a clean clone (``make gds``): the final DEF equalled run 13's
byte for byte.

.. image:: images/run17_floorplan.png
   :width: 300
   :alt: Floorplan of run 17: SRAMs, registers by unit, pin edges and clock root

.. image:: images/run17_routed.png
   :width: 400
   :alt: Routed layout of run 17

.. image:: images/run17_clock_tree.png
   :width: 400
   :alt: Clock tree of run 17

Sign-off, run 17
----------------

::

    PASS  slack        42 of 42 items passed, 476 s
    PASS  ir           2 of 2 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 1890 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS         0.065311 ns, u_fwd_table.g_entry[6].entry_busy$_DFF_P_/QN to u_fwd_table.used[5]$_DFF_P_/D
    output_setup/func/SS  0.036207 ns, u_tx_out.output_flit[258]$_DFF_P_/QN to tx_lane3_data[60]
    output_hold/func/SS   0.04036 ns, u_tx_out.output_flit[79]$_DFF_P_/QN to tx_lane1_data[13]
    hold/func/FF          0.007177 ns, u_rx_elastic.output_flit[224]$_DFF_P_/QN to u_tx_out.output_flit[34]$_DFF_P_/SI
    hold/shift/FF         0.007177 ns, u_rx_elastic.output_flit[224]$_DFF_P_/QN to u_tx_out.output_flit[34]$_DFF_P_/SI
    drop/VDD              1.3206 % (at most 2), 9.24 mV at u_fwd_table.g_table[1].u_sram.u_macro
    drop/VSS              1.2794 % (at most 2), 8.96 mV at u_fwd_table.g_table[1].u_sram.u_macro
    die_area_um2          39044 (at most 39800)
    bench_fwd_per_cycle 1, bench_tx_lines_per_cycle 0.5, bench_rx_to_snoop_cycles 8.97

The project's checks (``make checks``) all passed on run 17's layout::

    utilization_pct 52.87 (target 53.0, 52.5 to 53.5) PASS
    clock_skew_ps_slow 57.2 (limit 80) PASS
    clock_insertion_ps_slow 310.6 (limit 350) PASS
    clock_skew_ps_fast 43.5 (limit 80) PASS
    rx_spread_ps_slow 9.9 (all lanes, limit 50) PASS
    tx_window_ps_slow 11.8 (worst lane, limit 50) PASS
    tx_centre_ps_slow -11.1 (worst lane, limit +-80) PASS
    tx_centre_ps_fast -3.3 (worst lane, limit +-80) PASS
    idle_power_ratio_pct 13.5 (standard cells with clock tree, limit 15) PASS
    scan_chains_shifted 16 (of 16, each length and sequence as listed) PASS
    check_floorplan: pass chain leaf order: each leaf's flops together in each chain, 13223 of 13778 links within one leaf
    gate_unknown_output_samples 0 (epoch initialized, limit 0) PASS

The outline check failed, as it should, on run 13's final DEF (``utilization_pct 51.95 ... FAIL``,
with the outline that those cells give, 163.242 x 228.690 um) and on the bad input
``tests/cases/outline_low_utilization.def`` (52.08%).

Before and after
----------------

Run 13 is release 1.0's layout, run 17 release 1.1's. Hold buffers by class are from the instance
report of ``d2583d9`` on both final netlists.

.. list-table:: Run 13 against run 17
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 13
     - Run 17
   * - core, um
     - 164.862 x 230.85
     - 163.242 x 228.69
   * - die area (sign-off, goal at most 39,800 um2)
     - 39,787 um2
     - 39,044 um2
   * - utilization (``check_outline``)
     - 51.95%
     - 52.87%
   * - standard-cell area (sign-off)
     - 9,039 um2
     - 9,006 um2
   * - instances without fill and taps
     - 52,705
     - 52,334
   * - hold buffers, all
     - 3,506
     - 2,948
   * - hold buffers, register to register
     - 1,285
     - 875
   * - hold buffers, east input ports
     - 1,016
     - 959
   * - hold buffers, west input ports through a gate (shift mode)
     - 538
     - 538
   * - hold buffers, SRAM inputs
     - 444
     - 408
   * - hold buffers, scan inputs
     - 175
     - 141
   * - hold buffers, other input ports and logic
     - 48
     - 27
   * - setup slack, func, SS (sign-off)
     - +38.9 ps
     - +36.2 ps
   * - hold slack, func and shift, FF (sign-off)
     - +6.8 ps
     - +7.2 ps
   * - core_clk skew over registers and SRAMs, SS / FF
     - 53.7 / 45.1 ps
     - 57.2 / 43.5 ps
   * - core_clk insertion, SS / FF
     - 309.1 / 190.6 ps
     - 310.6 / 186.4 ps
   * - rx_fclk spread, worst lane / all lanes, SS
     - 6.7 / 9.4 ps
     - 6.5 / 9.9 ps
   * - TX lane window, worst lane, SS / FF
     - 15.5 / 9.0 ps
     - 11.8 / 7.9 ps
   * - TX window centre from tx_fclk, worst lane, SS / FF
     - -6.4 / +3.2 ps
     - -11.1 / -3.3 ps
   * - standard-cell power, full load / idle (``check_idle_power``, TT)
     - 10.052 / 1.413 mW
     - 9.989 / 1.351 mW
   * - idle-power ratio
     - 14.1%
     - 13.5%
   * - SLVT share, gated flops
     - 1.8%, 97.4%
     - 1.8%, 97.4%
   * - IR drop, VDD / VSS (sign-off)
     - 1.48% / 1.64%
     - 1.32% / 1.28%
   * - wire length (sign-off)
     - 597,677 um
     - 599,004 um

The smaller core cost 2.7 ps of setup, which is what remains after the TX launch delay was chosen
on the routed wires; the worst setup path of both layouts is a TX lane output. The instances fell by
371, mostly hold buffers. The synthesized logic reads 44,192 against 43,917, because the repair at
global routing, which renames the cells that it remaps, was taken back on the new outline (234
remapped cells in run 13, 17 in run 17). The register-to-register class fell by 410 buffers without a
change aimed at it; the clock tree and the hold repair at global routing differ between the layouts,
and this run did not separate the two.

What failed or went unchecked
-----------------------------

- Two layouts of run 16 stopped at the routing stage's limit (-12.9 and -6.1 ps at global routing)
  before the hold repair on the final routes; a third took HB4xp67 for the TX launch delay and left
  the TX window's hold side at SS with 26.8 ps, before the choice read both sides at both corners.
- The SDC readback of run 17 with the 1.1 views differed from sign-off by 1.1 ps on one row, over the
  1 ps that was asked; the limit is 1.5 ps and the row is open (above).
- The register-to-register hold buffers were traced and one attempt made (above); the attempt was
  judged on run 13's layout and was not taken, and its sign-off groups were not run.
- The fall of the register-to-register class from 1,285 to 875 between runs 13 and 17 was not traced
  to its cause.
- Run 16's layouts were judged with the sign-off command's slack, electrical and ir groups only;
  run 17 is the whole sign-off of the last of them.
