Run V: the ECO on the sign-off's parasitics
===========================================

Run V repeats the ECO of run S on run S's routed database (run R's flow at 9e35db1) in a scratch checkout,
with 4 threads, once for each change to ``flow/eco.tcl`` and ``flow/eco_extract.tcl``. Each result was
extracted again and timed with both corners loaded, each reading the extracted network at the sign-off's
scale. Timed so, run S's final database gives exactly the figures of its sign-off (-0.673 ns, TNS -81.8 ns,
85 pins over the slew limit and 13 over the capacitance limit), so the figures below stand for the
sign-off's slack and electrical checks. They are not sign-off runs.

Causes
------

The sign-off extracts with the flow's own rules and then scales the capacitance by 1.12 at the slow corner
and by 0.88 at the fast one (``*C_UNIT 1.12 PF`` in its SPEF files). The ECO of run S read the unscaled
network, so it saw 0.28 ns of the 0.67 ns miss, and 62 of the 516 failing endpoints.

The worst path of run S runs from ``u_burst_control.burst_start`` through ``fanout32843``, an sg13g2_buf_1
that drives 303 fF with 1.9 ns of slew. The ECO's own design repair put it in: detailed routing had hung
three antenna diodes on the net of ``place28596``, whose nine loads then broke the fanout limit of 8, and the
repair moved eight of them behind one buffer of the smallest size. The kit's slew limit of 2.507 ns let it
stand, and the setup repair, which does not rebuffer, did not size it up.

.. code-block:: text

   8  0.309  1.945  1.494  5.475 ^ fanout32843/X (sg13g2_buf_1)
   7  0.123  0.404  0.929  6.404 ^ place28594/X (sg13g2_buf_2)

The next group, from ``llr_ready`` to the east port's output register, has a ``sg13g2_o21ai_1`` on a
176 fF net (1.69 ns of slew). The kit has no larger o21ai, so sizing cannot help there either.

Fixes
-----

- ``flow/eco_extract.tcl`` writes a copy of the extracted network for each corner at the sign-off's scale,
  and the ECO reads them with ``read_spef -corner``.
- The ECO's design repair aims at a slew of 1.25 ns and a load of 240 fF (``-slew_margin 50 -cap_margin
  20``), with the nets into dont_touch cells held, since no buffer can go in front of a regional gate or a
  trunk cell (RSZ-3006 on ``enable_demap`` without them).
- The fanout buffers of that repair are set to sg13g2_buf_8. Their nets have no wires yet, and sized by the
  estimate the buffer of the first path stayed an sg13g2_buf_1, on 359 fF in V3.

Trials
------

.. list-table:: ECO on run S's routed database, timed on the extracted result
   :header-rows: 1

   * - Trial
     - Parasitics of the ECO
     - Design repair aim
     - Cells changed by the design repair
     - ECO routing
     - WNS (ns)
     - TNS (ns)
     - Pins over slew, capacitance
   * - S
     - unscaled
     - Liberty limits
     - 14 resized, 13 buffers
     - clean
     - -0.673
     - -81.8
     - 85, 13
   * - V1
     - scaled
     - Liberty limits
     - 27 resized, 13 buffers
     - clean
     - -0.664
     - -16.9
     - 27, 7
   * - V2
     - scaled
     - 0.75 ns, 240 fF
     - 673 resized, 602 buffers
     - stalled at about 700 shorts on Metal4 and Metal5, stopped
     - not read
     - not read
     - not read
   * - V3
     - scaled
     - 1.25 ns, 240 fF
     - 161 resized, 61 buffers
     - clean
     - -0.979
     - -33.5
     - 8, 3
   * - V4
     - scaled
     - 1.25 ns, 240 fF, fanout buffers as sg13g2_buf_8
     - 161 resized, 61 buffers, 13 of them set to sg13g2_buf_8
     - clean
     - -0.445
     - -8.1
     - 8, 1
   * - V5
     - V4's result extracted again
     - second round of V4's ECO, without the re-balance
     - 17 resized, 8 buffers
     - clean
     - -0.418
     - -5.8
     - 8, 5
   * - V6
     - V5's result extracted again
     - third round, nets still over 1.25 ns buffered at their drivers
     - 53 nets buffered with sg13g2_buf_8
     - clean
     - -0.212
     - -4.1
     - 0, 5

In V1 the setup repair ended at -0.391 ns with three endpoints left, all at ``u_east_port.llr_data``, but
the rerouted nets came out slower than their estimates, and after extraction 150 endpoints failed in 38
groups. Besides the two above, the largest are the lanes' hold registers to the lane adder (-0.35 ns,
the long wire of the western multiply cycle described in Runs J and K: weak drivers on long lane nets, section
Cause) and ``burst_start`` to the acquisition's correlator registers (-0.33 ns).

V3 left the fanout buffer of the first path an sg13g2_buf_1, now on 359 fF with 2.26 ns of slew, and
``burst_start`` to the delay line and the correlator came out worse than in V1 (-0.98 and -0.66 ns). Its
lower slew aim cleared most electrical misses. In V4 the path from ``burst_start`` is met, and the worst
path is a CORDIC step of the acquisition (``u_acquire.step_down`` to ``cordic_y``, -0.445 ns), which the
ECO's repair had met on its estimates. Hold reads -0.107 ns after the reroute, against
-0.032 ns in V1.

The second round (V5) brought hold back to +0.017 ns and gained little on setup, because its worst path,
``llr_ready`` to the east port, runs through an sg13g2_o21ai_1 on a wire round an LLR-buffer SRAM (185 fF,
1.76 ns of slew) that no repair of the ECO touched. The third round (V6) put an sg13g2_buf_8 at the driver of
each of the 53 nets still over 1.25 ns, which cleared every slew miss, left hold at +0.054 ns and setup at
-0.212 ns. Rounds two and three are one round of the ECO as committed, which buffers the weak drivers
in both rounds, so the committed ECO was not run as such.

V2 changed 7,271 nets. Its incremental global route ended with congestion, and detailed routing held
between 600 and 950 violations, shorts and spacing on Metal4, Via4 and Metal5, from its 11th to its 28th
iteration, when it was stopped.
