Run W: release 1.0
==================

Run W is the release run of 432a059. It was made from a clean clone with an empty build folder, by
``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``. The flow ran from 00:04 to 01:37
(UTC), with 46 minutes in detailed routing. The sign-off step of that first call stopped at once:

.. code-block:: text

   SIGNOFF ERROR: .../build/signoff/minerva_dem holds files that signoff did not write; give another --out

The file was ``mutants.traceback``, written at 00:04:39 by the sign-off of an earlier start of the release
run (6e3277d), whose flow had been stopped in detailed routing but whose ``make signoff`` had gone on to
the sign-off step in the same folder. After that folder was removed, ``make signoff`` with the same
arguments ran again in the same checkout at 01:39. It found every stage up to date by its input hashes,
ran the command and the own scripts, and wrote ``runs/signoff.csv``. The figures below come from that
second call. Two earlier starts were stopped on purpose when the ECO changed: 2c90677 in placement and
6e3277d in detailed routing (Run V: the ECO on the sign-off's parasitics).

Flow
----

.. list-table:: Stages of run W
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - WNS -0.080 ns (28 endpoints) before the placed repair and +0.005 ns after it, placement parasitics
   * - clock trees
     - setup +0.003 ns after the repair on placement parasitics, hold repaired at a margin of 0.12 ns
   * - global route
     - overflow 0, 6,499,332 um
   * - detailed route
     - 0 violations
   * - ECO
     - re-balance target 2.336 ns with 132 pads on 127 nets, 15 pads of the tree stage removed; the design
       repair found 160 slew and 11 fanout violations and resized 119 cells and added 32 buffers; setup
       repair from 68 endpoints to +0.002 ns on its estimates; 1,278 nets rerouted; antenna rounds 28, 5
       and 0 nets; ECO routing clean

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN minerva_dem (not signed off): 28 passed; open: slack, electrical; not applicable: frozen,
   levels, faults, record

The record check wrote 19 figures to ``runs/signoff.csv`` and compared none, as the command does in a
recording run.

.. list-table:: Checks of ``signoff`` in run W
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.643 ns at the slow corner, 76 of 14,492 endpoints, TNS -18.79 ns; hold -0.009 ns (func)
       and -0.024 ns (shift) at the fast corner, one endpoint each
   * - electrical
     - 20 pins over the slew limit at the slow corner in each mode, worst ``_271424_/C`` 3.203 ns against
       2.507 ns; capacitance and fanout met
   * - every other check
     - lock, rebuilt, design, size, structure, placement, equiv, antenna, bench, grid, crossings,
       parasitics, corners, coverage, clocks, exceptions, constrained, sdc, routing, macros, power,
       gatesim, lvs, ir, mutants, rtl, drc and goals pass. DRC has 0 violations, IR drop is 0.26%,
       mutants 100% and 95%, coverage 100% of lines and branches

The worst setup path runs from ``u_equalize.g_lane[0].u_lane.fine_select_q[1]`` to ``weight_hold_q[8]``
through ``fanout44702``, an sg13g2_buf_1 that the ECO's design repair put in for a net that routing had
given a ninth load, an antenna diode. The sign-off notes that it counts antenna diodes as capacitance and
not as fanout, so that buffer was not needed.

.. code-block:: text

   8  103.7656  0.6593  0.5933  8.7288 ^ fanout44702/X (sg13g2_buf_1)
   5   46.5751  0.1185  0.4663  9.1951 ^ place31639/X (sg13g2_buf_4)

The ten nets over the slew limit are single-load nets of weak cells (``sg13g2_o21ai_1``,
``sg13g2_a22oi_1``) whose driver and load sit on opposite sides of a symbol-buffer or LLR-buffer SRAM.
``_271422_`` at (388.8, 835.4) um drives ``_271424_`` at (392.2, 1,001.7) um across symbol-buffer bank 1
(50.4 to 646.9 um by 854.3 to 973.1 um), so the route goes round the macro. The kit has no larger o21ai,
and the ECO's design repair did not buffer them.

The hold misses are the case of finding L9 in the design review. In the fast session the sign-off counts
the scan input's budget from ``u_equalize.line_i[70]`` (0.888 ns), and the capture flop of the symbol
buffer is clocked 0.16 ns later, behind one port buffer. The clock-tree stage repairs hold with 0.12 ns of
margin because the reference register of a session with both corners can differ from the fast session's,
but the ECO repairs it at the flow's 0.05 ns after the re-balance has moved the arrivals.

Own checks
----------

.. list-table:: Own checks in run W
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift``
     - 8 of 8 chains
   * - ``scripts/reset_four_state``
     - 8 of 8 items
   * - ``scripts/clock_check``
     - 13 passed: insertion 2.556 ns slow and 1.108 ns fast, skew 0.372 and 0.159 ns, gate balance
       0.036 and 0.020 ns, every gate enable met
   * - ``scripts/idle_power``
     - failed to run: ``Error: idle_power.tcl, 44 stoll`` in OpenSTA's ``read_vcd`` of the idle window
   * - outline
     - 4 passed
   * - ``make views``
     - 53 passed

``make signoff`` therefore ended with ``FAIL idle_power``. The idle window's dump (27 MB) was written
and ends at 14,960.848 ns as the bench reports, and the same script measured 3.5% in run S; what OpenSTA
fails to parse in it was not found. ``make clock-trees`` on the final database gives the widest spread
within a tree at 0.301 ns (symbol buffer, slow corner), against 0.15 ns in the skew split.

Run X
-----

Run X took run W's databases through detailed routing into a clone of 4688544, which sets the ECO's fanout
buffers to sg13g2_buf_8, and ran ``make signoff FLOW_THREADS=4 SIGNOFF_CORES=4`` there. The stage hashes
left synthesis to detailed routing as they were, so only the ECO, the final stage and the sign-off ran.
Setup came to -0.166 ns (56 endpoints, TNS -2.97 ns), worst from ``u_equalize.g_lane[0].u_lane.lms_save_i[10]``
to ``quadrature_force_i[8]``. Hold missed by 3.6 ps at the fast corner from
``u_symbol_buffer.write_pointer[3]`` to an SRAM address pin, and 18 pins broke the slew limit on the same
nets round the SRAMs. LVS, routing and antennas passed. Its DRC had not finished when this record was written.

Not checked
-----------

- The release bars (``signoff run --release``, started at 03:17 on run W's build with 6 jobs) had not
  finished when this record was written.
- The ECO of 9df0d82 (two rounds, weak drivers buffered) has not been run on run W's databases; a run of
  it (Y) was in its first ECO round when this record was written.
