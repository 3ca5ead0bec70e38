Clocking
========

clk_core enters at the middle of the north edge, passes an input buffer and drops to the centre of the core,
where the scan mux ``u_core_mux`` selects it in the functional mode. From the mux a root buffer drives an H
trunk along the centre line of the core, with one arm buffer at a quarter of the core width on each side. Each
arm buffer drives the regional gates of two taps, at W/8 and 3W/8 in the west and 5W/8 and 7W/8 in the east.
Each gate drives one root buffer beside it. Below that root buffer the regional tree is built by a flow script,
with four buffer stages to each flop. The trees are padded at their roots to the latest one at the clock-tree
stage, and padded again branch by branch on the routed layout before the timing ECO. clk_ring has a separate
mux and a tree from the stock tree builder, which is padded to the same arrival as the regional trees for the
shift mode.

The clock-tree stage (``make cts``) builds the trunk and the trees from the placed database in three steps:

- ``flow/clock_trunk.tcl`` runs before the tree builder (``PRE_CTS_TCL``). It places the trunk and the gates,
  holds them FIRM and marks the trunk nets dont_touch for the timing repair of this stage. It then sources
  ``flow/clock_tree.tcl``, which builds the nine regional trees and gives the long clock nets a wide-wire rule.
- The tree builder gets only ``clk_ring_root`` in ``-clk_nets`` (``flow/cts.mk``) and leaves the trunk and
  the regional trees alone.
- ``flow/clock_balance.tcl`` runs after it, from ``flow/post_cts.tcl``. It pads the trees at their roots on
  placement parasitics. ``flow/post_cts.tcl`` then reads the constraints again with the trees built and
  repairs setup and hold at both corners.

The ECO stage begins with ``flow/clock_rebalance.tcl``, which pads the trees again on the extracted parasitics
of the routed layout. Its second round trims those pads with ``flow/clock_trim.tcl``, and its third pads
single leaf nets for setup with ``flow/clock_skew.tcl``. ``flow/clock_cells.tcl`` holds the net queries, the
buffer insertion and the tree walks that these scripts share, and ``flow/clock_pads.tcl`` the root search and
pad removal of the ECO steps. Cells are found by query (the gates by master and by their ``u_gate_NAME`` instance
path, the mux through the clk_core port), and the trunk script stops with an error if the gates, the mux or
the ``-clk_nets`` list differ from the tap table below.

Trunk
-----

W is the core width, 2,331.84 um, and the centre line lies at y = 591.57 um. Places are cell centres in die
coordinates as legalised in the clock-tree stage of run R.

.. list-table:: Trunk cells (run R)
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Drives
   * - ``clock_trunk_input``
     - sg13g2_buf_16
     - 1,170.0, 1,173.7 (top row, under the clk_core pin)
     - the drop to the root mux
   * - ``u_clock_control.u_core_mux.u_mux``
     - sg13g2_mux2_1 (kit cell of the wrapper)
     - 1,166.9, 595.4
     - the root buffer
   * - ``clock_trunk_root``
     - sg13g2_buf_16
     - 1,176.2, 591.6 (W/2)
     - both arms
   * - ``clock_trunk_arm_west``
     - sg13g2_buf_16
     - 593.0, 599.1 (W/4)
     - the gates of taps W/8 and 3W/8
   * - ``clock_trunk_arm_east``
     - sg13g2_buf_16
     - 1,759.0, 595.4 (3W/4)
     - the gates of taps 5W/8 and 7W/8
   * - ``clock_root_NAME``, one per gate
     - sg13g2_buf_16
     - 11 to 24 um east of its gate
     - the regional tree

An arm buffer drives its taps directly, since a buffer at each tap would add a stage of 0.13 ns at the slow
corner for a few picoseconds of load difference between the taps. All gates drive one root buffer of the
same master to give the gate outputs the same load.

.. list-table:: Trunk wires (Manhattan length between cell centres, run R)
   :header-rows: 1

   * - Net
     - From
     - To
     - Length (um)
   * - ``clk_core_drop``
     - input buffer
     - root mux
     - 581
   * - ``u_clock_control.clk_core_root``
     - root mux
     - root buffer
     - 13
   * - ``clk_core_arms``
     - root buffer
     - both arm buffers
     - 586, 591
   * - ``clk_core_west``
     - west arm buffer
     - four gates
     - 295 to 305
   * - ``clk_core_east``
     - east arm buffer
     - five gates
     - 287 to 303
   * - ``clk_NAME_gate``
     - gate
     - its root buffer
     - 14 to 28

Taps and gates
--------------

.. list-table:: Gates by tap
   :header-rows: 1

   * - Tap
     - x (um)
     - Gates
     - Sinks (flops, SRAMs)
   * - W/8
     - 301.6
     - ``u_gate_acquire``, ``u_gate_on_west``, ``u_gate_symbol_buffer``
     - 815, 69, 236 and 4 SRAMs
   * - 3W/8
     - 884.5
     - ``u_gate_eq_west`` (derotator and equalizer west)
     - 2,248
   * - 5W/8
     - 1,467.5
     - ``u_gate_eq_east``
     - 2,526
   * - 7W/8
     - 2,050.4
     - ``u_gate_registers``, ``u_gate_demap``, ``u_gate_llr_buffer``, ``u_gate_on_east``
     - 730, 128, 98 and 2 SRAMs, 182

The gates of a tap are placed in a column on the tap, one row apart. The tie cell that holds an always-on gate
open moves with it. Each gate takes its enable from a dedicated register in the burst control or the register
bank, with no logic between them. The synthesis stage stops if this does not hold
(``scripts/gate_enable_check.tcl``). Because scan_enable is held by case analysis in both modes, the resizer
does not buffer it. Each tap therefore has a separate sg13g2_buf_4 (``scan_enable_tap_N``) that drives the SCE
pins of its gates and is fed from the scan-enable leaf net of the nearest flop.

The placement does not follow the regions of the floorplan note (section Regions). The register bank lies
in bands inside the equalizer area and the demapper south of the middle, and the flops of the two equalizer
gates are mixed across most of the core width. The regional trees therefore span from 600 um (the LLR buffer)
to the whole core (the east always-on tree, with the burst control near x = 650 um and the east port at the
east edge). The units are not fenced, because the flops follow the datapath wiring, and the trees are built
for the placement as it is.

Regional trees
--------------

``flow/clock_tree.tcl`` builds each tree from the leaves up. The flops of a gate are halved across the longer
side of their bounding box until each group holds eight at most (the fanout limit of the kit) and spans at
most 100 um in half perimeter. Each group gets an sg13g2_buf_8 at its middle. The leaf buffers are grouped in
the same way within 400 um and then within 1,200 um, with each group behind an sg13g2_buf_16. The top stage
takes as few groups as the fanout allows, and more while one of them spans over 1,200 um. A buffer of the top
two stages, and a root buffer, drives each load that sits over 600 um away through a repeater (an
sg13g2_buf_16 at the midpoint). Each flop is therefore four buffer stages below its root buffer, or five
behind a repeater. The SRAMs of the symbol and LLR buffers have a separate branch of two stages, with a leaf
buffer for the SRAMs within 200 um and one buffer above it.

The span bound on the top stage and the repeaters came after run AC. There a single top buffer of the east
always-on tree, at x = 1,435 um, drove its six third-stage buffers from x = 592 to 2,183 um. The farthest of
them arrived 0.43 ns after it on the routed layout, and the east port's registers set the re-balance target
at 2.678 ns, against 2.369 ns in run AB. On run AC's placement the clock-tree stage then reached the flops at
up to 2.582 ns on placement parasitics, against 2.983 ns before (on_east: 2.452 against 2.983 ns), with six
repeaters and 911 hold buffers in place of 618 (trial AC1).

The stock tree builder made binary trees with a buffer every 200 um, 13 stages deep for the equalizer, and
reached the flops at 2.29 to 3.22 ns on the routed layout of run N. The trials that led to the spans above are
in the record Run T: regional trees of our own, section Trials.

The nets from the root mux down to the third stage of each tree span hundreds of microns. The clock-tree stage
gives these nets twice the width and spacing (0.4 um wires 0.42 um apart on Metal2 to Metal5), and detailed
routing follows the rule. A count on the routed database of run AA finds 83 nets with the rule. The ECO routes
them again at the default width, because in run R its incremental routes left open 27 of the 84 nets that
carried the rule (Runs Q, R and S: the regional trees of our own through sign-off, section Wide clock nets).
The rule now serves only the first detailed route, and it gained 0.03 ns on the routed re-balance target.

Padding
-------

At the clock-tree stage, ``flow/clock_balance.tcl`` works on placement parasitics. Each load of a tree's
root net is a branch: each flop branch is padded at its input until its latest flop arrives with the latest
flop of the slowest tree, and each SRAM branch until it leads the mean flop arrival of its tree by about 0.10
ns, which gives A_CLK to A_DOUT more time. The clk_ring tree is padded to the same target as the regional
trees. The pads are sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_2. This padding serves the
timing repair of the clock-tree stage only, but that repair's hold buffers stay in the layout.

Until dc26225 the script kept one load of each kind per tree: its branch lists were built with Tcl's
``dict lappend``, which takes no nested keys, so only the last flop load and the last SRAM load of each root
net were padded. That did little harm while each tree had one SRAM buffer at its top. Once the tree tops split
over 1,200 um (8c55fbf), the symbol buffer's four SRAMs hung on four root loads, and run AD's clock-tree stage
gave one of them, ``u_symbol_buffer.g_bank[3]``, eleven pads for the mean of all four: it arrived at 3.80 ns,
2.1 ns after the other three. The hold repair of that stage then put up to 4.3 ns of delay cells on the paths
into that SRAM's data inputs, which carried trial AD1's worst setup path (+0.004 ns). On run AD's placement the
stage with the fix reaches every flop and SRAM from 2.249 to 2.574 ns (was 1.706 to 2.582 ns) and inserts 641
hold buffers (was 911).

Placement parasitics overrate the long clock nets. In run Q the latest flop of each tree read up to 0.5 ns
later at the clock-tree stage than on the routed layout, and the difference varied from tree to tree. Pads
chosen at that stage did not balance the routed trees. The ECO therefore starts with
``flow/clock_rebalance.tcl``, which reads the extracted parasitics of the routed layout at the slow corner,
takes the pads of the clock-tree stage out, and pads the trees anew from the top down. Each net is padded at
the input of its driver by the delay that its latest sink still lacks after the pads above it, so that one pad
serves a whole branch. The target is the latest flop of all regional trees without pads. The SRAM branches aim
0.10 ns ahead of it, and clk_ring takes the same target for the shift mode. The new pads are legalised with
all other cells locked, and the ECO routes them with the rest of its changes.

The re-balance counts each pad at a fixed delay, but a pad at the far end of a long tree net sees the slow
edge there. In run AA ``clock_pad_rebalance_8``, an sg13g2_buf_2 300 um from its driver on a 474 fF net, saw
0.59 ns of input slew and took 0.33 ns instead of 0.15 ns. The second ECO round therefore trims the
re-balance on a fresh extraction of the first round's layout (``flow/clock_trim.tcl``). Its target is the
latest flop below no re-balance pad. A pad comes out where its branch arrives more than 0.075 ns after the
target and every leaf net of the branch, without the pad's measured delay, still arrives within 0.075 ns of
it. The window is half of the 0.15 ns split within a tree. Where taking a pad out would leave the branch
early, the pad takes the next faster master (sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1,
sg13g2_buf_2), one step at a time and timed on the extraction each time, while the branch is still late and no
leaf net of it falls below the window. On trial AD1's first-round extraction this brought the two late SRAMs
of the symbol buffer from 2.673 to 2.573 ns (target 2.544 ns), where no pad could come out.

The third ECO round pads single leaf nets for setup (useful skew, ``flow/clock_skew.tcl``). On run AB's
final layout the worst setup endpoints were lane adder registers whose leaf nets arrived about 0.1 ns before
the lanes that launch into them. A leaf net whose registers miss setup at their data pins gets pads at its
loads for the setup that it lacks up to the round's margin, but never for more than its room. The room is
the least of three: the setup slack of the paths that its registers launch, above the margin; their hold
slack above the flow's hold margin, with a pad taken at 0.6 of its slow-corner delay at the fast corner;
and the time to the latest sink of all trees. The pads therefore raise neither the insertion delay nor the
skew. Leaves with an SRAM, and the clk_ring tree, are left alone. The worst leaf goes first, and the slacks
are read again after each one.

Arrivals
--------

The insertion delay at the slow corner is budgeted for this die at 2.70 ns in all, made up of these parts:

- 0.50 ns from the clk_core pin to the root mux output (input buffer and the 581 um drop)
- 0.40 ns over the root buffer and the 590 um arms to the gates
- 0.25 ns in a gate
- 1.40 ns from the gate output through the root buffer, four tree stages and the pads to the latest flop
- 0.15 ns of reserve

The skew limit of 0.6 ns over all flop and SRAM clock pins is split as in finding R9 of the design review:
0.10 ns between gate outputs, 0.20 ns between trees, 0.15 ns within a tree and up to 0.15 ns of SRAM lead.

The figures below are late arrivals of the rising edge on the routed layout of run AG, whose ``make
signoff`` passed at ced4416 from an empty build folder. They are timed with the extracted parasitics of the
sign-off, the 5% derates of the SDC and the driving cell of the port, one corner per session (``make
clock-trees``), with the standard-cell Liberty of the flow's platform, which the flow and the sign-off read.
``scripts/clock_check`` reads the kit's own Liberty, a later revision whose flops load the tree more and
switch later, and so reads the latest flop 0.04 ns later at the slow corner (2.590 ns against 2.550 ns). The
three tables below are written by ``scripts/doc_tables.py`` (``make doc-tables RUN=AG``) from the reports of
``make clock-trees`` and the results that ``scripts/clock_check`` keeps in its build folder.

.. generated by scripts/doc_tables.py from run AG: begin arrivals

.. list-table:: Arrivals against the budget, run AG (ns)
   :header-rows: 1

   * - Point
     - Budget, slow
     - Slow
     - Fast
   * - clk_core at the input buffer
     -
     - 0.025
     - 0.012
   * - root mux output
     - 0.50
     - 0.424
     - 0.184
   * - root buffer output
     -
     - 0.642
     - 0.263
   * - arm buffer outputs
     -
     - 0.859, 0.878
     - 0.360, 0.375
   * - gate outputs (all nine)
     - 1.15
     - 1.102 to 1.146
     - 0.466 to 0.495
   * - flops and SRAMs, latest
     - 2.70 (2.55 and a reserve of 0.15)
     - 2.550
     - 1.129

.. generated by scripts/doc_tables.py: end arrivals

.. generated by scripts/doc_tables.py from run AG: begin trees

.. list-table:: Regional trees in run AG, late arrival at the flops and SRAMs (ns)
   :header-rows: 1

   * - Tree
     - Sinks
     - Slow, range
     - Slow, spread
     - Fast, range
     - Slowest clock slew, slow
   * - acquire
     - 815
     - 2.178 to 2.449
     - 0.271
     - 0.911 to 1.073
     - 0.060
   * - on_west
     - 69
     - 2.232 to 2.304
     - 0.072
     - 0.946 to 0.976
     - 0.054
   * - symbol_buffer
     - 240
     - 2.219 to 2.550
     - 0.331
     - 0.939 to 1.129
     - 0.054
   * - eq_west
     - 2,248
     - 2.208 to 2.445
     - 0.237
     - 0.927 to 1.051
     - 0.060
   * - eq_east
     - 2,526
     - 2.234 to 2.438
     - 0.204
     - 0.936 to 1.035
     - 0.051
   * - registers
     - 730
     - 2.306 to 2.429
     - 0.123
     - 0.967 to 1.049
     - 0.054
   * - demap
     - 128
     - 2.294 to 2.352
     - 0.058
     - 0.992 to 1.018
     - 0.057
   * - llr_buffer
     - 100
     - 2.241 to 2.379
     - 0.138
     - 0.977 to 1.033
     - 0.133
   * - on_east
     - 182
     - 2.172 to 2.474
     - 0.302
     - 0.935 to 1.069
     - 0.051

.. generated by scripts/doc_tables.py: end trees

.. generated by scripts/doc_tables.py from run AG: begin limits

.. list-table:: Run AG against the skew split and the limits
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - insertion delay, latest flop or SRAM (``scripts/clock_check``)
     - 2.7 ns
     - 2.590 ns
     - 1.155 ns
   * - skew over every flop and SRAM, late arrivals (``scripts/clock_check``)
     - 0.6 ns
     - 0.388 ns
     - 0.226 ns
   * - spread of the gate outputs (``scripts/clock_check``)
     - 0.10 ns
     - 0.045 ns
     - 0.030 ns
   * - spread within a tree, widest (symbol_buffer)
     - 0.15 ns
     - 0.331 ns
     - 0.190 ns
   * - slowest clock slew at a flop or SRAM
     - 0.15 ns (typical)
     - 0.133 ns
     - 0.058 ns

.. generated by scripts/doc_tables.py: end limits

In run AG the re-balance aimed all trees at 2.353 ns on the routed parasitics before the ECO, with 230 pads
on 220 nets. The trim of the second round, against a target of 2.313 ns on the first round's extraction, took
43 of them out and gave 13 a faster master. Five trees still spread by more than the 0.15 ns of the split at
the slow corner, the symbol buffer by 0.331 ns, the east always-on tree by 0.302 ns and the acquisition tree
by 0.271 ns, because the early branches stay early.
The total skew (0.388 ns) and the insertion delay (2.590 ns) meet their limits, with 0.11 ns of the 0.15 ns
reserve left. In run AF the insertion delay took all of the reserve (2.698 ns), and in run AB, the release
run of 1.3, the trees spread by up to 0.39 ns, with a total skew of 0.497 ns and an insertion delay of
2.607 ns. In run AA, before the trim, the acquisition tree
spread by 0.556 ns, and its latest leaf missed the insertion limit at 2.753 ns behind
``clock_pad_rebalance_8``. On run AA's routed database the ECO with the trim reached 2.525 ns and 0.326 ns of
skew (trial AA1 in the record Run AB: release 1.3, section Trials).

Shift mode
----------

In shift, scan_clk drives both root muxes. The clk_ring tree is padded to the target of the regional trees.
The ring flops therefore clock with the core flops instead of about 2 ns ahead of them, as they did in run M.
Hold in the shift mode and the port skew on scan_clk then pass at all corners in runs Q, R, S, W, Z, AA,
AB, AE, AF and AG (0.130 ns of port skew against 1.2 ns in run AG; run AB: 0.282 ns). In run AB
scan_clk reached its 7,088 flops and SRAMs from 2.770 to 3.297 ns at the slow corner, about 0.7 ns after
clk_core. The ECO sets the scan_clk input buffer to
sg13g2_buf_8. In run Z it had stayed an sg13g2_buf_1 on the wire to the core mux (315 fF), and scan_clk
arrived about 2 ns after clk_core.

Timing after the tree
---------------------

``flow/post_cts.tcl`` repairs setup without rebuffering, as the place stage does, and then repairs hold with
a margin of 0.12 ns. With both corners loaded, the port budgets in the SDC take one reference register. A
session with only the fast corner loaded takes another register, which is about 0.06 ns earlier at that
corner, and the margin covers the difference. The ECO repairs hold again at the flow margin of 0.05 ns on the
re-balanced trees.

Not done
--------

- The re-balance counts its pads at fixed delays, and the trim only takes pads out or makes them faster. A
  branch that arrives early stays early.
- The trim's fastest master is sg13g2_buf_2, and a pad is taken out only within the 0.075 ns window, while
  a faster master may go to 0.30 ns below the target. A late branch behind such pads has no step left (run
  AF's latest flop, 2 ps inside the limit, sat behind two of them; run AG's is 0.11 ns inside).
- ``scripts/clock_check`` and ``scripts/idle_power`` read the kit's standard-cell Liberty (revision 0.1.4), the
  flow and the sign-off the copy in the flow's platform (revision 0.1.3). The two differ in the tables of
  eleven cells, the flops among them, and the clock check reads about 0.04 ns later than the sign-off's own
  timing. The flow was not moved to one revision.
- The placement does not follow the regions, and the register bank, the demapper and the east always-on tree
  span much of the core. The gates were not cloned per region.
- The reference register of the port budgets still depends on the corners loaded, so the clock-tree stage
  keeps its hold margin of 0.12 ns.
- The scan_clk input buffer that placement puts at (784, 851) um, 640 um from the core mux and 1,470 um from
  the ring mux, is not moved closer. The ECO only sets it to sg13g2_buf_8. The shift mode meets its checks at a
  scan_clk period of 40 ns.
