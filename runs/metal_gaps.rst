Metal gaps over the whole die
=============================

Sign-off's ``drc`` on ASAP7 runs the flow's KLayout deck for the kit, and on a die of more
than 36 windows of 10 um it reads a sample of them: on the bank it reported "the deck ran on
36 of the die's 154 windows; --seed draws others" (``signoff run signoff/rc_bank.toml --only
drc``, run K5 below). The deck's spacing rules on M1 to M3 also leave gaps out. Its M1.S.1
reads

.. code-block:: text

   m1.space(18.nm).polygons.not_interacting(m1.edges.with_length(0..36.nm)).output("M1.S.1", ...)

so a gap under 18 nm is dropped from M1.S.1 as soon as its marker touches an edge of 36 nm or
less, and the rules for short edges (.S.2 to .S.5, 25 to 31 nm) drop it again as soon as it
also touches an edge of 36 nm or more. A gap under 18 nm between a wire's end (an edge of
18 nm) and another wire's side is then in no rule. M2 and M3 have the same lines; M1.S.2 also
writes its markers under a blank name. The kit allows no gap under 18 nm on M1 to M3 whatever
the edges' lengths, the longest edges needing the least.

The own check
-------------

``scripts/check_metal_gaps.py`` (``make metal-gaps``, one target per level) reads a level's
whole stream, the cells' layout included, merges each metal and lists every gap under the
kit's smallest spacing on that layer between any two edges, short ones too, in Euclidean
distance, within a polygon (notches) as well as between polygons: 18 nm on M1 to M3 (the .S.1
to .S.5 rules), 24 nm on M4 and M5 (.S.1 vertical, .S.2 horizontal), 32 nm on M6 and M7. It
exits 1 on any gap and 2 on a stream that it cannot read or whose M1 or M2 is empty. It does
not run the deck's other rules (widths, vias, line ends over the floor); those stay sign-off's.

``make metal-gaps-selftest`` (in CI) generates eleven small streams
(``tests/cases/metal_gaps/cases.py``) and holds the check to each one's exit code and line:

.. list-table::
   :header-rows: 1

   * - case
     - drawn
     - check
   * - m1_end_at_side, _17, _18
     - an M1 wire's end 12, 17 and 18 nm from another's side
     - 1 gap, 1 gap, pass
   * - m3_end_at_side
     - the same on M3 at 10 nm
     - 1 gap
   * - m2_corners, _13
     - two M2 corners 12 nm apart in x and y (17.0 nm), and 13 nm (18.4 nm)
     - 1 gap, pass
   * - m1_notch
     - a notch of 14 nm in one M1 polygon
     - 1 gap
   * - m4_tips
     - two M4 wires tip to tip, 20 nm
     - 1 gap
   * - in_instance
     - m1_end_at_side's gap (9 nm) inside a turned instance
     - 1 gap
   * - no_m1, missing_file
     - no M1; no file
     - exit 2

All eleven pass at this commit (``metal_gaps selftest: 11 passed, 0 failed``).

The flow's deck was run once by hand on the same generated streams (``klayout -b -r
asap7.lydrc``): it marked nothing on m1_end_at_side, m3_end_at_side, m1_notch and in_instance,
M2.S.6 (corner to corner) on m2_corners, and M4.S.2 on m4_tips.

A stock block: the flow's own example ``gcd`` on the ASAP7 platform, built by the installed
flow outside this repository, has no gap on any layer (2,182 polygons on M1, 1,401 on M2,
864 on M3).

Run K5: a clean rebuild
-----------------------

K5 is make on a clean checkout on a newly provisioned machine (``make -k gds-bank-final``,
``make -k gds-bank``) at 4e9ace6; the check ran at cbf509f. The banks' stage inputs are release
1.1's but for ``flow/scripts/eco.tcl``, which 4f6b937 changed and which the final bank runs
not at all (its release takes the detailed route's database). The final bank's placement wrote K3's database byte for byte
(SHA-256 ``3bc5a9d1...``), and its detailed route gave K3's count after every iteration. The
base bank ended as K3 did (setup -33.6 ps, TNS -191.1 ps, hold -0.1 ps), in 5_route 1,329 s
and 5_eco 2,219 s.

Base bank (``make metal-gaps-bank``): no gap on any layer (279,153 polygons on M1, 167,934 on
M2, 126,862 on M3, 48,113 on M4, 8,495 on M5). Sign-off's drc on the same stream, default
draw: pass, 36 of 154 windows, 13,402 markers in 11 rules that stock blocks break too.

Final bank (``make metal-gaps-bank-final``, K5's detailed route after iteration 16, 1,555
router violations as in K3; final stage: setup -220.7 ps, hold -54.0 ps, as K3):

.. code-block:: text

   FAIL M1 gaps under 18 nm (M1.S.1 to M1.S.5): 5 in 314345 polygons
   FAIL M2 gaps under 18 nm (M2.S.1 to M2.S.5): 37 in 204684 polygons
   FAIL M3 gaps under 18 nm (M3.S.1 to M3.S.5): 100 in 173964 polygons
   FAIL M4 gaps under 24 nm (M4.S.1, M4.S.2): 56 in 85421 polygons
   FAIL M5 gaps under 24 nm (M5.S.1, M5.S.2): 10 in 22585 polygons
   ok   M6 gaps under 32 nm (M6.S.1, M6.S.2): 0 in 0 polygons
   ok   M7 gaps under 32 nm (M7.S.1, M7.S.2): 0 in 0 polygons
   check_metal_gaps rc_bank_final: 208 gaps (fail)

The smallest are 2.0 nm on M3 (48.609, 72.462), M4 (55.764, 72.204) and M5 (42.108,
85.764) and 8.0 nm on M2 (41.247, 87.795); on M1 they are 17.0 nm, the first at (44.236,
84.609). Each of the 208 gaps was looked up by hand in the detailed route's marker report
(``reports/5_route_drc.rpt``, 1,555 markers): every one lies within 0.1 um of a router marker
on its own layer (M3 spacing 93 and shorts 7, M4 shorts 38 and spacing 18, M2 spacing 28 and
shorts 9, M5 spacing 10, M1 spacing 5). The gaps are therefore the route's unfinished part in
the band between the tag pairs and at the tag macros' inner corners, which sign-off's routing
check already fails on (rc_bank_final:routing), and not a fault that the router did not see.
The M4 width fault at (40.954, 88.428), a rule that this check does not take, lies at the
inner corner of tag way 0's macro (24.2 to 41.0 um by 88.4 to 130.4 um) among 11 router shorts
on M2 and M3 and one M3 spacing marker.

Sign-off's drc with another draw of windows (``signoff run signoff/rc_bank_final.toml --only
drc --seed 2``): 102 markers in rules that stock blocks do not break (M4.S.2 57, M4.AUX.3 14,
V4.S.1-2-3 13, M4.S.1 10, M5.S.2 8) and 18,783 in 13 stock rules; 19 of the 208 gaps lie at
its judged markers (M4.S.2 10, M4.S.1 5, M5.S.2 4), and none of the 142 on M1 to M3 has any
marker of the draw.

Base top (``make metal-gaps-top``, K5's top: make on the same checkout at ``nice 19``, its
fifth round's stream with the base bank merged; the flow's final stage read setup +6.2 ps
and hold +3.2 ps): no gap on any layer (1,725,356 polygons on M1, 982,136 on M2, 726,199 on
M3, 273,960 on M4, 58,702 on M5, 17,509 on M6, 7,002 on M7). This top's sign-off was not run.

Not run here: ``make metal-gaps-top-final``; the final top was not built to GDS before this
record. Its stream merges the final bank's layout into its bank instances, so the final
bank's gaps are in it with them.

What is open: the final bank's gaps follow its route, which does not converge in the band
(rc_bank_final:routing, with its attempts); no fix is in this record. The gaps stand in the
pending row ``metal-gaps`` with these figures.
