Run AA: release 1.2
===================

Run AA is the release run of 3f249ce. It was started at 09:20 (UTC) from a clean clone of 150af4f with an
empty build folder, by ``make route FLOW_THREADS=10``, so that the flow through detailed routing could run
while the ECO was changed. Routing ended at 10:26. The checkout was then moved to 0d52f9e, which changes
only the ECO, and ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` found every stage
through detailed routing up to date by its input hashes, ran both ECO rounds, fill, GDS and the final
report (11:14), and started the sign-off.

That first sign-off call failed electrical and clocks on their pending rows alone:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 304 s
           fail pending/*: nothing fails under the pending row minerva_dem:electrical: remove the row
   FAIL  clocks       13 of 14 items passed, 669 s
           fail pending/*: nothing fails under the pending row minerva_dem:clocks: remove the row

It was stopped at 11:28, during DRC. 3f249ce removes the two rows and restates the setup row with the
figures of that call, and changes nothing else. The checkout was moved to it and ``make signoff`` with the
same arguments ran again from 11:29, with the flow up to date. ``signoff run --release`` ran beside it on
the same build once the sign-off had written ``runs/signoff.csv``. Every figure below comes from that
second call.

The synthesized netlist of run AA is that of run W, not that of run Z: its legalized wire length is
4,109,739.9 um and the clock-tree stage added 653 hold buffers, as in run W.

Flow
----

.. list-table:: Stages of run AA
   :header-rows: 1

   * - Stage
     - Result
   * - clock trees
     - setup +0.004 ns after the repair on placement parasitics, 653 hold buffers at a margin of 0.12 ns
   * - global route
     - overflow 0, 6,499,332 um
   * - detailed route
     - 0 violations, 50 minutes
   * - ECO, first round
     - from setup -1.965 ns and hold -0.274 ns on the scaled extraction; re-balance target 2.336 ns with 132
       pads on 127 nets, 15 pads of the tree stage removed; 72 capture register outputs buffered; design
       repair resized 119 cells and added 32 buffers; 52 weak drivers and 6 drivers on failing paths
       buffered; setup repair on 93 endpoints (29 cells sized up); 29 hold buffers; two scan-input delay
       cells; 20 resized capture registers set back; 310 new instances, 1,742 nets rerouted; 51 diodes,
       then clean
   * - ECO, second round
     - from setup -0.764 ns and hold -0.087 ns; 4 capture register outputs buffered; design repair resized 10
       cells and added 5 buffers; 3 weak drivers and 3 drivers on failing paths buffered; setup repair on
       62 endpoints; 15 hold buffers; one capture register set back; 30 new instances, 344 nets
       rerouted; 13 diodes, then clean
   * - final
     - fill, GDS and the final report at 11:14

Every cell that the ECO set back was a capture register of the symbol buffer, moved by 12 to 91 um (20 in
the first round, one in the second). No other resized cell moved more than 50 um.

Sign-off
--------

The second sign-off call ran from 11:29 to 13:03, 93 minutes of it in DRC with the kit's extra rules, and
wrote ``runs/signoff.csv``. The project's scripts followed until 13:22. ``make signoff`` exited 2 on
``scripts/clock_check``. Its summary (``build/checks/signoff/summary.log``) and the command's lines are in
``runs/release_aa_signoff.txt``:

.. code-block:: text

   SIGNOFF OPEN minerva_dem (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record
   PASS scan_shift (8 passed, 0 failed)
   PASS reset_four_state (8 passed, 0 failed)
   FAIL clock_check (exit 1, 12 passed, 1 failed)
   PASS idle_power (1 passed, 0 failed)
   PASS outline (4 passed, 0 failed)
   PASS views (53 passed, 0 failed)

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.086056 ns (at least 0), u_equalize.g_lane[0].u_lane.fine_select_q[1]$_DFF_PN0_/Q
           to u_equalize.g_lane[0].u_lane.weight_hold_q[7]$_DFFE_PN0P_/D; 28 of 14492 endpoints miss, by 1.202 ns in all
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   FAIL clock_insertion/slow_1p08V_125C: 2.753 ns at u_acquire.cordic_y[12]$_DFFE_PP_/CLK, limit 2.7 ns (7032 flops, 6 SRAMs)
   PASS clock_skew/slow_1p08V_125C: 0.562 ns;  PASS gate_balance/slow_1p08V_125C: 0.017 ns
   PASS clock_insertion/fast_1p32V_m40C: 1.256 ns;  PASS clock_skew/fast_1p32V_m40C: 0.319 ns;  PASS gate_balance/fast_1p32V_m40C: 0.009 ns

Hold passes in both modes at every corner, worst +0.055 ns (fast corner). The worst SRAM pin is
``u_llr_buffer.g_bank[0].u_sram.u_sram/A_ADDR[6]`` at 0.192 ns of slew (limit 0.595 ns) and
``A_DOUT[31]`` of the same macro at 10.4 fF (limit 64 fF), and the slowest clock pin slews 37.8 ps at the
typical corner. Port skew is 0.216 ns on scan_clk (limit 1.2 ns) and 0.130 ns on clk_core (limit 0.5 ns).
IR drop is 0.077% (VDD) and 0.264% (VSS), power 122.6 mW on the workload at the typical corner, DRC 0 with
862 rules and LVS clean. Idle-listen power is 4.436 mW, 3.7% of 119.816 mW at full load (standard cells,
typical corner). The views step built and read back every hand-off view, and the 32 boundary slacks that it
compares lie within -0.067 to +0.236 ns of the block's own timing.

The release bars, ``signoff run signoff/minerva_dem.toml --release -j 6 --out build/signoff/release``, ran on
the same build from 13:03 to 13:30, after the sign-off had written ``runs/signoff.csv``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 301 s
           fail setup/func/slow_1p08V_125C: -0.086056 ns (at least 0), u_equalize.g_lane[0].u_lane.fine_select_q[1]$_DFF_PN0_/Q
           to u_equalize.g_lane[0].u_lane.weight_hold_q[7]$_DFFE_PN0P_/D; 28 of 14492 endpoints miss, by 1.202 ns in all
   PASS  drc          3 of 3 items passed, 864 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL minerva_dem (not signed off): 30 passed; failed: slack; not applicable: frozen, levels, faults

Under the release bars the pending list counts for nothing, so setup fails there. The record check compared
with ``runs/signoff.csv`` as run AA's sign-off had just written it, so it passes by construction in this run
and holds later runs to run AA.

Causes
------

- **SRAM outputs and clock slew, closed.** The capture registers of the symbol buffer sit in the full rows
  in front of their SRAM pins, and their outputs run far to the read multiplexers. In run Z the ECO sized
  them up and the legaliser moved them up to 215 um, with the SRAM outputs and clock wires following. A
  probe of the first round on run Z's routed database showed that the design repair alone resizes them
  (34 registers), not the setup or hold repair. The ECO of 0d52f9e gives each capture register whose
  output slews over 1.0 ns an sg13g2_buf_4 at the output, and sets a resized cell beside an SRAM pin back
  once it has moved more than 10 um (50 um for any other cell). The worst SRAM output load is now 9.2 fF
  against 64 fF and the worst clock slew 37 ps against 150 ps.
- **Setup, open.** The 28 failing endpoints lie in the equalizer. All but two are lane 0's weight
  and quadrature hold and force registers behind ``fine_select_q[1]`` and ``fine_select_i[5]``, and the
  other two are lane adder inputs from lanes 2 and 3, the class of runs Y and Z (endpoint list from an
  OpenSTA session on the final database with the sign-off's slow parasitics, not from the command). The worst path has 27 cells and ends in five buffer stages of the placed
  repair (``place31643`` to ``place31640``, 1.26 ns) on the select net of the lane's weight registers,
  which no step of the ECO restructures. The setup repair of the second round started from -0.764 ns on 62
  endpoints and stopped with these 28 left.
- **Clock insertion, open.** The latest clk_core sink, ``u_acquire.cordic_y[12]``, is reached through
  ``clock_pad_rebalance_8``, an sg13g2_buf_2 of the re-balance that loads the tree net of
  ``clock_tree_acquire_3_2`` (474 fF) at its far end and adds 0.58 ns at the slow corner. The re-balance
  aims at 2.336 ns on the routed parasitics before the ECO, and the ECO's reroutes leave that leaf 0.42 ns
  later. The acquisition tree spreads by 0.556 ns within itself (``make clock-trees``), and the total skew
  still meets its limit.

Trial Z4
--------

Trial Z4 ran the ECO of 0d52f9e (uncommitted at the time, with identical code) on run Z's databases through
detailed routing, in a checkout of its own with 4 threads, from 09:40 to 11:43, followed by
``signoff run --only slack,electrical,clocks -j 4`` and ``scripts/clock_check``. That checkout still held
the pending rows for electrical and clocks, so both fail there on the rows alone.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row minerva_dem:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.19707 ns (at least 0), u_equalize.g_lane[3].u_lane.quadrature_digits_q[9]$_DFF_PN0_/Q
           to u_equalize.u_lane_adder.near_q[104]$_DFF_P_/D; 24 of 14492 endpoints miss, by 1.139 ns in all
   FAIL  clocks       13 of 14 items passed
           fail pending/*: nothing fails under the pending row minerva_dem:clocks: remove the row
   PASS clock_insertion/slow_1p08V_125C: 2.608 ns at u_symbol_buffer.bank_data[0][18]$_DFF_P_/CLK, limit 2.7 ns
   PASS clock_skew/slow_1p08V_125C: 0.500 ns

Hold is +0.053 ns (fast corner, both modes), the worst SRAM output load 9.2 fF and the worst clock slew
37 ps. The second round started at -0.848 ns, at bank 3's ``A_MEN``, through ``place35426`` (sg13g2_buf_1
on 170 fF) and ``_189661_`` (sg13g2_inv_1 on 159 fF), the path that had started Z2's second round at
-1.290 ns. Against run Z on the same databases, setup is 0.023 ns worse and TNS 0.73 ns better, and the
SRAM pins, the clock slew and the clock script pass.

Trial Z3 (a bound of 50 um for every cell, uncommitted) was still running when the last session stopped,
and was not run again. Trial Z4 uses that bound for every cell away from the SRAM pins.
