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

<img src="runs/rc_top_route.png" width="480" alt="rc_top after detailed route, its ECO,
clock and swap rounds and fill: four banks beside a spine with the four trie macros and the
root table">

The top level of the base revision after its detailed route, its five ECO, clock and swap
rounds and fill (run R15), supplies hidden. Banks `u_bank0` and `u_bank2` sit west in R0,
`u_bank1` and `u_bank3` east in MY, and the trie macros and root table in the spine between
them.

## Status

Neither revision is signed off. No level has reached SIGNOFF PASS, and every open item stands
in `signoff/pending` with its figure and cause.

Release 1.1 is commit 8bfdae8 (tag `v1.1`), built as run K3: a clean clone on a newly
provisioned machine, rebuilt by make from synthesis (started at 5704437 and taken on at later
commits up to 8f61b13, whose stage inputs are the same; the final top's sign-off at 51a8e93,
which adds only its frozen-layout exception). Its hand-off (`make handoff`, both revisions)
carries the bank's functional constraints as sign-off reads them: each corner's
`rc_bank_func_<corner>.sdc` is `constraints/rc_bank_func.sdc` less `set_driving_cell` followed
by `constraints/scan_enable_flow.sdc` (four cycles for setup from `scan_en`, hold at the launch
edge), the same file from which that corner's bank view was written. Release 1.0 (commit
6f46e69, tag `v1.0`, run K2) hands off the functional file alone, so it times those paths in
one cycle.

K3's recorded sign-off runs are all SIGNOFF OPEN but the base top's, whose recorded run
read FAIL on slack and clocks before they had pending rows (a second run with the rows read
every check but DRC the same and was stopped in it). Base bank: setup -33.6 ps, hold
-0.15 ps, port register skew 53.4 ps, clock pin slew 73.2 ps. Base top: setup -15.9 ps, hold
-0.88 ps, core_clk port register skew 48.8 ps, 10 pass-through inputs over the slew limit.
Final bank: released from its detailed route, which ends after iteration 16 with 1,555
router violations (143 shorts, setup -220.7 ps, hold -54.0 ps, port register skew 149.4 ps).
Final top: setup -23.0 ps, hold met, core_clk port register skew 47.4 ps, and the final
bank's DRC markers in its stream. The final revision keeps the base's outline, pins and macro
places at both levels (K2's DEF comparison).

Sign-off's DRC reads a large die in sampled windows (36 of the bank's 154) and the flow's deck
that it runs leaves out gaps under 18 nm on M1 to M3 at edges of 36 nm or less. The project's
own deck (`signoff/rules/metal_gaps.drc`, `runs/metal_gaps.rst`) marks every gap under each
metal's smallest spacing over the whole stream, and sign-off's drc runs it at every level
(items `own/metal_gaps/M1.GAP` to `M7.GAP`); `make metal-gaps` runs it while a level is
built. On K5's streams (a clean rebuild that repeats K3's banks, and its tops by make) the
base bank and base top have none; the final bank has 273 markers at 208 places (down to 2 nm),
every one at a violation that its detailed route left, and the final top 1,092, the final
bank's in each of its four instances. They fail sign-off's drc at both final levels, open
under `rc_bank_final:drc` and `rc_top_final:drc`; the stock deck's blind spots stand in
`signoff/pending` as `metal-gaps`, with its reason marked `tool:`. Routing the marked nets of
the final bank again (F26) did not bring its route's count down.

The top's setup and clock misses in K3 were traced to two steps of the flow (run R16,
`runs/top_backend.rst`): the ECO stage's setup repair unbarred every SLVT cell, delay cells
among them, and turned four buffers on the walker's request path into SLVT delay cells, and
the swap round swapped a leaf chain of core_clk to SLVT. With both fixed (a1908d6, after
the release), K3's repair round run again from its clock round meets setup (+23.8 ps), hold
(+1.4 ps at FF) and both clocks' port register skew (39.8 ps and 27.1 ps) at sign-off's
slack and clocks checks. Every ECO stage reads the fixed script, so make rebuilds from the
base bank's ECO stage on. In that rebuild (K4) the bank, whose repair could then no longer
take SLVT scan flops either, read -40.6 ps after its final stage (K3: -33.6 ps), so 4f6b937
lets the repair take them again. K4 started over from the bank's ECO stage and then wrote
K3's bank database and views byte for byte, so the top's stages up to routing stand and the
top reruns from its first ECO round; it has not finished at this commit, and no release
carries the fix.

| target | bound | base | final | run |
|---|---|---|---|---|
| sign-off, bank | SIGNOFF PASS | K3: OPEN (recorded), 25 checks pass; slack and clocks open (E6: 26 pass) | K3: OPEN (recorded), 22 checks pass; routing, DRC, LVS, electrical, slack and clocks open | K3, E6 |
| sign-off, top | SIGNOFF PASS | K3: FAIL (recorded, on the pending list before the top's slack and clocks rows), 24 checks pass; slack and clocks fail, electrical and levels open. R16: slack and clocks met (those checks alone). R15: OPEN (recorded), 26 checks pass; electrical and levels open | K3: OPEN (recorded), 24 checks pass; DRC (the final bank's markers in the merged GDS), slack, clocks, electrical and levels open | K3, R16, R15 |
| setup at SS and hold at FF, bank, extracted | 0 ps | K3: setup -33.6 ps on 11 endpoints, hold -0.15 ps (E6: -5.7 ps, +0.7 ps) | K3: setup -220.7 ps on 77 endpoints, hold -54.0 ps on 438, without the ECO's repair (K2: -221.9 ps, -69.3 ps) | K3, K2 |
| setup at SS and hold at FF, top, extracted | 0 ps | K3: setup -15.9 ps on 2 endpoints, hold -0.88 ps at SS and -0.18 ps at FF on one scan path each. R16: +23.8 ps, +1.4 ps. R15: +14.4 ps, +0.2 ps | K3: setup -23.0 ps on 1 endpoint (the base's request paths), hold met (+3.1 ps at FF) | K3, R16, R15 |
| metal gaps under the smallest spacing, whole stream | none | bank none, top none (K5) | bank 273 markers at 208 places, all at the route's markers; top 1,092, the bank's in each instance (K5) | K5 (sign-off's drc with the own deck, `make metal-gaps`) |
| router violations after the ECO stage | none | bank 0, top 0 after each of its rounds (K3, R16) | bank 1,555 after its detailed route's iteration 16, no ECO stage (1,565 in sign-off's rules); top 0 | K3 |
| port register skew at SS | 41.7 ps core_clk, 50 ps pb_clk | bank K3 53.4 ps (E6 56.4 ps); top K3 48.8 ps core_clk, pb_clk within 50 ps; R16 39.8 ps and 27.1 ps, both within at TT and FF too; R15 31.9 ps, 45.2 ps | bank 149.4 ps; top 47.4 ps core_clk, pb_clk within 50 ps | K3, R16, R15 |
| clock pin slew | 60 ps | bank K3 73.2 ps on 36 pins (E6 77.4 ps on 42); top within 60 ps at sign-off (K3), 55.6 ps (R16) | bank 302.8 ps on 127 pins; top 55.6 ps | K3, R16 |
| slew at cell inputs at SS | 320 ps | top: 10 pass-through input buffers over, up to 367.1 ps (K3; R15: 8, up to 386.8 ps) | bank: 122 pins over, up to 888.6 ps; top: 9 of the same inputs, up to 367.5 ps | K3, R15 |
| static IR drop | bank 0.5%, top 2.5%, 3% together | bank VDD 0.32%, VSS 0.26% (K2); top K3 VSS 2.47%, VDD 2.39% with the banks' current | bank VSS 0.35%, VDD 0.30%; top VSS 2.48%, VDD 2.39% with the banks' current; 2.83% together | K3, K2 |
| power | | bank 39.8 mW, top 229.6 mW in all | bank 40.7 mW, top 233.3 mW in all | K3 |
| flat timing across the boundary | 0 ps | R14: func setup +4.3 ps at SS, hold -9.7 ps at FF, shift hold +3.8 ps (K2: +6.3, -2.5, -0.8 ps) | not run | K2, R14 (`make flat-timing`) |
| skew at each level's registers | 41.7 ps core_clk, 50 ps pb_clk | bank K3 97.4 ps (E6 106.3 ps); top R14 59.3 ps and 72.8 ps (K2: 84.6, 166.5 ps); banks within -10.8 to -3.8 ps of the top's mean | not run | K2, R14 (`make clock-skew-bank clock-skew-top`) |
| scan shift through every chain | all pass | 4 bank and 18 top chains | the bank's 4 chains on its tree's netlist | K2, F11 |
| SLVT share | at most 35% | bank 0.1%, top 1.4% of 60,570 cells (R14) | not run | K2 |
| bank utilization outside the macros | 54% final, base about 50% | 50.0% routed | 53.2% placed, 58.5% routed (30,036 placed cells, 33,703 routed) | K2 (`make utilization` on the final bank's database) |
| channels between partitions | at most 12 um | 11.99 um | the same outline | K2 |
| outline, pins and macros of the final against the base | identical | | identical at both levels: die, 291 bank pins and 5 macros, 1,522 top pins and 9 macros | K2 (`make compare-def`) |
| lookups per cycle, ports on different banks | 2.0 | 2.0000 | 2.0000 | bench `test=workload` |
| hit latency, on-time hits | at most 10 cycles | 9 | 9 | bench `test=workload` |
| walks per cycle, mixed VRFs and lengths | 0.5 | 0.7243 | 0.7243 | bench `test=workload` |
| coverage, lines and branches | 90% | 100% and 100% at both levels | 100% and 100% at both levels | `make coverage coverage-final` at fbdf0ae |
| mutants killed | 26 of 30 and 14 of 20 | top 28 and 19, bank 30 and 20 | the same | `make mutants mutants-final` at fbdf0ae |
| control outputs unknown after reset | none | none of 14,182 values | not run | `make xcheck` |
| cells | bank about 23,000 (final about 25,000, corrected to 29,000), top about 17,000 (corrected to 42,000) | bank 22,929 at synthesis, 32,332 routed; top 42,255 at synthesis, 60,570 routed (R15) | bank 28,862 at synthesis, 33,703 routed; top 60,048 routed | K2 |
| outline | about 1.3:1 | die 365.5 x 276.2 um (1.32:1), bank 108 x 131 um | the same | `make floorplan-top` |

### Closed

- Specification, interface, review table and integration notes (`doc/`), and the protocol
  models of fill, scan and update (`make model`).
- RTL of both levels at full size, the testbench with its reference model, coverage and
  mutants at their bars in both revisions, and the workload's two lookups per cycle and
  hit latency of 9 cycles in both.
- Both revisions to GDS at both levels from a clean clone by make (K1, K2, K3): routing, DRC
  (in sign-off's sampled windows), LVS, equivalence, gate-level simulation, power and IR drop
  pass at both levels of the base and at the final top but for the final bank's markers (see
  Open). The base bank's and base top's whole streams have no metal gap under the smallest
  spacing (K5), and sign-off's drc reads the whole stream for such gaps through the own deck.
- The top's setup, hold and clocks at sign-off, met at every corner and mode: on K2's build
  (R15) and on K3's from its clock round with the fixed ECO stage (R16, sign-off's slack and
  clocks checks alone); K3's own top misses them (see Open).
- The scan shift simulation, SLVT share, utilization, channels and the skew across the
  boundary (R14 for the top).
- The final revision's scripted flow on the base's databases, with its own sign-off files,
  the DEF comparison (`make compare-def`, seen to fail on 16 bad cases) and the hand-off of
  both revisions (`make handoff`), whose bank constraints are those that sign-off reads
  (release 1.1).

### Open

- The bank's setup and clocks (K3: setup -33.6 ps, hold -0.15 ps, port register skew 53.4 ps,
  clock pin slew 73.2 ps on 36 gated leaves; E6: -5.7 ps, met, 56.4 ps, 77.4 ps on 42), which
  also keep the top's levels check open.
- A clean rebuild can differ from a recorded run. Placement's `optimize_mirroring` flips one
  cell or not from run to run (K1 and K3 differ in one flop's orientation, and every later
  stage follows), and on one thread the top's still flipped between two checkouts. Leaving the
  step out makes placement repeat at both levels but cost the base bank about 50 ps of setup
  slack at the tree (K4p), so the flow keeps it.
- The top's setup and core_clk skew in release 1.1 (K3): setup -15.9 ps in the base and
  -23.0 ps in the final revision on the walker's request paths, hold -0.88 ps at SS and
  -0.18 ps at FF on one walker scan path in the base, and core_clk's port register skew 48.8 ps
  and 47.4 ps against 41.7 ps. Traced to the ECO stage's setup repair, which took SLVT delay
  cells for buffers, and to the swap round's SLVT swaps on a clock chain; fixed at a1908d6
  (after release 1.1) and met at sign-off on K3's clock round (R16), but the full rebuild with
  the fix (K4) has not finished.
- CI takes longer than its aim of 20 minutes with the final revision in (about 2,750 s at
  f149651 and 2,452 s at f191100, each beside one route, 2,939 s at 9541b61 beside two,
  2,462 s at c7b7164 beside the bank's ECO stage, 1,459 s at c8791c0 beside the top's rounds,
  1,491 s at 5f15d13).
- Pass-through inputs over the slew limit at the top (10 in the base, up to 367.1 ps, and 9
  in the final revision, K3): the pins lie along the whole west edge and their wires cross
  the banks. All 10 pins lie within 30 um of the channel, but their buffers sit 40 to 62 um
  east in it, while the farthest pins' buffers take its mouth; routing them again gave the
  same wires.
- Flat hold across the boundary (-9.7 ps at FF in func, from bank 1's miss key into the
  walker's miss slots, R14) and the whole spread of each level's registers (top 59.3 ps on
  core_clk and 72.8 ps on pb_clk, R14; bank 97.4 ps, K3), which this project's own check takes
  against 5% of the period.
- The final bank's route, which ends after iteration 16 (K3): 1,555 router violations, 143
  shorts with VDD to VSS among them, 86 DRC markers in sign-off's sampled windows (28 more
  seen in the final top's stream; 102 in another draw, K5), 273 markers of the own deck for
  metal gaps at 208 places over its whole stream (K5, each at a router violation; 1,092 in the
  final top's stream), 122 input pins over
  the slew limit, setup -220.7 ps and
  hold -54.0 ps, port register skew 149.4 ps and clock pin slew 302.8 ps. The band between
  the tag pairs and the waiter slots' corner are 84 to 100% full with the final revision's
  1,514 extra flops, and neither the placement attempts (F16 to F21) nor the ECO stage (F23,
  F25, K2) found room, and routing the nets in its markers again (F26) fell behind the
  route's own count. The final top's levels and DRC checks follow from it.
- Sign-off's stock DRC deck leaves out gaps under 18 nm on M1 to M3 at short edges and reads
  a sample of a large die's windows; the own deck for metal gaps, which sign-off's drc runs
  on the whole stream, stands in for the gaps (pending row `metal-gaps`, marked `tool:`).
  Other rules, the M4 widths among them, are read in the sampled windows only.
- Mutant 9 at the top in both revisions (a clock gate's test enable, seen only with
  `scan_en` at 1) has neither a case nor a proof; top 12 and 93 are proved to change no
  output that the next unit reads (`make survivor-proofs`).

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
| `make early-bank early-top` | sign-off's early checks on the placed databases (`early-bank-final early-top-final` for the final revision) |
| `make check-floorplan check-floorplan-selftest` | the floorplan and scan check, and its cases that must fail |
| `make bench` | sign-off's lock, design and bench checks on the testbench |
| `make bench-final coverage-final mutants-final` | the same checks and sign-off's coverage and mutants on the final revision, with its bench from `eco/final_tb.patch` |
| `make model` | the Murphi models (about three minutes, outside CI) |
| `make cts-bank grt-bank route-bank eco-bank final-bank handoff-bank` | the bank's back end (the ECO stage repairs on the extracted routing), GDS and hand-off views |
| `make eco-top final-top eco2-top final2-top gds-top` | the top's two ECO rounds on its extracted routing, then (for `gds-top`) the rounds below, and its GDS with the bank merged |
| `make final3-top final4-top final5-top` | the clock round, the repair round on its extraction and the threshold swaps in place, with the top's final database in `build/rc_top/round5/` |
| `make coverage mutants` | sign-off's coverage and mutant checks at both levels |
| `make xcheck xcheck-selftest` | the four-state reset simulation in Icarus, and its cases that must fail |
| `make survivor-proofs survivor-proofs-selftest` | proofs that two surviving mutants change no output the next unit reads, and their cases that must fail |
| `make own-checks own-checks-selftest` | scan shift simulation, SLVT share, utilization, channels, clock skew, flat timing, metal gaps of the base's streams |
| `make metal-gaps metal-gaps-selftest` | the own deck for metal gaps (which sign-off's drc also runs) over the whole stream of each level of both revisions, and the generated cases that it must fail or pass |
| `make -k -j2 signoff` | both levels of both revisions to GDS (the final top by its ECO on the base's), `signoff run` at each level of each revision as soon as it is built, the own checks and the DEF comparison; each part's result in `build/signoff/status/` |
| `make ci` | everything CI runs, for both revisions |

Runs repeat exactly only at a fixed thread count, so the back-end stages run at counts
pinned in the `Makefile` whatever `THREADS` says: 4 for both revisions' banks, 8 for the top
and for the detailed route stages, whose results did not change with the count, and 1 for
placement at both levels, because at four the bank's `optimize_mirroring` flipped one flop or
not from run to run. The top's placement still flipped one buffer between two checkouts on
one thread, so a rebuild can differ from a recorded run from placement on
(`runs/bank_backend.rst`, section Placement from run to run). `THREADS`
(default 4) sets the sign-off runs and the checks. Stages rerun when the content of their
inputs or their thread count changes.

## Testing

The test command is `.ci/run`. It installs what it needs, makes the final revision's patched
RTL and bench and the top's netlist, and then runs `make -j2 ci THREADS=7`, two parts at a
time. For each revision CI runs the bank through global placement with the flow's checks,
sign-off's early checks on that placed bank and on the top's netlist against views of it, and
sign-off's bench, coverage and mutants. A final patch that needs fuzz or lands at an offset
fails CI at once. For the base alone it also runs the four-state reset check, the survivor
proofs and the floorplan check, each with its self-test, and the own metal gap deck's self-test.
CI does not run the back end's ECO rounds.

On a clean clone with an empty HOME CI passed in about 2,750 s at f149651 beside a detailed
route and a tree stage of eight threads each on the 15-core machine, in 2,452 s at f191100
beside one route, in 2,939 s at 9541b61 beside two, and in 2,462 s at c7b7164 beside the
bank's ECO stage at eight threads, all far over the aim of 20 minutes, in 1,459 s at
c8791c0 beside the top's rounds at `nice 19`, and in 1,491 s at 5f15d13 (with the own deck for
metal gaps), with little else running.
Before the final revision was in, CI took 1,032 s at 79b676f. The parts' times are in
`runs/verification.rst`, section CI with the final revision.

## Tools

- `signoff` 1.6, the machine's sign-off command. Only its SIGNOFF PASS signs off the
  design, and the project writes no check of its own that it makes. Where it can't serve the
  design, the row in `signoff/pending` says so with a reason that starts with `tool:`, and an
  own check stands in (now: `metal-gaps`, the own deck `signoff/rules/metal_gaps.drc`, which
  sign-off's drc runs as one of the project's decks).
- Yosys with `read_slang`, OpenROAD 26Q2 and OpenSTA, and the ASAP7 platform of
  OpenROAD-flow-scripts (`FLOW_HOME`).
- Verilator 5 for the testbench, Icarus Verilog 13.
- rumur (Debian package) and a C compiler for `make model`.
- SymbiYosys with yices for `make survivor-proofs`.
- xvfb-run for the layout pictures.
- KLayout (`klayout` in batch mode, for the own deck) and its Python module (`klayout`, with
  `PYTHON_EXE` or `python3`) for `make metal-gaps`; `.ci/run` installs them with apt and pip
  where they are missing.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, resets, scan and budgets.
- `doc/interface.rst`: ports, packet formats, orderings and resets as seen outside.
- `doc/integration.rst`: integration notes, with budgets, clocks, resets, scan, bumps, the bank's hand-off views and the open misses.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.
- `eco/README.rst`: the final revision's patch, back end, hand-off, sign-off files and bench.
