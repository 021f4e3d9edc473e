# Forecourt-HFG

Forecourt-HFG is the home-forwarding snoop gateway of one host link of the accelerator. The host's
directory forwards read-shared, read-own and invalidate requests for device-owned lines to it over
four RX lanes. The gateway looks each one up in its owned-line tags and its writeback race tracker,
snoops the device on the east edge when the device holds the line, and returns the line or a
completion to home over four TX lanes. It also carries the device's writebacks to home. The block is
one flat level, `hfg`, in ASAP7 at 1.0625 GHz at the slow corner, with ten SRAM macros and 50,680
instances after layout, fill and taps left out.

<img src="runs/images/run25_floorplan.png" width="300" alt="Floorplan of hfg: SRAMs, registers by unit, pin edges and clock root (run 25)">

**Status: SIGNOFF PASS, release 1.2, with one target missed.** The figures below come from the
layout of commit `42d8ff0` (run 25, a whole `make signoff` in a clean clone). Run 31, the release
run of tag `v1.2` (commit `5a036fd`, whose flow is `42d8ff0`'s), rebuilt it from a clean checkout
with an empty build and home folder: the same DEF byte for byte, SIGNOFF PASS with the record check,
both readbacks passed, and every project check passed but the idle-power ratio at SS, with the same
figures. The sign-off command measures the rows
marked "sign-off"; the project's scripts in `scripts/` measure the rest on the same final layout. The
idle-power ratio at SS, at most 15% asked, stays at 15.8% after the attempts of runs 20 to 30, so
`check_idle_power` fails and `make signoff` and `make checks` exit with an error on it; it is listed
in `signoff/pending` and under known weaknesses.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| core_clk period at SS, setup slack | 941 ps, >= 10 ps | +41.8 ps | 25, `42d8ff0` (sign-off `slack`) |
| Hold slack, func and shift at FF | >= 5 ps | +8.8 ps | 25, `42d8ff0` (sign-off `slack`) |
| Forwards per core cycle (workload run) | >= 1.0 | 1.0 | 25, `42d8ff0` (sign-off `goals`) |
| 64-byte responses per core cycle on TX | >= 0.5 | 0.5 | 25, `42d8ff0` (sign-off `goals`) |
| RX pins to snoop request, no contention | <= 10 cycles | 8.97 | 25, `42d8ff0` (sign-off `goals`) |
| The same, behind a grant of another set | <= 10 cycles | 8.78 | 25, `42d8ff0` (bench, races run) |
| Forwards per cycle, host 5 cycles late with its credits | >= 1.0 | 1.0 | 25, `42d8ff0` (bench, banks run) |
| core_clk skew over registers and SRAMs, SS / FF | 80 ps | 60.2 / 48.9 ps | 25, `42d8ff0` |
| core_clk insertion, SS / FF | 350 ps | 302.0 / 177.6 ps | 25, `42d8ff0` |
| rx_fclk spread, worst lane / all lanes, SS | 25 / 50 ps | 6.9 / 11.1 ps | 25, `42d8ff0` |
| TX lane window, worst lane, SS / FF | 50 ps | 13.0 / 7.6 ps | 25, `42d8ff0` |
| TX window centre from tx_fclk, SS / FF | +-80 ps | -15.7 / -4.2 ps | 25, `42d8ff0` |
| Utilization | 53% (52.5% to 53.5%) | 52.56% | 25, `42d8ff0` |
| Die, and height over width | <= 39,800 um2, about 1.4 | 39,044 um2, 1.39 | 25, `42d8ff0` |
| SLVT share of cells | <= 25% | 1.6% | 25, `42d8ff0` |
| Flops behind clock gates | >= 85% | 97.4% | 25, `42d8ff0` |
| Idle power over full-load power, TT (0.7 V, 25 C) | <= 15% | 12.6% (1.205 / 9.545 mW) | 25, `42d8ff0` |
| Idle power over full-load power, SS (0.63 V, 100 C) | <= 15% | **15.8% (1.255 / 7.916 mW), missed** | 25, `42d8ff0` |
| Standard-cell power at TT, idle / full load (release 1.2 goal) | <= 1.22 / 9.60 mW | 1.205 / 9.545 mW | 25, `42d8ff0` |
| Standard-cell leakage at SS, idle window (release 1.2 goal) | <= half of run 17's 0.887 mW | 0.316 mW | 25, `42d8ff0` |
| Hold buffers (release 1.2 goal) | <= 2,000 | 1,488 | 25, `42d8ff0` (instance report) |
| Static IR drop, VDD / VSS (estimate) | 2% | 1.32% / 1.28% | 25, `42d8ff0` (sign-off `ir`) |
| DRC, LVS, routing | clean | passed | 25, `42d8ff0` (sign-off) |
| Scan shift through all 16 chains | every chain | passed | 25, `42d8ff0` |
| Control outputs known after each reset (four-state) | none unknown | 0 unknown | 25, `42d8ff0` |
| Outputs known in a four-state netlist run, epoch initialized | none unknown | 0 unknown | 25, `42d8ff0` |
| Hand-off SDC read back on the hand-off SPEF, against sign-off | 1 ps asked, 1.5 ps held | 8 rows within 0.3 ps | 25, `42d8ff0` |
| Liberty views read back against the layout | no difference beyond 5 ps unexplained | passed | 25, `42d8ff0` |
| Bench, coverage, mutants, gate simulation, equivalence | sign-off bars | passed | 25, `42d8ff0` (sign-off) |

SRAM power and every timing path through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `runs/README.rst` has every run, and `runs/run19_31_power.rst` the record behind these
figures.

## Release 1.2

The release is tag `v1.2`, commit `5a036fd`. The RTL is still the one frozen at `f82932c`, and the
testbench is the locked one. Release 1.2 recovers power in the flow on the 1.1 outline
(163.242 x 228.69 um core, die 39,044 um2) with the 1.1 pin positions: the LEF and the pin table
of run 25 equal byte for byte those rebuilt from `080b9fe`, so chip integration keeps the 1.1 LEF. The Liberty views change: their timing
is the new layout's, and each now gives the block's leakage at its corner.

- Threshold voltage. Release 1.1 was all LVT and SLVT (270 RVT, 51,087 LVT, 967 SLVT cells). The
  clock tree stage and the routed ECO now swap every data-path cell whose paths keep 30 ps and
  25 ps of setup slack at SS to its RVT twin, except the clock network, the cells that drive output
  ports and the TX lane paths; hold repair uses RVT delay cells. The mix is 42,840 RVT, 7,033 LVT
  and 797 SLVT cells. Standard-cell leakage at SS with the idle activity fell from 0.887 to
  0.316 mW.
- Clock tree. The 84 clock gates on `core_clk` stand in rows just below the root, beside the root
  gates, so that the tree that runs at idle is short. Skew at SS 60.2 ps (1.1: 57.2), insertion
  302.0 ps (1.1: 310.6).
- Power at TT: idle 1.205 mW (1.1: 1.351), full load 9.545 mW (1.1: 9.989), ratio 12.6%
  (1.1: 13.5%). At SS: idle 1.255 mW (1.1: 1.907), full load 7.916 mW (1.1: 8.925), ratio
  15.8% (1.1: 21.4%).
- Hold buffers 1,488 (1.1: 2,948): 872 at east input ports and 6 more behind a gate there, 208 at
  SRAM inputs, 173 behind the rx lanes' reset gates (shift mode only), 96 at west input ports, 66 at
  scan inputs, 59 register to register, 7 from logic to a register, 1 behind a gate at a north
  input.
- Margins. Setup +41.8 ps (1.1: +36.2), hold +8.8 ps (1.1: +7.2) in sign-off.
- Checks. `check_idle_power` measures the ratio at TT and at SS and reports the power by group.

What stays open is listed in `signoff/pending` with its figure and cause: the idle-power ratio at SS
(15.8% against 15%), 173 hold buffers behind the rx lanes that serve shift mode only, the SDC
readback's single reference pin (within 0.3 ps of sign-off on this layout, over the limit on run
30's), the Liberty views' single pin capacitance on `core_clk`, and the `core_clk` trunk, which is
routed at the default width where the specification asks for twice the width and spacing.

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
those of 1.1 or 1.2.

## Known weaknesses

- The flow's own extraction leaves out via resistance, so after the routed ECO the flow reads hold
  about 3 ps better than sign-off on the 512-bit line paths. The ECO repairs to 10 ps for that reason.
  The hand-off SPEF is extracted with via resistance and reads sign-off's figures.
- The idle-power ratio at SS is 15.8%, over the 15% of the specification (run 25). What still
  runs at idle is mostly clock that cannot stop in this architecture: the clock pins of the 358
  ungated registers (289 of them in the rx_fclk domain, the 264 capture registers among them) and the
  RX tree that feeds them, and the tree from the root to the 84 clock gates that hang on `core_clk`
  itself, the race tracker's 64 entry gates among them, with the gates' own clock pins
  (`runs/run19_31_power.rst`). Run 30 moved the tree builder's balancing delay below those gates and
  swapped SLVT cells to LVT, and reached 15.2%, but its hand-off SDC then read hold at SS 1.6 and
  1.9 ps under sign-off, over the readback's limit, so it was not released. Putting the entry gates
  behind a gate of their own would stop most of that clock; that is an RTL change, which release 1.2
  does not make.
- The 797 SLVT cells leak 0.072 mW of the 0.316 mW at SS (run 25): 264 of them are the TX lane
  registers, which keep their cells because the TX lanes are the setup-critical paths, and XOR2 and
  XNOR2 do not become RVT, because the timer drops arcs of their FF RVT views that the SS views lack
  (1,272 of them stayed LVT).
- 59 register-to-register hold buffers remain (run 25), and 173 more serve shift mode only,
  behind the rx lanes' reset gates, where the rx capture clock reaches its registers late through the
  test clock tap's long wire to the mux at the rx_fclk pin. A tap at the pin cost more hold buffers
  than it saved (`runs/run19_31_power.rst`).
- The `core_clk` trunk from the pin to the root carries the double-width rule `clock_trunk`, but the
  router laid every M5 and M6 segment of it at the default width (each is marked `TAPER` in the final
  DEF of runs 25 and 30, as are `cfg_clk`'s), where the specification asks for twice the width and
  spacing. The cause is not traced.
- The plain hand-off SDC names one reference pin for the `core_clk` port budgets at both corners,
  while sign-off picks the pin nearest the mean at each corner alone. On run 25 every readback row is
  within 0.3 ps of sign-off; on run 17 one row differed by 1.1 ps and on run 30 two by 1.6 and 1.9 ps.
  The readback's limit is 1.5 ps, where 1 ps was asked.
- The TX launch delay is chosen among seven cells, so the TX window's worst margin moves in steps
  (36.5 ps with HB3xp67, 27.2 ps with HB4xp67 on run 17's layout).
- The idle-power figures rest on the testbench's idle and workload windows, two-state netlist
  simulation without cell delays (no glitch power), and the SRAMs' typical-only views.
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
A whole `make signoff` took 88 minutes at eight threads on a 15-core machine in run 31: 5 minutes
to GDS, 51 of sign-off with the views, 11 of the readbacks and 21 of the project checks.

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
