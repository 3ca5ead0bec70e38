Runs J and K: weak drivers on long lane nets
============================================

Run J is ``make final`` with 8 threads at commit 73b7853, whose RTL is that of 7f00432, the first run of
the current RTL through the clock trunk and into routing. Its placement missed the aim for this stage.

Cause
-----

The place stage's timing repair ended at::

        final |      21 |     360 |        0 |      0 |   152 |    +0.1% |   -0.757 |      -49.5 |      -11.5 |     24 | u_equalize.u_lane_adder.far_i\[79\]$_SDFF_PP0_/D

The worst path runs from a multiplier operand register of lane 0 to a carry-save register of the lane
adder. One stage of it took 1.27 ns, an sg13g2_o21ai_1 driving 0.103 pF of wire at 1.54 ns of slew::

     1    0.103    1.543    1.273    1.908 ^ _246931_/Y (sg13g2_o21ai_1)

The library's own limit is 2.51 ns, so neither repair_design nor the timing repair, which leaves out
buffering on this design, had a reason to touch it. The lane nets to the adder are long because the four
lanes are spread over the equalizer's half of the die.

Fix tried and withdrawn
-----------------------

A limit of 0.45 ns on every net was added to the place stage's repair hook, with repair_design ahead of the
timing repair (commit dbda770). The limit stayed in the SDC that the flow writes for the later stages,
while sign-off reads the library's limit. It was judged first on run J's placed database in a separate
session (slow corner, placement parasitics, ideal clocks, ``report_worst_slack`` and ``report_tns``),
repeating the hook's repair with each limit:

.. list-table::
   :header-rows: 1

   * - Limit
     - Nets over it
     - Buffers added
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - none (run J as placed)
     -
     -
     - -0.782
     - -12.58
     - 61%
   * - 0.6 ns
     - 1,493
     - 1,235
     - -0.392
     - -2.16
     - 61%
   * - 0.45 ns
     - 3,491
     - 3,151
     - -0.243
     - -0.78
     - 62%

Run K then carried the limit through the whole place stage (``make signoff`` with 6 threads at commit
f194be8). Its own placement came out worse, not better::

        final |      33 |     251 |        0 |      0 |   152 |    +0.0% |   -0.966 |      -48.1 |       -7.6 |     14 | u_equalize.u_lane_adder.far_i\[73\]$_SDFF_PP0_/D

No stage of its worst path exceeds 0.52 ns, but the path crosses four long wires (0.08 to 0.19 pF) on
its way from lane 0 to the adder, so the lane's multiplier logic itself was spread out. A second timing
repair on that database gained only 0.07 ns. Global routing after the tree had 1,649 overflows against
run J's 226, 1,183 of them on edges of zero capacity over the north symbol-buffer pair (SB0 and SB1),
where the repair buffers had split channel nets across the SRAMs. Run K was stopped in global routing
and the limit was taken out again.

Open
----

The multiply cycle of each lane included the wire from the lane to the product registers at the lane
adder, and the distance from lane 0 to the adder decided the worst slack from one placement to the next
(-0.76 ns in run J, -0.97 ns in run K).

A pipeline register at the lane output cannot be added at a replay interval of 4 cycles without changing
the results. The LMS update of symbol n+2 with the error of symbol n leaves 8 cycles from the first
multiply of one symbol to the first multiply of the symbol two later. Three of them are the steps of a
lane, and one each goes to the product register, the slicer input, the lanes' error copies, the LMS
product and the operand register. One more register would bring the error a cycle after the step 0 tap
of symbol n+2 must be formed. Moving the product register into the lanes without a new cycle gives the
same flat netlist, so the placer would see no change.

The schedule was kept, and logic was taken out of the western multiply cycle instead (commit f36f8bc). Lanes 0
and 1 now send their products as save and carry vectors, which the lane adder registers and unwraps, so
their multiply cycle no longer has the 25-bit carry-propagate add, and the wire takes its place. The
eastern lanes are still added up ahead of their registers. The western pairs are reduced in a tree of
their own beside that of the accumulator, so the slicer input is no deeper than before. The latency
stays at 17 cycles and the testbench still matches the model word for word.

Run L is ``make place`` with 6 threads at commit f36f8bc. The place stage's repair ended at::

        final |       1 |      50 |        0 |      0 |    22 |    +0.0% |    0.003 |        0.0 |        0.0 |      0 | u_equalize.u_lane_adder.near_q\[74\]$_DFF_P_/D

The worst path now runs from lane 2 to an eastern product register. The western paths kept room in both
cycles (slow corner, placement parasitics, after the hook's last detailed placement)::

    u_equalize.u_lane_adder.save_term_q[23]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    6.27    5.78    0.49 (MET)
    u_equalize.u_lane_adder.slicer_i[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)           6.35    5.72    0.63 (MET)

The first line is the worst path into a western pair register, the second the worst path out of one.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ns)
     - WNS after repair (ns)
     - TNS after repair (ns)
     - Failing endpoints
   * - J
     -
     - -0.757
     - -49.5
     - 24
   * - K
     -
     - -0.966
     - -48.1
     - 14
   * - L
     - -0.656
     - +0.003
     - 0.0
     - 0

The repair table reads timing before the hook's final detailed placement. Read again after it, run L has
-0.039 ns WNS and -0.22 ns TNS, on the same eastern lane 2 path. The pair registers hold 181 bits where
the western sums held 100, and as many product nets now run from the western lanes to the adder. The clock
tree and global routing have not been run on this placement, so its congestion is not known. The die
shrank with the synthesized area (2,352.00 x 1,183.14 um), and the IR feed points in the sign-off
configuration must be rebuilt at the next final run.
