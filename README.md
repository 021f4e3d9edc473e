# Forecourt-HFG

Forecourt-HFG is the home-forwarding snoop gateway of one host link of the accelerator. The host's
directory forwards read-shared, read-own and invalidate requests for device-owned lines to it over
four RX lanes. The gateway looks each one up in its owned-line tags and its writeback race tracker,
snoops the device on the east edge when the device holds the line, and returns the line or a
completion to home over four TX lanes. It also carries the device's writebacks to home. The block is
one flat level, `hfg`, in ASAP7 at 1.0625 GHz at the slow corner, with 59,762 cells after layout
(run 10) and ten SRAM macros.

<img src="runs/images/run07_routed.png" width="260" alt="Routed layout of hfg, runs 07 to 10">

**Status: SIGNOFF PASS in runs 09 and 10.** The RTL is frozen at commit `f82932c` (specification,
section RTL freeze): 9,454 um2 of standard cells and 10,550 um2 of SRAMs in a core of 164.862 x
230.85 um, which 53% utilization and an outline 1.4 times taller than wide give. Run 10 is a whole
`make signoff` from a clean checkout of commit `1bb5f2e`, which holds the testbench as it stands;
later commits change only documents. `signoff/pending` lists no open item, and the run records in
`runs/` give each figure's source.

## Targets and results

The sign-off command measures the rows marked "sign-off"; the project's scripts in `scripts/`
measure the rest, on the same final layout.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| core_clk period at SS, setup slack | 941 ps, >= 0 | +35.4 ps | 10 (sign-off `slack`) |
| Hold slack, every mode and corner | >= 0 | +0.9 ps (func, FF) | 10 (sign-off `slack`) |
| Forwards per core cycle (workload run) | >= 1.0 | 1.0 | 10 (sign-off `goals`) |
| 64-byte responses per core cycle on TX | >= 0.5 | 0.5 | 10 (sign-off `goals`) |
| RX pins to snoop request, no contention | <= 10 cycles | 8.97 | 10 (sign-off `goals`) |
| The same, behind a grant of another set | <= 10 cycles | 8.78 | 10 (bench, races run) |
| Forwards per cycle, host 5 cycles late with its credits | >= 1.0 | 1.0 | 10 (bench, banks run) |
| core_clk skew, SS / FF | 80 ps | 33.9 / 33.4 ps | 10 |
| core_clk insertion, SS / FF | 350 ps | 306.4 / 192.0 ps | 10 |
| rx_fclk spread, worst lane / all lanes, SS | 25 / 50 ps | 4.9 / 8.1 ps | 10 |
| TX lane window, worst lane, SS / FF | 50 ps | 16.0 / 7.6 ps | 10 |
| TX window centre from tx_fclk, SS / FF | +-80 ps | -1.8 / +4.1 ps | 10 |
| Utilization | 53% | 53.04% | 10 |
| Outline, height over width | about 1.4 | 1.39 | 10 |
| SLVT share of cells | <= 25% | 1.3% | 10 |
| Flops behind clock gates | >= 85% | 97.4% | 10 |
| Idle power over full-load power | <= 15% | 14.0% | 10 |
| Static IR drop, VDD / VSS (estimate) | 2% | 1.48% / 1.64% | 10 (sign-off `ir`) |
| DRC, LVS, routing | clean | passed | 10 (sign-off) |
| Scan shift through all 16 chains | every chain | passed | 10 |
| Control outputs known after each reset (four-state) | none unknown | 0 unknown | 10 |
| Bench, coverage, mutants, gate simulation, equivalence | sign-off bars | passed | 10 (sign-off) |

SRAM power and every timing path through an SRAM rest on the kit's typical-only SRAM views and are
estimates.

## Known weaknesses

- Hold slack at the fast corner is +0.9 ps in sign-off, so little margin is left for a different
  extraction or a later ECO.
- In run 09's netlist 5,833 of the 10,602 hold buffers sit in chains that end at a scan input,
  because the chains are stitched by location before the clock tree, so that neighbouring flops often
  hang on different branches. Stitching again by clock leaf after the tree would save most of them.
- A four-state simulation of the workload run on the synthesized or final netlist shows the TX lanes
  unknown from the first snoop answer on. The epoch flop has no reset, and synthesis keeps its
  unknown power-up value, where the RTL's if statement settles it. Each answer's epoch is compared
  with that value, and the unknown result then opens the forward-buffer and TX clock gates. In
  silicon the epoch only has to agree with its own copy in the snoop IDs: runs with the epoch forced
  to 0 and to 1 both pass and give the same TX, report and snoop traffic cycle by cycle. The power
  simulations start the netlist from random two-state values, as the sign-off gate simulation does.
- The epoch bit is one bit wide, so a snoop left unanswered across two core resets looks current. The
  interface requires the device to answer every snoop of one epoch before the second reset ends.
- `fwd_per_cycle` reads exactly 1.0 in the workload run, and 0.997 to 1.001 over other seeds.
- One mutant survives the testbench: an in-flight entry's parked flag stuck at 0. No port can show
  it, because a parked entry's only later event, the table read, clears the flag either way. An RTL
  copy without the flag's hold term passes the stalls run too.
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
| `make gds views` | clock trees, routing, ECO, fill, GDS and the hand-off views (LEF, Liberty per corner, SPEF, netlist, SDC per mode) |
| `make signoff` | everything above, the whole sign-off run and the project's checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's checks of the targets that the sign-off command does not measure |
| `make model` | the Murphi protocol models (outside CI, about 20 minutes) |

`build/` holds every product and is never committed. Make it a link to a cache folder if you like.
A whole `make signoff` takes about 15 minutes to GDS and 50 minutes of sign-off at eight threads.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the block
off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, Python 3 and rumur (Debian package, for `make model` only). The ASAP7 platform of
OpenROAD-flow-scripts must be in `$FLOW_HOME/platforms/asap7`. `tools/` holds everything that names
the synthesis, layout, simulation and equivalence tools, with their versions.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking derived
- `doc/interface.rst`: ports, registers, flit and message formats, and the rules of the device and home
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `model/README.rst`: the protocol models
- `runs/README.rst`: the run table and the run records
