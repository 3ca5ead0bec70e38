Runs AC and AD: one netlist, the ECO's parasitics and the tops of the trees
============================================================================

This record covers the runs and trials after release 1.3 (run AB). Run AC was the first clean clone with one
synthesized netlist; its flow went through detailed routing and its ECO was stopped. Trials AB3 to AB6 ran
the ECO on run AB's final layout to find why its own timing read better than the sign-off's and to close
the lane adder paths. Trial AC1 ran the clock-tree stage on run AC's placement. Run AD was started as one
``make signoff`` from a clean clone with all of it and stopped in its ECO's first round; trial AD1 took its
routed database through the fixed ECO, fill, GDS, every sign-off group but DRC and the project's scripts.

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
alike (MD5 bf5cf5ab), and so did the netlist of run AC, synthesized from a clean clone of 933a5de. Runs AC
and AD, two clean clones of different commits whose stage inputs through placement are alike, wrote
byte-identical synthesized and placed databases at 10 threads. The clock-tree stage of run AD, at 10
threads, repeated that of trial AC1, at 4 threads, to the figure (911 hold buffers, legalized wire length
4,313,986.7 um).

Run AC
------

Run AC was started at 19:31 (UTC) by ``make route FLOW_THREADS=10`` from a clean clone of 933a5de with an
empty build folder. Legalized wire length was 4,094,635 um, the clock-tree stage added 618 hold buffers,
global routing ended with no overflow (6,458,277 um), and detailed routing ended at 20:39 with no
violation. Its ECO, of e99896e, was stopped at the start of its second round, because it lost the
extraction as trial AB5 below shows. A first start of the ECO, in a checkout still at 933a5de, had been
stopped within minutes.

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
  -0.116 ns before any repair (a session that ran the step alone). The third round's repair then read +0.156
  ns, its result's extraction -0.087 ns, and the fourth round read +0.158 ns after changing nothing. The
  estimate had not been computed when the extraction was read again, and overwrote it when the timer next
  asked for timing: in a session that asked for timing between the two, the extraction stood (-0.087 ns, trial
  AB5's debug session).
- **Trial AB6** ran the fourth round of 8c55fbf, which asks for timing between the estimate and the second
  read, on trial AB5's third round. It read -0.087 ns before and after its clock step, buffered 17 drivers
  over 0.4 ns of slew on setup paths under the margin, sized up 13 cells and swapped pins on 32, and read
  +0.129 ns after its repair. The sign-off on its final layout (``signoff run --only
  slack,electrical,clocks -j 4``) reads setup +0.029 ns and hold +0.058 ns at the slow and fast corners in
  both modes, and electrical and clocks pass. The slack check failed there only on the pending row of that
  time (``nothing fails under the pending row minerva_dem:slack: remove the row``). ``scripts/clock_check``
  passes 13 of 13: insertion 2.607 and 1.227 ns, skew 0.498 and 0.320 ns, gate balance 0.032 and 0.014 ns.

The ECO's own timing now reads 0.10 ns better than the sign-off's after a small round (+0.129 against
+0.029 ns), within the 0.15 ns margin of the later rounds; after rounds that change hundreds of nets it read
0.3 to 0.4 ns better than the next extraction (trial AD1 below). The remaining gap is the placement estimate
of the changed nets against their routed wires; it was not measured net by net.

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

Run AD was started at 21:06 by ``make route FLOW_THREADS=10`` from a clean clone of 8c55fbf with an empty
build folder; at 22:06, after detailed routing, the clone was set to 6f94499 (which empties the pending
list) and ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` found every stage through
routing by its input hashes. The clock-tree stage added six repeaters and 911 hold buffers; global routing
ended with no overflow (6,510,996 um), and detailed routing with no violation.

The ECO's first round set the re-balance target at 2.412 ns (150 nets padded with 161 cells, 33 pads of the
clock-tree stage removed), against 2.678 ns on run AC's trees. Its setup repair then stopped with
``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``, eleven passes
in, and ``make signoff`` ran the sign-off and the scripts on no final database: every check that reads it
failed as unable to run, and the command's verdict was SIGNOFF FAIL. Three sessions of that round on run
AD's routed database, at 4 threads each, narrowed it to buffer removal under the placement estimate:
without buffer removal in the setup repair the round repaired through (to -0.192 ns on its own timing);
with the extraction alone, as before 0bdd81f, it repaired through with buffer removal; and with the
incremental global route started after the placement estimate it stopped again. Why the router finds no
segment was not traced further. 9a6d326 takes buffer removal out of the ECO's setup repair.

Trial AD1
---------

Trial AD1 took the first round of 9a6d326 from that session (4 threads) and ran rounds two to four, fill
and GDS in run AD's checkout at 9a6d326 with 10 threads (23:16 to 00:02), with the same commands as the
flow. It then ran every sign-off group but drc (``signoff run --only ... -j 10``) and the project's scripts
on the result. It is not a whole ``make signoff``: the ECO's first round ran at 4 threads in a session of
its own, and DRC was left out for time.

.. list-table:: ECO rounds of trial AD1 (slow corner; "own" is the ECO's timing after its repair)
   :header-rows: 1

   * - Round
     - Setup on the extraction before (ns)
     - Own setup after (ns)
     - Changes
   * - 1, re-balance
     - -4.643
     - -0.192
     - target 2.412 ns, 161 pads; 58 capture register outputs and 21 path drivers buffered; 131 cells
       sized up; 302 new instances, 2,123 nets rerouted
   * - 2, trim
     - -0.504
     - +0.150
     - trim target 2.544 ns, no pad out; 22 path drivers buffered, 69 cells sized up; 58 new instances,
       670 nets rerouted
   * - 3, useful skew
     - -0.257
     - -0.028
     - no leaf padded (the failing endpoints are SRAM data inputs); 16 cells sized up; 4 new instances,
       118 nets rerouted
   * - 4
     - -0.146
     - +0.154
     - 4 cells sized up; 1 new instance, 45 nets rerouted

The rounds read 0.3 to 0.4 ns better than the next extraction after the first two rounds, which changed
hundreds of nets, and 0.17 ns after the third. The worst path on the second round's extraction runs from
``_331693_`` through an adder into ``u_symbol_buffer.g_bank[3].u_sram.u_sram/A_DIN[23]`` and carries six
hold delay cells of the clock-tree stage (sg13g2_dlygate4sd3_1, about 0.65 ns each) and an sg13g2_buf_4 hold
buffer, 4.3 ns of its 8.1 ns (``hold43733`` to ``hold43737``, ``hold43584``, ``hold43585``). The clock-tree
stage repairs hold with a margin of 0.12 ns at both corners in one session (finding L9), and it added 911
hold buffers on run AD's trees.

Sign-off of trial AD1
---------------------

``signoff run signoff/minerva_dem.toml --only`` with every group but drc, ``-j 10``, from 00:02 to 00:16:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 178 s
   PASS  clocks       13 of 13 items passed, 286 s
   PASS  electrical   19 of 19 items passed, 175 s
   PASS  lvs          11 of 11 items passed, 647 s
   FAIL  record       7 of 8 items passed, 0 s
           fail listed: 12 figures are not in runs/signoff.csv (--record writes them): cell_area_um2,
           core_area_um2, die_area_um2, excepted_endpoints, exceptions and 7 more
   figures: ... power_mw=123.53 period_ns=6.944 setup_slack_ns=0.00383 hold_slack_ns=0.00595 ...
   SIGNOFF FAIL minerva_dem (not signed off): 29 passed; failed: record; not applicable: frozen, levels,
   faults; not run: drc

The 29 groups that pass include the gate-level bench (24 of 24), equivalence, the RTL match, structure,
crossings, placement, macros, grid, routing, antennas, power, IR, corners, parasitics, the constraints
groups, mutants and coverage. Setup passes by 0.004 ns at the slow corner, from ``_331693_`` to
``u_symbol_buffer.g_bank[3].u_sram.u_sram/A_DIN[23]``, the path of the second round's worst above. Hold
passes by 0.006 ns in the shift mode at the typical corner (0.009 ns at the fast corner), from
``u_ring_node.request`` to ``u_registers.u_request_sync.stage1``, and by 0.053 ns in the functional mode at
the fast corner. The record check fails because the committed ``runs/signoff.csv``, written by run AB's
``--record``, lacks twelve figures that the command now lists; only a whole run with ``--record`` writes
them. DRC was not run: with the kit's extra rules it took 79 minutes in run AB.

The project's scripts on trial AD1's final database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_check``
     - 12 passed, 1 failed: insertion 2.706 ns at the slow corner at
       ``u_symbol_buffer.g_bank[2].u_sram.u_sram/A_CLK`` (limit 2.7 ns); skew 0.410 ns; fast corner
       1.219 ns and 0.244 ns; gate balance 0.028 and 0.016 ns
   * - ``scripts/idle_power``
     - 1 passed: idle listen 4.551 mW, 3.8% of 120.733 mW at full load (standard cells, typical corner)
   * - ``scripts/scan_shift``
     - 8 passed, 0 failed (every chain on the final netlist)
   * - ``scripts/reset_four_state``
     - 8 passed, 0 failed
   * - ``scripts/check_floorplan.py --outline``
     - 4 passed, 0 failed
   * - ``make views``
     - 53 passed, 0 failed

The scripts ran from 00:16 to 00:32 in run AD's checkout, each as ``make signoff`` calls it, with their
output under ``build/checks/ad1``. ``runs/minerva_dem_ad1_final.png`` is trial AD1's final layout
(``make picture PICTURE_STAGE=final``).

What trial AD1 leaves open
--------------------------

- A whole ``make signoff`` from a clean clone of main, with ``--record``, which also writes the twelve
  figures that the record check misses, and DRC on the new layout.
- clk_core insertion, 2.706 ns against 2.7 ns at an SRAM clock pin of the symbol buffer. Why an SRAM
  branch, which the re-balance aims 0.10 ns early, came out latest after the ECO was not analyzed.
- Setup (+0.004 ns) and hold (+0.006 ns) pass with almost no margin. The worst setup path carries 4.3 ns of
  the clock-tree stage's hold delay cells (finding L9).
- The ECO's own timing read 0.3 to 0.4 ns better than the next extraction after its first two rounds. The
  later rounds work from fresh extractions, and the fourth round's claim of +0.154 ns came out at +0.004 ns.
