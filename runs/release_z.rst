Run Z: release 1.1
==================

Run Z is the release run of 60b733e. It was started from a clean clone of 9018660 with an empty build
folder, by ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, at 04:09 (UTC). The
flow reached detailed routing at 05:25, and the first round of the ECO stopped at 06:05:

.. code-block:: text

   [INFO GRT-0015] Inserted 75 diodes.
   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 229 DRT-0352

The antenna rounds of the ECO called ``repair_antennas`` without ``-allow_congestion``, so its incremental
global route marked the guides congested, which the ECO's own global route allows. 60b733e adds the flag and
changes nothing else that the flow reads (c106f86 between them removes a row of ``signoff/pending``). The
checkout was moved to 60b733e, the sign-off file that the stopped call had written was restored, and
``make signoff`` with the same arguments ran again in the same checkout from 06:12. It found every stage
up to detailed routing up to date by its input hashes, ran both ECO rounds, fill, GDS and the final report
(06:48), then the command with ``--record`` and the project's scripts. ``signoff run --release`` ran beside
it on the same build from 06:48, with 6 jobs. Every figure below comes from that second call.

The synthesized netlist of run Z is not that of run W, though the flow's inputs are the same: Yosys named
about twenty of its output buffers in another order, and placement and everything after it differ
(legalized wire length 4,109,106 against 4,109,740 um, 886 hold buffers at the tree stage against 653).

Flow
----

.. list-table:: Stages of run Z
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - WNS -0.313 ns (60 endpoints) before the placed repair and +0.006 ns after it, placement parasitics; no
       SRAM pin over its limits
   * - clock trees
     - setup -0.002 ns (one endpoint) after the repair on placement parasitics, 886 hold buffers at a margin of
       0.12 ns
   * - global route
     - overflow 0, 6,500,635 um
   * - detailed route
     - 0 violations, 47 minutes
   * - ECO, first round
     - from setup -2.054 ns (TNS -42.9 ns) and hold -0.218 ns on the scaled extraction; re-balance target
       2.369 ns with 188 pads on 182 nets, 31 pads of the tree stage removed; design repair found 186 slew and
       7 fanout violations, resized 131 cells and added 49 buffers, 13 of them set to sg13g2_buf_8; 45 weak
       drivers buffered; setup repair on 122 endpoints; 18 hold buffers; one scan-input delay cell; 270 new
       instances, 2,069 nets rerouted; 75 diodes on 35 nets, then clean
   * - ECO, second round
     - from setup -0.236 ns (TNS -4.4 ns) and hold -0.007 ns; 19 cells resized and 8 buffers added by the
       design repair, 6 weak drivers buffered, setup repair on 59 endpoints, 3 hold buffers; 17 new instances,
       474 nets rerouted; 17 diodes, then clean
   * - final
     - fill, GDS and the final report at 06:48

Sign-off
--------

The sign-off step ran from 06:48 to 08:00 (71 minutes of it in DRC, with the kit's extra rules) and
wrote ``runs/signoff.csv``; the project's scripts followed until 08:14. ``make signoff`` exited 2. Its
summary (``build/checks/signoff/summary.log``) and the command's lines are in ``runs/release_z_signoff.txt``:

.. code-block:: text

   SIGNOFF FAIL minerva_dem (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable: frozen, levels, faults, record
   PASS scan_shift (8 passed, 0 failed)
   PASS reset_four_state (8 passed, 0 failed)
   FAIL clock_check (exit 1, 11 passed, 2 failed)
   PASS idle_power (1 passed, 0 failed)
   PASS outline (4 passed, 0 failed)
   PASS views (53 passed, 0 failed)

``scripts/clock_check`` fails at the slow corner only:

.. code-block:: text

   FAIL clock_insertion/slow_1p08V_125C: 2.838 ns at u_symbol_buffer.bank_data[1][23]$_DFF_P_/CLK, limit 2.7 ns (7032 flops, 6 SRAMs)
   FAIL clock_skew/slow_1p08V_125C: 0.688 ns from 2.149 ns at u_acquire.step_y[5]$_DFF_P_/CLK to 2.838 ns at u_symbol_buffer.bank_data[1][23]$_DFF_P_/CLK, limit 0.6 ns
   PASS gate_balance/slow_1p08V_125C: 0.032 ns
   PASS clock_insertion/fast_1p32V_m40C: 1.352 ns;  PASS clock_skew/fast_1p32V_m40C: 0.413 ns;  PASS gate_balance/fast_1p32V_m40C: 0.013 ns

Idle-listen power is 4.138 mW, 3.4% of 120.630 mW at full load (standard cells, typical corner, 99.7% of pins
annotated), with the dump reader fix of 9018660. The views step built and read back every hand-off view;
the 32 boundary slacks that it compares lie within -0.027 to +0.228 ns of the block's own timing.

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.17376 ns (at least 0), u_equalize.g_lane[2].u_lane.operand_tap_i[10]$_DFFE_PN0P_/Q
           to u_equalize.u_lane_adder.near_i[75]$_DFF_P_/D; 31 of 14492 endpoints miss, by 1.868 ns in all
   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_symbol_buffer.g_bank[1].u_sram.u_sram/A_DOUT[23]
           343.1 fF (at most 64), u_symbol_buffer.g_bank[0].u_sram.u_sram/A_DOUT[25] 217.5 fF (at most 64)
   FAIL  clocks       11 of 13 items passed
           fail slew/func/typ_1p20V_25C: 273.68 ps (at most 150), u_symbol_buffer.bank_data[1][23]$_DFF_P_/CLK; 3 of 7082 pins over

Hold passes in both modes at every corner, worst +0.045 ns (shift, fast corner). The slow corner's sixth
capacitance pin is ``input3586/X``, the scan_clk input buffer (sg13g2_buf_1, 314.7 fF against 300 fF).
IR drop is 0.065% (VDD) and 0.071% (VSS), power 123.4 mW on the workload at the typical corner.

The release bars, ``signoff run signoff/minerva_dem.toml --release -j 6 --out build/signoff/release``, ran on
the same build from 06:48 to 07:12:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: -0.17376, recorded as -0.64266 (within 0.139)
   PASS  drc          3 of 3 items passed, 1119 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL minerva_dem (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, levels, faults

Under the release bars the pending list counts for nothing, so slack fails as well as electrical and clocks.
The record check compared with ``runs/signoff.csv`` as committed, which then held run W's figures; the sign-off
of ``make signoff`` beside it wrote run Z's figures there with ``--record`` when it ended.

Causes
------

- **SRAM outputs and clock slew.** The ECO's setup repair sized 162 cells in its first round and 33 in its
  second, among them 30 capture registers of the symbol buffer, from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2.
  The rows in front of the SRAM pins are full, so the legaliser moved them up to 215 um (bank 0's
  ``bank_data[0][24]`` from (367.2, 1043.3) to (367.2, 827.8) um, across bank 1), and their SRAM outputs and clock wires ran
  after them. Round 1 moved 30 cells more than 20 um, round 2 nine more. The latest clk_core sink went
  to 2.800 ns at the slow corner (``make clock-trees``), against 2.533 ns in the other trees.
  A probe of the first round in trial Z4 (Run AA: release 1.2, section Causes) later showed that the design
  repair, not the setup repair, resizes the capture registers.
- **scan_clk input buffer.** The flow's input buffering gives scan_clk an sg13g2_buf_1 (``input3586``) on the
  wire to the core mux. Run W had a repeater there (``wire31133``, an sg13g2_buf_8); run Z had none,
  and the ECO's design repair holds every net that ends at a dont_touch cell, such as the mux.
- **Setup.** The 31 failing endpoints lie in the equalizer: lane 2's operand registers to the lane adder,
  and lane 0's LMS paths, the class of run Y.

Trials on run Z's databases
---------------------------

Each trial copied run Z's databases through detailed routing into a checkout of its own and ran the ECO
there; none is a sign-off run unless its row says so.

- **ZT** (f373af6's resize check alone, first round only, 3 threads, 07:03 to 07:57). The first round set
  50 resized cells back, among them every capture register of the symbol buffer that had moved, and also
  acquisition registers moved 35 um. Extracted and timed at the sign-off's scale, the round left setup at
  -0.489 ns (TNS -9.17 ns), hold +0.046 ns, no pin over slew and three over capacitance in the flow's own
  timing; run Z's first round, without the check, had left -0.236 ns. The worst path starts at
  ``u_acquire.p_im_low[10]``, one of the registers set back after a move of 34.7 um, so the 10 um bound
  also undoes sizings that did no harm.
- **Z2** (71cc79a: the resize check, the buffers after weak drivers on failing paths and the clock port
  buffers, two rounds, 6 threads, from 07:30). The first round set 52 cells back, buffered 15 drivers on
  failing paths and set scan_clk's input buffer to sg13g2_buf_8. At the start of the second round, on a
  fresh extraction, setup read -1.290 ns (TNS -10.8 ns, 94 endpoints) with the worst endpoint at
  ``u_symbol_buffer.g_bank[3].u_sram.u_sram/A_MEN``, and hold -0.020 ns; run Z read -0.236 ns at the same
  point. The second round set 39 more cells back. The worst path at that point ran through
  ``place35426`` (sg13g2_buf_1 on 184 fF) and ``_189661_`` (sg13g2_inv_1 on 178 fF), which run Z's setup
  repair had sized to sg13g2_buf_2 and sg13g2_inv_4 in place and Z2's repair left alone. After the second
  round (final at 08:28), ``signoff run --only slack,electrical,clocks -j 6`` and ``scripts/clock_check``
  gave:

  .. code-block:: text

     FAIL  electrical   15 of 19 items passed
             fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_symbol_buffer.bank_data[0][24]$_DFF_P_/Q 339.2 fF (at most 300),
             u_symbol_buffer.bank_data[0][26]$_DFF_P_/Q 305.7 fF (at most 300)
     OPEN  slack        35 of 36 items passed
             fail setup/func/slow_1p08V_125C: -0.27108 ns (at least 0), llr_ready to u_east_port.llr_data[5]$_DFFE_PN0P_/D; 49 of 14492 endpoints miss, by 7.112 ns in all
     PASS  clocks       13 of 13 items passed
     figures: period_ns=6.944 setup_slack_ns=-0.27108 hold_slack_ns=0.040226
     PASS clock_insertion/slow_1p08V_125C: 2.578 ns;  PASS clock_skew/slow_1p08V_125C: 0.425 ns
     PASS clock_insertion/fast_1p32V_m40C: 1.126 ns;  PASS clock_skew/fast_1p32V_m40C: 0.191 ns  (13 passed, 0 failed)

  No SRAM pin is over its limits, the scan_clk buffer is gone from the capacitance list, and the clocks and
  the clock script pass; but setup is 0.097 ns worse than run Z's, and two capture registers that were set
  back to sg13g2_sdfrbpq_1 now drive their long output nets with 339 and 306 fF against 300 fF. Those
  registers need a buffer on their output rather than a larger size.
- **Z3** (as Z2, with a bound of 50 um in place of 10 um, an uncommitted change, 4 threads, from 07:59). Its
  first round set 21 cells back and rerouted 2,106 nets; it was still in its second round when this record
  was committed, so it has no figure.

On run Z's database the ECO of 71cc79a therefore trades 0.097 ns of setup for the SRAM pins, the clock slew
and the clock script. Which of its changes cost the setup was not separated: the path-driver buffers change
what the setup repair sizes, and the 10 um bound undoes sizings that the rows could hold (trial ZT).
