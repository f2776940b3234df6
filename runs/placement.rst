Placement of both levels
========================

Both levels are placed at SS with scan flops, clock gates, 5% derates and 25 ps
of setup uncertainty, and with ideal clocks. The goal at this stage is a worst
slack of -42 ps or better (5% of 833 ps) at both levels.

Scan enable and reset trees (P2 to P4)
--------------------------------------

The first top placement (P2) missed by 446 ps on the scan enable and by 198 ps
in ``core_clk``. The scan enable reaches about 11,000 scan flops and clock gates
at the top, and placement had buffered it as an ordinary net, with chains that
crossed the die twice. The reset register's output had the same shape.

Both nets are built as location-split trees in ``flow/scripts/scan.tcl``. The
sinks are cut at the median of the longer side into up to eight parts per level,
each leaf buffer drives at most 16 sinks, and each trunk buffer stands at the
centre of its parts. Sinks behind an inverter get their own tree. The buffers are
created directly in the database, because the resizer's ``insert_buffer``
estimated the root net again at every call and took over 20 minutes. P4 showed
the result:

.. list-table::
   :header-rows: 1

   * - group
     - P2
     - P4
   * - scan_enable
     - -446
     - +82.8
   * - core_clk
     - -197.6
     - -61.6

The bank was placed in the new outline at the same time (P3, +2.6 ps).

Walker paths and SLVT in setup repair (P4 to P6)
------------------------------------------------

In P4 all 50 worst endpoints were in the walker (``walk_on``, ``heading``,
``walk_wait``). The worst path starts at the exit queue's read pointer and runs
through the exit choice and the start-macro choice into the context registers:

::

  u_walker.exit_read_ptr[3]_reg/QN (SDFHx1_ASAP7_75t_L)   61.9
  ...  rebuffer22186 .. rebuffer22087 (four BUFx3/BUFx6f)  318.7 .. 374.8
  _47798_/Y (OR4x2_ASAP7_75t_L)                           480.1
  ...
  u_walker.walk_on[7][2]_reg/D (SDFHx1_ASAP7_75t_L)       840.6
  data required time                                       779.0
  slack (VIOLATED)                                         -61.6

About 20 gates deep, with two strings of repair buffers. The settings barred SLVT
from every repair step. Setup repair, and only setup repair, may now swap cells to
SLVT (``repair_timing_flavors``), so buffering and slew repair stay in LVT and
the SLVT share stays with the paths that need it.

.. list-table::
   :header-rows: 1

   * - figure
     - P4
     - P5 (top)
     - P6 (bank)
   * - worst slack (ps)
     - -61.6
     - -24.2
     - +3.1
   * - TNS (ps)
     - -3,927.1
     - -1,037.4
     - 0
   * - SLVT cells
     - 0
     - 317
     - 31
   * - cells
     - 46,001
     - 45,871
     - 23,688

Both levels now meet the placement goal. The top still has 50 or more failing
endpoints in the walker. They must be met at the clock tree, which adds skew,
so the walker's exit and start choice is the first candidate for an RTL change.
The SLVT counts above are instance counts from the placed netlists, taps
included in the total.

Final revision in the same outline (P7)
---------------------------------------

The final revision's bank (``make place-bank-final``, the base scripts and
settings on the patched netlist) fills 54.6% of the area outside the macros,
against the 54% the outline was sized for. It has 30,013 cells and misses by
8.1 ps at ``u_out.rsp_nexthop``, the end of the member selection on the hit
path. The base bank in the same outline fills 42.8%.

Wait counter off the start choice (P10)
---------------------------------------

The wait counter of the oldest queued miss cleared when the chosen miss was the
oldest, so it waited for the whole start choice. The oldest miss is chosen
exactly when it is urgent or its start macro is preferred, because the choice
among preferred misses goes by age, so the counter now reads those two terms.
The bench's figures are unchanged (every run passes, identical cycle counts).
The counter left the failing list, and the worst slack went from -31.5 to -23.0
ps (TNS -270.6 to -219.1 ps). The worst paths are now the trie grant into
``walk_on`` and the heading counts, 33 endpoints in all.

Placement at the end of the first back-end pass (B5, P11)
---------------------------------------------------------

With the flow's four-cycle constraint on ``scan_en`` and the bank back at a
density of 0.75, the bank places at -30.9 ps with one failing endpoint
(``head_no_route_reg``), which setup repair after the tree closes (-0.2 ps).
The top, on the views of that bank, places at -38.5 ps with a TNS of
-1,594.1 ps. Its 50 worst endpoints are again the walker's trie grant into
``walk_on``, ``heading`` and ``walk_wait``, which P10 had at -23.0 ps. Both stay
within the goal of -42 ps, the top by a small margin, so the trie grant is the
walker's next RTL change.

Final revision after the completion sequencer change (P12)
----------------------------------------------------------

The final bank on the current RTL synthesizes to 29,332 cells and places with
30,497 cells at 55.3% of the area outside the macros, 1.3 points over the 54%
the outline was sized for (P7 had 54.6% before the sequencer change). The worst
path is ``head_no_route_reg`` at -7.6 ps. The outline is re-derived from these
counts before it is frozen.
