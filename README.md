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

The top level after its detailed route, two ECO rounds and fill (run R10), supplies hidden.

## Status

Not signed off. The figures below come from the runs that each row names, listed with their
commits in `runs/runs.rst`.

Release candidate K1 is `make -k -j2 signoff THREADS=6` on a clean clone (commit 9225c56, with
the later files of the same content for the stages that it ran). It rebuilds the base bank to
E6's figures exactly (SIGNOFF OPEN, 26 checks pass, setup -5.7 ps), now that the back end's
thread counts are pinned. Its top met setup and hold at every corner at sign-off, the
pass-through inputs included, but both ECO rounds left the route with violations (13,427 and
2,060), because the stage called the router again in the same session after a stop on a pin
without an access point. Each such attempt now runs in a process of its own (d649212), and the
top is to be rebuilt from its first ECO round; K1's top is not the release's. The final bank's
detailed route ended after its 21 iterations with 2,363 violations; its ECO stage, views, the
final top and the final revision's sign-off had not finished when these figures were taken.

The bank is routed, repaired on its extracted parasitics by the ECO stage and routed again
with no router violations (run E6: B17's route, commit 41675d4, through the ECO stage of
commit 7cf33d7, whose setup repair may take SLVT). Its sign-off run passes 26 checks, DRC,
LVS, equivalence, gate-level simulation, IR drop, power and electrical among them, with hold
met. Slack (setup -5.7 ps at SS on 4 endpoints) and clocks (port register skew 56.4 ps against
41.7 ps, clock pin slew 77.4 ps against 60 ps) stay open in `signoff/pending` (SIGNOFF OPEN,
`runs/signoff.csv`; E4, with LVT sizing only, read -15.9 ps). Balancing the bank's leaves as
the top does (B20) cut the skew at the tree but not at global route, and was not kept.

The top is routed with the current RTL (a register behind each bank's result bus and an
on-time lane rule, hit latency 9 against a bound of 10), against the routed bank's views
(E4). It was rebuilt from its floorplan with pass-through regions the whole channel long,
clock wires estimated on M3, both clocks balanced and the trees' roots without double
spacing (T3), and its detailed route ended clean after 6 iterations (R4). With the pass-through
input buffers spread over the region's first 64 um (T5), the stage-1 gate placed on its
input's buffer, and the clock gates fed from the register tree's trunks so that paths between
gates and registers share a clock path (T9), the route ended clean in 29 minutes. Its ECO stage
on the extracted routing, whose setup repair may now take SLVT with a margin of 25 ps, against
E6's bank views, gave R9 (setup -20.4 ps, whole sign-off run SIGNOFF OPEN with 25 checks
passing). A second ECO round on R9's final database and extraction, which estimates only the
nets that it changes, gave R10 (run by hand with the committed scripts; make now runs the
same round as `eco2-top` and `final2-top`): setup met at every corner and mode, whole sign-off
run SIGNOFF OPEN with 25 checks passing (recorded). Slack stays open on hold
alone (-0.43 ps at FF on 2 pass-through inputs), with clocks (port register skew 58.3 ps on
core_clk and 68.0 ps on pb_clk, clock pin slew 77.1 ps on 8 pins), electrical (10 pass-through
input wires over the slew limit) and levels (the bank has no passing run), in
`signoff/pending`. DRC, LVS, equivalence, the RTL match, gate-level simulation, power and IR
drop with the bumps pass. With the bank's recorded run in place, sign-off now adds each bank's
39.8 mW to the top's power (229.1 mW in all) and its current to the IR drop (VDD 2.34%, VSS
2.42%). R7, the same route through one ECO round with LVT sizing
only, read setup -22.1 ps and hold -0.5 ps, and R6, without the stage-1 gate's move and the
gate feeds, read setup -61.5 ps with hold, clock pin slew and pb_clk's skew met.

| target | bound | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, placed, ideal clocks | -42 ps or better at placement, 0 at sign-off | bank -2.6 ps, top -1.9 ps (-26.0 ps after the pass-through pin change) | B10, P13, P15 (`runs/bank_backend.rst`, `runs/top_backend.rst`) |
| `core_clk` setup and hold, bank after the clock tree | 0 ps | setup +3.3 ps at SS, hold +7.4 ps at FF | B10 |
| final bank after the clock tree and at global route | 0 ps; no overflow | setup -4.8 ps at SS, hold +0.7 ps at FF with 1,942 hold buffers (F8: 7,794), each clock gate's flops stitched nearest first; global route leaves 357 overflow after 50 extra iterations (F12: 1,455), and the detailed router went from 39,999 violations to 1,555 in 16 iterations and ended at 2,363 after 21 | F13, K1 (bank back-end record) |
| bank at global route | no overflow, setup nearly met | no overflow after 29 extra iterations; setup -19.3 ps after repair, hold -49.2 ps left to the ECO stage | B17 (`runs/bank_backend.rst`) |
| top after its clock tree | 0 ps setup and hold, 42 ps skew | setup -44.3 ps, hold -5.3 ps with 6,508 hold buffers, core_clk registers 575.0 to 619.8 ps, the banks' registers +6.9 to +32.2 ps from the top's mean, clock pin slew 52.3 ps (against the routed bank's views) | T2 (`runs/top_backend.rst`) |
| `pb_clk` skew at its registers | 50 ps | 20.1 ps after the tree (432.4 to 452.5 ps); R3 routed: port register skew 143.2 ps | T2, R3 |
| global route overflow, top | none | none after 37 extra iterations (T3, 1,030,492 um) and 27 (T1); T2, with double-spaced roots, not converged; earlier G3 none after 20 | T3, T1, T2, G3 (`runs/top_backend.rst`) |
| `core_clk` setup and hold, bank, extracted | 0 ps | setup -5.7 ps at SS, hold met after the ECO stage with SLVT in its sizing (-74.2 ps and -53.6 ps before it; E4 with LVT: -15.9 ps; B17e: -12.1 ps and -12.1 ps) | E6, E4, B17e (`runs/bank_backend.rst`) |
| detailed route, bank | no violations | none after 22 iterations, and none after the ECO stage's 35 | B17, E4 |
| detailed route, top | no violations | none after 4 iterations (T5, T9, K1), and none after the ECO stage's route (R7 to R10); K1's ECO rounds left 13,427 and 2,060 after router calls in the session of a stop on a pin without access | T9, R7, R10, K1 (`runs/top_backend.rst`) |
| setup and hold, top, extracted | 0 ps | met at every corner and mode after the second ECO round with the pass-through hold reference of the fast corner, on a route with 2,060 violations (K1); R10, before that reference: setup met, hold -0.43 ps at FF on 2 pass-through inputs (R9 after one round: -20.4 ps and -0.4 ps; R7 with LVT sizing: -22.1 ps and -0.5 ps; R3: -258.4 ps and -32.6 ps) | K1, R10 sign-off |
| flat timing across the boundary | 0 ps | func setup +29.3 ps at SS, hold -2.8 ps at FF (`u_bank1/u_miss.miss_key[10]_reg` into the walker's miss slots); whole design -20.4 ps and -2.8 ps; shift setup passes, shift hold +0.1 ps | R9 with E6 (`make flat-timing`) |
| lookups per cycle, ports on different banks | 2.0 | 2.0000 | bench `test=workload` |
| hit latency, uncontended | at most 10 cycles | 9, and 9 for every on-time hit of the bunched-hits case (`bench_on_time_hit_latency_max`) | bench `test=workload` |
| lookups per cycle, random keys on a warm cache | 1.99 | 1.9985 | bench `test=workload` |
| walks per cycle, mixed VRFs and lengths | 0.5 | 0.7243 | bench `test=workload` |
| eight-level walks alone | one every two cycles | 400 in 791 cycles (0.5044) | bench `test=walks` |
| coverage, lines and branches | 90% | top 100% and 100%, bank 100% and 100% | `make coverage` at fbdf0ae (`runs/verification.rst`) |
| mutants | 26 of 30 and 14 of 20 | top 28 and 19, bank 30 and 20 | `make mutants` at fbdf0ae (`runs/verification.rst`) |
| final revision's bench, coverage and mutants | as the base | bench 16 of 16 with the base's figures; top 100% and 100%, bank 100% and 100%; mutants top 28 and 19, bank 30 and 20 | `make bench-final coverage-final mutants-final` at fbdf0ae |
| control outputs after reset, four-state | none unknown | none of 14,182 values | `make xcheck` |
| bank cells, base | about 23,000 | 22,934 at synthesis (23,331 before the one-hot miss key select), 24,292 placed | `runs/size.rst`, B13, B14 |
| bank cells, final | about 25,000 (corrected to 29,000) | 28,867 at synthesis (29,332 before the one-hot select), 30,742 placed | `make synth-bank-final`, F2 |
| top cells of its own | about 17,000 (corrected to 42,000) | 42,264 at synthesis, 46,952 placed | T2 |
| bank utilization outside the macros | 54% final, base about 50% | final 53.7% and 54.1% placed, base 42.2% placed and 50.0% routed | F1, F2, B10, E4 |
| outline | about 1.3:1, frozen at RTL freeze | bank 108 x 131 um, die 365.5 x 276.2 um (100,962 um2, 1.32:1), frozen | `make floorplan-top` |
| channels between partitions | at most 12 um | 11.99 um | `make channels` |
| SLVT share | at most 35% | top 1.0% of 59,919 cells, bank 0.1% of 32,332 | R9 with E6 (`make slvt-share`) |
| scan chains, shift and capture | every chain | all 4 bank chains and all 18 top chains pass on the routed netlists, with the scan_mode and scan_en leads asserted; the final bank's 4 chains, stitched again along its tree, pass on its tree's netlist | R9 with E6 (`make scan-sim`), F11 |
| static IR drop | 0.5% bank, 2.5% top, 3% together | bank 0.32% (ideal supplies at its M5 pins); top with its bumps and the banks' power VDD 2.34%, VSS 2.42%; 2.74% together on VSS (R7 and R9 without the banks' power: VDD 2.28%, VSS 1.88%) | E4, R10 |
| clock skew at the bank's registers | 41.7 ps (5% of the period) | 106.3 ps at SS on the extracted bank (E4 104.8 ps, B17e 96.6 ps) | E6 (`make clock-skew-bank`) |
| clock skew across the boundary | 41.7 ps | bank registers -1.2 to +3.8 ps from the top registers' mean (R6: +25.0 to +33.8 ps); the top's own registers spread 90.9 ps on core_clk, 109.8 ps on pb_clk | R9 with E6 (`make clock-skew-top`) |
| sign-off | SIGNOFF PASS at every level | bank: SIGNOFF OPEN, 26 checks pass, slack and clocks open (E6, and K1 the same); top: K1 SIGNOFF FAIL with 25 passing, slack met but failed on its stale pending row (now removed), clocks, electrical and levels open; R10 SIGNOFF OPEN with 25 passing, slack (hold only), clocks, electrical and levels open; final revision: not run, the final bank's ECO stage and views have not finished | E6, K1, R10, F13 |

### Closed

- Specification, interface and review table (`doc/`).
- Protocol models of fill, scan and update (`make model`).
- RTL of both levels, full size, and the testbench with its reference model, with
  coverage and mutants at their bars in CI.
- Both levels placed within 5% of the period on their designed floorplans.
- The outline, sized for the final revision at 54% of the bank's area outside its macros.
- The bank's global route, with the cells on the macros' nets fenced in front of them,
  its detailed route with no violations (B13, B15, B16, B17), the ECO stage's repair and
  route on the extracted parasitics (B17, B17e, E4, E6), GDS and timing views, and 26 of its
  sign-off checks, hold and electrical among them (E6).
- The top with the current RTL: global route without overflow (T3, T9), detailed route
  with no violations (R4, T5, T9), the ECO stage on its extracted routing, final stage and
  GDS with the bank merged, and 25 of its sign-off checks, DRC, LVS, equivalence, mutants,
  power and IR drop with the bumps among them (R6, R7, R9).
- The project's own checks on both routed levels (R9 with E6): the scan shift simulation,
  SLVT share, utilization, channels and the clock skew across the boundary pass; flat
  timing and the skew at each level's registers have run and fail, with the figures in the
  table.
- A clean rebuild by `make -k -j2 signoff` reproduces the base bank's recorded run (K1 gives
  E6's figures to the digit), with the back end's thread counts pinned and stamped.
- The pass-through inputs' hold at the top, counted in the second ECO round from the fast
  corner's reference register as sign-off counts it: K1's sign-off meets setup and hold at
  every corner.
- The test ports' use by mode in the specification, with four-cycle paths to `scan_out` in
  functional mode asserted by the scan shift simulation.
- The DEF comparison of the final revision with the base (`make compare-def`, and its
  self-test of 16 bad cases), the integration notes, and the final revision's back-end, ECO
  and hand-off targets (run as far as the final bank's detailed route, which was stopped, F13).

### Open

- The top's ECO route. K1's two rounds left 13,427 and 2,060 router violations after router
  calls that followed a stop on a pin without an access point (DRT-1231) in the same session;
  the stage now makes each later attempt in a process of its own, which has not yet run on
  the top. K1's sign-off met setup and hold at every corner (its slack check failed only on
  the pending row, now removed), with the second round counting the pass-through inputs' hold
  from the fast corner's reference register as sign-off does (R10, before that: -0.43 ps at FF,
  where the flow read +5.0 ps). One round (R9) left -20.4 ps on the walker's step-gate
  enables, because the ECO's repair times the nets that it changes on the global route's
  estimate, which reads them faster than their extraction. R7 with LVT sizing only read
  -22.1 ps and -0.5 ps. R7 to R10 feed the clock
  gates from the register tree's trunks (`gate_feed_reach`), which took setup from -61.5 ps
  (R6) and cut the tree's hold buffers from 6,596 to 784 (T8, T9), because paths between gates
  and registers now share a clock path. The stage-1 gate now sits on its input's buffer, and
  its enable meets setup (R6: -61.5 ps). Opening the step gates on every decoded read (T6)
  moved the miss onto 756 step registers and was taken back.
- Clocks at the top (R9, T9's tree): port register skew 58.3 ps on core_clk and 68.0 ps on
  pb_clk, clock pin slew 77.1 ps on 8 pins at TT. The fed gates' flops come up to 35 ps after the other
  registers: the latest fed gates have a single delay stage, and the feed's first buffer and
  its wire from the trunk make them late, so they need an earlier trunk (setting the feeds by
  the gates' flops instead, T10, left the late end as it was and cost hold). R6, without feeds, met the slew and pb_clk's skew and read 56.3 ps on
  core_clk. In the functional constraints `scan_en` reaches every flop, so every register
  counts as a port register.
- Pass-through input wires over the slew limit (10 pins at SS, up to 391.9 ps, R9; R7: 9; R6: 8 and
  359.7 ps; R5: 17 and 537 ps). The pins lie along the whole west edge, up to 81 um from the
  channel, and the wires cross the banks to buffers that must stay in the region. The nets
  over the limit are detoured by the router. Spreading the buffers over the whole region (T4)
  lengthened most port wires, so the flow spreads them over the first 64 um (T5).
- Repair buffers on pass-through nets that legalization moves up to 100 um from the rows
  beside the region (R5; R6: `wire30785` on the stage-1 gate enable).
- The bank's timing after the ECO stage (E6: setup -5.7 ps, port register skew 56.4 ps,
  clock pin slew 77.4 ps at TT on 42 pins; E4 with LVT sizing: -15.9 ps). Its registers spread over 105 ps because the gated flops come
  late. The traced causes are the gated leaves that drive 22 flops over up to 76 um and the
  global router's detours of clock nets round the congested centre. Each stands in
  `signoff/pending`. Cloning the small gates by place (B21 to B24) cut the gated
  leaves' slew but spread the registers wider and made global route worse, so it is off. A
  second ECO round on E6's final database, as the top's, added 212 hold buffers against the
  bank's 8 ps hold margin and read -10.8 ps (E8), so the bank keeps one round.
- The final revision's bank has no finished route. Its tree stage stitches the scan chains
  again along the clock tree before hold repair, each flop followed by the nearest one below
  the same clock gate, and gives the slow leaves a driver per group: 1,942 hold buffers
  instead of 7,794, 4 clock pins over the slew limit instead of 352 (F13). Its global route
  leaves 357 overflow after 50 extra iterations (F12, stitched by serpentines: 1,455), at the
  tag pairs' pin gap mouths and in the columns under them. Every east-west net passes through
  the band between the tag pairs, because the tag macros block the horizontal layers, and the
  final revision fills that band to 66 to 93% of each 10 um bin (base: 43 to 72%). The
  detailed router went from 39,999 violations to 1,555 in 16 iterations, then to 8,689 in
  iteration 17, when its rip-up rules change, and to 2,363 after iteration 20 (K1); the flow
  now ends it after iteration 16 with what is left, and the ECO stage's router after 8. After iteration 3, two thirds of the violations
  lie in the columns under the pin gaps and in the band's rows east of them, 84 to 93% full
  (F22). On that route the ECO stage brought setup to -20.2 ps but stopped in hold repair,
  whose legalizer found no room for 24 cells after about 1,170 hold buffers (DPL-0036). With
  the kit's delay cells allowed, as at the top, hold repair reached -31.9 ps with 1% more
  area and legalized (F23), and the final bank's ECO now allows them, but its incremental
  route over the 13,753 nets beside the changed cells then read 194,210 violations after
  iteration 0 and 128,535 after iteration 1, so the final bank needs a route that closes
  before its ECO. Holding back rows of
  the band in global placement moved the cells into the south-east corner and raised the
  overflow (F16, F17, F19, F20), and the placer's routability mode gave 64,125 (F21). On K1's
  route the ECO stage with only abutting cells' nets rerouted (6,673 nets, against F23's
  13,753) read 86,394 violations after its route's first iteration (F25), so the final bank's
  ECO must take up far fewer nets; 235 of its 1,053 changed cells were swaps to SLVT, which
  keep their pins but are still routed again. The final bank's sign-off, GDS and views, and so the final top's ECO, have not
  run (`signoff/pending`, rows `rc_bank_final`).
- The bank's GDS has no passing run of its own, so the top's levels check stays open.
- One mutant survivor at the top with neither a case nor a proof in both revisions: 9 (a
  clock gate's test enable, seen only with `scan_en` at 1, where the ports define no result).
  Top 12 and 93 are proved to change no output that the next unit reads
  (`make survivor-proofs`). Top 22 (the walker's oldest-request choice) and the final
  revision's top 25 (the scan's group match) now have cases, phase 41 of `test=waiters` and
  the final bench's late group fill, each seen to fail on its mutant applied by hand.

## Building

`make` builds the bank through placement and its views. The main targets:

| target | result |
|---|---|
| `make synth-bank synth-top` | netlists in `build/synth/` |
| `make place-bank place-top` | placed databases in `build/rc_bank/`, `build/rc_top/` |
| `make abstract-bank` | the bank's LEF and Liberty per corner, for the top |
| `make synth-bank-final` | the final revision's bank netlist, from `eco/final.patch` |
| `make handoff-bank-final eco-top-final gds-top-final` | the final bank's back end and views, and the ECO of the routed base top against them (`eco/README.rst`) |
| `make handoff` | each revision's top GDS, bank views, netlists, SPEF and SDC in `build/handoff/` |
| `make early-bank early-top` | sign-off's early checks on the placed databases |
| `make check-floorplan check-floorplan-selftest` | the floorplan and scan check, and its cases that must fail |
| `make bench` | sign-off's lock, design and bench checks on the testbench |
| `make bench-final coverage-final mutants-final` | the same checks and sign-off's coverage and mutants on the final revision, with its bench from `eco/final_tb.patch` |
| `make model` | the Murphi models (about three minutes, outside CI) |
| `make cts-bank grt-bank route-bank eco-bank final-bank handoff-bank` | the bank's back end (the ECO stage repairs on the extracted routing), GDS and hand-off views |
| `make eco-top final-top eco2-top final2-top gds-top` | the top's two ECO rounds on its extracted routing, its final database in `build/rc_top/round2/`, and its GDS with the bank merged |
| `make coverage mutants` | sign-off's coverage and mutant checks at both levels |
| `make xcheck xcheck-selftest` | the four-state reset simulation in Icarus, and its cases that must fail |
| `make survivor-proofs survivor-proofs-selftest` | proofs that two surviving mutants change no output the next unit reads, and their cases that must fail |
| `make own-checks own-checks-selftest` | scan shift simulation, SLVT share, utilization, channels, clock skew, flat timing |
| `make -k -j2 signoff` | both levels of both revisions to GDS (the final top by its ECO on the base's), `signoff run` at each level of each revision as soon as it is built, the own checks and the DEF comparison; each part's result in `build/signoff/status/` |
| `make ci` | everything CI runs |

Runs repeat exactly only at a fixed thread count, so the back-end stages run at counts
pinned in the `Makefile` whatever `THREADS` says: 4 for both revisions' banks, 8 for the top,
and 8 for the detailed route stages, whose results did not change with the count. `THREADS`
(default 4) sets the sign-off runs and the checks. Stages rerun when the content of their
inputs or their thread count changes.

## Testing

The test command is `.ci/run`, which installs what it needs and runs `make ci THREADS=8`:
the bench, coverage and mutants under sign-off, the four-state reset check, the survivor
proofs with their self-test, the bank through global placement with the flow's checks,
sign-off's early checks on both levels, and the floorplan check with its self-test. On a clean clone with an empty HOME it passed
in 1,371 s at 663d3d0 (earlier: 1,182 s at 88802be, 1,170 s at 9225c56, 1,801 s at 294a52a, 1,806 s at 7d04b69, 1,913 s at 0bb2e9f, 1,886 s at 621b4e1, 1,527 s at 6674093, 1,919 s at ee4d124, 1,622 s at 8595430, 1,909 s at ec23a1c, 1,641 s at 7cf33d7, 1,224 s at d5fca17, 1,429 s at 9744aed, 1,381 s at acf2520, 1,084 s at 9396ede, 1,165 s at 294e681, 1,373 s at 59ab127, 1,357 s at d889fa6, 1,233 s at c550a07, 1,381 s at 1549beb, 1,337 s at 788002c, 1,192 s at 63297f0, 1,277 s at
35674f9), each beside other runs on the machine, against an aim of 20 minutes.

## Tools

- `signoff` 1.6, the machine's sign-off command. Only its SIGNOFF PASS signs off the
  design, and the project writes no check of its own that it makes.
- Yosys with `read_slang`, OpenROAD 26Q2 and OpenSTA, and the ASAP7 platform of
  OpenROAD-flow-scripts (`FLOW_HOME`).
- Verilator 5 for the testbench, Icarus Verilog 13.
- rumur (Debian package) and a C compiler for `make model`.
- SymbiYosys with yices for `make survivor-proofs`.
- xvfb-run for the layout pictures.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, resets, scan and budgets.
- `doc/interface.rst`: ports, packet formats, orderings and resets as seen outside.
- `doc/integration.rst`: integration notes, with budgets, clocks, resets, scan, bumps, the bank's hand-off views and the open misses.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.
- `eco/README.rst`: the final revision's patch, back end, hand-off, sign-off files and bench.
