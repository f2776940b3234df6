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
