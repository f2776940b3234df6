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
