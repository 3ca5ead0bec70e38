Floorplan
=========

Minerva-DEM is one flat block whose data flows from the sample port on the west edge to the LLR port on the
east edge. The four symbol-buffer SRAMs sit in two columns at the west end, where the samples arrive, and the
two LLR-buffer SRAMs sit at the south-east corner ahead of the east port. The equalizer, the largest unit,
fills the middle of the die at full height.

The floorplan is written by ``flow/floorplan.py`` from the synthesized netlist. It finds every SRAM by its
master and its instance path (``u_symbol_buffer`` and ``u_llr_buffer`` with the bank number), lists the
top-level ports from the netlist and writes three files under ``build/flow/plan``: ``die.mk`` with the fixed
die and core, ``floorplan.tcl`` with the macro places, keep-outs and pins, and ``pins.csv`` with the pin order
for both neighbours. ``scripts/check_floorplan.py`` holds the placed design to the rules below.

Die size
--------

The outline was fixed at RTL freeze. The die is 2,352.00 x 1,183.14 um (2,782,745 um2), and the core runs
from 10.08, 7.56 to 2,341.92, 1,175.58 um. ``flow/floorplan.py`` states the die as a constant and insets the
core by 10.08 um at the west and east edges and by 7.56 um (two rows) at the south and north edges, which
leaves room for the pins and their buffers. The core must be whole sites (0.48 um) wide and whole rows
(3.78 um) high, and the script stops on an outline that is not.

The outline was derived from the synthesis of the frozen RTL at 52% starting utilization, taken as the
standard cells of the synthesized netlist plus the six SRAMs over the core area. Buffers inserted by ABC
are left out of the cell area because the floorplan removes them (``REMOVE_ABC_BUFFERS``). The core is
twice as wide as it is high, with the height rounded up to whole rows and the width to whole sites.

.. list-table:: Outline from the synthesis of run L (4 MAC lanes, the frozen RTL)
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, without synthesis buffers
     - 1,030,793 um2
   * - SRAMs (four 256x48, two 256x32)
     - 382,377 um2
   * - core area at 52%
     - 2.724 mm2
   * - core
     - 2,331.84 x 1,168.02 um
   * - die
     - 2,352.00 x 1,183.14 um (2.783 mm2)

With the rounding, the frozen RTL starts at 51.9%. The floorplan no longer follows the synthesized area.
Instead, ``make floorplan`` runs the outline part of ``scripts/check_floorplan.py`` on the new floorplan and
stops when the synthesized netlist does not fill the fixed core at 52%, within 0.5%.

The planned estimate of 520,000 um2 of cells gave a core near 1,870 x 930 um. The synthesis came out
about twice as large (85,740 logic cells and 96,559 synthesis buffers at commit 20b65d1, with the ABC
area script). The places below are therefore given relative to the core edges, and the regions scale with
the core.

SRAM columns
------------

All signal pins of an SRAM are on its bottom edge, with A_CLK near the middle. The banks are placed in
pairs, with the lower bank mirrored (MX) so that both banks of a pair face one channel between them. All six
macros are placed FIRM before the macro placer runs, and the macro placer then has nothing left to place.

The channel is 80 um, rounded up to whole rows (81.56 um). The signals of a pair leave its channel through
the open end, because Metal1 to Metal4 are blocked over the SRAMs and the west end is the core edge. A
symbol-buffer pair has 173 such nets and the LLR pair 120. At 50 um the open end offers about 160 horizontal
tracks on Metal3 and Metal5 after the derating of the global router, and about 255 at 80 um. Because Metal5
is the only free routing layer over the SRAMs, its supply straps there are kept sparse (see Power grid).

Global routing of the placed design, with the derating planned for routing (0.65 on Metal2, 0.5 on Metal3,
0.15 above), settled both choices. The RTL was still changing between these runs.

.. list-table:: Global-route overflow after placement
   :header-rows: 1

   * - Channel
     - Metal5 straps over the SRAMs
     - Overflow
     - Where
   * - 50 um, open
     - 18.9 um pitch
     - 235
     - north-west channel mouth, nets crossing SB1
   * - 80 um, open
     - 18.9 um pitch
     - 417
     - over the east ends of SB0 and SB1, where the straps left no horizontal track
   * - 80 um, soft-blocked, serving cells moved in
     - 37.8 um pitch
     - 1,134
     - across SB2 and SB3 to the logic placed above and below them
   * - 80 um, open
     - 37.8 um pitch
     - 4
     - Metal5, scattered
   * - 80 um, open, 40 um west corridor
     - 37.8 um pitch
     - 2 (placement), 4 (after the clock tree)
     - Metal3 and Metal5, scattered

The fourth row is the placement of the current RTL without the corridor. Once the clock tree was
built, it had 2,363 overflows, nearly all across SB2 and SB3. Nets between the south channel and logic
placed directly above SB2 had no way out but the east mouth, and global routing took them straight
across the SRAM instead. The symbol-buffer pairs therefore stand 40.32 um off the west edge, and that
corridor is kept free of cells. A channel then also opens to the west, and its nets reach the logic
above or below the pair along the core edge. Global routing of the same placement with the corridor has
two overflows, and four after the clock tree, which detailed routing resolves.

.. list-table:: Macro places (core coordinates, origin at the south-west corner of the core)
   :header-rows: 1

   * - Bank
     - Master
     - x, y (um)
     - Orientation
   * - SB3
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 40.32, 0
     - MX
   * - SB2
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 40.32, 200.34
     - R0
   * - SB1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 40.32, top - 321.30
     - MX
   * - SB0
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 40.32, top - 120.96
     - R0
   * - LLR1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - east - 416.64, 0
     - MX
   * - LLR0
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - east - 416.64, 200.34
     - R0

The symbol banks are placed 40.32 um from the west edge of the core (x above). SB0 and SB1 are placed
from the top of the core down, rounded to whole rows, and the LLR pair is pushed against the east edge
of the core, rounded to whole sites.

Channels and keep-outs
----------------------

The read data of each bank must be registered at its pins, because A_CLK to A_DOUT leaves about 0.5 ns at
the slow corner. The channels therefore stay open for cells. Two ways of keeping shared logic out of them
were tried on the placed design, and both were dropped:

- An exclusive fence per channel, holding only the cells that touch that pair's SRAMs alone, made the global
  placer diverge (GPL-0307).
- A soft blockage over the whole channel, with those cells moved in after global placement, left the logic
  they feed directly above or below the pair. Global routing then crossed the SRAMs upright, where Metal2 and
  Metal4 are blocked (1,134 overflows in the table above).

The keep-outs are:

- a hard placement blockage of 10 um around the outside of each pair,
- a hard strip of 5 um along each pin edge inside the channel, which keeps the pins reachable,
- a soft blockage over each channel mouth (30 um into the channel and 40 um beyond it), which the global
  placer leaves free for the nets that leave the channel and which repair buffers can still use,
- a hard blockage over the west corridor beside each symbol-buffer pair.

The symbol-buffer channels open to the east, towards the derotator, and to the west corridor. The LLR
channel opens to the west, towards the demapper.

Cells at the SRAM pins
----------------------

Each SRAM signal pin has a cell in the rows just outside the keep-out strip in front of it. After
global placement, ``flow/sram_pins.tcl`` finds each macro and its signal pins by query, leaves out the
clock and the tied pins, and places one cell per pin:

- the register that captures an A_DOUT pin is moved to the pin, so the read data reaches it with only a
  few microns of wire,
- the driver of an input pin is moved to the pin when it is a buffer or a register with no other load,
- any other input pin gets an sg13g2_buf_2 at the pin. This covers the write data, which one net carries
  to all four symbol banks, and logic gates, which would pass the slew of their long input wires on to
  the pin.

Each cell takes the free spot nearest to its pin within six rows, and detailed placement legalises it.
The scan chains are stitched and the resizer runs after this move. The chains then follow the new places,
and the wires that the move lengthened are buffered. The place stage then reports, for each
macro, its slowest input and its most loaded output at the slow corner, and the number of pins over the
Liberty limits (0.595 ns and 64 fF at slow_1p08V_125C). Run O has none over either limit at placement
or at global routing.

Regions
-------

The units are not fenced. The plan below is the placement expected from the pins and macros, and the
placement density map of each run is compared with it.

.. list-table:: Regions (core coordinates)
   :header-rows: 1

   * - Region
     - Place
   * - symbol buffer, south-west pair
     - x 0 to 596, y 0 to 319
   * - symbol buffer, north-west pair
     - x 0 to 596, y from 321 below the top to the top
   * - sample port and acquisition
     - x 0 to 637, between the two symbol-buffer pairs
   * - derotator
     - x 637 to 750, between the two channel mouths
   * - equalizer
     - x 750 to the LLR column, full height
   * - demapper
     - 150 um east of the LLR column edge, above the LLR pair
   * - LLR buffer
     - the south-east pair, y 0 to 319
   * - ring node, register bank, burst control
     - east of the demapper, y 300 to the top

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the north and south edges, on the
routing tracks. The tables give the order for each neighbour, from south to north on the west and east
edges and from west to east on the north and south edges. ``build/flow/plan/pins.csv`` holds every pin with
its layer and place.

.. list-table:: Pin order
   :header-rows: 1

   * - Edge
     - Pins in order
     - Place
   * - west
     - sample_i[0..9], sample_q[0..9], sample_gain[0..3], sample_valid, sample_burst_start
     - 4.2 um pitch, centred between the two symbol-buffer pairs
   * - east
     - llr_data[0..29], llr_mod[0..1], llr_valid, llr_ready, link_enable, link_abort
     - 8.4 um pitch from 14 um above the LLR pair (y 333 to 627, core)
   * - north, middle
     - rst_core_n, clk_core, clk_ring, rst_ring_n
     - 12 um pitch, centred on the middle of the core
   * - north, east end
     - ring_in_valid, ring_in_data[0..7], ring_out_valid, ring_out_data[0..7]
     - 12 um pitch from 170 um east of the LLR column edge
   * - south
     - scan_clk, scan_mode, scan_enable, then scan_in[n], scan_out[n] for n = 0 to 7
     - evenly spread between the two south SRAM pairs

Scan
----

Each flop is replaced by its scan equivalent (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``) at the
floorplan stage, before the power grid exists, and the chains are stitched after global placement:

- Chain 7 holds all flops on clk_ring, and no other chain crosses between the two clocks.
- The clk_core flops are cut into seven upright strips of equal count. Each chain climbs the west half of
  its strip and comes down the east half, which puts both of its ends near its scan pins on the south edge.
- No chain ends on the first stage of a synchronizer. A flop whose data comes from another clock, a port or
  a tie cell is swapped away from the end of its chain.
- scan_enable gets a buffer tree by place, with at most eight loads on a net, because case analysis holds
  it constant in both modes and the resizer leaves such nets alone.

Power grid
----------

The grid has Metal1 rails on every row, TopMetal1 straps (5 um wide, 75.6 um pitch, VDD and VSS 37.8 um
apart) and Metal5 straps over the SRAMs. The block pins of VDD and VSS are the TopMetal1 straps, and
TopMetal2 is left to the chip.

- The rails run parallel to Metal5 and reach the grid through via stacks straight up to TopMetal1.
  Outside the SRAMs, Metal5 is left to signals.
- The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 stripes. A macro grid crosses them with
  Metal5 straps (2 um wide, 18.9 um pitch) over each whole macro, and these straps join the TopMetal1 straps
  above.

Routing
-------

Signals use Metal2 to Metal5 in the global router, with Metal1 for pin access only. The global router
derates Metal2 to 0.55, Metal3 to 0.4 and Metal4 and Metal5 to 0.15 of their tracks (``flow/global_route.tcl``),
because a crowded Metal2 slows detailed routing most in this PDK, and 0.65 and 0.5 left eleven overflows at
the east end of the south symbol-buffer pair after the clock tree (run H). The tracks on Metal1 to
Metal5 are set to the standard-cell grid, 0.48 um across and 0.42 um up, in place of the platform tracks.

The detailed router keeps cuts of different nets 0.23 um apart on Via1 to Via4 (``flow/detail_route.tcl``),
10 nm over the PDK minimum, because the LVS extraction merges cuts up to 0.22 um apart into one contact.
Cuts of one net keep the PDK minimum of 0.22 um. The rule is stored in the routed database, and the
reroutes of the ECO follow it too.

Checks
------

``scripts/check_floorplan.py --odb build/place/minerva_dem.odb`` reads the placed database, the synthesized
database beside it and the flow settings, and fails on any of these:

- die or core outline not 2:1 within 1%, or starting utilization outside 51.5 to 52.5%,
- an SRAM missing, in the wrong orientation, off its core edge, not FIRM, or with its pins not facing the
  channel, or a channel outside 75 to 90 um,
- a standard cell inside a macro halo, or missing halo and mouth blockages,
- a pin on the wrong edge or outside its place in the table above, or above Metal5,
- a routing setting or track pitch other than above, or a signal wire above Metal5,
- a supply wire on a layer other than Metal1, Metal5 and TopMetal1, supply pins off TopMetal1, an SRAM
  without Metal5 straps, or an SRAM supply pin off VDD or VSS,
- a flop without a scan equivalent, a chain that does not run from scan_in[n] to scan_out[n], a flop on no chain
  or on two, a chain with both clocks, clk_ring flops outside chain 7, or a chain that ends on a first
  synchronizer stage.

With ``--outline`` it checks only the outline and the starting utilization. ``make floorplan`` runs it in
this form on the floorplan database, and ``make signoff`` runs it on the final database.
