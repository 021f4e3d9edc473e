===========================
Forecourt-HFG specification
===========================

Design
======

Forecourt-HFG is the home-forwarding snoop gateway of one host link of the accelerator. It sits beside the
link controller. The host's directory sends read-shared, read-own and invalidate requests for lines that the
device owns straight to the gateway over the RX lanes. The gateway looks each request up in its owned-line
tags and in its writeback race tracker. When the device holds the line, the gateway snoops it on the east
edge and returns the line to the requester in a data response on the TX lanes, which also completes the
request at home. When the device does not hold the line, a completion without data goes back instead.

The gateway also carries the device's writebacks to home and retires each one when home acknowledges it,
and it installs the ownership grants that home sends in answer to the device's requests. A writeback
that is still on its way to home when home forwards a request for the same line is the main hazard of the
design. The race tracker catches it, and the gateway then answers from its copy of the written-back line and
tells home to drop the stale writeback.

The block is one flat level, ``hfg``, implemented in ASAP7 at 1.0625 GHz at the slow corner (SS, 0.63 V,
100 C). It holds about 50,000 standard cells and ten SRAM macros. What you see at the ports and registers,
and the rules that the device and home must keep, are in Forecourt-HFG interface. This document describes
the inside of the block and its implementation.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 30 30

   * - Clock
     - Source
     - SDC period
     - Relation
     - Registers
   * - ``core_clk``
     - port, north edge
     - 941 ps
     - master
     - all but those below
   * - ``cfg_clk``
     - port, north edge
     - 1882 ps
     - synchronous 1:2 with ``core_clk``, rising edges aligned at the pins
     - AXI4-Lite slave and control registers
   * - ``rx_fclk``
     - port, west edge, with the RX lanes
     - 1000 ps
     - asynchronous to ``core_clk``
     - lane capture and the write side of the elastic buffer
   * - ``tx_fclk``
     - output port, west edge
     - 941 ps
     - ``core_clk`` forwarded, a generated clock on its own pin
     - none

The constraints use 941 ps for ``core_clk``, which is 1.0627 GHz, because the specification's limit on
the period is 941 ps. Setup
uncertainty is 3% of each period and hold uncertainty is 8 ps. The block has two modes, ``func`` and
``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, a test clock mux at the root of the
``rx_fclk`` and ``cfg_clk`` trees selects ``core_clk``, and ``core_clk`` runs at 10 ns.

The three resets (``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n``) are asynchronous and active low. Each enters
a reset synchronizer in its own domain. Its first two flops assert asynchronously and release in two stages,
and two plain flops follow them, so ordinary logic sees a reset that asserts and releases at a clock edge
and no pointer bit steps while the others hold. Only those first two flops have an asynchronous reset. All
other flops reset synchronously, because ASAP7 has no scan flop with an asynchronous reset. A synchronous
reset needs a running clock, so the clock gates are forced open while their domain's reset is asserted.
Registers that only hold data behind a valid flag that is reset need no reset: the storage words of the
elastic buffer, the in-flight table's entry fields, the absent-line records and the scheduler's writeback
words. The epoch bit has none either, because it only has to agree with its own copies in the snoop IDs. A
four-state gate-level simulation must therefore initialize it (Forecourt-HFG integration notes, section
Gate-level simulation). In
``test_mode`` the synchronized resets are held inactive. Section `Resets`_ describes what each reset does
alone.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - Unit
     - Clock
     - Function
     - Storage (estimate)
   * - ``rx_capture``
     - ``rx_fclk``
     - Four 66-bit lane registers beside the west pins and idle-flit detection
     - 264 flops
   * - ``rx_elastic``
     - ``rx_fclk`` to ``core_clk``
     - Eight-entry asynchronous FIFO of 264-bit words with Gray pointers and two-stage synchronizers.
       Idle flits are not written.
     - 2,150 flops
   * - ``decode``
     - ``core_clk``
     - Splits each flit into four slots and registers the decoded slots for a cycle. Forwards and grants
       then enter the RX queue, writeback acknowledgments go straight to the tracker and credits straight to
       the TX credit counters.
     - 1,200 flops
   * - ``lookup``
     - ``core_clk``
     - Stages L0 to L3 with the arbiter, the update buffers of the tag banks and the same-set bypass
     - 1,300 flops
   * - ``tag_banks``
     - ``core_clk``
     - Four 256x128 SRAMs and the reset sweep
     - 4 macros
   * - ``race_tracker``
     - ``core_clk``
     - ``TRACKER_ENTRIES`` entries compared with each L0 address
     - 1,600 flops
   * - ``fwd_table``
     - ``core_clk``
     - In-flight forward table in three 64x28 SRAMs, a 64-entry flop copy of the fields that each response
       needs (host tag, opcode, flags) and the free list of entry IDs
     - 3 macros, 800 flops
   * - ``fwd_buffer``
     - ``core_clk``
     - 64 lines in two 64x256 SRAMs, low and high halves at the entry ID
     - 2 macros
   * - ``wb_buffer``
     - ``core_clk``
     - 32 lines in one 64x256 SRAM, two rows a line, and the slot free list
     - 1 macro
   * - ``snoop_if``, ``wb_if``, ``cmp_if``
     - ``core_clk``
     - East port registers with registered ready and 512-bit staging
     - 1,400 flops
   * - ``tx_sched``, ``tx_pack``
     - ``core_clk``
     - Choose among data responses, writebacks and messages under host credits and build 256-bit flits
     - 1,500 flops
   * - ``tx_out``
     - ``core_clk``, gated branch
     - TX output registers beside the west pins and the ``tx_fclk`` forwarding path
     - 264 flops
   * - ``csr``
     - ``cfg_clk``, ``core_clk``
     - AXI4-Lite slave and control registers on ``cfg_clk``. Status and event counters stay on ``core_clk``
       and are sampled at a ``cfg_clk`` edge, which is safe because the clocks are synchronous 1:2. Each
       counter is two 16-bit halves behind clock gates of their own that step at the same edge, so its value
       is exact in every cycle.
     - 600 flops

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers stand behind wrappers of their own
(``hfg_sram_tag``, ``hfg_sram_line``, ``hfg_sram_ift``, ``hfg_clock_gate``, ``hfg_clock_mux``, ``hfg_sync``,
``hfg_reset_sync``). The estimates above add up to about 11,000 flops, a fifth of the cells.

You set the tracker size with the parameter ``TRACKER_ENTRIES`` in the package ``hfg_pkg``. It defaults to
32, and any value from 24 to 32 is legal.

Address fields
--------------

A line address is bits 45 to 6 of the byte address, 40 bits. The lookup splits it as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Line address bits
     - Byte address bits
   * - bank
     - 1:0
     - 7:6
   * - row (set within the bank)
     - 9:2
     - 15:8
   * - tag
     - 39:10 (30 bits)
     - 45:16

Message and flit formats
========================

RX flits
--------

An RX flit is 256 bits of data and 8 control bits, one per ``rx_fclk`` cycle. Slot *i* of a flit is lane *i*
(``rx_laneI_data[63:0]`` with ``rx_laneI_ctl[1:0]``). Messages are taken in flit order and, within a flit,
from slot 0 to slot 3. The control bits of a slot give its kind.

.. list-table::
   :header-rows: 1

   * - ``ctl``
     - Slot kind
   * - 00
     - idle, the slot is ignored
   * - 01
     - forwarded request
   * - 10
     - home response
   * - 11
     - credit message

A flit whose four control fields are all 00 is an idle flit and is not written into the elastic buffer.

.. list-table:: Forwarded request (``ctl`` 01)
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Values
   * - 63:62
     - opcode
     - 00 RdShared, 01 RdOwn, 10 Inv, 11 reserved
   * - 61:52
     - host tag
     - echoed in the answer
   * - 51:40
     - requester ID
     - kept in the in-flight table, not interpreted
   * - 39:0
     - line address
     -

.. list-table:: Home response (``ctl`` 10)
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Values
   * - 63:61
     - type
     - 000 GntS (install or set Shared), 001 GntE (install or set Exclusive), 010 WbAck, others reserved
   * - 57:48
     - device request tag
     - in grants, reported back on ``cmp_*``
   * - 44:40
     - writeback ID
     - in WbAck, as sent in the TX writeback header
   * - 39:0
     - line address
     - the granted line, informational in a WbAck

.. list-table:: Credit message (``ctl`` 11)
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Values
   * - 63:60
     - type
     - 0000 credit return, 0001 credit initialization, others reserved
   * - 7:0
     - writeback credits
     - added by a return, loaded by an initialization

Bits not named in these tables are 0 and are ignored.

Forwards, grants and reserved messages of kinds 01 and 10 each take one of the gateway's 16 queue credits.
WbAck and credit messages take none. A queue entry's credit is returned to the host when the entry leaves the
queue, at L0 or when decode drops a reserved message. Only writebacks to home need host credits, one each.
Home has room for all data responses and completions, because it reserved the space when it sent the forward.
Forecourt-HFG interface, section Protocol errors, lists the messages that are dropped and counted.

TX flits
--------

TX carries one 256-bit flit per ``core_clk`` cycle. The flit kind is in ``tx_lane0_ctl``.

.. list-table::
   :header-rows: 1

   * - ``tx_lane0_ctl``
     - Flit kind
   * - 00
     - idle, all data and control bits 0
   * - 01
     - message flit
   * - 10
     - response data
   * - 11
     - writeback data

The other three control fields form a 6-bit header, P[5:0] = {``tx_lane3_ctl``, ``tx_lane2_ctl``,
``tx_lane1_ctl``}. P is 0 in idle, message and writeback data flits. A line of 512 bits is sent as two data
flits in consecutive cycles. The first carries line bits 255:0 and the second bits 511:256, with lane *k*
carrying bits 64k+63 to 64k of its half.

.. list-table:: Response data header
   :header-rows: 1
   :widths: 20 80

   * - Flit
     - P
   * - first
     - P[5:0] = host tag bits 5:0
   * - second
     - P[3:0] = host tag bits 9:6, P[4] = drop-stale flag, P[5] = one returned queue credit

A data response completes the request at home. All other traffic travels as 64-bit messages, four to a
message flit, slot 0 first. An unused slot is all zero.

.. list-table:: TX messages
   :header-rows: 1
   :widths: 12 38 50

   * - Bits 63:60
     - Message
     - Other fields
   * - 0x0
     - empty slot
     -
   * - 0x1
     - completion without data
     - [9:0] host tag
   * - 0x2
     - credit return
     - [7:0] queue credits returned
   * - 0x3
     - credit initialization
     - [7:0] = 16, the queue credits offered
   * - 0x4
     - writeback header
     - [44:40] writeback ID, [39:0] line address

A writeback to home is three consecutive flits. The first is a message flit whose slot 0 holds the header,
and its other slots may carry other messages. Two writeback data flits of the line follow. Each writeback
takes one writeback credit. The writeback ID is the index of its tracker entry.

Device channel formats
----------------------

.. list-table:: ``snpreq_data`` (snoop request)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:62
     - opcode of the forward (00 RdShared, 01 RdOwn, 10 Inv)
   * - 61:55
     - snoop ID = {epoch, in-flight entry[5:0]}
   * - 54:40
     - 0
   * - 39:0
     - line address

A snoop response names its snoop in ``snprsp_id``. With ``snprsp_present`` high, ``snprsp_line`` holds the
line, which the device had. RdShared leaves the device's copy Shared, and RdOwn and Inv leave it Invalid.
With ``snprsp_present`` low the device does not hold the line.

On the writeback channel, ``wb_addr[45:6]`` is the line address and ``wb_addr[5:1]`` must be 0.
``wb_addr[0]`` high marks a flush marker, whose line is ignored and which takes no tracker entry. Writebacks
are numbered in acceptance order from 0 after each core reset, modulo 256. Flush markers are not numbered.

.. list-table:: ``cmp_data`` (report to the device)
   :header-rows: 1
   :widths: 12 38 50

   * - Bits 31:28
     - Report
     - Other fields
   * - 0x1
     - writeback done, home has acknowledged it
     - [7:0] writeback number
   * - 0x2
     - grant installed
     - [11:10] state installed (01 Shared, 10 Exclusive), [9:0] device request tag
   * - 0x3
     - grant refused (set full, a protocol error)
     - [9:0] device request tag
   * - 0x4
     - reset done, the core reset sweep has finished
     - none

All other bits are 0. Reports leave in the order in which they were made.

Lookup pipeline
===============

Forwards, grants, accepted device writebacks and snoop answers that report the line absent pass one arbiter
into L0, one per cycle. The arbiter looks only at the first waiting candidate in this priority order, and
when that candidate cannot pass, nothing passes in that cycle:

1. an accepted device writeback that has not yet passed L0,
2. a parked absent snoop answer,
3. the head of the RX queue (a forward or a grant), in RX order.

A forward enters L0 only with a free in-flight entry, a reserved ``snoop_if`` slot and a reserved completion
slot. The in-flight entry also names the forward's line in the forward buffer. An absent answer enters with a
reserved completion slot, and a grant with a reserved report slot in ``cmp_if``. Nothing after L0 ever waits
on the east interface or on TX.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - Arbitrate and read the set's row in its bank. Compare the line address with every tracker entry.
       Register the match and the selects that say where the newest copy of the row will be in L1 (the SRAM,
       an update buffer row or L3).
   * - L1
     - Compare the four 30-bit tags with every copy of the row (the SRAM, both update buffer rows and L3)
       and keep the results of the newest copy. Register the way results and the row. Write the in-flight
       table for a forward.
   * - L2
     - Decide from the registered way results. The decision loads the snoop request, the completion queue or
       the report stage and sets the in-flight entry's flags. Build the new row.
   * - L3
     - Hold the new row, which enters the bank's update buffer at the end of the stage.

The pipeline was first laid out in three stages, with the tag compare and the decision in L1. The SRAM's
clock-to-output of 218 ps followed by the bypass, the compare and the decision did not fit in 941 ps, so the
decision moved to L2. L1 compares the tag with each copy of the row at once, and the selects found in L0 pick
one set of results, so the SRAM data reaches a compare without waiting for a select. A message of the same
set two places ahead is in L3 by then, and its row is one of the copies. A message of the same set one place
ahead is still in L2. When it changes the set, L1 folds that change into its results from the message's
registered way results and new state. L2 decides from registered way results only. The bypass therefore
makes each lookup see the updates of all messages ahead of it.

Each 128-bit tag row holds the four ways of one set, 32 bits a way, with a 30-bit tag and a 2-bit state
(00 Invalid, 01 Shared, 10 Exclusive).

Each bank has an update buffer of two rows in fixed slots, with a pointer to the older one. A row from L3 for
a set that is already in the buffer merges into that slot, and any other row takes the free slot as the
newer. A bank writes its older row in every cycle in which the first L0 candidate does not read that bank,
whether that candidate passes or not, so the choice comes from registers alone. A lookup has the bank first.
It waits only when its bank's buffer holds two rows and L3 adds a row to that bank in the same cycle, and the
bank then writes its older row instead, so the buffer never overflows. A stream spread over the four banks,
or one that changes no rows, passes L0 every cycle. A stream that changes a different row of one bank with
every message passes every second cycle.

When a parked absent answer must read the in-flight table while an L1 write holds the table's port, L0 holds
back forwards for that cycle, so that a stream of forwards cannot starve the answer.

The tracker compare in L0 reports a match when an entry is valid, not acknowledged and holds the same line
address. An acknowledged entry never matches, although it keeps its slot until it is freed. Home acknowledges
a writeback before it grants that line again, so at most one entry can match a line.

.. list-table:: Decisions
   :header-rows: 1
   :widths: 15 30 55

   * - Message
     - Condition
     - Action
   * - forward
     - tracker match
     - Data response from the writeback slot with the drop-stale flag set. It leaves TX only after that
       writeback's three flits. No snoop, and the tags are unchanged.
   * - forward
     - tag hit (Shared or Exclusive)
     - Snoop the device with the forward's opcode. RdShared sets Shared, RdOwn and Inv set Invalid.
   * - forward
     - miss, outside recovery
     - Completion without data
   * - forward
     - miss, in recovery
     - Snoop the device
   * - absent answer
     - tracker match
     - Data response from the writeback slot with the drop-stale flag set, as above
   * - absent answer
     - no match
     - Completion without data
   * - grant
     - tag hit
     - Set the state and report grant installed
   * - grant
     - free way
     - Install the line in the lowest free way and report grant installed
   * - grant
     - set full
     - Count a protocol error and report grant refused
   * - writeback
     - tag hit
     - Invalidate the way

A present answer does not pass L0. Its line goes into the forward buffer at its in-flight entry and leaves as
a data response with the drop-stale flag clear. An absent answer is parked in its in-flight entry, reads its
line address from the in-flight table and re-enters L0. A forward holds its in-flight entry until its
answer, a data response or a completion, has left on TX.

A grant to a full set does not need to wait. The device writes back the line that it evicts before it asks
for the replacement (rule D3 of Forecourt-HFG interface), an accepted writeback enters L0 ahead of RX
messages, and the bypass shows its invalidation to the grant.

Recovery mode starts at a core reset and ends when the device's flush marker is accepted on ``wb_*``. It
covers lines that the device still holds from before the reset, which the cleared tags no longer know.

Race tracker
============

Each of the ``TRACKER_ENTRIES`` entries holds these fields.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - The entry is allocated.
   * - line address
     - 40
     - The written-back line
   * - acknowledged
     - 1
     - Home has acknowledged the writeback.
   * - sent
     - 1
     - The writeback's three flits have left on TX.
   * - completion pending
     - 1
     - The writeback-done report has not yet left on ``cmp_*``.
   * - readers
     - 7
     - Queued data responses that still read the slot
   * - writeback number
     - 8
     - The number reported in the writeback-done report

The writeback slot in the writeback buffer is the entry index, and so is the writeback ID on TX. An entry is
allocated at the edge at which ``wb_*`` accepts a writeback. Forecourt-HFG interface, section Device
channels, gives the conditions for ``wb_ready``. L0 compares from the next cycle on see the new entry. The
writeback then enters L0 with the first priority to invalidate its tag, and its data goes to the writeback
buffer in the following cycles.

A WbAck sets the acknowledged bit straight from decode and does not wait behind queued forwards. This is safe
because home acknowledges a writeback only after it has received the completions of all forwards of that
line that it sent before the writeback arrived. The entry is freed when it is acknowledged, sent, has no
readers and its writeback-done report has left, and not while a message in L1 or L2 still carries its
match. Each entry keeps its own completion-pending bit, so an acknowledgment does not wait for ``cmp_ready``.

The compare fans the L0 address out to all entries and must resolve within the L0 cycle. A decision one
cycle late would let both the forward and the writeback claim the line. The result is registered at the end
of L0 and joins the tag results in the decision in L2, which is why the tracker sits in the band beside the
later lookup stages.

Entry clock
-----------

The entries, the writeback counter and the count of entries in use are clocked through their own clock
gates (each entry's load and flag gates, ``u_number_gate`` and ``u_used_gate``, 2 x ``TRACKER_ENTRIES`` + 2
gates, 66 at 32 entries). They hang on ``entry_clk``, which a parent gate of their own,
``u_race_tracker.u_root_gate``, takes from ``core_clk`` beside the root. The parent is not one of the
request path's root gates, because ``wb_*`` allocates an entry at the
edge that accepts the writeback, and the request path's enable does not see the port. The parent is
enabled while any of these holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Why
   * - ``core_rst``
     - The synchronous reset needs a running clock.
   * - ``wb_valid``
     - An acceptance can allocate an entry and step the writeback counter and the count at the next edge.
   * - any entry valid
     - Acknowledgment, TX, report, reader and release events change a valid entry's flags.
   * - the count stale
     - The count of entries in use follows an allocation or a release one cycle later.

Each child's enable is contained in these terms. The load gate opens on reset or allocation, the writeback
counter's gate on reset or acceptance, and the count's gate on reset, acceptance, release or a stale count.
An acceptance needs ``wb_valid``, and a release needs a valid entry. The flag gate of an entry opens on reset,
allocation, or an event of that entry while it is valid, so an event that names a free entry does not clock
it. No unit sends such an event, so this changes no behaviour and only keeps every child's enable inside its
parent's. A WbAck is the one event that comes from outside: one that names a free entry is counted as an
error and changes nothing, and from a core reset until the host's credit initialization every WbAck is
ignored (Forecourt-HFG interface, section Resets). The link is in order, so a late WbAck for a writeback
sent before the reset never reaches an entry allocated after it. An
assertion in the RTL checks in every simulation that no child is enabled in a cycle in which the parent is
not.

With no writeback in flight (every entry free, the count settled) and ``wb_valid`` low, the parent stops,
and with it the tree from the root to the tracker's gates and their own clock pins. The first writeback after an
idle period needs no extra cycle. ``wb_valid`` opens the parent's latch in the cycle in which it is
offered, so the edge that accepts the writeback reaches the entries. In ``shift`` the parent and its
children are forced open by ``scan_en`` like every other gate.

The parent's enable is checked against an early clock, because the parent stands beside the root. The
east inputs' delays count from the mean clock arrival at the registers (section Pins), which is about 300 ps
after the port at the slow corner, while the parent's clock pin is about 100 ps after it. ``wb_valid`` thus
loses about 200 ps against a register input, and it is the one term from a port. The other terms leave
registers (the entries' valid flags, the stale flag and the synchronized ``core_rst``) and pass an OR of
about four levels.

.. list-table:: Parent enable budget at the slow corner, from the ``core_clk`` port edge
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Time
   * - clock period
     - 941 ps
   * - clock at the parent's pin
     - + 100 ps
   * - setup uncertainty (3%)
     - - 28 ps
   * - ICGx3 enable setup
     - - 55 ps
   * - required at the enable pin
     - 958 ps
   * - mean clock arrival at the registers, from which the east input delay counts
     - 300 ps
   * - ``wb_valid`` input delay
     - 425 ps
   * - port buffer and hold delay at the east port
     - 80 ps
   * - wire from the east edge to the centre, and the OR
     - 70 ps
   * - arrival from ``wb_valid``
     - 875 ps
   * - slack from ``wb_valid``
     - 83 ps
   * - arrival from the valid and stale flags (clock 320 ps, clock-to-output 60 ps, OR tree 80 ps, wire 40 ps)
     - 500 ps
   * - arrival from ``core_rst`` (clock 320 ps, clock-to-output 60 ps, reset buffers 200 ps, OR 20 ps)
     - 600 ps

The east inputs have a minimum input delay of 0, so the port's hold delay is sized for registers clocked up
to about 40 ps after the mean at the fast corner, and at the slow corner it costs about twice as much. The
parent's clock is 130 ps earlier than the mean at the fast corner, so its enable needs no hold delay of its
own. A registered copy of ``wb_valid`` would be a cycle late for the acceptance edge, so the port term must
stay combinational. With 83 ps of slack the path is the closest of the parent's. The layout must keep the
parent's load on ``wb_valid`` ahead of any long buffer chain, and the sign-off report lists its slack.

Buffers and memories
====================

.. list-table::
   :header-rows: 1
   :widths: 18 17 15 50

   * - Instance
     - Macro
     - Size (um)
     - Accesses
   * - tag bank 0 to 3
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - A lookup read per message and an update write for most, not in the same bank in one cycle
   * - forward buffer low, high
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - A line is written low half first and high half in the next cycle, and read for TX in the same way.
       TX holds back a low-half read while the low half is written. One write and one read per half fit the
       two cycles that TX takes to send a line.
   * - writeback buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - A line is two rows (row 2s and 2s+1 for slot s), read in two consecutive cycles for TX and written in
       two cycles without a TX read. The two writes need not be consecutive, because no row is written while
       a data response from this buffer is picked. With four accesses per line, a long stream of writebacks to home is held to one line every
       four cycles, although ``wb_*`` takes a short burst at one every second cycle.
   * - in-flight table 0 to 2
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - Written at L1. Read only for absent answers and register reads, because a single port cannot take a
       write and a read for each snoop at one snoop per cycle.

The in-flight table holds an 84-bit word per entry, bits 27:0 in table 0, 55:28 in table 1 and 83:56 in
table 2. Forecourt-HFG interface, section In-flight table, gives the word's layout. The SRAM wrappers register
read data at the edge of the access, hold it until the next access, and return old data on a write.

The platform's models of ``fakeram7_64x256`` and ``fakeram7_64x28`` are empty stubs, so the project writes
its own in ``sim/``. The SRAMs have only a typical Liberty view, which timing derates by 10%. All their pins
lie on the left edge on M4.

Queue depths
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Queue or table
     - Depth
     - Sized by
   * - elastic buffer
     - 8 words of 264 bits and a head register
     - the crossing from ``rx_fclk`` to ``core_clk``
   * - RX queue (forwards and grants)
     - 16
     - the host's queue credits
   * - tag update buffer
     - 2 rows per bank
     - A lookup waits only when the buffer is full and L3 adds a row to the same bank.
   * - race tracker
     - ``TRACKER_ENTRIES``, 32 (24 to 32)
     - writebacks in flight to home
   * - in-flight table and forward buffer
     - 64
     - forwards in flight, snoops outstanding at the device
   * - writeback buffer
     - 32 lines
     - one slot per tracker entry
   * - ``snoop_if`` slots
     - 4, the output register and a queue of 3
     - A forward holds a slot from L0 until its snoop transfers on ``snpreq_*``, or until the cycle after
       L2 when it sends none.
   * - completion slots in ``tx_sched``
     - 16
     - Forwards and absent answers take one at L0. L2 returns it when the decision is not a completion
       without data, and TX when a message flit takes the completion, each counted a cycle later.
   * - grant report slots in ``cmp_if``
     - 4
     - A grant takes one at L0 and holds it until its report is read for ``cmp_*``.
   * - ``cmp_if`` order queue
     - ``TRACKER_ENTRIES`` + 4
     - One token per report in the order made. A writeback-done report never waits for space, because each
       tracker entry has at most one.

The slot counts see an L0 reservation a cycle late, so L0 takes a slot only while at least two are free. With
four snoop slots this still sustains one snoop per cycle.

Ordering rules
==============

1. RX messages are taken in flit order and in slot order within a flit. Forwards and grants keep that order
   through the RX queue and L0.
2. Accepted writebacks and parked absent answers pass L0 ahead of the RX queue. WbAck and credit messages act
   at decode, ahead of all queued forwards and grants.
3. A writeback takes its tracker entry at its acceptance edge, and all later L0 compares see it.
4. A data response with the drop-stale flag leaves TX only after the three flits of its writeback.
5. The two flits of a line, and the three flits of a writeback, leave in consecutive cycles.
6. Answers on TX leave in no fixed order, and home matches them by host tag.
7. Reports on ``cmp_*`` leave in the order in which they were made. Forecourt-HFG interface, section Where
   requests meet, gives that order.
8. Snoop requests leave in the order of their forwards, each only as rule G1 of Forecourt-HFG interface
   allows.
9. In-flight entries are taken from a free list in no fixed order, so the snoop IDs cannot be predicted.

``cmp_if`` keeps the set (line bits [9:0]) of each grant-installed report that has been made and not yet
transferred, oldest first. When L2 hands a snoop to ``snoop_if``, the snoop takes the position in that list
of the youngest report of its own set, or zero if there is none, and counts it down as each grant-installed
report transfers. ``snpreq_valid`` rises at the edge at which the count reaches zero, the first edge after
the transfer of the last report of its set made before it. A grant of another set never delays a snoop. Until then the snoop holds the output register with ``snpreq_valid`` low, and later snoops wait
in the queue behind it.

TX budget and throughput
========================

A data response takes two flits and a writeback three. A completion, a credit return and any other message
take a quarter flit. With *D* data responses, *C* completions, *R* credit-return messages and *W* writebacks
per core cycle, TX can carry the mix when

   2D + 0.25 (C + R) + 3W <= 1 flit per cycle.

The writeback term is an upper bound only while no data response waits, because slots 1 to 3 of the header
flit can carry other messages. Among waiting data responses a writeback can take four flits, because a
forward buffer write can hold back the next response's first read by a cycle.

Each data response returns one pending queue credit in its header (P[5]). A credit-return message carries all
pending credits. It rides in the next message flit once at least ``CONFIG.CREDIT_BATCH`` credits are pending
(2 after reset), and rule 7 sends it once any are pending. A credit return never takes a data response's
turn. Credit
returns sent in place of an idle flit cost no budget.

The scheduler chooses each flit by the first rule that applies:

1. Continue a data response or a writeback that has begun.
2. Send the gateway's credit initialization, once after each core reset.
3. Send idle flits until the host's credit initialization has arrived.
4. Send a writeback header when a writeback with its line in the buffer and a writeback credit is ready,
   and no data response is picked or writebacks have the turn. Writebacks take the turn when a data
   response leaves while a writeback is ready, and lose it when a header leaves and at a core reset.
   Writebacks and data responses therefore alternate while both are ready.
5. Send a message flit when four or more completions wait.
6. Send a data response, taking the ready in-flight entries round robin.
7. Send a message flit with the waiting completions, or with a credit return when credits are pending.

A message flit carries a credit return of all pending credits when ``CREDIT_BATCH`` of them are pending, and
also under rule 7 when no completion waits. The header flit of a writeback fills its other slots in the same
way. The scheduler sees a writeback as ready in the cycle after the second row of its line is written into
the writeback buffer. The round robin of rule 6 moves past an entry when the scheduler picks it, which is
before the entry is sent.

The scheduler picks one data response at a time and keeps it until it is sent. A picked response from the
forward buffer waits one cycle when the low half is being written, and keeps its turn against writebacks,
so that cycle carries a message flit under rule 7 or an idle flit. A drop-flagged response becomes ready only in the
cycle after the last flit of its writeback, so it never waits for its own writeback once picked. While a
response from the writeback buffer is picked, that buffer writes no row, so the response starts at its turn
however many writebacks arrive. With TX free, the first flit of a data response is launched at the seventh
``core_clk`` edge after the edge that takes its present answer.

The requirement's two throughput targets are measured separately, with a stream for each.

One forward per cycle
   The stream is forwards for lines that the gateway does not own, spread over the four banks. Each is
   answered by a completion without data, so C = 1. Each forward frees one queue credit, and with no data
   responses to carry them one credit-return message leaves every two cycles at the reset value of
   ``CREDIT_BATCH``, so R = 0.5. TX needs 0.25 x (1 + 0.5) = 0.375 flit per cycle. The RX lanes carry up to four messages per ``rx_fclk`` cycle,
   3.8 per core cycle. With 16 queue credits, the host sustains one forward per cycle only when a credit
   comes back to the host within 16 core cycles of being spent. The loop is shared out as follows.

   .. list-table::
      :header-rows: 1
      :widths: 70 30

      * - Part of the credit loop
        - Core cycles
      * - gateway, RX pins to the end of L0, where the credit is freed
        - 7.1
      * - gateway, wait for a batch of ``CREDIT_BATCH`` = 2
        - at most 1
      * - gateway, TX decision, flit register and ``tx_out`` to the TX pins
        - 2
      * - gateway, clock-to-output, TX pin path and the RX synchronizer's late edge
        - about 0.3
      * - link and host, TX pins to the next forward at the RX pins
        - at most 5.6
      * - total
        - 16

   Each step of ``CREDIT_BATCH`` above 2 adds a cycle to the batching wait and takes it from the host's
   share, so at 4 the host has about 3.6 cycles. A smaller value costs more message slots.

One 64-byte response every two cycles
   The stream is read hits, each answered by a data response, so D = 0.5 and TX is full at one flit per cycle.
   No message flit fits, and none is needed. Each forward frees its queue credit when it leaves the RX queue at
   L0, which happens before its response is built. Each response therefore finds at least one pending
   credit and returns it in P[5]. Credits are returned at 0.5 per cycle, as fast as the stream takes them,
   the pending count does not reach ``CREDIT_BATCH``, and no credit-return message is needed. One credit bit
   in each data header suffices for this reason. The credit loop may take up to 32 core cycles here. The
   forward buffer takes one write and one read per line, which fits the two cycles that TX spends on it.

The testbench's workload run prints both figures (``FIGURE fwd_per_cycle`` and ``FIGURE
tx_lines_per_cycle``).

Latency
=======

Without contention, the time from the ``rx_fclk`` edge that captures a forward at the pins to the
``core_clk`` edge that launches its snoop request at the east port is about 9.06 core cycles. The
requirement is 10.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Step
     - Clock
     - Time after capture (ps)
   * - R0 captures the slot at the pins
     - ``rx_fclk``
     - 0
   * - R1 writes the elastic buffer and steps the Gray write pointer
     - ``rx_fclk``
     - 1,000
   * - first synchronizer stage samples the pointer
     - ``core_clk``
     - at most 1,941
   * - second synchronizer stage
     - ``core_clk``
     - 2,882
   * - the elastic buffer's head register takes the flit
     - ``core_clk``
     - 3,823
   * - decode stages the decoded slots
     - ``core_clk``
     - 4,764
   * - decode writes the forward into the RX queue's head register
     - ``core_clk``
     - 5,705
   * - L0 registers the tracker match and the row selects, the bank reads the row
     - ``core_clk``
     - 6,646
   * - L1 registers the way results and the row
     - ``core_clk``
     - 7,587
   * - L2 decides and loads ``snpreq_valid`` and ``snpreq_data``
     - ``core_clk``
     - 8,528

8,528 ps is 9.06 periods of 941 ps. The first synchronizer stage waits at most one core period for its
edge, and a pointer that changes inside that stage's setup window is taken one edge later, which adds the
clock-to-output of R1 and the setup time of the first stage, a few tens of picoseconds. "Without
contention" means that the forward travels in slot 0 of a flit after idle flits, and the RX queue, the
arbiter and the east port are free, and no grant-installed report of the forward's set waits on ``cmp_*``. The testbench's
workload run prints the figure as ``FIGURE rx_to_snoop_cycles``. The measured figure is in ``runs/``.

Pipeline stages
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Stages
   * - RX pins to snoop request
     - R0, R1 (``rx_fclk``), two synchronizer stages, the elastic buffer's head register, decode's staging
       register, the RX queue's head register, L0, L1, L2 (``core_clk``)
   * - spare on that path
     - 0.94 cycles, less than one more stage

The plan laid the path out with two stages fewer. The elastic buffer's head register keeps the buffer's read
multiplexer off decode's paths, and decode's staging register keeps the slot decode off the queue write and
the pointer and count updates. L3 lies after the snoop request and adds nothing to this path.

Resets
======

Each reset can be asserted alone, in mid-traffic. No port accepts a transfer while the logic behind it is in
reset. The edges at which each reset takes effect and ends, as seen at the ports, are given in
Forecourt-HFG interface, section Resets.

``rx_rst_n``
   The synchronized reset asserts at a ``rx_fclk`` edge after the synchronizer, so that no pointer bit
   changes while the others hold. It clears the lane registers and stops writes into the elastic buffer. The
   write pointer is not cleared, and the storage words keep their clocks, so the core still reads all flits
   already written. Once the core side has drained the buffer it acknowledges through a synchronized
   handshake, and the read and write pointers both return to zero in that exchange. The core reads nothing
   while its acknowledgment is high, and the RX side writes nothing until it has seen its own pointer at
   zero, so each pointer jumps to zero only while the other side ignores it. A flit presented while the RX side is in reset is ignored. Core state is kept.

``core_rst_n``
   All transactions in flight at the gateway are lost, including writebacks that home has not yet
   acknowledged. Home re-issues the forwards and grants it lost as part of the link's own recovery, outside
   this block. The device writes back again every line whose writeback-done report it has not received, and
   every line that it gave up in a present RdOwn or Inv answer and still keeps (rules D8 and D9 of
   Forecourt-HFG interface). The read side of the elastic buffer follows the synchronized write
   pointer, so queued flits are discarded without a pointer jump, even with ``rx_fclk`` stopped. The epoch
   bit flips at the first edge after the reset ends, so answers to snoops sent before the reset are
   discarded. A sweep of 256 cycles clears the four tag banks. Until it ends, ``snprsp_ready``, ``wb_ready``,
   ``snpreq_valid`` and ``cmp_valid`` stay low and TX sends idle flits. The gateway then sends the reset-done
   report on ``cmp_*`` and a credit initialization on TX, and sends nothing else on TX until the host's
   credit initialization arrives on RX. A host credit initialization that arrives before the gateway has sent
   its own is ignored. The gateway is in recovery mode from the reset until the device's flush marker is
   accepted, and snoops the device on each tag miss meanwhile.

``cfg_rst_n``
   The AXI4-Lite slave and the control registers are cleared. The core keeps running with the registers'
   reset values.

Floorplan
=========

The floorplan follows the data flow. Requests run west to east across the upper half, from the RX lanes
through the tag row to the snoop request port. Responses run east to west across the lower half, from the
device channels through the buffers to the TX lanes.

.. code-block:: text

                 north: axi_*, cfg_clk, resets, core_clk, test, scan
   +------------+------+----+------++------+----+------+------------+
   | rx_capture | TAG0 | ch | TAG1 || TAG2 | ch | TAG3 | snpreq_*   |
   | rx_elastic | (MY) |    | (R0) || (MY) |    | (R0) | cmp_*      |
   | decode     |      |    |      ||      |    |      |            |
   |            +------+----+----+IFT0+----+----+------+------------|
   | csr        |                |IFT1|                 |            |
   |            |                |IFT2|                 | snprsp_*   |
   |            | lookup, race_tracker, in-flight flops,| wb_*       |
   |            | tx_sched, clock root                  |            |
   |            +---------------+                       |            |
   | tx_out     | FB high (R0)  |                       |            |
   | tx_pack    +---------------+----+---------+        |            |
   |            | FB low (R0)   | ch | WB (R0) |        |            |
   +------------+---------------+----+---------+--------+------------+
      west: rx_lane*, rx_fclk (upper half), tx_lane*, tx_fclk (lower half)

The four tag banks stand in one row at the top of the core as two facing pairs, each pair sharing a pin
channel that holds L0 and the bank interface. The middle banks stand back to back, 1.08 um (20 sites) apart,
because their M4 obstructions would otherwise break the M4 spacing rule along the whole 84 um edge. The three
in-flight table SRAMs are stacked below the middle banks, centred under the gap between them, with their pins
facing west into the middle band. The forward buffer halves are stacked at the bottom, next to the west
column, with their pins facing west toward ``tx_pack``, and the writeback buffer faces them across a channel.
The band between the tag row and the buffers holds the later lookup stages, the race tracker and the in-flight
flops, because the tracker's match joins the tag results in L2.

Macros are placed R0 or MY only, with a placement halo of 2 um. Their x lies on the 0.054 um site grid, and
their y on a grid of eight rows (2.16 um) from the core origin, because only there do the SRAM pins meet the
M4 tracks. Off that grid the router finds no access point for them. The floorplan script finds the macros
and pin groups by query, checks the orientation, grid, overlap and core bounds of every macro, and stops
with an error on any miss. The floorplan is judged at global route with the congestion map.

Main sizes
----------

The outline is derived from the cells of a final layout, at 53% utilization and 1.4 times taller than wide.
Utilization counts the standard cells, tap cells and macros of the final layout over the core, and leaves out
fill. Release 1.0 took its outline at RTL freeze from run 06, whose core had been sized from the synthesized
netlist with 8% for repair (core 164.862 x 230.85 um). The hold closure of runs 11 to 13 then removed about
7,000 cells, and release 1.0's final layout (run 13) used only 51.95% of that core. Release 1.1 derives the
outline again from run 13's cells. The outline check prints the outline that a final layout's cells would
give by this derivation, and fails outside 52.5% to 53.5%. Scan, the clock trees and repair grow the
synthesized cell area by about 30%, so an outline sized from the synthesized netlist alone misses the target.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Derivation
     - Value
   * - macro area
     - 4 x 16.72 x 84.00 + 3 x 33.25 x 46.80 + 3 x 14.63 x 6.00
     - 10,550 um2
   * - final cell area, run 13
     - standard cells 9,039 and tap cells 181
     - 9,220 um2
   * - core area
     - (9,220 + 10,550) / 0.53
     - 37,302 um2
   * - core width
     - (core area / 1.4) ^ 0.5, rounded up to whole sites of 0.054 um
     - 163.242 um
   * - core height
     - 1.4 x core width, rounded up to whole rows of 0.27 um
     - 228.69 um (847 rows)
   * - die
     - the core and a margin of 2.16 um on each side
     - 167.562 x 233.01 um (39,044 um2)

The margin moves the outline's ratio by less than 1%. The macros fix the rest of the geometry.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Derivation
     - Value
   * - pin channel
     - 14.04 um of rows and a 2 um halo on each side, rounded up to whole sites
     - 18.09 um
   * - tag row width
     - 4 x 16.72 + 2 x 18.09 + 1.08
     - 104.14 um
   * - tag row height
     - 84.00 / 0.27, rounded up
     - 312 rows (84.24 um)
   * - in-flight table stack
     - 3 x 6.48 (6.00 rounded up to the 2.16 um grid)
     - 19.44 um
   * - forward buffer stack
     - 47.52 (46.80 rounded up to the grid) + 46.80
     - 94.32 um
   * - buffer row width
     - 33.25 + 18.09 + 33.25
     - 84.59 um
   * - smallest core width
     - 104.14 + 2 x 18.09, a channel's width beside the tag row on each side
     - 140.3 um
   * - smallest core height
     - 84.24 above the first grid step over 19.44 + 18.09 + 94.32 = 131.85, which is 133.92
     - 218.2 um

The script stops with an error when the column beside the tag row or the middle band is narrower than one
channel. At 1.4 times taller than wide the height binds, and a core 218.2 um tall needs about 7,500 um2 of
placed cells at 53%. A smaller design would need a lower utilization.

A pin channel keeps at least 14.04 um (260 sites) of rows between the halos. That is more than the hold
buffers need, but rows shorter than 14 um beside a macro get no tap cells, and a cell must lie within 30 um
of a tap. The hold buffers take the following share of their channels, with about five buffers of 0.073 um2
(BUFx2) on each macro input.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Channel
     - Inputs
     - Buffers, area
     - Share of channel
   * - tag pair (14.04 x 84.24 um)
     - 2 x 138
     - 1,380, 101 um2
     - 9%
   * - west of the forward buffer stack (14.04 x 94.32 um)
     - 2 x 264
     - 2,640, 193 um2
     - 15%
   * - between forward and writeback buffers (14.04 x 46.80 um)
     - 264
     - 1,320, 96 um2
     - 15%
   * - beside one in-flight table (14.04 x 6.00 um)
     - 36
     - 180, 13 um2
     - 15%

RTL freeze
----------

The RTL was frozen at commit ``f82932c``, the last change to ``rtl/``. Its layout (run 09 in ``runs/``) has
the figures below. After the freeze, every RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - synthesized cells, as the sign-off size check counts them
     - 44,297
   * - cells after layout, without fill and taps
     - 59,762
   * - standard-cell area
     - 9,454 um2
   * - macro area
     - 10,550 um2 (ten SRAMs)
   * - core
     - 164.862 x 230.85 um (38,058 um2), 53.0% used
   * - die
     - 169.182 x 235.17 um (39,787 um2)

Four RTL changes have been made since the freeze, and one of them was taken out again. They are listed
with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Commit
     - Change and reason
   * - ``6ab96b9``
     - The race tracker's 66 clock gates hang on a root gate of their own (section Race tracker, Entry clock).
       The reason is the power breakdown of run 25 (release 1.2): with only idle flits arriving, standard-cell
       power at SS was 15.8% of full load against the 15% limit, and the tree from the root to the 84 gates on
       ``core_clk`` itself, 66 of them the tracker's, took 0.295 mW of the 1.255 mW left at idle.
   * - ``519de77``, taken out in ``69d8f9c``
     - Clock gates for the elastic buffer's read side and the control registers' clear and error state
       (section Power and test). The reason was the trace of run 25's idle activity, in which 46 registers on
       ``core_clk`` had no gate and none of them toggled. Run 34 built it and missed the TX window at global
       routing, so release 1.3 leaves these registers ungated.
   * - ``47a0c01``
     - A comment only: the elastic buffer's note on when writes resume after ``rx_rst`` said that they resume
       inside the reset, while the logic holds them off until it ends (Forecourt-HFG design review, finding
       R38). Synthesis gives the same netlist byte for byte, and the equivalence check of release 1.4 passes.
   * - ``51bae99``
     - The TX scheduler keeps a picked data response's turn against writebacks, and the writeback buffer
       writes no row while a response from it is picked (section TX budget and throughput). The reason is a
       failing case at the ports of release 1.4: under a stream of device evictions, writeback headers took two
       of every three TX turns, and once a drop-flagged response was picked, 95 writebacks left in a row while
       data responses waited up to about 680 cycles.

The hold closure after the freeze (run 13) kept the RTL and the outline and changed the layout. Its
hold buffers fell from 10,604 to 3,506, the cells after layout to 52,705 and the standard-cell area to
9,039 um2, so the core was 51.95% used. Release 1.1 keeps the RTL and derives the outline again from
that area (section Main sizes): core 163.242 x 228.69 um, die 167.562 x 233.01 um (39,044 um2).

Bus wires over the macros
-------------------------

The 512-bit lines cross the block between the east and west edges. The write data from ``snprsp_*`` and
``wb_*`` crosses over the buffers on M6, and the writeback buffer's read data crosses the forward buffer
column toward ``tx_pack`` in the same way. The macros block M1 to M4 only. Over each 64x256 macro, 46.80 um
tall, M6 offers 46.80 / 0.064 = 731 horizontal tracks. Each macro carries at most 512 bus wires, 70% of the
tracks, which leaves 219 for power straps and other nets. These paths are registered at both ends and get one
full cycle. An earlier floorplan with the tags in a 2 x 2 block put 768 wires over one macro, more than it
has tracks (finding R7 of Forecourt-HFG design review). Global routing keeps back a fifth of every other
layer for the detailed router but none of M6, because at the pin faces of the 64x256 SRAMs the pin escapes
meet these buses and need nearly every M6 track there.

Pins
----

The west edge carries 530 pins on M4, the RX lanes and ``rx_fclk`` in the upper half and the TX lanes and
``tx_fclk`` in the lower half, each forwarded clock in the middle of its lanes. Every lane pin is on one
layer so that the bits of a lane see alike pins. The east edge carries 1,182 pins on M4 and M6 in turn. The
100 pins of ``snpreq_*`` and ``cmp_*`` stand beside the tag row, and the 1,082 of ``snprsp_*`` and ``wb_*``
below it, level with the band and the buffers that their lines go to. The north edge carries 145 pins on M5,
with ``core_clk`` in the middle above the clock root. Forecourt-HFG integration notes, section Pin order,
gives the order along each edge.

Spare cells
-----------

The block carries spare cells so that a small change of function after tape-out is a metal-only ECO. Each
spare is a plain instance of a kit cell, named ``spare_c<NN>_<kind>_<n>`` by its cluster ``NN`` (01 to 28), with
every input tied low through the cluster's tie cell ``spare_c<NN>_tie`` (net ``spare_c<NN>_lo``) and every
output open. The flops' clock pins are tied too, so no clock tree reaches them, and they stand in no scan
chain. The combinational spares and the ties are ``dont_touch``, so that repair, threshold-voltage recovery
and hold repair leave them alone; the flops are not, because the clock tree builder stops on a flop that is.

Mix. A cluster holds what one typical logic fix needs, a new status bit or a changed decode term: a register
of the design's kind and about ten gates, with some to spare.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Cell
     - Count
     - Use
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a status bit or a two-bit state; the scan flop, so that an ECO can link it into a chain
   * - ``icg``
     - ``ICGx3_ASAP7_75t_L``
     - 1
     - a clock gate for new registers, the size that every clock gate gets at the tree stage
   * - ``inv``, ``buf``
     - ``INVx1``, ``BUFx2`` (LVT)
     - 2, 1
     - polarity, and a buffer on a longer ECO wire
   * - ``nand2``, ``nor2``
     - ``NAND2xp5``, ``NOR2xp33`` (LVT)
     - 2, 2
     - decode terms
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2`` (LVT)
     - 1, 1
     - a term added to or masked off a decode
   * - ``aoi21``, ``oai21``, ``aoi22``
     - ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5`` (LVT)
     - 1, 1, 1
     - set, clear and hold terms of a status bit
   * - ``xor2``, ``xnor2``
     - ``XOR2xp5``, ``XNOR2xp5`` (LVT)
     - 1, 1
     - a compare bit or a parity term
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a two-input multiplexer with a spare inverter on its select; the kit has no multiplexer cell

Threshold voltage. A metal-only ECO cannot change a spare's threshold voltage later, so it is chosen now. The
gates are LVT: the logic is synthesized in LVT and the flow moves a cell to RVT only where its path keeps
more than 25 to 30 ps of setup slack, so the paths on which a fix is most likely to add a stage are LVT, and
an RVT gate there would cost about a quarter more delay (``NAND2xp5`` at SS, 20 ps input slew, 1.44 fF:
22.0 ps LVT, 27.1 ps RVT). XOR2 and XNOR2 must be LVT in any case: their RVT views at FF add arcs that the
slow views lack, which the flow's timer drops (section Power and test). The flops are RVT, as 12,903 of the
13,794 registers of release 1.3 are, so that a new register times like its neighbours; the clock gate is
LVT ``ICGx3``, as every clock gate becomes at the tree stage; the ties are RVT, as the design's are. By
the kit's tables the 28 clusters leak 2.4 uW at SS and 0.24 uW at TT, under 1% of the block's leakage at SS
(0.310 mW in release 1.3).

Count. The 18 spares of a cluster and its tie make 19 cells. Release 1.3 has 51,423 cells without taps,
so 1% is 514 cells, or 28 clusters: 504 spares and 28 ties, 532 cells (1.0%), 63 um2 of cell area.

Placement. The clusters go where the logic is, so that the data flow of the floorplan sets them: a
k-means over the placed cells after global placement (in bins of eight rows, weighted by their cells,
seeded on a 4 x 7 grid over the core) gives 28 centres. Because the k-means favours the dense middle, each
centre is then pulled to the middle of its bins' spread along both diagonals, on a bin that lies at least
5 um inside the core and clear of every macro by 5 um, in passes that keep the set with the shortest reach.
Each centre then moves onto the nearest placed cell with that room. Each cluster stands there as a block
of three rows, about 3 um wide, before detailed placement legalizes it. Most clusters thus fall in the west
column (RX and TX lanes, CSR), in the middle band (lookup, race tracker) and in the east column (snoop and
writeback ports), and none under the tag row or the buffers.

Reach. Every placed functional cell lies within 55 um, Manhattan, of a spare flop. With 28 clusters over
the core that is close to the least that anchors with room for a cluster allow, since the macros (28% of
the core) hold no logic.
By the platform's wire figures, 55 um of M4 is 1.1 kOhm and 10.4 fF, about 6 ps of wire delay by itself; a
weak spare gate drives such a hop through the cluster's ``BUFx2``. The project check ``check-spares`` (in ``make checks``)
holds the mix, the count, the reach, the tied inputs, the open outputs and that no spare is in a scan chain
or on a clock tree.

Clocking
========

``core_clk``
------------

``core_clk`` enters in the middle of the north edge and runs on a trunk to a root buffer (BUFx24, LVT) at
the centre of the core. The trunk crosses the tag row on M5 and M6 at the least width with twice the
spacing (rule ``clock_trunk``, which ``cfg_clk``'s trunk takes too), and the port drives it alone, without a
buffer. A wider trunk would not help, because the port's driver, not the wire, limits it: the next width
that the layers' tables allow (0.12 um on M5) added 19 ps of insertion at SS in a trial on run 25's
placement. ``scripts/check_clock_trunk.py`` fails when less than 95% of either trunk's M5 and M6 wire keeps
the rule or any of it runs above M6. The root clock gates of the request path, the response path, the
buffers and the race tracker's entries, the TX data gate and its forwarding copy stand in a row beside the
root. The clock step fails when any of them stands more than 20 um from the root. The other 18 clock gates
that hang on ``core_clk`` itself (the gates of the control and status groups of several units) stand in rows
just below them. The race tracker's 66 gates hang on its root gate and stand beside their registers,
so the tree between the two levels stops while no writeback is in flight (section Entry clock). The idle
gateway then stops almost all of its tree at these gates. The tree builder grows the branches with LVT
buffers from BUFx4 to BUFx24, routed on M5 and M6. It balances each gated branch against the rest with
buffers above its gate, so the tree from the root to the gates on ``core_clk`` itself runs at idle.

Most registers sit behind two clock gates, a root gate and the gate of their own group, and so do the race
tracker's entries. The groups whose gates hang on ``core_clk`` sit behind one. The RTL's clock gate wrapper holds
the kit's RVT ICGx1, which costs about 30 ps at each gate and would take the tree over its insertion
budget, so the clock step sizes every clock gate to ICGx3 LVT before it builds the tree.

The SRAM clock pins join the register tree rather than a macro tree of their own, which would clock them
well ahead of their registers. The clock step takes each SRAM's clock gate off the tree while the register
tree is built. It then hangs the gate, through a buffer of its own, on the net of its parent's tree whose
arrival brings the SRAM clock pin closest to a goal set from the SRAM's own slacks. An SRAM input needs
50 ps of hold, and a read path starts with a clock-to-output of 218 ps, so an SRAM clocked ahead of its
registers gains on both. The goal is the arrival ahead of the registers' mean that lifts the inputs' hold
at the fast corner to 15 ps, or that evens the input and read setup slacks where that is more, as long as
the inputs keep 40 ps of setup and the read data 15 ps of hold. A gate that clocks several SRAMs drives them
through one more buffer.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget
   * - trunk from the north pin to the root buffer
     - 90 ps
   * - root buffer and root clock gate
     - 50 ps
   * - branch buffers from the root gate to the group gates
     - 120 ps
   * - group clock gate
     - 30 ps
   * - leaf nets to the clock pins
     - 30 ps
   * - reserve
     - 30 ps
   * - total
     - 350 ps

The skew target of 80 ps holds over all ``core_clk`` registers and SRAM clock pins. The root gates sit close
together, so their branches start within a few picoseconds of each other and the tree builder balances them
below.

``cfg_clk`` and the test clock muxes
------------------------------------

The ``rx_fclk`` and ``cfg_clk`` trees start at their test clock muxes. While the trees are built, the
muxes' test inputs are taken off ``core_clk``, so that each clock gets a tree of its own from its port.
``rx_fclk``'s mux stands beside its pin, which keeps the capture registers' insertion delay short, and
``cfg_clk``'s amid the registers that it clocks. ``cfg_clk`` and ``core_clk`` are timed together, so the
clock step puts buffers ahead of ``cfg_clk``'s mux until its registers' mean arrival is within 10 ps of
``core_clk``'s at the slow corner. The test inputs are then fed from a buffer at the ``core_clk`` pin, which
the trunk reaches about 26 ps before the root at FF. In ``shift`` the two trees thus start early enough to
offset the test tap, its wire to the mux at the ``rx_fclk`` pin and the mux itself. Release 1.3 fed them from
a buffer beside the root, and the RX capture registers were then clocked 45.6 ps after ``core_clk``'s mean in
``shift``. Their D inputs, which the scan cell times for hold in ``shift`` too, took 514 hold buffers.

``tx_fclk``
-----------

TX data is launched from ``tx_out`` on a gated branch, while ``tx_fclk`` must keep running. The forwarding
path is therefore a copy of that branch. Its clock gate is the same cell as the data gate, with its enable
held high, and it takes the same clock net as the data gate and stands beside it. Its leaf clocks the ungated
TX control register beside the ``tx_fclk`` pin, so that the tree builder balances it with the lane registers'
leaves. After the tree is built the clock step moves the launch cell onto that leaf. The launch cell is an
AO22 that selects the clock as an output DDR multiplexer would, and the same output buffer as the data bits
(BUFx4) follows it. A delay cell ahead of the launch cell's clock pin makes up for the lane bits leaving
their registers through an inverter after the clock-to-output, since the launch cell alone would lead them by
about 30 ps. The clock step puts a BUFx2 there. The routed ECO then times each candidate (BUFx2 to BUFx4, and
the delay cells HB1xp67 to HB4xp67) in place, one corner a session, and keeps the one that leaves the widest
worst margin over both sides of the TX window at both corners, because the balance of the two leaves moves
from layout to layout.

The copy is needed because the gated branch holds 200 to 250 ps of delay at SS that a path around it would
miss. With the same cells on both paths the delays track each other at all corners, and what remains is the
balance of two leaves and the difference between a flop's and the launch cell's clock-to-output.

.. list-table:: TX lane budget, at each corner
   :header-rows: 1
   :widths: 25 50 25

   * - Limit
     - Contribution
     - Budget
   * - spread within a lane, 50 ps
     - leaf spread across the lane's registers
     - 10 ps
   * -
     - clock-to-output spread of the 66 registers
     - 10 ps
   * -
     - output buffer and wire to the pin
     - 20 ps
   * -
     - reserve
     - 10 ps
   * - centre within 80 ps of ``tx_fclk``
     - leaf balance of the data and clock branches
     - 30 ps
   * -
     - register clock-to-output against the delayed launch cell
     - 30 ps
   * -
     - reserve
     - 20 ps

The constraints time each TX bit against ``tx_fclk`` at its pin within 105 ps either side of the edge,
which contains any 50 ps window centred within 80 ps (80 + 25). ``scripts/check_tx_window.py`` measures the
window and its centre at both corners.

``rx_fclk``
-----------

``rx_fclk`` drives its own small tree from its mux beside the pin. The arrival spread at the 264 capture
registers must be at most 25 ps within a lane and 50 ps across lanes.

RX data is timed against ``rx_fclk`` at its pin, with 740 ps maximum and 260 ps minimum input delay. Let *L*
be the capture registers' insertion delay and *d* the delay from a data pin to its register. Setup then needs
d - L + t_setup to stay within 1000 - 740 - 30 = 230 ps at the slow corner, and hold needs L - d + t_hold to
stay within 260 - 8 = 252 ps at the fast corner. The tree must therefore stay short, because its insertion
delay comes off the hold window.

Power and test
==============

The grid has M1 and M2 rails and M5 and M6 straps, with a mesh up to M9 and the supply pins on the top
layer. Signals use M1 to M7, so M8 and M9 carry only the supplies. Static IR drop must stay within 2% of the
supply on each rail, measured from the block's own supply pins. This is the block's share of the chip's drop,
because the drops of the levels add. The IR analysis uses estimated SRAM power, which makes its result an
estimate.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shapes
     - Width and pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018, 0.54
   * - M5
     - vertical straps, VDD and VSS
     - 0.24, 5.4
   * - M6
     - horizontal straps
     - 0.288, 5.4
   * - M7
     - vertical straps
     - 0.544, 10.8
   * - M8, M9
     - mesh, with the supply pins on M9
     - 1.6, 10.8

The first grid had 0.12 um M5 straps and M8 and M9 at a pitch of 21.6 um. Its drop was worst at the
in-flight table's SRAMs in the middle band, where the current of the SRAMs and the lookup logic passes a
few M5-M6 crossings of two cuts each and runs up to 10.8 um along M7. The wider M5 straps double the cuts at
each crossing and on each SRAM supply bar, and the denser M8 and M9 halve the M7 runs. M8 and M9 carry no
signals, so their density costs no routing.

.. list-table:: SRAM power for IR analysis (estimates)
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram_256x128``
     - 4
     - 4 mW
     - 16 mW
   * - ``fakeram7_64x256``
     - 3
     - 3 mW
     - 9 mW
   * - ``fakeram7_64x28``
     - 3
     - 0.6 mW
     - 1.8 mW

Synthesis maps to LVT cells, with SLVT allowed on at most 25% of cells. Once a stage has repaired setup,
the flow gives the slack that is left back as RVT cells, which leak about an eighth of their LVT twins and
are about a quarter slower. The clock tree stage swaps every data-path cell whose paths keep 30 ps of setup
slack at SS, ahead of hold repair, so that hold repair counts the slower paths. The routed ECO does the same
with a margin of 25 ps ahead of its hold buffers. A twin has the same footprint and pins, so the swap moves
no cell and no wire. A swapped cell whose output slew passes 250 ps returns to LVT. The clock tree and its
gates, the cells that the RTL places, the cells that drive output ports and the cells that drive the TX
lanes keep their cells, because the tree's insertion budget, the ports' slew limit and the TX window need
their speed. XOR2 and XNOR2 do not become RVT. The FF corner's RVT library gives each of their inputs an
unconditional non-unate arc besides the two conditional arcs that the SS library has, and its tables are the
faster of the two. The flow times both corners in one session, whose timing graph comes from the SS library,
so it drops those arcs at FF (with a warning for each) and reads up to 10 ps more hold slack there than a
session with the FF library alone, which is how sign-off times each corner. The flow's hold margin is smaller
than that, so a swapped cell could pass the flow and miss hold in sign-off. By an estimate from the cells'
LVT and RVT leakage, the swap would save about 0.026 mW at SS. Hold repair uses the RVT delay cells HB1xp67 to HB4xp67, which give about 20%
more delay than the LVT ones at FF.

At least 85% of flops sit behind clock gates. The flops that cannot are the 264 capture registers, which
must sample each cycle to find non-idle flits, the synchronizers, the reset synchronizers and the TX
control register on the ungated leaf. On ``core_clk`` 46 registers have no gate. Fourteen of them cannot
have one: the four stages of the core reset synchronizer, which must see free-running edges to release, and
the 10 synchronizer flops of the elastic buffer's write pointer and flush request, which must sample every
cycle. The other 32 hold still while the link idles and could each group take a gate of its own on
``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 25 10 35 30

   * - Group
     - Flops
     - Gate enable that would serve
     - Why the registers hold when it is low
   * - read side of the elastic buffer (``read_pointer``, ``read_gray``, ``output_valid``, ``flush_ack``,
       ``flushed``, ``discarding``, ``discard_target``)
     - 16
     - ``core_rst``, ``buffer_filled`` (the Gray read pointer differs from the synchronized Gray write
       pointer), ``output_valid``, the synchronized flush request, ``flush_ack``, ``flushed`` or ``discarding``
     - The pointer steps only on a load or a discard step, is zeroed only in the flush exchange, and every
       flag's next value is its present one.
   * - clear and error state of the control registers (``counter_clear_seen``, ``error_clear_seen``,
       ``error_flags``, ``ift_valid``)
     - 16
     - either reset, a counter or error clear pulse or its seen copy, a new error, or an in-flight table read
       starting or done
     - The seen copies follow the clear pulses, the flags change only on a new error, a clear or either reset,
       and ``ift_valid`` only on a read or ``cfg_rst``.

Release 1.3 leaves them ungated. Their clock pins take about 0.033 mW at SS (run 25), against an idle
ratio that the race tracker's root gate brings to about 14.3% at SS. Run 34 built the two gates (commit
``519de77``): the clock tree builder then grew the root's tree by one level, so ``core_clk``'s insertion
at the clock tree stage rose from 315.9 to 334.8 ps, the skew over registers and SRAMs reached 80.4 ps
against the limit of 80, and the TX lanes missed their window by 24.9 ps at global routing, which stopped
the run. The change was taken out again for the release.

With only idle flits arriving, standard-cell power including the clock tree must be at most 15% of full
load, at the typical corner (TT, 0.7 V, 25 C) and at the hot slow corner (SS, 0.63 V, 100 C). The ratio
keeps the accelerator's standby budget while the link idles, and leakage, about nine times larger at the
hot slow corner than at TT, weighs most there. The project measures the ratio at both corners on the final
netlist with the activity of the testbench's idle run and of the mix at the end of its workload run, and
reports the power of the clock gates, clock buffers, register clock pins, registers, logic, hold buffers
and port buffers apart.

What runs at idle is mostly clock. The plan to keep it under the limit has three parts. Threshold-voltage
recovery gives the slack on the data paths back as RVT cells, which cuts leakage. The gates that hang on
``core_clk`` itself stand beside the root, so the tree that runs at idle is short. The race tracker's 66
gates, which the top once hung on ``core_clk`` itself, sit behind a root gate of their own that stops while
no writeback is in flight (section Race tracker, Entry clock), which took the ratio at SS from 15.8% to
about 14.3% (run 36). What remains is the clock of the rx capture registers and the RX tree, of the 46
ungated registers on ``core_clk``, and of the 24 gates on ``core_clk`` itself (six beside the root, 18 below
it) with the tree to them. The 18 gates below the root are idle together at idle too: ten counter gates, the
in-flight table read gate and the elastic buffer's output gate in the control and RX groups, and three gates
each in the snoop and writeback interfaces, whose enables take the east ports' valids. Release 1.3 puts no
parent over them. Each parent is an RTL change that needs its own review, each of these gates takes about
0.5 uW at SS at idle (run 25's idle activity), and run 34 showed that the tree builder answers a change of
the gates on the root's net with a tree of another depth.

All flops but the first two of each reset synchronizer are mux-D scan flops. Sixteen chains are balanced in
length, each stays within one clock tree, and none ends on a synchronizer's first stage. The chains are
stitched by location after global placement and linked again once the clock tree stands, leaf by leaf, so
that a flop's scan input mostly comes from a flop of the same leaf net and needs no hold buffer. The flops
of one leaf then stand together in a chain, and a synchronizer's second stage follows its first stage.
Clock gates take
``scan_en`` on their test enable. ``scan_in`` enters through
an AND with ``test_mode`` and ``scan_out`` leaves through one, so the scan ports carry no timed path in
``func``. ``scan_out`` is tied low in the RTL until the flow stitches the chains.

Targets
=======

"Sign-off" below means the installed sign-off command, configured in ``signoff/hfg.toml`` with the locked
limits. The project's own checks are the scripts named, in ``scripts/``.

.. list-table::
   :header-rows: 1
   :widths: 32 28 40

   * - Target
     - Value
     - Measured by
   * - forwards per core cycle
     - at least 1.0
     - testbench workload run, figure read by sign-off (goals)
   * - 64-byte responses per core cycle
     - at least 0.5
     - testbench workload run, figure read by sign-off (goals)
   * - RX pins to snoop request
     - at most 10 core cycles
     - testbench workload run, figure read by sign-off (goals)
   * - ``core_clk``, ``cfg_clk``, ``rx_fclk`` periods
     - 941, 1882, 1000 ps
     - sign-off (sdc, slack), both modes, slow and fast corners
   * - uncertainty
     - setup 3% of period, hold 8 ps
     - sign-off (sdc)
   * - scan shift
     - 100 MHz, all domains on ``core_clk``
     - sign-off (slack in ``shift``), and ``check_scan_shift.py``, which shifts through each chain
   * - RX input window
     - 260 ps either side of ``rx_fclk`` at its pin
     - sign-off (port budgets against the pin)
   * - ``rx_fclk`` arrival spread
     - 25 ps within a lane, 50 ps across lanes
     - ``check_rx_spread.py``
   * - TX lane window
     - 50 ps, centred within 80 ps of ``tx_fclk`` at its pin, SS and FF
     - ``check_tx_window.py``, and sign-off checks the 105 ps bound
   * - east input and output delay
     - 425 ps
     - sign-off (port budgets)
   * - AXI4-Lite input and output delay
     - 750 ps
     - sign-off (port budgets)
   * - ``core_clk`` skew and insertion delay
     - 80 ps, 350 ps
     - ``check_clock_tree.py``
   * - idle power
     - at most 15% of full load, clock tree included, at TT and at SS (0.63 V, 100 C)
     - ``check_idle_power.py``
   * - clock-gated flops
     - at least 85%
     - ``check_clock_gating.py``
   * - SLVT share
     - at most 25% of cells
     - ``check_slvt.py``
   * - utilization and outline
     - 53%, about 1.4 times taller than wide
     - ``check_outline.py``
   * - pin sides, keep-outs, macro orientation, chains, routing layers
     - as in `Floorplan`_ and `Power and test`_
     - ``check_floorplan.py``, in CI on the placed design
   * - signal layers
     - M1 to M7
     - sign-off (routing)
   * - static IR drop
     - at most 2% per rail, SRAM power estimated
     - sign-off (ir)
   * - size
     - about 50,000 cells and ten SRAMs
     - sign-off (size)
   * - no unknown control output after reset
     - four-state simulation
     - ``check_reset_x.py``, on the RTL and on the synthesized netlist
   * - timing, electrical rules, DRC, LVS, equivalence, crossings
     - as the sign-off command judges them
     - sign-off

The block is flat, so flat timing across a hierarchy does not apply. The results are in the README's table
and in ``runs/``.

Verification
============

The reference model in ``tb/`` predicts, from this specification, the messages on TX, the transfers on the
east channels and the register values. The self-checking testbench compares the block against it and is
written by someone other than the RTL's author. You choose a run with the plusarg ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - Isolated read hits for the latency, a read-hit stream and a miss stream over random banks for the two
       throughput figures, then a mix that gives the activity for power
   * - idle
     - Idle flits only, with no transfer on TX or the east channels, the activity for the idle-power ratio
   * - races
     - Drop-flagged answers waiting for writebacks without credits, absent answers waiting for their
       writebacks, writeback bursts racing forwards of the same lines, an acknowledged entry against a later
       forward, a grant report held back while its line is snooped, an eviction before the replacing grant
       with the tracker full, a forward behind a grant of another set (latency, ``FIGURE
       grant_ahead_rx_to_snoop_cycles``) and of the same set (held until the report transfers), a random
       mix with frequent evictions, and, last, a tracker filled with unsent writebacks that the host lets
       out one credit at a time, with the waiting forwards sent after each (a drop-flagged answer must not
       leave before its own writeback; release 1.4, for mutant 110)
   * - stalls
     - Full in-flight table and RX queue with answers held and then given out of order, answers given one at
       a time from the highest entry down, parked absent answers meeting grants of one bank at L0,
       ``snpreq_ready`` and ``cmp_ready`` held low and at random, a full tracker with snoop back-pressure,
       and, last, read hits to 48 Shared lines that keep about a dozen data responses waiting while the
       device evicts 160 Exclusive lines back to back and home sends a RdOwn of every fourth accepted
       writeback. Writeback headers and data responses must alternate, TX may send an idle or rule-7 flit
       while a response waits only in the one cycle of a forward buffer write, and each drop-flagged
       response must start within 391 cycles of its writeback, which is 7 cycles from an answer to the
       launch of its first flit and 6 flits for each of the 64 in-flight entries (release 1.4 fails)
   * - banks
     - Snooped invalidates over random sets that visit the four banks in turn and in one bank, messages of
       one line and of one set back to back, a grant and then a forward of its line 0 to 4 messages apart, a
       miss stream in one bank, and a miss stream whose host uses each returned credit 5 cycles late
       (``FIGURE host_delay_fwd_per_cycle``)
   * - csr
     - Register map, strobes, channel order, unmapped addresses, ``CREDIT_BATCH``, ERROR clearing, counters
       against the testbench's own counts, the in-flight table read back, a read and a write at once
   * - errors
     - Each protocol error, then traffic
   * - rx_reset
     - ``rx_rst_n`` alone in mid-traffic, twice, with a forward at the first capturing edge after it ends,
       then ``rx_rst_n`` released inside a core reset with flits at each edge up to the sixth after the core's
       release
   * - core_reset
     - ``core_rst_n`` alone in mid-traffic with snoops outstanding and stale answers, a forward before the
       host's credit initialization, recovery and the flush marker, and, last, WbAcks that home sent before
       a core reset and delivers after it, after the same lines were written back again into the same
       entries, in two rounds: ahead of the host's credit initialization and during the tag sweep; the
       late WbAcks must free nothing (release 1.4, design review finding R26). Then five resets that fall a
       cycle after present RdOwn or Inv answers for modified lines. Home re-issues the lost forwards in
       recovery with the device's flush held, in recovery with its marker held, after the marker, and after
       the flush writebacks are acknowledged, and each requester must get the modified line and never
       memory's older copy. In the fifth reset the data responses have left TX, and home must drop the
       device's stale copies (rules D9 and H6). Two more such resets re-issue the forwards after 64 snoops
       of the new epoch have taken every in-flight entry with the flush held, and once the flush
       writebacks wait at home, which must serve the requests from memory after acknowledging them (rule
       H7, finding R43). Last, an upgrade granted after a present RdOwn answer of its Shared line, then a
       core reset, after which home memory must hold the data written after the grant (finding R39), and a
       snoop from before a core reset answered only after the device was granted its line again, after
       which a RdOwn must return the device's new data (rule D11, finding R42)
   * - core_reset_stopped
     - ``core_rst_n`` with ``rx_fclk`` stopped, so that no stale flit may be replayed
   * - cfg_reset
     - ``cfg_rst_n`` alone in mid-traffic, with an AXI4-Lite read held from inside the reset into the first
       cycle after it
   * - mix
     - A long random run with back-pressure on every channel and ``CREDIT_BATCH`` changing

One mutant of the sign-off draw survives every run and is proved unobservable instead: mutant 6 of the
draw ``all``, the hold term ``entry_parked && !read_here`` of in-flight entry 51 stuck at 0. Each entry's
flags sit behind a clock gate that opens only on the entry's own events, and while an absent answer is
parked the only such event is the table read that takes it, which clears the flag with or without the term.
``tb/formal/hfg_fwd_table_parked.sby`` proves this by k-induction on the in-flight table alone, under the
rules of its neighbours from sections Lookup pipeline and TX budget and throughput, which are assumed there
and checked only by the bench. Its cover task reaches a parked answer that is read, and a task with
``scan_en`` free must fail, since the term matters only while scan forces the gates open. ``make checks``
runs all three (check ``check-parked-proof``).

The protocol was model-checked in Murphi before the lookup and tracker RTL was written. ``make model`` runs
the checks outside CI, and ``make -C model faults`` runs the variants, each of which drops one rule and must
fail.

.. list-table:: Murphi models
   :header-rows: 1
   :widths: 18 24 58

   * - Model
     - Checks
     - Content
   * - message model (``model/hfg_messages.m``)
     - ``messages``, ``messages_two_ways``, ``messages_refill_rule``, ``messages_hold_per_set``
     - Home, the gateway's tags, tracker and in-flight table, and a device cache with its writeback and snoop
       channels, on two lines of one set of one or two ways. A message that a state does not expect is an
       error.
   * - pipeline model (``model/hfg_pipeline.m``)
     - ``pipeline``, ``pipeline_rows``, ``pipeline_ways``, ``pipeline_completion_slot``
     - The four-stage pipeline (L0 to L3) cycle by cycle, with the tracker, the update buffers, the fold,
       the bypass from L3 and the reservations, on two banks of one row, one bank of two rows, or one row
       of two ways

Both models check ownership, data, order and deadlock, and each counterexample becomes a testbench case.
They were cut down to run within five minutes each and leave out the following. The message model takes L0
as one step and has no epoch bit, no elastic buffer or RX reset, no credit initialization and no flit
packing. It resets the core only while nothing is in flight, so the transactions that a core reset loses are
not modelled, and it treats Inv as RdOwn. In the pipeline model no run has more lines in a set than ways,
so it has no full set, and it has no recovery mode and no throughput check. It shows deadlock only as a state in which no rule can fire.

The pipeline model follows the four stages as built. L0 passes only its first candidate and registers where
the newest copy of the row will be in L1, counting the row that L3 adds to the update buffer in that cycle.
L1 takes that copy and folds in the change that a message of the same set makes in L2, and a message whose
results were folded builds its new row in L2 on the row in L3. A row of a set that is already buffered
merges into its slot. Each of these rules, and the arbiter's wait on its first candidate, has a variant
that drops it and fails. The model leaves out the in-flight table, sends a completion at its decision and
sees slot reservations at once. To stay within five minutes, the runs of one bank have one in-flight entry,
so only the run of two banks lets forwards pass L0 in consecutive cycles. The case of variant
``lower_candidate_passes``, an absent answer waiting for a completion slot with a grant behind it, cannot
be built from the ports, because TX never stops and the 16 completion slots do not fill (at most 7 were
in use in any testbench run). The stalls run comes nearest, with parked absent answers meeting grants.

The message model holds one set, so rule G1 per set, as built, holds a snoop behind every earlier grant
report there. ``messages_hold_per_set`` checks that rule, and the other message checks hold a snoop only
behind a report of its own line.

The models found three faults in the device and home rules as first written. Rule D2 let the device answer
absent, after a wait, for any evicted line still queued inside it, and such waiting answers could fill the
in-flight table and deadlock the gateway, so a line now counts as evicted only once its writeback is
presented. The device could not keep the snoop clause of rule D4 alone, because it cannot tell a snoop of a
line that it has just been granted from an older snoop of the same line, so the gateway keeps rule G1 instead.
Rule H2 was not enough when the device's request to refill a line reached home before the line's writeback.
Rule D7 was added for that case, and rule H5 states the home rule that the model found sufficient on its own
as well. Forecourt-HFG design review lists the three as R20 to R22.
