Integration notes
=================

Minerva-DEM is delivered as one hard block, ``minerva_dem``, with the views listed under Hand-off views
below. This note gives what the chip around it must provide. Sizes are in um, with the
origin at the south-west corner of the die.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,352.00 x 1,183.14 (2,782,745 um2), long west to east
   * - core
     - 10.08, 7.56 to 2,341.92, 1,175.58
   * - signal routing inside the block
     - Metal1 to Metal5
   * - supply straps of the block
     - TopMetal1, upright
   * - free for the chip above the block
     - TopMetal2

The outline is fixed since RTL freeze. At this die the frozen RTL and the six SRAMs start at 52%
utilization, as the floorplan note derives it. Chip signals may cross the block on TopMetal2 only.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V nominal, which also feeds the SRAM arrays (VDDARRAY! is
tied to VDD inside the block). Its supply pins are the TopMetal1 straps of its grid. They are 5 um wide and
run the full height of the core at a pitch of 75.6 um per net, VSS from x = 21.18 and VDD from x = 58.98.

The chip grid is expected to cross the block on TopMetal2, west to east, with one strap per net every 100 um
(VDD at y = 50, 150, and so on, VSS at y = 100, 200, and so on), joined by TopVia2 wherever a TopMetal2
strap crosses a TopMetal1 strap of the same net. The static IR-drop figure of the sign-off is computed with
the supply fed at exactly those crossings, and with no other source. ``scripts/power_sources.py`` writes
the feed points from the final database into ``build/final/minerva_dem.sources.toml``, and
``signoff/minerva_dem.sources.toml`` is the committed copy that the sign-off reads. A chip grid with
fewer straps, or straps elsewhere, must be analysed again.

Clocks and resets
-----------------

clk_core (144 MHz) and clk_ring enter on the north edge near the middle of the die, next to rst_core_n and
rst_ring_n, and scan_clk enters on the south edge. The clk_core trunk starts with an sg13g2_buf_16 under the
pin, so the chip sees one buffer input as the load. The chip's clock tree must balance against the insertion
delays below, which are late arrivals of the rising edge at the block's flops and SRAMs on the routed
layout of run Z, the release run of 1.1 (sign-off parasitics, 5% derates, the port's driving cell), one
corner per session (``make clock-trees``). The clocking note gives the trunk and each regional tree.

.. list-table:: Insertion delay from the clock pin (run Z, ns)
   :header-rows: 1

   * - Clock
     - Mode
     - Flops and SRAMs
     - Slow, earliest to latest
     - Fast, earliest to latest
   * - clk_core
     - functional
     - 7,044
     - 2.120 to 2.800
     - 0.923 to 1.328
   * - clk_ring
     - functional
     - 50
     - 2.250 to 2.272
     - 0.922 to 0.949
   * - scan_clk
     - shift
     - 7,094
     - 4.188 to 4.971
     - 1.582 to 2.047

The latest clk_core sinks of run Z (2.800 ns at the slow corner) are capture registers of the symbol
buffer that the ECO moved away from their SRAM pins (``runs/release_z.rst``); the latest sink of the other
eight regional trees is reached at 2.533 ns. The clk_ring tree is padded to the arrival of the clk_core trees, so that scan_clk, which
drives both trees in shift, reaches all flops within 0.78 ns at the slow corner. In run Z, scan_clk enters
through an sg13g2_buf_1 that the flow's input buffering placed, on 315 fF of wire to the core mux, which puts
scan_clk about 2 ns behind clk_core at the slow corner (4.188 against 2.120 ns at the earliest flop); the ECO after 60b733e sets that buffer to sg13g2_buf_8.
The shift clock period is 40 ns.

The port budgets of the interface specification count from the mean clock arrival at the block's registers,
not from the pin. The timing models carry that latency in every arc (section Timing models below).

Both resets are asserted asynchronously and released through two-flop synchronizers inside the block, one per
receiving clock. The minimum low time of each reset and what each reset does alone are given in the interface
specification (section Resets). The bound in the SDC keeps each raw
reset within one clk_core period (6.944 ns) of every synchronizer.

Test
----

scan_mode selects scan_clk for both clock trees and holds every regional clock gate open, and scan_enable
selects shift. The eight chains run from scan_in[n] to scan_out[n] on the south edge.

.. list-table:: Scan chains (placement of run R)
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock in the functional mode
   * - 0, 2 and 4
     - 1,004
     - clk_core
   * - 1, 3, 5 and 6
     - 1,005
     - clk_core
   * - 7
     - 50
     - clk_ring

The chip's test controller must hold scan_mode low in functional operation, because the block has no internal
default for it. In the functional mode the scan ports are timed at half a period of the clock of their chain,
so scan_in[7] and scan_out[7] are timed against clk_ring.

Keep-outs
---------

Chip wiring may cross the block on TopMetal2 only. TopMetal1 carries the block's supply straps, and Metal1 to
Metal5 are the block's own. Signal pins sit on Metal3 on the west and east edges and on Metal2 on the north and
south edges, and the chip must reach them from outside the outline on the same layer.

Signals
-------

Signal pins sit on Metal3 on the west and east edges and on Metal2 on the north and south edges, in the
order and at the places given in the floorplan note (section Pins). Each input is buffered at its pin and
each output is driven from a buffer at its pin. The driver and load that the sign-off assumes at each port
stand in the interface specification.

Hand-off views
--------------

``make views`` builds the views from the final database in ``build/final`` and from the parasitics that
the sign-off run extracts (``build/signoff/minerva_dem/parasitics``, max RC at the slow corner and min
RC at the fast one), writes them to ``build/views`` and reads each one back. ``make signoff`` runs it as
its last step, ``views``, so the views always belong to the layout that was judged.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``minerva_dem.gds``
     - the final GDS, copied
   * - ``minerva_dem.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: the outline, every signal pin on its
       layer, VDD and VSS on TopMetal1, and obstructions over the whole outline on Metal1 to Metal5 and
       TopMetal1
   * - ``minerva_dem_slow_1p08V_125C.lib``, ``minerva_dem_fast_1p32V_m40C.lib``
     - timing models of the functional mode from ``write_timing_model``
   * - ``minerva_dem.v``
     - the final netlist
   * - ``minerva_dem_slow_1p08V_125C.spef``, ``minerva_dem_fast_1p32V_m40C.spef``
     - the sign-off parasitics of each corner
   * - ``minerva_dem_func_CORNER.sdc``, ``minerva_dem_shift_CORNER.sdc``
     - the constraints of each mode with the port budgets resolved at that corner
   * - ``minerva_dem_pins_west.csv``, ``_east``, ``_north``, ``_south``
     - pin order for the RF front end (west), the decoder and link layer (east), the register ring and
       clock generator (north) and the test controller (south): name, direction, layer and centre in
       um, from south to north or from west to east as in the floorplan note (section Pins)
   * - ``minerva_dem_boundary_slacks.tsv``
     - the boundary slacks of the block and of its model, compared below

Each model is written in an OpenROAD session of its own, with only that corner's Liberty and SPEF loaded,
because with several corners loaded the fast model takes the slow delays. The session reads a copy of
the functional SDC without ``set_driving_cell``, since ``write_timing_model`` counts the port driver into
every arc and the chip adds its own driver again.

Constraints for the black box
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's SDCs count every port budget from the clock at a register inside the block (the one nearest
the mean arrival, as ``-reference_pin``), which is found on the routed tree. A chip that reads the block
as a black box cannot name that pin. It must not read ``constraints/`` either: without the block's tree
the budgets fall back to the bare clock with no warning, which moves every budget by the insertion delay.
The views therefore hold one SDC per mode and corner in which each budget is a plain number against the
clock at the block's clock pin. The reference register's arrival at that corner is added to each input
delay and taken from each output delay, the late arrival for ``-max`` and the early one for ``-min``,
exactly as the timer applies a reference pin. Everything else is kept as written.

.. list-table:: Functional budgets against the clock pin (run N)
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - slow_1p08V_125C (ns)
     - fast_1p32V_m40C (ns)
   * - sample inputs, input max / min
     - 3.1 / 0
     - 5.943 / 2.568
     - 4.336 / 1.115
   * - llr_ready, input max / min
     - 3.5 / 0
     - 6.343 / 2.568
     - 4.736 / 1.115
   * - link_enable, link_abort, input max / min
     - 3.8 / 0
     - 6.643 / 2.568
     - 5.036 / 1.115
   * - LLR outputs, output max / min
     - 3.5 / 0
     - 0.657 / -2.568
     - 2.264 / -1.115
   * - ring inputs, input max / min
     - 20 / 0
     - 20.983 / 0.885
     - 20.405 / 0.362
   * - ring outputs, output max / min
     - 20 / 0
     - 19.017 / -0.885
     - 19.595 / -0.362

The ring crossing's ``set_max_delay`` between clk_core and clk_ring stays in the SDC, and it matches no
path at the boundary of the black box.

Timing models
~~~~~~~~~~~~~

Each model has a setup and a hold arc from every clocked input to clk_core or clk_ring, a clock-to-output
table on every output and the minimum and maximum insertion delay on both clock pins (clk_core 2.12 to
3.01 ns slow, 0.94 to 1.32 ns fast, rising edge). There is no arc from input to output, since every port has a register
at its pin. These points follow from how ``write_timing_model`` builds the model:

- The insertion delay through the trunk, the regional gates and their padding is folded into every arc.
  The gate-enable checks, every path between registers and every SRAM path stay inside the block and are
  not in the model, so the model shows none of the block's internal misses.
- No port path reaches an SRAM, so the SRAMs appear only through the latency of the tree that they share.
- scan_mode and scan_enable are held by case analysis in the functional mode, so they and scan_clk have no
  arc. There is no model of the shift mode.
- The reset inputs get the recovery check as a setup arc to each clock that they reach, and no hold arc
  because the SDC removes hold on them.
- ``write_timing_model`` sets the SDC's derates aside while it builds the model, so every arc is nominal.
  A chip that sets the same 5% derates gets them back on the clock-to-output arcs but not on the setup and
  hold arcs. Timed through the model, a boundary input therefore reads up to 0.24 ns better at the slow
  corner than in the block's own timing, and the chip must keep that margin or time the inputs flat.

Read-back
~~~~~~~~~

``make views`` reads every view once with the tool that integration will use, and fails if one cannot
be read:

- the LEF in OpenROAD with the kit's technology LEF, checked for the outline, for each signal pin on the
  layer and with the direction of the layout, for VDD and VSS on TopMetal1 only, for obstructions over the
  whole outline on Metal1 to Metal5 and for nothing on TopMetal2;
- the GDS in KLayout, checked for a single top cell ``minerva_dem`` inside the die;
- the netlist's ports against the layout's pins;
- each model in OpenSTA, instanced as a black box in a wrapper module (``minerva_dem_wrapper``) together
  with the cell library of its corner, with each mode's SDC of that corner read with no warning, and the
  functional mode timed with propagated clocks.

The wrapper's worst slack for each port group is compared with the block's own worst slack for the same
group, taken from the same database and parasitics with the project's SDC. A group more than 0.3 ns away
fails the step. The reset group is listed but not judged, because the block bounds the resets by a
``set_max_delay`` that ignores clock latency, which a recovery arc cannot carry. In a copy of the scripts
that wrote the fast model from the slow corner's Liberty and SPEF, the check failed as it should: twelve
groups were off by 0.5 to 2.5 ns, and the LLR outputs read 1.69 ns of hold slack through the model
against 0.08 ns in the block. A truncated model stops OpenSTA, which fails the read.

.. list-table:: Boundary slacks (ns) of the routed database of run N
   :header-rows: 1

   * - Port group
     - Check
     - Block, slow
     - Model, slow
     - Block, fast
     - Model, fast
   * - sample inputs
     - setup / hold
     - 0.849 / 0.459
     - 1.087 / 0.659
     - 2.536 / 0.113
     - 2.636 / 0.194
   * - llr_ready
     - setup / hold
     - 0.230 / 0.776
     - 0.472 / 0.900
     - 2.106 / 0.254
     - 2.196 / 0.316
   * - link_enable, link_abort
     - setup / hold
     - 0.832 / 0.624
     - 1.012 / 0.793
     - 2.096 / 0.214
     - 2.178 / 0.285
   * - ring inputs
     - setup / hold
     - 19.010 / 0.424
     - 19.103 / 0.521
     - 20.507 / 0.123
     - 20.562 / 0.142
   * - scan inputs
     - setup / hold
     - 0.702 / 0.502
     - 0.892 / 0.696
     - 2.274 / 0.154
     - 2.360 / 0.234
   * - LLR outputs
     - setup / hold
     - 1.847 / 0.272
     - 1.882 / 0.245
     - 2.786 / 0.081
     - 2.795 / 0.076
   * - ring outputs
     - setup / hold
     - 19.857 / 0.425
     - 19.926 / 0.367
     - 20.922 / 0.144
     - 20.927 / 0.145
   * - scan outputs
     - setup / hold
     - 1.711 / 0.509
     - 1.746 / 0.482
     - 2.664 / 0.163
     - 2.674 / 0.158
   * - resets (recovery)
     - setup
     - 6.284
     - 7.071
     - 6.699
     - 7.043

Run N is an earlier routed run of the frozen RTL, at commit 05eb1c8, and not the closing run. Its final
database and the parasitics of its sign-off run were copied into the build, and ``make views`` ran on them
at commit a1d2a10. Outputs agree within 0.07 ns. Inputs read 0.09 to 0.24 ns better through the model
at the slow corner and 0.02 to 0.10 ns at the fast one, which is the derate that the model leaves out.

Views in the repository
~~~~~~~~~~~~~~~~~~~~~~~

The LEF and the Liberty models are not committed, and neither are the netlist, GDS, SPEF and logs. The
models depend on the parasitics that the sign-off run extracts, so they can only be built after it, and a
``[[rebuilt]]`` entry would compare the committed views with those of the run before. A committed LEF
without its GDS would serve no one. The views are handed over from ``build/views`` of the sign-off run
whose database is released.

Open items
----------

The block is not signed off. In the release run Z (60b733e) setup misses by 0.174 ns at the slow corner
(31 endpoints); five SRAM outputs of the symbol buffer drive up to 343 fF against 64 fF and three of their
capture registers see 274 ps of clock slew, because the ECO moved those registers away from the pins; and
the scan_clk input buffer drives 315 fF against 300 fF. Hold is met in both modes. ``make views`` built and read back every view on the final database of run Z (53 checks passed; the 32 compared boundary slacks of the black box lay within -0.027 to +0.228 ns of the block's). The insertion
delays above come from run Z; the table of boundary slacks in section Read-back comes from run N; run Z's views step compared them again
and passed, but its figures were not copied into the table. The README and ``signoff/pending`` list the misses with their causes.
