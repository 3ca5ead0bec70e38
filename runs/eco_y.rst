Run Y: the ECO of 9018660 on run W's routed database
====================================================

Run Y repeats the ECO on run W's routed database (432a059's flow through detailed routing, copied into a
scratch checkout), at commit 657f6ca and then 9018660, which add the scan-input delay cells to the ECO of
9df0d82 and change only the idle-power script besides. It ran ``make final`` with 4 threads from 04:04 to
05:25 (UTC), beside the release run Z, and then ``signoff run --only slack,electrical -j 4``. It is not a
sign-off run: DRC, LVS and the other checks were not run on it.

What the ECO did
----------------

.. list-table:: The two ECO rounds of run Y, as the flow's log gives them
   :header-rows: 1

   * - Item
     - First round (``5_4_eco.log``)
     - Second round (``5_5_eco.log``)
   * - timing before the repair, extracted at the sign-off's scale
     - setup -1.965 ns, hold -0.274 ns
     - setup -0.181 ns (TNS -3.9 ns), hold -0.017 ns
   * - clock re-balance
     - target 2.336 ns, 132 pads on 127 nets
     - not run
   * - design repair
     - 160 slew and 11 fanout violations; 119 cells resized, 32 buffers
     - 16 slew violations; 15 cells resized, 4 buffers
   * - fanout buffers set to sg13g2_buf_8
     - 15
     - 4
   * - weak drivers buffered (over 1.25 ns)
     - 52
     - 1
   * - setup repair
     - 69 endpoints, to -0.124 ns on the estimate
     - 62 endpoints, to -0.060 ns on the estimate
   * - hold repair
     - 30 endpoints, 29 buffers, to +0.051 ns
     - 10 endpoints, 9 buffers
   * - scan-input delay cells
     - 2 (hold slack 0.098 and 0.052 ns before)
     - 0
   * - new instances, nets rerouted
     - 232, 1,486
     - 14, 263
   * - antenna rounds (nets over the ratio)
     - 32, 3, 0
     - 5, 0
   * - ECO routing
     - 0 violations
     - 0 violations

The estimate after each repair is optimistic, because the nets of new buffers have no extracted wires
(EST-0027 in the log), so each round ends worse at extraction than it aimed.

Sign-off figures
----------------

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 224 s
           fail pending/*: nothing fails under the pending row minerva_dem:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 224 s
           fail setup/func/slow_1p08V_125C: -0.14225 ns (at least 0), u_equalize.g_lane[0].u_lane.lms_save_i[10]$_DFFE_PN0P_/Q
           to u_equalize.g_lane[0].u_lane.quadrature_force_i[8]$_DFFE_PN0P_/D; 39 of 14492 endpoints miss, by 2.567 ns in all
   figures: period_ns=6.944 setup_slack_ns=-0.14225 hold_slack_ns=0.057118

Against run X (4688544's ECO on the same database), the second round and the weak-driver buffers took setup
from -0.166 ns (56 endpoints) to -0.142 ns (39 endpoints), hold from -0.004 to +0.057 ns, and the slew
misses from 18 pins to none. Slew, capacitance and fanout pass at every corner in both modes, so the
electrical row left ``signoff/pending`` (c106f86).

The worst path is the one of run X. It runs inside lane 0, from the saved LMS product to the quadrature
force register, and loses most of its time at one cell of the smallest size, which has no larger master
in the kit and which the weak-driver step does not reach, because its slew (0.97 ns) is under 1.25 ns:

.. code-block:: text

   3   46.2470    0.9660    0.6680    4.0313 ^ _169535_/Y (sg13g2_a221oi_1)
   2   28.8813    0.4176    0.6129    4.6442 v _169557_/Y (sg13g2_o21ai_1)

Third round (Y3)
----------------

A third round on run Y's final database, with ``buffer`` added to the setup repair's moves, started from
exactly the sign-off's figures (-0.142 ns, TNS -2.567 ns, hold +0.057 ns), which shows once more that the
ECO's timing equals the sign-off's. The repair inserted no buffer (RSZ-0075, "makeBufferedNet failed", 20
times), resized four cells and swapped pins on nine, and reached -0.001 ns on its estimate. Routed and extracted
again, it read -0.182 ns (TNS -2.84 ns), worse than before the round, with the same worst path through the
sg13g2_a221oi_1.

Trial Y4 ran the third round with the sequence unchanged, after putting an sg13g2_buf_4 at the output of each
driver on a failing setup path that slews over 0.6 ns and is not a buffer, an inverter or a flop: three
drivers, ``_169535_`` (sg13g2_a221oi_1, 0.966 ns), ``_282894_`` (sg13g2_xnor2_1, 0.620 ns) and ``_280878_``
(sg13g2_o21ai_1, 0.872 ns). Routed (4 new instances, 105 nets rerouted) and extracted again, it read
-0.112 ns (TNS -0.68 ns), hold +0.057 ns, and no pin over slew or capacitance in the flow's own timing. That
step is in the ECO from f373af6. Both trials were timed with the flow's scripts at the sign-off's scale, not
by the sign-off.
