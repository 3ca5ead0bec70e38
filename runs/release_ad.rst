Runs AC and AD: one netlist, the ECO's parasitics and the tops of the trees
============================================================================

This record covers the runs and trials after release 1.3 (run AB). Run AC was the first clean clone with one
synthesized netlist; its flow went through detailed routing and its ECO was stopped. Trials AB3 to AB6 ran
the ECO on run AB's final layout to find why its own timing read better than the sign-off's and to close
the lane adder paths. Trial AC1 ran the clock-tree stage on run AC's placement. Run AD is one
``make signoff`` from a clean clone of main with all of it.

One netlist from every clone
----------------------------

Runs W and AA had given one layout and runs Z and AB another, from clean clones of commits whose stage inputs
were alike. The synthesized netlists (``1_2_yosys.v``) of all four differ only in the numbers of 1,508
sg13g2_buf_1 cells that Yosys's ``insbuf`` puts on pass-through wires after the tie cells (``_331711_`` to
``_333218_``): the same connections, with about twenty of them on other numbers. The floorplan database
then differed in its instance order, and placement and everything after it followed one of two paths. With
one netlist and 10 threads, every database through detailed routing was the same (runs W and AA; runs Z and
AB).

``flow/netlist_order.py`` now renumbers those buffers in the order of the wire that each drives, between
synthesis and the flow's first database. It stops when the netlist is not as it expects: no tie cell, no
buffer after the tie cells, gaps in their numbers, pins other than A and X, two buffers on one wire, or a
rewrite that changes any instance or connection (``tests/test_netlist_order.py`` runs each stop on a small
netlist, and ``make ci`` runs it). The four netlists of runs W, Z, AA and AB come out of it byte for byte
alike (MD5 bf5cf5ab), and so did the netlist of run AC, synthesized from a clean clone of 933a5de. The
clock-tree stage of run AD, at 10 threads, repeated that of trial AC1, at 4 threads, to the figure (911 hold
buffers, legalized wire length 4,313,986.7 um).

Run AC
------

Run AC was started at 19:31 (UTC) by ``make route FLOW_THREADS=10`` from a clean clone of 933a5de with an
empty build folder. Legalized wire length was 4,276,518 um, the clock-tree stage added 618 hold buffers,
global routing ended with no overflow (6,458,277 um), and detailed routing ended at 20:39 with no
violation. Its ECO was stopped in the second round, because the ECO of that commit (0bdd81f and e99896e on
top) lost the extraction as trial AB5 below shows.

Its first round set the re-balance target at 2.678 ns, against 2.369 ns in run AB. The latest flop without
pads was ``u_east_port.skid_data[0][31]`` in the east always-on tree (2.678 ns on the routed extraction).
There one sg13g2_buf_16 at x = 1,435 um, ``clock_tree_on_east_4_1``, drove all six third-stage buffers of
the tree, from x = 592 to 2,183 um, on 534 fF; the far ``clock_tree_on_east_3_5`` (1,167 um away) showed a
stage delay of 0.629 ns, about 0.43 ns of it in the wire. In run AB the same top buffer drove four loads on
399 fF and the east port's branch took 0.268 ns at that stage. With the re-balance padding every tree to the
target and the sign-off's derates on top, the insertion delay would have come out well over its 2.7 ns limit
(run AB: 2.607 ns from a target of 2.369 ns).

Trial AC1: the tops of the trees
--------------------------------

``flow/clock_tree.tcl`` now splits the top stage into more groups while one of them spans over 1,200 um
(the span of the stage below), and puts a repeater (sg13g2_buf_16, at the midpoint) on each tree wire of the
top two stages, and from each root buffer, that runs over 600 um. Trial AC1 ran the clock-tree stage of
8c55fbf on run AC's placement with 4 threads. It added six repeaters; the east always-on tree now has two
top branches, the equalizer trees three each and the register bank four. On placement parasitics the
latest flop after the tree stage's padding fell from 2.983 to 2.582 ns (east always-on tree: 2.983 to
2.452 ns). The hold repair of the stage added 911 buffers in place of 618. The trial stopped after the
clock-tree stage; run AD carries the same trees through routing.

The ECO's parasitics
--------------------

Each ECO round reads the extraction of the round before and repairs against it. The ECO's own timing after a
round had read 0.1 to 0.37 ns better than the sign-off's on the routed result (run AB: +0.150 against
-0.225 ns). The trials on run AB's final layout (the result of its second round, 5a32a2b) found two causes.

- **Trial AB3** (one session, no routing). With the extraction alone, an inserted buffer and a setup repair
  at a margin of 0.15 ns read +0.038 ns, and the repair warned ``EST-0027 no estimated parasitics. Using wire
  load models``: every net that the repair changes is timed by the library's wire-load model, which gives it
  almost no wire. With a placement estimate under the extraction, the same steps read -0.070 ns and the
  repair stopped there on ``near_q[106]`` (70 cells sized up, pins swapped on 109).
- **Trial AB4** put ``estimate_parasitics -placement`` ahead of the extraction in the ECO. The round stopped
  at its first repair with ``EST-0104 inconsistent parasitics state``: the filler removal before it leaves
  the estimator in that state (one session on the same layout showed it after ``remove_fillers`` alone).
  The estimate therefore follows the clock step, and the extraction is read again over it, with the nets of
  the clock step's pads kept on the estimate (``est::estimate_parasitic_net``), since their extracted
  networks no longer match their pins.
- **Trial AB5** ran the third (useful skew) and fourth rounds of e99896e on the same layout. The useful skew
  step padded seven leaf nets of the lane adder by one sg13g2_buf_2 each, which took setup from -0.225 to
  -0.116 ns before any repair (a session that ran the step alone). The third round's repair then read +0.156 ns, its result's extraction
  -0.087 ns, and the fourth round read +0.158 ns after changing nothing. The estimate had not been computed
  when the extraction was read again, and overwrote it when the timer next asked for timing: in a session
  that asked for timing between the two, the extraction stood (-0.087 ns, trial AB5's debug session).
- **Trial AB6** ran the fourth round of 8c55fbf, which asks for timing between the estimate and the second
  read, on trial AB5's third round. It read -0.087 ns before and after its clock step, buffered 17 drivers
  over 0.4 ns of slew on setup paths under the margin, sized up 13 cells and swapped pins on 32, and read
  +0.129 ns after its repair. The sign-off on its final layout (``signoff run --only
  slack,electrical,clocks -j 4``) reads setup +0.029 ns and hold +0.058 ns at the slow and fast corners in
  both modes, and electrical and clocks pass. The slack check failed there only on the pending row of that
  time (``nothing fails under the pending row minerva_dem:slack: remove the row``). ``scripts/clock_check``
  passes 13 of 13: insertion 2.607 and 1.227 ns, skew 0.498 and 0.320 ns, gate balance 0.032 and 0.014 ns.

The ECO's own timing now reads 0.10 ns better than the sign-off's after a round (+0.129 against +0.029 ns),
within the 0.15 ns margin of the later rounds. The remaining gap is the placement estimate of the changed
nets against their routed wires; it was not measured net by net.

Useful skew
-----------

``flow/clock_skew.tcl`` runs in the third ECO round. A leaf clock net whose registers miss setup at their
data pins on the fresh extraction gets pads at its loads, the worst leaf first, for the setup it lacks up to
the round's margin. The pads never take more than the room: the setup slack of the paths that the leaf's
registers launch, above the margin; their hold slack above the flow's hold margin, counting a pad at the
fast corner at 0.6 of its slow-corner delay; and the time to the latest sink of all trees, so that the
insertion delay and the skew do not grow. Leaves with an SRAM or with a register on a port path (126
registers, reached from a data input or reaching an output) are left alone, as is the clk_ring tree. On run
AB's layout the seven leaves of the failing lane adder registers had 0.16 to 0.22 ns of hold slack and 0.41
to 1.22 ns of launch slack, and each took one sg13g2_buf_2 (0.15 ns at the slow corner by the step's table).

Run AD
------

To be written from run AD's figures.
