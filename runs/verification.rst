Bench coverage, mutants and the four-state reset check
=====================================================

We measured the bench of the base revision with the sign-off's coverage and
mutant checks at both levels, added directed cases where the checks showed
gaps, and added a four-state reset simulation in Icarus. Run ``test=walks``
still fails by one cycle (400 eight-level walks complete in 803 cycles against
a bound of 802) and is listed as open. Both checks need every run to pass, so
the figures below come from a copy of each sign-off configuration whose design
file leaves that run out. The configurations in ``signoff/`` fail both checks
at their first step until ``test=walks`` passes.

Coverage
--------

The first measurement ran the bench as it stood. The second adds the cases
below and two exclusions.

.. list-table::
   :header-rows: 1

   * - level
     - lines, first
     - lines, now
     - branches, first
     - branches, now
   * - ``rc_top``
     - 99.61% (1263 of 1268)
     - 99.84% (1260 of 1262)
     - 97.92% (377 of 385)
     - 99.47% (377 of 379)
   * - ``rc_bank``
     - 99.49% (394 of 396)
     - 100% (383 of 383)
     - 98.68% (150 of 152)
     - 100% (146 of 146)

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

The walker's urgent pick remains uncovered (two branches of ``rc_walker``),
because no request of any run waits 64 cycles as the oldest. The first
measurement predates the walker's new start-macro choice, which changed the
counts of ``rc_walker``. The wrap of a hit buffer's pointers in
``rc_resp_merge``, uncovered then, is reached now.

Mutants
-------

Every run uses the sign-off's default draw (no ``--seed``). The bars are 26 of
30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - first
     - now
   * - ``rc_top``
     - all
     - 25 of 30
     - 26 of 30
   * - ``rc_top``
     - control
     - 14 of 20
     - 15 of 20
   * - ``rc_bank``
     - all
     - 23 of 30
     - 26 of 30
   * - ``rc_bank``
     - control
     - 16 of 20
     - 17 of 20

The first ``rc_top`` measurement already had the coverage cases above. The
first ``rc_bank`` measurement also had the first form of the waiter-pool phase
and the filler walks of ``test=stale`` described below.

Most survivors sat in the high miss entries and waiter slots of bank 0, which
no run reached. The new cases and what they caught:

- ``test=hotkey`` fills the waiter pool of bank 0. Trie writes slow the walker,
  16 new keys of the bank walk first, and one more key follows 120 times on
  port 0 and then, with new keys, on port 1. This caught the lowest-slot
  select in the completion sequencer (top 7) and the port bits of slots 80
  and 43 (top 92, bank 98).
- ``test=stale`` sends up to nine new keys of the same bank ahead of each
  batch of keys one bit apart, so that the pairs meet in higher miss entries.
- ``test=fill_scan`` fills two neighbouring sets of bank 0 with four keys each
  and expects all eight to hit, which caught a stuck address bit of a tag
  macro (bank 3). Two walks of one key now run in eight rounds, with key bit
  31 clear in the first four, which caught a stuck bit in the fill's own key
  compare (bank 10).
- ``test=config`` sends a PREFIX at every length from 8 to 32 over four
  cached keys under it, and expects two keys outside it by one of its two
  lowest bits to stay cached. This caught an inverted constant bit in the
  scan's prefix mask (bank 18).

The survivors left are listed below. None of them is caught by a short test
at the top, and most change nothing that an output shows.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - why no run fails
   * - top 9
     - test enable of a hit-buffer clock gate stuck at 0
     - shows only with ``scan_en`` at 1, which the scan shift simulation
       covers
   * - top 12
     - reset term of the port register's gate inverted
     - the gated registers hold only data that ``port_valid`` qualifies
   * - top 22
     - one pair of the walker's age compare stuck
     - changes only which request walks first
   * - top 29
     - bit 33 of the lookup key stuck at 1 in one entry's merge compare
     - needs a key whose bit 33 is set, waiting in that one entry, and a key
       one bit apart that arrives while it waits
   * - top 94
     - the update command register loaded in every state
     - the banks latch it only with ``upd_valid``
   * - top 95, bank 90, 105
     - scan order flags with one phase term stuck or inverted
     - change only when a fill write waits, or refusal after the scan has
       finished, which the top never reaches
   * - top 97, 100
     - the fill's wait counter not cleared on a grant
     - moves a one-cycle hold by at most a cycle
   * - top 103
     - write flag of a configuration access set in every state
     - a READ clears it in the cycle it starts its access
   * - bank 6
     - shift constant of the duplicate-way select
     - differs only when a key is in two ways
   * - bank 14
     - one waiter slot never free
     - the hold keeps more slots free than it takes away
   * - bank 24
     - one bit of the credit count missing from the blocked test
     - delays a completion while exactly four credits are left
   * - bank 28
     - entry 14 never open
     - matters only for the drain set after the scan has finished
   * - bank 109
     - scan read requested in every phase
     - the scan's phases ignore the extra reads, which cost only power and
       now and then a hold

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
machine under the load of other jobs.

.. list-table::
   :header-rows: 1

   * - group
     - ``-j 4``
     - ``-j 8``
   * - ``bench``, ``rc_top``
     - 73 s
     - 74 s
   * - ``coverage``, ``rc_top``
     - 82 s
     - 75 s
   * - ``coverage``, ``rc_bank``
     - 86 s
     -
   * - ``mutants``, ``rc_top``
     - 700 s
     -
   * - ``mutants``, ``rc_bank``
     - 255 s
     - 181 s
   * - ``make xcheck`` and ``make xcheck-selftest``
     - 63 s
     -

The bench runs add up to 17.6 s of simulation in the logs, against the limit of
40 s. Most of a group's time is the Verilator build, and most of a mutant
group's time after that is spent on the proofs of undecided mutants.

Not checked
-----------

- Coverage and mutants with run ``test=walks`` in them.
- The gate-level simulation of the sign-off, which the review table names for
  the random start states of R7 and R8, was not run here.
