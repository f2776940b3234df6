=============================
Coolabah-RC integration notes
=============================

Coolabah-RC is the VPC route cache of the DPU, a block of 365.5 x 276.2 um in
ASAP7 for 1.2 GHz at SS. Its top level ``rc_top`` holds four placed copies of
the hardened partition ``rc_bank`` (``u_bank0`` and ``u_bank2`` west of the
spine in R0, ``u_bank1`` and ``u_bank3`` east of it in MY). The outline, the
pins and the macro places are the same in both revisions, base and final.
These notes give what chip integration needs to place, time, power and test
the block. The behaviour at the ports is in the Coolabah-RC interface
specification, the structure in the Coolabah-RC specification, and every run
named here in the Runs record.

The block is not signed off. Both levels are routed to GDS, and both sign-off
runs are open with the misses listed at the end.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func period
     - uncertainty, setup and hold
     - clocks
   * - ``core_clk``
     - south edge, M5
     - 833 ps
     - 25 ps and 10 ps
     - the top's registers and five SRAMs, the four bank clock pins
   * - ``pb_clk``
     - west edge, M6
     - 1000 ps
     - 30 ps and 10 ps (25 ps and 10 ps in shift)
     - the 1,104 pass-through registers

The two clocks are asynchronous, and no functional path crosses between them,
because the pass-through registers take and give data at ports alone. The
constraints hold no exception between the clocks, so a crossing that appeared
would be timed and fail. The test ports are the one exception. ``scan_en`` and
``scan_mode`` reach registers of both clocks, and their crossings are bounded
without a hold check, clock latency left out, by 3332 ps in either direction.
These are the four ``core_clk`` periods by which both ports must lead the
next edge.

There is no separate scan clock. In shift both clock ports run at 10 ns
(100 MHz) and stay asynchronous to each other.

Setup is closed at SS (0.63 V, 100 C) and hold at FF, with 5% derates on cells
and nets and 10% on the SRAMs. The trees are built to a skew of at most 5% of
the period among the registers of a level and across the bank boundary, which
sign-off reads as 41.7 ps for ``core_clk``, and 50 ps for ``pb_clk``.

The bank's ``core_clk`` pin is not registered and feeds the bank's own tree,
and the top's tree is balanced against the insertion that the bank's timing
views give. In B17e's routed views the bank's clock tree paths run from 160 to
267 ps, and the probe G5 fed the bank pins for an insertion of 213.5 ps
(Top clock tree, first pass, sections Detailed route that ends (R3) and Tree
against the routed bank's views).

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - func bound
     - shift bound
   * - ``core_rst_n`` (south edge, M5)
     - 4 ``core_clk`` cycles
     - 833 ps to every load
     - 2 ns
   * - ``pb_rst_n`` (west edge, M6)
     - 4 ``pb_clk`` cycles
     - 1000 ps to every load
     - 2 ns
   * - ``bank_rst_n`` (bank pin)
     - none of its own
     - 500 ps, as every bank pin
     - 2 ns

Both top resets are active low, assert asynchronously and are released through
a two-flop synchronizer of their own clock. Their bounds leave out the clock
latency, and because the release is synchronized they carry no hold check.
``bank_rst_n`` is synchronous. The top loads it from its first reset flop, and
the bank registers it again.

The clocks must run during reset, and at power-up both resets must be held for
at least their minimum length. Either reset may be asserted at any time, alone
or with the other, and a reset of one domain leaves the other running. After
the release of ``core_rst_n`` the three ready outputs stay low through a
256-cycle sweep, so they rise no earlier than 256 cycles after the release.
The sender follows every core reset with a NOP
packet, which is acknowledged with RESYNC. With ``scan_mode`` at 1 both resets
reach the reset tree straight from their pins, around the synchronizers. The
exact edges are in the interface specification, section Resets.

Port budgets
============

Every budget counts from the mean clock arrival at the registers of the level,
not from the clock port. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driving
cell and outputs with a 10 fF load (20 fF on the configuration outputs), and
every minimum delay is 0. The table gives the delay that the outside takes,
and what is left inside is the period less its setup uncertainty (808 ps for
``core_clk``, 970 ps for ``pb_clk``) less that delay.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func in, out
     - left inside, in and out
     - shift in and out
   * - lookup (south)
     - ``lu0_*``, ``lu1_*``
     - ``core_clk``
     - 300 ps, 330 ps
     - 508 ps, 478 ps
     - 2 ns
   * - configuration (north)
     - ``cfg_*``
     - ``core_clk``
     - 420 ps, 420 ps
     - 388 ps, 388 ps
     - 2 ns
   * - pass-through (west, east)
     - ``pbw_*``
     - ``pb_clk``
     - 450 ps, 500 ps
     - 520 ps, 470 ps
     - 2 ns
   * - test (north)
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``, ``pb_clk`` for chains 16 and 17 (both for ``scan_en``
       and ``scan_mode``)
     - 50 ps, 50 ps
     -
     - 2 ns, ``scan_en`` and ``scan_mode`` held at 1

The 50 ps on the test ports in func is not a real budget. It makes the flow
buffer the scan enable within a cycle and repair hold on the shift paths.
``scan_en`` is low in functional operation and may change only while the shift
clock runs, at least four ``core_clk`` periods (3332 ps) ahead of the next
edge, so paths from it get four cycles for setup and keep their hold check.
``scan_mode`` changes only on entry to and exit from test, with the same
lead.
The tester reads ``scan_out`` only while it shifts, at least four periods of
the chain's clock after the edge before, so paths to ``scan_out`` get four
cycles for setup in func as well. Sign-off's func mode reads the flow's
constraints, and the flat timing holds ``scan_en`` and ``scan_mode`` at 0.

The bank's constraints give the top 60% of the period (500 ps) on either side
of every bank pin, test pins included, and 2 ns in shift. The 308 ps left
inside holds one buffer and a register, because every bank input except
``core_clk`` and ``scan_en`` is registered at the pin and every output comes
from a register.

Scan and test modes
===================

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
0 and the clocks run at 833 ps and 1000 ps. In ``shift`` both are held at 1
(the bank has ``scan_en`` alone) and both clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - path
   * - bank, 0 to 3
     - ``core_clk``
     - ``scan_in[i]`` to ``scan_out[i]`` of the bank
   * - top, 0 to 15
     - ``core_clk``
     - ``scan_in[i]``, a top segment, chain i mod 4 of bank i div 4,
       ``scan_out[i]``
   * - top, 16 and 17
     - ``pb_clk``
     - the pass-through registers

Every flop except the four flops of the two reset synchronizers is a scan flop
(``SDFH``, which has only an inverted output, so every stage inverts the
shifted data). The flow swaps the flops at the floorplan and stitches the
chains after global placement. It orders the scan flops of each clock along a
serpentine and cuts them into runs of equal length, so the chains of one clock
differ by at most one flop. The stitching prints every chain's length in the
placement log and lists its members in the placement stage's chain report, but
no run record holds those lengths yet, so none is given here. In the final
revision's bank the tree stage stitches the chains again before hold repair,
along the clock tree: the flops of one leaf in a row and the leaves of one
clock gate together, with the same heads, tails and lengths. Its chain report
then replaces the placement's. ``scan_en`` also
opens every clock gate, and it reaches the bank flops unregistered, so that the
banks shift in the same cycle as the top.

The scan shift simulation (``make scan-sim``) passes shift and capture on all
4 bank chains and all 18 top chains of the routed netlists (K2, 57 items),
and on all 4 chains of the bank (15 items).

Pins
====

Top pins keep off the supply strap tracks of their layer, and each group is
centred on its anchor, a fraction of the edge. Groups are listed from west to
east on the south and north edges and from south to north on the west and east
edges, each bus in bit order.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - groups, anchor
   * - south
     - M5, every fourth free track
     - ``lu0_*`` at 0.36, ``core_clk`` and ``core_rst_n`` (every eighth
       track) at 0.50, ``lu1_*`` at 0.64
   * - north
     - M5, every fourth free track
     - ``scan_in`` at 0.34, ``cfg_in_*`` at 0.43, ``scan_en`` and
       ``scan_mode`` (every eighth track) at 0.50, ``cfg_out_*`` at 0.57,
       ``scan_out`` at 0.66
   * - west
     - M6, every fourth free track
     - ``pbw_in_data`` bits 0 to 255, ``pb_clk``, ``pb_rst_n``,
       ``pbw_in_data`` bits 256 to 511, ``pbw_in_side``, centred at 0.50
   * - east
     - M6, every fourth free track
     - ``pbw_out_data`` bits 0 to 255, two empty slots, ``pbw_out_data``
       bits 256 to 511, ``pbw_out_side``, centred at 0.50

The two empty slots on the east edge keep every output bit level with its
input bit. The bank's 289 pins stand on its spine-side edge on M4 at a pitch of
0.384 um, from north to south in the order ``upd_``, ``miss_``, ``fill_``,
``scan_``, ``core_clk``, ``bank_rst_n``, ``rsp_credit``, ``req_`` and ``rsp_``,
with two empty slots between groups. The macro and bank positions are in the
specification, section Macro and pin positions.

Power, bumps and IR drop
========================

The bank's grid has M1 and M2 rails and M5 straps (0.12 um wide at a pitch of
5.4 um), and the M5 straps are its supply pins, reached from the top's M6
straps. The top adds M5 straps in the spine and channels, M6 and M7 straps over
the whole die, and an M8 and M9 mesh of 1.6 um straps at a 10 um pitch that
line up with the bumps. The block's supply pins are its M9 straps.

Each rail has flip-chip bumps with 16 um pads on a square 50 um lattice, the
VSS lattice offset from the VDD lattice by 25 um in both directions, and the
pattern centred on the die. In the frozen outline that gives 42 VDD bumps
(7 columns of 6, centres from x 20.25 to 320.25 um and y 13.1 to 263.1 um) and
35 VSS bumps (7 columns of 5, from x 45.25 to 345.25 um and y 38.1 to
238.1 um). The sign-off analysis feeds each bump at five points along the M9
strap of its net under the pad (210 points for VDD, 175 for VSS).

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``rc_bank``
     - 0.5%
     - VDD 0.32%, VSS 0.26%, with ideal supplies at its M5 pins (power
       39.8 mW on the workload)
     - K2 (as E6)
   * - ``rc_top``
     - 2.5%
     - VDD 2.38%, VSS 2.43%, fed at its bumps, with each bank's 39.8 mW
       counted (229.1 mW on the workload in all), 2.70% on VDD and 2.69% on
       VSS with the bank's
     - K2

The sign-off configurations give the SRAM power per macro as the
specification assumes it (3 mW per 256x64, 5 mW per 256x128 and 6 mW per
2048x39 at one access per cycle).

Bank hand-off views
===================

``make handoff-bank`` writes the bank's views from its routed and filled
database into ``build/rc_bank/handoff``, with the GDS beside the database.
Sign-off and the top's back end read them from there. Each corner (SS, TT, FF) is written by an OpenROAD
run of its own, because with several corners loaded every view would take the
slow clock-to-output. The slow corner's run also writes the abstract (pins, M5
supply straps and obstructions over the layers the bank occupies, up to M5)
and the netlist without fill and tap cells. The views assume:

- The bank's functional constraints less their ``set_driving_cell`` lines, so
  that the top's own drivers are not counted twice, followed by the
  scan-enable exceptions (``scan_enable_flow.sdc``: four cycles for setup from
  ``scan_en``, hold at the launch edge), as sign-off's functional mode reads
  them. The 10 fF output load, the derates and the 500 ps port delays stay,
  and each run writes this copy beside its Liberty file, which the hand-off
  names ``rc_bank_func_SS.sdc`` (TT and FF alike). The exceptions leave the
  timing model as it is (the slow corner's model of the globally placed bank
  came out identical byte for byte with and without them), so the top's own
  copy of them counts the four cycles once.
- Propagated clocks through the bank's built tree and wires extracted with the
  kit's one set of rules, so the three SPEF files hold the same parasitics.
- The corner's LVT, RVT and SLVT cell libraries and the SRAMs' typical view,
  which every corner reads.

The views of a placed bank (``make abstract-bank``) have ideal clocks inside,
so their arcs leave out the bank's tree and their ``core_clk`` pin carries the
load of the whole clock net (1,036 fF at SS). The top's tree of R3 was balanced
against them, and every path from a bank then arrived about 230 ps later than
the tree allowed for (``rsp_port`` 122 ps in the placed views against 351 ps in
the routed ones). Integration must use the routed views only.

Hand-off files
==============

``make handoff`` builds the list below for each revision into
``build/handoff/``, the base first, because the final top starts from the
base's routed database. Release 1.1 holds both as built in run K3, whose
bank func file of each corner is ``rc_bank_func.sdc`` less its
``set_driving_cell`` lines followed by ``scan_enable_flow.sdc``, as sign-off
reads them and as the corner's view was written. Release 1.0 (run K2) hands
off the func file without the scan-enable exceptions, which times the paths
from ``scan_en`` in one cycle.

.. list-table::
   :header-rows: 1

   * - files
     - base
     - final
   * - bank abstract (``rc_bank.lef``), netlist without fill and taps
       (``rc_bank.v``), timing model and parasitics per corner
       (``rc_bank_SS.lib`` and ``rc_bank_SS.spef``, TT and FF alike)
     - from the bank's ECO stage (K3; release 1.0: K2, as E6)
     - from the final bank's detailed route, which ends after iteration 16
       with 1,555 router violations and 143 shorts (K3; release 1.0: K2,
       after iteration 21, 2,363 and 137)
   * - bank constraints per mode, func and shift
     - the func copy of the views and the shift constraints, per corner
     - the same
   * - top GDS with the bank's layout merged, DEF, netlist and SPEF
     - after the fifth round, its threshold swaps (K3); release 1.0 has the
       second round's (K2)
     - after the final top's ECO against the final bank's views, from the
       base's fifth round (K3); release 1.0's started from the base's second
       round (K2)
   * - top constraints per mode, func and shift
     - the project's constraints
     - the same
   * - top abstract and timing model for the chip's flow
     - no stage writes them
     - no stage writes them

Figures on typical SRAM models
==============================

The fakeram Liberty views of the kit are typical only, and every corner reads
them. The constraints derate the SRAMs by 10% instead of the 5% of the library
cells, so every path that starts or ends at an SRAM pin is timed at the typical
view plus or minus 10% at SS and FF alike. These figures rest on them:

- the bank's SRAM cycle as the specification derives it in section Timing per
  stage (a 218 ps read taken as 240 ps),
- every setup figure at SS and hold figure at FF of either level, among them
  the bank's -5.7 ps and hold met at every corner, the top's setup and hold
  met at every corner (K2, R15), and the flat timing (K2, R14).

The bank's timing views do not rest on them, because their arcs start and end
at registers next to the pins and pass through no SRAM.

Flat timing reads the top's constraints alone, whose SRAM derate names the
2048x39 and 256x64 macros but not the banks' 256x128 data macros, which are
therefore derated by only 5% there.

Open misses
===========

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - item
     - figure
     - run
   * - bank setup
     - -33.6 ps at SS on 11 endpoints (``u_scan.len_q[2]`` to
       ``entry_covered[9]``), hold -0.15 ps at FF on one scan path; the
       bank of release 1.0 (E6): -5.7 ps on 4 endpoints, hold met
     - K3, K2 (as E6)
   * - bank clocks
     - port register skew 53.4 ps at SS, 44.4 ps at TT and 43.7 ps at FF,
       register skew 97.4 ps at SS, all against 41.7 ps, clock pin slew up to
       73.2 ps at TT on 36 pins against 60 ps; release 1.0 (E6): 56.4, 46.6,
       46.1 and 106.3 ps, 77.4 ps on 42 pins
     - K3, K2 (as E6)
   * - bank GDS
     - no passing run of its own, so the top's levels check stays open
     - K2
   * - top slack
     - setup -15.9 ps at SS on 2 endpoints in the walker's request logic,
       hold -0.88 ps at SS and -0.18 ps at FF on one walker scan path each
       (base); setup -23.0 ps on 1 endpoint, hold met (final). Traced to the
       flow's ECO repair; with it fixed, K3's repair round met setup
       (+23.8 ps) and hold (+1.4 ps at FF) at sign-off (R16), not yet in a
       release
     - K3, R16
   * - top clocks
     - port register skew 48.8 ps (base) and 47.4 ps (final) on ``core_clk``
       at SS against 41.7 ps, every other clock item met (K3); with the fixed
       flow 39.8 ps on core_clk and 27.1 ps on pb_clk (R16); the whole spread at the
       registers 59.3 ps and 72.8 ps (R14)
     - K3, R14, R16
   * - top electrical
     - 10 pass-through input wires over 320 ps at SS in the base, 9 in the
       final revision, the worst 367.1 ps at ``pbw_in_data_230__buffer/A``,
       from pins along the west edge up to 81 um from the channel
     - K3
   * - across the boundary
     - flat func setup +4.3 ps at SS, hold -9.7 ps at FF in func
       (``u_bank1/u_miss.miss_key[32]_reg`` into the walker's miss slots),
       shift hold +3.8 ps; the banks' registers are -10.8 to -3.8 ps from
       the mean of the top's, within 41.7 ps
     - R14
   * - final bank
     - released from its detailed route, which ends after iteration 16 with
       1,555 router violations in the band between the tag pairs and the
       waiter slots' corner: 143 shorts (VDD to VSS among them), 86 DRC
       markers in sign-off's sampled windows, 122 input pins over the slew
       limit, setup -220.7 ps at SS and hold -54.0 ps at FF, port register
       skew 149.4 ps and clock pin slew 302.8 ps. The ECO stage on such a
       route left 25,777 violations (K2) and is not used. Over its whole
       stream the own deck for metal gaps, which sign-off's drc runs, marks
       273 gaps under the smallest spacing at 208 places (M1 5, M2 37, M3
       157, M4 64, M5 10, down to 2 nm), each at a router violation; the
       base bank's and base top's streams have none
     - K3, K5
   * - final top
     - the base's request paths and clocks as above; the final bank's DRC
       markers and metal gaps in its stream (28 markers in the sampled
       windows; 1,092 markers of the own deck for metal gaps, the final
       bank's in each of the four instances, K5); levels open while the
       final bank is
     - K3, K5
