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
       (default 22, allowed 8 to 24). Entry indices are 5 bits wide for every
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
one of the two result lanes of its port. A hit that its bank takes at once is
valid at the port nine cycles after the accepting edge (section Lookup
pipeline).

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
cycles 0 to 8 ends in a register.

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
     - merge input register of ``rc_resp_merge``, one per bank
   * - 8
     - top
     - hit buffer or completion queue bypass, lane choice, output register
   * - 9
     - port
     - ``lu<p>_rsp<l>_valid`` is 1

The requirement of at most 10 cycles applies to hits without bank contention,
which this specification reads as on-time hits: the bank takes the lookup in its first cycle in
the crossbar queue, with no other lookup ahead of it, no ``req_hold`` and no
hit-buffer refusal in that cycle. An on-time hit is never passed over at the
lanes (see Result merge), so it always takes exactly 9 cycles, in the final
revision too, whose member selection stays in bank cycle 6. One cycle of the
bound is left spare. Any other hit takes at least one more cycle for each
cycle that its bank did not take it, and it can also wait at the lanes. The
testbench measures the bound with the two ports on different banks and reports
the spread of the other hits separately.

Bank partition
==============

Each bank has four 256x64 tag macros (one per way) and one 256x128 data macro.
A tag word holds the valid bit, the full 40-bit key and the generation of the
walk that filled it. The data word holds the four ways' 32-bit fields, each a
20-bit next hop and 12 leaf reserved bits.

Units
-----

- ``rc_bank_issue`` makes the one-cycle issue choice, applies the fill
  refusal and raises ``req_hold``.
- ``rc_bank_miss`` holds ``MISS_ENTRIES`` entries, a shared pool of
  4 x ``MISS_ENTRIES`` waiter slots (port, tag, flow hash) linked per entry,
  the walk-request queue, the result queue and the completion sequencer.
- ``rc_bank_tags`` and ``rc_bank_data`` wrap the macros and do the tag
  compare and the way select.
- ``rc_bank_fill`` runs the fill read and fill write, picks the way and
  registers the refusal qualifier of the open fill.
- ``rc_bank_scan`` latches the update, runs the scan and the sweep, keeps the
  covered bit of each entry and the drain set, and raises ``upd_done``.
- ``rc_bank_out`` holds the result stage, stages one completion and counts
  completion credits.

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
only the cycles that no lookup takes. The bank raises ``req_hold``, a
register, for any of these:

- the sweep after reset, until it ends,
- a fill or the scan that has waited 16 cycles for a slot, for one cycle in
  every 16 that it waits,
- a staged completion with no completion credit, for as long as it has none,
- a staged completion that has lost the result bus to 16 hits in a row, for
  one cycle,
- fewer free miss entries than 3 plus the lookups in the issue, SRAM and
  result stages (the last counted only when it missed), or no more free
  waiter slots than that number.

The 3 covers the lookups that can still reach the bank after it decides to
hold. The top grants nothing to a bank in a cycle where it sees ``req_hold``
at 1, so from the deciding cycle on at most two lookups arrive at the pins
(in that cycle and the next), and a one-cycle hold leaves one free issue
slot.

The choice is one combinational step between registers. It reads the
registered lookup valid, the open fill (set, phase), the scan phase, the
refusal qualifier and the wait counters, and it drives the macro addresses and
enables, the grants and the refusal. The refusal depends on the scan pointer,
and the pointer moves only when the choice gives the scan its slot, so the
pointer, the compare and the choice form a loop that no pipeline register may
break. The issue cycle stays short by comparing the fill's set with the
next scan pointer and registering the result as two flags (scan passed, scan
conflict). The covered bit of each entry and the old-generation compare are
registers as well, so the refusal costs two gates in the issue cycle.

Miss merge
----------

Every lookup that reaches cycle 5 is compared with the keys of all entries,
beside the SRAM read. In cycle 6 a miss joins the entry whose key matched if
that entry is allocated and its walk result not yet stored. A register bypass
stands in for the entry allocated in the previous cycle, which was compared
with its old key. A miss without a match allocates the lowest free entry. Every
miss takes a waiter slot, whether it joins or allocates.

Allocated entries queue for a walk request, which leaves on ``miss_valid``
two edges after the allocation when one of the walker's four credits is left.
Entries wait in a queue of entry indices when no credit is left.

An entry stops taking merges from the cycle after its walk result is stored.
Later lookups of that key go to the cache. They hit once the fill is written,
and until then they allocate a new entry and a second walk. A lookup that was
compared in cycle 5 and joins in the cycle in which the result arrives is
still answered, because the waiters of an entry are collected only after its
result is stored and merges have stopped. One walk answers every waiter of its
entry, however many, because the waiter pool is shared (a single hot key can
hold up to 4 x ``MISS_ENTRIES`` waiters).

Fill
----

On ``fill_valid`` the entry stores the status, the leaf, the next hop and the
generation, and its index joins the result queue. Any status other than
NO_ROUTE is taken as WALKED. The fill unit takes the queue head when it is
idle. A NO_ROUTE result is not cached, and its entry is closed as the fill
unit takes it off the queue. A WALKED result opens the fill. Only one fill is
open at a time per bank, from its read to its write, so that no two fills
rebuild the same data word from stale reads.

- The fill read reads the four tags and the data word of the entry's set.
- The fill write picks the way that already holds the key, else the lowest
  invalid way, else the bank's round-robin victim. It writes that way's tag
  macro (valid, key, generation) and the whole data word, with the other
  three fields taken from the fill read, because the macros have no write
  mask.
- A fill write to a set waits while the scan has read that set and not yet
  written it.
- A refused fill write keeps its issue cycle with all macros idle.

The entry closes when its fill is written or refused. The waiters are answered
one per cycle against completion credits, from the result queue in arrival
order, whether the fill is later written or refused. The waiters of the next
entry are collected while the entry ahead is still answered, so the entries
of a bank follow one another with one idle cycle between them. A waiter slot
frees when its result is sent. The entry frees when its last waiter is sent
and it has closed.

Scan
----

On ``upd_valid`` the bank latches the command, VRF, prefix, length and
generation, and takes the drain set (see Update done). The scan reads set 0 in
the first cycle after the latch and handles one set at a time up to set 255.
A scan read reads the four tags and the data word (which the final revision's
group match needs). The covered ways are registered in the next cycle, and
the scan write clears the tag macro of every covered way in the cycle after
that. A set with no covered way needs no write slot, but the scan still
spends its write cycle.

A way is covered when its tag is valid and:

- prefix: key[39:32] equals the VRF and key[31:0] matches the prefix on its
  top len bits (len 0 covers the whole VRF, lengths above 32 cover as 32),
- group: its data field has the group flag set and its next hop equals the
  group base (final revision only, the base revision runs the full scan and
  covers nothing),
- flush: always.

With no lookups the scan takes three cycles per set, and ``upd_done`` follows
``upd_valid`` at the pins by 771 cycles in simulation. Lookups take the cycles
they need, so under load the scan takes longer. It asks for a free slot
through ``req_hold`` for every 16 cycles that it waits.

The covered bit of each entry is recomputed every cycle against the latched
update while the update is active. It is valid from the second cycle after the
latch, and the refusal qualifier of the open fill a cycle later. The scan
needs three cycles to pass its first set, so it never gets ahead of them.

An update with ``upd_cmd`` 2'b11, or one that arrives during the sweep, gets
``upd_done`` at once (two cycles after ``upd_valid`` at the pins) and runs no
scan. The top sends neither, and only one update at a time.

After a bank reset the sweep writes zero to all four tag macros of each set,
one set per cycle (256 cycles), with ``req_hold`` at 1 until it ends.

Fill refusal
------------

The write of the open fill is refused when all three hold:

- the fill's generation differs from the latched update's generation,
- the fill is covered by the latched update,
- the scan has passed the fill's set (read and written it), or the scan has
  finished.

Because the fill write also waits between the scan read and the scan write of
its set (see Fill), a covered old-generation fill is never written once the
scan has read its set. A prefix invalidate covers a fill whose entry key it
covers. A group invalidate covers a fill whose own leaf has its group flag set
and whose next hop equals the group base, in the final revision only. A flush
covers every fill.

A fill that writes before the scan reads its set is cleared by the scan if it
is covered. A fill whose walk read the root table after the generation
increment carries the new generation and is never refused, because its walk
read the trie after the update's writes. The refusal applies from the latch
until ``upd_done``. By then every fill of an older walk has closed (see Update
done), so the latched command is not needed afterwards. After reset no update
is active and nothing is refused.

Update done
-----------

The bank pulses ``upd_done`` once per ``upd_valid``, when both hold:

- the scan has finished set 255 (its write issued, or its write cycle spent
  with nothing covered),
- every entry of the drain set has closed.

The drain set holds every entry that was allocated and not closed in the
cycle in which the update was latched. That includes entries still waiting
for their walk and entries whose result has arrived but whose fill is not yet
written. An entry closes when its fill is written or refused, or when its
NO_ROUTE result leaves the result queue. No fill of an older walk is therefore
left after ``upd_done``, whatever the number of sets or the order of fills.
Entries allocated in the latching cycle or later need no wait, because their
walks read the root table after the generation increment.

Top units
=========

Crossbar
--------

``rc_xbar`` holds eight queues of 72-bit lookups (key, hash and tag), one per
port and bank, each four deep and bypassed when empty. Each bank takes at most
one lookup per cycle from its two queue heads, the older first and port 0 on a
tie. It takes none in a cycle where the ``req_hold`` it sees is 1, or where the
free places of the chosen port's hit buffer for this bank do not exceed that
port's lookups to this bank in flight (see Result merge). The
crossbar register toward each bank sits at the south end of the spine.

A port's ready register is loaded with 1 when the port is open (out of reset
and sweep) and, for every bank, the port's queue level after this edge plus
the lookup being accepted at this edge (if it goes to that bank) is at most 3.
A lookup accepted now reaches its queue two edges later and one more may be
accepted at the next edge, so every queue keeps two places for them.

Walker
------

``rc_walker`` takes walk requests into a pool of 16 places, four per bank (one
per credit), and returns a credit when it takes one out. Requests can leave
the pool in any order. Level L of VRF v lies in trie macro (L + v) mod 4, so a
walk starts on macro vrf[1:0] and then visits the four macros in turn. Each
cycle the walker may pick one request for its root read:

1. a request that has been the oldest for 64 cycles, so that none starves,
2. else the oldest request whose start macro has the fewest walks heading to
   it (walks whose next read is on that macro) among the start macros of the
   queued requests.

The comparison is made among the queued start macros, not all four, because
a table's VRFs need not cover every start macro. A macro that no queued
request starts on would otherwise be preferred for long stretches, and the
choice would fall back to age alone.

A request is picked only when a walk context is sure to be free after its root
read. The root read records the generation of that cycle. A walk whose root
entry is valid takes one of 18 walk contexts and waits for the read of its
next level on that level's macro. Each trie macro serves one waiting context
per cycle, with a priority that rotates every cycle. A level takes at least two
cycles (the read, then the registered word forms the next address). A context
is freed when its level-7 read is granted or when a word ends the walk. A walk
that ends at the root (entry invalid) returns NO_ROUTE through a separate
queue of four.

Results wait in an exit queue of two per macro. Each bank takes one result per
cycle on its ``fill_`` pins, from the macro queues in a rotating order ahead of
the root's queue. A full exit queue stalls only its own macro.

A configuration access to a trie macro (write or read) stalls all four macros
for one cycle, so that walks see the configuration writes in order. A
configuration access to the root table delays the next root read by one cycle.

A first version used a fixed barrel, which tied each place in the ring to
one start macro, so eight-level walks over mixed VRFs completed at only 0.46
to 0.47 per cycle. Serving contexts per macro and choosing the request by its
start macro brings them to the required 0.5 (see Walks under Derived
budgets).

Result merge
------------

``rc_resp_merge`` registers each bank's result bus in a merge input register
and then holds, per bank, a completion queue of eight entries, which the bank uses
against its eight credits, and per bank and port a hit buffer of seven 36-bit
entries (tag and next hop). Both are bypassed when empty.

The merge input register was added after the first routed top. There the
lane choice started at the bank pins, and the logic after the pin took about
700 ps, against the 500 ps that the bank's output budget leaves outside the
bank, while the north banks' pins lie about 200 um from the merge. With the
register, the wire from the pins has the whole output budget and the lane
choice has a whole cycle.

Hits are not credited. The crossbar grants a lookup of port p to bank b only
while the free places of hit buffer (b, p) exceed the lookups of p to b in flight,
each counted as a hit, so a hit always finds a place. A lookup is in flight
from the edge that loads the crossbar register to the edge at which its hit
leaves the merge input register (into the lanes or its buffer), six registers
in all. The count relies on a hit reaching the merge input register exactly
five cycles after its lookup was at the bank pins. Seven places is the least
depth at which one port sending one lookup per cycle to one bank never
stalls.

Each port has two lanes. A hit whose lookup was taken by its bank in its first
cycle in the crossbar queue is on time, and the crossbar marks it so with the
grant. An on-time hit takes lane 0 straight from the merge input register,
ahead of every other candidate and ahead of older hits in its own buffer.
Without that rule the rotating precedence could pass over such a hit in two
cycles running, which would take it to 11 cycles. A port accepts one lookup
per cycle, so at most one on-time hit arrives for it in a cycle. The other
candidates of a cycle are the heads of the port's four hit buffers and the
heads of the completion queues that hold a result of that port, and with an
on-time hit present lane 1 takes the first of them. Hits go before
completions, and within each kind the banks take a
precedence that rotates every cycle. Lane 0 takes the first candidate. Lane 1
takes the last hit when two or more hits wait, the first completion when one
hit waits, and the last completion when no hit and two or more completions
wait, so neither lane waits for the other's choice. One completion credit returns to the bank for each completion
taken. Results of one port can leave out of order, and the tag identifies
them.

Configuration and update sequencing
-----------------------------------

``rc_cfg`` parses one packet at a time and writes each write pair to the root
table or the trie when its data word arrives. The update of an invalidating
command starts after the packet's last word (after the words discarded
following a LONG error, too) and after the last write has reached its table.
The generation increments and ``upd_valid`` goes to all four banks with the
new generation at the same edge, one edge before the banks latch it. A GROUP
sends its base in ``upd_prefix[19:0]`` with ``upd_vrf`` and ``upd_len`` at 0,
and a FLUSH sends all fields at 0. The sequencer waits for all four
``upd_done`` pulses before the acknowledgement leaves. ``cfg_in_ready`` falls
after a packet's last word and rises at the edge at which the last word of its
acknowledgement is transferred. The packet rules are in the interface
specification, section Configuration.

Pass-through
------------

``rc_passthru`` has two ``pb_clk`` stages of 552 registers (512 data and 40
sideband bits). The first stage is at the mouth of the west channel and the
second at the east channel. The sideband registers load every cycle and are
reset to 0. The data registers load only with a word (``side[0]`` at 1),
through a clock gate, and are not reset. In idle cycles ``pbw_out_data``
therefore holds the last word, and it is defined only while
``pbw_out_side[0]`` is 1.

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
  ``core_rst_a_n`` and registered again inside the bank. A bank is therefore
  reset one edge after the top's logic and released one edge later. In the
  cycle between, its outputs hold their reset values with ``req_hold`` at 1,
  so the top sends it nothing.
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

Lookups taken at the edges where the ready registers have not yet cleared are
dropped with everything else in flight. Which configuration words taken at
those edges still have their write done is given in the interface
specification. After the release of ``core_rst_n`` the top clears every
root-table entry and each bank clears every tag valid bit in a 256-cycle
sweep. The three ready outputs stay low until the sweep has ended and every
bank's ``req_hold`` is 0, so they rise no earlier than 256 cycles after the
release. The configuration parser then discards words through the next
``cfg_in_last``.
Pass-through words are dropped while ``pb_rst_a_n`` is asserted. The exact
edges are given in the interface specification, section Resets.

Clocks
======

``core_clk`` (833 ps) enters at the south edge. The top tree feeds the four
bank clock pins, the top's registers and its five macros, and it is balanced
against the banks' insertion delay as their timing models give it. The SRAM
clock pins hang on the register tree, not on a tree of their own.
At the top the clock gates are fed from the register tree's trunks as well, so
that a path between a gate and a register shares the trunk's clock path and
the derates of that part cancel.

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

The trees are built to a skew of at most 5% of the period (42 ps for
``core_clk``, 50 ps for ``pb_clk``) among the registers of a level, and
between the top's registers and a bank's registers across the boundary, with
the bank's insertion delay taken from its timing model. Clock gates stand
ahead of their registers and are left out of that figure. Flops are LVT, and
SLVT cells, which setup repair alone may use, stay at or below 35% of the
cells of each level.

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
The tester uses the test ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - functional mode
     - shift mode
   * - ``scan_en``
     - held at 0
     - held at 1, falls for a capture edge
   * - ``scan_mode``
     - held at 0
     - held at 1
   * - ``scan_in``
     - held, not read
     - driven 2 ns after the shift clock edge
   * - ``scan_out``
     - not read
     - read 2 ns before the shift clock edge

``scan_en`` changes only while the shift clock runs, at least four
``core_clk`` periods ahead of the next edge. ``scan_mode`` changes only on
entry to and exit from test, with the same lead, so its crossings between the
clocks are bounded by four ``core_clk`` periods as well. ``scan_out`` is read at
least four periods of its chain's clock after the edge before. Paths from
``scan_en`` and to ``scan_out`` therefore get four cycles for setup and keep
their hold check, in the flow and in the sign-off functional mode alike. The
scan shift simulation asserts all three. The flow's functional constraints leave
``scan_en`` and ``scan_mode`` free, so that shift paths get hold repair, and
sign-off's functional mode reads the same constraints. The flat timing holds
both at 0.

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

For IR the specification takes 3 mW per 256x64, 5 mW per 256x128 and 6 mW per 2048x39 at one
access per cycle. A bank is 108 x 131 um = 0.014 mm2, so 3 W/mm2 is about
42 mW, of which its macros take 4 x 3 + 5 = 17 mW. The top's macros take
4 x 6 + 3 = 27 mW.

Floorplan
=========

The die is a rectangle 365.5 um wide and 276.2 um tall (1.32:1). A top-level
spine about 147 um wide runs north to south through the middle. Two banks
stand on each side of it, one above the other, with a channel of at most 12 um
between them. The derivation is under Outline in Derived budgets.

Banks
-----

- ``u_bank0`` (north) and ``u_bank2`` (south) stand west of the spine in R0.
  ``u_bank1`` and ``u_bank3`` stand east of it in MY. Every bank's pins are on
  its spine-side edge.
- A bank is 108 x 131 um. In the bank's own frame the spine side is
  east. The 256x128 macro (16.7 x 84.0 um) stands on the west (outer) edge in
  MY, so its pins face the logic, with a channel of 7 um to the tag macros.
- The four 256x64 macros (16.7 x 42.0 um) form two facing pairs, one along the
  north edge and one along the south edge. In each pair the west macro is MY
  and the east macro R0, so the pin edges face each other across a gap of
  about 10 um that opens into the logic.
- The issue logic and the partition pins are on the spine side.
- The pin gaps hold no cells, because M2 to M4 are blocked over the macros on
  both sides and every net of a cell in a gap would have to leave through its
  mouth. The cells on the tag macros' nets stand in a column of fences between
  the two mouths, the north pair's at the north mouth, the south pair's at the
  south mouth and those of both pairs halfway. The data macro's cells are
  fenced in the channel, and the input registers in a strip along the pin edge.

Spine
-----

- The four trie macros (20.3 x 166.6 um) stand side by side as two pairs whose
  pin edges face each other (west macro MY, east macro R0), with the walker
  between and beside them. From west to east the spine holds a 7 um gap, the
  first pair with 12 um between its macros, a 28 um centre gap, the second
  pair and another 7 um gap, 147 um in all.
- The trie macros are centred on the die's height, so that misses from the
  north and south banks travel alike, and leave about 55 um above and below.
- The root table (256x64) is placed in the centre gap at mid-height, at the
  walker's entry, where the miss requests of the four banks converge.
- The south end holds the lookup ports, the crossbar and the result merge,
  close to the south banks' pins and the south edge.
- The north end holds the configuration logic, the update sequencer and the
  test ports.

Macro and pin positions
-----------------------

The floorplan scripts place every macro and pin from these rules, and the
positions below are what they give in the frozen outline. Coordinates are the
lower-left and upper-right corners in um, in the bank's own frame for the bank
and in the die's frame for the top.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - box (um)
   * - ``u_data`` (256x128)
     - MY
     - 0.540 23.472 17.260 107.472
   * - ``u_tags`` way 0 (256x64)
     - MY
     - 24.246 88.368 40.966 130.368
   * - ``u_tags`` way 1
     - R0
     - 50.922 88.368 67.642 130.368
   * - ``u_tags`` way 2
     - MY
     - 24.246 0.576 40.966 42.576
   * - ``u_tags`` way 3
     - R0
     - 50.922 0.576 67.642 42.576
   * - ``u_bank0``, ``u_bank2``
     - R0
     - 1.080 144.096 109.080 275.096 and 1.080 1.104 109.080 132.104
   * - ``u_bank1``, ``u_bank3``
     - MY
     - 256.446 144.096 364.446 275.096 and 256.446 1.104 364.446 132.104
   * - trie macros 0 to 3 (2048x39)
     - MY, R0, MY, R0
     - x from 116.100, 148.446, 196.776 and 229.122, 20.33 wide, y 54.768 to 221.368
   * - root table (256x64)
     - R0
     - 177.876 117.072 194.596 159.072

The bank's 289 pins stand on its east edge on M4 at a pitch of 0.384 um, from
north to south in the order ``upd_``, ``miss_``, ``fill_``, ``scan_``,
``core_clk``, ``bank_rst_n``, ``rsp_credit``, ``req_`` and ``rsp_``, with two
empty slots between groups. The top's lookup ports and ``core_clk`` are on the
south edge on M5, the configuration and test ports on the north edge on M5,
and the pass-through bus on M6 on every fourth track of the west and east
edges, in bit order.

Pass-through
------------

The pass-through bus enters on M6 at the west edge, is registered at the mouth
of the west channel, crosses the die on M6 over the banks and the spine, and
is registered again at the east channel before it leaves at the east edge.
Its 552 wires need about 35 um of M6 tracks at the 64 nm pitch, out of the
276 um height. The partitions stop at M5, so M6 is free over the banks except
for the top's straps.

Layers
------

The partitions route on M1 to M5 and take power on M5. The top routes up to M7
and keeps M8 and M9 for power.

Derived budgets
===============

Cells
-----

Both levels are synthesized with the flow's script (ASAP7 LVT at SS, 833 ps).
The counts include the buffers and tie cells of synthesis, and no scan, clock
tree or repair cells.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesis
     - planned now
   * - bank, base
     - 23,000
     - 22,991 (``MISS_ENTRIES`` = 22)
     - about 23,000
   * - bank, final
     - 25,000
     - 28,936
     - about 29,000
   * - top, own cells
     - 17,000
     - 40,823
     - about 41,000
   * - block, base
     - 109,000
     -
     - about 133,000
   * - block, final
     - 117,000
     -
     - about 157,000

The block holds 4 x 5 + 4 + 1 = 25 SRAMs.

- ``MISS_ENTRIES`` moves the bank most. Each entry costs about 950 cells,
  mostly its four waiter slots, its key and state and the held walk result.
  The bank is 17,224 cells at 16 entries, 21,379 at 20, 22,991 at 22 and
  25,014 at 24, and the RTL sets 22, the value nearest the planned 23,000.
- The final bank grows by 26% rather than 8%. The base never reads the flow
  hash, so synthesis removes the hash bits of the waiter slots (88 slots of 16
  bits, 1,408 flops). The final revision keeps them and adds member selection
  on the hit and completion paths and the group compare.
- The top has more than twice its planned cells. The walker takes about
  16,200 (18 walk contexts and a 16-place request pool chosen by start
  macro), the result merge about 12,300 (completion queues of eight per bank
  and hit buffers of six per bank and port, before the merge input register
  and the seventh place, which add about 800 cells), the crossbar about 7,900 (eight
  four-deep queues of 72-bit lookups), the configuration logic about 1,300
  and the pass-through about 1,200 (1,104 flops). The specification's cell
  limit for the top is 34,000, and its synthesized netlist may hold 1.5 times
  that (51,000, buffers and ties aside), so the top still meets it.

Outline
-------

The bank's core is sized so that standard cells fill 54% of the area outside
its macros with the final revision. The final bank's cells take 4,122 um2 at
synthesis, and 25% growth in placement is allowed, which gives 5,150 um2. At 54%
that needs 9,540 um2, and the macros add 4 x 702 + 1,404 = 4,213 um2, so the
bank needs about 13,750 um2. The first outline of 106 x 131 um held the final
bank at 55.3% once placed, so the bank is widened to 108 x 131 um (14,148 um2,
9,672 um2 of core outside the macros). Placed there, the final bank's cells take 5,194
to 5,231 um2, 53.7% and 54.1% of the area outside the macros in runs F1 and
F2, on two versions of the macro fences. The base revision (4,083
um2 placed) fills 42.2%, not the 50% first estimated, because the final
revision grows by 26% rather than 8%.

The die follows from the banks, the spine and a core margin of 1.08 um on
each side:

- width 2 x 108 + 147.4 + 2 x 1.08 = 365.5 um,
- height 2 x 131 + 12 + 2 x 1.08 = 276.2 um,

which is 100,962 um2 at 1.32:1.

The first estimate was a bank of 80 x 112 um and a die of 307 x 236 um. The
outline above is the one frozen for both revisions.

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
such walks alone complete at most one every two cycles. Shorter walks
complete more often. An eight-level walk holds its context for about 15
cycles (eight levels of two cycles, from the cycle after its root read to the
grant of its last read), so 0.5 walks per cycle keeps about eight contexts
busy. The walker has 18, which leaves room for walks that wait on a busy
macro.

Each trie access of the configuration stalls all four macros for one cycle
and delays every walk in flight by that cycle. The configuration stream
carries at most one write pair every two cycles, so during a burst of trie
writes a stream of eight-level walks falls to half its rate, just under one
walk every four cycles (0.249 at the ports).

The walker's own bench measures completions per cycle between the first and
last result.

.. list-table::
   :header-rows: 1

   * - walks
     - walks per cycle
   * - eight levels, 1 VRF
     - 0.500
   * - eight levels, 4 VRFs
     - 0.4995 to 0.500
   * - eight levels, 16 and 64 VRFs
     - 0.498
   * - mixed lengths
     - 0.84 to 0.96
   * - eight levels, a configuration access every 20 to 60 cycles
     - 0.492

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
     - spine wire from the bank's ``rsp_`` pins to the merge input register
     - about 200 um from the north banks, in the 500 ps outside the bank
   * - 8
     - on-time rule, lane choice, output register
     - a whole cycle from the merge input register
   * - 9
     - output register to the port
     - 808 - 330 = 478 ps before the port's output delay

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

Two Murphi models check that a bank's cache stays coherent with the trie while
lookups, walks, fills and a prefix update overlap. The message model treats
every step of the miss, fill, update and acknowledgement exchange as one atomic
action, in any order. The pipeline model is the bank's issue stage cycle by
cycle, with the priorities, holds and register delays of sections Issue choice
to Update done. The notes kept with the models in the ``model/`` directory
give their properties, cover points and counterexample traces.

Both use one bank, one VRF and two keys that share a set, one of them covered
by the update, with two ways, two miss entries, two walk contexts, one walk
credit, three lookups in flight and one prefix update. They check that a
lookup issued after ``upd_done`` gets the current route and every other answer
is a route the key has had, that every lookup is answered once, that a state
with everything answered and the update acknowledged stays reachable, that no
valid way holds a stale route after ``upd_done`` or a key twice, and that no
walk or fill of the old generation is left after ``upd_done``. The rule
checked is the one in sections Fill refusal and Update done, with the drain of
every entry open at the latch and the latched command ending with
``upd_done``. rumur 2025.02.02 runs them in ``make model``, in about 2.7
minutes with compilation.

.. list-table::
   :header-rows: 1

   * - model
     - settings
     - states
     - time
   * - message
     - one set
     - 117,752
     - 5 s
   * - pipeline
     - one set, write one cycle after its read
     - 671,513
     - 40 s
   * - pipeline
     - one set, write two cycles after its read
     - 757,273
     - 47 s
   * - pipeline
     - two sets, the scan passing the keys' set
     - 914,444
     - 52 s

Each rejected rule gives a counterexample (``make -C model variants``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rejected rule
     - counterexample
   * - refusal only once the scan has written the set, and no wait for the
       fill write
     - The fill of an old walk writes one cycle after the scan read of its
       set, is not refused, and the old route stays cached after
       ``upd_done``.
   * - ``upd_done`` after the last scan read
     - ``upd_done`` pulses before the scan write of the last set, with the old
       route still cached, so a lookup of that set in the next cycle would hit
       it.
   * - no drain of older walks
     - A fill whose walk read the trie before the update is still open at
       ``upd_done``. The latched command ends with ``upd_done``, so the fill
       is not refused and writes the old route.
   * - two fills open at once
     - Two fills read one set, and the second rebuilds the data word from its
       stale read, leaving a valid tag over a next hop never written. No update
       is needed.

The models also settled points that this document first left open:

- ``upd_done`` waits for every entry that was allocated and not closed when
  the update was latched. With this drain nothing of the old generation is
  left at ``upd_done``, so the refusal can end there. Waiting only for entries
  still waiting for their walk also passes, but only if the latched command
  stays in force after ``upd_done``. It relied on the other fills finishing
  before the scan, which holds at 256 sets, but with one or two sets the
  models reach an old-generation fill still open after ``upd_done``.
- A lookup compared with the entries in cycle 5 joins its entry in cycle 6
  even if the result is stored in between, and the entry must not free while
  such a waiter is added. A trial that missed this lost the lookup, and the
  liveness check failed.
- The generation increments no later than the edge at which the banks latch
  ``upd_valid``, and the drain is taken from the entries busy in the latching
  cycle.
- An entry stops taking merges from the cycle after its result is stored.
- Either the wait of the fill write between the scan read and write of its set
  or a refusal from the scan read alone closes the hazard. Both pass, and the
  bank has both.

The models leave out group invalidate, flush, a second update and the wrap of
the generation, more than one bank, the sweep, the victim choice, the crossbar
and the result lanes. Their credits and timing are small (one walk credit, one
completion credit returned a fixed cycle later, a hold after two cycles of
waiting instead of 16). Their liveness means that a state with everything
answered stays reachable, not that a fill makes progress under endless
lookups, which the 16-cycle hold gives by construction.

The RTL carries no assertions, because they would leave check cells in the
netlist.

Open points
===========

- The final bank fills 53.7% to 54.1% of the area outside its macros in the
  frozen outline, against 54%, depending on the repair of each run.
