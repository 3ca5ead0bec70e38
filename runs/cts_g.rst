Run G: clock trunk and padded regional trees
============================================

Run G is ``make cts`` with 4 threads on the placement of run E, with the clock-tree stage of commit
bf0df35 (``flow/clock_trunk.tcl``, ``flow/clock_balance.tcl``, ``flow/post_cts.tcl``). It took 7.5
minutes. Figures are at placement parasitics, one corner per session, from a measurement script run
beside the flow. The tap and tree tables are in Clocking, sections Taps and gates and Arrivals.

What the tools said
-------------------

::

    [INFO FLW-0926] clock balance: clk_core reaches its flops and SRAMs from 2.295 to 2.676 ns at the slow corner
    [INFO FLW-0924] clock balance: 0 split buffers, 16 stray flops moved, 3 stray buffers added, 1 empty buffers removed, 21 pads
    final | 27 | 618 | ... | -2.014 | -261.7 | -110.3 | 337 | u_equalize.g_lane\[0\].u_lane.lms_q\[21\]$_DFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 491 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - Insertion, latest flop or SRAM
     - 2.7 ns
     - 2.676 ns
     - 1.450 ns
   * - Skew, late against late
     - 0.6 ns
     - 0.379 ns
     - 0.336 ns
   * - Skew, latest late against earliest early
     - 0.6 ns
     - 0.603 ns
     - 0.446 ns
   * - Gate outputs
     - 0.15 ns
     - 23 ps
     -
   * - Widest spread inside one tree
     - 0.15 ns (plan)
     - 0.296 ns (symbol buffer)
     - 0.208 ns
   * - Hold, worst slack
     - met
     - +0.19 ns
     - +0.02 ns
   * - Setup at the gate enables, worst
     - positive
     - +2.81 ns
     - +4.84 ns

Diagnosis
---------

The trunk meets the insertion limit with 24 ps to spare and the gates agree within 23 ps, so the
padding of finding R9 does its job between trees. Inside the trees the tree builder leaves up to 0.3
ns of spread, which nothing balances yet, and six of the nine trees exceed the plan's 0.15 ns. The
hold margin of 0.12 ns that the sample-port inputs need when each corner is timed alone costs 491 hold
buffers against 207 in run F. Setup fails on run E's datapath, which the RTL changes after it address.

Not checked: routed figures, the shift-mode path of scan_clk, and idle power with the buffer-16 trees.
Synthesis merges the enables of the symbol buffer and both equalizer halves into one register, which
then drives gates at three taps, and the register bank's enable reaches its gate through an inverter
because its register resets to one. The first is within the enable budget (+2.81 ns); the second
departs from the plan's rule of no logic after the enable register.
