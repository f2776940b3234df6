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

## Status

Not signed off. Both levels are placed at full size on the frozen outline. The bank is
routed, repaired on its extracted parasitics by the ECO stage and routed again with no
router violations (run B17e: B17's route, commit 41675d4, through the ECO stage of commit
4cece30). Its whole sign-off run passes 24 checks, DRC, LVS, equivalence, gate-level
simulation, IR drop and power among them; slack (setup -12.1 ps at SS on 3 endpoints,
hold -12.1 ps at FF on 19), clocks (port register skew 48.8 ps against 41.7 ps, clock pin
slew 76.7 ps against 60 ps) and electrical (2 pins over the slew bar) stay open, each in
`signoff/pending` with its figure and cause, and its figures are recorded in
`runs/signoff.csv` (SIGNOFF OPEN). The top has a clock tree within its skew bars and a global route without
overflow (G3, G4r), with setup 35.3 ps short there. Its detailed route at ten threads
(R2) brought the violations from 26,692 after the first iteration to 3 after the 30th,
and was still running, in its 51st iteration, when these figures were written; it has no GDS and no whole
sign-off run yet. Each row names the run that gave its figure, and the runs are listed in
`runs/runs.rst` with their commits.

| target | bound | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, placed, ideal clocks | -42 ps or better at placement, 0 at sign-off | bank -2.6 ps, top -1.9 ps (-26.0 ps after the pass-through pin change) | B10, P13, P15 (`runs/bank_backend.rst`, `runs/top_backend.rst`) |
| `core_clk` setup and hold, bank after the clock tree | 0 ps | setup +3.3 ps at SS, hold +7.4 ps at FF | B10 |
| bank at global route | no overflow, setup nearly met | no overflow after 29 extra iterations; setup -19.3 ps after repair, hold -49.2 ps left to the ECO stage | B17 (`runs/bank_backend.rst`) |
| top after its clock tree | 0 ps setup and hold, 42 ps skew | setup -41.0 ps, hold -82.6 ps (paths from the placed bank views left out of repair), skew 39.1 ps at the top registers, within 17.4 ps across the bank boundary | C9 |
| `pb_clk` skew at its registers | 50 ps | 49.3 ps | C9 |
| global route overflow, top | none | none after 20 extra iterations with the tree (114 while M6 kept a 10% margin); setup -35.3 ps, hold -190.3 ps at FF (paths from the placed bank views left out of repair) | G3, G4r (`runs/top_backend.rst`) |
| `core_clk` setup and hold, bank, extracted | 0 ps | setup -12.1 ps at SS, hold -12.1 ps at FF after the ECO stage (-74.2 ps and -53.6 ps before it) | B17e, B17R (`runs/bank_backend.rst`) |
| detailed route, bank | no violations | none after 22 iterations, and none after the ECO stage's 15 | B17, B17e |
| lookups per cycle, ports on different banks | 2.0 | 2.0000 | bench `test=workload` |
| hit latency, uncontended | at most 10 cycles | 8 | bench `test=workload` |
| lookups per cycle, random keys on a warm cache | 1.99 | 1.999 | bench `test=workload` |
| walks per cycle, mixed VRFs and lengths | 0.5 | 0.7006 | bench `test=workload` |
| eight-level walks alone | one every two cycles | 400 in 791 cycles (0.5044) | bench `test=walks` |
| coverage, lines and branches | 90% | top 99.85% and 99.24%, bank 100% and 100% | `make coverage` (`runs/verification.rst`) |
| mutants | 26 of 30 and 14 of 20 | top 26 and 15, bank 28 and 18 | `make mutants` |
| control outputs after reset, four-state | none unknown | none of 14,182 values | `make xcheck` |
| bank cells, base | about 23,000 | 22,934 at synthesis (23,331 before the one-hot miss key select), 24,292 placed | `runs/size.rst`, B13, B14 |
| bank cells, final | about 25,000 (corrected to 29,000) | 28,867 at synthesis (29,332 before the one-hot select), 30,742 placed | `make synth-bank-final`, F2 |
| top cells of its own | about 17,000 (corrected to 41,000) | 41,261 at synthesis, 46,782 placed | P13 |
| bank utilization outside the macros | 54% final, base about 50% | final 53.7% and 54.1%, base 42.2% | F1, F2, B10 |
| outline | about 1.3:1, frozen at RTL freeze | bank 108 x 131 um, die 365.5 x 276.2 um (100,962 um2, 1.32:1), frozen | `make floorplan-top` |
| channels between partitions | at most 12 um | 11.99 um | `make channels` |
| SLVT share | at most 35% | top 566 cells (P9), bank 13 of 32,290 cells after routing (B17) | `make slvt-share` |
| scan chains, shift and capture | every chain | bank 4 chains pass on the routed netlist (B17), top 18 on the placed one | `make scan-sim` |
| static IR drop | 0.5% bank, 2.5% top | bank 0.32% (ideal supplies at its M5 pins); top not run | B17e |
| clock skew at the bank's registers | 41.7 ps (5% of the period) | 98.8 ps at SS on the extracted bank (255.1 to 353.9 ps) | B17 (`make clock-skew-bank`) |
| sign-off | SIGNOFF PASS at every level | bank: 24 checks pass, slack, clocks and electrical open (`signoff/pending`); top: lock, design, bench, coverage, mutants and the early checks pass, no whole run | B17e, `make ci` |

### Closed

- Specification, interface and review table (`doc/`).
- Protocol models of fill, scan and update (`make model`).
- RTL of both levels, full size, and the testbench with its reference model, with
  coverage and mutants at their bars in CI.
- Both levels placed within 5% of the period on their designed floorplans.
- The outline, sized for the final revision at 54% of the bank's area outside its macros.
- The bank's global route, with the cells on the macros' nets fenced in front of them,
  its detailed route with no violations (B13, B15, B16, B17), the ECO stage's repair and
  route on the extracted parasitics (B17, B17e), GDS and timing views, and 24 of the 28
  sign-off checks on it (B17e).
- The top's global route without overflow (G3).

### Open

- The bank's timing after the ECO stage (B17e: setup -12.1 ps, hold -12.1 ps, port
  register skew 48.8 ps, clock pin slew 76.7 ps at TT, 2 pins over the slew bar). The
  gated trees' trunks that global route sends round a tag macro come up to 76 ps later
  than the tree's estimate. Each stands in `signoff/pending`.
- The top's setup at global route (the walker's step-gate enables, -35.3 ps), the slew of
  the pass-through input wires, its hold against routed bank views, the end of its
  detailed route (R2), GDS and its whole sign-off run.
- The project's checks that need routed levels: flat timing with extracted parasitics,
  skew across the boundary after routing, the top's IR drop with its bumps.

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
in 1,381 s at 1549beb and 1,337 s at 788002c (earlier: 1,192 s at 63297f0, 1,277 s at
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
- `eco/README.rst`: the final revision's patch.
