# Coolabah-RC

Coolabah-RC is the VPC route cache of the DPU, built in ASAP7 for 1.2 GHz at SS. Two
lookup ports each take one 40-bit key (VRF and IPv4 destination) per cycle. A 2x4
crossbar spreads the lookups over four identical cache banks, each a 4-way, 256-set
cache in five SRAMs. Misses merge per bank and go to a shared walker at the top, which
walks a leaf-pushed trie with 4-bit strides over four 2048x39 macros. Route updates
arrive as configuration packets, and every bank scans and clears the keys an update
covers before it is acknowledged. A 552-bit packet-buffer bus crosses the block in two
register stages on its own clock.

The top level `rc_top` holds four placed copies of the hardened partition `rc_bank`,
25 SRAMs in all. The base revision is in `rtl/`. The final revision (ECMP member
selection and group invalidate) is a patch in `eco/` that the build applies to a copy.

<img src="runs/rc_top_place.png" width="480" alt="rc_top after placement: four banks
beside a spine with the four trie macros, the root table, and the lookup and
configuration logic">

The top level after placement (run P11, before the outline grew to 365.5 um): banks `u_bank0` and `u_bank2` west in R0,
`u_bank1` and `u_bank3` east in MY, the trie macros in the spine.

<img src="runs/rc_top_route.png" width="480" alt="rc_top after detailed route and fill:
the pass-through wires cross the four banks on M6 and M7">

The top level after its detailed route (run R3), supplies hidden.

## Status

Not signed off. Both levels are routed to GDS on the frozen outline, and both have had
a whole sign-off run. The bank is routed, repaired on its extracted parasitics by the ECO
stage, whose repair estimates the nets it changes, and routed again with no router
violations (run E4: B17's route, commit 41675d4, through the ECO stage of commit c550a07).
Its sign-off run passes 25 checks, DRC, LVS, equivalence, gate-level simulation, IR drop,
power and electrical among them, with hold met; slack (setup -15.9 ps at SS on 7
endpoints) and clocks (port register skew 56.1 ps against 41.7 ps, clock pin slew 82.0 ps
against 60 ps) stay open in `signoff/pending`, and its figures are in `runs/signoff.csv`
(SIGNOFF OPEN). The top's detailed route (R3: G4r's database, route stage of commit ec749fd) ended
after its 20th iteration with 4 router violations, and went through the final stage,
without an ECO stage, to a GDS with the bank of run B17e (the ECO of commit 4cece30)
merged. Its sign-off run is SIGNOFF OPEN with 16 checks passing, recorded in
`runs/signoff.csv`: the top's tree was balanced against views of the placed bank, so
every path from a bank comes about 230 ps later than it allowed for (setup -258.4 ps), and
the other misses are listed with their causes in `signoff/pending`. Flat timing, the scan
shift simulation of all 22 chains and the other own checks have run on both routed
levels (R3 with B17e's bank). Each row names the run that gave its figure, and the runs are listed in
`runs/runs.rst` with their commits.

| target | bound | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, placed, ideal clocks | -42 ps or better at placement, 0 at sign-off | bank -2.6 ps, top -1.9 ps (-26.0 ps after the pass-through pin change) | B10, P13, P15 (`runs/bank_backend.rst`, `runs/top_backend.rst`) |
| `core_clk` setup and hold, bank after the clock tree | 0 ps | setup +3.3 ps at SS, hold +7.4 ps at FF | B10 |
| bank at global route | no overflow, setup nearly met | no overflow after 29 extra iterations; setup -19.3 ps after repair, hold -49.2 ps left to the ECO stage | B17 (`runs/bank_backend.rst`) |
| top after its clock tree | 0 ps setup and hold, 42 ps skew | setup -41.0 ps, hold -82.6 ps (paths from the placed bank views left out of repair), skew 39.1 ps at the top registers, within 17.4 ps across the bank boundary | C9 |
| `pb_clk` skew at its registers | 50 ps | 49.3 ps | C9 |
| global route overflow, top | none | none after 20 extra iterations with the tree (114 while M6 kept a 10% margin); setup -35.3 ps, hold -190.3 ps at FF (paths from the placed bank views left out of repair) | G3, G4r (`runs/top_backend.rst`) |
| `core_clk` setup and hold, bank, extracted | 0 ps | setup -15.9 ps at SS, hold met after the ECO stage (-74.2 ps and -53.6 ps before it; B17e: -12.1 ps and -12.1 ps) | E4, B17e (`runs/bank_backend.rst`) |
| detailed route, bank | no violations | none after 22 iterations, and none after the ECO stage's 35 | B17, E4 |
| detailed route, top | no violations | 4 after its 20th iteration (3 shorts, one spacing), as R2 had after its 18th | R3 (`runs/top_backend.rst`) |
| `core_clk` setup and hold, top, extracted | 0 ps | setup -258.4 ps at SS (paths from the banks), hold -32.6 ps at FF, no ECO stage | R3 |
| flat timing across the boundary | 0 ps | func setup -340.8 ps at SS, hold -212.7 ps at FF (`scan_en` to the banks) | R3 with B17e (`make flat-timing`) |
| lookups per cycle, ports on different banks | 2.0 | 2.0000 | bench `test=workload` |
| hit latency, uncontended | at most 10 cycles | 8 | bench `test=workload` |
| lookups per cycle, random keys on a warm cache | 1.99 | 1.999 | bench `test=workload` |
| walks per cycle, mixed VRFs and lengths | 0.5 | 0.7006 | bench `test=workload` |
| eight-level walks alone | one every two cycles | 400 in 791 cycles (0.5044) | bench `test=walks` |
| coverage, lines and branches | 90% | top 99.85% and 99.24%, bank 100% and 100% | `make coverage` (`runs/verification.rst`) |
| mutants | 26 of 30 and 14 of 20 | top 27 and 15, bank 30 and 18 | `make mutants` (`runs/verification.rst`) |
| control outputs after reset, four-state | none unknown | none of 14,182 values | `make xcheck` |
| bank cells, base | about 23,000 | 22,934 at synthesis (23,331 before the one-hot miss key select), 24,292 placed | `runs/size.rst`, B13, B14 |
| bank cells, final | about 25,000 (corrected to 29,000) | 28,867 at synthesis (29,332 before the one-hot select), 30,742 placed | `make synth-bank-final`, F2 |
| top cells of its own | about 17,000 (corrected to 41,000) | 41,261 at synthesis, 46,782 placed | P13 |
| bank utilization outside the macros | 54% final, base about 50% | final 53.7% and 54.1% placed, base 42.2% placed and 50.0% routed | F1, F2, B10, E4 |
| outline | about 1.3:1, frozen at RTL freeze | bank 108 x 131 um, die 365.5 x 276.2 um (100,962 um2, 1.32:1), frozen | `make floorplan-top` |
| channels between partitions | at most 12 um | 11.99 um | `make channels` |
| SLVT share | at most 35% | top 123 of 67,155 cells (0.2%, R3), bank 14 of 32,327 (E4) | `make slvt-share` |
| scan chains, shift and capture | every chain | all 4 bank chains and all 18 top chains pass on the routed netlists | R3 with B17e (`make scan-sim`) |
| static IR drop | 0.5% bank, 2.5% top | bank 0.32% (ideal supplies at its M5 pins); top with its bumps stopped on the parasitics of the pass-through port buffers | E4, R3 |
| clock skew at the bank's registers | 41.7 ps (5% of the period) | 104.8 ps at SS on the extracted bank (255.3 to 360.1 ps; B17e 96.6 ps) | E4 (`make clock-skew-bank`) |
| clock skew across the boundary | 41.7 ps | bank registers 57.3 to 80.0 ps after the top registers' mean | R3 with B17e (`make clock-skew-top`) |
| sign-off | SIGNOFF PASS at every level | bank: SIGNOFF OPEN, 25 checks pass, slack and clocks open; top: SIGNOFF OPEN, 16 checks pass, 13 open (`signoff/pending`) | E4, R3 |

### Closed

- Specification, interface and review table (`doc/`).
- Protocol models of fill, scan and update (`make model`).
- RTL of both levels, full size, and the testbench with its reference model, with
  coverage and mutants at their bars in CI.
- Both levels placed within 5% of the period on their designed floorplans.
- The outline, sized for the final revision at 54% of the bank's area outside its macros.
- The bank's global route, with the cells on the macros' nets fenced in front of them,
  its detailed route with no violations (B13, B15, B16, B17), the ECO stage's repair and
  route on the extracted parasitics (B17, B17e, E4), GDS and timing views, and 25 of its
  sign-off checks, hold and electrical among them (E4).
- The top's global route without overflow (G3), its detailed route to 4 violations (R3),
  final stage and GDS with the bank merged, and 16 of its sign-off checks (R3).
- The project's own checks on both routed levels (R3 with B17e): the scan shift
  simulation, SLVT share, utilization and channels pass; flat timing and the clock skew
  checks have run and fail, with the figures in the table.

### Open

- The bank's timing after the ECO stage (E4: setup -15.9 ps, port register skew 56.1 ps,
  clock pin slew 82.0 ps at TT). The gated leaves that drive 22 flops over up to 76 um and
  the global router's detours of clock nets round the congested centre are the traced
  causes. Each stands in `signoff/pending`.
- The top's tree against the routed bank's views (the probe G5 reached setup -174.7 ps at
  global route, from the banks' outputs into `u_resp_merge`), its hold repair over the
  banks' paths with room for its buffers in the pass-through regions, an ECO stage, the
  slew of the pass-through input wires, and a route that ends clean. The top was placed
  before two fixes that its sign-off run shows (a buffer on every scan port, and no scan
  port name on a tie net), so it is to be rebuilt from placement.
- The top's IR drop with its bumps and its power, stopped on the parasitics of the
  pass-through port buffers, whose names the flow now writes without brackets (not yet
  rebuilt).
- The bank's GDS has no passing run of its own, so the top's levels check stays open.

## Building

`make` builds the bank through placement and its views. The main targets:

| target | result |
|---|---|
| `make synth-bank synth-top` | netlists in `build/synth/` |
| `make place-bank place-top` | placed databases in `build/rc_bank/`, `build/rc_top/` |
| `make abstract-bank` | the bank's LEF and Liberty per corner, for the top |
| `make synth-bank-final` | the final revision's bank netlist, from `eco/final.patch` |
| `make early-bank early-top` | sign-off's early checks on the placed databases |
| `make check-floorplan check-floorplan-selftest` | the floorplan and scan check, and its cases that must fail |
| `make bench` | sign-off's lock, design and bench checks on the testbench |
| `make bench-final coverage-final mutants-final` | the same checks and sign-off's coverage and mutants on the final revision, with its bench from `eco/final_tb.patch` |
| `make model` | the Murphi models (about three minutes, outside CI) |
| `make cts-bank grt-bank route-bank eco-bank final-bank handoff-bank` | the bank's back end (the ECO stage repairs on the extracted routing), GDS and hand-off views |
| `make coverage mutants` | sign-off's coverage and mutant checks at both levels |
| `make xcheck xcheck-selftest` | the four-state reset simulation in Icarus, and its cases that must fail |
| `make own-checks own-checks-selftest` | scan shift simulation, SLVT share, utilization, channels, clock skew, flat timing |
| `make signoff` | `signoff run` at both levels, then the own checks |
| `make ci` | everything CI runs |

`THREADS` (default 4) sets the thread count of every tool, and runs repeat exactly at
a fixed count. Stages rerun when the content of their inputs changes.

## Testing

The test command is `.ci/run`, which installs what it needs and runs `make ci THREADS=8`:
the bench, coverage and mutants under sign-off, the four-state reset check, the bank
through global placement with the flow's checks, sign-off's early checks on both levels,
and the floorplan check with its self-test. On a clean clone with an empty HOME it passed
in 1,233 s at c550a07 (earlier: 1,381 s at 1549beb, 1,337 s at 788002c, 1,192 s at 63297f0, 1,277 s at
35674f9), each beside other runs on the machine, against an aim of 20 minutes.

## Tools

- `signoff` 1.6, the machine's sign-off command. Only its SIGNOFF PASS signs off the
  design, and the project writes no check of its own that it makes.
- Yosys with `read_slang`, OpenROAD 26Q2 and OpenSTA, and the ASAP7 platform of
  OpenROAD-flow-scripts (`FLOW_HOME`).
- Verilator 5 for the testbench, Icarus Verilog 13.
- rumur (Debian package) and a C compiler for `make model`.
- xvfb-run for the layout pictures.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, resets, scan and budgets.
- `doc/interface.rst`: ports, packet formats, orderings and resets as seen outside.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.
- `eco/README.rst`: the final revision's patch and its bench.
