Bank size and MISS_ENTRIES
==========================

The specification plans a base bank of about 23,000 cells and leaves
``MISS_ENTRIES`` (distinct outstanding misses per bank) to be set between 8
and 24 after the first synthesis. The bank was synthesized with the flow's
script (``flow/scripts/synth.tcl``, ASAP7 LVT at SS, 833 ps) at four settings.

.. list-table::
   :header-rows: 1

   * - MISS_ENTRIES
     - cells
     - cell area (um2, with macros)
   * - 16
     - 17,224
     - 6,618
   * - 20
     - 21,379
     - 7,200
   * - 22
     - 22,991
     - 7,437
   * - 24
     - 25,014
     - 7,710

Each entry costs about 950 cells, most of it in the waiter pool (four slots
per entry) and the entry's key, state and held walk result. The RTL default is
``MISS_ENTRIES = 22``, which is the setting nearest the
plan. The base netlist has no flow-hash storage, because the base revision
never reads the hash and synthesis removes the waiter slots' hash bits. The
final revision keeps them, so it grows by more than the planned 8%; its
synthesis sets the bank outline.

The counts include the buffers and tie cells that synthesis inserts, and no
scan, clock tree or repair cells.
