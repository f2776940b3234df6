Top clock tree, first pass
==========================

The top's first clock tree (T1) ran on the placed top of run P10 with the views
of the placed bank, from the shared back-end scripts with the top's settings.
It was not carried through global route, and no routed database exists.

Bank clock pins
---------------

A placed bank has no tree, so its views give ``core_clk`` the load of the
whole clock net (1,036 fF at SS). Against that load the first build put the
bank pins about 3.7 ns late. The top's back end now reads copies of the placed
views in which that pin has the input capacitance of the bank's root buffer
(``make`` writes them into ``build/rc_top/bank_views``). Routed views will
carry the real figure, and the copies are a stand-in until then.

The bank pins leave the net before the build. Afterwards each pin is fed from
the trunk net that lands its registers nearest the mean of the top's registers,
with the view's insertion (164 ps, the middle of its clock tree paths) added.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
   * - placed (P10), ideal clocks
     - 46,746
     - -23.0 / -219
     -
   * - clock tree with hold repair
     - 12,513 hold buffers added, then DPL-0036 in detailed placement
     - -162.2
     - -88.6 / -5,077
   * - clock tree, hold repair off
     - 49,125
     - -162.2 / -896,495
     - -171.5 / -198,843

The project's clock-skew check on the tree without hold repair:

- skew across the bank boundary -10.5, +12.5, -31.7 and -14.4 ps for
  ``u_bank0`` to ``u_bank3``, within the 41.7 ps bar,
- ``pb_clk`` skew at its registers 43.3 ps, within its 50 ps bar,
- ``core_clk`` skew at the top's registers 198.1 ps (297 to 495 ps of
  insertion over 9,847 registers), against 41.7 ps, and clock-pin slew up to
  232 ps against 60 ps.

Causes found
------------

- The tree builder puts the 201 clock gates on a tree of their own. Gated nets
  of more than 24 sinks then get three buffer levels below their gate and small
  ones one, so the ``bank_req_*`` registers sit near 500 ps and the walker's
  near 300 to 360 ps. The clock-gate enables become the worst setup paths
  (-115 ps) and most of the hold misses come from the same spread.
- The placed bank views time their arcs with ideal internal clocks while their
  insertion is 0 to 328 ps, so with the pins clocked 164 ps early every path
  from a bank into the top looks about 150 ps short of hold. Most of the hold
  buffers went there. Views of the routed bank will carry the insertion in
  their arcs.
- In ``constraints/rc_top_func.sdc`` the ``scan_en`` and ``scan_mode`` bound
  from ``pb_clk`` to ``core_clk`` (``set_max_delay 833 -ignore_clock_latency``)
  keeps the latency of the input delay's reference pin, about 354 ps, so every
  scan enable pin of ``core_clk`` misses by about 162 ps after repair. Most of
  the 10,800 failing setup endpoints are these paths. The constraint is not
  changed yet.

Global route
------------

Two attempts were stopped, one after 18 extra iterations and one with
congestion allowed. The router dropped the non-default rule of the first
pass-through stage's clock net to relieve overflow, so the crowding is likely
at the west pass-through registers, but no overflow count or congestion map was
written.
