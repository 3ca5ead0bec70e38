Runs Q, R and S: the regional trees of our own through sign-off
===============================================================

Run Q is ``make signoff FLOW_THREADS=6 SIGNOFF_CORES=6`` from a clean clone of 729fbfd, with the RTL of f12b260
(one enable register per gate), the regional trees of ``flow/clock_tree.tcl`` and the first routed re-balance,
which padded every leaf net on its own. Run R is the same command from a clean clone of 9e35db1, which adds
the SRAM pin cells (``flow/sram_pins.tcl``) and the wide-wire rule on the upper clock nets. Its ECO stopped on
an antenna diode that routing had hung on the clk_ring net (``invalid command name "NULL"`` in the re-balance).
Its checkout was then moved to ab4fc39, whose stage inputs differ only in ``flow/clock_rebalance.tcl`` (pads of
the clock-tree stage taken out first, roots found past the diodes), and ``make signoff`` ran again, which
rebuilt the ECO, the final stage and the whole sign-off. Run S takes run R's databases through detailed
routing and runs the ECO and the final stage at ce0e89c, which routes the wide nets again at the default
width, and then ``signoff`` on every check but DRC and mutants, with 8 jobs.

Clock trees
-----------

Placement parasitics overrate the long clock nets. In run Q the latest flop of the eq_west tree read
2.646 ns at the clock-tree stage and 2.306 ns on the routed parasitics of the flow's extraction, and on_east
2.775 against 2.285 ns. The pads of the clock-tree stage therefore set the routed target of the first
re-balance at 2.742 ns (symbol buffer), and every other tree was padded up to it. From run R on, those pads
come out before the trees are padded again.

.. list-table:: Routed re-balance (slow corner, flow extraction before the ECO)
   :header-rows: 1

   * - Run
     - Pads of the clock-tree stage
     - Target
     - Pads added
     - Nets rerouted by the ECO
   * - Q
     - kept
     - about 2.77 ns
     - 2,713 new cells in all, most of them pads
     - 5,501
   * - R
     - 29 removed
     - 2.276 ns
     - 116 on 110 nets
     - 876

On the final database of run R with the sign-off's parasitics, the flops and SRAMs are reached from 2.002
to 2.432 ns at the slow corner and from 0.860 to 1.087 ns at the fast corner (``make clock-trees``), against
3.255 ns and 0.932 ns of skew in run M. The clocking note has the tables.

Wide clock nets
---------------

Run R's sign-off found 27 of the 84 nets that carry the rule in the routed database open, with minimum-area violations on Metal2 to Metal4 at
their ends:

.. code-block:: text

   fail opens: 27 of 98412 signal nets open: clk_eq_west (clock_root_eq_west/X on Metal1 at 893.220 595.355 um
        does not reach ANTENNA_190/A), clk_on_east (clock_tree_on_east_4_1/A on Metal1 ...
   fail rules/Min_Area/Metal3: 36 in .../routing/violations.txt: clk_core_west at 368.640 605.640 um, ...

The nets named in the report are upper tree nets that the ECO rerouted for the re-balance pads, or gave
antenna diodes. Whether all 27 were was not checked. The same nets read as partly extracted in the
parasitics check. The
routed re-balance gains 0.03 ns from the rule (a target of 2.276 ns against 2.306 ns in run Q), so from ce0e89c
the ECO routes every wide net again at the default width.

Results
-------

.. list-table:: Sign-off against run M (slow corner unless stated)
   :header-rows: 1

   * - Check
     - Run M
     - Run Q
     - Run R
     - Run S
   * - setup WNS, TNS
     - -1.149 ns, -140.1 ns (587 endpoints)
     - -0.991 ns, -74.0 ns (448)
     - -0.770 ns, -99.3 ns (559)
     - -0.673 ns, -81.9 ns (516)
   * - hold, shift mode
     - -1.266 ns
     - met
     - met
     - met
   * - clocks (slew, shift port skew)
     - 235 ps, 1.741 ns
     - pass
     - pass
     - pass
   * - SRAM pins over the slew and load limits
     - 116 and 61
     - A_DOUT up to 163.7 fF (placed without the SRAM pin cells)
     - none
     - none
   * - other pins over the slew and load limits
     - none
     - 126 slew, 46 load (with the SRAM pins)
     - 80 slew, 13 load
     - 85 slew, 13 load
   * - parasitics, routing opens, LVS
     - 1 short
     - pass, clean
     - 27 opens (wide nets)
     - pass, clean
   * - DRC
     - 0
     - 0
     - not finished at the record
     - not run
   * - antenna, grid, gate-level bench, equivalence, RTL match, structure, crossings, power, IR
     - not run or failed
     - pass
     - pass
     - pass, IR 0.07% on each rail
   * - clk_core insertion and skew (``scripts/clock_check``, slow)
     - 3.255 ns, 0.932 ns
     - not read
     - not read
     - 2.580 ns, 0.440 ns
   * - idle-listen power
     - 4.0%
     - not read
     - not read
     - 3.5% (4.143 of 117.852 mW)

The setup misses of runs R and S start at registers that drive thousands of loads, such as
``u_burst_control.burst_start``, and run through chains of sg13g2_buf_1 that the design repair put in (up to
2.0 ns of slew and 1.5 ns in one buffer), to the delay line and the lanes. The setup repair leaves out
rebuffering, and sizing did not replace those buffers.

.. code-block:: text

   Startpoint: u_burst_control.burst_start$_DFF_PN0_
   Endpoint: u_equalize.line_q[1]$_SDFFE_PP0P_
        8  320.9638    2.0206    1.5276    5.2429 ^ fanout32843/X (sg13g2_buf_1)
                                          -0.7696   slack (VIOLATED)

The other pins over their limits lie on the same kind of nets (``_189773_/Y`` with 459.7 fF against 300 fF).

Run S ended ``SIGNOFF PARTIAL`` with 24 checks passed, slack and electrical open, and coverage, mutants,
DRC and the record not run. Its own checks (scan shift through all eight chains, the four-state reset, clock
insertion, skew, gate balance and enable slack, idle-listen power and the outline) all passed. The wide nets,
routed again at the default width, moved the latest flop from 2.432 ns (run R, partly extracted) to 2.540 ns
in the tree report.
