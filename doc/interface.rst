===================================
Coolabah-RC interface specification
===================================

Coolabah-RC is seen through two lookup ports, a configuration stream in and
out, a pass-through bus on its own clock, and the test ports. Every functional
input is registered inside the block, the ready outputs come from registers,
and no input reaches an output through logic alone. A transfer on a
valid/ready port happens at a rising ``core_clk`` edge where valid and ready
are both 1. Results and pass-through words have no ready.

This document gives what a testbench needs to check the block at its ports,
and the ``rc_bank`` partition at its pins. The structure behind it is in the
Coolabah-RC specification.

Top ports
=========

All ports are in the ``core_clk`` domain except the ``pbw_`` ports, which
belong to ``pb_clk``, and the clocks and resets themselves.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - notes
   * - ``core_clk``
     - in
     - 1
     - 833 ps, south edge
   * - ``core_rst_n``
     - in
     - 1
     - active low, asynchronous assertion, south edge
   * - ``pb_clk``
     - in
     - 1
     - 1000 ps, asynchronous to ``core_clk``, west edge
   * - ``pb_rst_n``
     - in
     - 1
     - active low, asynchronous assertion, west edge
   * - ``lu0_req_valid``, ``lu1_req_valid``
     - in
     - 1
     - south edge
   * - ``lu0_req_ready``, ``lu1_req_ready``
     - out
     - 1
     - from a register
   * - ``lu<p>_req_key``
     - in
     - 40
     - [39:32] VRF, [31:0] IPv4 destination
   * - ``lu<p>_req_hash``
     - in
     - 16
     - flow hash (member selection in the final revision)
   * - ``lu<p>_req_tag``
     - in
     - 16
     - returned unchanged with the result
   * - ``lu<p>_rsp<l>_valid``
     - out
     - 1
     - p = 0, 1 and l = 0, 1, no ready
   * - ``lu<p>_rsp<l>_tag``
     - out
     - 16
     -
   * - ``lu<p>_rsp<l>_status``
     - out
     - 2
     - see Result status
   * - ``lu<p>_rsp<l>_nexthop``
     - out
     - 20
     - 0 when the status is NO_ROUTE
   * - ``cfg_in_valid``, ``cfg_in_last``
     - in
     - 1
     - north edge
   * - ``cfg_in_data``
     - in
     - 32
     -
   * - ``cfg_in_ready``
     - out
     - 1
     - from a register
   * - ``cfg_out_valid``, ``cfg_out_last``
     - out
     - 1
     -
   * - ``cfg_out_data``
     - out
     - 32
     -
   * - ``cfg_out_ready``
     - in
     - 1
     -
   * - ``pbw_in_data``
     - in
     - 512
     - west edge
   * - ``pbw_in_side``
     - in
     - 40
     - west edge, bit 0 is the word's write enable
   * - ``pbw_out_data``
     - out
     - 512
     - east edge
   * - ``pbw_out_side``
     - out
     - 40
     - east edge
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - north edge
   * - ``scan_in``
     - in
     - 18
     -
   * - ``scan_out``
     - out
     - 18
     -

The port budgets are 300 ps in and 330 ps out for the lookup ports, 420 ps in
and out for the configuration stream, and 450 ps in and 500 ps out for the
pass-through bus.

Lookups
=======

Requests and results
--------------------

A lookup is taken at an edge where ``lu<p>_req_valid`` and
``lu<p>_req_ready`` are both 1. The sender may raise valid without waiting for
ready and must hold the request until it is taken. Every lookup taken gets
exactly one result, except lookups dropped by a core reset (see Resets). No
lookup is taken while the logic behind the port is in reset or in its sweep.
The ready can also fall in any other cycle, when the port's queue toward one
bank could fill.

Each port has two result lanes, and both can be valid in the same cycle.
Results of one port can leave out of order and on either lane, so the sender
matches them by tag. Tags need not be unique. The result fields are meaningful
only in a cycle where the lane's valid is 1.

Latency is the cycle in which the result is valid less the cycle of the
accepting edge. A hit that its bank takes in the lookup's first cycle in the
crossbar queue has a latency of exactly 9 cycles, and the bound of 10 applies
to these hits. The bank takes it then unless an older lookup of either port
waits for that bank, the bank holds (``req_hold``, in the cases listed in the
specification, section Issue choice), or the port's hit buffer for that bank
has too few free places (specification, section Crossbar). A hit that waits n
cycles for its bank takes at least 9 + n. A lookup issued at its bank in a
cycle after a fill or scan write of its set sees that write.

Hash and bank select
--------------------

The 40-bit key is folded into 10 bits, which select the bank and the set::

   fold[9:0] = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30]
   bank      = fold[1:0]
   set       = fold[9:2]

For example, key 40'h01_0A00_0001 (VRF 1, 10.0.0.1) folds to 10'h0A5, which
is bank 1, set 41.

Result status
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - code
     - name
     - meaning
   * - 2'b00
     - HIT
     - answered from the cache
   * - 2'b01
     - WALKED
     - the lookup missed and was answered by a trie walk
   * - 2'b10
     - NO_ROUTE
     - the walk found no route, next hop 0
   * - 2'b11
     -
     - never driven

A NO_ROUTE result is not cached. The next lookup of the key walks again.

Route tables
============

Root table
----------

The root table has one 64-bit entry per VRF (address = VRF).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [7:1]
     - node index of level 0
   * - [38:8]
     - zero, stored as written and read back as stored
   * - [63:39]
     - zero, always written as 0

Trie
----

The trie is held in four macros of 2048 words of 39 bits, trie macro index 0
to 3. Level L (0 to 7) of VRF v lies in macro (L + v) mod 4. A node is 16
consecutive words at word address {node[6:0], nibble[3:0]}, so each macro
holds 128 nodes. The nibble of level L is ``dst[31-4L -: 4]``, so level 0 uses
``dst[31:28]``.

.. list-table::
   :header-rows: 1

   * - kind [38:37]
     - name
     - other bits
   * - 2'b00
     - EMPTY
     - no route
   * - 2'b01
     - LEAF
     - [19:0] next hop (or group base), [31:20] leaf reserved bits, [36:32]
       zero
   * - 2'b10
     - CHILD
     - [6:0] child node index in macro (L + 1 + v) mod 4
   * - 2'b11
     -
     - treated as EMPTY

A walk reads at most one root entry and eight trie words::

   root = ROOT[vrf]
   if root[0] == 0                        -> NO_ROUTE
   node = root[7:1]
   for L = 0 .. 7
       word = TRIE[(L + vrf) mod 4][{node, dst[31-4L -: 4]}]
       if word[38:37] == LEAF             -> WALKED, next hop word[19:0],
                                             leaf bits word[31:20]
       if word[38:37] == CHILD and L < 7  -> node = word[6:0], next level
       else                               -> NO_ROUTE

A CHILD at level 7 is therefore treated as EMPTY. In the base revision the
leaf reserved bits are stored and carried to the cache but not used.

Cache words
===========

Each bank holds four tag macros (one per way) and one data macro, all 256
words deep, indexed by the set.

.. list-table:: Tag word (64 bits, one per way)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [40:1]
     - key
   * - [48:41]
     - generation of the walk that filled it
   * - [63:49]
     - zero

.. list-table:: Data word (128 bits, four ways)
   :header-rows: 1

   * - bits of way w
     - field
   * - [32w+19 : 32w]
     - next hop (or group base)
   * - [32w+31 : 32w+20]
     - leaf reserved bits

Configuration
=============

Configuration packets arrive on ``cfg_in`` as 32-bit words, with
``cfg_in_last`` on the last word of each packet. Packets are processed one at
a time. Every packet gets exactly one acknowledgement on ``cfg_out``, in
packet order, except a packet cut by a core reset.

``cfg_in_ready`` rises with the lookup readies after a core reset. From then
on it is 0 from the edge that takes a packet's last word to the edge at which
the last word of that packet's acknowledgement is transferred, and 1 at every
other time. The next packet can therefore start at the edge after the
acknowledgement's last word.

Header
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:24]
     - marker, 8'hC7
   * - [23:20]
     - opcode
   * - [19:16]
     - zero
   * - [15:0]
     - count, the number of words that follow the header

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - opcode
     - name
     - body
     - count
   * - 4'h0
     - WRITE
     - N write pairs, no generation change and no scan
     - 2N
   * - 4'h1
     - PREFIX
     - word 1 = {vrf[7:0], 18'b0, len[5:0]}, word 2 = prefix[31:0], then N
       write pairs
     - 2 + 2N
   * - 4'h2
     - GROUP
     - word 1 = {12'b0, group_base[19:0]}, then N write pairs
     - 1 + 2N
   * - 4'h3
     - FLUSH
     - N write pairs
     - 2N
   * - 4'h4
     - READ
     - one address word
     - 1
   * - 4'h5
     - NOP
     - nothing
     - 0
   * - others
     -
     - bad opcode
     -

PREFIX, GROUP and FLUSH are the invalidating commands. A PREFIX length above
32 is taken as 32. Bits shown as zero in the header and body words (header
bits [19:16] among them) are ignored.

Write pairs and reads
---------------------

A write pair is an address word followed by a data word holding data[31:0].
A READ carries one address word of the same layout, and its data_hi field is
ignored.

.. list-table:: Address word
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - target: 2'b00 trie, 2'b01 root table, 2'b10 and 2'b11 reserved
   * - [29:28]
     - trie macro index (ignored for the root table)
   * - [27]
     - zero
   * - [26:16]
     - word address, {node, nibble} for the trie, VRF in [23:16] for the
       root table, whose [26:24] are ignored
   * - [15:7]
     - zero
   * - [6:0]
     - data[38:32]

A trie write stores data[38:0] in one word of one trie macro. A root write
stores data[38:0] in root bits [38:0] and 0 in bits [63:39]. A write is done
at the second edge after its data word is taken. A lookup taken at or after
the edge that takes the data word, and that starts a walk, reads the new word.

A write to a reserved target writes nothing and does not count as a write
below. A READ of a reserved target is acknowledged with status OK and zero
data.

Count rule and errors
---------------------

The count must equal the body length of the opcode. A count that no body of
the opcode can have (an odd count for WRITE, PREFIX or FLUSH, an even count
for GROUP, a PREFIX count below 2, a READ count other than 1, a NOP count
other than 0) is a bad header, acknowledged with the header's opcode.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - case
     - status
     - handling
   * - bad marker, bad opcode or bad count
     - BAD_HEADER
     - words discarded through ``cfg_in_last``, nothing written
   * - ``cfg_in_last`` before count words
     - TRUNCATED
     - the packet ends there, writes already done are kept
   * - count reached without ``cfg_in_last``
     - LONG
     - the body is used, further words are discarded through
       ``cfg_in_last``
   * - first packet after a core reset
     - RESYNC
     - words discarded through ``cfg_in_last``, nothing written

An invalidating command whose first trie or root write was done, or whose body
was complete, still increments the generation and runs its scan when it ends
in an error, and its acknowledgement waits for the scan. Any other
invalidating command that ends in an error does no scan and keeps the
generation. A READ that ends in an error reads nothing and gets a one-word
acknowledgement.

Acknowledgement
---------------

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - {8'h7C, opcode[3:0], status[3:0], 8'b0, gen[7:0]}
   * - 1 (READ with OK only)
     - {25'b0, data[38:32]}
   * - 2 (READ with OK only)
     - data[31:0]

``cfg_out_last`` is 1 on word 0, except after a READ with status OK, where it
is 1 on word 2. A root read returns root bits [38:0] as data. The opcode field
holds the header's opcode when the marker was correct (also for a bad opcode
or count), and 4'hF after a bad marker and for RESYNC. The generation field
holds the route generation when the acknowledgement is formed, which for an
invalidating command is the value after its increment. ``cfg_out_valid``
stays 1 and the word holds until it is taken.

.. list-table::
   :header-rows: 1

   * - status
     - name
   * - 0
     - OK
   * - 1
     - BAD_HEADER
   * - 2
     - TRUNCATED
   * - 3
     - LONG
   * - 4
     - RESYNC

Route generation
----------------

The route generation is an 8-bit counter, 0 after a core reset, which wraps.
It increments once per invalidating command that runs an update, before the
banks scan. The update starts after the packet's last word (after the words
discarded following a LONG error, too) and after the command's last trie or
root write has reached its table. A walk takes the generation of the cycle in
which it reads the root table, and the cache stores it with the filled key.

Updates and lookups
===================

The update of an invalidating command runs from its header to the transfer of
the first word of its acknowledgement. The acknowledgement leaves only after
all four banks have finished their scans.

- A lookup accepted at any edge after the edge at which the first word of the
  acknowledgement is transferred never returns a route removed by that update.
- A lookup accepted at or before that edge may return the route from before
  the update, the route after it, or any route that an intermediate state of
  the trie writes gives.
- A WRITE packet invalidates nothing. A key already cached keeps its cached
  route until it is evicted or an invalidating command covers it, so the
  sender uses PREFIX, GROUP or FLUSH for any change to a route that may be
  cached.

A way is covered by a command when its tag is valid and:

- PREFIX: key[39:32] equals the VRF and key[31:0] matches the prefix on its
  top len bits (len 0 covers the whole VRF),
- GROUP: nothing in the base revision (see Final revision),
- FLUSH: always.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one key, set, entry
or macro. "Issued" refers to a bank's issue cycle (cycle 4 of an uncontended
lookup).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - both ports send to one bank in one cycle
     - The older lookup goes first, port 0 on a tie. The other follows one
       cycle later.
   * - more than two results for one port in one cycle
     - Two leave, hits first. The others follow in later cycles. Which
       result takes which lane is free.
   * - hit against fill of the same set
     - A lookup and a fill access never issue in the same cycle. A lookup
       issued after the fill write sees it, one issued before does not.
   * - two lookups of one key, the second while the first waits for its walk
     - The second merges into the first's entry, even if that entry was
       allocated in the cycle before. One walk answers both.
   * - lookup of a key whose walk result has arrived but is not yet written
     - It does not merge. It hits if it issues after the fill write, and
       otherwise allocates a new entry and a second walk. Both outcomes give
       the route of a walk.
   * - two walks of one key
     - The second fill finds the key in the set and overwrites its way, so a
       key is never in two ways. The order of the two fills is free.
   * - two fills to one set
     - Only one fill is open at a time per bank. The second reads the set
       after the first has been written or refused. The order of fills of
       different entries is free.
   * - fill against scan of the same set, fill write first
     - The scan reads the filled way and clears it if the update covers it.
   * - fill against scan, scan read first
     - The fill write waits, if it must, until the scan has written the
       set. It is then refused (nothing written) if its generation differs
       from the update's and the update covers it, and written otherwise.
   * - fill of an older walk after the scan has finished
     - The same refusal applies. ``upd_done`` waits until every such fill
       has been written or refused.
   * - waiters against their fill
     - Waiters are answered from the walk result, one per cycle, whether the
       fill has been written, is still waiting or was refused.
   * - miss completions against a steady stream of hits
     - Hits take the bank's result bus first. A completion that has lost the
       bus to 16 hits in a row stops new lookups to the bank for one cycle,
       which leaves it a cycle without a hit.
   * - update against lookups
     - See Updates and lookups.
   * - trie write or READ against walks
     - The access stalls every walk for that cycle. A walk that reads the
       word after the write sees the new word. A walk that spans several
       writes may see any mix of them.
   * - root write or READ against walks
     - The root table serves one access per cycle, and the access delays the
       next walk's root read. A walk that reads the root after the write sees
       the new entry.
   * - READ against writes
     - A READ sees every write of earlier packets.
   * - two updates
     - They never overlap. The next packet is taken only after the
       acknowledgement of the previous one.
   * - GROUP in the base revision
     - Accepted. Its writes are done, the generation increments and the
       scan runs but covers nothing, and the status is OK.
   * - anything during the sweep after a core reset
     - Nothing is taken, because the readies are low.

Resets
======

Each clock domain has its own reset, and the domains share no signal, so a
reset of one domain alone leaves the other running undisturbed. A core reset
does not touch the pass-through, and a ``pb_clk`` reset does not touch
lookups, results or configuration. Both resets may be asserted at any time,
alone or together. The clocks must run during reset, and at power-up both
resets must be asserted for at least their minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - low for 4 ``core_clk`` cycles
   * - ``pb_rst_n``
     - low for 4 ``pb_clk`` cycles

Core reset
----------

The edges below are ``core_clk`` rising edges. Edge 1 is the first edge after
``core_rst_n`` falls, or the second if the fall is within a setup time of it,
and every later edge moves with it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - what happens
   * - 1
     - ``core_rst_a_n`` is loaded low. The readies are still 1, so a lookup
       or configuration word with valid high is taken.
   * - 2
     - The ready registers clear. A lookup or configuration word with valid
       high is still taken at this edge, because ready was 1 before it.
       ``core_rst_b_n`` and the banks' reset registers at the top are loaded
       low.
   * - 3
     - All other top logic is reset. Result valids and ``cfg_out_valid`` are
       0 after this edge.
   * - 4
     - The bank logic is reset.

Every lookup taken before edge 3 whose result has not been presented by edge
3 is dropped, including those taken at edges 1 and 2, and gets no result. A
result presented before edge 3 is a correct result. A configuration packet in
progress is dropped. The write of a data word taken at edge 1 or earlier is
done, and a word taken at edge 2 is discarded. An acknowledgement in progress
is cut without ``cfg_out_last``. Trie writes already done stay in the
trie, which the reset does not clear, but no walk reaches them until root
entries are written again.

After ``core_rst_n`` rises, the synchronizer releases two or three edges
later, ``core_rst_a_n`` and ``core_rst_b_n`` follow one edge apart, and the
bank logic leaves reset one edge after the top. The top then clears all 256
root-table entries, and each bank clears all tag valid bits, in a 256-cycle
sweep. The route generation is 0 and every walk returns NO_ROUTE until the
root table is written again. ``lu0_req_ready``, ``lu1_req_ready`` and
``cfg_in_ready`` stay 0 until the sweep has ended and every bank's
``req_hold`` is 0, so they rise no earlier than 256 cycles after the release.
In simulation they are 1 from the 264th rising edge at which ``core_rst_n`` is
1 (the 262nd with ``scan_mode`` at 1). The testbench waits for the readies
rather than counting cycles.

Resynchronization
-----------------

After a core reset the parser cannot tell a header from a payload word left
over from a packet cut by the reset. It discards every word through the next
``cfg_in_last`` and acknowledges with status RESYNC and opcode 4'hF. A sender
follows every reset with a NOP packet, which then gets the RESYNC
acknowledgement, and the packet after it is parsed normally.

Pass-through reset
------------------

A word presented at ``pb_clk`` edge k is captured by stage 1 at edge k and by
stage 2 at edge k + 1, and appears at the outputs from edge k + 1 to edge
k + 2. It is dropped if ``pb_rst_a_n`` is asserted before edge k or before
edge k + 1. Counting ``pb_clk`` edges after each change of ``pb_rst_n``:

- the word at the last edge before ``pb_rst_n`` falls passes,
- every word from the first edge after the fall (the second, if the fall is
  within a setup time of the first edge) through the third edge after the
  rise is dropped,
- the word at the fourth edge after the rise is the first to pass (the fifth,
  if the rise is within a setup time of the first edge).

Pass-through
============

A word taken at ``pb_clk`` edge k appears at the outputs after edge k + 1,
a latency of two edges, unless a reset drops it. ``pbw_out_side`` passes all
40 bits every cycle, whatever bit 0 is, and its registers reset to 0. The
data registers load only with a word and are not reset, so in idle cycles
``pbw_out_data`` holds the data of the last word. It is defined only while
``pbw_out_side[0]`` is 1.

Test ports
==========

Scan shift runs at 100 MHz on both clocks. ``scan_in[i]`` and ``scan_out[i]``
for i = 0 to 15 are the ends of the ``core_clk`` chains, each a top segment
followed by chain i mod 4 of bank i div 4. Chains 16 and 17 hold the
``pb_clk`` registers. ``scan_mode`` = 1 connects the internal resets straight
to ``core_rst_n`` and ``pb_rst_n``. ``scan_en`` also opens every clock gate.

Partition pins
==============

All pins of ``rc_bank`` are on its spine-side edge. Every input except
``core_clk`` and ``scan_en`` is registered at the pin, and every output comes
from a register. ``ENTRY_BITS`` is 5 for every value of ``MISS_ENTRIES``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - pin
     - dir
     - width
     - notes
   * - ``core_clk``
     - in
     - 1
     - not registered
   * - ``bank_rst_n``
     - in
     - 1
     - synchronous, active low, registered inside the bank
   * - ``scan_en``
     - in
     - 1
     - not registered
   * - ``scan_in``
     - in
     - 4
     -
   * - ``scan_out``
     - out
     - 4
     - tied low in the RTL
   * - ``req_valid``
     - in
     - 1
     - one lookup, which the bank must issue
   * - ``req_port``
     - in
     - 1
     - lookup port 0 or 1
   * - ``req_set``
     - in
     - 8
     - fold[9:2]
   * - ``req_key``
     - in
     - 40
     -
   * - ``req_hash``
     - in
     - 16
     -
   * - ``req_tag``
     - in
     - 16
     -
   * - ``req_hold``
     - out
     - 1
     - registered, see the rules below
   * - ``rsp_valid``
     - out
     - 1
     - at most one result per cycle
   * - ``rsp_hit``
     - out
     - 1
     - 1 for a hit (not credited), 0 for a miss completion (credited)
   * - ``rsp_port``
     - out
     - 1
     -
   * - ``rsp_tag``
     - out
     - 16
     -
   * - ``rsp_status``
     - out
     - 2
     - HIT, WALKED or NO_ROUTE
   * - ``rsp_nexthop``
     - out
     - 20
     -
   * - ``rsp_credit``
     - in
     - 1
     - one completion credit returned in each cycle where it is 1
   * - ``miss_valid``
     - out
     - 1
     - one walk request
   * - ``miss_entry``
     - out
     - 5
     - miss entry index
   * - ``miss_key``
     - out
     - 40
     -
   * - ``miss_credit``
     - in
     - 1
     - one walk-request credit returned
   * - ``fill_valid``
     - in
     - 1
     - walk result, no ready, always taken
   * - ``fill_entry``
     - in
     - 5
     - the ``miss_entry`` of the request
   * - ``fill_status``
     - in
     - 2
     - WALKED or NO_ROUTE, any other value is taken as WALKED
   * - ``fill_nexthop``
     - in
     - 20
     - leaf bits [19:0]
   * - ``fill_leaf``
     - in
     - 12
     - leaf reserved bits
   * - ``fill_gen``
     - in
     - 8
     - generation of the walk
   * - ``upd_valid``
     - in
     - 1
     - one-cycle command pulse
   * - ``upd_cmd``
     - in
     - 2
     - 2'b00 prefix, 2'b01 group, 2'b10 flush, 2'b11 none (no scan)
   * - ``upd_vrf``
     - in
     - 8
     - 0 for group invalidate and flush
   * - ``upd_prefix``
     - in
     - 32
     - group base in [19:0] for a group invalidate, 0 for a flush
   * - ``upd_len``
     - in
     - 6
     - 0 to 32, larger values cover as 32, 0 for group invalidate and
       flush
   * - ``upd_gen``
     - in
     - 8
     - generation after the increment
   * - ``upd_done``
     - out
     - 1
     - one-cycle pulse, once per ``upd_valid``

The rules at the pins:

- The bank issues every lookup it receives. The top sends at most one per
  cycle, and ``req_valid`` is 0 in every cycle that follows a cycle in which
  ``req_hold`` is 1. The bank raises ``req_hold`` in the cases listed in the
  specification, section Issue choice.
- A hit leaves exactly four cycles after its lookup: for ``req_valid`` in
  cycle t, ``rsp_valid`` and ``rsp_hit`` are 1 in cycle t + 4. Hits take the
  result bus first. The top's hit buffers rely on this timing.
- Completions need a credit. The bank starts with 8 after reset (the top's
  completion queue per bank holds 8). Hits need none.
- Walk requests need a credit. The bank starts with 4 after reset (the
  walker's miss queue per bank holds 4). Each ``fill_entry`` names an entry
  that has sent its request and not yet had its result.
- A miss with ``req_valid`` in cycle t joins an entry of its key whose
  ``fill_valid`` comes in cycle t + 2 or later, and not one whose
  ``fill_valid`` came in cycle t + 1 or earlier.
- The top sends the next ``upd_valid`` only after the bank's ``upd_done`` for
  the previous one. ``upd_done`` follows when the scan has finished set 255
  and every entry that was allocated and not yet closed when ``upd_valid``
  was latched has had its fill written or refused, or its NO_ROUTE result
  taken. On an idle bank this is 771 cycles after ``upd_valid``.
- An ``upd_valid`` with ``upd_cmd`` 2'b11, or one during the sweep after
  reset, gets ``upd_done`` two cycles later and runs no scan. The top sends
  neither.
- The bank registers ``bank_rst_n`` and resets its logic from that register.
  At the second edge at which ``bank_rst_n`` is 0 its outputs take their
  reset values: ``req_hold`` 1, and ``rsp_valid``, ``miss_valid`` and
  ``upd_done`` 0. The other outputs are meaningful only with their valid.
  After the release the bank sweeps sets 0 to 255, writing zero to all four
  tag macros (256 cycles), with ``req_hold`` at 1 until the sweep ends.
  ``req_hold`` is 0 from the 258th cycle after the first cycle in which
  ``bank_rst_n`` is 1.

Final revision
==============

The final revision adds ECMP member selection and the group-invalidate match.
It uses the leaf reserved bits and the flow hash already on the ports and
pins, and changes no pin, macro or latency.

Leaf reserved bits
------------------

.. list-table::
   :header-rows: 1

   * - leaf bits
     - trie word and data field bits
     - field
   * - [0]
     - [20]
     - group flag
   * - [4:1]
     - [24:21]
     - member count less 1
   * - [11:5]
     - [31:25]
     - zero

In the base revision the twelve bits are stored in the cache and otherwise
ignored.

Member selection
----------------

When a LEAF has its group flag set, the next hop of a result is a member of
the group::

   count   = leaf[4:1] + 1                                  (1 .. 16)
   nexthop = base + ((flow_hash * count) >> 16)             (20-bit add, wraps)

Here base is the leaf's next-hop field and flow_hash the lookup's own
``lu<p>_req_hash``. The selection is made on the hit path from the cached data
field, and on the completion path from the walk result, separately for each
waiter with its own hash. For example, a hash of 16'h8000 and a count of 4
select base + 2. A leaf with its group flag clear returns its next hop as
stored.

Group invalidate
----------------

A GROUP command covers a cached way when its tag is valid, its data field has
the group flag set, and its next-hop field equals the group base. A fill is
covered, for the refusal rule, when its own leaf has the group flag set and
its next hop equals the group base. The VRF and the length play no part.
