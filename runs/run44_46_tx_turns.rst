=====================================================================
Runs 44 to 46: release 1.5, TX turns and lines across a core reset
=====================================================================

Release 1.4 (run 42, release run 43) failed two cases driven at its ports. Under a stream of device
evictions TX gave writeback headers two of every three turns, and once a drop-flagged response was
picked, 95 writeback headers left in a row while data responses waited up to about 680 core cycles. A
core reset that fell between a present RdOwn or Inv answer and its data response lost the line, because
the device had given up its copy and no rule kept it. Release 1.5 mends the first in the TX scheduler
and the writeback buffer (commit ``51bae99``), and the second in the device and home rules (``51bae99``,
reviewed and completed in ``a8d002d``), with no change to the gateway's RTL for it. Every run was built
on this machine at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Change
   * - 44
     - ``3e5009f``
     - the TX turn rule; flow to GDS, the sign-off command's layout groups, every project check
   * - 45
     - ``20f9d3a``
     - spare clusters pulled toward the farthest cells; flow to GDS and the views
   * - 46
     - ``1f00a6a``, tag ``v1.5``
     - release run from a clean clone with empty build and home folders: ``make signoff`` with
       ``--record``, then ``make views``

TX turns
--------

In release 1.4 the scheduler let a writeback header win whenever the picked data response could not read
its buffer in the decision cycle (``header_wins = writeback_ok && (!data_ok || writeback_turn)``). With
present answers arriving every second cycle, the forward buffer's low-half write fell on every second
decision after a writeback, so the writeback took that turn and held TX for its three flits. A picked
response from the writeback buffer waited for ``wb_write_pending``, which a stream of writebacks kept high,
because the buffer wrote in every cycle without a sequence read and took the next staged line at once;
the scheduler keeps one picked entry until it is sent, so every other response waited behind it.

Commit ``51bae99`` lets a header win only when no response is picked or writebacks have the turn, which
they take when a data response leaves while a writeback is ready and lose when a header leaves and at a
core reset, so a response held back by a forward buffer write waits that one cycle and keeps its turn,
and the writeback buffer writes no row while a response from it is picked. A drop-flagged response is
ready only after its own writeback's last flit, so a picked one can always start. The new case at the end
of the stalls run (160 back-to-back evictions beside a dozen waiting read hits, a RdOwn for every fourth
accepted writeback) failed on release 1.4's RTL::

    ERROR writeback headers at cycles 10761 and 10764 in a row while the data response for host tag 41 waited from cycle 10755

and passes now::

    266 data responses, 160 writeback headers, 160 of them beside a waiting response
    answer to TX pins at least 8 cycles, longest wait 59 cycles, 6 flits held by a forward buffer write
    40 drop-flagged responses, 32 during the stream, at most 46 cycles after their writeback (bound 392)

Lines of present answers across a core reset
--------------------------------------------

A present RdOwn or Inv answer carries the line out of the device, and the gateway loses the answer and its
forward buffer line at a core reset. D5 and D8 covered only lines that the device still held or had written
back, so home's re-issued forward missed the cleared tags, or was snooped in recovery and answered absent,
and completed without data. The mend is in the rules (Forecourt-HFG interface, section Device and home
rules): the device keeps such a line until its in-flight entry returns in a snoop of the same epoch with no
reset-done report between (G2 makes that a proof that the data response has left the pins), until a grant of
the line is installed, or until a writeback of it is accepted (D9); it writes kept lines back in the flush and
answers them present in recovery (D10) and answers old-epoch snoops absent (D11); home takes a writeback's
data only while the line is the device's (H6), grants no line while a forward of it is open (H5), and counts
forwards lost in a reset as completed (H7). A review of the first version of the mend found findings R39 to
R50 (Forecourt-HFG design review), among them four more ways to lose the line and a home deadlock, which the
second version closes. The gateway's RTL needs no change for this, and the testbench checks G2 at every
snoop.

The cases at the end of the core_reset run fail on the device of release 1.4
(``tests/cases/device_drops_given_up_line.patch``)::

    ERROR re-issued forward of line 979e9123a7 completed without data while home memory holds its older copy

and on each of the review's bad inputs in ``tests/cases`` (``device_releases_across_reset``,
``home_serves_before_ack``, ``device_keeps_after_grant``, ``device_answers_old_snoop``,
``home_takes_stale_writeback``), and pass on the mended models.

The message model now lets the core reset fall at any time with transactions in flight. Its variants
without each new rule fail: ``no_keep_after_answer`` is the fault above, and the others
(``kept_line_answered_absent``, ``old_epoch_snoop_acts``, ``kept_under_upgrade``, ``entry_reused_early``,
``stale_copy_taken``, ``refill_before_done``) each show a rule that the mend needs. ``kept_under_upgrade``
narrowed D9 to lines given up from Exclusive after run 46; the bench's device still keeps Shared lines
too (listed in the README). ``model/README.rst`` has the sizes, the states and the traces.

Layout
------

Run 44 stopped at global routing on one horizontal edge over the race tracker's compare logic::

    violation type: Horizontal congestion
        comment: capacity:18 usage:18 congestion:1
    Error: global_route.tcl, 34 global route: 1 gcell edges overflow

The router's own summary counted no overflow on any layer, and the capacity already holds back a fifth of
each layer for the detailed router. The step now fails only where usage exceeds capacity, or on an entry
that it cannot read (``3e5009f``). Run 44 then routed with no detailed-routing violation and passed the
sign-off command's layout groups, but its spare reach missed the plan::

    check_spares: worst cell output5158 (BUFx2_ASAP7_75t_L) at (165.10, 230.72) um, 65.8 um from spare_c28_flop_2
    spare_reach_um 65.8 (limit 55.0, Manhattan from a cell centre to the nearest spare flop) FAIL

The k-means weighs the dense middle and left the die's top right corner far from every cluster. Run 45
pulls each centre to the middle of its bins' spread along both diagonals, on a bin with room for a
cluster (``20f9d3a``): reach over the bins 64.8 to 51.8 um, and 51.1 um in the check. Run 46, the release
run, rebuilt run 45's final DEF byte for byte (MD5 ``1152fae79c716da43b83201a85cab637``).

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - run 42
     - run 44
     - run 46
   * - setup slack, sign-off (ps)
     - +33.3
     - +30.2
     - +32.0
   * - hold slack, sign-off (ps)
     - +6.8
     - +7.9
     - +5.8
   * - standard-cell area (um2)
     - 8,967.5
     - 8,972.2
     - 8,983.9
   * - hold buffers (register to register)
     - 1,613 (409)
     - 1,176 (45)
     - 1,263 (16)
   * - skew SS / FF (ps)
     - 62.1 / 41.6
     - 51.8 / 49.4
     - 47.3 / 41.4
   * - insertion SS / FF (ps)
     - 323.8 / 186.3
     - 307.3 / 187.2
     - 311.3 / 184.3
   * - TX window SS / FF (ps)
     - 12.0 / 6.9
     - 11.2 / 8.2
     - 11.4 / 7.8
   * - idle ratio TT / SS (%)
     - 11.2 / 14.4
     - 10.6 / 14.0
     - 10.7 / 14.0
   * - spare reach (um)
     - 47.6
     - 65.8
     - 51.1
   * - utilization (%)
     - 52.76
     - 52.77
     - 52.81

Run 46's report lines::

    PASS  mutants      2 of 2 items passed, 1914 s
            note: survivor 6 (all): rtl/hfg_fwd_table.sv:260: u_fwd_table.g_entry[51].entry_parked stuck at 0 ...
    figures: ... setup_slack_ns=0.032004 hold_slack_ns=0.005847 ... cell_area_um2=8983.9
    SIGNOFF PASS hfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks: all passed
    make signoff exit 0
    make views exit 0

The record was written (``--record``) rather than compared, because the main figures moved by more than
its 2% from run 42's.

.. image:: images/run45_routed.png
   :width: 300

What failed or went unchecked
-----------------------------

- Run 44's whole ``make signoff`` was not run; its sign-off layout groups and project checks were. Run 45's
  ``make signoff`` was stopped after the bench, coverage and the first layout groups passed, to give the
  machine to the release run; run 46 covers the same layout.
- ``make test-checks`` ran on run 46's build after the release run: the three readback cases and 22 check
  cases failed as expected, 0 did not (about 35 minutes). ``make -C model`` was not run again after the
  interface's last wording changes; the model files are those of its passing runs.
- The LEF and pin table were not compared byte for byte with a rebuild of release 1.4; the outline, pin
  settings and ports are unchanged.
- The testbench's device model keeps Shared lines too, which D9 no longer asks (README, Known weaknesses).

Corrections after the release
-----------------------------

Two sentences of the specification (section TX budget and throughput) and the README's release notes did
not describe release 1.5; the RTL and layout are unchanged.

- Rule 4 said that a header waits while "the last of the two to leave was a writeback". The scheduler
  gives writebacks the turn only when a data response leaves while a writeback is already ready, so a
  writeback that becomes ready while a response is on its way waits for one more response. The rule now
  says so. This record's paragraph on commit ``51bae99`` stated the former wording and is corrected.
- The answer-to-pins time said that the first flit "reaches the TX pins 8 core cycles after" the edge
  that takes the answer. A monitor added to a scratch copy of the bench (not committed) counted, over the
  workload run at seed 1, the ``core_clk`` edges from the edge that takes a present answer to the edge
  that launches its first flit: 7 for 319 responses, 8 for 842, up to 26 for the rest. The specification
  now says the seventh edge.
- The bench's turn checks in the stalls run had the same figure one edge late: a response counted as
  waiting from the cycle after the one in which its first flit could be on the pins, and the check
  against an early start would have failed on any response sent with TX free. With the constant at 8
  and the turn checks on for the whole workload run (scratch copy), the run stopped at its first data
  response: "launched its first flit at edge 7 after its present answer, earlier than the
  specification's seventh" (the message as now worded). The constant is now 7; the drop bound becomes
  391 cycles. The stalls run (seed 1, ``poppy sim`` as in the project's checks) passes with it::

      first flit launched at edge 8 after the answer at the earliest, longest wait 42 cycles, 4 flits held by a forward buffer write
      40 drop-flagged responses, 33 during the stream, at most 51 cycles after their writeback (bound 391)

- The turn checks excuse an idle or rule-7 flit while a present answer was taken within the last seven
  cycles, not by the forward buffer's own write. With the checks on for the whole workload run (scratch
  copy, either constant), the run failed at cycle 5577 on a message flit sent in a cycle in which the
  scheduler saw the forward buffer's low half busy; the checks serve the stalls run only (README, Known
  weaknesses).
- Run 47: a clean clone of ``e9ef825`` beside the project, with empty build and home folders, ran
  ``make signoff`` and ``make views`` (both exit 0, 51 minutes at eight threads). The bench, gate
  simulation, coverage and mutant groups ran with the corrected turn checks::

      PASS  bench        17 of 17 items passed, 228 s
      PASS  gatesim      24 of 24 items passed, 935 s
      PASS  mutants      2 of 2 items passed, 1158 s
      PASS  record       27 of 27 items passed, 0 s
      SIGNOFF PASS hfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      checks: all passed

  The final DEF is run 46's byte for byte (MD5 ``1152fae79c716da43b83201a85cab637``), so the layout
  figures and picture of run 45 stand. ``make test-checks`` was not run again.
