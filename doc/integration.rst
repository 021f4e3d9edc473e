=================================
Forecourt-HFG integration notes
=================================

Forecourt-HFG is delivered as one flat hard block, ``hfg``, with its SRAMs inside. The accelerator has two
host links, and you place one copy beside each link controller. The link lanes face the controller on the
west edge, the device channels face the device on the east edge, and the clocks, resets, control bus and
test ports enter on the north edge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - What you provide
   * - ``core_clk``
     - 1.0625 GHz
     - From the accelerator clock generator
   * - ``cfg_clk``
     - 531.25 MHz
     - From the same generator, with each rising edge aligned with every second rising edge of ``core_clk``
       at the block's pins. The block times the two clocks together, so an offset at the pins comes off the
       margin of the paths between them. Only the rising edges are used. The constraints assume a 50% duty
       cycle, and the testbench drives 47.5% high.
   * - ``rx_fclk``
     - 1.0 GHz
     - Forwarded by the link controller with the RX lanes, asynchronous to ``core_clk``
   * - ``tx_fclk``
     - 1.0625 GHz
     - Output. ``core_clk`` forwarded with the TX lanes.

Inside the block, ``core_clk`` reaches its registers after an insertion delay of at most 350 ps, and the
``cfg_clk`` tree is built to the same delay. The block's Liberty views give the figure. The east and north
port budgets count from that mean arrival, so your chip-level tree must clock the device logic and the
AXI4-Lite master at the same time as the block's registers.

In scan shift, ``test_mode`` and ``scan_en`` are high and ``core_clk`` runs at 100 MHz. Test clock muxes
inside the block then put all domains on ``core_clk``, and ``rx_fclk`` and ``cfg_clk`` are not used.

Resets
======

The three resets are asynchronous and active low, and each is synchronized inside its own domain. You can
assert and release each one alone, in any order and at any time. Forecourt-HFG interface, section Resets,
gives the edges at which each takes effect and ends, and the steps after a core reset. For a power-up, hold
all three low while the clocks start, keep them low for at least 32 ``rx_fclk`` cycles, and release them in
any order.

``rx_rst_n``
   Keep it low for at least 32 ``rx_fclk`` cycles with ``core_clk`` running, so that the block can drain the
   flits it has already received. The link controller should send only idle flits while it is low and
   until the sixth ``rx_fclk`` edge after it rises, because any message sent earlier is lost together with
   its credit.

``core_rst_n``
   All transactions in flight in the block are lost, and home must re-issue the forwards and grants that it
   lost as part of the link's own recovery. ``rx_fclk`` may be stopped. After release, wait for the
   reset-done report on ``cmp_*``. The device then writes back the lines that it held, every line whose
   writeback-done report it had not received and every line that it gave up from Exclusive in a present
   answer and still keeps, and sends its flush marker. Home answers the block's credit
   initialization with its own.

``cfg_rst_n``
   Only the AXI4-Lite slave and the registers are reset. Traffic on the link and the device channels goes on.

Pin order
=========

The block is 167.562 x 233.01 um from release 1.1 on (release 1.0: 169.182 x 235.17 um), and the LEF and
pin table of release 1.3 equal those of releases 1.1 and 1.2 byte for byte. The pins keep the
order below, but their positions moved with the smaller outline, so take the outline and the pins from the
1.1 LEF and pin table, not from those of 1.0.

``make views`` writes the pin positions of the final layout to ``hfg_pins.csv`` beside the other views. Each
row gives a signal pin, its edge, its layer and the centre of its shape in um, with the west and east edges
listed from north to south and the north edge from west to east. The floorplan script places the pins by
query in the order below, 2 um clear of the corners. Within a bus, bits are placed in ascending order, bit 0
first in the direction given.

West edge, on M4, from north to south
   The upper half holds ``rx_lane0_data``, ``rx_lane0_ctl``, ``rx_lane1_data``, ``rx_lane1_ctl``,
   ``rx_fclk``, then lanes 2 and 3 in the same way. The lower half holds ``tx_lane0_data``,
   ``tx_lane0_ctl``, lane 1, ``tx_fclk``, then lanes 2 and 3. Each forwarded clock sits in the middle of its
   four lanes, and the two halves stand 2 um either side of the edge's middle.

East edge, on M4 and M6 in turn, from north to south
   Beside the tag row at the top of the block: ``snpreq_valid``, ``snpreq_ready``, ``snpreq_data``, then
   ``cmp_valid``, ``cmp_ready`` and ``cmp_data``. Below the tag row: ``snprsp_valid``, ``snprsp_ready``,
   ``snprsp_present``, ``snprsp_id`` and ``snprsp_line``, then ``wb_valid``, ``wb_ready``, ``wb_addr`` and
   ``wb_line``.

North edge, on M5, from west to east
   The AXI4-Lite ports grouped by channel (write address, write data, write response, read address, read
   data), ``cfg_clk``, ``cfg_rst_n`` and ``core_rst_n``, then ``core_clk`` in the middle of the edge above
   the clock root, then ``rx_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

Place the link controller's lanes and the device's channels in the same order to keep the wires short and
free of crossings. The west, east and north edges carry 530, 1,182 and 145 pins.

Port timing
===========

The block was timed with each input driven by a BUFx4_ASAP7_75t_R and each output loaded with 10 fF. Your
drivers should be no weaker and your loads no heavier.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Ports
     - Budget
     - Meaning for you
   * - ``snpreq_*``, ``snprsp_*``, ``wb_*``, ``cmp_*``
     - 425 ps input and output delay, minimum 0, of a 941 ps period
     - Your logic has 425 ps from the ``core_clk`` edge to deliver each input and to take each output. The
       block keeps 941 - 425 - 28.3 = 488 ps for its side, less setup and clock-to-output. Both minimum
       delays are 0. Your outputs may change at the clock edge, and your registers must take the block's
       outputs with no hold time beyond it.
   * - ``axi_*``
     - 750 ps input and output delay, minimum 0, of a 1882 ps period
     - As above, on ``cfg_clk``. The block keeps 1882 - 750 - 56.5 = 1,075 ps.
   * - ``rx_lane*``
     - data valid from 260 ps before to 260 ps after the ``rx_fclk`` rising edge at the pins
     - Centre-aligned single data rate. The link controller's lane trim at link-up sets the alignment.
   * - ``tx_lane*``
     - each lane's bits switch within 50 ps of each other, centred within 80 ps of the ``tx_fclk`` edge at
       its pin, at the slow and fast corners
     - The link controller's lane trim absorbs the offset of the centre, but not the spread.
   * - all ports, scan shift
     - 4 ns input and output delay of a 10 ns period
     - Scan ports and all other ports in ``shift``

The east and AXI4-Lite budgets, and in ``shift`` the budgets of all ports, count from the mean arrival of
the clock at the block's registers rather than from its pin. Section `Constraints`_ describes how the
hand-off constraints state this.

Constraints
===========

``make views`` writes the hand-off constraints into ``build/hfg/views``, one file for each mode and corner
(``hfg_func_slow.sdc``, ``hfg_func_fast.sdc``, ``hfg_shift_slow.sdc`` and ``hfg_shift_fast.sdc``). Read the
slow files with the SS libraries and the fast files with the FF libraries, one corner in each timer session,
and never a file at the other corner. The block's own constraints in ``constraints/`` compute the clock
arrival for the port budgets during the flow, with a procedure of the sign-off command's installation. The
hand-off files are written from them on the final layout in plain SDC. They hold the clocks, the generated
clock ``tx_fclk``, the uncertainty, derates, case analysis, drivers and loads, the port delays and every
exception with its reason. The clocks are propagated, so you read the files with the hand-off netlist and
SPEF. Times are in ps and loads in fF, as ``set_units`` states at the top of each file.

Each budget that counts from the mean clock arrival names the clock pin of one register with
``-reference_pin``. Each file names the register whose arrival is nearest the mean insertion of its clock at
that file's corner, as the sign-off command picks it, and a comment above the delays gives the mean and that
pin's arrival. The pin differs between the corners, and hold moved by up to 1.9 ps between pins near the
mean (runs 25 and 30), so a file read at the other corner can miss the block's own figures by 2 to 9 ps. If
your timer does not take ``-reference_pin``, add the pin's arrival from the file's comment to its delays.

Read the kit's sequential libraries without the condition ``(ENA) + (!ENA * SE)`` on the falling clock arc
of the clock gates, as the block was timed. With the condition, the timer passes no rising clock edge
through a gate whose enable is held high. The registers behind the forwarding gate of ``tx_fclk`` then lose
their checks, and in ``shift`` so do the registers behind every gate. The timing views are written from
``timing_func.sdc``, which is ``hfg_func_slow.sdc`` without ``set_driving_cell`` and is not handed off. The
timing model sets port delays of its own, so that file serves the typical and fast views too.

``make sdc-readback`` reads each file back in a new timer session at its own corner, with the hand-off
netlist, the hand-off SPEF and the kit's libraries. It writes the worst setup and the worst hold slack of
each group of paths below into ``build/hfg/views/sdc_readback.rpt``, for each mode and corner. The port
groups are those of the block's own constraints whose delays count from a register clock pin.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Group
     - Mode
     - Paths
   * - ``all``
     - both
     - every timed path
   * - ``registers``
     - both
     - paths that start and end inside the block, at registers, clock gates and SRAMs
   * - ``east_inputs``, ``east_outputs``
     - ``func``
     - paths from and to the east ports
   * - ``axi_inputs``, ``axi_outputs``
     - ``func``
     - paths from and to the AXI4-Lite ports
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - paths from the scan inputs and to the scan outputs
   * - ``data_inputs``, ``data_outputs``
     - ``shift``
     - paths from and to every other data port

Each row is set beside a reference that does not depend on the hand-off file, and the report names the
source of each. Where the sign-off command's report (``build/hfg/signoff/report.json``) gives the row's
figure, the reference is that figure. That report gives the worst path of all and the worst path of each
kind of check, so it also gives the register paths and an output group where the worst path of their kind
lies in them, and an input group where the worst path of all does. Every other row takes its reference
from a second timer session on the same netlist and SPEF with the block's own constraints in
``constraints/``, which resolve the port budgets from the clock tree at that one corner, as the sign-off
command does. The report also sets these sessions beside sign-off's figures on every row that sign-off
gives. On run 37's layout, 18 of the 48 rows had a sign-off figure, and every row agreed with its
reference within 0.01 ps.

The step fails when a row differs from its reference by more than 1.0 ps, when a row is missing or
cannot be read on either side, when a reference session misses a sign-off figure by more than that
limit, and when the sign-off report is missing or was made from another layout or other constraints.
Each session first reports the parasitic annotation of the netlist, and the step fails on any driver
that the SPEF leaves without parasitics or with parasitics that miss some of its loads. It also fails on
any warning once the constraints are being read, such as an object that matches nothing, and on a line
that the timer cannot read. ``make signoff`` runs it after the sign-off command. The eight sessions took
15 minutes one after the other on run 37's layout, and ``make -j3 sdc-readback`` runs three at a time.

The hand-off SPEF is extracted with via resistance, as the sign-off command extracts its own, so you can
time the block flat on it and read sign-off's figures. With one file for each corner, every row of the
readback agreed with sign-off within 0.05 ps on the layouts of runs 25 and 30. Releases 1.1 and 1.2 handed
off one file for each mode, whose single reference pin left one row 1.1 ps (run 17) and two rows up to
1.9 ps (run 30) from sign-off. Release 1.0's SPEF left via resistance out and read hold 3.2 ps better than
sign-off on the 512-bit line paths between the snoop interface and the forward buffer. Take each release's
SPEF with its own netlist and layout.

Device and host rules
=====================

The device must keep rules D1 to D11 and home rules H1 to H7 of Forecourt-HFG interface, section Device and
home rules, and the block keeps rules G1 and G2. For the device this means that its snoop handling takes 64
outstanding snoops and answers them in any order, and that a line counts as evicted only once its writeback
is presented on ``wb_*``. Its evictions must be accepted before it asks for the replacement line, and it
waits for the grant-installed report before it uses a granted line. It keeps each written-back line until
the writeback-done report, requests that line again only after that report, and never holds ``cmp_ready``
low while it waits on another interface. It also keeps the data of each Exclusive line that it gives up in a
present RdOwn or Inv answer until the block reuses that snoop's in-flight entry, so that a core reset cannot
lose the line, which costs at most 64 lines of storage per epoch. For home it means that it sends forwards and grants only against
the block's queue credits, keeps one forward of a line open at a time, and acknowledges a writeback only
after it has completed the earlier forwards of that line and before it grants the line again. To sustain
one forward per cycle, the link and host must bring the next forward to the RX pins within about 5.6 core
cycles of the TX flit that returned its credit, with ``CREDIT_BATCH`` at its reset value of 2
(Forecourt-HFG specification, section TX budget and throughput). After a core reset home re-issues what the
block lost, counts the lost forwards as completed, and drops the data of a writeback whose line is no
longer the device's. The block counts a broken rule that it can see as a protocol error
in its registers.

Supplies
========

The supplies are VDD and VSS. Their pins are on M9, the top layer of the block's grid, and the block uses
M1 to M7 for signals. The block's static IR drop is at most 2% of the supply, counted from its own supply
pins. Your chip grid must deliver the supply to those pins within its share of the chip's budget,
because the drops add.

Each Liberty view gives the block's leakage at its corner as ``cell_leakage_power``, in pW. It is the
standard cells' leakage with every pin at an even duty, plus the SRAMs' leakage from their typical
view, and a comment beside it gives the two parts. Use the standard-cell part for the standby budget,
because the SRAMs' part is the same estimate at every corner. From the views of release 1.3:

.. list-table:: Leakage in the Liberty views (release 1.3)
   :header-rows: 1

   * - View
     - Corner
     - Standard cells
     - SRAMs (estimate)
   * - ``hfg_slow.lib``
     - SS, 0.63 V, 100 C
     - 0.2421 mW
     - 1.2890 mW
   * - ``hfg_typical.lib``
     - TT, 0.7 V, 25 C
     - 0.0250 mW
     - 1.2890 mW
   * - ``hfg_fast.lib``
     - FF, 0.77 V, 0 C
     - 0.0151 mW
     - 1.2890 mW

These figures are from the views of run 37, the release run of release 1.3 (run 36's layout). With the
testbench's idle activity the same standard cells leak 0.310 mW at SS, because their leakage depends
on the state of their inputs. Most cells are RVT from release 1.2 on (release 1.2: 0.2425 mW in its
slow view, 0.316 mW with the idle activity). Release 1.1 leaked 0.887 mW at SS with the same
activity.

Hand-off views
==============

The Makefile builds the views from a clean checkout. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The final layout, merged with the cells' and the SRAMs' layouts
   * - LEF
     - Abstract of the block with its pins, obstructions and supply pins, ``hfg.lef``
   * - Liberty
     - Timing views at the kit's SS, TT and FF corners, ``hfg_slow.lib``, ``hfg_typical.lib`` and
       ``hfg_fast.lib``, each with the block's leakage at its corner (section Supplies) and the readback
       described below
   * - netlist
     - The final Verilog netlist with the scan chains stitched, ``hfg.v``. It lists the tap and fill cells
       too.
   * - SPEF
     - Parasitics extracted from the final layout with via resistance, ``hfg.spef``. The kit has one set of
       extraction rules, so the one file serves every corner. Every net of the netlist is in it, those with
       one pin (unconnected inputs and unused carry outputs) with no capacitance.
   * - SDC
     - One plain constraint file per mode and corner, ``hfg_func_slow.sdc``, ``hfg_func_fast.sdc``,
       ``hfg_shift_slow.sdc`` and ``hfg_shift_fast.sdc``, with the port budgets resolved on the final layout
       (section `Constraints`_)
   * - pin order
     - ``hfg_pins.csv``, the position of every signal pin in order along each edge (section `Pin order`_)
   * - spare cells
     - ``hfg_spares.csv``, each free spare cell with its cell, centre and cluster (section `Spare cells`_)

Each Liberty view is written in a timer session of its own with only its corner loaded, from the
functional constraints without driving cells, so that no arc contains the port driver. The timer takes
the inputs of a gate one at a time, as sign-off does. Release 1.3's views timed inputs that carry one
signal as switching together, which gave an OA33x2 behind ``snpreq_ready`` (A2 and A3 on one net) 8.1 ps
more delay at SS, so those views read that port's setup 5.1 ps (SS) and 5.6 ps (TT) earlier than the
layout.

``make liberty-readback`` compares the pins of each view with the LEF and the netlist, and its port
timing with the layout timed on the hand-off SPEF, under the functional constraints with and without
their drivers. It writes ``liberty_readback.rpt`` and fails on a figure that differs by more than 5 ps
unless the report gives the reason. On release 1.3's layout, without drivers, every figure agrees within
0.7 ps at each corner except the reset ports. Their bound becomes a setup arc to the clock pin in the
view, which then counts the reset synchronizer's clock insertion as well.

With a driver on ``core_clk`` the views give the ``core_clk`` figures late. The view gives the pin as one
capacitance, 17.0 fF, which is the whole net. In the layout 11.5 fF of it sits behind the 2.07 kOhm of the
116 um wire from the pin to the clock root buffer, so a driver sees less load than the view shows. With
the BUFx4 of the hand-off constraints the views read ``core_clk`` arrivals up to 7.9 ps late at SS, 6.2 ps
at TT and 5.1 ps at FF. A BUFx12f gives up to 6.1 ps at SS. The error cuts both ways. Output arrivals
and input hold read pessimistic, and input setup reads up to 5.9 ps optimistic at SS. Timed flat with the
hand-off SPEF, the block shows the wire as it is.

Spare cells
===========

The block contains 504 spare cells for metal-only ECOs, in 28 clusters spread where the logic is placed.
Every placed cell of the block lies within 55 um (Manhattan, from cell centre to cell centre) of a spare
flop. Each cluster holds the 18 spares below and a tie cell.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``icg``
     - ``ICGx3_ASAP7_75t_L``
     - 1
   * - ``inv``, ``nand2``, ``nor2``
     - ``INVx1_ASAP7_75t_L``, ``NAND2xp5_ASAP7_75t_L``, ``NOR2xp33_ASAP7_75t_L``
     - 2 each
   * - ``buf``, ``and2``, ``or2``
     - ``BUFx2_ASAP7_75t_L``, ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
   * - ``aoi21``, ``oai21``, ``aoi22``, ``ao22``
     - ``AOI21xp5_ASAP7_75t_L``, ``OAI21xp5_ASAP7_75t_L``, ``AOI22xp5_ASAP7_75t_L``, ``AO22x1_ASAP7_75t_L``
     - 1 each
   * - ``xor2``, ``xnor2``
     - ``XOR2xp5_ASAP7_75t_L``, ``XNOR2xp5_ASAP7_75t_L``
     - 1 each
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1

The spares of cluster *NN* (01 to 28) are named ``spare_cNN_KIND_I``, for example ``spare_c07_nand2_1``
and ``spare_c07_flop_2``. The cluster's tie cell ``spare_cNN_tie`` drives the net ``spare_cNN_lo``, which
holds every input of the cluster's spares low, the clock, data, scan enable and scan inputs of the flops
included. Every spare output is left open, and no spare is on a scan chain or a clock net.

``make views`` writes the spares that are still free to ``build/hfg/views/hfg_spares.csv``. A spare is
free while each of its inputs is on its cluster's tie net and its output is open, so a spare that an
earlier ECO has taken is not listed. The first line of the file names the script and the DEF that it
was made from, and the second line holds the column names.

.. list-table:: Columns of ``hfg_spares.csv``
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``instance``
     - Instance name of the spare
   * - ``cell``
     - Its cell, which gives its kind
   * - ``x``, ``y``
     - Centre of the cell in um, from the die origin of the block's LEF
   * - ``cluster``
     - Cluster number, 01 to 28, whose tie net is ``spare_cNN_lo``

To make a logic fix with spares, you change only the metal and via layers:

#. Find the spare of the needed cell nearest to the cells that the fix connects to, by the Manhattan
   distance from the ``x`` and ``y`` of the list.
#. Take the inputs that the fix uses off the tie net ``spare_cNN_lo``. An unused input may stay on the
   tie net only where a low input does not decide the output, as on a NOR2, OR2, XOR2, XNOR2 or the B
   input of an AOI21. Otherwise connect it to a net that holds the value which passes the other inputs.
#. Connect the inputs to the nets of their new drivers and the output to its loads. For a spare flop,
   connect its clock pin to a leaf net of the tree of its clock, and leave its scan enable and scan
   input on the tie net. The flop then stays off the scan chains.
#. Route the changed nets only, and leave every other wire as it is. Then time the block again at both
   corners, with hold, because the new wires and a flop's clock pin load the nets that they join.

Note that the block's spare check (``make check-spares``) expects every spare to be free, so it fails on
a layout in which an ECO has used spares.

Gate-level simulation
=====================

In a four-state simulation of the testbench's workload test on the netlist, one flop leaves outputs
unknown after reset. It holds the epoch bit of the snoop IDs and is named ``\u_snoop_if.epoch$_DFFE_PP_``
in the synthesized, final and hand-off netlists. The flop has no reset, because it must keep its value
through a core reset and flip as the reset ends, so that answers to snoops sent before the reset are told
from those sent after it. In silicon its power-up value does not matter, because the epoch is only compared
with the copies of it that earlier snoop IDs carry. In simulation the flop stays unknown, where the RTL's if
statement settles it. ``snpreq_data`` is then unknown from reset on, and the TX lanes from the first snoop
answer on.

To avoid this, hold the flop's D input low from time 0 until ``core_rst_n`` first rises. The flop is clocked
on every ``core_clk`` edge while the core reset is asserted, so it loads the value and leaves the reset with
a known epoch. With ``dut`` as the block's instance in your testbench:

.. code-block:: systemverilog

   initial begin
     force dut.\u_snoop_if.epoch$_DFFE_PP_ .D = 1'b0;
     wait (dut.core_rst_n === 1'b1);
     release dut.\u_snoop_if.epoch$_DFFE_PP_ .D;
   end

Note that the escaped name ends at the space before ``.D``. ``make check-gate-x`` runs the testbench's
workload test on the final netlist in four states with this initialization. It samples every output in each
core cycle once each reset has been asserted for 8 edges of its clock, and fails on any unknown value.

Estimates
=========

A figure that rests on the SRAMs is an estimate, and the reports mark it so. The SRAMs have only a
typical timing view, which is derated by 10% at all corners, and a comment at the top of each Liberty view
says so. Their power in the IR analysis is an estimate of 4 mW per 256x128, 3 mW per 64x256 and 0.6 mW per
64x28. Their simulation models are the project's own, because the platform's models of two of them are
empty.
