Bank clock tree and global route
================================

The bank's first pass through the clock tree and global route, on the flow of
commit 05b5171 and later. Setup is judged at SS and hold at FF, both after the
tree with propagated clocks.

First pass (B1)
---------------

The clock tree met setup within 2.7 ps and hold with 6.6 ps to spare, and
global route had no overflow, but timing fell apart at global route:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - clock tree
     - -2.7
     - -11
     - +6.6
   * - global route, before repair
     - -101.2
     - -4,318
     - -26.3
   * - global route, after one repair round
     - -97.3
     - -1,316
     - -58.8

The north tag pair's 10 um pin gap held 631 cells (408 gates, 157 repair
buffers, 28 scan registers) under its 60% density cap, and the south gap 226.
About 280 SRAM nets leave each gap through its mouth, and the router sent them
round the cells. One clock leaf spanned 41 um of pins with 422 um of route
guides, and signal nets ran 8 to 10 times their pin span. We blocked both pin
gaps for cells.

Scan enable against the tree (B2)
---------------------------------

With the gaps blocked, the tree missed setup by 39.4 ps with a TNS of -62.8 ns.
Every failing endpoint was a scan flop's SE pin:

::

  u_miss.g_slot[21].tag[10]_reg/SE (SDFHx1_ASAP7_75t_L)  965.5 1004.9  -39.4 (VIOLATED)

The functional constraints time ``scan_en`` as a single-cycle input with the
bank's 500 ps budget outside, although it is held low in functional operation
and changes only in shift. The flow now reads ``constraints/scan_enable_flow.sdc``
after the functional constraints, which gives paths from ``scan_en`` four
cycles for setup and keeps their hold check. Sign-off holds ``scan_en`` low in
its functional mode and times it in shift. The scan shift simulation asserts
the four periods. The tree then met setup (+0.6 ps) and hold (+7.6 ps at FF).

Global route congestion (B2 to B3)
----------------------------------

B2's global route did not converge: three rounds of up to 100 extra iterations
each, with the clock nets' non-default rules dropped between rounds, and we
stopped it. The placement picture showed why. At a density of 0.75 the logic
was packed against the pin gaps' mouths, where the SRAM nets leave, while the
north-east and south-east corners of the bank stayed empty. B3 places at a
density of 0.62 with the placer's routability mode.

Pin gaps open again (B3 to B4)
------------------------------

B3 (blocked gaps, density 0.62, routability mode) met setup after the tree
(-0.1 ps, hold +6.3 ps), but its global route did not converge either, again
through three rounds of extra iterations. B1, with cells allowed in the gaps
up to 60%, had converged in 12 extra iterations. Blocking the gaps moved the
tag compare and the SRAM input registers away from the pins, so every SRAM net
had to leave its gap through the mouth. B4 restores the gaps' 60% cap and keeps
the lower density and the routability mode, which spread the logic out of the
mouths instead.

B4 did not converge either: two rounds of 100 extra iterations, and we stopped
it. Its clock tree met setup (+0.7 ps) and hold (+7.8 ps). The lower density
and the routability mode had not helped, so B5 returns to B1's density of 0.75
without the routability mode, with the RTL, constraints and tree of B4.

B5 met setup within 0.2 ps after the tree (hold +7.2 ps at FF, clock-pin slew
at most 60.3 ps at SS), and its global route again ran into a third round of
extra iterations, where we stopped it. B1 had converged in 12 extra iterations
on the RTL before the bank's completion sequencer change (24,256 placed cells
against 23,688) and with the clock gates' own scan enable tree. Which of the
two moved the congestion was not settled in this pass, and no congestion map
was written by the stage, because the router writes its report only at the end.
The bank stays at its clock tree, with no routed database, GDS or routed views.

A probe outside the flow ran the same global route on B5's tree with congestion
allowed and 20 extra iterations. It left 4,451 of overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              180469         74717           41.40%             7 /  1 / 2702
  M3              359976        174488           48.47%             1 /  6 / 542
  M4              282372         88028           31.17%             7 /  1 / 890
  M5              273080         70095           25.67%             0 /  5 / 317
  Total          1095897        407328           37.17%            15 / 13 / 4451

Of its 2,855 congestion regions, 2,832 are cells of zero capacity, and nearly
all lie between x 20 and 70 um and y 90 and 130 um, over and between the north
tag pair and at the mouth of its pin gap. The router is sending nets across the
north tag macros, where M2 to M4 are blocked, rather than out through the gap.
The south pair shows far less. That is where the next pass starts: the pin
gap's capacity and the macro's obstructions on M2 to M4 against the routes that
its 60% of cells and the SRAM nets need.

.. list-table::
   :header-rows: 1

   * - run
     - placement density
     - pin gaps
     - WNS after the tree (ps)
     - hold after the tree (ps)
     - global route
   * - B1
     - 0.75
     - 60% cap
     - -2.7
     - +6.6
     - converged, 12 extra iterations
   * - B2
     - 0.75
     - blocked
     - -39.4
     - +2.8
     - stopped in round 3
   * - B3
     - 0.62, routability
     - blocked
     - -0.1
     - +6.3
     - stopped in round 3
   * - B4
     - 0.62, routability
     - 60% cap
     - +0.7
     - +7.8
     - stopped in round 2
   * - B5
     - 0.75
     - 60% cap
     - -0.2
     - +7.2
     - stopped in round 3

Macro interface fences (B6 to B10)
----------------------------------

The probe's overflow lay over the north tag macros, where M2 to M4 are blocked.
Its nets ran between the north pin gap and cells east of the pair at the same
height:

::

  net5002 3 wire5001/A@18.2,122.8 u_tags.g_way\[0\].u_tag.u_ram/addr_in[1] load_slew5002/Y@69.3,126.9
  _10821_ 10 _37012_/A2@44.9,102.1 ... _29715_/A2@79.9,93.4 _29647_/Y@86.8,87.5

The placer's wirelength model cannot see that a net from a gap to a cell beside
the pair must run round through the gap's mouth. Of the 632 logic cells in the
north gap, 334 had no net to its macros, and the macros' own drivers, readers
and repeaters stood behind the pairs at the height of their pins. The legal site
nearest a pin inside a gap is behind the macros, so repair put its buffers there.

B6 fenced the gaps for the cells that read the macros and kept other logic out.
It did not converge either, because a compare gate in a gap brings two nets in
and one out for each bit that the read data alone would bring out, and repair
buffers still landed behind the pairs. B9 changed the plan:

- The gaps lose their rows, so that no cell stands in them. A placement
  blockage there instead makes the placer count its area against every fence
  and diverge (GPL-0305).
- Every cell on a tag macro's net is fenced in a column between the two mouths:
  the north pair's at the north mouth, the south pair's at the south mouth and
  those of both pairs halfway. The data macro's cells are fenced in the channel.
- Repair buffers on the tag macros' nets, and the buffers that feed them, join
  the column before each legalization (``flow/scripts/fences.tcl``).

A global route probe of B9's placement with two extra iterations then left 84
of overflow, against 3,258 for B6's, and the full global route after the tree
converged with none:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              190203         72348           38.04%             0 /  0 /  0
  M3              371706        167411           45.04%             0 /  0 /  0
  M4              292102         89185           30.53%             0 /  0 /  0
  M5              281060         52882           18.82%             0 /  0 /  0

B9's timing at global route was -169.5 ps before repair and -121.9 ps after. The
worst paths came from the set index inputs, whose registers had followed their
loads toward the macros, so that the hold buffers on those inputs stood on a
wire of about 100 um. B10 fences the port registers in a strip along the pin
edge, repairs slew once more after setup repair at global route (setup repair
removes buffers), and clocks each tag macro through a BUFx16f, since its clock
pin is 42 um from the column.

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - placement WNS (ps)
     - after the tree, setup / hold (ps)
     - global route
     - after global route repair, setup / hold (ps)
   * - B5
     - none, gaps capped at 60%
     - -30.9
     - -0.2 / +7.2
     - probe 4,451 overflow, not converged
     -
   * - B6
     - gap readers
     - -14.7
     - -7.1 / +7.5
     - not converged after 51 extra iterations
     -
   * - B9
     - column, channel
     - -7.0
     - +0.9 / +6.8
     - no overflow
     - -121.9 / -7.1
   * - B10
     - column, channel, port registers
     - -2.6
     - +3.3 / +7.4
     - no overflow
     - -14.4 after setup repair, hold below

B10's hold repair at global route found 1,077 endpoints, nearly all scan inputs
at -36 ps at FF (the tree had left +7.4 ps with placement parasitics). Every
buffer it placed rerouted its nets incrementally through the congested
gcells, and after 70 minutes it had not finished, so we stopped it. B11 ran
the same global route from B10's tree with the hold repair left out, to get a
first detailed route. Its setup after repair was -14.4 ps, but legalization
and the final incremental route left -94.3 ps:

::

  u_miss.miss_key[8]_reg/D (SDFHx1_ASAP7_75t_L)  986.7 1081.1  -94.3 (VIOLATED)
     1   28.0  370.7  130.8 1010.4 ^ _27118_/Y (NAND2x1_ASAP7_75t_L)

The miss key registers drive output pins, so B10 had fenced them at the pin
edge, 100 um from the entry select that feeds them. B12 fences only the input
registers. B11 went on to detailed routing anyway, outside the usual entry bar,
to see the first routed figures.

B11's detailed route (8 threads) left 21,962 violations after its first
iteration (about 13 minutes), 9,373 after the second and 9,323 after the
third. It was still running when this record was written, and so far it does
not converge. The violations were not yet sorted by place and rule, because
the router writes its report at the end.

B12's global route did not converge in 100 extra iterations (B10's took 58),
nor in the rounds that followed, and we stopped it after 561 extra iterations. The
convergence is therefore not yet robust, and the next pass looks at the
column's mouths and the clock nets' double spacing, which the router gave up
on some gated trees (GRT-0273). A probe of B12's tree with two extra iterations
left 214 overflow (M4 113, M5 89), between x 40 and 60 um and y 50 and 100 um,
around the column and the north mouth. Its worst net ran from a driver at
(79.9, 108.8) behind the north pair to four way-select gates fenced in the
channel, and was routed across the east tag macro.

.. figure:: rc_bank_place.png
   :width: 480

   The bank after placement in run B12 (-12.2 ps at SS with ideal clocks): the
   data macro on the west edge, the tag pairs along the north and south edges
   with empty pin gaps, the fenced column between the two mouths, the channel
   fence beside the data macro and the input register strip along the pin edge.

Walled-in corners and clock spacing (B13)
-----------------------------------------

B12's global route log shows why its iterations never ended. Each time the
router gave up the double spacing of a clock root net, it started its extra
iterations again from the first:

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs
  [INFO GRT-0102] Start extra iteration 1/100

The tree gave its 104 root nets that rule, most of them gated trees of the miss
entries beside the column. Probes of B12's tree with five extra iterations
then left 123 overflow without the rule. The rest sat east of the column,
where the placer had packed the cells to about 80% in 10 um bins (x 50 to 70
um, y 50 to 90 um) while the north-east rows and the outer edge stayed empty.

A lower density alone (0.62) made it worse, 491 overflow: the placer filled
the two corners of the outer edge north and south of the data macro. Those
corners are walled in by the data macro and the tag pairs, and no horizontal
wire crosses a macro below M5, so a net from a register there ran straight
over a tag pair through gcells without capacity (eight such nets gave 435 of
the 491). The placer's routability mode at the same density gave 2,877.

B13 changes three things:

- The walled-in corners are filled with fixed decoupling cells in the
  floorplan, ahead of placement. Cutting their rows instead lost the channel
  rails' only vias to the straps.
- The target density is the movable cells' share of the free rows plus 11
  points (0.592 for the base), so that the final revision spreads alike.
- The trees are built without the double-spacing rule, and the tag macros'
  clock wires are drawn at double width (below).

A probe with five extra iterations left 15 overflow, and the flow's global
route converged after 11 extra iterations, in 45 s:

.. list-table::
   :header-rows: 1

   * - result
     - B12
     - B13
   * - placed WNS / TNS, ideal clocks (ps)
     - -12.2 / -18.4
     - -3.2 / -14.4
   * - after the tree, setup / hold (ps)
     - -3.3 / +7.5
     - -0.8 / +7.7
   * - global route
     - not converged after 561 extra iterations
     - no overflow after 11
   * - setup at global route, before / after repair (ps)
     -
     - -133.4 / -37.0
   * - hold at global route, before / after repair (ps)
     -
     - -32.7 / -0.8

Setup repair at global route took the miss key registers from -118.2 to -37.0
ps. Their path starts at the picked entry's five-bit index, which selects one
of 22 keys for every key bit, so the index drives about 880 mux inputs through
nine levels of buffers:

::

  u_miss.picked_entry_q[0]_reg/QN ... load_slew5686/Y (fanout 21) ... wire5674/Y
  u_miss.miss_key[11]_reg/D (SDFHx1_ASAP7_75t_L)  1005.6 1042.7  -37.0 (VIOLATED)

The tag macros of the north pair are clocked from a buffer at their pin gap's
mouth, 43 um below the clock pin, and the tree's estimate gives that pin 84.7
ps of slew at SS against the limit of 60 ps. The estimate uses one resistance
per layer, so the double width of those wires shows only in extraction.

B13's detailed route (10 threads) converged in ten iterations and 11 minutes,
against B11's 9,323 violations after three:

::

  [INFO DRT-0199]   Number of violations = 13430.
  [INFO DRT-0199]   Number of violations = 3921.
  [INFO DRT-0199]   Number of violations = 3292.
  [INFO DRT-0199]   Number of violations = 235.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 242419 um.

Extraction then read the miss key path at -91.6 ps, 55 ps worse than global
route, with TNS -1,064.6 ps on 38 endpoints. The select net's wires are longer
and more resistive than the estimate: the net of one select buffer with 34
loads over 40 by 16 um carries 7.1 kOhm in the SPEF. Hold was -0.8 ps on 270
endpoints, although global route had estimated -32.7 ps before its repair.
Sizing in the ECO stage reached -80.3 ps, and the ECO's first runs showed two
faults of the stage itself, both mended before B14: rebuffering on the SPEF
stopped the resizer (signal 11), and extraction in the same session dropped
the router's patches, so the incremental route found broken nets
(``checkConnectivity break``).

One-hot miss key select (B14)
-----------------------------

The picked entry is now kept one-hot beside its index, and the key is an
AND-OR of the 22 entries' keys, so each select bit drives 40 gates. The bench
passes (16 of 16 runs) and the bank has 22,934 cells at synthesis instead of
23,331; the final revision's patch applies unchanged (28,867 cells).

Global route converged after 21 extra iterations, and setup repair reached
-9.2 ps. Hold repair then added 1.7% of area on 1,126 scan endpoints, and four
repair buffers over the north-west tag macro lay beyond the legalizer's
default reach of 27 um (DPL-0036). With a reach of 54 um, legalization moved
cells by up to 40.5 um, among them a clock leaf buffer, and after the final
incremental route setup read -69.3 ps, hold -54.1 ps and slew up to 515 ps
(limit 320). We stopped B14 early in its detailed route.

Hold left to the ECO (B15)
--------------------------

B15 repairs setup at global route with a margin of 20 ps and leaves hold to
the ECO stage, which reads the extracted routing. Global route converged after
22 extra iterations in 399 s for the stage, at -19.4 ps setup (``scan_passed``,
TNS -27.5 ps) after repair, and the detailed route ended with no violations
after 30 iterations (991 s, 10 threads).

Extracted, B15 reads -67.2 ps setup (``u_scan.len_q`` to ``entry_covered[9]``,
TNS -318.2 ps on 16 endpoints) and -43.4 ps hold at FF (613 scan paths, TNS
-4,946 ps). The ECO stage repaired slew on 20 nets, sized 25 cells, which took
its own setup estimate to -0.6 ps, and inserted 2,022 hold buffers (+1.7% of
area), which took hold to +8.0 ps. Routing only the changed nets then stopped
on a pin without an access point:

::

  [ERROR DRT-1231] Pin u_miss.g_slot\[41\].entry\[1\]_reg/SE does not have access point

Routing every net again from the guides went from 18,844 violations to 7 in
about 40 iterations and then stalled, an hour in. The ECO's hold buffers crowd
the scan paths beside the column, where B15's own route had needed 30
iterations.

First sign-off run of the bank (B15R)
-------------------------------------

To measure every check once, B15's routed database went through the final
stage (fill, extraction, GDS and the three timing views) without the ECO, into
a folder of its own, and ``signoff run`` read it with the bank's configuration
and only its file paths changed. Of 28 checks, 20 passed (lock, design, bench,
coverage, mutants, size, placement, macros, grid, routing, lvs, drc, power,
ir, crossings, corners, parasitics, sdc, constrained, exceptions), six are not
applicable, and these failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - structure, equiv, rtl
     - ``scan_out[0]`` with two drivers; 60 tag write-data bits and
       ``u_out.stage_tag_q[7]`` differ from synthesis
     - the tie net kept the port's name after scan stitching moved the port
       to the chain, so the written netlist drives the port from both (fixed
       in the stitching, not yet rerun)
   * - slack
     - setup -67.2 ps at SS, hold -43.4 ps at FF
     - no ECO on this database
   * - clocks
     - port register skew 76.3 ps at SS (bar 41.7 ps), clock pin slew up to
       79.1 ps at TT on 49 pins (bar 60 ps)
     - the extracted tree differs from its estimate, most at the entry
       registers behind their clock gates
   * - electrical
     - slew up to 397 ps on 21 pins (bar 320 ps); three scan ports without a
       port buffer
     - the last incremental route, and scan stitching that moves the port off
       its buffer
   * - gatesim
     - every run fails from the all-ones start: results valid at cycle 3
     - not yet found
   * - record
     - no row in ``runs/signoff.csv``
     - no run's figures are kept yet

Figures of the run: 22,929 cells at synthesis, cell area 4,555.2 um2, wire
length 240,300 um, power 39.7 mW on the workload at 0.833 ns (34.0 mW of it in the
SRAMs), static IR drop 0.31% (2.2 mV) against the bank's 0.5%, DRC and LVS clean (the kit has no LVS deck, so the
metal is traced to the cells' pins). The failures are listed in
``signoff/pending``.

With the tie net renamed by scan stitching (commit c95fd5d), a placement of
the bank read by ``signoff run --only structure,equiv,rtl`` passed all three
checks: no net with two drivers, the 16 unread flow-hash inputs allowed, and
every register and macro input equal to synthesis and to the RTL, the
register ``u_out.stage_tag_q[7]`` included. The whole run on a routed
database with that fix is still to be made.

The gate-level runs of B15R failed only from the all-ones start, with results
valid at cycle 3, one edge after the bench expects them clear. The bench held
both resets low from time zero, so the synchronizers' asynchronous reset saw
no edge, and flops that powered up set kept their state until the first clock
edge. In silicon the reset acts at once. The bench now lowers both resets 10
ps after time zero. With that, ``signoff run --only gatesim`` passed all 24
runs on the synthesized netlist and on the placed netlist with the renamed
tie net, from three random starts and from all ones, and the RTL bench still
passes its 16 runs.

Sign-off run of the current flow (B16R)
---------------------------------------

B16 rebuilt the bank with ``make route-bank`` from commit 63297f0, so with the
renamed tie net, and its detailed route again ended with no violations. Its
route went through the final stage without the ECO, as B15R did, and the
bank's sign-off configuration, with only its file paths changed, gave
SIGNOFF OPEN: 24 checks pass, among them structure, equiv, rtl and gatesim,
which had failed in B15R, and the four that fail are those listed in
``signoff/pending`` (slack, clocks, electrical and record), with the same
figures as B15R.

Clock estimates, scan ports and the ECO's route (P-a to P-c, B17, B18)
-----------------------------------------------------------------------

B16R's extracted clock tree was read against its estimates. The global router
keeps a clock net on the clock layers (then M4 and M5) only above the leaves,
so every leaf net, the gated leaves included, routes as a signal, mostly on M3
(``clknet_gated_21``: 89 um of its 140 um on M3). The tree had been built to
the estimate ``set_wire_rc -clock -layer M5`` (19 ohm/um). The settings now name
the layer of the clock estimate (``clock_wire_layer``): M3 for the bank. On B17's
route, extraction read about 44 ohm/um and 0.18 fF/um on the leaf nets with
their vias and 36 ohm/um on the nets above them, against 36 ohm/um and 0.15
fF/um for M3. The top keeps M5 until its own extraction. The bank's clock nets
above the leaves may now use M2 to M5, the leaves' own layers.

Three probes of the tree stage alone on B16's placement, and B17's first try,
judged the tree before B17:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold endpoints missed before the tree's hold repair
     - hold buffers at the tree
     - hold skew at FF (the tree's report)
   * - B16
     - as built (clock estimate on M5)
     -
     - 4,706
     - -89.1 ps
   * - P-a
     - clock estimate on M3
     - 3,282
     - 5,574
     - -98.2 ps
   * - P-b
     - P-a, and every register leaf brought to the latest one, as at the top
     - 4,112 (2,268 of them scan inputs)
     - stopped at 6,082 (RSZ-0060)
     - -81.9 ps before repair
   * - B17a
     - P-b with scan chains ordered by clock net (each gate's flops together)
     - 788
     - 2,145
     - -81.7 ps
   * - P-c
     - B17a without the leaf balance
     - 618
     - 1,494
     - -98.7 ps

The top's leaf balance works at SS: it brought the bank's registers within
342.8 to 374.3 ps at SS (the SRAMs latest, at up to 394 ps), but not at FF, where
a delay chain of BUFx4 cells and a tree of BUFx16f cells scale differently: the
register that the port budgets count from was clocked at 180.9 ps and a
capturing register at 227.6 ps (P-b). Its hold repair then ran out of buffers.
P-b also showed a fault in ``cts.tcl``: the procedure that brings the arrivals up
to date read the legalizer's options as a local variable, so the balance stopped
on its first pass. The top's balance calls the same procedure, so the top's tree
stage as committed since the options were added would have stopped the same
way; it now reads the global.

Chains ordered by clock net cut the hold misses at the tree from 4,112 to 788
endpoints (B17a), and to 618 without the balance (P-c), but the chains grew from
11.3 mm to 38.5 mm of wire, because a gate's flops lie up to 70 um apart. Global
route then kept 229 overflow (B17a, 353,129 um of wire against B16's 298,543 um)
and 164 (P-c, 336,232 um) after 100 extra iterations, in the column between the
tag pairs (x 49 to 55 um, y 53 to 82 um). Neither the ordering nor the balance
was kept.

B17 (``make route-bank`` and ``make eco-bank`` from commit 41675d4, four threads)
is B16's flow with the clock estimate on M3, the clock layers widened, and a
port buffer for every scan port that a chain starts or ends on: scan stitching
had left ``scan_in[0]``, ``scan_out[0]`` and ``scan_out[1]`` without one (B16R's
electrical check). Its tree inserted 5,570 hold buffers (setup -0.2 ps, hold
+7.8 ps on the estimate), global route converged after 29 extra iterations
(300,876 um), setup was -19.3 ps after repair there and hold -49.2 ps (no hold
repair at global route), and detailed route ended with no violations after 22
iterations (1,850 s). Extraction read setup -74.2 ps and hold -53.6 ps (850
endpoints), no better than B16R. The B17R row is this route through the final
stage without the ECO.

The hold that extraction reads and the tree's estimate misses comes from the
trunks of the gated trees. The net ``clknet_0_u_miss.g_entry[5].u_key_gate.gated_clk``
has its five pins between x 37 and 65 um at y 51 to 53 um, and global route sent
it round the south-east tag macro: down M3 beside the pin gap and beside the
macro to the die's bottom edge, along M4 below the macro and back up, 154.5 um of
wire. The second-level buffer behind it took 88.2 ps at FF extracted, against
19.3 ps on the tree's estimate, so the entry-key registers behind it are
clocked 76 ps later than estimated (215.9 ps against 139.7 ps at FF for
``entry_key[209]``), and scan shifts into them miss hold. The same
detour was on ``clknet_0_u_miss.g_entry[1]`` in B16R, with the clock on M4 and M5.
Global route reads it (-49.2 ps at global route against -53.6 ps extracted).

B18 repaired hold at global route instead, with the clock tree's cells held in
place in the legalization. It was stopped after 27 minutes without a first
progress line: the resizer routes every net it changes again with the global
router, one hold buffer at a time (``updateParasitics`` in ``makeHoldDelay``, seen
in a stack trace). B14 had inserted one buffer there.

The ECO stage then repaired B17 on the extracted routing: 26 cells resized for
setup, 1,827 hold buffers for 850 endpoints, 1,875 cells new, resized or moved.
Its first version took the wires off the changed cells' 1,762 nets and off the
14,666 nets of the cells beside them before the incremental global route, which
then routed those nets again one after another, and was stopped after 50
minutes. The nets beside the changed cells now lose their wires after the
incremental global route; the detailed route then ended with no violations after
51 iterations (65 minutes, 4,234 s for the stage), and no pin went without an
access point.

Sign-off runs of B17 (B17R and B17)
------------------------------------

B17R (B17's route through the final stage without the ECO, the bank's sign-off
configuration with only its file paths changed) gave SIGNOFF OPEN: 24 checks
pass and slack (setup -74.2 ps at SS, hold -53.6 ps at FF), clocks, electrical
and record were open. The three scan ports now have port buffers, so the
electrical check's port-buffer item passes.

B17 after the ECO stage, through ``make handoff-bank`` and the committed
configuration with ``--record``, gave 24 passing checks, DRC, LVS, routing,
equivalence, gate-level simulation, IR drop and power among them, with:

.. list-table::
   :header-rows: 1

   * - check
     - B16R (no ECO)
     - B17 (after the ECO)
   * - setup at SS
     - -67.2 ps
     - -40.6 ps (11 endpoints, ``u_scan.len_q[5]`` to ``entry_covered[19]``)
   * - hold at FF
     - -43.4 ps (613 endpoints)
     - -16.5 ps (100 endpoints; the five worst from input ports,
       ``fill_nexthop[18]`` the worst), -5.4 ps at TT
   * - port register skew at SS
     - 76.3 ps (bar 41.7 ps)
     - 50.1 ps, 44.6 ps at TT and FF
   * - clock pin slew at TT
     - 79.1 ps on 49 pins (bar 60 ps)
     - 74.7 ps on 50 pins
   * - signal slew at SS
     - 397 ps on 21 pins (bar 320 ps)
     - 419 ps on 8 pins
   * - scan ports without a port buffer
     - 3
     - 0
   * - cell area
     - 4,555.2 um2
     - 4,769.1 um2
   * - power on the workload
     - 39.7 mW
     - 39.8 mW

The project's own checks on B17's final netlist and SPEF: ``make scan-sim-bank``
passes (13 items: all four chains shift, capture and shift again, with the new
port buffers), ``make slvt-share-bank`` passes (13 SLVT cells of 32,290), and
``make clock-skew-bank`` fails: the registers' arrivals spread from 255.1 to
353.9 ps at SS (98.8 ps against 41.7 ps), the latest ``u_fill.leaf_q[0]``, the
register that sign-off's port skew names too.

The hold left after the ECO is on input ports. The port budgets count from the
register nearest the mean clock arrival, which the constraints pick when they
are read (``at_mean_arrival``), and the ECO stage read them before the extracted
parasitics, so it picked ``rsp_valid_reg`` where sign-off picks
``entry_key[738]_reg``. On B17's route, ``fill_nexthop[18]`` had +8.8 ps of hold
at FF against the first and -14.3 ps against the second. The ECO and final
stages now read the constraints again once the SPEF is in (commit 4cece30).

The record check wrote the run's figures to ``runs/signoff.csv`` and then failed
only because the pending row for it no longer had anything under it; the row
is removed. The verdict with the row removed was not run again in full. Slack,
clocks and electrical stay in ``signoff/pending`` with these figures.

ECO with the constraints read on the extracted parasitics (B17e)
-----------------------------------------------------------------

B17e ran the ECO stage of commit 4cece30 on B17's route: the constraints are read
again once the SPEF is in, so input hold counts from sign-off's register. It
found 978 hold endpoints (B17's ECO: 850), inserted 2,052 hold buffers, resized
26 cells, and its route ended with no violations after 15 iterations (2,341 s
for the stage). Through the final stage, GDS and views, the bank's sign-off
configuration with only its file paths changed gave 24 passing checks, with:

.. list-table::
   :header-rows: 1

   * - check
     - B17 (ECO of 41675d4)
     - B17e (ECO of 4cece30)
   * - setup at SS
     - -40.6 ps (11 endpoints)
     - -12.1 ps (3 endpoints, ``u_scan.len_q[2]`` to ``entry_covered[9]``)
   * - hold at FF
     - -16.5 ps (100 endpoints)
     - -12.1 ps (19 endpoints, scan shifts such as ``u_miss.answered_q[10]`` to
       ``u_miss.answered_q[5]``), -4.2 ps at TT
   * - port register skew at SS
     - 50.1 ps
     - 48.8 ps, 44.9 ps at TT and FF
   * - clock pin slew at TT
     - 74.7 ps on 50 pins
     - 76.7 ps on 49 pins
   * - signal slew at SS
     - 419 ps on 8 pins
     - 419 ps on 2 pins (``_38238_/A`` and ``compare_key[33]_reg/SI``)
   * - cell area
     - 4,769.1 um2
     - 4,785.5 um2
   * - IR drop, power
     - 0.32%, 39.8 mW
     - 0.32%, 39.8 mW

Its record check failed because ``runs/signoff.csv`` held B17's setup figure
(-40.6 ps, against a tolerance of 16.7 ps). The same database, placed where the
committed configuration reads the bank (``build/rc_bank``), then gave SIGNOFF
OPEN with ``signoff run signoff/rc_bank.toml --record`` at commit 5fc04df: 24
checks pass, slack, clocks and electrical are open with the figures above, and
its 19 figures are now the ones in ``runs/signoff.csv``.


Gated leaves cut at the tree (B19)
----------------------------------

The clock pins over the slew bar in B17e sit on eleven leaves: eight gated leaves, where one
``BUFx12f`` at the centre drives the 22 flops of a gate spread over up to 76 um, one
register leaf of 14 flops stretched 45 um along the column, and the two macro clock wires
up the pin gaps. Read with B17e's extraction at SS, 19 leaves have a clock pin over 60 ps.

B19 cut each gated leaf along its longer side into groups of at most 30 um, one buffer at
each group's centre (88 gated nets, 183 leaf buffers). The tree's hold repair then stopped
at the resizer's default bound of 20% of the instances (5,858 buffers, RSZ-0060) and
passed with a bound of 25% (5,873 buffers), with setup +2.0 ps and hold +7.7 ps on the
estimate. Global route was worse than B17's in every figure:

.. list-table::
   :header-rows: 1

   * - at global route
     - B17
     - B19
   * - setup at SS before and after repair
     - -144.9 ps, -19.3 ps
     - -287.0 ps, -152.1 ps
   * - hold at FF
     - -49.2 ps
     - -129.2 ps
   * - wire
     - 300,876 um
     - 303,419 um

The largest misses come from the root trunk ``clknet_0_core_clk_regs``, which the global
router sent round the congested centre: its guides span about 100 um more than B17's for
the same 74 um half perimeter, and ``clkbuf_2_3_0_core_clk_regs/A`` sees 404 ps of slew.
The tree's own change to the gated leaves did not cause that detour, but a small change to
the placement of the tree moves the router's detours of clock nets, and a run is judged at
global route. B19 was stopped before detailed route and not kept.

Second ECO round on B17e (E2)
-----------------------------

E2 ran the ECO stage once more on B17e's database and extraction. It found 4 slew misses
(the buffers that B17e's hold repair had put on ``_38238_``'s net among them), 3 setup
endpoints, fixed by sizing, and 184 hold endpoints at the 8 ps margin, for 213 buffers; its
route ended clean after 14 iterations. Sign-off, stopped once slack and electrical had been
read, was worse than B17e's: setup -37.1 ps at SS on 14 endpoints, a hold miss of
-21.9 ps at every corner, and 5 pins over the slew bar. The hold miss is a scan shift from
``u_miss.picked_select_q[21]`` straight to ``u_fill.nexthop_q[10]/SI``. Its clocks are as
in B17e (capture at 357.7 and 358.3 ps at SS), but the register's output, which drove ten
loads and 20.6 fF in B17e, drove three and 3.2 fF after E2's slew repair had buffered the
rest, and its delay fell from 137.8 to 75.1 ps. The hold repair that followed had timed the
changed net on its old extraction: a net that the resizer changes keeps the SPEF's values
unless the resizer has estimates of its own. With ``estimate_parasitics -global_routing``
after the incremental global route has started and the SPEF read over it, a probe on B17e
read the same worst and total slack as on the SPEF alone, and after the slew repair its
worst hold read -32.0 ps, down from -12.1 ps, so that the hold repair which follows sees
what the slew repair did. The ECO stage now reads the extraction that way.

Clock leaves cut in the ECO stage (E3)
--------------------------------------

E3 cut every clock leaf whose slowest pin saw more than 60 ps at SS on the extraction in
two, along its longer side, with a copy of the leaf's buffer at the far half's centre,
ahead of the repair (19 leaves: 18 gated leaves and ``clknet_leaf_2_core_clk_regs``). The
round found 1,053 hold endpoints and inserted 2,355 buffers. Its route did not converge: after
21 iterations it stood at 29 to 52 violations, shorts and spacing on M1, both in a first
run that kept the wires of the clock nets beside the changed cells and in a second that
routed them again. The estimator also refuses a net changed outside the resizer (EST-0104 after
an estimate from placement, EST-0005 after one from global route), so the cut leaves would
have been repaired on their old extraction. The cut was taken out of the stage and is open.

ECO with its changed nets estimated (E4)
----------------------------------------

E4 ran the ECO stage with the estimate on B17's route, with nothing else changed from B17e.
Its repair found 15 slew misses (30 buffers), 15 setup endpoints (18 cells sized, 4 pin
swaps) and 988 hold endpoints, for 1,358 hold buffers where B17e's stage had inserted 2,052
on the old extraction. Its route ended clean after 35 iterations (2,365 s for the stage).
Sign-off through the final stage, GDS and views, with the bank's configuration and only its
file paths changed:

.. list-table::
   :header-rows: 1

   * - check
     - B17e
     - E4
   * - setup at SS
     - -12.1 ps (3 endpoints)
     - -15.9 ps (7 endpoints, ``u_miss.picked_select_q[8]`` to ``u_miss.miss_key[11]``)
   * - hold
     - -12.1 ps at FF (19 endpoints)
     - met at every corner
   * - signal slew at SS
     - 2 pins over 320 ps
     - none
   * - port register skew at SS, TT, FF
     - 48.8, 44.9, 44.9 ps
     - 56.1, 43.7, 43.2 ps
   * - clock pin slew at TT
     - 76.7 ps on 49 pins
     - 82.0 ps on 57 pins
   * - cell area
     - 4,785.5 um2
     - 4,772.6 um2

DRC, LVS, routing and the other checks pass as in B17e. The committed configuration on E4's
files (``signoff run signoff/rc_bank.toml --record``, commit c550a07 with E4's rows in
``signoff/pending``) gave SIGNOFF OPEN: 25 checks pass, electrical among them, and slack
and clocks are open, with IR drop 0.32% and power 39.8 mW; its figures replace B17e's in
``runs/signoff.csv``. The project's own checks on E4's final netlist and SPEF: the scan
shift simulation passes on all four chains (13 items), the SLVT share is 14 of 32,327
cells, the utilization outside the macros is 50.0%, and the clock skew check fails with the
registers' arrivals from 255.3 to 360.1 ps at SS (104.8 ps; B17e: 96.6 ps). A second round
on E4's database
(E5) stopped in its slew repair, because the estimate found no complete global route for a
net of the first round's (RSZ-0074: "found route to 6 pins, expected 7"), so the stage keeps
one round.

.. figure:: rc_bank_route.png
   :width: 480

   The bank after the ECO stage's route and fill in run E4 (B17's route through the ECO
   stage of commit c550a07).

Leaves balanced as at the top (B20, not kept)
---------------------------------------------

The bank's registers spread over 105 ps after routing (E4), because the tree builder clocks a
gate's pin with the registers and the gated flops come later by the gate and its leaf. B20
took B17's placement through the tree with the top's balance, in which every leaf is delayed
to the latest one, with the macros' leaves kept on a BUFx16f driver and their wide wire, hold
repair allowed 30% of the cells and the kit's delay cells (settings of a scratch branch, not
committed).

.. list-table::
   :header-rows: 1

   * - after
     - B17
     - B20
   * - the tree
     - registers 236.8 to 326.8 ps (B20 before its balance), setup -0.2 ps, hold +7.8 ps,
       5,570 hold buffers, clock pin slew 84.7 ps
     - registers 342.0 to 385.8 ps, setup +1.2 ps, hold +6.6 ps, 4,139 hold buffers, clock
       pin slew 85.4 ps (a tag macro's pin; 99.0 ps before its leaf kept the BUFx16f)
   * - global route
     - no overflow after 29 extra iterations, setup -19.3 ps after repair
     - no overflow after 47 extra iterations, setup -180.2 ps before repair and -63.4 ps
       after; the incremental route after the repair had not finished in 50 minutes

The balance took the skew at the tree from about 90 ps to about 44 ps, at the cost of 77 ps
more insertion, but global route undid it: the 587 new leaf drivers and delay chains are
clock nets that the router takes round the congested centre, which the tree's estimate does
not see. B20 was stopped at global route. The bank's next attempt should shorten the gated
leaves instead (gates placed with their flops), rather than delay every other leaf.

The final bank's tree (probe)
-----------------------------

The final revision's bank, placed by the base's scripts at 53.2% (30,036 cells), stops in
the tree stage: hold repair at FF found 4,240 endpoints, the worst at -103.3 ps (hold skew
-157.3 ps), and ran out of buffers at the default bound of 20% of the cells (RSZ-0060, 7,186
buffers). With the bound at 30% it took 9,048 buffers and left setup at -119.1 ps after
legalization and clock pin slew at 129.3 ps. With the bound at 30% and the kit's delay cells
allowed, hold repair added 89 cells for 4.9% of the area, and the legalization after it moved
cells by up to 83.3 um (HPWL +70%), leaving setup at -380.2 ps. Neither setting was kept. The
final bank shows the base bank's tree faults at a higher density, so it follows the base's
tree work.

Small gates cloned by place (B21 to B24, not kept)
--------------------------------------------------

E4 misses the clock pin slew bar on 57 pins and the port register skew bar by 14.4 ps. In
B17e eight of the eleven leaves over the slew bar were gated leaves, where one ``BUFx12f`` at
the centre drives the flops of a gate too small for a tree of its own, spread over up to
76 um. B22 to B24 split those flops by place before the tree is built. The tree stage's
new step (gate clones, on only when the settings give ``gated_clone_span``) cuts a small
gate's flops at the widest gap along the longer side until every group fits within the span
in x and in y. The gate keeps the group nearest its clock pin, and every other group gets a
copy of the ``ICGx4`` at its centre, on the gate's clock, enable and scan enable nets and
with a gated net of its own. The copies are sinks of the tree, and the gated leaves step then
gives each gated net its buffer. The bank's settings leave the span unset.

All four runs took one placement (``make place-bank``, four threads) through the tree stage
of commit 59e1f52. B21 is the stage as is (``make cts-bank``), and it reproduces B17's tree
and global route. B22 sets the span to 25 um. B23 does the same and leaves groups of fewer
than 10 flops on the gate's own drive (a scratch change, not committed). B24 sets 40 um. The
figures below are the stage's own estimates at SS, from its summary and from its database.
The register arrivals leave out the SRAMs and are not sign-off's port register skew.

.. list-table::
   :header-rows: 1

   * - after the tree
     - B21
     - B22 (25 um)
     - B23 (25 um, no small leaf buffers)
     - B24 (40 um)
   * - copies added
     - none
     - 178 of 88 gates
     - 178 of 88 gates
     - 67 of 52 gates
   * - clock pins over 60 ps
     - 32 (30 gated flops, 2 tag macros)
     - 2 (tag macros)
     - 2 (tag macros)
     - 10 (8 gated flops, 2 tag macros)
   * - register arrivals
     - 236.8 to 326.8 ps
     - 261.8 to 359.5 ps
     - 241.1 to 359.5 ps
     - 228.1 to 335.7 ps
   * - setup skew (summary)
     - 204.9 ps
     - 175.7 ps
     - 175.7 ps
     - 161.1 ps
   * - setup, hold
     - -0.2 ps, +7.8 ps
     - +0.8 ps, +7.7 ps
     - +0.9 ps, +7.7 ps
     - +0.9 ps, +7.8 ps
   * - hold buffers
     - 5,570
     - 5,533
     - 5,734
     - 5,142
   * - worst clock gate enable
     - +1.3 ps
     - +5.1 ps
     - +1.2 ps
     - +0.9 ps

The copies cut the gated leaves as intended: in B22 no register clock pin is over 60 ps,
and the two pins left are the tag macros' (84.7 ps in every run). The registers spread
wider, though. The tree builder keeps clock gates on a branch of their own, apart from the
registers, and the copies put 178 more sinks on that branch across the whole bank. The 137
gates' clock pins came 20 to 90 ps later than in B21 (39 ps on average), so the flops below
the large gates' own trees are now the latest (up to 359.5 ps). In B23 the flops left on a
gate's own drive average 268.2 ps against 284.7 ps for B22's gated leaves, and the earliest
is at 241.1 ps, which widens the spread to 118.4 ps, so the leaf buffer stays.

B22 and B24 went through global route (``flow/scripts/grt.tcl`` unchanged), as did B21:

.. list-table::
   :header-rows: 1

   * - at global route
     - B21
     - B22
     - B24
   * - extra iterations to no overflow
     - 29
     - 31
     - 38
   * - setup at SS before and after repair
     - -144.9 ps, -19.3 ps
     - -332.3 ps, -111.4 ps
     - -205.8 ps, -29.3 ps
   * - hold at FF
     - -49.2 ps
     - -149.9 ps
     - -64.7 ps
   * - wire
     - 300,876 um
     - 309,611 um
     - 303,970 um

B22's worst path starts at ``u_scan.len_q[0]_reg`` below ``u_scan.u_update_gate``, whose
clock pin is at 374.7 ps against 217.2 ps in B21. The gate branch's root net
``clknet_0_core_clk`` drives 38.7 fF instead of 17.8 fF over a half perimeter of 74 um
instead of 52 um, and its guides add up to 216 um against 66 um in B21. The wire to
``clkbuf_2_2_0_core_clk`` alone takes 97.1 ps and arrives with 292.7 ps of slew. It is a
detour of the kind that B19 saw on the register trunk, now on the gate branch.
B24's gate branch routed as in B21 (17.7 fF, 8.4 ps to ``clkbuf_2_2_0_core_clk``). Its worst
path, like B21's, runs from ``u_scan.len_q[5]_reg`` to an ``entry_covered`` flag and is 10 ps
worse after repair, and its route took nine more iterations.

Neither run was better than B21 at global route, so detailed route, the ECO stage, the final
stage and the equivalence and structure checks on a final netlist were not run, and nothing
here is extracted or signed off. The step stays in the tree stage, unset for the bank. The
copies would need to be clocked from the register leaves beside them rather than from a
branch of their own, which was not tried.
