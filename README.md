# Forecourt-HFG

Forecourt-HFG is the home-forwarding snoop gateway of one host link of the accelerator. The host's
directory forwards read-shared, read-own and invalidate requests for device-owned lines to it over
four RX lanes. The gateway looks each one up in its owned-line tags and its writeback race tracker,
snoops the device on the east edge when the device holds the line, and returns the line or a
completion to home over four TX lanes. It also carries the device's writebacks to home. The block is
one flat level, `hfg`, in ASAP7 at 1.0625 GHz at the slow corner, with ten SRAM macros and 52,334
instances after layout, fill and taps left out.

<img src="runs/images/run17_floorplan.png" width="300" alt="Floorplan of hfg: SRAMs, registers by unit, pin edges and clock root (run 17)">

**Status: SIGNOFF PASS, release 1.1.** The figures below come from the layout of commit `3cd5252`
(run 17, a whole `make signoff`), on the outline derived again for release 1.1. Run 18, the release
run of tag `v1.1` (commit `080b9fe`), rebuilt it from a clean checkout byte for byte and gave SIGNOFF
PASS with the same figures; both readbacks and every project check passed. The sign-off command
measures the rows marked "sign-off"; the project's scripts in `scripts/` measure the rest on the same
final layout.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period at SS, setup slack | 941 ps, >= 0 | +36.2 ps | 17, `3cd5252` (sign-off `slack`) |
| Hold slack, func and shift at FF | >= 0 | +7.2 ps | 17, `3cd5252` (sign-off `slack`) |
| Forwards per core cycle (workload run) | >= 1.0 | 1.0 | 17, `3cd5252` (sign-off `goals`) |
| 64-byte responses per core cycle on TX | >= 0.5 | 0.5 | 17, `3cd5252` (sign-off `goals`) |
| RX pins to snoop request, no contention | <= 10 cycles | 8.97 | 17, `3cd5252` (sign-off `goals`) |
| The same, behind a grant of another set | <= 10 cycles | 8.78 | 17, `3cd5252` (bench, races run) |
| Forwards per cycle, host 5 cycles late with its credits | >= 1.0 | 1.0 | 17, `3cd5252` (bench, banks run) |
| core_clk skew over registers and SRAMs, SS / FF | 80 ps | 57.2 / 43.5 ps | 17, `3cd5252` |
| core_clk insertion, SS / FF | 350 ps | 310.6 / 186.4 ps | 17, `3cd5252` |
| rx_fclk spread, worst lane / all lanes, SS | 25 / 50 ps | 6.5 / 9.9 ps | 17, `3cd5252` |
| TX lane window, worst lane, SS / FF | 50 ps | 11.8 / 7.9 ps | 17, `3cd5252` |
| TX window centre from tx_fclk, SS / FF | +-80 ps | -11.1 / -3.3 ps | 17, `3cd5252` |
| Utilization | 53% (52.5% to 53.5%) | 52.87% | 17, `3cd5252` |
| Die, and height over width | <= 39,800 um2, about 1.4 | 39,044 um2, 1.39 | 17, `3cd5252` |
| SLVT share of cells | <= 25% | 1.8% | 17, `3cd5252` |
| Flops behind clock gates | >= 85% | 97.4% | 17, `3cd5252` |
| Idle power over full-load power | <= 15% | 13.5% (1.351 / 9.989 mW) | 17, `3cd5252` |
| Static IR drop, VDD / VSS (estimate) | 2% | 1.32% / 1.28% | 17, `3cd5252` (sign-off `ir`) |
| DRC, LVS, routing | clean | passed | 17, `3cd5252` (sign-off) |
| Scan shift through all 16 chains | every chain | passed | 17, `3cd5252` |
| Control outputs known after each reset (four-state) | none unknown | 0 unknown | 17, `3cd5252` |
| Outputs known in a four-state netlist run, epoch initialized | none unknown | 0 unknown | 17, `3cd5252` |
| Hand-off SDC read back on the hand-off SPEF, against sign-off | 1 ps asked, 1.5 ps held | 7 rows within 0.1 ps, func hold at SS 1.1 ps | 17, `3cd5252` (layout) with the views of `0d961dd` |
| Bench, coverage, mutants, gate simulation, equivalence | sign-off bars | passed | 17, `3cd5252` (sign-off) |

SRAM power and every timing path through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `runs/README.rst` has every run, and `runs/run16_18_outline_53.rst` and
`runs/run18_release.rst` the records behind these figures.

## Release 1.1

The release is tag `v1.1`. The RTL is still the one frozen at `f82932c`, and the testbench is the one
locked for this release. Release 1.1 changes the layout and the hand-off views:

- Outline and die. The core is derived again from release 1.0's final cells at 53% and 1.4
  (specification, section Main sizes): 163.242 x 228.69 um, die 167.562 x 233.01 um (39,044 um2),
  against 164.862 x 230.85 um and 169.182 x 235.17 um (39,787 um2) in 1.0. The pins keep their order
  but move with the edges, so chip integration must take the outline and pins from the 1.1 LEF and
  pin table.
- Cells. 52,334 instances without fill and taps (1.0: 52,705), 9,006 um2 of standard cells (1.0: 9,039
  um2), 52.87% utilization (1.0: 51.95%).
- Hold buffers. 2,948 (1.0: 3,506), of which 875 register to register (1.0: 1,285 by the same report).
- Margins. Setup +36.2 ps (1.0: +38.9 ps), hold +7.2 ps (1.0: +6.8 ps) in sign-off. The TX window
  is centred within 11.1 ps of `tx_fclk` at both corners.
- Flow. Global routing keeps the hold cells through its repairs and repairs hold again on its final
  routes, and the routed ECO chooses the delay cell ahead of the TX launch cell from the TX window's
  margins at both corners (`runs/run16_18_outline_53.rst`).
- Hand-off. The forwarding clock gate is `u_tx_out.u_forward_gate.u_cell`, with no hierarchy divider
  in any name. The SPEF is extracted with via resistance, and the SDC readback fails on any
  unannotated driver and on any row more than 1.5 ps from sign-off.

| Hand-off item | Make target | File |
| --- | --- | --- |
| GDS | `make gds` | `build/hfg/hfg.gds` |
| LEF abstract | `make views` | `build/hfg/views/hfg.lef` |
| Liberty, SS / TT / FF | `make views` | `build/hfg/views/hfg_slow.lib`, `hfg_typical.lib`, `hfg_fast.lib` |
| Netlist with scan chains | `make views` | `build/hfg/views/hfg.v` |
| SPEF, with via resistance | `make views` | `build/hfg/views/hfg.spef` |
| SDC per mode, plain | `make views` | `build/hfg/views/hfg_func.sdc`, `hfg_shift.sdc` |
| Pin order | `make views` | `build/hfg/views/hfg_pins.csv` |
| Readback of the SDC against sign-off | `make sdc-readback` | `build/hfg/views/sdc_readback.rpt` |
| Readback of the Liberty views | `make liberty-readback` | `build/hfg/views/liberty_readback.rpt` |
| Instance count by origin | `make report-instances` | `build/checks/instances.rpt` |

`doc/integration.rst` tells a chip team how to use them. SRAM-based figures in the views and reports
are estimates, and each Liberty view says so in its header.

What this release closes: the outline at 53% within half a point, the hold miss at global routing on
the smaller outline at its cause, the setup that the smaller outline cost on the TX lanes, and both
defects of 1.0's hand-off SPEF (the gate name with a hierarchy divider, and the missing via
resistance). What stays open is listed in `signoff/pending` with its figure and cause: 875
register-to-register hold buffers, 538 hold buffers that serve shift mode only behind the rx lanes,
one row of the SDC readback 1.1 ps from sign-off (the readback's limit is 1.5 ps, where 1 ps was
asked), and the Liberty views' single pin capacitance on `core_clk`.

## Release 1.0

Release 1.0 is tag `v1.0` (commit `7f2296f`, layout of run 13, 164.862 x 230.85 um core). It stays
buildable from its tag: `git checkout v1.0` (or `7f2296f`), then `make signoff` and `make views` in an
empty build folder rebuild its layout and views (run 14 did so byte for byte). Do not mix its views
with those of 1.1.

## Known weaknesses

- The flow's own extraction leaves out via resistance, so after the routed ECO the flow reads hold
  about 3 ps better than sign-off on the 512-bit line paths. The ECO repairs to 10 ps for that reason.
  The hand-off SPEF is extracted with via resistance and reads sign-off's figures.
- 875 register-to-register hold buffers remain (run 17). On run 13's layout most sat on register
  copies through one inverter between leaves of different clock gates, with only the clock-to-output
  as data delay; one attempt (a leaf delay at the clock tree stage) moved the shortfall to the east
  input ports and was not taken. 538 more serve shift mode only, behind the rx lanes' reset gates.
- One row of the SDC readback, `func` hold at SS, reads 1.1 ps under sign-off, because the plain SDC
  names one reference pin for both corners. The readback's limit is 1.5 ps.
- The TX launch delay is chosen among seven cells, so the TX window's worst margin moves in steps
  (36.5 ps with HB3xp67, 27.2 ps with HB4xp67 on run 17's layout).
- Timing at global routing is sensitive to small changes: on run 13's layout, one extra leaf buffer
  moved setup at global routing from +38.6 to +17.3 ps on an untouched path (a trial of the leaf-delay
  attempt in `runs/run16_18_outline_53.rst`).
- The instance report looks only one gate back from a hold buffer chain for an input port, so a chain
  behind deeper logic counts as "logic to register".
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
- The Liberty views model `core_clk` with one pin capacitance. With a driver on the pin they read
  `core_clk` figures 5 to 13 ps late, because the long wire from the pin to the clock root has
  resistance that a capacitance cannot show.
- `fwd_per_cycle` reads exactly 1.0 in the workload run, and 0.997 to 1.001 over other seeds.
- One mutant survives the testbench: an in-flight entry's parked flag stuck at 0. No port can show
  it, because a parked entry's only later event, the table read, clears the flag either way.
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
A whole `make signoff` takes about 10 minutes to GDS, 55 minutes of sign-off and 30 minutes of
readbacks and checks at eight threads (run 17).

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the block
off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD
and OpenSTA, KLayout, Verilator, Python 3 and rumur (Debian package, for `make model` only). The
ASAP7 platform of OpenROAD-flow-scripts must be in `$FLOW_HOME/platforms/asap7`. `tools/` holds
everything that names the synthesis, layout, simulation and equivalence tools, with their versions.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking derived
- `doc/interface.rst`: ports, registers, flit and message formats, and the rules of the device and home
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: the review findings and what covers each
- `model/README.rst`: the protocol models
- `runs/README.rst`: the run table and the run records
