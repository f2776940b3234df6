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
patch or the synthesis script change.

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

``final.mk`` builds the final bank only as far as placement, so the routed
DEFs of the final revision must come from a full run of each level before the
default comparison can pass.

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
copies first.
