Top clock tree, first pass
==========================

The top's first clock tree (T1) ran on the placed top of run P10 with the views
of the placed bank, from the shared back-end scripts with the top's settings.
It was not carried through global route, and no routed database exists.

Bank clock pins
---------------

A placed bank has no tree, so its views give ``core_clk`` the load of the
whole clock net (1,036 fF at SS). Against that load the first build put the
bank pins about 3.7 ns late. The top's back end now reads copies of the placed
views in which that pin has the input capacitance of the bank's root buffer
(``make`` writes them into ``build/rc_top/bank_views``). Routed views will
carry the real figure, and the copies are a stand-in until then.

The bank pins leave the net before the build. Afterwards each pin is fed from
the trunk net that lands its registers nearest the mean of the top's registers,
with the view's insertion (164 ps, the middle of its clock tree paths) added.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
   * - placed (P10), ideal clocks
     - 46,746
     - -23.0 / -219
     -
   * - clock tree with hold repair
     - 12,513 hold buffers added, then DPL-0036 in detailed placement
     - -162.2
     - -88.6 / -5,077
   * - clock tree, hold repair off
     - 49,125
     - -162.2 / -896,495
     - -171.5 / -198,843

The project's clock-skew check on the tree without hold repair:

- skew across the bank boundary -10.5, +12.5, -31.7 and -14.4 ps for
  ``u_bank0`` to ``u_bank3``, within the 41.7 ps bar,
- ``pb_clk`` skew at its registers 43.3 ps, within its 50 ps bar,
- ``core_clk`` skew at the top's registers 198.1 ps (297 to 495 ps of
  insertion over 9,847 registers), against 41.7 ps, and clock-pin slew up to
  232 ps against 60 ps.

Causes found
------------

- The tree builder puts the 201 clock gates on a tree of their own. Gated nets
  of more than 24 sinks then get three buffer levels below their gate and small
  ones one, so the ``bank_req_*`` registers sit near 500 ps and the walker's
  near 300 to 360 ps. The clock-gate enables become the worst setup paths
  (-115 ps) and most of the hold misses come from the same spread.
- The placed bank views time their arcs with ideal internal clocks while their
  insertion is 0 to 328 ps, so with the pins clocked 164 ps early every path
  from a bank into the top looks about 150 ps short of hold. Most of the hold
  buffers went there. Views of the routed bank will carry the insertion in
  their arcs.
- In ``constraints/rc_top_func.sdc`` the ``scan_en`` and ``scan_mode`` bound
  from ``pb_clk`` to ``core_clk`` (``set_max_delay 833 -ignore_clock_latency``)
  keeps the latency of the input delay's reference pin, about 354 ps, so every
  scan enable pin of ``core_clk`` misses by about 162 ps after repair. Most of
  the 10,800 failing setup endpoints are these paths. The constraint is not
  changed yet.

Global route
------------

Two attempts were stopped, one after 18 extra iterations and one with
congestion allowed. The router dropped the non-default rule of the first
pass-through stage's clock net to relieve overflow, so the crowding is likely
at the west pass-through registers, but no overflow count or congestion map was
written.

Clock tree on the placed top P15
--------------------------------

These runs start from placement P15 (pass-through pins on every fourth M6
track, port buffers on their flops) with the copies of the placed bank's views.
C7 is the tree of the committed scripts and C9 the current one. Both ran the
whole clock tree stage with hold repair.

Clock gate enables
------------------

In C7 every register leaf below a delayed gate still got a driver of its own,
and often a delay chain, so a gate's clock pin led its flops by the gate, the
gated tree, the chain and the driver (390 ps against 530 ps on the entry gates of the
crossbar). Its enable lost that lead, and the walker's request and step gates
were the worst setup endpoints. A gate now takes delay stages ahead of its
clock pin until its latest flop is due at the target, and its leaves need no
driver. Where a gate has flops whose clock pins are slower than 60 ps, it stops
one driver short and those leaves get drivers. Without that exception C8 left
169 clock pins of gated trees between 60 and 149 ps.

Bank boundary and pass-through clock
------------------------------------

The feed of each bank pin is chosen from the trunk arrivals, which come in
steps, so ``u_bank2`` and ``u_bank3`` landed 52 and 44 ps early. A pin that is
still early by more than half a delay buffer now gets that many BUFx8 beside
it (five in all). The ``pb_clk`` sideband registers of the second stage sat
80 um from their leaf buffer with 126 ps of clock-pin slew, and slow leaves of
the clock that is not balanced now get a driver for each group of registers.

.. list-table::
   :header-rows: 1

   * - result
     - C7
     - C9
   * - setup WNS / TNS at SS (ps)
     - -67.5 / -743.0
     - -41.0 / -164.8
   * - hold WNS / TNS at FF (ps)
     - -121.7 / -152,860
     - -82.6 / -74,591
   * - hold buffers
     - 13,665
     - 13,518
   * - cells / standard-cell area (um2)
     - 66,380 / 10,184.5
     - 64,837 / 10,005.1
   * - skew at the top registers, ``core_clk`` / ``pb_clk`` (ps)
     - 38.5 / 42.1
     - 39.1 / 49.3
   * - skew across the bank boundary, ``u_bank0`` to ``u_bank3`` (ps)
     - -7.8, +0.6, -42.7, -34.8
     - +17.4, +2.7, +5.4, +13.4
   * - clock pins over 60 ps at SS
     - 40 (``pb_clk``)
     - 0 (worst 58.9)

The skew figures are from the project's clock-skew check on placement
estimates, which passes all nine items on C9. The remaining setup misses are
five clock gate enables in the walker (-41.0 to -14.2 ps). The worst hold
paths start at ``u_bank2`` and are left out of repair, because the placed views
time them about 150 ps short. The ``pb_clk`` skew is 0.7 ps inside its bar.

Global route
------------

On P15 the last 25 overflow sat on M6 over ``u_bank1`` at y 217.2 um. The
guides showed why: the wires from the east pins to their buffers in the channel
crossed each other over the bank, where only M6 and M7 are free, and the
losers detoured to the rows at the ends of the pin column.

Handing the pins of each bus edge out again after placement, so that the wires
nest, was tried outside the flow: a probe on P15 with the pins re-ordered (20
extra iterations, clock nets left out) ended with 1 overflow on M6 in the east
channel (25 before) and 994,081 um of wire (1,007,628 um before). The change
is not taken, because the bit order along the edge would then follow the
placement, and the pins are the interface to the neighbouring blocks. The fix
to try next keeps the pins in bit order and orders the buffers and flops of
each stage to match them. A global route of the built tree (C8, pins
re-ordered) was stopped at its 21st extra iteration before it converged, so no
overflow figure for the top's built tree exists yet.

Pass-through stages in pin order
--------------------------------

Run P16 is P15 with the pins left in bit order and each pass-through stage
placed in the order of its pins instead. After global placement the flops of a
stage trade places, so that the pins nearest the channel take the flops nearest
the edge, and of two pins at the same distance the northern one takes the
northern flop. The port buffer and the gate between it and the flop (an
inverter on every output, an AND gate on 39 sideband inputs) move with the
flop. 1,103 of the 1,104 port paths are traced. ``pbw_in_side[0]`` reaches its
flop through more than one gate and stays where the placer puts it. After
legalization 0.1 to 0.2% of the pin pairs on either side of the channel are out
of order at each edge, against 38 to 51% on P15.

Timing at placement (SS, ideal clocks) is unchanged for ``core_clk``, and the
worst ``pb_clk`` endpoint gains slack.

.. list-table::
   :header-rows: 1

   * - result
     - P15
     - P16
   * - cells / cell area (um2)
     - 46,762 / 8,187.9
     - 46,756 / 8,188.1
   * - setup WNS / TNS (ps)
     - -26.0 / -487.7
     - -26.0 / -487.7
   * - worst ``pb_clk`` endpoint (ps)
     - 94.7 (``pbw_out_data[15]``)
     - 248.4 (``pbw_out_data[11]``)
   * - global route overflow, M6 / M4 / total
     - 25 / 0 / 25
     - 25 / 1 / 26
   * - total wirelength (um)
     - 1,007,628
     - 1,002,102

Both probes ran the same script on the placed database with 20 extra
iterations and congestion allowed. The clock port nets were routed as ordinary
nets (``core_clk`` with 1,405 terminals). P16 took 2,040 s on one thread, of
which pin access took 1,164 s and global route 865 s.

The overflow over ``u_bank1`` is gone, but the west edge now has the same
problem. 23 of the 25 M6 overflows lie on the top gcell row (y 271.9 um,
x 30.8 to 43.9 um, capacity 2, usage 3), above ``u_bank0``. The nets there are
``pbw_in_data[502]``, ``pbw_in_side[7]`` and ``pbw_in_side[10]``, whose pins sit
at y 206.8 to 212.8 um and whose flops sit near x 59 um. Their guides climb the
die edge on M5 to the top row, cross on M6 and come down on M7. The other two
M6 overflows are single gcells at (54.2, 217.2) and (300.4, 131.1), at the
inner ends of the two stages, and the M4 overflow is in the east channel.

In pin order every north pin above about y 200 um runs on M6 to the far end of
the stage (x 50 to 64 um), so a gcell row with fewer free M6 tracks than pins
finds no neighbouring row with room over that stretch. In bit order the runs end
at random places along the stage and the neighbouring rows have room. This
reading is from the guides and was not tested with a further run.
The ordering of the stages gained nothing on overflow, so it is not kept in
the flow, and the top is placed as in P15.

Note that the probe with re-ordered pins in the previous section (1 overflow)
left the ``core_clk`` and ``pb_clk`` port nets out of the route, while P15 and
P16 route them. The two figures are therefore not strictly comparable.

Global route of the built tree
------------------------------

The same probe ran on C9 (pins and stages in bit order) with 30 extra
iterations on one thread, in 4,588 s (pin access 1,741 s). No constraints were
read, so the tree nets were routed as ordinary nets on M2 to M7. The route did
not converge.

.. list-table::
   :header-rows: 1

   * - layer
     - M4
     - M5
     - M6
     - total
   * - overflow
     - 1
     - 13
     - 100
     - 114

The congestion report lists 98 M6 gcells, all of capacity 3, on four rows over
the banks (y 53.0, 107.7, 162.4 and 217.2 um), 74 of them over the east banks
and the east edge and 24 at the west edge. The nets named are the pass-through
port nets (``pbw_out_*`` 158, ``pbw_in_*`` 91) and repair buffer nets. The
total wirelength is 1,186,244 um.

M6 over the banks
-----------------

The congested gcells of the C9 probe lie on rows that hold no strap. Each of the
four rows has eight M6 tracks, like 44 other rows of the die, and the router
gives them the same capacity as the rows beside them, so neither the straps,
the track pitch nor the 0.57 um gcell grid sets them apart. The guides show
long detours that meet on these rows. For example, ``net18952`` leaves its
repair buffer in the east channel at (253.7, 134.0) um, runs down to y 53 um,
crosses ``u_bank3`` on M6 and climbs back to its flop at (347.3, 136.1) um.
The nets named are the pass-through port nets and the nets between the two
stages, which run the length of the 12 um channels and spill over the banks.

The limit is the capacity that the router gives M6 over a bank. There M6 is
the only horizontal layer, and the report gives a strap-free gcell row three
tracks, although the row holds eight or nine. We measured it on copies of C9
stripped of their nets, with twelve test nets along chosen rows:

.. list-table::
   :header-rows: 1

   * - case
     - M6 resources
     - capacity of a strap-free row over a bank
   * - C9, M2 to M7 routed, 10% M6 margin
     - 1,624,951
     - 3
   * - C9, M6 and M7 routed, or banks removed
     - 2,420,416
     -
   * - C9, M2 to M7 routed, no M6 margin
     - 1,624,951
     - 4

A die with one bank alone gave M6 604,675 with the bank's abstract and 818,056
with the same abstract less its M5 obstruction. The router therefore takes
about half of the M6 tracks above a macro's M5 obstruction, and the 10% margin
comes on top. The bank routes up to M5, so M6 over a bank is in fact free
apart from the straps. The pass-through edges have a pin on every fourth
track, about two port wires a gcell row, and the stage-to-stage wires that
leave the channel need the same rows, so three tracks were too few.

M6 now keeps no margin (``flow/settings/rc_top.tcl``), which gives four tracks
a row over the banks. Pins, straps and placement are unchanged. Keeping the
margin outside the banks alone was tried with region adjustments, but the
router's capacities on the strap rows then wrapped round (``GRT-0113 Underflow
in reduce``, M6 resources reported 310% above the original), so it is not used.

The same probe on C9 with the new margin converged:

.. list-table::
   :header-rows: 1

   * - result
     - C9, 10% M6 margin
     - C9, no M6 margin
   * - overflow, M4 / M5 / M6 / total
     - 1 / 13 / 100 / 114
     - 0 / 0 / 0 / 0
   * - extra iterations
     - 30, not converged
     - 21
   * - total wirelength (um)
     - 1,186,244
     - 1,094,429
   * - threads, wall time (s)
     - 1, 4,588
     - 4, 1,403

Global route of C9
------------------

Run G3 is the flow's global route stage (``flow/scripts/grt.tcl``, four
threads) on C9 with the new margin. It reads the constraints and routes the
3,779 clock nets on M4 to M7. Pin access took 424 s and global route 14 min,
with 20 extra iterations, and no layer overflows. The total wirelength is
1,097,483 um. The whole stage took 3,407 s, of which hold repair took about
18 minutes.

Repair at global route then inserted 351 buffers on 186 nets with slew or
capacitance misses, took setup from -100.0 to -52.0 ps (285 buffers, 235 cells
resized, 32 endpoints left, ``RSZ-0062``) and inserted 1,369 hold buffers for
1,145 endpoints. Legalization after hold repair moved cells by up to 74.8 um.
After it the pass-through output ``pbw_out_data[402]`` was the worst setup
endpoint at -95.8 ps. Its path from the flop at x 303 um to the output inverter
at x 359 um runs through a repair buffer at (254.7, 206.0) um, at the edge of
the spine.

Setup after hold
----------------

The stage now repairs slew and setup once more after the hold buffers are
legalized, and legalizes and routes the changed nets again. Run G4 is that
stage on C9. Its single session repaired setup to -43.8 ps before legalization
and reported -34.9 / -287.3 ps at the end, but stopped at the last timing
report with ``STA-0515``, because the script file had been edited while the
session was reading it. Its database was not written. Run G4r therefore ran
the new part of the stage, with the stage's own final reports, on the database
of G3 in a session of its own (173 s). Its repair differs slightly from G4's
(133 buffers against 131), and its database is the one that went on to
detailed route.

.. list-table::
   :header-rows: 1

   * - result at global route (SS setup, FF hold)
     - before repair
     - G3
     - G4r
   * - overflow
     - 0
     - 0
     - 0
   * - setup WNS / TNS (ps)
     - -163.3 / -7,916.9
     - -95.8 / -646.8
     - -35.3 / -329.7
   * - worst ``core_clk`` setup endpoint (ps)
     -
     - -54.2 (``u_walker.u_root_request_gate``)
     - -35.3 (``u_walker.g_walk[5].u_step_gate``)
   * - worst ``pb_clk`` setup endpoint (ps)
     -
     - -95.8 (``pbw_out_data[402]``)
     - -21.8 (``pbw_out_data[402]``)
   * - hold WNS / TNS (ps)
     - -190.3 / not reported
     - -190.3 / -106,107.1
     - -190.3 / -106,117.5
   * - worst ``pb_clk`` hold endpoint (ps)
     -
     - +1.5
     - -8.3 (``u_passthru.out_side[4]_reg/SI``)
   * - max slew misses
     -
     - 134
     - 113

The remaining setup misses are five step-gate enables of the walker (-35.3 to
-21.7 ps) and one pass-through output. The enables have failed since the clock
tree (C9: -41.0 to -14.2 ps), because each gate is clocked ahead of the flops
that launch its enable (by about 150 ps on the root request gate), and repair
at global route did not close them.

Hold repair ended at +5.0 ps on the paths it saw, so the paths still short of
hold start at the banks, which it leaves out. The worst of them end at the miss
slots of ``u_walker.g_miss[3]`` (-162.9 ps at FF). The second setup repair left
two ``pb_clk`` scan inputs 8.3 and 1.4 ps short of hold, and no later step
repairs them. Of the 113 slew misses, 112 are on the pass-through input ports
and the wires to their port buffers on the flops (worst
``pbw_in_side[31]_buffer/A``, 551.6 ps against 320 ps), and one is at the
input of the clock buffer ``clkbuf_slew_leaf_3_drive_0`` (380.6 ps). Repair at
global route did not take them up, and they remain open.

Detailed route
--------------

Run R1 is the flow's detailed route stage (``flow/scripts/route.tcl``, four
threads) on the database of G4r, which has 75,563 components and 67,808 nets.
Setup at global route was -35.3 ps. The misses are the walker's gate enables,
which have failed since the clock tree, so the route was started to learn how
the top routes. Pin access took 331 s.
The first iteration took 55 min and about 26 GB, and ended with 26,692
violations:

.. list-table::
   :header-rows: 1

   * - type
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - vias
   * - short
     - 1,929
     - 740
     - 1,107
     - 533
     - 836
     - 37
     - 229
   * - end-of-line keep-out and spacing
     - 5,656
     - 1,325
     - 1,976
     - 504
     - 148
     - 59
     -
   * - metal spacing
     - 517
     - 1,477
     - 797
     - 391
     - 143
     - 29
     -
   * - cut spacing
     -
     -
     -
     -
     -
     -
     - 1,362

Besides these, 139 M1 spacing violations, one corner spacing violation and
6,757 markers to check again (``Recheck``) were counted.

The second iteration had brought the count down to 21,408 at 20% of its work
after 16 min, and the route was stopped there, so no final count, final stage
or GDS of the top exists yet.

Detailed route at ten threads (R2)
----------------------------------

R2 ran the same stage on G4r's database with ten threads (R1: four), from
commit a89d93e, whose route script is R1's. Its first iteration ended with the
same 26,692 violations in 23 minutes (R1: 55 minutes), at 26 to 30 GB. The
counts after each later iteration were 6,393, 4,833, 1,323, 885, 677, 570, 401,
328, 326, 221, 79, 37, 35 (three times), 8 (twice), 4 (eleven times) and 3 from
the 32nd iteration on, through the 50th (the router's own numbers, which skip
the 22nd, 28th, 29th, 36th, 47th and 48th). The second to fourth iterations took
30, 16 and 11 minutes; the late ones took one to five minutes each, except the
43rd, 44th and 46th, which took 46, 35 and 54 minutes on one or a few of their
workers. The route was in its 51st iteration when these records
were written. The router stops after its
64th iteration at the latest, and only then writes the database, so the top has
no routed database, GDS or sign-off run yet.

Detailed route that ends (R3), final stage and GDS
--------------------------------------------------

R3 ran the route stage of commit ec749fd on G4r's database at ten threads, with the last
iteration set to the 20th. Its counts matched R2's iteration for iteration (26,692 after
the first, 4 from the 18th), so the router repeats exactly at a fixed thread count. It
stopped after the 20th iteration with 4 violations in 2 h 39 min (R2 had reached the same
point in about 2 h 27 min, with fewer other runs on the machine), at 24 to 30 GB, and wrote
the database and its SPEF. The four are in the pass-through's input corner:

.. code-block:: text

   violation type: Short          net:u_passthru.stage1_data\[213\] net:VDD   on Layer M4
   violation type: Short          net:pbw_in_data[301] net:pbw_in_data[498]_buffered   on Layer M2
   violation type: Short          net:VSS net:pbw_in_data[283]   on Layer M4
   violation type: Metal Spacing  net:VDD net:net29656   on Layer M3

The final stage (fill, netlist, extraction and reports, without the ECO stage) took 103 s
and the GDS, with B17e's bank layout merged, 13 s. Timed on the extracted parasitics
against B17e's routed bank views:

.. list-table::
   :header-rows: 1

   * - figure
     - G4r, global route, placed bank views
     - R3, extracted, routed bank views
   * - setup at SS
     - -35.3 ps
     - -258.4 ps (``u_bank0/rsp_port`` to ``u_resp_merge.done_port[0][5]``),
       TNS -73,061.9 ps
   * - hold at FF
     - -190.3 ps (paths from the banks left out of repair)
     - -32.6 ps (``u_walker.g_miss[3].g_slot[0].stored[*]``)
   * - clock pin slew at SS
     -
     - 124.8 ps (``u_walker.exit_slot[19]_reg/CLK``)
   * - signal slew at SS
     -
     - 495 ps at ``pbw_in_side[15]``, the pass-through inputs

The setup miss is the banks' outputs. The top's tree was built against the placed bank's
views, whose arcs start at the bank pin with ideal clocks inside the bank (``rsp_port``
122 ps at SS), and it put the bank clock pins 164 ps, the middle of those views' clock tree
paths, ahead of the top's registers. The routed views' arcs carry the bank's own tree
(``rsp_port`` 351 ps, clock tree paths 160 to 267 ps), so every path from a bank comes about
230 ps later than the tree was balanced for. The top's tree has to be built again against
the routed views, with the hold repair no longer leaving the banks' paths out. The clock pin
slew is the top's leaves, estimated on M5 while they route on M3 as the bank's did.

Whole sign-off run of the top (R3)
----------------------------------

The top's sign-off configuration, with its file paths pointed at R3's final database and GDS
and at B17e's hand-off views and layout, ran every check in 31 minutes at ten threads:
SIGNOFF FAIL, 16 checks pass (lock, design, bench, coverage, mutants, gatesim, size,
placement, grid, crossings, corners, macros, exceptions, constrained, sdc, goals). The others,
with what was read of each:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - check
     - finding
     - cause
   * - slack
     - setup -258.4 ps at SS (562 endpoints), hold -32.6 ps at FF (484 endpoints, the worst
       ``pbw_in_data[120]`` to ``u_passthru.stage1_data[120]``)
     - the tree balanced against the placed bank views; no ECO stage on the top
   * - clocks
     - port register skew 127.2 ps (``core_clk``) and 143.2 ps (``pb_clk``) at SS, clock
       pin slew 121.8 ps at TT on 63 pins
     - leaves estimated on M5
   * - electrical
     - 114 pins over the slew bar at SS, the worst the pass-through inputs (495 ps);
       ``scan_out[4]`` to ``scan_out[7]`` meet logic with no port buffer
     - pass-through input wires; the top was placed before scan stitching put a buffer on
       every scan port
   * - structure, equiv, rtl
     - ``scan_out[0]`` has two drivers, and 25 tied data inputs of the root table's SRAM
       are on that net; the 16 bank ``scan_in`` pins differ from the synthesized netlist
       (equiv); 40 walker counters undecided (rtl)
     - the top was placed before the fix that keeps a scan port's name off the tie net;
       the bank scan pins are driven by the top's chains
   * - routing, lvs, drc
     - the router's 4 violations: 3 shorts and one M3 spacing, seen by DRC as 4 bent M4
       shapes
     - route ended at its 20th iteration
   * - parasitics, power, ir
     - 2,208 of 67,783 loaded nets without parasitics, every one named a pass-through port
       buffer's (``pbw_out_side[9]_buffered``); power and IR stop on
       ``pbw_in_data\[192\]_buffer``, which the parasitics do not fit
     - names with a bus index inside them; not yet traced further
   * - levels, record
     - the bank's GDS has no passing run of its own; no ``runs/signoff.csv`` row for the top
     - the bank is OPEN; the top has not been run with ``--record``

The committed configuration, with the banks' scan inputs held at 0 in functional
comparison (they are tied in the RTL and driven by the top's chain segments in the layout)
and the rows above in ``signoff/pending``, then gave SIGNOFF OPEN with ``--record`` on the
same files: 16 checks pass, 13 are open, and equivalence now differs only on the 25 SRAM
inputs. Its figures are the top's rows in ``runs/signoff.csv``.

The scan chains of the top's final netlist pass the scan shift simulation (all 18 chains,
55 items, through the banks' netlist), and its SLVT share is 0.2% (123 of 67,155 cells).
The channels stay at 11.99 um.

Flat timing and the project's own checks on the routed levels (R3 with B17e)
----------------------------------------------------------------------------

``make own-checks`` ran on R3's final netlist and SPEF with B17e's (the bank's hand-off
views for the top's clock check). Flat timing reads both netlists into one timer, with the
bank's SPEF under each of the four copies:

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - worst across a partition boundary
   * - func, setup at SS
     - -502.3 ps (TNS -250,620 ps)
     - -340.8 ps, ``u_bank2/u_miss.result_queue_q[2]`` to ``scan_out[11]``; then
       ``u_bank0/rsp_port_reg`` to ``u_resp_merge.done_port[0][5]`` at -260.2 ps
   * - shift, setup at SS
     - +1,668.8 ps
     - +6,876.2 ps
   * - func, hold at FF
     - -287.4 ps
     - -212.7 ps, ``scan_en`` to the banks' ``SE`` pins
   * - shift, hold at FF
     - -259.1 ps
     - -16.4 ps, ``bank_rst_n[1]_reg`` to ``u_bank1/rst_reg``

The bank-output paths read as at the top alone (-260.2 ps flat against -258.4 ps on the
views). The clock check across the boundary fails too: the banks' registers sit 57.3 to
80.0 ps after the mean of the top's registers (at most 41.7 ps), and the bank's own
registers spread over 96.6 ps. The scan shift simulation passes on all 4 bank chains and all
18 top chains (55 items), the SLVT share is 0.0% in the bank and 0.2% at the top, the bank's
utilization outside its macros is 50.1% after routing, and both channels are 11.99 um.

.. figure:: rc_top_route.png
   :width: 480

   The top after R3's route and the final stage's fill (commit ec749fd's route stage on
   G4r's database), supplies hidden.

Tree against the routed bank's views (G5, probe)
------------------------------------------------

G5 built the top's tree again on C9's placement (P15), against B17e's hand-off views, with
two settings changed from C9: the clock wires estimated on M3, as the bank's and R3's leaves
route, and the hold repair no longer leaving out the paths from the banks. The feed put the
bank pins due at 336.2 ps for an insertion of 213.5 ps (C9: 362.1 ps for 164.0 ps).

.. list-table::
   :header-rows: 1

   * - after
     - C9 (placed bank views)
     - G5 (routed bank views)
   * - the tree
     - setup -41.0 ps, hold -82.6 ps (banks' paths left out), clock pin slew 58.9 ps
     - setup -163.4 ps, hold -30.5 ps with 15,347 hold buffers, clock pin slew 55.9 ps
   * - global route
     - no overflow (G3), setup -35.3 ps after repair (G4r)
     - no overflow, 1,107,214 um of wire; setup -174.7 ps after repair (474 endpoints);
       hold stopped at -43.1 ps after 163 buffers (RSZ-0064)

The worst setup paths run from the banks' outputs into ``u_resp_merge`` (the done gates and
``done_port`` registers of bank 3), whose logic after the bank pin takes about 700 ps in R3,
more than the 500 ps that the bank's budget leaves outside it. Legalization after the hold
repair then failed (DPL-0036) on 276 cells, scan-enable, hold and pass-through clock buffers
among them, so G5 has no global-route database. The top's next pass needs that logic cut or
its budget moved, and room for the buffers in the pass-through regions.

Hold buffers of G5 by path class
--------------------------------

We followed every hold buffer chain of G5's tree database from its driver to its endpoints
and counted the buffers by the class of the path (a probe in OpenROAD, not part of the flow).

.. list-table::
   :header-rows: 1

   * - path class
     - chains
     - buffers
   * - shift paths into a scan input (SI)
     - 7,304
     - 13,479
   * - stage 1 to stage 2 of the pass-through
     - 317
     - 631
   * - other register-to-register paths
     - 454
     - 668
   * - from the lookup, configuration and scan input ports
     - 192
     - 443
   * - from or into the banks
     - 11
     - 13

Nine shift paths in ten needed hold repair, about two buffers each. A scan input's hold time
is about -4 ps at FF, so a direct path from the flop before it misses hold by the non-common
part of the two clock paths under the 5% derate, plus 15 ps of uncertainty and margin. The top
delays its register leaves by about 200 ps to meet the banks' insertion (core_clk registers at
531 to 576 ps after the tree), and neighbours in a chain often sit on different delayed
leaves. The pass-through paths follow pb_clk's imbalance (stage 2 up to 198 ps after stage
1 in R3). The flow now lets hold repair use the kit's delay cells (HB1xp67 to HB4xp67), one of
which covers what two buffers did, and balances pb_clk. Shorter insertion in the bank would
cut the top's delayed leaves, and with them the shift-path class.

Top rebuilt from the floorplan (T1, T2)
---------------------------------------

The top was built again from its floorplan with the current scan stitching and port buffer
names, against the hand-off views of the routed bank E4, with these changes (commits ed81b3c
to bc8c655):

- the merge input register behind each bank's result bus (T1: RTL of 33d0749; T2 adds the
  on-time lane rule of 4f4c3ed),
- the pass-through regions the whole channel long (108 um) instead of 64 um,
- the pass-through input buffers at the west region's edge end, spread over 32 um by their
  pins' distance, instead of on their flops,
- clock wires estimated on M3, pb_clk balanced like core_clk, hold repair over the banks'
  paths (no paths left out) with the kit's delay cells allowed,
- paths to ``scan_out`` with four cycles in the functional constraints,
- hold left to the ECO stage at global route (from T2's global route on).

T1's first placement kept the input buffers on their flops. The placer pulls each stage-1 flop
toward stage 2, so the buffers of the far pins sat at the channel's east end, 186 um of port
wire from their pins:

.. code-block:: text

   pbw_in_data_14__buffer/A              320.00  375.10  -55.10 (VIOLATED)
   pbw_in_side_34__buffer/A              320.00  373.33  -53.33 (VIOLATED)

With the buffers at the region's edge end, no pin is over the slew limit at placement.

.. list-table::
   :header-rows: 1

   * - after
     - G5 (C9's placement)
     - T1
     - T2
   * - placement
     - 
     - setup -21.9 ps, 50 slew misses (first), none (second); 47,108 cells
     - setup -13.4 ps, no slew miss; 46,952 cells
   * - the tree, core_clk registers
     - 531.0 to 576.0 ps
     - 564.6 to 625.2 ps (359.3 to 552.5 before balance)
     - 575.0 to 619.8 ps
   * - the tree, pb_clk registers
     - 360.5 to 421.5 ps (not balanced)
     - 426.9 to 456.6 ps
     - 432.4 to 452.5 ps
   * - bank registers from the top's mean
     - +3.6 to +47.3 ps
     - -4.9 to -0.3 ps
     - +6.9 to +32.2 ps
   * - hold buffers at the tree
     - 15,347
     - 7,521
     - 6,508
   * - after the tree
     - setup -163.4 ps, hold -30.5 ps, clock pin slew 55.9 ps
     - setup -42.6 ps, hold -17.4 ps, clock pin slew 54.6 ps
     - setup -44.3 ps, hold -5.3 ps, clock pin slew 52.3 ps

The worst setup paths after the tree are the walker's step-gate enables
(``u_walker.g_walk[10].u_step_gate.u_icg/ENA``), as in C9 and G4r. The paths from the banks
into ``u_resp_merge`` no longer appear among them.

T1's global route converged with no overflow after 27 extra iterations (1,050,350 um of wire,
G5: 1,107,214 um). Its hold repair at global route found 965 endpoints, the worst on a
pass-through shift path (``u_passthru.stage1_data[174]_reg/SI``, -167.6 ps), and had not
finished its first pass after 15 minutes, because the resizer routes the nets of each new
buffer again. It was stopped, with no database, and the top now leaves hold to the ECO stage
on the extracted routing, as the bank does.

T1's global route ran again with setup repair alone (commit bc8c655's settings) and repeated
its first pass exactly: no overflow after 27 extra iterations. It read setup -166.3 ps before
repair and -121.8 ps after it, the worst on the pass-through's stage-1 gate enable
(``u_passthru.u_stage1_gate.u_icg/ENA``), whose gate sits 51 um into the region from the
input buffer of ``pbw_in_side[0]``. The incremental global route after the repair then ran
for more than an hour without a message.

T2's global route did not converge in 70 extra iterations. The router then dropped the
double-spacing rule of the ``pb_clk`` root net and started its extra iterations again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: pb_clk

The bank met the same behaviour one root net at a time (B12) and builds its trees without
the rule. The top's root nets keep it so far. With pb_clk now balanced, its root runs the
width of the die to reach both stage gates, and T2's placement put it across a congested
stretch that T1's did not. The next top run builds its trees without the rule, as the bank
does.

T2's global route was stopped after 3 h 37 min, 74 extra iterations into its second round,
still with overflow. T3 took T2's placement through the tree again with the trees built
without the double-spacing rule (commit 6cd53c5): the tree came out as T2's (setup -44.3 ps,
hold -5.3 ps, clock pin slew 52.3 ps), and global route converged with no overflow after 37
extra iterations (1,030,492 um of wire). It read setup -116.3 ps before repair, the worst on
the crossbar's request registers toward bank 0 (``bank_req_set[0]_reg``). T1's second run
was stopped in its incremental global route after 96 minutes.

T3's repair at global route left setup at -45.4 ps on core_clk (``bank_req_set[0]_reg`` and
the walker's step-gate enables) and -11.5 ps on pb_clk (the stage-1 gate enable), with hold,
left to the ECO stage, at -125.8 ps. Fourteen pass-through input pins were over the 320 ps
slew limit on their global routes, the worst at 550.7 ps (``pbw_in_data_317__buffer/A``),
although none was at placement, and pb_clk's input hold read -99.6 ps on stage-1 data
registers. Its detailed route was started and stopped after a few minutes, because timing
and slew were not close enough to route. Not yet checked against the congestion map: whether
the input wires, about 276 a side, find their own M7 tracks over the region's first 32 um once
the straps and other nets take their share, and why the stage-1 clock arrivals move at global
route.

Detailed route, ECO and sign-off of the current RTL (R4)
--------------------------------------------------------

R4 is T3's global route taken on through the route, ECO and final stages of commit 6cd53c5 at
ten threads. The detailed route ended clean after its sixth iteration in 22 minutes, against
R2's and R3's 20 to 46 iterations with violations left in the pass-through corner:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 21458.
   [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 2932.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 888909 um.

The extraction read setup -81.4 ps (the stage-1 gate enable) and hold -60.9 ps. The ECO
resized 48 cells, added 47 buffers for slew and 231 hold buffers, and its route of 10,954
neighbouring nets ended clean. Its hold repair stopped at -19.7 ps on stage-1 data inputs
(RSZ-0064). The final stage read setup -122.9 ps and hold -19.7 ps, and sign-off runs of
the logic, layout and timing groups and of the decks on R4's final database and GDS read:

.. list-table::
   :header-rows: 1

   * - check
     - R3
     - R4
   * - structure, equiv, rtl, routing, drc, lvs, parasitics, power, ir
     - fail (two drivers on scan_out[0], shorts, unnamed parasitics)
     - pass (power 72.9 mW)
   * - slack, setup at SS
     - -258.4 ps, 562 endpoints
     - -118.1 ps, 72 endpoints
   * - slack, hold
     - -32.6 ps at FF, 484 endpoints
     - -22.7 ps at SS, 17 endpoints (stage-1 data inputs)
   * - clocks, port register skew
     - 127.2 ps core_clk, 143.2 ps pb_clk
     - 62.6 ps core_clk (limit 41.7), 56.3 ps pb_clk (limit 50)
   * - clocks, clock pin slew
     - 121.8 ps at TT on 63 pins
     - 76.4 ps at TT on 11 pins
   * - electrical
     - 114 pins over the slew limit
     - 19 pins at SS, the worst 710 ps

The worst setup path and the worst slew are one net. Repair put a buffer on the long input net
from ``pbw_in_data_121__buffer`` to its stage-1 flop at the east end of the region, just
outside the region, and legalization moved it 85 um south into a free row, because the channel
beside the region is full and the legalizer keeps cells that belong to no region out of one.
Hold repair then put a delay cell (HB4xp67) ahead of that wire, which it drove at 661 ps. The
other setup misses are the walker's step-gate enables (-58.6 ps, from the trie macros' read
data, whose own address inputs have -4.1 to 5.3 ps of slack, so the macros cannot be clocked
earlier), the stage-1 gate enable (-81.9 ps, from ``pbw_in_side[0]`` through 51 um to the gate)
and the reset bypass from ``scan_mode`` to ``core_rst_a_n_reg`` (-18.9 ps at sign-off), whose
input delay counts from pb_clk's mean register arrival although its bound leaves clock latency
out. The stage-1 hold misses come from the stage-1 gated tree: one branch of
``u_passthru.stage1_clk`` reaches its flops 81 ps after the mean at FF through a long trunk,
and the same inputs have little setup slack left, so delay cells cannot cover them.

R5 is R4's route through the ECO stage of commit 70b95cc at eight threads, in which new cells
that repair puts inside a region, or between cells of one region, join that region (299 of
them). The repair was R4's (967 cells new, resized or moved), and its route of 10,777
neighbouring nets ended clean after its ninth iteration. The buffer of ``pbw_in_data[121]``
now sits in the region and the stage-1 data paths meet setup. Legalization still moved
repair buffers on the stage-1 to stage-2 nets up to 101 um (``wire31374``), from the rows
between the region and the banks, which the neighbour rule does not reach, since those nets'
other cells belong to no region. The whole sign-off run of R5 (``--record``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        35 of 42 items passed
   OPEN  clocks       11 of 16 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN rc_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
     - R5
   * - setup at SS
     - -258.4 ps, 562 endpoints
     - -118.1 ps, 72 endpoints
     - -77.7 ps, 68 endpoints (stage-1 gate enable; step-gate enables -57.8 ps)
   * - hold
     - -32.6 ps at FF
     - -22.7 ps at SS, 17 endpoints
     - -22.7 ps at SS, 17 endpoints
   * - port register skew at SS
     - 127.2 ps, 143.2 ps
     - 62.6 ps, 56.3 ps
     - 62.3 ps core_clk, 57.2 ps pb_clk
   * - clock pin slew at TT
     - 121.8 ps, 63 pins
     - 76.4 ps, 11 pins
     - 75.7 ps, 11 pins
   * - pins over the slew limit at SS
     - 114
     - 19 (710 ps)
     - 17 (537 ps, ``pbw_in_data_89__buffer/A``)
   * - IR drop with the bumps
     - stopped
     - VDD 2.34%, VSS 1.78%
     - VDD 2.35%, VSS 1.78% (bound 2.5%)
   * - power at TT
     - stopped
     - 72.9 mW
     - 72.8 mW
   * - checks passed
     - 16
     - the logic, layout, timing and deck groups alone
     - 25 (DRC on 208 of 1,036 windows, LVS, equivalence, gate-level simulation, mutants)

The slew misses left are the input port wires themselves: the pass-through input pins are on
M6 along the whole west edge (501 of the 552 outside the channel, as far as 81 um from it),
and the wires cross the banks to their buffers at the region's end. Their buffers must stay
in the region, since the banks abut the edge. The nets over the limit are detoured: their
extracted capacitance is 39 to 47 fF (``pbw_in_data[89]``, ``[8]``, ``[311]``, ``[470]``)
against 11 to 18 fF for nets of similar pin-to-buffer distance (``[0]``, ``[53]``, ``[200]``),
where 276 input wires a side reach the region's first 32 um. Spreading the input buffers
over more of the region is the next change to judge at global route. The top's IR drop with its bumps adds to the
bank's 0.32% (E4) for 2.67% on VDD, within the 3% of the two levels together.

Flat timing (``make own-checks`` on R5's and E4's final netlists and SPEF) first read every
port path about 450 ps late (func setup -437.1 ps on ``pbw_out_data[191]``), because the
script read the constraints before marking the tree as built, so the port budgets counted
from the ideal edge instead of the registers' mean arrival. With that fixed (commit
alongside this record), flat timing agrees with sign-off:

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - worst across a partition boundary
   * - func, setup at SS
     - -77.7 ps (TNS -954.1 ps)
     - -8.8 ps, ``u_bank1/req_hold_reg`` to ``u_xbar.g_request[1].u_request_gate``
   * - func, hold at FF
     - -13.5 ps
     - -2.4 ps, ``bank_req_tag[53]_reg`` to ``u_bank3/req_tag_q[5]_reg``
   * - shift, setup at SS
     - +1,607.6 ps
     - +7,465.8 ps
   * - shift, hold at FF
     - +5.0 ps
     - +5.9 ps

The other own checks on R5 with E4: scan shift and capture pass on all 4 bank chains and all
18 top chains (56 items), SLVT share, utilization and channels pass, the clock skew across the
boundary passes for every bank (+25.1 to +36.2 ps against 41.7 ps, R3: 57.3 to 80.0 ps),
and the skew at the top's registers fails (core_clk 95.5 ps, 483.5 to 579.1 ps; pb_clk
90.5 ps), as does the bank's (104.8 ps).

Not run on R5: an ECO round that treats the rows between a region and the banks like the
region, the constraint for the ``scan_mode`` reset bypass, and any change to the stage-1
gated tree or the stage-1 gate's place.

Input buffers over the whole region (T4, not kept)
--------------------------------------------------

T4 placed the top again from T3's power grid with the pass-through input buffers spread over
the region's whole 108 um instead of its first 32 um, everything else as in commit ae26e79,
at six threads, and took it through the tree and global route:

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - T3 (32 um)
     - T4 (108 um)
   * - extra iterations to no overflow
     - 37 (50 min)
     - 11 (18 min)
   * - setup at SS
     - -45.4 ps core_clk, -11.5 ps pb_clk (stage-1 gate enable)
     - -39.7 ps core_clk (step-gate enables), pb_clk met (stage-1 gate enable +38.2 ps)
   * - hold
     - -125.8 ps (pb_clk inputs -99.6 ps)
     - -35.5 ps (pb_clk worst on shift paths, -34.6 ps)
   * - pins over the 320 ps slew limit
     - 14, up to 550.7 ps
     - 116, up to 536.7 ps (``pbw_in_data_359__buffer/A``)

The channel's mouth was the congestion that slowed T3's global route and put the stage-1
clock and enable late, but the longer spread lengthens most port wires: the buffers are
ordered by their pins' distance from the channel, the farthest nearest the edge, so every
wire runs about as far as the farthest pin plus the spread (up to 108 um and 81 um), and many
more inputs now miss the slew limit. T4 was not routed and its setting is not kept.

T5 spread the buffers over 64 um, so that with the same order each wire runs at most about
as far as the farthest pin (81 um), at eight threads otherwise as T4:

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - T3 (32 um)
     - T4 (108 um)
     - T5 (64 um)
   * - extra iterations to no overflow
     - 37 (50 min)
     - 11 (18 min)
     - 14 (19 min), 996,161 um
   * - setup at SS
     - -45.4 ps core_clk, -11.5 ps pb_clk
     - -39.7 ps core_clk, pb_clk met
     - -42.7 ps core_clk (``u_resp_merge`` and step-gate enables), pb_clk met (stage-1
       gate enable +6.6 ps); the ``scan_mode`` bypass -62.3 ps (T3: -46.0 ps)
   * - hold
     - -125.8 ps
     - -35.5 ps
     - -43.0 ps (pb_clk inputs -31.0 ps)
   * - pins over the slew limit
     - 14
     - 116
     - none

T5's setting is the flow's from commit 9396ede. Its detailed route, at six threads, ended
clean after its fourth optimization iteration and the guide and stubborn tile passes after
it, in 29 minutes with 864,822 um of wire (R4: 888,909 um). Its extraction before repair read
setup -54.5 ps and hold -46.6 ps (R4: -81.4 ps and -60.9 ps).

ECO, final stage and sign-off of T5 (R6)
----------------------------------------

R6 is T5's route through the ECO and final stages of commit 9396ede at eight threads (the ECO
of the first attempt was cut off by the end of a working period and run again from T5's
route). Setup repair sized 38 cells and swapped pins on 64, hold repair needed only 68
buffers (R5: 231), 270 new cells joined their neighbours' region, and the ECO's route ended
with no violations in 26 minutes:

.. code-block:: text

   0* |  0 |  0 | 0 | 0 |  0 | +0.0% | -54.451 | -531.6 | -1095.9 | 91 | u_walker.g_walk\[10\].u_step_gate.u_icg/ENA
   final |  0 | 38 | 0 | 0 | 64 | +0.0% | -44.617 | -564.1 | -719.3 | 51 | u_walker.g_walk\[17\].u_step_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 68 hold buffers.
   eco: 270 new cells joined their neighbours' region
   eco: 0 router violations

Its whole sign-off run (``--record``) was read with the constraints of commit d5d4c44, in
which the crossings through ``scan_mode`` are bounded like those through ``scan_en``:

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
   * - setup at SS
     - -77.7 ps, 68 endpoints
     - -61.5 ps, 67 endpoints (stage-1 gate enable; step-gate enables -49.3 ps)
   * - hold
     - -22.7 ps at SS, 17 endpoints
     - met at every corner
   * - port register skew at SS
     - 62.3 ps core_clk, 57.2 ps pb_clk
     - 56.3 ps core_clk (``u_walker.exit_slot[21]_reg``, 142 of 10,336 registers over),
       pb_clk within its 50 ps
   * - clock pin slew at TT
     - 75.7 ps, 11 pins
     - within 60 ps
   * - pins over the slew limit at SS
     - 17 (537 ps)
     - 8 (359.7 ps, ``pbw_in_data_319__buffer/A``)

The run is SIGNOFF OPEN with 25 checks passing, as R5: DRC (208 of 1,036 windows), LVS,
equivalence, the RTL match, gate-level simulation, mutants, power (72.1 mW at TT) and IR drop
with the bumps (VDD 2.24%, VSS 1.80%, bound 2.5%) among them. Slack, clocks, electrical and
levels stay open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  clocks       15 of 16 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN rc_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

The stage-1 gate enable is the worst path. Its clock pin is reached at 420.7 ps, some 220 ps
ahead of the stage-1 flops, and its enable runs from the port buffer at the region's west end
through an inverter and a 34.6 fF wire to a repair buffer 100 um east (``wire30785``) and
back to a NAND gate at the region's east end, while the gate itself sits in the middle of the
region. The step-gate enables follow the trie macros' read data through 11 gates.

T6 (placement and tree, stopped)
--------------------------------

T6 took two changes from placement, with T3's power grid: the stage-1 gate and the cells
between its enable and the buffer of ``pbw_in_side[0]`` are moved onto that buffer before
repair, and an RTL change in the walker, whose step gates opened on every decoded read while
the step selected the data. After the tree, the stage-1 gate enable met setup with 21.2 ps to
spare (T5: +6.6 ps at global route and -61.5 ps at sign-off), but the walker's data paths failed:

.. code-block:: text

   u_walker.u_root_request_gate.u_icg/ENA (ICGx4_ASAP7_75t_L) 1189.8 1261.9  -72.1 (VIOLATED)
   u_xbar.g_request[0].u_request_gate.u_icg/ENA (ICGx4_ASAP7_75t_L) 1062.3 1131.9  -69.6 (VIOLATED)
   u_walker.g_walk[12].rest_q[13]_reg/D (SDFHx1_ASAP7_75t_L) 1287.1 1329.7  -42.6 (VIOLATED)

Setup after the tree read -72.1 ps with TNS -10,485.8 ps (T5: -44.3 ps and -658.2 ps). The
step registers hang on the gated tree, whose branch leaves the register tree at the clock
port: the tree builder puts the clock gates on one tree and the registers and SRAMs on
another, balanced by two delay buffers at the register tree's root (CTS-0033, CTS-0036). Paths between
the two trees therefore share no clock path, so the 5% derates take some 55 ps from each
(CRPR 0.0 ps), and the step registers were captured at 498 ps at SS with early derate while
the trie macro that launched them was clocked at 602 ps. The data path from the read word
through the step to 42 registers a context did not fit, so the RTL change was taken back
(commit 865154f) and T6 was stopped after its tree. The placement change is kept and goes on
in T7.

