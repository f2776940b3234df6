Bench coverage, mutants and the four-state reset check
======================================================

The bench was measured with the sign-off's coverage and mutant checks at both
levels, directed cases were added where the checks showed gaps, and a
four-state reset simulation in Icarus was added. Every run passes with no mutant,
``test=walks`` included (400 eight-level walks complete in 791 cycles against
a bound of 802), so both checks run on the configurations in ``signoff/`` as
they stand.

Coverage
--------

The first measurement ran the bench as it stood. The second has every run of
the bench now, with the cases below, the cases of section Mutants and two
exclusions.

.. list-table::
   :header-rows: 1

   * - level
     - lines, first
     - lines, now
     - branches, first
     - branches, now
   * - ``rc_top``
     - 99.61% (1263 of 1268)
     - 99.85% (1328 of 1330)
     - 97.92% (377 of 385)
     - 99.24% (391 of 394)
   * - ``rc_bank``
     - 99.49% (394 of 396)
     - 100% (429 of 429)
     - 98.68% (150 of 152)
     - 100% (157 of 157)

The parser's arms for a header that carries ``cfg_in_last`` were never taken,
so ``test=config`` now sends one-word packets with a bad marker and a bad
count, and a WRITE and a PREFIX cut at their header word. The test-mode arm of
``rc_reset_sync`` was never taken, so one core reset of each ``test=reset`` run
is now made with ``scan_mode`` at 1.

Two places in ``rc_bank_scan`` are excluded in both configurations, each with
its reason written there. The immediate ``upd_done`` for command 2'b11 or for
an update during the sweep has no cause at the top. The wait for the drain set
after the scan has finished is never reached at the top either, because the
walks of the entries open at the latch return long before a scan of at least
768 cycles ends. The pipeline model reaches that case with one and two sets.

Three branches of the top remain uncovered. The walker's urgent pick (two
branches of ``rc_walker``) is never taken, because no request of any run waits
64 cycles as the oldest. The wrap of a hit buffer's place pointer in
``rc_resp_merge`` (line 107) was reached by an earlier form of the bench,
before the bank's completion sequencer changed, and is not reached now. The
walker's start-macro choice and the new completion sequencer came after the
first measurement, so the totals differ between the columns. The urgent pick
is now taken by phase 41 of ``test=waiters`` (section Held misses and a late
group fill).

Mutants
-------

Every run uses the sign-off's default draw (no ``--seed``). The bars are 26 of
30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - first
     - after the first cases
     - after the sequencer change
     - after the waiter rounds
     - after phases 13 to 15
     - after the third table
     - now
   * - ``rc_top``
     - all
     - 25 of 30
     - 26 of 30
     - 26 of 30
     - 26 of 30
     - 27 of 30
     - 27 of 30
     - 28 of 30
   * - ``rc_top``
     - control
     - 14 of 20
     - 15 of 20
     - 14 of 20
     - 15 of 20
     - 15 of 20
     - 19 of 20
     - 19 of 20
   * - ``rc_bank``
     - all
     - 23 of 30
     - 26 of 30
     - 22 of 30
     - 28 of 30
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - ``rc_bank``
     - control
     - 16 of 20
     - 17 of 20
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 20 of 20
     - 20 of 20

The first ``rc_top`` measurement already had the coverage cases above. The
first ``rc_bank`` measurement also had the first form of the waiter-pool phase
and the filler walks of ``test=stale``. The column after the sequencer change
is the bench of the first cases, run again after the bank's completion
sequencer moved to its three stages (collect, ready, offer) and the fill's
open entry became one-hot. The column after the waiter rounds has the cases
of the first table below, and the next adds phases 13 to 15 of
``test=waiters`` from the second. The RTL with the result stage in
``rc_resp_merge`` (hit latency 9) gave the same figures and the same ten
survivors with that bench. The next column has the cases of the third table,
and the last adds phase 41 of ``test=waiters`` (section Held misses and a late
group fill).
In the last three ``rc_top`` draws two mutants of the walker's macro pins (26
and 30) were set aside by the sign-off's RAM rule and redrawn.

Most survivors of the first draw sat in the high miss entries and waiter
slots of bank 0, which no run reached. The first cases and what they caught:

- ``test=hotkey`` fills the waiter pool of bank 0. Trie writes slow the walker,
  16 new keys of the bank walk first, and one more key follows 120 times on
  port 0 and then, with new keys, on port 1. This caught the lowest-slot
  select in the completion sequencer (top 7) and the port bits of slots 80
  and 43 (top 92, bank 98).
- ``test=stale`` sends up to nine new keys of the same bank ahead of each
  batch of keys one bit apart, so that the pairs meet in higher miss entries.
- ``test=fill_scan`` fills two neighbouring sets of bank 0 with four keys each
  and expects all eight to hit, which caught a stuck address bit of a tag
  macro (bank 3).
- ``test=config`` sends a PREFIX at every length from 8 to 32 over four
  cached keys under it, and expects two keys outside it by one of its two
  lowest bits to stay cached. This caught an inverted constant bit in the
  scan's prefix mask (bank 18).

After the sequencer change eight ``rc_bank`` mutants survived. Each case below
is written from what the ports must show, and each fails on the mutants in
its row.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mutant
     - change
     - case
   * - bank 6, 10
     - a fill of a key already in way 0 writes no way (6), or the fill
       read's compare key has bit 31 set, so a copy with bit 31 clear is not
       found and the key lands in a second way (10)
     - ``test=fill_scan``: ten new keys with bit 31 clear, each alone in its
       set of bank 2, are looked up 64 times on port 0 against a stream of
       hits of the same bank on port 1, and a WRITE changes their route at
       offsets 0 to 36 cycles. A WRITE invalidates nothing and the later
       fill overwrites the key's way, so the key must then hit with the next
       hop of its last walked result. Five of the ten keys were walked on
       both sides of the write.
   * - bank 19
     - bit 3 of the open fill's generation reads 1, so a fill of the new
       generation is refused while that bit of the update's generation is 0
     - ``test=stale``: eight PREFIX updates in a row, generations 28 to 35.
       Sixty cycles after each packet's last word, a new key under the
       prefix is looked up in set 0 or 1 of every bank. Its walk reads the
       root after the increment and the scan has passed its set, so the
       fill must be written and the key must hit after the acknowledgement.
   * - bank 13
     - waiter slot 68 is collected with every entry but its own
     - ``test=waiters`` (new run): deep walks of banks 1 to 3 fill the
       walker while 150 trie writes stall it, and one new key of bank 0 then
       gathers 80 (and 84) waiters in one entry, followed by another new
       key. Slot 68 is answered with the wrong entry's next hop.
   * - bank 28
     - waiter slot 78 is never chosen as the second free slot, so a miss is
       given no slot and its lookup is never answered
     - the same rounds of 80 and 84 waiters
   * - bank 20
     - the last waiter of an entry is not marked last when it sits in slot
       36, so the entry is never freed
     - ``test=waiters``: 14 rounds in which one new key gathers exactly 37
       waiters, in slots 0 to 36. An idle bank must then take 16 new keys
       at consecutive edges, because 16 misses in flight leave 6 of the 22
       entries free, as many as the hold asks for with three lookups in the
       bank. The 14 entries lost to the mutant hold the port for 28 cycles.

Each round of ``test=waiters`` also checks that the key's first result
arrives at least 12 cycles after its last lookup was accepted, so that every
lookup joined the one walk. The waiter rounds also catch the inverted port
bit of slot 80 at the top (top 92), which the sequencer change had let
through.

Three survivors of that bench changed what the ports show, and
``test=waiters`` now has a phase for each. The phases start from a second
table of four VRFs with deep routes, so that every walker stall has fresh
deep keys, and from eight cached keys in each bank, which a background task
sends as a fixed pattern of hits on either port.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - mutant
     - change
     - case
   * - bank 14
     - in the pair tree that marks the last waiter, the node over slots 76
       to 79 reads as empty, so the first of two waiters, one of them in
       slots 76 to 79, is sent as the last
     - Phase 13. Four deep walks of bank 0 hold its walk credits, a deep
       key gathers waiters from slot 4 on, and a key without a route takes
       the last two or three slots up to slot 76. Hits of bank 0 take two
       of every three bus cycles. The key's entry closes as its result
       arrives, and its last waiter leaves a cycle after the one before it.
       That waiter is already staged when the mutant frees the entry, so
       its own result stays correct, but sending it marks the free entry
       as answered. The entry's next key, without a route and with 8
       waiters behind 40 of another key, is then freed as its result
       arrives, new keys with a route take the entry, and the 8 are
       answered WALKED.
   * - bank 26
     - bit 2 of the credit count missing from the test for a completion
       that loses the bus to a hit
     - Phase 14. Deep keys of all four banks gather 20 waiters each for
       port 1 while port 0 sends bank 0 runs of 24 cached keys with 2 to 6
       idle cycles between them. Port 1 then sends hits of banks 1 to 3
       every cycle, so the completions of four banks share one lane and
       bank 0 is left with four credits or fewer. Port 0 may see at most 20
       hits of bank 0 in a row while the bank has completions waiting.
       After 16 lost cycles the bank raises ``req_hold``, a register, and
       the lookups at the pins in the deciding cycle, the next one and the
       two before it still hit, each four cycles after it was at the pins.
       The bench reaches exactly 20. The mutant restarts the count while
       the bank has four credits and reaches 22.
   * - top 28
     - bit 33 of the lookup key stuck at 1 in the merge compare of entry 14
       of bank 0
     - Phase 15. A new VRF and its complement each get one route over the
       whole VRF, and no VRF one bit away from either has a route. With the
       walker stalled, 8 to 19 new keys take the lower entries of bank 0, a
       key of the VRF takes the next entry, and its eight neighbours one VRF
       bit away follow while it waits. Each neighbour must be answered
       NO_ROUTE from its own walk. Between the two VRFs, every entry from 8
       to 19 holds a waiting key with each VRF bit set and clear.

Each case was run against the mutant applied by hand to a copy of the RTL
and failed there, and passes on the RTL as it is. The sign-off's mutant
groups then caught all three in ``test=waiters``. Phases 13 and 14 also
check that the lookups they count on joined one walk.

Ten mutants survived the draw on the RTL with the result stage, eight at the
top and two in the bank. Six of them change what the ports show, and each
now has a case, which leaves four survivors, all at the top. Every case failed on the mutant applied by hand to a copy of
the RTL (on the drawn bank instance for the top's mutants, on all four banks
for the bank's) and passes on the RTL as it is.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - mutant
     - change
     - case
   * - top 97, 100
     - the fill's wait counter of bank 0 (97) or bank 2 (100) also counts
       the cycle in which its slot is granted, so a fill write that waited
       exactly 15 cycles raises ``req_hold``
     - ``test=waiters``, phase 16. Port 0 sends each bank 20 runs of 15
       lookups with two idle cycles between them, and a new key in each of
       the first eight runs. Every fill write then waits through a whole run
       and takes the next idle cycle. No fill waits 16 cycles and no
       completion loses the bus to 16 hits, so nothing may hold the bank, and
       each of the 1,200 hits must leave exactly 9 cycles after it was
       accepted. The mutants' hold delays the next run by a cycle, and its
       hits leave after 10.
   * - top 103
     - the write flag of a configuration access keeps its value outside
       S_FINISH, so after a READ the root-table sweep of the next core reset
       reads every entry instead of clearing it
     - ``test=config``: a READ, then a core reset with no other access
       between them. After the sweep, eight keys that had routes and one
       that was cached must be answered NO_ROUTE until the tables are
       written again. The mutant answers them from the old roots.
   * - bank 90, 110
     - the scan's passed flag is 1 for the whole scan, except in its finish
       phase for 90, so a covered fill of an older walk is refused before
       the scan reaches its set
     - ``test=fill_scan``, phase 31. Each bank also has a set between 128
       and 255 that holds four cached keys of other VRFs, and a fifth key
       under the prefix goes there at every offset. Its fill is written long
       before the scan reaches that set, so exactly one of the four must be
       displaced. The mutants refuse the fill and leave all four, in bank 0
       from offset 5 and in all four banks from offset 10 until the run
       stops at its error limit (offset 17).
   * - top 95
     - in bank 1 the fill write is also blocked while the scan is about to
       read the fill's set, so a fill write that wants a free cycle while
       the scan waits to read that set loses it to the scan read and is then
       refused
     - ``test=fill_scan``, phase 29 (new). Port 0 sends bank 1 runs of 14
       hits with one idle cycle between them. Set 0 holds four cached keys of
       other VRFs, and a fifth key under the prefix goes there from the
       stream. The update's last word is held until the fifth key's result
       has left, so its fill is open before the banks latch the update. The
       fill read and write take the idle cycles ahead of the scan read, and
       the cycle after the read is never free (only the scan can wait 16
       cycles, counted from the latch), so one of the four must be displaced.
       With the mutant all four still hit in each of the 5 rounds. The
       bank's mutants 90 and 110 fail here too.

To hold the last word, a packet now carries a word index (``hold_at``) that
the configuration driver does not present until the test clears it.

The survivors below remain. Neither of the two with a proof can change an
output of the top, and top 9 changes one only with ``scan_en`` at 1. Top 22,
which changes outputs only when a miss stays oldest for 64 cycles, stood here
until its case of section Held misses and a late group fill.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - mutant
     - change
     - why no run fails
   * - top 9
     - test enable of the clock gate of waiter slot 64 in bank 3 stuck at 0
     - The term is ``scan_en`` ANDed with 0 in place of ``scan_en``, so the
       unit is unchanged while ``scan_en`` is 0. The ports define no results
       with ``scan_en`` at 1, which only opens the gates for scan shift, and
       the RTL has no chains. A gate's test pin is exercised by the scan
       shift simulation of the netlist.
   * - top 12
     - reset term of the port register's gate inverted in
       ``u_lookup_in1``, so the register loads in every cycle outside reset
       and only with a taken lookup during it
     - Proof ``lookup_port_gate``: the unit's ready and valid always agree
       with the RTL's, and key, hash, tag and bank agree whenever the valid
       is 1. The crossbar writes those fields into a queue entry only with
       the valid, or during reset, and grants an entry only after a push has
       written it, so the banks see other values of them only with
       ``req_valid`` at 0.
   * - top 93
     - the update command registers (``upd_cmd``, ``upd_vrf``,
       ``upd_prefix``, ``upd_len``, ``upd_gen``) load in every state
     - Proof ``update_command``: every other register of ``rc_cfg`` always
       agrees with the RTL, and the update command agrees whenever
       ``upd_valid`` is 1. The banks latch the command into the scan only
       with ``upd_valid`` (or in reset), and every use of the latched command
       is qualified by the active update.

Survivor proofs
---------------

``make survivor-proofs`` runs ``scripts/survivor_proof.py`` on each proof in
``formal/``. The script applies the mutant's change to a copy of the unit
(the text must stand exactly once), and SymbiYosys compares the copy with the
RTL in a miter from any state that the two share. ``lookup_port_gate`` is
proved by ``abc pdr`` with both clock phases modelled for the gate's latch,
and ``update_command`` by k-induction at depth 3 with yices, which needs the
register equalities stated as assertions. ``make survivor-proofs-selftest``
gives each proof a change that does reach the outputs.

.. code-block:: text

   survivor-proof lookup_port_gate: PASS, engine_0 (abc pdr) returned PASS
   survivor-proof update_command: PASS, successful proof by k-induction.
   port_register_never_loads: caught, FAIL failed assertion lookup_port_gate._witness_.check_174 ... step 3
   update_command_late: caught, FAIL failed assertion update_command._witness_.check_879 ... step 1
   survivor-proofs-selftest: 2 passed, 0 failed

Each target takes about 3 s. Both are part of ``make ci``. SymbiYosys and
Yices come with the machine, as Yosys does, and have no Debian package, so
``.ci/run`` stops with ``missing tool`` when ``sby``, ``yosys-smtbmc``,
``yosys-abc`` or ``yices-smt2`` is not on the path rather than installing them.

Four-state reset check
----------------------

``make xcheck`` elaborates the RTL with Yosys (``read_slang`` and ``proc``,
written back as Verilog, because Icarus cannot read every construct of the
RTL) and runs it in Icarus 13 with ``tb/rc_reset_xcheck_tb.sv`` and the
project's SRAM models, which keep X on idle reads as the kit's do. Every
register starts unknown. The bench holds both resets for eight cycles, waits
for the sweep, sends the resynchronizing NOP, writes a root entry and a full
node, looks up 16 keys on both ports, looks them up again as hits, runs a
PREFIX scan, looks up eight keys and reads the root entry back.
``scripts/xcheck.py`` judges the printed outputs from the fifth edge after
the reset on. Every valid and ready, ``scan_out`` and ``pbw_out_side`` must be
0 or 1 in every cycle, and status, tag, next hop and the acknowledgement's
data and last bit in every cycle where their valid is 1. It fails as well on
a missing phase, a missing end line, a watchdog stop or a tool that cannot
run.

.. code-block:: text

   xcheck: 1405 cycles, 14182 values judged, 0 unknown
   xcheck: PASS

``make xcheck-selftest`` runs four bad inputs, each of which must fail with
its own line.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - first line of the failure
   * - ``kit_tag_models``
     - ``FAIL lu0_rsp0_valid is x at cycle 366 (walks)``: the kit's tag
       model ORs each write, so the sweep leaves every tag unknown
   * - ``unknown_valid``
     - ``FAIL lu0_req_ready is x at cycle 359 (open)``
   * - ``floating_scan_out``
     - ``FAIL scan_out is 0z0000000000000000 at cycle 8 (reset)``
   * - ``stopped_early``
     - ``FAIL the simulation did not reach its end``

Run times
---------

Wall times of one ``signoff run --only`` group for one level, on the shared
machine under the load of other jobs. The first two columns are from the
bench before the cases of section Mutants and its twelfth run, the third is
from the bench before phases 13 to 15 of ``test=waiters``, and the fourth from
the bench before the cases of the third table.

.. list-table::
   :header-rows: 1

   * - group
     - ``-j 4``, earlier
     - ``-j 8``, earlier
     - ``-j 6``, earlier
     - ``-j 2``, earlier
     - ``-j 4``, now
   * - ``bench``, ``rc_top``
     - 73 s
     - 74 s
     - 89 s
     - 90 s
     - 97 s
   * - ``coverage``, ``rc_top``
     - 82 s
     - 75 s
     - 82 s
     - 109 s
     -
   * - ``coverage``, ``rc_bank``
     - 86 s
     -
     - 84 s
     - 106 s
     -
   * - ``mutants``, ``rc_top``
     - 700 s
     -
     - 572 s
     - 1,278 s
     - 680 s
   * - ``mutants``, ``rc_bank``
     - 255 s
     - 181 s
     - 181 s
     - 261 s
     - 226 s
   * - ``make xcheck`` and ``make xcheck-selftest``
     - 63 s
     -
     -
     -
     -

The twelve bench runs add up to 15.8 s of simulation in the logs of the
``bench`` group (``test=stale`` 2.8 s, ``test=fill_scan`` 2.5 s,
``test=config`` 2.4 s, ``test=waiters`` 1.5 s), against the limit of 40 s.
Phases 13 to 15 take ``test=waiters`` from 9,651 to 22,898 cycles and leave
the other runs as they were. The measurement before them gave 20.4 s under
another load, with ``test=waiters`` at 1.0 s. Most of a group's time is the
Verilator build, and most of a mutant group's time after that is spent on the
proofs of undecided mutants.

With the cases of the third table of section Mutants the twelve runs add up
to 20.2 s in the logs of the ``bench`` group (``test=fill_scan`` 3.3 s,
``test=stale`` 3.3 s, ``test=config`` 3.0 s, ``test=waiters`` 2.1 s). On the
RTL with the result stage they take ``test=fill_scan`` from 39,873 to 47,729
cycles, ``test=config`` from 39,033 to 40,180 and ``test=waiters`` from 22,970
to 24,418, and leave the other runs as they were.

Hit latency beside bunched hits
-------------------------------

The on-time rule of the specification's Result merge section is covered by
case ``bunched_hits``, phase 16 at the end of ``test=workload``. After 16 new
keys are walked into the cache, both ports send hits in rounds of seven edges.
Port a sends bank 0 at edges 0 to 2 and bank 1 at edge 4. Port b sends bank 0
at edges 0 to 3, bank 1 at edge 4, H alone on bank 3 at edge 5 and bank 2 at
edge 6. Port b's hits of banks 0 and 1 wait behind port a's, so two of them
reach the lanes with H and two more in the next cycle. The rounds start at
each edge number modulo 4, with banks 1 and 3 as written and swapped (the
case for a falling precedence), and with either port as port a, 16 rounds in
all. A hit that the bench's count of bank contention finds alone at its bank
is on time and must be valid within 10 cycles. The largest such latency is
printed as figure ``bench_on_time_hit_latency_max``. The bench also fails a
round whose lookups are not taken at their planned edges or whose H meets
another lookup. Both checks were seen to fail on a scratch copy of the case,
with port 1 idle at 30% of its edges and with port a also sending bank 3 at
edge 5.

The bench group ran on the RTL as it is (4f4c3ed) and on the RTL of
33d0749, which has the merge input register without the on-time rule. The
old RTL was taken from git into ``build/rtl_33d0749`` with scratch copies of
the design file and the configuration that name it, none of them committed.

.. code-block:: text

   signoff run signoff/rc_top.toml -j 4 --only lock,design,bench --out build/signoff/bench_top
   signoff run build/rtl_33d0749/rc_top.toml -j 4 --only design,bench --out build/signoff/bench_top_33d0749

On 33d0749 ``test=workload`` fails with one error, and the other 11 runs pass:

.. code-block:: text

   ERROR cycle 14157: bunched hits (port a 0, banks 1 and 3 as written, shift 2): on-time hit H of port 1, bank 3, accepted at 14147 took 11 cycles, bound 10

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=workload``
     - on-time hits
     - latency max
     - H max
   * - 33d0749
     - FAIL, 1 error
     - 64
     - 11
     - 11
   * - 4f4c3ed
     - PASS
     - 64
     - 9
     - 9

Only the round as written, with port 1 as port b, fails, and at one phase
only. The RTL's precedence rises, so the swapped banks do not pass over H
twice. With the ports swapped, port 0 wins the ties at the banks and its
hits there wait less, and no on-time hit of those rounds exceeds 10 cycles on
either RTL. On 4f4c3ed the other figures are unchanged (lookups 2.0 and
1.9985 a cycle, ``bench_hit_latency_max`` 9, walks 0.7243 and 0.5044), and
``test=workload`` grows from 14,066 to 14,449 cycles. The twelve runs took
19.1 s of simulation. Coverage, mutants and the gate-level simulation were
not run with the case. The one-port form of the finding, in which holds of
banks 0 and 2 bunch the hits, has no case.

Merged bench
------------

The cases of the third table of section Mutants were written on the RTL of
33d0749, and ``bunched_hits`` on the on-time rule (4f4c3ed). Both now run on
the current RTL, and the final revision's bench patch
(``eco/final_tb.patch``) was regenerated against the merged ``tb/``. In the
patch, member selection moves from phase 16 to 18 of ``test=workload`` and the
old group leaf from phase 29 to 19 of ``test=fill_scan``, because the base
bench already uses both numbers and member selection checks its own count of
results. Nothing else in the patch changed.

Each target ran at ``-j 4`` on 956bd7f, or on db841cb for
``coverage-final`` and both mutant targets, which has the same RTL, bench and
configurations.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``make bench``
     - 16 of 16 pass, 21.9 s of simulation. Lookups 2.0 and 1.9985 a cycle,
       hit latency max 9 (on time 9), walks 0.7243 and 0.5044.
       ``test=workload`` 14,449 cycles, ``test=fill_scan`` 47,729,
       ``test=config`` 40,180, ``test=waiters`` 24,418
   * - ``make coverage``
     - top lines 99.85% (1361 of 1363) and branches 99.50% (400 of 402),
       bank 100% (429 of 429) and 100% (157 of 157)
   * - ``make xcheck xcheck-selftest``
     - 14,182 values judged, none unknown, and 4 of 4 bad cases caught
   * - ``make survivor-proofs survivor-proofs-selftest``
     - both proofs pass, and 2 of 2 bad cases caught
   * - ``make mutants``
     - top 27 of 30 and 19 of 20, bank 30 of 30 and 20 of 20
   * - ``make bench-final``
     - 16 of 16 pass, 19.5 s of simulation, with the base's figures.
       ``test=workload`` 15,064 cycles, ``test=fill_scan`` 76,117,
       ``test=config`` 45,415
   * - ``make coverage-final``
     - top lines 99.86% (1392 of 1394) and branches 99.52% (416 of 418),
       bank 100% (460 of 460) and 100% (173 of 173)
   * - ``make mutants-final``
     - top 26 of 30 and 19 of 20, bank 30 of 30 and 20 of 20

The top's two uncovered branches, in both revisions, are the walker's urgent
pick (``rc_walker`` lines 411 and 439), which phase 41 of ``test=waiters`` now
takes. The wrap of a hit buffer's place pointer in ``rc_resp_merge`` is
reached again.

The base's mutant figures are those of 33d0749 with the same cases, but the
control draw is not the same on the current RTL. Its survivor 93 is the
update command mutant that was 94 there (``rc_cfg.sv`` line 527,
``state == S_UPDATE`` stuck at 1), and the other survivors are top 9, 12 and
22 as before. The final revision keeps these four and adds top 25 of its full
draw, in which bit 1 of the next hop of miss entry 18 in bank 1 is stuck at 0
in the scan's group match (``nexthop == prefix_q[19:0]`` in
``rc_bank_scan``). That mutant had no case then. Before the merge the final
bench gave top 26 of 30 and 15 of 20, bank 30 of 30 and 18 of 20 (ecdaa98).

The mutant groups took 650 s at the top and 193 s in the bank, and 713 s and
209 s in the final revision, beside other jobs on the machine.

``make ci THREADS=4`` then passed in 1,354 s on the tree of e6268b1, with the
survivor proofs and their self-test at its end and the same mutant figures.
It ran in the work tree, not through ``.ci/run`` on a clean clone.

Held misses and a late group fill
---------------------------------

Two survivors changed outputs only in cases that no run reached: top 22 in
both revisions and top 25 in the final one. Each now has a case, and each
case failed on its mutant applied by hand to a copy of the RTL under
``build/`` and passes on the RTL as it is. The exact terms were read from
the sign-off's mutant lists of both revisions:

.. code-block:: text

   survivor 22 (all): rtl/rc_walker.sv:80: '~(request[j] & ~ahead[pair_of(i, j)])' stuck at 1, in the logic of u_walker.oldest
   survivor 25 (all): ../../var/cache/cb-surv/final/rtl/rc_bank_scan.sv:88: u_bank1.u_miss.g_entry[18].nexthop[1] stuck at 0 in 'nexthop == prefix_q[19:0]', in the logic of u_bank1.u_scan.covered_q (Yosys's $eq, pin A, bit 1 of 20)

In the netlist, the stuck term of top 22 is the one for places 4 and 15 of
the walker's queue (``pair_of(4, 15)`` is bit 64 of the order), and only in
the oldest-request choice. Whenever place 15 waits and is older than place
4, the mutant marks both as oldest. The urgent pick then takes both in one
root read, walks the OR of their keys for bank 3, returns both credits and
drops the miss of bank 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mutant
     - case
   * - top 22
     - ``test=waiters``, phase 41 (new), once for each macro m. A /20 route
       of a VRF that starts on m gives five-level walks that read m twice,
       and a /8 route of a VRF that starts on the macro before m gives
       two-level walks that end on m. Under 200 trie writes, which take
       every other read cycle, 18 of the five-level walks take every
       context and leave the longest queue on m. The two-level misses then
       win every root read, and each of them ends on m again, so the queue
       there stays. Banks 0 and 2 are fed first. Three misses of bank 3 and
       one five-level miss follow, which takes place 15, and then one
       five-level miss of bank 1, which takes place 4. Neither is ever
       preferred, so the urgent pick takes place 15 after 64 cycles as the
       oldest and place 4 after another 64. Each held miss must then be
       passed by at least 32 later misses, one for every two of its 64
       cycles.
   * - top 25
     - ``test=config`` of the final bench, the new ``late_group_fill`` after
       the group invalidates (phase 42, in ``eco/final_tb.patch``). A fresh
       VRF has a default route, four /32 routes and a /32 group route of
       four members whose base has bit 1 set. Eighteen keys of bank 1 from
       the /28 blocks of those routes walk all eight levels and take miss
       entries 0 to 17, and the member key, in set 0, takes entry 18. The
       fills follow one another at five cycles each, so when the member key
       is answered its own fill is still waiting. A GROUP packet that
       resizes the group to five members is then sent. The scan passes set
       0 at once, the fill of the older walk must be refused, and after the
       acknowledgement the key must walk again. Hash FFFF picks the last
       member, which moves from base + 3 to base + 4.

A scratch copy of ``rc_walker`` that prints each urgent pick showed places 15
and then 4 taken that way in all four rounds. A scratch copy of the final
bank that prints its fill writes during an update showed the fill of entry
18 refused 37 cycles after the banks latched the GROUP packet. The held
misses were answered 140 to 144 and 205 to 209 cycles after acceptance, and
passed by 35 to 38 and 65 to 68 later misses.

The hand-applied mutants were built with Verilator 5.046 from the sign-off's
file lists, with the copy in place of ``rtl/`` (or ``build/final/rtl``) and
the C++ at ``-O0``. For top 22, the copy's ``first_arrived`` takes a flag
that forces the term for i = 4 and j = 15 to 1, and only the oldest-request
choice sets it. For top 25, a parameter on the copies of ``rc_bank`` and
``rc_bank_scan``, set only on ``u_bank1``, clears bit 1 of entry 18's next
hop in the ``covered_q`` compare. The first failure of each:

.. code-block:: text

   top 22, base RTL and bench (test=waiters):
   ERROR cycle 28863: lookups not answered within 4000 cycles (0 queued, 1 outstanding)
   ...
   BENCH FAIL: test waiters, 41 errors

   top 25, final RTL and bench (test=config):
   ERROR cycle 45089: port 1 tag 010c key 07c46a3ad6 hash ffff (bank 1 set 0) accepted at 45081: status 0 next hop ff9ca, allowed ff9cb
   ERROR cycle 45089: port 1 tag 010c key 07c46a3ad6 accepted at 45081: status 0, expected 1
   BENCH FAIL: test config, 2 errors

With top 22 the first held miss is still answered correctly, and the miss of
bank 1 never is. The run stops at its error limit. With top 25 the fill is
written with the old leaf, and the key hits with the old member.

The check on the passed misses failed, as it must, on a scratch copy of
phase 41 whose two-level VRF starts on m itself, so that the held misses
are taken in order:

.. code-block:: text

   ERROR cycle 25306: bench: held miss 0 of macro 0 passed by only 3 later misses
   BENCH FAIL: test waiters, 8 errors

The group leaf of the new case is formed ahead of the route's constructor,
because Verilator gave a zero leaf for ``group_leaf()`` called inside the
arguments of ``new()``. The first form of the case failed on the RTL that
way, before the mutant was tried.

Every target below ran at ``-j 3`` on fbdf0ae. Every workload figure is as
before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``make bench``
     - 16 of 16 pass, 19.6 s of simulation. Lookups 2.0 and 1.9985 a cycle,
       hit latency max 9 (on time 9), walks 0.7243 and 0.5044.
       ``test=workload`` 14,449 cycles, ``test=waiters`` 28,027 (was
       24,418)
   * - ``make bench-final``
     - 16 of 16 pass, 24.5 s of simulation, with the same figures. ``test=workload`` 15,064 cycles,
       ``test=config`` 47,877 (was 45,415), ``test=waiters`` 28,027
   * - ``make mutants``
     - top 28 of 30 and 19 of 20 (704 s), bank 30 of 30 and 20 of 20. Top
       22 is caught by ``test=waiters``. Survivors are top 9, 12 and 93, and
       26 and 30 were set aside and redrawn as before
   * - ``make mutants-final``
     - top 28 of 30 and 19 of 20 (755 s), bank 30 of 30 and 20 of 20. Top
       22 is caught by ``test=waiters`` and top 25 by ``test=config``.
       Survivors are top 9, 12 and 93, and 27 was set aside and redrawn
   * - ``make coverage``
     - top lines 100% (1363 of 1363) and branches 100% (402 of 402), bank
       100% (429 of 429) and 100% (157 of 157)
   * - ``make coverage-final``
     - top lines 100% (1394 of 1394) and branches 100% (418 of 418), bank
       100% (460 of 460) and 100% (173 of 173)

Both sums of simulation time were taken beside other jobs on the machine. An
earlier run of the final top's draw, with phase 41 in place and the old final
bench patch, gave 27 of 30 and 19 of 20, with top 22 caught and top 25
surviving.

CI with the final revision
--------------------------

Until 2e36885 ``make ci`` ran only the base revision, so a change to ``rtl/`` or ``tb/`` that
left ``eco/final.patch`` or ``eco/final_tb.patch`` unapplied, or applied at an offset, passed
CI. ``make ci`` now runs the final revision's bench, coverage and mutants, the final bank
through global placement with its own settings, and sign-off's early checks on both final
levels (the final top on its netlist against views of that placed bank). Both patches are
applied with ``--fuzz=0``, and the rule fails when ``patch`` reports an offset.

The patched copies are made before anything else. Three bad inputs, each on a clean clone with
an empty HOME, made ``.ci/run`` fail at once:

.. list-table::
   :header-rows: 1

   * - change
     - ``.ci/run``
   * - a blank line at the top of ``rtl/rc_bank_out.sv``
     - exit 2 after 1 s, ``Hunk #2 succeeded at 127 (offset 1 line)``, then ``FAIL
       eco/final.patch does not apply where it was written``
   * - line 62 of ``rtl/rc_bank_out.sv`` changed, inside the first hunk's context
     - exit 2 after 0 s, ``Hunk #1 FAILED at 60``
   * - a blank line at the top of ``tb/rc_ref_model.sv``
     - exit 2 after 0 s, ``FAIL eco/final_tb.patch does not apply where it was written``

A first run with ``make -j2`` showed that a recursive make given two goals runs them side by
side under the parent's job slots: the floorplan check's self-test read the top's floorplan
before it was written and failed two of its three cases (``build/rc_top/2_floorplan.odb is
missing``). The two goals now have a make each.

The passing run at 9541b61 (``.ci/run`` on a clean clone, empty HOME) took 2,939 s in all,
beside the release clone's two bank routes of eight threads each, so some 30 threads shared
the machine's 15 cores. Its parts, each started and ended as its log lines show:

.. list-table::
   :header-rows: 1

   * - part
     - base
     - final
   * - patched copies and the top's netlist, before the rest
     - 84 s for both
     -
   * - bank through global placement, early checks of bank and top, views, floorplan checks
     - 664 s
     - 667 s
   * - ``bench`` (top)
     - 179 s
     - 182 s
   * - ``coverage``, bank and top
     - 217 s and 190 s
     - 206 s and 235 s
   * - ``mutants``, bank and top
     - 392 s and 704 s
     - 503 s and 869 s
   * - four-state reset check, survivor proofs, their self-tests
     - 272 s
     - not run

The parts add up to 5,364 s over the two streams. A second passing run at f191100, the same
flow inputs, took 2,452 s beside one route of eight threads, and a third at f149651, after the
placement stage's thread count changed, about 2,750 s beside one route of eight threads and the
top's tree stage of eight. The 20-minute aim was kept in none of them, and no run on an
otherwise idle machine was made.

Not checked
-----------

- The cases of section Held misses and a late group fill were not run through
  ``make xcheck``, the survivor proofs or ``make ci``, and the gate-level
  simulation was not run with them. Top 22 was applied by hand only on the
  base RTL (the final top's draw catches it in ``test=waiters``), and top 25
  only on the final RTL.
- The gate-level simulation of the sign-off, which the review table names for
  the random start states of R7 and R8, was not run here.
- ``.ci/run`` on a clean clone after the merge. Only its tool check was run,
  with ``sby`` left off the path, where it stopped with ``missing tool: sby``.
- The own checks' self-tests other than the four-state check's, and
  ``compare-def-selftest``, which need placed or routed databases of both
  levels. The merge changes none of their inputs.
