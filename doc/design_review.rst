=========================
Coolabah-RC design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R16
are the faults found then. Rows C1 to C4 come from a second reading of the
corrected plan. Rows D1 to D11 come from two readings of the merge input
register that took the hit latency from 8 to 9 cycles, and of the on-time
rule that followed the first of them. Every fix below is part of the
specification. The last column
names the bench or flow run that covers the row, and a row marked planned has
no run yet. Bench runs are named as the sign-off prints them
(``run/test=NAME``), and other runs by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A new key arrives every cycle on both ports. Its entry's four waiter
       slots fill, and the fifth lookup, already issued, can neither merge,
       allocate nor be refused, so it is lost.
     - serious
     - A shared pool of 4 x ``MISS_ENTRIES`` waiter slots linked per entry.
       ``req_hold`` also counts free waiter slots.
     - ``run/test=hotkey``: one new key on both ports in every cycle for a
       whole walk, 160 lookups each answered once and at least one WALKED,
       and 120 lookups of one key of bank 0 on each port in turn, whose walk
       waits behind 16 others, so that its waiters take every slot that the
       hold leaves; ``run/test=waiters``: one entry gathering 37, 80 and 84
       waiters while the walker is slowed, every lookup answered
   * - R2
     - Both ports send to bank 0 in three successive cycles and the last hit
       returns after 11 cycles. With random keys about 0.3% of hits wait
       three cycles or more.
     - serious
     - The 10-cycle bound applies to hits without bank contention. The bench
       measures it with the ports on different banks and reports the random
       spread separately.
     - ``run/test=workload``: figure ``bench_hit_latency_max`` of the
       bank-disjoint phase against the bound, and the latency histogram of the
       random phase in the run's log
   * - R3
     - The kit's fakeram models OR a write into the old word and drive X on
       idle reads. A fill over a used way stores two keys ORed, a scan cannot
       clear a valid bit, and the sweep leaves X.
     - serious
     - The testbench uses the project's own overwrite models with the same
       ports. Read data is used only in the cycle after the read.
     - ``run/test=fill_scan``: a fifth key in a full set overwrites a valid
       way and a PREFIX scan clears it. ``make xcheck``: the four-state reset
       run, whose self-test shows the kit's tag model leaving every result
       unknown after the sweep
   * - R4
     - An old-walk fill of a covered key reads set 7 after the scan's read
       and writes before the scan's write, so the old route outlives the
       acknowledgement. With ``upd_done`` after the last scan read, a lookup
       just after the acknowledgement hits the old route in set 255.
     - serious
     - Refuse a covered old-generation fill once the scan has issued its read
       of the fill's set. ``upd_done`` only after the last scan write.
     - ``make model``: pipeline model cover points for a fill write in the
       cycle before the scan read of its set and one held in the cycle after
       it. ``run/test=fill_scan``: updates started at 32 offsets around
       misses in every bank, and a lookup of set 255 accepted at the first
       edge after the acknowledgement
   * - R5
     - Fills A and B read set 40 in successive cycles. B's write rebuilds the
       data word from its stale read and restores the next hop that A
       evicted, under A's tag. Two walks of one key put it in two ways.
     - serious
     - One fill open per bank from its read to its write. A fill that finds
       its key in the set overwrites that way.
     - ``make model``: two fills of one set back to back and two walks of
       one key. ``run/test=fill_scan``: two fills to one full set 0 to 5
       cycles apart, and in eight rounds 80 lookups of one new key followed by
       three more keys in its set, all four of which must then hit
   * - R6
     - A fill answers four or more waiters of port 0 every two cycles while
       port 0 hits in other banks. Results have no flow control, so hits wait
       behind completions or the top's queues grow without bound.
     - serious
     - Hits take the lanes first. Completions leave against credits for the
       bank's result queue (``rsp_credit``). A waiter slot frees when its
       result is sent.
     - ``run/test=hotkey``: one walk answers 30 or more waiters while the
       other banks hit on both ports, with every uncontended hit held to the
       10-cycle bound
   * - R7
     - ASAP7's scan flops have no reset pin, so the logic cannot be reset
       asynchronously. With valid and ready high when ``core_rst_n`` falls,
       the input register is reset at the edge that takes the transfer.
     - serious
     - Only the synchronizers assert asynchronously. The readies clear first
       and the rest of the logic later. The clocks run during reset, and
       each reset has a minimum length in cycles.
     - ``run/test=reset,seed=1`` and ``seed=2``: core resets in traffic with
       both valids high at the asserting edge, 4 and 4.5 cycles long, once
       with ``pb_rst_n`` and once in test mode. ``run/test=passthru,seed=3``:
       each reset alone and both together at random offsets. Lookups held
       through the sweep are taken at the first edge the readies allow. The
       random start is the sign-off gate-level simulation
   * - R8
     - A miss entry's valid bit behind a closed clock gate powers up at 1 and
       never sees the synchronous reset. The entry never frees,
       ``req_hold`` stays high and the bank takes nothing.
     - serious
     - ``rc_clock_gate`` opens while its domain's reset is asserted.
     - ``make xcheck``: every register starts unknown, and no control
       output is unknown after the reset. The reset runs above, and the
       sign-off gate-level simulation from random starts
   * - R9
     - ``core_rst_n`` pulses at word 5 of a 12-word update. After the sweep
       the parser takes word 6, trie payload, as a header and writes the
       trie without an error. A packet whose ``cfg_in_last`` comes early
       leaves trie writes without their scan.
     - serious
     - A header with a marker, the count and the update fields ahead of the
       writes. After a reset or a mismatch the parser discards through
       ``cfg_in_last`` and acknowledges with an error. A packet cut after its
       first write still scans.
     - ``run/test=config``: a core reset after five words of a PREFIX whose
       data words read as WRITE headers, then RESYNC and read-back of the
       words, and truncated, long, malformed and one-word packets
   * - R10
     - The pin edges of a bank's five macros add up to 252 um against a bank
       edge of about 94 um at 54%. One column of macros on the outer side
       makes the die about 671 by 516 um.
     - serious
     - The 256x128 on the outer edge and the four 256x64 as two facing pairs
       along the north and south edges. Bank about 80 by 112 um, die about
       307 by 236 um.
     - ``make floorplan-bank``, ``make image-bank``, and ``make
       check-floorplan-bank`` with its self-test in CI
   * - R11
     - With level L in trie macro L mod 4, every walk starts in macro 0 and
       reads it twice from five levels on, so the walker can never reach 0.5
       walks per cycle, and a bound of 0.495 relaxed the requirement.
     - serious
     - Level L of VRF v in macro (L + v) mod 4. The bound stays at 0.5,
       measured between completions without configuration writes.
     - ``run/test=workload``: figure ``bench_walks_per_cycle`` with mixed
       VRFs and prefix lengths. ``run/test=walks``: eight-level walks alone,
       open at 0.493 walks per cycle
   * - R12
     - The banks run at about 2.6 to 3.1 W/mm2. Scaled from a drop of 1.3% at
       1.6 W/mm2 with the same bump pitch, the top's drop is 2.1 to 2.5%
       against a share of 2.0%, while the bank's is 0.2% against 1.0%.
     - serious
     - IR drop shared as 2.5% for the top and 0.5% for the bank. M8 and M9
       sized for about 3 W/mm2.
     - ``make signoff``: the sign-off IR check at both levels, with the bump
       feed points that ``make signoff-bumps`` writes
   * - R13
     - ``cfg_in_ready`` is not held during the reset sweep, so a root write
       taken in sweep cycle 10 is cleared and still acknowledged.
     - minor
     - All three ready outputs stay low until the sweep ends.
     - Every run with a core reset (``reset``, ``passthru``, ``config`` and
       the power-up of every run) fails on any ready at 1 after edge 2 of the
       reset, as the interface specification counts them, up to 255 edges
       after the release
   * - R14
     - The pass-through has no ready, so words around ``pb_rst_n`` vanish
       without a sign.
     - minor
     - The interface specification gives the edges at which words are
       dropped.
     - ``run/test=passthru,seed=3`` and the reset runs: a word at every
       ``pb_clk`` edge from the fall of ``pb_rst_n`` to eight edges after its
       rise, each compared with the bench's copy of the two stages
   * - R15
     - Registering ``scan_en`` at the partition pins makes the banks shift
       one cycle after the top captures.
     - minor
     - ``core_clk`` and ``scan_en`` are exempt from the input-register rule.
     - ``make scan-sim``, one of the checks of ``make signoff``: a shift
       through every chain of both levels, with a capture cycle
   * - R16
     - The 560 ps left after the SRAM read ignored setup, the clock derate
       and the wire from the macro's pins.
     - minor
     - About 470 to 500 ps, against about 220 ps for the tag compare and way
       select.
     - ``make place-bank``: the placed timing report of the bank at SS
   * - C1
     - The scan finishes and goes idle before the result of a walk that
       began before the update arrives. The rule that tests the scan pointer
       no longer applies, so the fill writes the old route, and
       ``upd_done`` has not waited for it, so this happens after the
       acknowledgement.
     - serious
     - Refuse a covered old-generation fill once the scan has read its set
       or has finished, with the latched update in force until the next.
       ``upd_done`` also waits for every entry that was waiting for its walk
       when ``upd_valid`` arrived.
     - ``make model``: pipeline model cover point for an old-generation
       result after the scan has finished, refused. ``run/test=stale``:
       fills held behind a hammered key and eight-level walks queued while
       the scan runs, with lookups after the acknowledgement. The bench cannot
       reach a fill that outlasts the scan, because every walk returns long
       before a scan can finish
   * - C2
     - A group invalidate removes group base B. A walk that read the old
       leaf before the increment fills after the scan has read its set. The
       refusal tests only whether a prefix covers the key, so the removed
       group is cached after the acknowledgement.
     - serious
     - A covered bit per miss entry, registered and recomputed every cycle
       for the latched command: prefix by the entry's key, group by the
       fill's own leaf, flush always.
     - ``run/test=fill_scan`` of the final revision's bench
       (``rc_top_final``): keys of sets 0 to 3 in every bank walk to a group
       leaf at 20 offsets around a GROUP that resizes the group, and at 12
       around a FLUSH, so that fills of the old leaf fall before the scan
       read of their set, in the cycle after it and after its write, and
       every lookup after the acknowledgement gets the new member.
       ``run/test=config`` checks that a GROUP covers nothing in the base
       revision, and in the final revision which cached ways it covers. The
       models leave out group invalidate
   * - C3
     - The synchronizer's output asserts asynchronously. Fed straight to
       synchronous reset logic, an assertion just before an edge reaches
       some registers in time and others not, so at that edge a ready can
       clear while the input register still takes the transfer, or the
       reverse.
     - serious
     - Two ordinary flops after the core synchronizer, the readies reset from
       the first and everything else from the second, which adds two cycles
       to the reset's path. The ``pb_clk`` synchronizer, which has no ready
       behind it, gets one flop.
     - ``run/test=reset,seed=1`` and ``seed=2``: each core reset falls at a
       random point at least 5 ps from either clock edge, with both valids
       high, and the lookups taken at the edges before the readies clear get
       no result. The sign-off gate-level simulation repeats the runs on the
       netlists
   * - C4
     - Hits take the bank's result bus first, so a steady stream of hits at
       one bank keeps a completed waiter from ever leaving, and its lookup
       is never answered.
     - serious
     - ``req_hold`` also rises when a completed waiter has waited 16 cycles
       for the result bus.
     - ``run/test=hotkey``: both ports send a cached key of bank 0 for 400
       cycles while 20 lookups of a new key of that bank wait, each of which
       must be answered within 200 cycles
   * - D1
     - A hit alone on its bank is passed over by the lanes twice while the
       port's hits from other banks bunch up, and is valid after 11 cycles.
     - serious
     - On-time hits take lane 0 ahead of other candidates.
     - ``run/test=workload``, case ``bunched_hits``: the lone hit of bank 3
       arrives at the lanes with hits of banks 0 and 1 that waited behind
       the other port's, at every rotation phase, with banks 1 and 3
       swapped and with the ports swapped. Every on-time hit must be valid
       within 10 cycles, and the largest latency is the figure
       ``bench_on_time_hit_latency_max``
   * - D2
     - The plan kept the second spare cycle for the final revision. With the
       merge input register no cycle is spare, and a final-revision cycle
       would need eight places per hit buffer and take hits to 12 cycles.
     - minor
     - Both revisions do member selection in bank cycle 6 at 9 cycles, and
       the hit reaches the merge input register 5 cycles after the bank pins.
     - ``run/test=workload`` (``hit_latency_max`` 9); the final revision's
       bench repeats it
   * - D3
     - The stage timing table still put the spine wire and the lane choice in
       one cycle, the path that the register removed.
     - minor
     - Cycle 7 is the wire into the merge input register in the 500 ps
       outside the bank, cycle 8 the lane choice and output register, and
       cycle 9 the 478 ps to the port.
     - placement and tree timing of the top's rebuild (T2 in the run records)
   * - D4
     - The top's cell count predates the register and the seventh place.
     - minor
     - Cell figures taken again from synthesis.
     - ``make synth-top`` (42,264 cells)
   * - D5
     - The in-flight window of the hit-buffer count was worded so that the hit
       in the merge input register was counted nowhere, and six places would
       seem enough.
     - minor
     - The window runs from the crossbar register's load to the edge at which
       the hit leaves the merge input register, six registers.
     - ``run/test=workload``: 2.0 lookups per cycle with ports on different
       banks, no refusal
   * - D6
     - "Result stage" named both the bank's cycle 6 and the new top register,
       so the ``req_hold`` and hit-buffer rules could be read with the wrong
       one.
     - minor
     - The top register is the merge input register.
     - none, a naming fix
   * - D7
     - "On time" was defined as taken in the first cycle the bank could, and
       as taken in the first queue cycle. Under the first, a lookup held one
       cycle by ``req_hold`` and the port's next lookup to another bank both
       count as on time and claim lane 0 in one cycle.
     - serious
     - One definition throughout: taken in its first cycle in the crossbar
       queue, which the crossbar marks with the grant. At most one such hit
       per port per cycle.
     - the lane case of D1
   * - D8
     - The 10-cycle bound was claimed for every hit that meets no other lookup
       at its bank, but a lone lookup held by ``req_hold`` for two cycles is
       valid after 11.
     - serious
     - The bound's scope is on-time hits, with holds and refusals counted as
       bank contention. The bench measures it with the ports on different
       banks and reports the other hits' spread.
     - ``run/test=workload`` (``hit_latency_max``) and its latency histogram
   * - D9
     - "One more cycle for each lookup ahead" is false for a hit that is not
       on time, since it can also wait at the lanes.
     - minor
     - At least one more cycle for each cycle its bank did not take it.
     - none, a wording fix
   * - D10
     - Lane 1's rule "otherwise the last completion" read as sending a lone
       completion on both lanes and returning two credits.
     - minor
     - Lane 1 takes the last completion only when no hit and two or more
       completions wait, as the RTL does.
     - ``run/test=waiters``: every completion answered once, credits in
       balance
   * - D11
     - The crossbar's refusal rule ("no place left") differed from the
       merge's count (free places exceed lookups in flight), and built to the
       crossbar wording the hit buffers overflow.
     - minor
     - One rule: free places of the port's buffer for the bank exceed the
       port's lookups to that bank in flight.
     - ``run/test=workload`` and ``run/test=random``: no hit lost
