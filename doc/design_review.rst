===========================
Forecourt-HFG design review
===========================

The plan was reviewed against the requirements before design work began. The review worked concrete cases
through it and reported only faults that it could show with a failing case. Findings R1 to R13 come from that
review. Findings R14 to R19 come from a second review of the plan, and the specification's decisions fix
them. Findings R20 to R22 are faults that the Murphi models found in the device and home rules. The fixes
below are part of Forecourt-HFG specification and Forecourt-HFG interface. A finding stays open until the
test or run that covers it has run and passed. Findings R23 to R25 come from a review of the two later
changes below. Findings R26 to R32 come from a review of the race tracker's root clock gate (Forecourt-HFG
specification, section Race tracker, Entry clock), made against the requirements and the change as written
into the specification before its RTL, by a reviewer who had no part in the change. Findings R33 to R37 come
from a review, made the same way, of the clock gates for two groups of ungated control registers (section
Power and test). That change was built in run 34 and taken out again for release 1.3, so findings R33 to
R37 apply to it when it returns. Findings R39 to R50 come from a review, made the same way, of the TX
scheduler's turn rule and of the device and home rules for a core reset that falls while a present answer
is in flight (Forecourt-HFG specification, section TX budget and throughput, and Forecourt-HFG interface,
sections Device and home rules and Resets), before the testbench and the models were changed.

Two changes to the plan's pipeline were made later to meet the ``core_clk`` period, and were reviewed on their
own with rule G1: the fourth lookup stage, with the tag compare in L1, and the register that stages decode's
slots. They bring the path from the RX pins to the snoop request to about 9.06 cycles against the limit of
10, and lengthen the queue-credit loop by one cycle. Forecourt-HFG specification, sections Latency and TX
budget and throughput, gives both budgets.

In the last column a plain name is a testbench run (``+test=NAME``). The names after "model" are checks and
variants of ``make -C model``, and names ending in ``.py`` are the project's scripts in ``scripts/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An accepted writeback waits in ``wb_if`` before it takes a tracker entry. The device answers an
       earlier snoop of the line absent, the answer reaches L0 first and misses, and the forward completes
       without data. The requester reads stale memory, and home then applies the writeback unmarked.
     - high
     - A writeback is accepted only with a tracker entry, a slot and the staging register free, and takes
       its entry at the acceptance edge.
     - races, model ``messages``, ``entry_after_accept``
     - closed: run 05
   * - R2
     - With the tracker full, ``wb_ready`` is low and the device holds a snoop answer for its writeback.
       ``snpreq_ready`` falls, a forward stalls at L2, and the WbAcks queued behind it never retire an entry.
     - high
     - WbAck bypasses the RX queue. A forward enters L0 only with its snoop slot, in-flight entry and buffer
       line reserved. Absent answers park in their in-flight entry, so snoop answers are always accepted.
     - stalls, model ``messages`` (deadlock), ``one_inflight_entry``
     - closed: run 05
   * - R3
     - With no writeback credits, a writeback waits in ``tx_sched`` while the drop-flagged response of a
       raced forward leaves first. Home finds nothing to drop and later writes the stale line.
     - medium
     - A drop-flagged response leaves only after its writeback has been sent.
     - races, model ``drop_before_writeback``
     - closed: run 05
   * - R4
     - Credit returns need message flits beside two-flit data responses. A read-hit stream with 16 credits
       gave 16 responses in 33 cycles, and one forward per cycle with half of them needing data needs 1.125
       flits per cycle.
     - high
     - Each data header returns a credit. The two throughput streams are measured separately and the mixed
       budget is stated.
     - workload (``tx_lines_per_cycle``, ``fwd_per_cycle``)
     - closed: run 05
   * - R5
     - Event counters on ``cfg_clk`` see core pulses only at every second core edge and miss half of them.
     - low
     - Counters stay on ``core_clk`` and are read at a ``cfg_clk`` edge.
     - csr
     - closed: run 05
   * - R6
     - A snooped forward writes its in-flight entry at L2 and reads it on the answer. Two accesses to a
       single-port SRAM limit snooped forwards to one every two cycles.
     - high
     - A flop copy holds the fields that each response needs. The SRAM is read only for absent answers and
       register reads.
     - banks (``snoop_per_cycle``)
     - closed: run 05
   * - R7
     - A 2 x 2 tag block over the buffer row needs 798 rows where the core has 796, leaves no corridor and
       puts 768 bus wires over a macro with 731 M6 tracks. The outline gave 54.2% utilization.
     - high
     - One tag row of two facing pairs, stacked forward buffer halves, a band between, at most 512 bus wires
       per macro and a re-derived outline.
     - ``check_floorplan.py``, ``check_outline.py``, the layout run to global route (see runs)
     - open: utilization read 57.3% in run 05; see runs
   * - R8
     - Stalling a lookup whenever L2 writes the same bank gives 0.67 forwards per cycle for alternating banks
       and 0.80 for random banks.
     - medium
     - The lookup has the bank, and updates wait in a buffer per bank that feeds the bypass.
     - banks, model ``pipeline``, ``pipeline_rows``, ``update_beside_lookup``, ``lookup_ignores_full_buffer``
     - closed: run 05
   * - R9
     - The forwarding path copied only the gate, launch cell and output buffer. It missed 200 to 250 ps of
       gated-branch delay at SS, far outside 80 ps of the data.
     - medium
     - ``tx_fclk`` is a copy of the gated branch from the same node, on a leaf that the tree builder balances
       with the lane registers.
     - ``check_tx_window.py`` at SS and FF
     - closed: run 03 and run 05
   * - R10
     - ``rx_rst_n`` dropped buffered flits and moved the write pointer to 0 in one step, so the core could
       reread an old entry. ``core_rst_n`` with ``rx_fclk`` stopped later replayed stale flits.
     - high
     - The core drains the buffer and both pointers return to zero by handshake. A core reset restarts the
       read side at the synchronized write pointer.
     - rx_reset, core_reset, core_reset_stopped
     - closed: run 05
   * - R11
     - After ``core_rst_n``, a late answer to an old snoop hits a reused in-flight entry and sends its line
       under another request's tag. Credits are lost or doubled.
     - high
     - An epoch bit in the snoop ID, a credit initialization each way and a reset-done report
     - core_reset
     - closed: run 05
   * - R12
     - A grant reaches L0 for a full set while the eviction writeback still waits in ``wb_if``. Stalling L0
       blocks that writeback, and dropping the grant loses a device-owned line.
     - high
     - The device writes back before it asks for the replacement, writebacks pass L0 first, and a grant to a
       full set is a counted error.
     - races, errors, model ``grant_before_writeback``, ``rx_before_writeback``
     - closed: run 05
   * - R13
     - With synchronous resets, a clock gate that is off during reset leaves its flops, the east valid
       outputs and ``tx_out`` among them, at their power-up values.
     - medium
     - Every clock gate is forced open while its domain's reset is asserted.
     - ``check_reset_x.py`` on the RTL and the synthesized netlist
     - closed: run 03
   * - R14
     - An acknowledged entry that is not yet freed still matches. After home grants the line again and the
       device changes it, a forward is answered with the old line from the writeback buffer.
     - high
     - Acknowledged entries never match. Home acknowledges before it grants that line again (H2).
     - races, model ``acked_entry_matches``
     - closed: run 05
   * - R15
     - A device that answers snoops in arrival order holds all answers behind an absent answer that waits
       for its writeback. With the tracker full that writeback is never accepted.
     - high
     - The device answers in any order, and a waiting answer delays no other (D1).
     - stalls, model ``snoops_in_order``
     - closed: run 05
   * - R16
     - A writeback of a granted line is accepted before the grant has passed L0. The grant then installs the
       line, and the tags show the device owning a line it gave up.
     - high
     - A grant-installed report, before which the device neither uses nor evicts the line (D4)
     - races, model ``line_used_before_report``
     - closed: run 05
   * - R17
     - The eviction writeback is issued but not yet accepted when the grant that replaces it reaches L0. The
       set is full and a legal grant is refused.
     - high
     - The eviction writeback is accepted before the ownership request is sent (D3).
     - races, model ``request_before_accept``
     - closed: run 05
   * - R18
     - Asserting ``rx_rst_n`` reaches the write pointer's bits at different edges, and forcing the storage
       words' clock gates open corrupts unread flits.
     - high
     - The reset asserts synchronously after the reset synchronizer, and the storage gates are not forced
       open.
     - rx_reset
     - closed: run 05
   * - R19
     - After ``core_rst_n`` the cleared tags no longer know the lines that the device still owns, so forwards
       for them complete without data.
     - high
     - Recovery mode snoops on each tag miss until the device's flush marker (D5).
     - core_reset, model ``no_recovery``, ``no_flush_after_reset``
     - closed: run 05
   * - R20
     - The device has evicted many lines whose writebacks are still queued inside it, and by D2 it holds each
       snoop of them until that writeback is accepted. The held snoops keep their in-flight entries and fill
       the table. With the tracker full, ``wb_*`` takes no writeback until home acknowledges one, home waits
       for a forward of that line (H1), and that forward waits for an in-flight entry. Nothing moves.
     - high
     - A line counts as evicted only from the cycle its writeback is presented, and a snoop of a line whose
       writeback is still queued is answered present (D2 revised). At most one absent answer waits.
     - races, stalls, model ``one_inflight_entry``, ``absent_before_accept``
     - closed: run 05
   * - R21
     - Home grants A and forwards RdOwn A. Both pass L0, and the snoop reaches the device before the
       grant-installed report. The device, which does not yet hold A, answers absent and then takes the report,
       so it holds A while the tag is invalid. A device that instead holds every snoop of a line it has
       requested deadlocks, because home grants only after the forward completes.
     - high
     - The gateway holds each snoop in its output register, with ``snpreq_valid`` low, until every
       grant-installed report made before it has been transferred on ``cmp_*`` (G1). D4 keeps only its use
       and eviction clauses, and the device takes reports without waiting (D6).
     - races, model ``snoop_before_report``, ``device_holds_requested_snoops``
     - closed: run 05
   * - R22
     - The device evicts A Shared and requests A again before home receives the writeback. H2 does not apply,
       since no writeback is known to home yet, so home grants A as an upgrade. The writeback then arrives, and
       home owns A while the device holds it.
     - high
     - The device requests a written-back line again only after its writeback-done report (D7). Home grants a
       line that its directory shows as the device's only as an upgrade of a Shared copy that the device still
       holds (H5).
     - races, model ``fill_granted_as_upgrade``, ``messages_refill_rule``
     - closed: run 05
   * - R23
     - Home sends a grant of line Y, then a forward of line X, into idle queues. The grant's installed report
       transfers on ``cmp_*`` at edge 7 after the grant reaches L0, and G1 holds the snoop of X until edge 8
       although it concerns another line. The forward takes about 13.1 cycles from the RX pins to the snoop
       request, against the limit of 10, with no resource busy.
     - medium
     - Rule G1 holds a snoop only behind reports of its own set. ``cmp_if`` keeps the set of each installed
       report still to leave, and the snoop waits for the youngest one of its set.
     - races (8.78 cycles with a grant of another set ahead; 12.76 before the fix)
     - closed: bench of ``7fe2bb5``
   * - R24
     - The queue-credit loop leaves the link and host 3.9 cycles only if register edges alone are counted. With
       clock-to-output, the TX pin path and the synchronizer's late edge, the gateway takes about 12.2 cycles,
       and a host at 3.9 cycles gives about 0.99 forwards per cycle.
     - medium
     - ``CREDIT_BATCH`` resets to 2, which leaves the link and host about 5.6 cycles. The specification's
       credit-loop table and the integration notes state it.
     - banks (host 5 cycles late: 1.0 forward per cycle; 0.98 before the fix)
     - closed: bench of ``7fe2bb5``
   * - R25
     - The Murphi pipeline model checks the plan's three stages, not the four-stage lookup as built, its fold
       of L2's change into L1 or the arbiter that waits on the first candidate.
     - low
     - The pipeline model follows L0 to L3: the first-candidate arbiter, the fold into L1, the bypass from
       L3 and the merge of a buffered row, each with a variant that drops it.
     - model ``pipeline``, ``pipeline_rows``, ``pipeline_ways``, ``pipeline_completion_slot``, variants
       ``no_fold``, ``no_l3_bypass``, ``select_misses_add``, ``no_merge``, ``build_on_own_row``,
       ``lower_candidate_passes``
     - closed: ``make -C model`` and ``make -C model faults`` on the model as committed
   * - R26
     - Entry 0's writeback has left on TX and home sends its WbAck. ``core_rst_n`` clears the entry, the device
       writes back line B again after the sweep and B takes entry 0. The late WbAck then arrives, sets B's
       acknowledged bit, and entry 0 is freed while B's writeback is still on its way to home, so a forward
       and the writeback can both claim B.
     - high as reported
     - None needed in the design. Every WbAck is ignored from a core reset until the host's credit
       initialization arrives (Forecourt-HFG interface, section Resets, step 3), and the in-order link delivers
       any WbAck sent before the reset ahead of that initialization. The specification's section Entry clock
       now states it.
     - core_reset (WbAcks sent before the reset arrive after the device has written the same lines back again
       into the same entries, and during the tag sweep)
     - closed: bench of ``136481b``
   * - R27
     - The RX reset returns both Gray pointers to zero. A pointer at 6 changes two bits on the way, so the other
       side's synchronizer can read 1 or 7 for a cycle, and the core reads an old word again.
     - high as reported
     - No fault in the RTL: the core reads nothing while its flush acknowledgment is high, and the RX side
       writes nothing until it has seen its own pointer at zero, so each pointer jumps only while the other
       side ignores it. The specification's section Resets said only that the pointers do not jump, and now
       says how.
     - rx_reset
     - closed: bench of ``6ab96b9``
   * - R28
     - The root gate's enable budget gives no arrival for ``core_rst``, which reaches its loads through the
       reset buffer tree and is checked here against a clock about 200 ps earlier than at the registers.
     - low
     - The budget now has rows for ``core_rst`` (about 600 ps against 958 ps required) and for the valid and
       stale flags.
     - sign-off slack of the release run
     - open until the release run
   * - R29
     - The budget's 150 ps for the east port's buffer and hold delay is not derived from the port's minimum
       input delay. The east inputs count from the registers' mean clock arrival, so ``wb_valid`` reaches the
       root gate about 200 ps later than the first budget assumed.
     - medium
     - The budget now counts from the mean arrival (300 ps at the slow corner), with 80 ps for the port
       buffer and hold delay and 83 ps of slack from ``wb_valid``.
     - sign-off slack of the release run
     - open until the release run
   * - R30
     - The gate counts (66, 18, 84) hold only for 32 tracker entries, while ``TRACKER_ENTRIES`` may be 24 to 32.
     - low
     - The specification gives the tracker's gates as 2 x ``TRACKER_ENTRIES`` + 2 (66 at 32 entries).
     - none needed (text)
     - closed
   * - R31
     - The clock figures disagree slightly: the root gate's pin at 100 ps against 110 ps from the insertion
       table, and the registers at 300 ps against 320 ps.
     - note
     - The budget takes 320 ps for the launching registers; 100 ps at the root gate is the layout's figure
       (run 25: 101 ps at the root's output).
     - sign-off slack of the release run
     - open until the release run
   * - R32
     - The load gate opens on reset, so the address and number fields load during reset although they are
       data behind a valid flag.
     - note
     - None: the fields have no reset logic, and the reset term costs one gate input an entry. It is kept so
       that the fields never hold an unknown value after reset.
     - none needed
     - closed
   * - R33
     - The status gate's enable takes the error set pulses, which are logic at the top, not registers. At the
       gate beside the root they are checked about 200 ps earlier than at the flags' D pins, so an error path
       that used 660 to 890 ps of the cycle would fail at SS.
     - medium
     - The error set pulses are named as the deepest term. Their slack at the gate is to be read in sign-off.
     - sign-off slack of a layout with the change
     - open: the change is taken out
   * - R34
     - "The read pointer differs from the synchronized write pointer" can be built as a compare of the binary
       read pointer with the Gray write pointer. At read pointer 2 and write pointer 3 (Gray 0011 and 0010)
       that reads equal, the gate stays closed and the last flit before idle is never read.
     - medium
     - The table names ``buffer_filled``, the compare of the two Gray pointers, which is what the RTL uses.
     - workload, races, rx_reset, core_reset, core_reset_stopped
     - closed: bench of ``519de77``
   * - R35
     - The 32 registers leave the leaves they shared with the synchronizers' last stages, so the paths between
       them lose common clock path, and short paths from the synchronized pointers may need hold buffers.
     - note
     - None. The hold buffers are counted by class in the instance report.
     - instance report of a layout with the change
     - open: the change is taken out
   * - R36
     - With ``rx_rst_n`` held and ``rx_fclk`` stopped mid-handshake, the flush request stays high and the read
       gate never closes.
     - note
     - To be stated with the change: the idle-power target assumes the link up and sending idle flits.
     - none needed (text)
     - open: the change is taken out
   * - R37
     - The table's reasons leave out the resets, which also change the flags and ``ift_valid``; the enable
       holds both resets.
     - note
     - The table names the resets.
     - none needed (text)
     - closed
   * - R38
     - The comment in the elastic buffer says that writes resume inside ``rx_rst`` once the pointer is zero,
       but ``write_allowed`` holds writes off until ``rx_rst`` ends.
     - note
     - The RTL is right and the comment is wrong. The comment was mended for release 1.4 (commit
       ``47a0c01``); synthesis gives the same netlist byte for byte.
     - rx_reset
     - closed
   * - R39
     - A line kept under D9 is released neither by its own writeback nor by a later grant. The device answers
       RdOwn X present on entry 5 while its upgrade request for X is on its way, is granted X, writes new data,
       and entry 5 is not reused. A core reset then writes X back twice, with the new and the kept data, and
       home can take the stale copy last.
     - high
     - D9 keeps only a line given up from Exclusive, since memory holds a Shared copy, and ends the keeping at a grant-installed report of the line (home grants no line while a forward of it is
       open, H5) and when a writeback of the kept data is accepted, after which D8 covers it.
     - core_reset (a grant of a kept line, then a core reset; fails with tests/cases/device_keeps_after_grant.patch); model ``kept_under_upgrade``
     - closed: release run 46
   * - R40
     - With a one-bit epoch, a snoop after a second core reset carries the epoch of the answer again and would
       release a kept line whose data response the first reset lost.
     - high
     - D9 releases a kept line only by a snoop with no reset-done report between the answer and that snoop.
     - core_reset (every in-flight entry reused in the new epoch while the flush waits; fails with tests/cases/device_releases_across_reset.patch); model ``entry_reused_early`` (G2)
     - closed: release run 46
   * - R41
     - After a reset-done report, a forward re-issued for a kept line before its flush writeback is presented is
       snooped in recovery and answered absent, because the device's copy is invalid. It completes without data,
       and H6 then drops the flush writeback.
     - high
     - D10: from the reset-done report until its writeback is presented, a line that D8 or D9 writes back counts
       as a writeback queued inside the device (D2) and is answered present with the kept data.
     - core_reset (re-issues in recovery with the flush held; fails with tests/cases/device_drops_given_up_line.patch); model ``kept_line_answered_absent``
     - closed: release run 46
   * - R42
     - An answer given after a reset to a snoop of the previous epoch is discarded by the gateway. A device that
       answers it present gives up a line that it has since been granted again, and the data is lost.
     - high
     - D11: the device answers such snoops absent and changes no line for them.
     - core_reset (an old-epoch snoop answered after the reset-done report; fails with tests/cases/device_answers_old_snoop.patch); model ``old_epoch_snoop_acts``
     - closed: release run 46
   * - R43
     - A forward lost in a core reset never completes, so H1 holds the acknowledgment of the line's flush
       writeback, and H5 holds the re-issue of the forward until that acknowledgment: home deadlocks.
     - high
     - H7: a forward lost in a core reset counts as completed for H1 and H5. Home drops writebacks that it has
       not acknowledged at the reset (D8 sends them again), and re-issues a lost forward only after
       acknowledging a writeback of its line that reached it first, serving the request from memory when that
       writeback made the line home's.
     - core_reset (flush writebacks reach home before the re-issue; fails with tests/cases/home_serves_before_ack.patch); model ``messages``
     - closed: release run 46
   * - R44
     - Rule 6 does not say when a drop-flagged response is ready. Picked before its own writeback has left, it
       could never be sent, and the writeback could never leave under the turn rule.
     - high
     - The specification states that a drop-flagged response becomes ready only in the cycle after the last flit
       of its writeback, as ordering rule 4 already requires.
     - stalls (each drop-flagged response starts within its bound while writebacks stream)
     - closed: release run 46
   * - R45
     - H6 does not define "the device's". Read as Exclusive only, it would drop the writeback that D2 keeps
       after a RdShared answer.
     - medium
     - H6 names Exclusive or Shared, and gives the kept copy of D9 as an example only.
     - none needed (text)
     - closed
   * - R46
     - Under a steady stream of data responses fewer than four completions can wait for as long as the stream
       lasts, because rule 5 needs four and rule 7 ranks below rule 6.
     - medium
     - None in this change, which adds no rule. An age limit on waiting completions is the fix proposed for a
       later change.
     - none
     - open: not in this change
   * - R47
     - "It never goes ahead of a data response" is false for a credit return that rides in a rule 5 message flit
       or a writeback header.
     - low
     - The specification says that a credit return never takes a data response's turn.
     - none needed (text)
     - closed
   * - R48
     - The writeback buffer's row says a line is written in two cycles without a TX read, and also never while a
       response from the buffer is picked. A pick between the two row writes breaks one of them.
     - low
     - The row says that the two writes need not be consecutive.
     - none needed (text)
     - closed
   * - R49
     - D5 sends the marker at once if the device held no line, but lines of D8 and D9 must still be written back
       before it.
     - low
     - D5 says "at once if it has nothing to write back".
     - none needed (text)
     - closed
   * - R50
     - D8's boundary names ``core_rst_n``, which the device does not see on its channels.
     - low
     - None. The accelerator drives ``core_rst_n`` and its device side sees it, and a writeback taken in the
       cycle before the reset-done report is numbered 0 (section Resets, step 2).
     - none needed (text)
     - closed
