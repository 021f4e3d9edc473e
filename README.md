# Forecourt-HFG

Forecourt-HFG is the home-forwarding snoop gateway of one host link of the accelerator. The host's
directory forwards read-shared, read-own and invalidate requests for device-owned lines to it over
four RX lanes. The gateway looks each one up in its owned-line tags and its writeback race tracker,
snoops the device on the east edge when the device holds the line, and returns the line or a
completion to home over four TX lanes. It also carries the device's writebacks to home. The block is
one flat level, `hfg`, in ASAP7 at 1.0625 GHz at the slow corner, with ten SRAM macros and 52,705
instances after layout, fill and taps left out.

<img src="runs/images/run13_floorplan.png" width="300" alt="Floorplan of hfg: SRAMs, registers by unit, pin edges and clock root (run 13)">

**Status: SIGNOFF PASS, release 1.0.** The figures below come from the layout of commit `e53dcc3`
(run 13, a whole `make signoff`). Run 14, the release run of tag `v1.0` (commit `7f2296f`), rebuilt
it from a clean checkout byte for byte and gave SIGNOFF PASS with the same figures; both readbacks
and every project check passed. The sign-off command measures the rows marked "sign-off"; the
project's scripts in `scripts/` measure the rest on the same final layout.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period at SS, setup slack | 941 ps, >= 0 | +38.9 ps | 13, `e53dcc3` (sign-off `slack`) |
| Hold slack, func and shift at FF | >= 0 | +6.8 ps | 13, `e53dcc3` (sign-off `slack`) |
| Forwards per core cycle (workload run) | >= 1.0 | 1.0 | 13, `e53dcc3` (sign-off `goals`) |
| 64-byte responses per core cycle on TX | >= 0.5 | 0.5 | 13, `e53dcc3` (sign-off `goals`) |
| RX pins to snoop request, no contention | <= 10 cycles | 8.97 | 13, `e53dcc3` (sign-off `goals`) |
| The same, behind a grant of another set | <= 10 cycles | 8.78 | 13, `e53dcc3` (bench, races run) |
| Forwards per cycle, host 5 cycles late with its credits | >= 1.0 | 1.0 | 13, `e53dcc3` (bench, banks run) |
| core_clk skew over registers and SRAMs, SS / FF | 80 ps | 53.7 / 45.1 ps | 13, `e53dcc3` |
| core_clk insertion, SS / FF | 350 ps | 309.1 / 190.6 ps | 13, `e53dcc3` |
| rx_fclk spread, worst lane / all lanes, SS | 25 / 50 ps | 6.7 / 9.4 ps | 13, `e53dcc3` |
| TX lane window, worst lane, SS / FF | 50 ps | 15.5 / 9.0 ps | 13, `e53dcc3` |
| TX window centre from tx_fclk, SS / FF | +-80 ps | -6.4 / +3.2 ps | 13, `e53dcc3` |
| Utilization | 53% | 51.95% | 13, `e53dcc3` |
| Outline, height over width | about 1.4 | 1.39 | 13, `e53dcc3` |
| SLVT share of cells | <= 25% | 1.8% | 13, `e53dcc3` |
| Flops behind clock gates | >= 85% | 97.4% | 13, `e53dcc3` |
| Idle power over full-load power | <= 15% | 14.1% | 13, `e53dcc3` |
| Static IR drop, VDD / VSS (estimate) | 2% | 1.48% / 1.64% | 13, `e53dcc3` (sign-off `ir`) |
| DRC, LVS, routing | clean | passed | 13, `e53dcc3` (sign-off) |
| Scan shift through all 16 chains | every chain | passed | 13, `e53dcc3` |
| Control outputs known after each reset (four-state) | none unknown | 0 unknown | 13, `e53dcc3` |
| Outputs known in a four-state netlist run, epoch initialized | none unknown | 0 unknown | 13, `e53dcc3` |
| Bench, coverage, mutants, gate simulation, equivalence | sign-off bars | passed | 13, `e53dcc3` (sign-off) |

SRAM power and every timing path through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `runs/README.rst` has every run, and `runs/run11_15_hold_closure.rst` and
`runs/run14_release.rst` the records behind these figures.

## Release 1.0

The release is tag `v1.0`. The RTL is frozen at `f82932c` (specification, section RTL freeze), the
layout comes from the flow of `e53dcc3`, and later commits change the hand-off views, their checks
and the documents; the Liberty corner list change in `b0bf791` was rebuilt and gave run 13's DEF
byte for byte. Run 14 is a whole `make signoff` and `make views` from a clean checkout of the tagged
commit with an empty build folder and an empty home folder.

| Hand-off item | Make target | File |
| --- | --- | --- |
| GDS | `make gds` | `build/hfg/hfg.gds` |
| LEF abstract | `make views` | `build/hfg/views/hfg.lef` |
| Liberty, SS / TT / FF | `make views` | `build/hfg/views/hfg_slow.lib`, `hfg_typical.lib`, `hfg_fast.lib` |
| Netlist with scan chains | `make views` | `build/hfg/views/hfg.v` |
| SPEF | `make views` | `build/hfg/views/hfg.spef` |
| SDC per mode, plain | `make views` | `build/hfg/views/hfg_func.sdc`, `hfg_shift.sdc` |
| Pin order | `make views` | `build/hfg/views/hfg_pins.csv` |
| Readback of the SDC against sign-off | `make sdc-readback` | `build/hfg/views/sdc_readback.rpt` |
| Readback of the Liberty views | `make liberty-readback` | `build/hfg/views/liberty_readback.rpt` |
| Instance count by origin | `make report-instances` | `build/checks/instances.rpt` |

`doc/integration.rst` tells a chip team how to use them. SRAM-based figures in the views and reports
are estimates, and each Liberty view says so in its header.

What this release closes: hold is repaired at its causes (scan chains linked by clock leaf after the
tree, SRAM clocks set from their own slacks, input ports delayed at their port buffers, hold repair at
global routing only where it misses, the routed ECO to a 10 ps margin), which took the hold buffers
from 10,604 to 3,506 and sign-off hold from +0.9 to +6.8 ps. The hand-off constraints are plain SDC
and read back, the Liberty views match the notes and read back, the pin order is a file, and the
four-state netlist run is a project check.

What stays open, with its cause:

- Utilization is 51.95%, under the 52% at which a smaller outline was to be derived. A core of
  163.242 x 228.69 um (53%, 1.4) was tried in run 15. Its global routing left hold at -13.9 ps on the
  east line paths into the snoop interface, past the routing stage's limit of -5 ps. With that limit
  lowered by hand it routed at 52.85% and the ECO closed hold, with setup +15.3 ps and hold +8.1 ps in
  the sign-off command's slack group, but its other sign-off groups and the project's checks were not
  run. The release keeps the frozen outline.
- The register-to-register hold buffers (1,862) were counted but not reduced at their cause, the skew
  between neighbouring leaves against short paths.
- The known weaknesses below.

## Known weaknesses

- Sign-off reads hold 3.2 ps lower than the flow's timer on the 512-bit line paths that the routed
  ECO repairs, because it extracts the wires with via resistance. The ECO repairs to 10 ps for that
  reason, and the hand-off SPEF, which is the flow's extraction, reads those paths 3.2 ps better than
  sign-off.
- The epoch flop has no reset, so a four-state simulation of a netlist keeps it unknown where the
  RTL's if statement settles it, and `snpreq_data` and then the TX lanes go unknown. In silicon the
  epoch only has to agree with its own copies in the snoop IDs. The integration notes, section
  Gate-level simulation, give the flop's instance path and the force on its D input that initializes
  it, and `make check-gate-x` runs the workload test that way on the final netlist. The power
  simulations start the netlist from random two-state values, as the sign-off gate simulation does.
- The epoch bit is one bit wide, so a snoop left unanswered across two core resets looks current. The
  interface requires the device to answer every snoop of one epoch before the second reset ends.
- The forwarded clock's gate keeps the synthesis name `u_tx_out.u_forward_gate/u_cell`, whose `/`
  reads as a level of hierarchy in a SPEF, so a timer leaves its four pins unannotated.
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
A whole `make signoff` takes about 10 minutes to GDS, 45 minutes of sign-off and 25 minutes of
readbacks and checks at eight threads on the machine of run 13.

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
