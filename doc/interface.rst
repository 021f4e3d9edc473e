=======================
Forecourt-HFG interface
=======================

The gateway meets the link controller on the west edge, the device on the east edge and the accelerator's
control bus, clocks and test on the north edge. This document specifies what you see at those ports and in
the registers, in enough detail to verify the block from it. The message and flit formats are in
Forecourt-HFG specification, section Message and flit formats. Port timing is in Forecourt-HFG integration
notes, section Port timing.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 1.0625 GHz
   * - ``cfg_clk``
     - 1
     - in
     -
     - Register clock, 531.25 MHz, synchronous 1:2 with ``core_clk``
   * - ``rx_fclk``
     - 1
     - in
     -
     - RX forwarded clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``tx_fclk``
     - 1
     - out
     -
     - ``core_clk`` forwarded with the TX lanes
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - Register reset, active low
   * - ``rx_rst_n``
     - 1
     - in
     - async
     - RX reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan test. Selects ``core_clk`` for all domains and holds the synchronized resets inactive.
   * - ``scan_en``
     - 1
     - in
     - ``core_clk``
     - 1 to shift the scan chains
   * - ``scan_in``
     - 16
     - in
     - ``core_clk``
     - Scan chain inputs, used only with ``test_mode`` high
   * - ``scan_out``
     - 16
     - out
     - ``core_clk``
     - Scan chain outputs, low unless ``test_mode`` is high
   * - ``rx_lane0_data`` to ``rx_lane3_data``
     - 64 each
     - in
     - ``rx_fclk``
     - RX slot data, lane *i* is slot *i*
   * - ``rx_lane0_ctl`` to ``rx_lane3_ctl``
     - 2 each
     - in
     - ``rx_fclk``
     - RX slot kind
   * - ``tx_lane0_data`` to ``tx_lane3_data``
     - 64 each
     - out
     - ``tx_fclk``
     - TX flit data, lane *k* is bits 64k+63 to 64k
   * - ``tx_lane0_ctl`` to ``tx_lane3_ctl``
     - 2 each
     - out
     - ``tx_fclk``
     - TX flit kind (lane 0) and header P (lanes 1 to 3)
   * - ``snpreq_valid``
     - 1
     - out
     - ``core_clk``
     - Snoop request valid
   * - ``snpreq_ready``
     - 1
     - in
     - ``core_clk``
     - The device takes the snoop request
   * - ``snpreq_data``
     - 64
     - out
     - ``core_clk``
     - Opcode, snoop ID and line address
   * - ``snprsp_valid``
     - 1
     - in
     - ``core_clk``
     - Snoop answer valid
   * - ``snprsp_ready``
     - 1
     - out
     - ``core_clk``
     - The gateway takes the snoop answer
   * - ``snprsp_id``
     - 7
     - in
     - ``core_clk``
     - Snoop ID of the answered request, bit 6 the epoch
   * - ``snprsp_present``
     - 1
     - in
     - ``core_clk``
     - 1 when the device had the line and sends it
   * - ``snprsp_line``
     - 512
     - in
     - ``core_clk``
     - The line, when ``snprsp_present`` is 1
   * - ``wb_valid``
     - 1
     - in
     - ``core_clk``
     - Writeback valid
   * - ``wb_ready``
     - 1
     - out
     - ``core_clk``
     - The gateway takes the writeback
   * - ``wb_addr``
     - 46
     - in
     - ``core_clk``
     - Byte address of the line, bit 0 marks a flush marker
   * - ``wb_line``
     - 512
     - in
     - ``core_clk``
     - The written-back line
   * - ``cmp_valid``
     - 1
     - out
     - ``core_clk``
     - Report to the device valid
   * - ``cmp_ready``
     - 1
     - in
     - ``core_clk``
     - The device takes the report
   * - ``cmp_data``
     - 32
     - out
     - ``core_clk``
     - Report type and fields
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - AXI4-Lite write address handshake
   * - ``axi_awaddr``
     - 12
     - in
     - ``cfg_clk``
     - Write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - Write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - 32, 4
     - in
     - ``cfg_clk``
     - Write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
     - ``cfg_clk``
     - Write response handshake
   * - ``axi_bresp``
     - 2
     - out
     - ``cfg_clk``
     - Write response, OKAY (00) or SLVERR (10)
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - Read address handshake
   * - ``axi_araddr``
     - 12
     - in
     - ``cfg_clk``
     - Read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
     - ``cfg_clk``
     - Read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - 32, 2
     - out
     - ``cfg_clk``
     - Read data and response, OKAY (00) or SLVERR (10)

Link lanes
==========

The RX lanes deliver one flit per ``rx_fclk`` cycle and have no back-pressure. The host sends forwards and
grants only against the gateway's queue credits, and the gateway sends writebacks to home only against the
host's writeback credits. TX sends one flit per ``core_clk`` cycle, an idle flit when it has nothing else.
Forecourt-HFG specification, sections RX flits, TX flits and TX budget and throughput, give the formats,
the credit rules and the credit-return policy.

Device channels
===============

The four east channels use valid and ready on ``core_clk``.

1. A transfer happens at a rising edge of ``core_clk`` at which valid and ready are both high.
2. A sender that raises valid keeps it high, with its payload unchanged, until the transfer.
3. A sender raises valid without waiting for ready. A receiver may raise ready without valid.
4. ``snprsp_ready``, ``wb_ready``, ``snpreq_valid`` and ``cmp_valid`` are flop outputs of the gateway.
5. ``snprsp_ready`` is low during a core reset and the sweep after it, in the cycle after each answer with
   ``snprsp_present`` high, and for as long as that answer's line waits for the staging register of the
   forward buffer. It never waits for another channel, for TX or for credits. Answers with the line are
   therefore taken at most every second cycle, and absent answers in every cycle.
6. ``wb_ready`` is high only with a free tracker entry, a free staging register and the core out of reset
   and the sweep. It is low for at least one cycle after every transfer, so writebacks and flush markers are
   taken at most every second cycle.
7. ``snpreq_valid`` also waits as rule G1 below requires.
8. No ready or valid output of the gateway is high while the logic behind it is in reset.

The in-flight entry in a snoop ID is any free entry, and entries are not taken lowest first. A testbench
must therefore not predict snoop IDs, and matches each answer to its snoop by the ID that the snoop carried.
The epoch bit of the ID flips at the first ``core_clk`` edge after each core reset ends. Its value after
power-up is not defined.

Forecourt-HFG specification, section Device channel formats, gives the payloads of ``snpreq_data``,
``snprsp_*``, ``wb_addr`` and ``cmp_data``.

Device and home rules
=====================

The protocol is free of deadlock and keeps ownership and data only when the device, home and the gateway
keep these rules. The testbench's device and host models keep the device and home rules.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - The device
   * - D1
     - can hold all 64 possible outstanding snoops and answers each exactly once, in any order. An answer that
       waits, such as an absent answer waiting for its writeback to be accepted, never delays another answer or
       ``snpreq_ready``.
   * - D2
     - counts a line as evicted from the cycle in which its writeback is first presented on ``wb_*`` (with
       ``wb_valid`` high). It answers present for a line whose writeback is still queued inside it, and then
       cancels that writeback after RdOwn or Inv and keeps it after RdShared. For a line whose writeback has
       been presented it answers absent, and only once that writeback has been accepted. At most one absent
       answer therefore waits at a time.
   * - D3
     - has an eviction writeback accepted on ``wb_*`` before it sends the ownership request that replaces the
       line.
   * - D4
     - neither uses nor evicts a granted line before the grant-installed report for it on ``cmp_*``.
   * - D5
     - after each reset-done report, writes back each line that it held from before the reset and then sends
       one flush marker, at once if it has nothing to write back.
   * - D6
     - takes every report on ``cmp_*`` without waiting for another interface. ``cmp_ready`` never waits for a
       snoop, a writeback or a request of the device.
   * - D7
     - requests a line that it has written back again only after that writeback's writeback-done report.
   * - D8
     - keeps the data of each written-back line until its writeback-done report. After a reset-done report it
       writes back again every line whose writeback was accepted before ``core_rst_n`` rose and whose
       writeback-done report had not arrived, as part of the flush of D5 and before the marker.
   * - D9
     - keeps the data of each line that it gives up from Exclusive in a present answer to a RdOwn or Inv,
       without using it. A Shared line needs no keeping, because home's memory holds its data. The line
       stays kept until a later snoop of the same epoch arrives with the same in-flight entry and no
       reset-done report came between (G2), until a grant-installed report of the line arrives, or until a
       writeback of the kept data is accepted, after which D8 covers it. After a reset-done report it writes
       back every line that it still keeps, as part of the flush of D5 and before the marker. It requests a
       kept line again only after writing it back, and D7 then applies. With 64 in-flight entries at most 64
       lines of one epoch are kept, and those of the previous epoch until their writebacks are accepted.
   * - D10
     - counts a line that D8 or D9 makes it write back after a reset-done report as a writeback queued inside
       it under D2, until that writeback is presented. A snoop of such a line is answered present with the
       kept data, and after a RdOwn or Inv the writeback is cancelled and the line is kept again under D9.
   * - D11
     - answers absent every snoop that it received before a reset-done report and whose answer it presents
       on ``snprsp_*`` after that report, and changes no line for such a snoop. The gateway discards these
       answers by their epoch.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - The gateway
   * - G1
     - presents a snoop on ``snpreq_*`` only after every grant-installed report of the same set made before
       it has been transferred on ``cmp_*``. The set of a line is its address bits [9:0]. A report is made
       before a snoop when its grant was ahead of the snoop's forward in RX order. If the last such report transfers at edge E, ``snpreq_valid`` rises at edge E+1
       at the earliest, so the snoop transfers at E+2 at the earliest. Grant-refused, reset-done and
       writeback-done reports do not hold snoops. A waiting snoop holds the output register with
       ``snpreq_valid`` low, and snoops keep the order of their forwards, so the snoops behind it wait too.
       Reports of other sets never hold a snoop.
   * - G2
     - puts an in-flight entry into a new snoop only after every flit of the data response of its previous
       snoop has left the TX pins.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Home
   * - H1
     - acknowledges a writeback only after it has received the completion of every forward of that line that
       it sent before the writeback arrived.
   * - H2
     - acknowledges a writeback before it grants that line again.
   * - H3
     - sends forwards and grants only against queue credits.
   * - H4
     - forgets all old credits after the gateway's credit initialization and answers with its own.
   * - H5
     - serializes each line. It sends no forward of a line while another forward of that line is open, and
       none after the line's writeback has reached home until home has acknowledged it. It grants a line that
       its directory shows as the device's only as an upgrade of a Shared copy that the device still holds,
       and grants no line while a forward of that line is open.
   * - H6
     - takes the data of a writeback only when its directory shows the line as the device's, Exclusive or
       Shared, at the acknowledgment. Otherwise it acknowledges the writeback and drops the data, for example
       a copy kept under D9 after home already received the line.
   * - H7
     - counts every forward that it sent before the gateway's credit initialization and has not seen
       completed as lost, and as completed for H1 and H5. It retires the writebacks that it has received and
       not acknowledged without an acknowledgment, either dropping them or taking their data under H6,
       because the device writes them back again by D8. It re-issues a lost grant before any lost forward of
       the same line, and a lost forward only after acknowledging any writeback of the line that reaches it
       first, and serves the request from its own copy when that writeback has made the line home's.

A core reset loses every transaction in flight at the gateway: forwards, grants, snoop answers and
writebacks that home has not acknowledged. Home re-issues the forwards and grants that it lost as part of
the link's own recovery, outside this block. The device recovers its writebacks by D8 and the lines of its
present RdOwn and Inv answers by D9. A re-issued forward of such a line then finds the line in the device
(D10) or in the race tracker and returns it, or the writeback reaches home first and home serves the
request from memory (H7).

Note that the epoch in the snoop ID is one bit. An answer to a snoop sent two core resets earlier would carry
the current epoch again, so the device must answer every snoop of one epoch before the second core reset
after it ends.

Resets
======

Each reset can be asserted alone, at any time. The counts below are rising edges of the reset's clock
after the reset pin changes. A pin that changes within the setup window of the reset synchronizer can add
one edge. A reset must stay asserted for at least 8 cycles of its clock with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset
     - Assertion
     - While in reset
     - Release
   * - ``rx_rst_n``
     - Flits presented before the pin falls are delivered. Flits at the first three ``rx_fclk`` edges after
       it may be delivered or ignored, each whole and in order. Later ones are ignored.
     - RX flits are ignored, and any message in them is lost with its credit. STATUS bit 3 reads 1. TX, the
       east channels and AXI4-Lite are unaffected.
     - Flits at the first four edges after the pin rises are ignored, one at the fifth may be either, and
       flits from the sixth edge are accepted, once the drain has ended.
   * - ``core_rst_n``
     - Transfers at the first three ``core_clk`` edges after the pin falls may complete and are lost with
       the other transactions in flight.
     - ``snprsp_ready``, ``wb_ready``, ``snpreq_valid`` and ``cmp_valid`` are low, TX sends idle flits and
       RX flits are discarded. AXI4-Lite answers, and STATUS reads 0x0000_0002, or 0x0000_000A while the RX
       drain waits. A flit captured just before ``rx_fclk`` stops is taken when the clock runs again, and in
       the sweep its forwards and grants count as protocol errors (bit 4).
     - The sweep starts at the fifth edge after the pin rises. The sequence below follows.
   * - ``cfg_rst_n``
     - A transaction in progress at the third ``cfg_clk`` edge after the pin falls is dropped without a
       response. A response that transfers at the third edge completes its transaction, and CONFIG holds its
       reset value from that edge. Of a write whose address or data alone was accepted, the slave forgets
       that half, and the master must offer it again.
     - All AXI4-Lite ready and valid outputs are low. The core runs on with CONFIG at its reset value.
     - The AXI4-Lite outputs stay low up to the fifth edge after the pin rises. An access offered earlier
       waits, with valid held, and then completes normally.

``rx_rst_n`` drains the elastic buffer through a handshake with the core side. Keep it asserted for at least
32 ``rx_fclk`` cycles with ``core_clk`` running, so that the drain ends before release. If it is released
earlier, flits stay ignored until the drain ends and STATUS bit 3 clears. The drain cannot end while
``core_rst_n`` is asserted, so after a release of ``rx_rst_n`` during a core reset no flit is accepted until
the core reset ends. Counted in ``rx_fclk`` edges after ``core_rst_n`` rises, flits at the first five edges
are then ignored, those at the sixth to eighth may be accepted or ignored, each whole and in order, and
flits from the ninth edge on are accepted. STATUS bit 3 clears by the thirteenth ``core_clk`` edge.

After ``core_rst_n`` the gateway goes through these steps.

1. The 256-cycle sweep clears the tags. The ports stay as in reset, except RX. Forwards, grants and
   reserved messages that arrive during the sweep are dropped, counted as protocol errors (bit 4) and not
   credited back, and WbAck and credit returns are ignored, as in step 3.
2. Within 300 ``core_clk`` cycles of the pin rising, the reset-done report is offered on ``cmp_*`` and a
   credit initialization leaves on TX. ``snprsp_ready`` and ``wb_ready`` follow their normal rules from the
   cycle before that offer, and a writeback taken then is number 0.
3. From then until the host's credit initialization arrives on RX, TX sends nothing but idle flits, and
   the gateway accepts writebacks but does not send them. RX forwards and grants are dropped, counted as protocol
   errors and not credited back. WbAck and credit returns are ignored, and so is a host credit initialization
   that arrives before the gateway has sent its own.
4. The gateway stays in recovery (STATUS bit 1) until a flush marker is accepted on ``wb_*``. Meanwhile a
   forward that misses the tags snoops the device instead of completing without data.

A core reset also flips the epoch, restarts the writeback numbers at 0, and clears ERROR and the counters.
Snoop answers that carry the other epoch are accepted and discarded without being counted.

Protocol errors
===============

A protocol error sets its bit in ERROR and increments PROTOCOL_ERRORS, which counts every error even when
several occur in one cycle. The message is dropped.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Condition
     - ERROR bit
     - Outcome
   * - reserved opcode in a forward, reserved type in a home response, after the host's credit
       initialization
     - 0
     - Dropped, queue credit returned
   * - reserved type in a credit message, at any time
     - 0
     - Dropped
   * - grant to a set whose four ways are valid
     - 1
     - Grant-refused report on ``cmp_*``, tags unchanged, queue credit returned
   * - WbAck naming a tracker entry that is not valid or already acknowledged, or repeating the ID of an
       earlier WbAck in the same flit
     - 2
     - Dropped. A repeated ID acknowledges its entry once.
   * - snoop answer naming an in-flight entry with no snoop outstanding in the current epoch
     - 3
     - Accepted and dropped
   * - forward, grant or reserved message of kind 01 or 10 after a core reset and before the host's credit
       initialization
     - 4
     - Dropped, queue credit not returned

Registers
=========

The registers are on ``cfg_clk``, at 12-bit byte addresses, 32 bits wide. Address bits 1:0 are ignored.
The slave takes one write and one read at a time, and the write address and write data may come in either
order. A write takes effect once both have been accepted, and its response follows. Each mapped address
answers OKAY, and writes to read-only bits are ignored. An unmapped address answers SLVERR, a read then
returns 0 and a write is ignored. The write strobes select the bytes written.

.. list-table::
   :header-rows: 1
   :widths: 8 17 15 14 46

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4846_4701
     - Block identity
   * - 0x004
     - STATUS
     - RO
     - live
     - [0] ready, the sweep has ended. [1] recovery. [2] host credit initialization received.
       [3] RX in reset. [13:8] tracker entries in use. [22:16] in-flight entries in use.
   * - 0x008
     - ERROR
     - RW1C
     - 0
     - [0] reserved RX message. [1] grant to a full set. [2] bad WbAck. [3] bad snoop answer.
       [4] RX message before the host's credit initialization.
   * - 0x00C
     - CONFIG
     - RW
     - 0x0000_0002
     - [3:0] CREDIT_BATCH, the pending queue credits that send a credit return. 0 acts as 1.
   * - 0x010
     - FORWARDS
     - RO, write clears
     - 0
     - Forwards that passed L0
   * - 0x014
     - SNOOPS
     - RO, write clears
     - 0
     - Snoop requests transferred on ``snpreq_*``
   * - 0x018
     - TRACKER_HITS
     - RO, write clears
     - 0
     - Forwards and absent answers that matched the tracker
   * - 0x01C
     - WRITEBACKS
     - RO, write clears
     - 0
     - Writebacks accepted on ``wb_*``, flush markers not counted
   * - 0x020
     - PROTOCOL_ERRORS
     - RO, write clears
     - 0
     - Protocol errors, each one counted
   * - 0x040
     - IFT_INDEX
     - RW
     - 0
     - [5:0] in-flight entry to read. A write that sets byte 0 starts a read of the table.
   * - 0x044
     - IFT_DATA0
     - RO
     - 0
     - [27:0] word 0 of the entry. [31] valid, the read is done.
   * - 0x048
     - IFT_DATA1
     - RO
     - 0
     - [27:0] word 1
   * - 0x04C
     - IFT_DATA2
     - RO
     - 0
     - [27:0] word 2

Bits not listed read 0. STATUS shows the core's state. It reads 0x0000_0002 from a core reset until the
sweep ends, when bit 0 sets. The counts in STATUS[13:8] and STATUS[22:16] follow each allocation and release
one core cycle late. A writeback accepted at a ``core_clk`` edge, for example, is counted from the next
edge.

The counters are 32 bits wide and wrap. They and ERROR live on ``core_clk`` and are read at a ``cfg_clk``
edge. ``core_rst_n`` and ``cfg_rst_n`` both clear them, and ``cfg_rst_n`` also clears CONFIG and IFT_INDEX.
A write to a counter with any strobe bit set clears the whole counter.

A read counts all events before the edge that accepts its address and none after the edge that returns its
data. A clear, of a counter or of ERROR bits, removes all events before the edge at which the later of the
write address and write data is accepted, and none after the edge that returns its response. Events between
those edges may fall either way.

In-flight table
---------------

A write to IFT_INDEX that sets byte 0 clears IFT_DATA0 bit 31 and starts a read of the entry. Other writes
change nothing. The read waits for a cycle in
which the pipeline does not use the table, so under a stream that writes it every cycle it can wait for the
length of the stream. When the read is done, IFT_DATA0 to IFT_DATA2 hold the entry and bit 31 of IFT_DATA0
reads 1. An entry that has not been written since power-up reads an undefined value. A read that is still
pending at a core reset is dropped, and bit 31 stays 0. A read still pending at ``cfg_rst_n`` completes
after it, for the entry that IFT_INDEX names then.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Entry bits
     - Field
     - Register bits
   * - 39:0
     - line address
     - IFT_DATA0[27:0] (bits 27:0), IFT_DATA1[11:0] (bits 39:28)
   * - 49:40
     - host tag
     - IFT_DATA1[21:12]
   * - 61:50
     - requester ID
     - IFT_DATA1[27:22] (bits 5:0), IFT_DATA2[5:0] (bits 11:6)
   * - 63:62
     - opcode
     - IFT_DATA2[7:6]
   * - 64
     - epoch
     - IFT_DATA2[8]
   * - 83:65
     - 0
     - IFT_DATA2[27:9]

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one line or one resource, or states that the
order is free. "L0 cycle" is the cycle in which a message is compared with the tracker. Forecourt-HFG
specification, section Lookup pipeline, gives the decisions that these outcomes follow from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - forward and writeback of one line, writeback accepted first
     - A forward whose L0 cycle starts at or after the edge that accepts the writeback matches the tracker. It
       is answered from the writeback buffer with the drop-stale flag, after that writeback's three flits
       have left on TX, and no snoop is sent.
   * - forward and writeback of one line, forward first
     - A forward whose L0 cycle ends at or before that edge finds the tag and snoops the device. The device
       answers present while the writeback is still queued inside it, or absent once the writeback it has
       presented has been accepted (D2). An absent answer matches the tracker and is answered as above.
   * - forward of a line whose writeback home has acknowledged
     - The acknowledged entry does not match. By H1 and H2 the forward belongs to a later grant of the line,
       and the tags decide.
   * - absent answer with no matching tracker entry
     - Completion without data
   * - two forwards of one line
     - They keep RX order. The second sees the first one's state change, so after a RdOwn or Inv it misses.
   * - grant and forward of one line
     - They keep RX order. A snoop that the forward sends waits on ``snpreq_*`` until the edge after the
       grant-installed report has been transferred on ``cmp_*`` (G1). A grant of another line of the same
       set that was ahead of the forward holds the snoop in the same way. A grant of another set does not.
   * - grant while ``cmp_ready`` is low
     - A grant takes a grant report slot at L0. Once fewer than two slots are free, the grant waits at the
       head of the RX queue until a report transfers, and the forwards and grants behind it wait too, in RX order.
   * - grant into a full set
     - An accepted writeback passes L0 before any grant, so a writeback of the set accepted before the
       grant's L0 cycle frees its way first. A grant that still finds four valid ways is refused with a
       protocol error (bit 1).
   * - acknowledgment against queued forwards and grants
     - A WbAck acts at decode, ahead of all forwards and grants queued before it, and the entry stops
       matching from the next L0 cycle. Its writeback-done report leaves on ``cmp_*`` in report order, and
       the acknowledgment does not wait for ``cmp_ready``.
   * - absent answer and an RX message at L0
     - The order between the absent answer's completion on TX and the message's outcome (a report on
       ``cmp_*`` or an answer on TX) is free.
   * - snoop answers out of order
     - Answers are accepted in any order and matched by ``snprsp_id``. Their order on TX is free, and home
       matches them by host tag.
   * - snoop answer with the other epoch
     - Accepted and discarded, not counted
   * - present answers back to back
     - ``snprsp_ready`` falls for the cycle after each present answer and while its line waits for the
       forward buffer's staging register, so present answers are taken at most every second cycle. The
       buffer's writes go ahead of its reads for TX. Snoop requests are unaffected.
   * - writebacks back to back
     - ``wb_ready`` falls for at least one cycle after every transfer, and stays low while the staging
       register waits for L0 or for the writeback buffer, or the tracker is full. Writebacks are taken at
       most every second cycle.
   * - drop-flagged response against writeback credits
     - The response waits until its writeback has been sent, which waits for a writeback credit. Other
       traffic on TX goes on.
   * - lookup and update in one tag bank
     - The lookup has the bank and the update waits in the bank's buffer. Each message sees the updates of
       the messages ahead of it. A stream that changes a different row of one bank with every message passes
       L0 every second cycle. A stream spread over four banks, or one that changes no rows, passes every
       cycle.
   * - queue credit returns
     - Each credit freed at L0 or by a dropped reserved message is returned once, either in P[5] of a data
       response or in a credit-return message. Their order against other TX traffic is free.
   * - writeback credit added and taken in one cycle
     - Both count.
   * - CONFIG write against pending credits
     - The new CREDIT_BATCH applies from the next cycle. Pending credits that already reach it are sent.
   * - flush marker against forwards in recovery
     - A forward whose L0 cycle starts at or after the edge that accepts the marker is handled outside
       recovery. A flush marker outside recovery has no effect.
   * - report order on ``cmp_*``
     - After a core reset the reset-done report leaves first. Other reports leave in the order in which they
       were made. A writeback-done report is made two cycles after decode takes its WbAck, and a grant report
       one cycle after the grant's L2 cycle. Reports made in one cycle leave as the writeback-done reports in
       the slot order of their WbAcks, then the grant report.
   * - AXI4-Lite write and read at once
     - The two are handled independently. A read whose address is accepted after the write's response
       returns the new value. A read that returns its data before both halves of the write are accepted
       returns the old value. Between these, either value may be returned.
   * - write address and write data
     - Either may come first. The write takes effect when both have been accepted.
   * - register read of the in-flight table against the pipeline
     - The pipeline has the table. The read waits for a free cycle.
   * - each reset alone
     - As in section `Resets`_. No port accepts a transfer while the logic behind it is in reset.
