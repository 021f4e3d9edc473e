# Forecourt-HFG

Forecourt-HFG is the home-forwarding snoop gateway of one host link of the accelerator. The host's
directory forwards read-shared, read-own and invalidate requests for device-owned lines to it over
four RX lanes. The gateway looks each one up in its owned-line tags and its writeback race tracker,
snoops the device on the east edge when the device holds the line, and returns the line or a
completion to home over four TX lanes. It also carries the device's writebacks to home. The block is
one flat level, `hfg`, in ASAP7 at 1.0625 GHz at the slow corner, with ten SRAM macros and 51,403
instances after layout, fill and taps left out (504 spare cells and 28 ties among them).

<img src="runs/images/run45_floorplan.png" width="300" alt="Floorplan of hfg: SRAMs, registers by unit, pin edges, clock root and the 28 spare clusters (run 45)">

**Status: SIGNOFF PASS, release 1.5.** The figures below come from run 46, the release run of tag
`v1.5` (commit `1f00a6a`): a clean clone with an empty build and home folder, in which `make signoff`
(with `--record`) and then `make views` exited 0 after 101 minutes. Its final DEF is run 45's byte for
byte. The sign-off command gave SIGNOFF PASS with 28 groups, the lock compared; both readbacks and every
project check passed. The rows marked "sign-off" come from the sign-off command, the rest from the
project's scripts in `scripts/` on the same final layout. Every target of the specification and every
goal of the release is met; what stays open is listed in `signoff/pending`. Run 47 repeated the whole
`make signoff` and `make views` on commit `e9ef825`, whose bench counts the first data flit from the
seventh edge after its answer (no RTL or flow change): SIGNOFF PASS with 29 groups (the record compared
too), every project check passed, and its final DEF is run 46's byte for byte.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period at SS, setup slack | 941 ps, >= 10 ps | +32.0 ps | 46, `1f00a6a` (sign-off `slack`) |
| Hold slack, func and shift at FF | >= 5 ps | +5.8 ps | 46, `1f00a6a` (sign-off `slack`) |
| Forwards per core cycle (workload run) | >= 1.0 | 1.0 | 46, `1f00a6a` (sign-off `bench`) |
| 64-byte responses per core cycle on TX | >= 0.5 | 0.5 | 46, `1f00a6a` (sign-off `bench`) |
| RX pins to snoop request, no contention | <= 10 cycles | 8.97 | 46, `1f00a6a` (sign-off `bench`) |
| The same, behind a grant of another set | <= 10 cycles | 8.97 | 46, `1f00a6a` (bench, races run) |
| Forwards per cycle, host 5 cycles late with its credits | >= 1.0 | 1.0 | 46, `1f00a6a` (bench, banks run) |
| Data responses beside a stream of 160 writebacks | alternate, no idle turn | passed, longest wait 59 cycles | 46, `1f00a6a` (bench, stalls run) |
| Line of a present RdOwn or Inv answer across a core reset | never lost | passed | 46, `1f00a6a` (bench, core reset run; model) |
| core_clk skew over registers and SRAMs, SS / FF | 80 ps | 47.3 / 41.4 ps | 46, `1f00a6a` |
| core_clk insertion, SS / FF | 350 ps | 311.3 / 184.3 ps | 46, `1f00a6a` |
| rx_fclk spread, worst lane / all lanes, SS | 25 / 50 ps | 6.6 / 6.6 ps | 46, `1f00a6a` |
| TX lane window, worst lane, SS / FF | 50 ps | 11.4 / 7.8 ps | 46, `1f00a6a` |
| TX window centre from tx_fclk, SS / FF | +-80 ps | -10.4 / +3.1 ps | 46, `1f00a6a` |
| Utilization | 53% (52.5% to 53.5%) | 52.81% | 46, `1f00a6a` |
| Die, and height over width | <= 39,800 um2, about 1.4 | 39,044 um2, 1.39 | 46, `1f00a6a` |
| SLVT share of cells | <= 25% | 1.1% | 46, `1f00a6a` |
| Flops behind clock gates (the 56 spare flops, unclocked, left out) | >= 85% | 97.4% | 46, `1f00a6a` |
| Idle power over full-load power, TT (0.7 V, 25 C) | <= 15% | 10.7% (1.020 / 9.496 mW) | 46, `1f00a6a` |
| Idle power over full-load power, SS (0.63 V, 100 C) | <= 15% | 14.0% (1.108 / 7.889 mW) | 46, `1f00a6a` |
| Hold buffers (goal of release 1.4) | <= 1,750 | 1,263 | 46, `1f00a6a` (instance report) |
| Spare cells: count, mix, tied inputs, open outputs, no scan chain or clock net | the plan | 28 clusters, 532 cells with ties | 46, `1f00a6a` (`check-spares`) |
| Spare reach: every placed cell to a spare flop, Manhattan | <= 55 um | 51.1 um | 46, `1f00a6a` (`check-spares`) |
| Static IR drop, VDD / VSS (estimate) | 2% | 1.33% / 1.29% | 46, `1f00a6a` (sign-off `ir`) |
| DRC, LVS, routing | clean | passed | 46, `1f00a6a` (sign-off) |
| Clock trunk rule kept on M5 and M6 | >= 95% of the wire | 99.8% / 99.5% (core_clk / cfg_clk) | 46, `1f00a6a` |
| Scan shift through all 16 chains | every chain | passed | 46, `1f00a6a` |
| Control outputs known after each reset (four-state) | none unknown | 0 unknown | 46, `1f00a6a` |
| Outputs known in a four-state netlist run, epoch initialized | none unknown | 0 unknown | 46, `1f00a6a` |
| Race tracker child gates inside the root gate | no violation | 0 (races, core reset runs) | 46, `1f00a6a` |
| Hand-off SDC read back, by port budget group and register paths | 1.0 ps | 48 rows within the limit | 46, `1f00a6a` |
| Liberty views read back against the layout | no difference beyond 5 ps unexplained | passed at SS, TT and FF; with a driver on `core_clk`, 1,433 figures at SS 5 to 6.2 ps (explained, listed) | 46, `1f00a6a` |
| Bench, coverage, mutants, gate simulation, equivalence | sign-off bars | passed (mutants: all 29 of 30, control 20 of 20; the survivor is proved unobservable and listed) | 46, `1f00a6a` (sign-off) |

SRAM power and every timing path through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `runs/README.rst` has every run, and `runs/run44_46_tx_turns.rst` the record behind these
figures.

## Release 1.5

The release is tag `v1.5`, commit `1f00a6a` (layout of run 45, release run 46). It keeps the 1.1
outline and pin positions, so the LEF is unchanged. What changed:

- TX turns. A writeback header goes only when no data response is picked or writebacks have the turn,
  which they take when a data response leaves while a writeback is ready and lose when a header leaves
  and at a core reset, so a response that a forward buffer write holds back for a cycle keeps its
  turn, and the writeback buffer writes no row while a response from it is picked. Release 1.4 let
  writebacks take two of every three turns under a stream of device evictions, and once a drop-flagged
  response was picked, 95 writebacks left in a row while data responses waited up to about 680 cycles
  (specification, section TX budget and throughput). This is the only RTL change (`51bae99`), made
  after the freeze for that failing case and reviewed with the rules below (design review R39 to R50).
- Lines of present answers across a core reset. The device keeps the line that it gives up from
  Exclusive in a present RdOwn or Inv answer until its in-flight entry comes back in a snoop of the same epoch, a grant of the line is
  installed or a writeback of it is accepted, writes kept lines back in the flush after a reset, and
  answers them present in recovery; home drops writebacks whose line is no longer the device's and
  counts forwards lost in a reset as completed (interface, rules D9 to D11, G2, H5 to H7). In release
  1.4 a core reset between such an answer and its data response lost the line. The gateway's RTL is
  unchanged for this; the message model now lets the core reset fall in traffic and checks the rules.
- Documents. Ten corrections at the ports (RX acceptance edges after a core reset, the TX budget's
  writeback term and credit-return rule, the answer-to-pins time, `wb_ready` around the reset-done
  report, the in-flight table's index writes and a read pending at `cfg_rst_n`, a flit captured before
  `rx_fclk` stops, the `cfg_rst_n` edge cases and the grant report slots).
- Testbench. A case at the end of the stalls run drives the TX turns against 160 back-to-back evictions,
  and cases at the end of the core reset run drive resets a cycle after present answers; both fail on
  release 1.4.
- Flow. Global routing passes an edge used exactly to its capacity (the router counts no overflow
  there), and the spare-cell clusters are pulled toward the farthest cells (reach 51.1 um, where run 44
  gave 65.8 um).

No ECO script or metal patch of an earlier release applies to this layout: release 1.5 is a new layout
run from synthesis, and earlier releases had none. The LEF comes from the unchanged outline, pin
settings and ports; it was not compared byte for byte with a rebuild of release 1.4.

## Release 1.4

The release is tag `v1.4`, commit `62353a2` (layout of run 42, release run 43). It keeps the 1.1
outline and pin positions, so the LEF is unchanged. What changed:

- Spare cells. 504 spares in 28 clusters, each two `SDFHx1` RVT flops, an `ICGx3` LVT clock gate and
  15 LVT gates (inverters, a buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, XOR2, XNOR2 and
  AO22 as a multiplexer), with a tie cell; inputs tied low, outputs open, no scan chain and no clock
  tree. The specification, section Spare cells, derives the mix, the threshold voltages, the count and
  the reach (every placed cell within 55 um of a spare flop). `flow/spares.tcl` places the clusters by
  k-means over the placed logic after scan stitching, `make check-spares` holds the plan, and
  `make views` writes `hfg_spares.csv`; the integration notes, section Spare cells, say how an ECO
  uses it.
- Liberty readback passes. The view writer timed two inputs of a gate on one net as switching
  together, which the sign-off timer does not; that made `snpreq_ready` 5.1 ps (SS) and 5.6 ps (TT)
  pessimistic. The views now time them one at a time (`tools/views_timing.tcl`).
- SDC readback by group. Each mode's and corner's worst setup and hold slack of every port budget group
  and of the register paths is compared, against sign-off's report or a session with the block's own
  constraints: 48 rows. Both bad inputs fail, and `make test-checks` passes.
- Testbench. A case at the end of the races run kills mutant 110, and a case at the end of the core
  reset run delivers WbAcks sent before a core reset after it (design review R26). Mutant 6 of the draw
  `all`, which no port can show, is proved unobservable (`tb/formal`, run by `make checks`).
- Hold buffers. The test clock tap stands at the `core_clk` pin, the shift-mode repair reads its
  constraints on the estimated wires, the routed ECO holds scan inputs to 8 ps, and hold repair at the
  clock tree stage mends only ends that miss: 1,613 against 2,085 (run 36).
- RTL. Only the comment of design review finding R38 (`47a0c01`); the netlist is unchanged.

## Release 1.3

The release is tag `v1.3`, commit `832d953` (layout of run 36, release run 37). It keeps the
1.1 outline (163.242 x 228.69 um core, die 39,044 um2) and the 1.1 pin positions, so the LEF is
unchanged, and the testbench is the locked one. What changed:

- RTL. The race tracker's 66 clock gates hang on a root gate of their own,
  `u_race_tracker.u_root_gate`, which the port's `wb_valid`, any valid entry, the stale flag of the
  count and `core_rst` open (specification, section Race tracker, Entry clock). The tree from the root
  to those gates and their clock pins now stop while no writeback is in flight. An assertion checks in
  every bench run that no child gate opens while the root gate is closed. The idle-power ratio at SS
  fell from 15.8% to 14.3%, at TT from 12.6% to 11.1%.
- Hand-off constraints. One SDC per mode and corner, each naming the register pin that sign-off
  picks at its corner. The readback agreed with sign-off within 0.05 ps on runs 25 and 30, and its
  limit is back at 1.0 ps.
- Clock trunk. The rule `clock_trunk` is now the least width with twice the spacing, which the
  router keeps (99.7% and 99.6% of the trunks' M5 and M6 wire). Twice the width was not a legal width
  on M5 and M6, so the router had laid the trunks at the least width without the rule.
- Flow. Input ports that setup repair left without a buffer get one again. SLVT cells that cannot
  become RVT become LVT (542 SLVT cells against 797).

RTL changes after the freeze at `f82932c`, each with its reason:

| Commit | Change | Reason |
| --- | --- | --- |
| `6ab96b9` | race tracker root gate | run 25's power breakdown (`runs/run19_31_power.rst`): the tree to the 84 gates on `core_clk`, 66 of them the tracker's, took 0.295 mW of the 1.255 mW left at idle at SS |
| `519de77` | clock gates for the elastic buffer's read side and the control registers' status | the trace of run 25's idle activity: 46 ungated registers on `core_clk`, none toggling at idle |
| `69d8f9c` | `519de77` taken out | run 34: the clock tree grew one level and the TX lanes missed their window at global routing |
| `47a0c01` | comment only: when the elastic buffer's writes resume after `rx_rst` | design review finding R38: the comment said inside the reset, the logic holds writes off until it ends; synthesis gives the same netlist byte for byte |

Both RTL changes were reviewed as written into the specification before their RTL (findings R26 to
R38 in `doc/design_review.rst`). What stays open is listed in `signoff/pending` with its figure and
cause: 2,085 hold buffers against the release's goal of 1,750 (the `rx_fclk` tree came out one level
deeper, which costs 514 delay cells behind the rx lanes in shift mode), the Liberty readback's one port
over its limit, the Liberty views' single pin capacitance on `core_clk`, and one mutant that survives
the locked testbench in the changed tracker.

## Release 1.2

Release 1.2 is tag `v1.2`, commit `5a036fd` (layout of run 25). It stays buildable from that commit:
`git checkout 5a036fd`, then `make signoff` and `make views` in an empty build folder rebuild its
layout and views (run 31 did so byte for byte). It recovered power in the flow on the 1.1 outline:
threshold-voltage recovery to RVT (leakage at SS 0.887 to 0.316 mW), the clock gates on `core_clk`
gathered below the root, 1,488 hold buffers, setup +41.8 ps and hold +8.8 ps in sign-off, and an
idle-power ratio at SS of 15.8%, over the 15% asked. `runs/run19_31_power.rst` is its record.

| Hand-off item | Make target | File |
| --- | --- | --- |
| GDS | `make gds` | `build/hfg/hfg.gds` |
| LEF abstract | `make views` | `build/hfg/views/hfg.lef` |
| Liberty, SS / TT / FF | `make views` | `build/hfg/views/hfg_slow.lib`, `hfg_typical.lib`, `hfg_fast.lib` |
| Netlist with scan chains | `make views` | `build/hfg/views/hfg.v` |
| SPEF, with via resistance | `make views` | `build/hfg/views/hfg.spef` |
| SDC per mode and corner, plain | `make views` | `build/hfg/views/hfg_func_slow.sdc`, `hfg_func_fast.sdc`, `hfg_shift_slow.sdc`, `hfg_shift_fast.sdc` |
| Pin order | `make views` | `build/hfg/views/hfg_pins.csv` |
| Spare cells, free for an ECO | `make views` | `build/hfg/views/hfg_spares.csv` |
| Readback of the SDC against sign-off | `make sdc-readback` | `build/hfg/views/sdc_readback.rpt` |
| Readback of the Liberty views | `make liberty-readback` | `build/hfg/views/liberty_readback.rpt` |
| Instance count by origin | `make report-instances` | `build/checks/instances.rpt` |

`doc/integration.rst` tells a chip team how to use them. SRAM-based figures in the views and reports
are estimates, and each Liberty view says so in its header.

## Release 1.1

Release 1.1 is tag `v1.1`, commit `080b9fe` (layout of run 17). It stays buildable from that commit:
`git checkout 080b9fe`, then `make signoff` and `make views` in an empty build folder rebuild its
layout and views (run 18 did so byte for byte). It derived the outline again at 53% (core
163.242 x 228.69 um, die 39,044 um2, against 39,787 um2 in 1.0), so its LEF and pin table replaced
1.0's; it cut the hold buffers from 3,506 to 2,948, kept setup at +36.2 ps and hold at +7.2 ps in
sign-off, and mended both defects of 1.0's hand-off SPEF (a gate name with a hierarchy divider, and
the missing via resistance). `runs/run16_18_outline_53.rst` and `runs/run18_release.rst` are its
records.

## Release 1.0

Release 1.0 is tag `v1.0`, commit `7f2296f` (layout of run 13, 164.862 x 230.85 um core). It stays
buildable from that commit: `git checkout 7f2296f`, then `make signoff` and `make views` in an empty
build folder rebuild its layout and views (run 14 did so byte for byte). Do not mix its views with
those of 1.1, 1.2 or 1.3.

## Known weaknesses

- The flow's own extraction leaves out via resistance, so after the routed ECO the flow reads hold
  about 3 ps better than sign-off on the 512-bit line paths. The ECO repairs to 10 ps for that reason.
  The hand-off SPEF is extracted with via resistance and reads sign-off's figures.
- The idle-power ratio at SS is 14.0% (run 46), 1.0 point under the limit. What still runs at idle is
  mostly clock: the RX tree and the clock pins of the 264 capture registers, the 46 ungated registers on
  `core_clk` (32 of which could have gates, as the specification says, but the trial in run 34 cost a
  level of the clock tree), and the tree to the 24 gates on `core_clk` itself.
- The 542 SLVT cells (run 36) include the 264 TX lane registers, which become LVT only when all the lanes
  keep 25 ps of setup slack (18.3 ps in run 36). XOR2 and XNOR2 do not become RVT, because the flow's
  two-corner timing drops the extra arcs of their FF RVT views and would read up to 10 ps too much hold
  slack at FF (specification, section Power and test).
- The hold buffers move with the clock tree, which the tree builder lays out differently after small
  changes: the register-to-register class was 409 in run 42 (the writeback bus from `wb_if` to
  `wb_buffer`, whose buffer branch passes two clock gates) and is 16 in run 46. 41 buffers behind the rx
  lanes' reset gates serve shift mode only (`signoff/pending`).
- The hold slack in sign-off is +5.8 ps at FF (run 46) against the bar of 5 ps, 1.0 ps less than
  release 1.4.
- The testbench's device model keeps the lines that it gives up from Shared in a present RdOwn or Inv
  answer too, which rule D9 does not ask, and releases them at the line's grant report. The message
  model shows (`kept_under_upgrade`) that a device which writes such a copy back around its own
  upgrade's grant leaves a line without its tag; the bench's device never does, but it keeps more than
  the rule.
- The TX turn checks of the testbench's stalls run excuse an idle or rule-7 flit while a present answer
  was taken within the last seven cycles, rather than by the forward buffer's own write. Turned on for
  the whole workload run in a scratch copy of the bench, they failed at cycle 5577 on a message flit in
  a cycle in which the scheduler saw the forward buffer's low half busy, so they serve the stalls run
  only (run record "Runs 44 to 46", section Corrections after the release).
- A completion without data can wait behind a steady stream of data responses for as long as the
  stream lasts, because the scheduler sends a message flit ahead of data only with four completions
  waiting (design review R46, open: no rule was added in this release).
- The message model checks one core reset per run, with each line written at most once; two ways only
  at one credit and a TX FIFO of one, and G1 per set only without a reset (model README, section What
  the models leave out).
- The spare-cell check (`make check-spares`) expects every spare free, as placed. A layout in which an
  ECO has used spares fails it until the check is told which spares the ECO took.
- The TX launch delay is chosen among seven cells, so the TX window's worst margin moves in steps
  (36.5 ps with HB3xp67, 27.2 ps with HB4xp67 on run 17's layout).
- The idle-power figures rest on the testbench's idle and workload windows, two-state netlist
  simulation without cell delays (no glitch power), and the SRAMs' typical-only views.
- Timing at global routing is sensitive to small changes: on run 13's layout, one extra leaf buffer
  moved setup at global routing from +38.6 to +17.3 ps on an untouched path (a trial of the leaf-delay
  attempt in `runs/run16_18_outline_53.rst`).
- The instance report looks only one gate back from a hold buffer chain for an input port, so a chain
  behind deeper logic counts as "logic to register".
- The SDC readback compares the worst setup and hold slack of each port budget group and of the
  register paths, besides the worst of all. The sign-off report gives only the worst path of each
  kind of check, so most rows (30 of 48 on run 37's layout) take their reference from a timer session
  with the block's own constraints instead. That session agreed with sign-off within 0.01 ps on the
  other 18 rows. It runs in OpenROAD with the LEF, because OpenSTA alone counts the SRAMs into the
  mean clock arrival and picked another `core_clk` pin than sign-off at FF, 0.6 ps off at the east
  port hold. The readback's eight sessions take 15 minutes one after the other.
- The SDC readback's annotation check would not catch a name with a `/`: the timer read release 1.0's
  `u_tx_out.u_forward_gate/u_cell` without complaint. The flat netlist removes such names where they
  are made.
- The epoch flop has no reset, so a four-state simulation of a netlist keeps it unknown where the
  RTL's if statement settles it, and `snpreq_data` and then the TX lanes go unknown. In silicon the
  epoch only has to agree with its own copies in the snoop IDs. The integration notes, section
  Gate-level simulation, give the flop's instance path and the force on its D input that initializes
  it, and `make check-gate-x` runs the workload test that way on the final netlist. The power
  simulations start the netlist from random two-state values, as the sign-off gate simulation does.
- The epoch bit is one bit wide, so a snoop left unanswered across two core resets looks current. The
  interface requires the device to answer every snoop of one epoch before the second reset ends.
- The Liberty views model `core_clk` with one pin capacitance, 17.0 fF, the whole net. In the layout
  11.5 fF of it sits behind the 2.07 kOhm of the 116 um wire from the pin to the clock root buffer, so
  with the BUFx4 of the hand-off constraints on the pin the views read `core_clk` figures up to 7.9 ps
  late at SS (6.2 ps at TT, 5.1 ps at FF). A Liberty pin cannot show that resistance. The integration
  notes, section Hand-off views, say which checks this makes pessimistic and which optimistic.
- `fwd_per_cycle` reads exactly 1.0 in the workload run, and 0.997 to 1.001 over other seeds.
- One mutant survives the testbench: an in-flight entry's parked flag hold term stuck at 0 (mutant 6 of
  the draw `all`). No port can show it in functional mode, because a parked entry's clock gate opens only
  for the table read that clears the flag either way; `tb/formal/hfg_fwd_table_parked.sby` proves that
  by k-induction, under the neighbours' rules, which it assumes and only the bench checks. Release
  1.3's other survivor (mutant 110) is killed by a case added to the races run.
- The testbench drives `cfg_clk` 47.5% high, so that a test clock mux stuck in test mode shows in
  zero-delay simulation. The constraints assume 50%.

## Building

The test command is `make ci`; CI runs it step by step through `.ci/run`. It runs the sign-off
command's source checks (`lock`, `design`, `bench`, `mutants`, `coverage`), the flow through
detailed placement, the equivalence check of the placed netlist against the RTL, the sign-off
command's early check of the placed design, and the floorplan and scan check.

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan, scan flops, power grid, placement and scan chains |
| `make gds views` | clock trees, routing, ECO, fill, GDS and the hand-off views |
| `make signoff` | everything above, the whole sign-off run, both readbacks and the project's checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's checks of the targets that the sign-off command does not measure |
| `make model` | the Murphi protocol models (outside CI, about 20 minutes) |

`build/` holds every product and is never committed. Make it a link to a cache folder if you like.
A whole `make signoff` took 101 minutes at eight threads on a 15-core machine in run 46 (the release
run of 1.5, with other jobs beside it), the views with their per-corner constraints and both readbacks
included. `make test-checks` took about 35 minutes on run 46's build (22 cases and the three readback
cases failed as expected, 0 did not).

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the block
off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD
and OpenSTA, KLayout, Verilator, Python 3, SymbiYosys with Yices (the parked-answer proof in
`make checks`) and rumur (Debian package, for `make model` only). The
ASAP7 platform of OpenROAD-flow-scripts must be in `$FLOW_HOME/platforms/asap7`. `tools/` holds
everything that names the synthesis, layout, simulation and equivalence tools, with their versions.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking derived
- `doc/interface.rst`: ports, registers, flit and message formats, and the rules of the device and home
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: the review findings and what covers each
- `model/README.rst`: the protocol models
- `runs/README.rst`: the run table and the run records
