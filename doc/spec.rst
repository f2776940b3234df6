=========================
Coolabah-RC specification
=========================

Coolabah-RC is the VPC route cache of the DPU. Two lookup ports each take one
40-bit key per cycle (an 8-bit VRF index and an IPv4 destination) from the
ingress pipelines of the two 800GbE ports. A hash of the key sends every lookup
through a 2x4 crossbar to one of four identical cache banks. A bank answers a
hit from its own tag and data macros. A miss is merged with the other misses of
the same key in that bank and sent to a shared walker at the top, which reads a
per-VRF root table and then a leaf-pushed trie with 4-bit strides. The walk
result fills the bank and answers every lookup that waited on the key.

Route updates arrive as configuration packets on a 32-bit stream. The trie
writes of a packet are done first. Then the route generation increments, the
four banks scan their 256 sets in parallel and clear every cached key that the
update covers, and the acknowledgement leaves when the last bank is done.

The block is built in ASAP7 for 1.2 GHz at SS. The top level, ``rc_top``,
holds four placed copies of one hardened partition, ``rc_bank`` (instances
``u_bank0`` to ``u_bank3``). A 552-bit packet-buffer write bus on its own clock
crosses the block in two register stages and touches nothing else.

There are two revisions. The base revision is signed off and tagged first. The
final revision adds ECMP member selection and a group-invalidate match inside
the same outlines, pins and macro placements. The base RTL is kept in ``rtl/``,
and the final revision is a patch in ``eco/`` that the build applies to a copy.

Everything seen at the ports and partition pins (formats, codes, orderings and
reset behaviour) is given in the Coolabah-RC interface specification. This
document covers the structure, the floorplan and the budgets.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - names
   * - levels
     - ``rc_top``, ``rc_bank`` (instances ``u_bank0`` to ``u_bank3``)
   * - revisions
     - ``base``, ``final`` (the ``variant`` entry of ``[vars]`` in each
       sign-off configuration)
   * - clocks
     - ``core_clk`` 0.833 ns, ``pb_clk`` 1.0 ns, both 10 ns in scan shift
   * - modes
     - ``func``, ``shift``
   * - resets
     - ``core_rst_n`` and ``pb_rst_n`` at the top, ``bank_rst_n`` at the
       partition
   * - port prefixes
     - ``lu0_``, ``lu1_``, ``cfg_``, ``pbw_``, ``scan_``
   * - sizing parameter
     - ``MISS_ENTRIES`` of ``rc_bank``, distinct outstanding misses per bank
       (default 16, allowed 8 to 24). Entry indices are 5 bits wide for every
       value, so no pin moves with it.

Normal operation
================

A lookup is taken at a port edge and registered. The next cycle folds the key
into a 10-bit hash, whose low two bits pick the bank and whose upper eight bits
pick the set, and writes the lookup into the queue for its port and bank (or
passes it straight on when that queue is empty). Each bank takes at most one
lookup per cycle from the two ports' queue heads. The bank issues every lookup
it receives in the cycle after it arrives, reads its five macros, compares the
four tags with the key and selects the way's 32-bit field from the data word.
A hit goes back to the top on the bank's result bus, and the top places it on
one of the two result lanes of its port. An uncontended hit is valid at the
port eight cycles after the accepting edge.

A miss looks for a miss entry with the same key that is still waiting for its
walk. It joins that entry as a waiter or allocates a new entry, which sends one
walk request to the walker. The walker reads the root entry of the VRF and one
trie word per level until it finds a leaf or an empty word, and returns the
result to the bank with the generation the walk started under. The bank writes
the result into the set and answers the entry's waiters one per cycle.

An update packet carries its command (prefix invalidate, group invalidate or
flush) ahead of its trie writes. When the writes are done the generation
increments, every bank latches the command and scans its sets, and the
acknowledgement leaves after all four banks have reported done. A lookup
accepted after the acknowledgement never sees a route that the update removed.

Lookup pipeline
===============

Cycle 0 ends with the edge at which a port accepts the lookup, and each of
cycles 0 to 7 ends in a register.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - cycle
     - level
     - work
   * - 0
     - top
     - lookup captured in the port register of ``rc_lookup_in``
   * - 1
     - top
     - fold hash, bank select, write to queue (port, bank) or bypass
   * - 2
     - top
     - bank arbitration (older first, port 0 on a tie), crossbar register
       toward the bank
   * - 3
     - bank
     - input register behind the partition pins
   * - 4
     - bank
     - issue choice, SRAM address and enables to all five macros
   * - 5
     - bank
     - SRAM read, compare of four tags, way select, compare with the miss
       entries
   * - 6
     - bank
     - hit or miss decision, merge or allocate, result stage (member
       selection in the final revision), output register at the pins
   * - 7
     - top
     - result queue bypass, lane choice, output register
   * - 8
     - port
     - ``lu<p>_rsp<l>_valid`` is 1

The requirement of at most 10 cycles applies to hits that meet no other lookup
at their bank. A hit that queues behind other lookups for its bank takes one
more cycle for each one ahead of it. The two spare cycles are kept for the
final revision and for timing repair.

Bank partition
==============

Each bank has four 256x64 tag macros (one per way) and one 256x128 data macro.
A tag word holds the valid bit, the full 40-bit key and the generation of the
walk that filled it. The data word holds the four ways' 32-bit fields, each a
20-bit next hop and 12 leaf reserved bits.

Units
-----

- ``rc_bank_issue`` makes the one-cycle issue choice and holds the scan
  pointer, the open fill and the refusal logic.
- ``rc_bank_miss`` holds ``MISS_ENTRIES`` entries and a shared pool of
  4 x ``MISS_ENTRIES`` waiter slots (port, tag, flow hash) linked per entry,
  and the walk-request queue.
- ``rc_bank_tags`` and ``rc_bank_data`` wrap the macros and do the tag
  compare, the way select and the result stage.
- ``rc_bank_fill`` runs the fill read and fill write and picks the way.
- ``rc_bank_scan`` latches the update, runs the scan and the sweep, and
  raises ``upd_done``.
- ``rc_bank_out`` drives the result bus and counts completion credits.

Issue choice
------------

One access to the five macros is issued per cycle, chosen in this order:

1. a lookup in the input register, always, so the hit path has a fixed length
   from cycle 2 onward,
2. the write of the open fill,
3. the read of the next fill (only when no fill is open),
4. the scan write,
5. the scan read.

After a bank reset the sweep takes the place of the scan. Fills and scans use
only the cycles that no lookup takes. The bank raises ``req_hold`` when one of
these holds:

- a fill or the scan has waited 16 cycles for a slot,
- a completed waiter has waited 16 cycles for the result bus,
- the lookups already past the top's arbitration could use up the free miss
  entries, the free waiter slots or the completion credits.

While ``req_hold`` is 1 the top sends nothing to the bank, so the waiting work
gets its cycles within a few cycles of the hold.

The choice is one combinational step between registers. It reads the
registered lookup valid, the open fill (set, entry, phase), the scan pointer
and phase, the per-entry covered and old-generation bits and the wait counters,
and it drives the macro addresses and enables, the next scan pointer and the
fill refusal. The refusal depends on the scan pointer, and the pointer moves
only when the choice gives the scan its read, so the pointer, the compare and
the choice form a loop that no pipeline register may break. We keep the loop
short by registering every compare that does not depend on the pointer: the
covered bit of each entry and the old-generation bit are registers, and the
loop itself holds one 8-bit compare of the fill's set with the pointer and the
five-way priority.

Miss merge
----------

Every lookup that reaches cycle 5 is compared with every entry that is still
waiting for its walk, beside the SRAM read. A register bypass adds the entry
allocated in the previous cycle, which is not yet in the entry array. In cycle
6, a miss that matches an entry adds a waiter slot to it. A miss without a
match allocates a free entry and a waiter slot and queues the entry for a walk
request. Requests leave on ``miss_valid`` against the walker's four credits,
and entries wait in a queue of entry indices when no credit is left.

An entry stops taking merges once its walk result is stored. Later lookups of
that key go to the cache. They hit once the fill is written, and until then
they allocate a new entry and a second walk. One walk answers every waiter of
its entry, however many, because the waiter pool is shared (a single hot key
can hold up to 4 x ``MISS_ENTRIES`` waiters).

Fill
----

On ``fill_valid`` the entry stores the status, the leaf, the next hop and the
generation. A NO_ROUTE result is not cached. Its waiters are answered and the
entry frees after the last one. A WALKED result is queued for a fill. Only one
fill is open at a time per bank, from its read to its write, so that no two
fills rebuild the same data word from stale reads.

- The fill read reads the four tags and the data word of the entry's set.
- The fill write picks the way that already holds the key, else the lowest
  invalid way, else the bank's round-robin victim. It writes that way's tag
  macro (valid, key, generation) and the whole data word, with the other
  three fields taken from the fill read, because the macros have no write
  mask.
- A fill write to a set waits while the scan has read that set and not yet
  written it.

The waiters are answered one per cycle against completion credits, from the
cycle after the result is stored, whether the fill is later written or
refused. A waiter slot frees when its result is sent. The entry frees when its
last waiter is sent and its fill is done or refused.

Scan
----

On ``upd_valid`` the bank latches the command, VRF, prefix, length and
generation. The covered bits of the entries are recomputed against it in the
next cycle, and the scan starts after that. The scan handles one set at a time,
from set 0 to set 255. The scan read reads the four tags (and the data word,
which the final revision's group match needs), the covered ways are found and
registered, and the scan write writes zero to the tag macro of every covered
way. A set with no covered way gets a write with all enables low, which still
counts as written. With no lookups, a scan takes three cycles per set (read,
compare, write), 768 cycles in all.

After a bank reset the sweep writes zero to all four tag macros of each set,
one set per cycle (256 cycles), with ``req_hold`` at 1 until it ends.

Fill refusal
------------

The write of the open fill is refused, and issued with its enables low, when
all three hold:

- the fill's generation differs from the latched update's generation,
- the fill is covered by the latched update,
- the scan has issued its read of the fill's set, or the scan has finished.

A prefix invalidate covers a fill whose entry key it covers. A group
invalidate covers a fill whose own leaf has its group flag set and whose next
hop equals the group base, in the final revision only. A flush covers every
fill.

A fill that writes before the scan reads its set is cleared by the scan if it
is covered. A fill whose walk started after the generation increment carries
the new generation and is never refused, because its walk read the trie after
the update's writes. The latched command stays in force until the next
``upd_valid``, so a late old-generation fill is still refused after the scan
has finished. After reset the latched command covers nothing.

Update done
-----------

The bank pulses ``upd_done`` once per ``upd_valid``, when both hold:

- the scan write of set 255 has issued,
- every entry that was waiting for its walk when ``upd_valid`` arrived has had
  its fill done or refused, or its result was NO_ROUTE.

The second condition makes sure that no fill of an older walk is left when the
next update replaces the latched command. Entries whose result had already
arrived need no such wait, because fills take priority over the scan and are
all written before the scan can finish.

Top units
=========

Crossbar
--------

``rc_xbar`` holds eight queues, one per port and bank, each four deep and
bypassed when empty. Each bank takes one lookup per cycle from its two queue
heads (the older first, port 0 on a tie) and none in a cycle where the
``req_hold`` it sees is 1. A port's ready register falls when any of its four
queues could overflow, counting every lookup between the port and the queue.
The crossbar register toward each bank sits at the south end of the spine.

Walker
------

``rc_walker`` takes requests from a four-entry miss queue per bank and returns
a credit when it takes one. A new walk starts when a context is free, taking
the banks' queues in turn. It reads the root entry of its VRF and records the
generation in that cycle, and then reads one trie word per level.

Level L of VRF v lies in trie macro (L + v) mod 4. A walk therefore visits the
four macros in turn, and the VRFs spread their first levels over all four
macros. Each level takes two cycles (the read, then the registered word forms
the next address), and each trie macro serves at most one read per cycle, the
oldest waiting context first. The barrel has at least ten walk contexts, which
keeps every macro busy (see Walks under Derived budgets).

A configuration write to a trie macro stalls the whole barrel for that cycle.
The root table serves one access per cycle, and a configuration write to it
delays the next walk start by one cycle. Walk results go back on the bank's
``fill_`` pins, one per bank per cycle.

Result merge
------------

``rc_resp_merge`` holds, per bank, a completion queue of eight entries, which
the bank uses against credits, and a small hit buffer. Hits are not credited,
so the hit buffer must hold every hit that its bank can send while the lanes
are busy. Each cycle fills the two lanes of each port from hits first, then
from completions, and returns one completion credit for each completion
taken. Results of one port can leave out of order, and the tag identifies
them.

Configuration and update sequencing
-----------------------------------

``rc_cfg`` parses one packet at a time. Write pairs are written to the root
table or the trie as each pair completes. For an invalidating command, the
generation increments when the last trie write is done (at once if there is
none), ``upd_valid`` goes to all four banks in one cycle with the new
generation, and the sequencer waits for all four ``upd_done`` pulses before
the acknowledgement leaves. ``cfg_in_ready`` is low while the work or the
acknowledgement of the previous packet is pending.

Pass-through
------------

``rc_passthru`` has two ``pb_clk`` stages of 552 registers (512 data and 40
sideband bits). The first stage is at the mouth of the west channel and the
second at the east channel. Only the sideband registers are reset.

Wrappers
--------

The RTL reaches the macros, clock gates and synchronizers through
``rc_sram_256x64``, ``rc_sram_256x128``, ``rc_sram_2048x39``,
``rc_clock_gate`` and ``rc_reset_sync``. Read data is used only in the cycle
after the read. The kit's Verilog models of the fakeram macros OR a write into
the old word and drive X on read data in idle cycles, so the testbench uses
the project's own models with the same ports, which overwrite the word and
keep X in idle cycles.

Resets
======

ASAP7's scan flops have no reset pin, so only the two synchronizers assert
asynchronously and every other register is reset synchronously. The clocks
must run during reset.

- ``core_rst_n`` goes through ``rc_reset_sync`` (two flops, asynchronous
  assertion, synchronous release) and then two ordinary flops,
  ``core_rst_a_n`` and ``core_rst_b_n``. The ready registers are reset from
  ``core_rst_a_n`` and all other core logic from ``core_rst_b_n``. The first
  flop makes every synchronous reset input change only at a clock edge, so no
  two registers can disagree about the first reset edge. The second lets the
  readies clear one edge before the rest of the logic.
- Each bank's ``bank_rst_n`` is a top register (one per bank) loaded from
  ``core_rst_a_n`` and registered again inside the bank.
- ``pb_rst_n`` goes through its own ``rc_reset_sync`` and one ordinary flop,
  ``pb_rst_a_n``, which resets the sideband registers of both pass-through
  stages. The ``pb_clk`` domain has no ready to clear first, so one flop is
  enough.
- ``rc_clock_gate`` opens while its domain's reset is asserted, so that every
  gated register sees the reset.
- ``scan_mode`` connects the resets straight to ``core_rst_n`` and
  ``pb_rst_n``, around the synchronizers.

Each reset may be asserted at any time, alone or with the other. Neither
domain has a signal that crosses to the other, so a reset of one domain leaves
the other running undisturbed. The minimum length is four cycles of the
domain's own clock. At that length every register of the domain is reset at
no fewer than five successive edges, because the synchronizer holds its
output for two edges after the release.

Lookups and configuration words taken at the edges where the ready registers
have not yet cleared are dropped with everything else in flight. After the
release of ``core_rst_n`` the top clears every root-table entry and each bank
clears every tag valid bit in a 256-cycle sweep. The three ready outputs stay
low until the sweep has ended and every bank's ``req_hold`` is 0. The
configuration parser then discards words through the next ``cfg_in_last``.
Pass-through words are dropped while ``pb_rst_a_n`` is asserted. The exact
edges are given in the interface specification, section Resets.

Clocks
======

``core_clk`` (833 ps) enters at the south edge. The top tree feeds the four
bank clock pins, the top's registers and its five macros, and it is balanced
against the banks' insertion delay as their timing models give it. The SRAM
clock pins hang on the register tree, not on a tree of their own.

``pb_clk`` (1000 ps) enters at the west edge and drives only the 1,104
pass-through registers. It is asynchronous to ``core_clk``, and no signal
crosses between the two.

Setup is closed at SS (0.63 V, 100 C) and hold at FF. The constraints carry a
5% derate on cells and nets, 10% on the SRAMs (their models have a typical
view only), and the uncertainties below.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk`` (func)
     - 833 ps
     - 25 ps
     - 10 ps
   * - ``pb_clk`` (func)
     - 1000 ps
     - 30 ps
     - 10 ps
   * - both (shift)
     - 10 ns
     - 25 ps
     - 10 ps

Scan
====

Every flop except the four flops of the two reset synchronizers is a scan
flop, and every chain holds flops of one clock domain.

- Each bank has four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``.
- The top has 18 chains. Chain i (0 to 15) runs from ``scan_in[i]`` through
  a top segment into chain i mod 4 of bank i div 4 and out to
  ``scan_out[i]``. Chains 16 and 17 hold the ``pb_clk`` registers.
- ``scan_en`` reaches the bank flops unregistered, like ``core_clk``, so that
  the banks shift in the same cycle as the top.
- ``scan_out`` is tied low in the RTL. The flow inserts and stitches the
  chains.

Shift runs at 100 MHz with 2 ns of input and output delay on the scan ports.

Clock gating
============

Register groups that load together (miss entries, waiter slots, walker
contexts, queue entries, configuration registers and the pass-through data)
are clocked through ``rc_clock_gate``. Its enable is the group's load enable
ORed with the domain's reset, and its test enable is ``scan_en``. A latch that
is transparent while the clock is low feeds an AND gate, and synthesis maps
the pair to ``ICGx1_ASAP7_75t_L``, the LVT integrated clock gate, like the
flops.

Power
=====

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% for the bank and 2.5% for the top.

- The bank grid has M1 and M2 rails and M5 straps. The M5 straps are the
  bank's power pins.
- The top adds M5 straps in the spine and the channels, M6 and M7 straps over
  the whole die, and an M8 and M9 mesh sized for about 3 W/mm2 over the banks.
- The top's analysis feeds each rail at flip-chip bumps on a 50 um pitch per
  rail, at the M9 straps under each bump's pad.

For IR we take 3 mW per 256x64, 5 mW per 256x128 and 6 mW per 2048x39 at one
access per cycle. A bank is 80 x 112 um = 0.009 mm2, so 3 W/mm2 is about
27 mW, of which its macros take 4 x 3 + 5 = 17 mW. The top's macros take
4 x 6 + 3 = 27 mW.

Floorplan
=========

The die is a rectangle about 307 um wide and 236 um tall (1.30:1). A top-level
spine about 145 um wide runs north to south through the middle. Two banks
stand on each side of it, one above the other, with a channel of at most 12 um
between them. The height is 2 x 112 + 12 = 236 um, and the width is two banks
and the spine, 80 + 145 + 80 = 305 um, which we carry as about 307 um at first
estimate.

Banks
-----

- ``u_bank0`` (north) and ``u_bank2`` (south) stand west of the spine in R0.
  ``u_bank1`` and ``u_bank3`` stand east of it in MY. Every bank's pins are on
  its spine-side edge.
- A bank is about 80 x 112 um. In the bank's own frame the spine side is east.
  The 256x128 macro (16.7 x 84.0 um) stands on the west (outer) edge in MY, so
  its pins face the logic.
- The four 256x64 macros (16.7 x 42.0 um) form two facing pairs, one along the
  north edge and one along the south edge. In each pair the west macro is MY
  and the east macro R0, so the pin edges face each other across a gap of
  about 10 um that opens into the logic.
- The issue logic and the partition pins are on the spine side.

Spine
-----

- The four trie macros (20.3 x 166.6 um) stand side by side as two pairs whose
  pin edges face each other (west macro MY, east macro R0), with the walker
  between and beside them. They take 81 um of the spine's width and leave
  about 35 um at each end of the spine.
- The root table (256x64) is placed at the walker's entry, where the miss
  requests of the four banks converge.
- The south end holds the lookup ports, the crossbar and the result merge,
  close to the south banks' pins and the south edge.
- The north end holds the configuration logic, the update sequencer and the
  test ports.

Pass-through
------------

The pass-through bus enters on M6 at the west edge, is registered at the mouth
of the west channel, crosses the die on M6 over the banks and the spine, and
is registered again at the east channel before it leaves at the east edge.
Its 552 wires need about 35 um of M6 tracks at the 64 nm pitch, out of the
236 um height. The partitions stop at M5, so M6 is free over the banks except
for the top's straps.

Layers
------

The partitions route on M1 to M5 and take power on M5. The top routes up to M7
and keeps M8 and M9 for power.

Derived budgets
===============

Cells
-----

A bank is about 23,000 cells in the base revision and 25,000 in the final. The
top has about 17,000 cells of its own. The block is 4 x 23,000 + 17,000 =
109,000 cells (base) and 4 x 25,000 + 17,000 = 117,000 (final), with
4 x 5 + 4 + 1 = 25 SRAMs.

The bank's core is sized so that standard cells fill 54% of the area outside
its macros with the final revision. The bank's 8,960 um2 less 4 x 702 +
1,404 um2 of macros leaves about 4,750 um2, and 54% of it holds 25,000 cells
at about 0.10 um2 per cell. The base revision then fills about 50%.

``MISS_ENTRIES`` moves the bank's size most, because each entry brings a
40-bit key compare, its stored result and four waiter slots of about 33 bits
each. We plan 16 and accept 8 to 24. The value is set after the first
synthesis.

Throughput
----------

Two lookups per cycle at 1.2 GHz is 2.4 G lookups/s, against the two ports'
2 x 1.19 = 2.38 Gpps, or 1.983 lookups per cycle.

- With the two ports' lookups on different banks, the block must take both
  every cycle, so the bench's bound there is 2.0 lookups per cycle.
- With random keys, the two ports' lookups meet on one bank in a quarter of
  the cycles. The queues absorb most of that, but they fill now and then and a
  ready falls, so the bound is 1.99, which is still above the ports' 1.983.

Walks
-----

An eight-level walk reads each of the four single-port trie macros twice, so
such walks alone complete exactly one every two cycles, measured between
completions with no configuration writes. Shorter walks complete more often.
A walk holds its context for about 20 cycles (a root read and eight levels of
two cycles each, plus the queues around them), so 0.5 walks per cycle needs
about ten contexts in flight.

Each trie write stalls the barrel for one cycle and delays every walk in
flight by that cycle. The configuration stream carries at most one write pair
every two cycles, so during a burst of trie writes a stream of eight-level
walks falls to no less than one walk every four cycles.

Timing per stage
----------------

The period is 833 ps less 25 ps of setup uncertainty, 808 ps. The hardest
stage is the SRAM cycle (cycle 5). The 218 ps read becomes 240 ps with the
10% SRAM derate, which leaves 568 ps. Setup, the clock derate and the wire
from the macro's pins take about 70 to 100 ps of that, so about 470 to 500 ps
remain for the tag compare and the way select, which take about 220 ps in LVT
at SS.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - main path
     - note
   * - 0
     - port to port register
     - 808 - 300 = 508 ps after the input delay
   * - 1
     - 40-bit fold, queue write
     -
   * - 2
     - age compare, arbitration, crossbar register
     - the register sits at the south end of the spine
   * - 3
     - spine wire to the bank pins, one buffer to the input register
     - the bank's interface budget below
   * - 4
     - issue choice, macro addresses and enables
     - the one-cycle loop, and the setup of five macros
   * - 5
     - SRAM read, compare, way select
     - about 470 to 500 ps available, about 220 ps used
   * - 6
     - hit or miss decision, result stage, output register
     - member selection (16 x 5 multiply, 20-bit add) in the final revision
   * - 7
     - spine wire to the merge, lane choice, output register
     - 808 - 330 = 478 ps to the port before its output delay

Bank interface
--------------

The bank's own constraints give the outside 60% of the period on both sides,
0.6 x 833 = 500 ps, which leaves 333 - 25 = 308 ps inside for one buffer and
the setup of the input register, or for the clock-to-output of an output
register and one buffer. The outside 500 ps carries the longest crossbar and
result nets along the spine, from its south end to the pins of a north bank.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay
     - output delay
     - left inside
   * - lookup
     - south
     - 300 ps
     - 330 ps
     - 508 ps in, 478 ps out
   * - configuration
     - north
     - 420 ps
     - 420 ps
     - 388 ps in and out
   * - pass-through
     - west, east
     - 450 ps
     - 500 ps
     - 520 ps in, 470 ps out (``pb_clk``)
   * - scan
     - north
     - 2 ns
     - 2 ns
     - shift only

Model-checking results
======================

Two Murphi models are run by ``make model``: a message model of the miss,
fill, update and acknowledgement exchange, and a model of the bank's issue
stage, cycle by cycle. They are described in the notes kept with the models in
the ``model/`` directory. Their findings, and the decisions their writer had
to make, will be recorded here.

Open points
===========

- The outline and the macro positions are fixed at RTL freeze.
- ``MISS_ENTRIES`` is set after the first synthesis, within 8 to 24.
