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

The own deck
------------

``signoff/rules/metal_gaps.drc`` is a KLayout deck that marks every gap under the kit's
smallest spacing on each metal between any two edges, short ones too, in Euclidean distance,
within a polygon (notches) as well as between polygons, over the whole stream with the cells'
layout merged: 18 nm on M1 to M3 (the .S.1 to .S.5 rules), 24 nm on M4 and M5 (.S.1
vertical, .S.2 horizontal), 32 nm on M6 and M7. Its rules are ``M1.GAP`` to ``M7.GAP``; a gap
from corner to corner is one marker for each pair of facing edges, so it counts twice. It
stops on a stream whose M1 or M2 is empty. It does not take the deck's other rules (widths,
vias, line ends over the floor); those stay sign-off's.

Sign-off's ``drc`` runs it as the project's own deck at every level of both revisions
(``[decks] own`` in each level's flow file), on the whole stream and not in windows; its items
are ``own/metal_gaps/M1.GAP`` to ``M7.GAP``. ``make metal-gaps`` (one target per level) runs
the same deck in KLayout's batch mode through ``scripts/check_metal_gaps.py``, which lists the
markers by rule and place and exits 1 on any marker and 2 when the stream cannot be read, the
deck stops or its report lacks a rule.

``make metal-gaps-selftest`` (in CI) generates eleven small streams
(``tests/cases/metal_gaps/cases.py``) and holds the deck, through that script, to each one's
exit code and line:

.. list-table::
   :header-rows: 1

   * - case
     - drawn
     - deck
   * - m1_end_at_side, _17, _18
     - an M1 wire's end 12, 17 and 18 nm from another's side
     - 1 marker, 1 marker, pass
   * - m3_end_at_side
     - the same on M3 at 10 nm
     - 1 marker
   * - m2_corners, _13
     - two M2 corners 12 nm apart in x and y (17.0 nm), and 13 nm (18.4 nm)
     - 2 markers (one gap), pass
   * - m1_notch
     - a notch of 14 nm in one M1 polygon
     - 1 marker
   * - m4_tips
     - two M4 wires tip to tip, 20 nm
     - 1 marker
   * - in_instance
     - m1_end_at_side's gap (9 nm) inside a turned instance
     - 1 marker
   * - no_m1, missing_file
     - no M1; no file
     - exit 2 (the deck stops; the stream is not read)

All eleven pass at this commit (``metal_gaps selftest: 11 passed, 0 failed``).

The flow's deck was run once by hand on the same generated streams (``klayout -b -r
asap7.lydrc``): it marked nothing on m1_end_at_side, m3_end_at_side, m1_notch and in_instance,
M2.S.6 (corner to corner) on m2_corners, and M4.S.2 on m4_tips.

A stock block: the flow's own example ``gcd`` on the ASAP7 platform, built by the installed
flow outside this repository, has no gap on any layer (2,182 polygons on M1, 1,401 on M2,
864 on M3; read by the first form of the check, below).

Until this commit the own check was a Python script of its own (cbf509f) that measured the
same gaps with KLayout's region space check and counted each place once; the K5 figures below
that name it come from that script, and the sign-off figures from the deck.

Run K5: a clean rebuild
-----------------------

K5 is make on a clean checkout on a newly provisioned machine (``make -k gds-bank-final``,
``make -k gds-bank``) at 4e9ace6; the check ran at cbf509f. The banks' stage inputs are release
1.1's but for ``flow/scripts/eco.tcl``, which 4f6b937 changed and which the final bank runs
not at all (its release takes the detailed route's database). The final bank's placement wrote K3's database byte for byte
(SHA-256 ``3bc5a9d1...``), and its detailed route gave K3's count after every iteration. The
gap counts in this section are places, from the check's first form at cbf509f. The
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
on M2 and M3 and one M3 spacing marker. The flow's deck, run by hand on a 10 um clip of the
stream around it (``klayout -b -r asap7.lydrc``), marks it under M4.W.5: an M4 piece 43 nm
long, x 40.954 to 40.997 um at y 88.416 to 88.440 um, against 44 nm (its other M4.W.5 markers
lie on the clip's edges, where the clip cuts wires). Neither of sign-off's draws (the default one and --seed 2, below) marks
it, so it stands in the pending row rc_bank_final:drc by this figure.

Sign-off's drc with another draw of windows (``signoff run signoff/rc_bank_final.toml --only
drc --seed 2``): 102 markers in rules that stock blocks do not break (M4.S.2 57, M4.AUX.3 14,
V4.S.1-2-3 13, M4.S.1 10, M5.S.2 8) and 18,783 in 13 stock rules; 19 of the 208 gaps lie at
its judged markers (M4.S.2 10, M4.S.1 5, M5.S.2 4), and none of the 142 on M1 to M3 has any
marker of the draw.

Base top (``make metal-gaps-top``, K5's top: make on the same checkout at ``nice 19``, its
fifth round's stream with the base bank merged; the flow's final stage read setup +6.2 ps
and hold +3.2 ps): no gap on any layer (1,725,356 polygons on M1, 982,136 on M2, 726,199 on
M3, 273,960 on M4, 58,702 on M5, 17,509 on M6, 7,002 on M7). This top's sign-off was not run.

Final top (``make -k gds-top-final`` on the same checkout at ac0b756, which took the final
top's ECO from K5's base top against the views of K5's final bank, then ``make
metal-gaps-top-final``):

.. code-block:: text

   FAIL M1 gaps under 18 nm (M1.S.1 to M1.S.5): 20 in 1866135 polygons
   FAIL M2 gaps under 18 nm (M2.S.1 to M2.S.5): 148 in 1129179 polygons
   FAIL M3 gaps under 18 nm (M3.S.1 to M3.S.5): 400 in 914683 polygons
   FAIL M4 gaps under 24 nm (M4.S.1, M4.S.2): 224 in 423219 polygons
   FAIL M5 gaps under 24 nm (M5.S.1, M5.S.2): 40 in 115063 polygons
   ok   M6 gaps under 32 nm (M6.S.1, M6.S.2): 0 in 17501 polygons
   ok   M7 gaps under 32 nm (M7.S.1, M7.S.2): 0 in 6993 polygons
   check_metal_gaps rc_top_final: 832 gaps (fail)

832 is four times 208. Each place was taken into the bank's frame through its instance's
placement in the top's stream (u_bank0 and u_bank2 in R0 at x 1.080 um, u_bank1 and u_bank3
mirrored at x 364.446 um, at y 1.104 and 144.096 um) and found within 3 nm among the final
bank's 208 on the same layer with the same gap: 208 in each of the four instances, none left.
The top's own routing adds no gap.

Sign-off with the own deck
--------------------------

With the own deck in each level's flow file, ``signoff run signoff/NAME.toml --only drc`` was
run on K5's streams at this commit (sign-off 1.6d, default draw of windows for the stock
deck; its lines are in ``runs/reports/metal_gaps_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - own/metal_gaps
     - stock deck, judged rules
     - verdict of the drc check
   * - rc_bank
     - pass, 7 rules ran
     - pass, 36 of 154 windows
     - PASS, 221 s
   * - rc_top
     - pass, 7 rules ran
     - pass, 208 of 1,036 windows
     - PASS, 2,158 s
   * - rc_bank_final
     - M1.GAP 5, M2.GAP 37, M3.GAP 157, M4.GAP 64, M5.GAP 10 (273 markers at the 208 places
       above)
     - M4.S.2 44, V4.S.1-2-3 14, M5.S.2 12, M4.AUX.3 8, M4.S.1 8, 36 of 154 windows
     - OPEN (rc_bank_final:drc), 234 s
   * - rc_top_final
     - M1.GAP 20, M2.GAP 148, M3.GAP 628, M4.GAP 256, M5.GAP 40 (1,092 markers)
     - M4.S.1 14, M4.S.2 8, M4.AUX.3 4, V4.S.1-2-3 2, 208 of 1,036 windows
     - OPEN (rc_top_final:drc), 2,300 s

The deck's report holds 274 markers on the final bank (M3.GAP 158), as ``make
metal-gaps-bank-final`` lists them; sign-off's item counts one fewer on M3, and 1,092 against
the report's 1,096 at the final top (M3.GAP 628 against 632). Sign-off's drc now fails on every gap that the stock deck's filters at short edges and its
sampled windows had hidden: each is an item of its own, with its places, and the final levels' rows in the
pending list carry them.

A route repair of the final bank (F26, not kept)
------------------------------------------------

Every gap lies at a marker of the final bank's detailed route, so one repair was tried on
K5's routed database: the wires of the 657 signal nets named in the route's 1,555 markers
were taken off, and the detailed router was run again on the database (eight threads, last
iteration 16), which keeps the other nets' wires and starts its schedule over. It stopped
twice on a scan flop's ``SE`` pin without an access point (``u_miss.g_slot[39].tag[3]_reg``,
then ``g_slot[36].tag[5]``); each time that pin's net lost its wires too and the run started
again, as the ECO stage's route does. The third run went on:

.. list-table::
   :header-rows: 1

   * - violations after iteration
     - 0
     - 1
     - 2
     - 4
     - 7
     - 9
     - 10
     - 11
   * - F26 (659 nets routed again)
     - 16,151
     - 6,927
     - 5,721
     - 3,932
     - 3,129
     - 2,968
     - 2,564
     - 2,390
   * - the route itself (K3, K5)
     - 39,999
     - 20,520
     - 20,595
     - 7,456
     - 4,963
     - 3,375
     - 2,632
     - 2,057

The repair fell behind the route's own count from iteration 10 on, each iteration taking 9 to
15 minutes, and was stopped in iteration 12. Routing the marked nets again meets the same full
band, so the route's violations, and the gaps with them, need room made at placement (see the
pending row rc_bank_final:routing and its attempts). The repair's scripts lay outside the
repository.

Where the band's room goes, read from both banks' routed DEF (K5, by a script outside the
repository): the signal nets with a horizontal wire across a line of the band (y 43 to 88 um)
number about the same at the column under the pin gaps in both revisions, and the final
revision's extra demand is its cells in the band:

.. list-table::
   :header-rows: 1

   * - in the band
     - base
     - final
   * - nets across x = 30 um (west of the columns)
     - 416
     - 676
   * - nets across x = 46 um (the column under the pin gaps)
     - 1,016
     - 1,085
   * - nets across x = 56 um (east of the columns)
     - 1,093
     - 1,047
   * - cells, fill and taps aside (x 21 to 68 um)
     - 8,788
     - 10,545: 1,251 more unnamed gates, 162 more miss entry key registers, 130 more
       wire and 96 more slew repair buffers, 63 more entry leaf registers, 56 more gated
       clock buffers of the entries' result gates

So the violations come from the cells' own pins and local nets in the band's rows, which
take the lower metals that the crossing nets and the columns' nets also need, rather than
from more traffic through the columns.

What is open: the final bank's gaps follow its route, which does not converge in the band
(rc_bank_final:routing, with its attempts); no fix is in this record. Sign-off's drc marks
them at both final levels through the own deck (rc_bank_final:drc, rc_top_final:drc), and the
pending row ``metal-gaps`` keeps the stock deck's blind spots, marked ``tool:``.
