Cell count and MAC lanes
========================

The first synthesis of the full RTL with the flow (commit 5b985cd, four MAC
lanes, Yosys with ``ABC_AREA = 1`` and ``-noabc``) gave::

    fail cells: 1.0051e+05 cells (at most 93000), buffers and ties aside; 62000 planned
    figures: synth_cells=2.0664e+05 logic_cells=1.0051e+05 registers=5861

That is 100,511 logic cells against an estimate of 31,000 and the limit of
93,000 that ``signoff``'s size check derives from the specification's 62,000.
Stand-alone syntheses of the equalizer (Yosys area mapping, before
buffering) gave its share at each lane count:

.. list-table::
   :header-rows: 1

   * - MAC lanes
     - Replay interval (cycles)
     - Equalizer cells
     - Block, estimated
   * - 4
     - 4
     - 45,359
     - 100,511 (measured)
   * - 3
     - 6
     - 38,853
     - about 94,000
   * - 2
     - 8
     - 32,069
     - about 87,000

No lane count comes near 31,000. Most of the equalizer is its 32 multipliers
of 12 by 12 bits (about 585 cells each, since the kit has no full-adder
cell), and the derotator adds eight more of 12 by 11. Two and three lanes
would also break the specification's replay rate of one symbol every 4
cycles. MAC_LANES therefore stays at 4.

The count was then reduced without touching the function. The derotator
was rewritten with radix-8 products and carry-save sums (12,777 to 9,132
cells in its own synthesis), and synthesis now maps multipliers as Booth
(``SYNTH_OPERATIONS_ARGS`` in ``flow/synth.mk``). Commit da0c2dc gives::

    pass cells: 75541 cells (at most 93000), buffers and ties aside; 62000 planned
    figures: synth_cells=1.5673e+05 logic_cells=75541 registers=5827

The block is still 2.4 times the estimate, and the floorplan is sized from
the synthesized area (``doc/floorplan.rst``), so the die is larger than the
plan's 1,890 by 945 um.
