Run AB: release 1.3
===================

Run AB is the release run of 5a32a2b. It was started at 14:40 (UTC) from a clean clone of 5a32a2b with an
empty build folder, by ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, which ran
the flow, the sign-off and the project's scripts in one call. ``signoff run --release`` ran beside the
project's scripts on the same build once the sign-off had written ``runs/signoff.csv``. Every figure below
comes from that call. The trials at the end ran the ECO of 5a32a2b and of 6e4640a on the routed databases of
runs AA and AB, each in a checkout of its own.

The synthesized netlist of run AB is that of run Z, not that of runs W and AA: its legalized wire length is
4,109,106 um and the clock-tree stage added 886 hold buffers. Clean clones have now given each of the two
netlists twice (runs W and AA, runs Z and AB).

Changes since run AA
--------------------

- The ECO's second round trims the re-balance on a fresh extraction of the first round's layout
  (``flow/clock_trim.tcl``). A re-balance pad comes out where its branch arrives more than 0.075 ns after
  the target and every leaf of the branch, without the pad's measured delay, stays within 0.075 ns of it.
- The second round repairs setup to a margin of 0.15 ns. The ECO's own timing had read 0.09 to 0.20 ns
  better than the sign-off's on the final layout of runs AA and Y and trial Z4.
- Each ECO round reports its timing right after the repair.

Flow
----

.. list-table:: Stages of run AB
   :header-rows: 1

   * - Stage
     - Result
   * - clock trees
     - 886 hold buffers at a margin of 0.12 ns, as in run Z
   * - global route
     - overflow 0, 6,500,635 um
   * - detailed route
     - 0 violations, 14:55 to 15:45
   * - ECO, first round
     - from setup -2.054 ns and hold -0.218 ns on the scaled extraction; re-balance target 2.369 ns with 188
       pads on 182 nets, 31 pads of the tree stage removed; 64 capture register outputs buffered; design
       repair resized 130 cells and added 48 buffers; 45 weak drivers and 15 drivers on failing paths
       buffered; setup repair on 177 endpoints (140 cells sized up, pins swapped on 59); 18 hold buffers;
       setup -1.210 ns and hold +0.051 ns after the repair; one scan-input delay cell; 29 resized capture
       registers set back; 348 new instances, 2,272 nets rerouted; 55 diodes, then clean
   * - ECO, second round
     - from setup -0.848 ns and hold -0.034 ns; the trim took 96 re-balance pads out against a target of
       2.289 ns; 11 capture register outputs buffered; design repair resized 8 cells and added 5 buffers;
       3 weak drivers and 2 drivers on failing paths buffered; setup repair on 202 endpoints (133 cells
       sized up, pins swapped on 103); 4 hold buffers; setup +0.150 ns and hold +0.059 ns after the repair;
       3 capture registers set back; 71 instances fewer, 962 nets rerouted; 15 diodes, then clean
   * - final
     - fill, GDS and the final report at 16:35

Sign-off
--------

The sign-off ran from 16:35 to 17:55, 79 minutes of it in DRC with the kit's extra rules, and wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN minerva_dem (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record
   OPEN  slack        35 of 36 items passed, 263 s
           fail setup/func/slow_1p08V_125C: -0.22461 ns (at least 0), u_equalize.g_lane[3].u_lane.quadrature_weight_q[7]$_DFFE_PN0P_/Q
           to u_equalize.u_lane_adder.near_q[106]$_DFF_P_/D; 7 of 14492 endpoints miss, by 0.6035 ns in all
   PASS  electrical   19 of 19 items passed, 260 s
   PASS  clocks       13 of 13 items passed, 443 s
   PASS  drc          3 of 3 items passed, 4763 s

Hold passes in both modes at every corner, worst +0.059 ns (fast corner). The worst SRAM pin is
``u_symbol_buffer.g_bank[1].u_sram.u_sram/A_ADDR[6]`` at 0.166 ns of slew (limit 0.595 ns), and
``u_symbol_buffer.g_bank[0].u_sram.u_sram/A_DOUT[13]`` drives 9.2 fF (limit 64 fF). The slowest clock pin
slews 37.3 ps at the typical corner. Port skew is 0.201 ns on clk_core (limit 0.5 ns) and 0.282 ns on
scan_clk (limit 1.2 ns). IR drop is 0.066% (VDD) and 0.071% (VSS), power 122.8 mW on the workload at the
typical corner, DRC 0 with 862 rules, LVS clean and no antenna violation.

The project's scripts followed until 18:13. ``make signoff`` exited 2, on the command's verdict alone. Its
summary (``build/checks/signoff/summary.log``) and the command's lines are in ``runs/release_ab_signoff.txt``:

.. code-block:: text

   PASS scan_shift (8 passed, 0 failed)
   PASS reset_four_state (8 passed, 0 failed)
   PASS clock_check (13 passed, 0 failed)
   PASS idle_power (1 passed, 0 failed)
   PASS outline (4 passed, 0 failed)
   PASS views (53 passed, 0 failed)
   PASS clock_insertion/slow_1p08V_125C: 2.607 ns at u_symbol_buffer.bank_data[0][18]$_DFF_P_/CLK, limit 2.7 ns (7032 flops, 6 SRAMs)
   PASS clock_skew/slow_1p08V_125C: 0.497 ns;  PASS gate_balance/slow_1p08V_125C: 0.032 ns
   PASS clock_insertion/fast_1p32V_m40C: 1.227 ns;  PASS clock_skew/fast_1p32V_m40C: 0.319 ns;  PASS gate_balance/fast_1p32V_m40C: 0.014 ns

Idle-listen power is 4.128 mW, 3.4% of 120.043 mW at full load (standard cells, typical corner). The views
step built and read back every hand-off view, and the 32 boundary slacks that it compares lie within -0.047
to +0.229 ns of the block's own timing.

The release bars, ``signoff run signoff/minerva_dem.toml --release -j 6 --out build/signoff/release``, ran on
the same build from 17:55 to 18:19:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 320 s
           fail setup/func/slow_1p08V_125C: -0.22461 ns (at least 0), u_equalize.g_lane[3].u_lane.quadrature_weight_q[7]$_DFFE_PN0P_/Q
           to u_equalize.u_lane_adder.near_q[106]$_DFF_P_/D; 7 of 14492 endpoints miss, by 0.6035 ns in all
   PASS  drc          3 of 3 items passed, 1150 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL minerva_dem (not signed off): 30 passed; failed: slack; not applicable: frozen, levels, faults

Under the release bars the pending list counts for nothing, so setup fails there. The record check compared
with ``runs/signoff.csv`` as run AB's sign-off had just written it, so it passes by construction in this run
and holds later runs to run AB.

Causes
------

- **Setup, open.** All seven failing endpoints are inputs of the lane adder, from lanes 2 and 3
  (``near_q[106]``, ``near_q[110]``, ``near_i[107]``, ``near_i[79]``, ``near_q[104]`` among them), the class
  of runs Y and Z. The worst path ends in an sg13g2_xnor2_1 that drives an sg13g2_buf_8, which carries the
  sum 140 fF of wire to the lane adder. The second round's own timing read +0.150 ns after its repair, and
  the sign-off reads -0.225 ns. That round took 96 re-balance pads out and swapped pins on 103 cells. The
  likely cause of the gap is that the nets it changed are timed without wires until they are routed again.
  Trial AB2 narrowed the gap but did not settle the cause.
- **Clock insertion, closed.** ``scripts/clock_check`` reads 2.607 ns against 2.7 ns. The trim took out 96
  pads whose branches arrived late, and the skew is 0.497 ns. The widest trees still spread by 0.39 ns
  within themselves, against the 0.15 ns of the split.

Trials
------

Each trial ran in a checkout of its own with 5 threads, on copies of a routed database, followed by
``signoff run --only slack,electrical,clocks -j 5`` and ``scripts/clock_check``. Their checkouts held the
pending rows of 5a32a2b, whose setup row carries run AA's figures.

.. list-table:: ECO trials on the routed databases of runs AA and AB (slow corner, sign-off's parasitics)
   :header-rows: 1

   * - Trial
     - ECO
     - ECO's own setup after repair (ns)
     - Setup (ns)
     - Hold (ns)
     - clk_core insertion, skew (ns)
   * - run AA
     - 0d52f9e, two rounds
     - +0.004
     - -0.086 (28 endpoints)
     - +0.055
     - 2.753 (fail), 0.562
   * - AA1
     - 5a32a2b on run AA's routed database, two rounds
     - +0.150
     - -0.024 (3 endpoints, TNS -0.045)
     - +0.055
     - 2.525, 0.326
   * - AA2
     - a third round of 6e4640a on AA1's result
     - +0.150
     - +0.044
     - +0.055
     - 2.525, 0.326
   * - run AB
     - 5a32a2b, two rounds
     - +0.150
     - -0.225 (7 endpoints, TNS -0.604)
     - +0.059
     - 2.607, 0.497
   * - AB1
     - a third round of 6e4640a on run AB's result
     - +0.105
     - -0.147 (3 endpoints, TNS -0.269)
     - +0.059
     - 2.607, 0.497
   * - AB2
     - as AB1, with setup repair by sizing alone
     - -0.036
     - -0.150 (3 endpoints, TNS -0.223)
     - +0.059
     - 2.607, 0.497

- **AA1** (14:41 to 15:59) repeated run AA's first round exactly (setup -1.965 ns before the repair, 132
  re-balance pads) and started the second round from the same -0.764 ns. The trim took 6 pads out, among
  them ``clock_pad_rebalance_8`` (0.333 ns measured), whose branch dropped from 2.721 to 2.388 ns. The latest
  flop now arrives at 2.525 ns, and the skew fell from 0.562 to 0.326 ns. Setup still misses on lane 0's
  quadrature force registers behind ``fine_select_i[7]``. Its capture branch lost a trimmed pad while the
  launch branch kept its own.
- **AA2** (16:05 to 16:43) ran a third round without clock changes on AA1's layout. Its extraction read
  setup at -0.024 ns and TNS -0.045 ns, exactly as the sign-off did. Setup passes at +0.044 ns and hold at
  +0.055 ns. The slack check fails there only on the stale pending row (``nothing fails under the pending row
  minerva_dem:slack: remove the row``), and electrical and clocks pass.
- **AB1** (16:51 to 17:18) ran the same third round on run AB's layout. It started from -0.225 ns, reached
  only +0.105 ns against its margin (85 cells sized up, pins swapped on 125), and the sign-off reads
  -0.147 ns on ``near_q[106]``.
- A fourth round on AB1's layout was started at 17:18 and stopped a minute later, during its extraction, in
  favour of AB2.
- **AB2** (17:19 to 17:54) repeated AB1 with the setup repair limited to sizing, to see whether the pin
  swaps cause the gap between the ECO's own timing and the sign-off's. The gap shrank from 0.25 to 0.11 ns,
  but the result at sign-off stayed at -0.150 ns. The flow keeps the full move set.

The third round of 6e4640a is therefore on main. On run AA's layout it closes setup. On run AB's it gains
0.08 ns and leaves the lane adder inputs 0.15 ns short, which no trial of the ECO has closed.
