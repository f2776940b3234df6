Final revision
==============

The final revision adds ECMP member selection and the group-invalidate match to
the cache bank. The base RTL in ``rtl/`` stays frozen, and ``final.patch``
changes two of its files:

- ``rc_bank_out`` returns base + ((flow hash x member count) >> 16) for a leaf
  with its group flag set, on hits and on completions, in the same result
  stage as the base. For hits, the odd multiples of the hash are formed in the
  SRAM cycle and the count read from the data macro picks one in the result
  stage.
- ``rc_bank_scan`` gives the group term of the scan match, which also covers
  a fill whose own leaf is a member of the group, for the refusal rule.

No pin, macro or latency changes. ``final.mk`` holds the build steps. Its
``final-rtl`` target copies ``rtl/`` to ``build/final/rtl/`` and applies the
patch there with ``patch -p1``, and ``synth-bank-final`` synthesizes the
patched bank into ``build/final/synth/``. Both rerun only when ``rtl/``, the
patch or the synthesis script change. A hunk that needs fuzz or lands at an
offset fails the target, as it does for the bench patch below.

Final bank
----------

The final bank goes through the base's scripts into ``build/final/rc_bank/``,
with ``BANK_DIR`` and ``BANK_NETLIST`` pointing them at that folder and the
final netlist. The floorplan and grid read the base's settings. From placement
on, the stages run with ``DESIGN=../../eco/rc_bank_final``, so they read
``rc_bank_final.tcl``, which reads the base's settings and adds the final
bank's own:

.. list-table::
   :header-rows: 1

   * - setting
     - effect
   * - ``fence_clock_trunk 0``
     - the fence step moves a clock buffer into the macro column only if it
       drives a tag macro itself, so the tree's trunk stays with its leaves
   * - ``hold_buffer_percent 25``
     - hold repair at the tree may insert buffers up to 25% of the cells
   * - ``improve_after_hold 1``
     - detailed improvement after the tree's last legalization, with the
       tree's cells, the clock gates and the fenced cells held in place
   * - ``scan_order_by_tree 1``
     - the tree stage stitches the chains again before hold repair, each
       flop followed by the nearest one below the same clock gate
   * - ``skew_drive_buffer``, ``skew_leaf_size``, ``skew_leaf_extent``
     - a driver for each group of flops on a leaf whose clock pins are over
       the slew limit
   * - ``grt_allow_congestion 1``, ``congestion_iterations 50``
     - global route passes the overflow left after 50 extra iterations to
       the detailed router
   * - ``macro_clock_width`` unset
     - the macro clock wires keep the default width

Detailed route reads ``rc_bank_final_route.tcl`` instead, which adds
``route_end_iteration 20``: the router stops after iteration 20 with what is
left (2,363 violations in K1). The ECO stage reads ``rc_bank_final_eco.tcl``,
which adds ``eco_route_end_iteration 8``, lets hold repair take the kit's delay
cells, and routes again only the nets of cells that abut a changed cell. On K1's
route that stage left 25,777 router violations and setup at -1,567 ps (K2), so
make runs it only with ``FINAL_BANK_ECO=1``. Otherwise ``5_eco.odb`` is a copy
of the detailed route's database, and the final stage, GDS and views are built
from it. The base's settings set none of these, so the base's stages run as
before.
Every stage has a content stamp like the base's, so it reruns only when its
inputs change.

.. list-table::
   :header-rows: 1

   * - target
     - result in ``build/final/rc_bank/``
   * - ``place-bank-final``
     - ``4_place.odb``
   * - ``cts-bank-final``, ``grt-bank-final``, ``route-bank-final``,
       ``eco-bank-final``, ``final-bank-final``
     - ``5_cts.odb`` to ``6_final.odb``, with the final DEF, netlist and SPEF
   * - ``gds-bank-final``
     - ``6_final.gds``
   * - ``views-bank-final``
     - ``handoff/``: LEF abstract and netlist, and for each corner the
       Liberty, SPEF, functional SDC and shift SDC
   * - ``image-bank-final``
     - ``reports/6_final.png``
   * - ``handoff-bank-final``
     - GDS, views and picture

The views are written by ``flow/scripts/abstract_bank.tcl``, one corner a
session, from the functional constraints without ``set_driving_cell``. The
shift constraints are filtered the same way into ``rc_bank_shift_SS.sdc`` and
its TT and FF copies, beside the final views and beside the base's in
``build/rc_bank/handoff/``.

Final top
---------

The top's RTL is the same in both revisions, so the final top is an ECO of the
base's routed top in ``build/final/rc_top/``:

1. ``5_route.odb`` is the base's ``build/rc_top/round5/6_final.odb`` without its fill
   (``eco/start_top.tcl``), and ``5_route.spef`` a copy of the base's
   ``6_final.spef``, the extraction of the same wires. The fill must come out
   because the ECO stage's legalization finds no room among it: one buffer
   set down among fill on the final bank's placement had not been legalized
   after 10 minutes (DPL-0037 warns of the fill).
2. ``5_eco.odb`` is ``flow/scripts/eco.tcl`` run against the final bank's
   views (``make eco-top-final``).
3. ``6_final.odb`` is ``flow/scripts/final.tcl``, which fills again
   (``make final-top-final``).
4. ``6_final.gds`` is streamed with the final bank's GDS merged
   (``make gds-top-final``). Only the SRAMs may stay empty cells, so the
   stream fails without the bank's layout.

The base's scripts read ``flow/settings/$DESIGN.tcl``, and the top's settings
fix its folder at ``build/rc_top``. The final top's stages therefore run with
``DESIGN=../../eco/rc_top_final``, whose file reads the top's settings and
takes the folder from ``TOP_DIR``. No base script or setting changes, so no
stamp of the base changes either. The start, its SPEF, the bank's views and
the bank's GDS can be given as ``FINAL_TOP_START``, ``FINAL_TOP_START_SPEF``,
``FINAL_TOP_BANK_VIEWS`` and ``FINAL_TOP_BANK_GDS``.

Note that ``read_db`` replaces whatever was read before it, so the final top's
database keeps the abstract of the base's bank that it was routed with. The
final bank's LEF goes into the GDS's technology file and the hand-off. The
two banks have the same outline and pins (``make compare-def``).

Hand-off
--------

``make handoff`` builds the hand-off of both revisions, the base first, into
``build/handoff/base/`` and ``build/handoff/final/``. ``make handoff-base`` and
``make handoff-final`` build one. Each folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rc_top.gds``
     - the top's layout with the banks merged
   * - ``rc_top.v``, ``rc_bank.v``
     - final netlists of both levels, without fill and taps
   * - ``rc_bank.lef``
     - the bank's abstract
   * - ``rc_bank_SS.lib``, ``_TT``, ``_FF``
     - the bank's timing views
   * - ``rc_top_SS.spef``, ``rc_bank_SS.spef``, and TT and FF
     - parasitics by corner. The kit has one set of extraction rules, so the
       three files of a level hold the same extraction.
   * - ``rc_top_func.sdc``, ``rc_top_shift.sdc``
     - the top's modes, the functional one followed by
       ``scan_enable_flow.sdc`` as sign-off reads it
   * - ``rc_bank_func_SS.sdc``, ``rc_bank_shift_SS.sdc``, and TT and FF
     - the bank's modes as its views were written, without the driving cell

The base top's stream merges the bank's GDS only if that file existed when
make read ``flow/top.mk``, so ``handoff-base`` builds the bank's GDS in a make
of its own first. Each hand-off then runs ``check-handoff-gds`` on its top's
stream log, which fails if the log is missing or names a bank left empty. It
passed on the log of the base top R3 and failed on a copy with the line that
an empty bank gives.

Sign-off
--------

``signoff/rc_bank_final_flow.toml`` and ``signoff/rc_top_final_flow.toml`` hold
the final revision's files, modes, budgets and bank views, which the final
configurations ``signoff/rc_bank_final.toml`` and ``signoff/rc_top_final.toml``
include. Their ``[frozen]`` tables compare with the base's routed
databases:

- The bank is placed again, so it keeps only its ports, pin shapes, pin order
  and outline.
- The top keeps ports, logic, clock tree, placement, pins, pin order, outline
  and the supply mesh on V7 to M9. Its fill cells (``FILLER_*``) are excepted,
  because the ECO takes the base's fill out and the final stage fills again.
  A resized cell that the ECO's legalization moves will show under placement.

The top's bumps are the base's, and ``make signoff-bumps
TOP_FLOW_SIGNOFF=signoff/rc_top_final_flow.toml`` writes them again.

DEF comparison
--------------

``make compare-def`` checks that the final revision keeps the base's outlines,
pins and macros. At each level it compares the base's routed DEF with the
final's (``build/rc_bank/6_final.def`` with ``build/final/rc_bank/6_final.def``,
and likewise for ``rc_top``). The die area must be the same, and so must every
pin's direction, layers, shapes, position, orientation and placement status.
Every SRAM macro and, at the top, every bank instance must keep its master,
position, orientation and status. Standard cells are not compared, nor is the
net on a pin, because synthesis can rename it. Each difference is reported by
name and fails the target, as does a missing file or section, or an entry that
cannot be parsed. The DEF paths can be given as ``COMPARE_BANK_BASE``,
``COMPARE_BANK_FINAL``, ``COMPARE_TOP_BASE`` and ``COMPARE_TOP_FINAL``.

The routed DEFs of the final revision come from ``make final-bank-final``
and ``make final-top-final``.

``make compare-def-selftest`` edits copies of the placed DEFs of both levels
with the sed commands under ``tests/cases/compare_def`` (a moved pin, a pin on
another layer, a taller die, a moved, turned, missing or replaced macro, a
missing section, a cut-short file) and passes only if every edit is caught with
the line its case gives. Each placed DEF must also pass against itself.

Bench
-----

The final revision's bench is ``tb/`` with ``final_tb.patch`` applied, in a
copy under ``build/final/tb/``. ``final_bench.mk`` holds its steps, and its
``final-tb`` target patches the copy as ``final-rtl`` patches the RTL. The
base bench is not changed and keeps running on ``rtl/``.

In the patched reference model every expected next hop of a group leaf is
base + ((flow hash x member count) >> 16), from the lookup's own hash, and a
group change moves every route of a group base to a new base and count, one
route per table state. The patch adds these cases to the runs of the same
names:

- ``workload``: sixteen groups of 1 to 16 members. Each member is looked up
  with the lowest and the highest hash that pick it, first on completions and
  then on hits, so hashes 0 and 16'hFFFF come in at every count. Eight
  waiters of one walk each get their own member, and two groups wrap at the
  top of the next-hop range. The expected member is set from the hash range
  and not from the model's product.
- ``config``: GROUP commands over cached keys of two VRFs. Members of the
  group must walk again after the acknowledgement, and keys of a route with
  the group's base but no group flag, or of groups whose bases differ from
  it in one bit, must still hit. The group is then resized, moved to a new
  base, and invalidated under its old and its new base.
- ``fill_scan``: walks that read a group leaf just before a GROUP or FLUSH
  resizes the group, with their fills landing around the scan of their set
  (row C2 of the design review).
- random packets (``random`` and the mixed traffic of ``workload``): a
  GROUP resizes the group of a route with its group flag set, when it finds
  one.

``make bench-final`` runs sign-off's lock, design and bench checks on
``signoff/rc_top_final.toml``, and ``coverage-final`` and ``mutants-final``
run those checks at both levels. Each target builds the final RTL and bench
copies first. ``make ci`` runs all three, and ``ci-flow-final`` places the final
bank through global placement and runs sign-off's early checks on it and on
the top's netlist against views of it.

Open
----

The final bank's global route does not converge. Its tree stage completes
(run F8: setup -15.2 ps and hold -8.1 ps on the placement estimate, 7,794 hold
buffers), but global route had overflow left after 96 extra iterations, and a
run with five left 70,521 against 124 for the base, 82% of it in the
waiter slots' south-east corner. The slots keep their flow hashes in the final
revision, each slot gate has a tree of its own, and scan shifts between those
trees need most of the hold buffers, for which the corner has no room. So the
final bank has no route, GDS or views, its sign-off has not run, and the final
top's stages have only been dry-run. The runs are recorded in the bank's back-end
record, and the open items in ``signoff/pending`` under ``rc_bank_final``.
