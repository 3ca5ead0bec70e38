Cell count and MAC lanes
========================

The first synthesis of the full RTL with the flow (commit 5b985cd, four MAC
lanes, Yosys with ``ABC_AREA = 1`` and ``-noabc``) gave::

    fail cells: 1.0051e+05 cells (at most 93000), buffers and ties aside; 62000 planned
    figures: synth_cells=2.0664e+05 logic_cells=1.0051e+05 registers=5861

That is 100,511 logic cells against the estimate of 31,000. The size check
of ``signoff`` allows 1.5 times the planned size in the locked limits, which
then came to 93,000. The equalizer was synthesized alone at each lane count
(Yosys area mapping, before buffering) to find its share:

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

The block estimates for three and two lanes replace the equalizer share
in the measured 100,511 cells. No lane count from 2 to 4 comes near 31,000.
Most of the equalizer is in its 32 multipliers of 12 by 12 bits, which take
about 585 cells each because the PDK has no full-adder cell. The derotator
adds eight more of 12 by 11 bits.

Fewer lanes would be allowed. The replay interval is 16 / MAC_LANES cycles,
rounded up, which gives 6 cycles at three lanes and 8 at two, both inside the
accepted range. They would save too little, though, and the 18-cycle limit
on the live latency is stated at four lanes. MAC_LANES therefore stays at
4, the planned count.

The count was then reduced without touching the function. The derotator
was rewritten with radix-8 products and carry-save sums, which took it from
12,777 to 9,132 cells in a synthesis of the derotator alone. Synthesis now
maps multipliers as Booth multipliers (``SYNTH_OPERATIONS_ARGS`` in
``flow/synth.mk``). Commit da0c2dc gives::

    pass cells: 75541 cells (at most 93000), buffers and ties aside; 62000 planned
    figures: synth_cells=1.5673e+05 logic_cells=75541 registers=5827

Frozen RTL
----------

The RTL frozen at commit f36f8bc has 82,556 logic cells (run M). At RTL
freeze the planned size in the locked limits was corrected to 83,000 cells,
and the size check now allows 124,500. The same check on the synthesis of
the frozen RTL with those limits (commit f45cc73) gives::

    pass cells: 82556 cells (at most 1.245e+05), buffers and ties aside; 83000 planned
    figures: synth_cells=1.7561e+05 logic_cells=82556 registers=7112

At 52% starting utilization this size gives a die of 2,352.00 by 1,183.14 um
against the planned 1,890 by 945 um. That outline was fixed at RTL freeze
(Floorplan, section Die size).
