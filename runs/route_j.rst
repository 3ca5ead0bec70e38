Runs J and M: first passes to GDS and sign-off
==============================================

Run J is the first run through routing, GDS and the whole sign-off. It was placed and given its clock
tree with ``make final`` (8 threads) at commit 73b7853, whose RTL is that of 7f00432, from before the
carry-save lane change. Its first global route stopped, and the stages from global routing on, and then
``make signoff``, ran at commit 6194e28, whose flow files differ from 73b7853 only in the global-route
derating and the ECO's global route. Sign-off ran with 8 jobs.

Global routing
--------------

At the derating of 0.55 on Metal2 and 0.4 on Metal3 the route after the clock trunk left 226 overflows,
and the antenna repair of that stage then stopped after 52 minutes::

    Total          1812896        754840           41.64%             9 /  5 / 226
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The overflows sat at the east mouth of the north symbol-buffer channel, and 94 of the 156 congested
places were edges of zero capacity across SB0 and SB1. The same tree database was routed globally with
other deratings, each in a session of its own with 3 threads:

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4 and Metal5
     - Overflow
   * - 0.55
     - 0.4
     - 0.15
     - 226 (run J)
   * - 0.4
     - 0.4
     - 0.15
     - 114
   * - 0.4
     - 0.3
     - 0.15
     - 43, at the north-east mouth
   * - 0.3
     - 0.3
     - 0.15
     - 4, at the north-east mouth
   * - 0.3
     - 0.25
     - 0.1
     - 0

The last row is the setting of commit 6194e28. Global routing then took 5.4 minutes with no overflow and
no antenna violation left, and detailed routing took 52 minutes on 8 threads and ended with no violation.

ECO and sign-off
----------------

The ECO stage read the extracted routed layout at -1.262 ns of setup and -0.103 ns of hold, inserted
47 cells and rerouted 2,057 nets. The sign-off (``build/signoff/minerva_dem`` of run J) then gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - DRC, LVS, routing, placement, macros, corners
     - pass (no router or DRC violation, 5,449,966 um of wire)
   * - setup, func, slow corner
     - -1.613 ns, 718 of 14,330 endpoints, from lane 0 to the lane adder
   * - hold, func
     - -0.031 ns at the slow corner, 2 endpoints at an LLR SRAM data input
   * - hold, shift
     - -0.927 ns (ring_out_data outputs), -0.644 ns (ring node to register bank)
   * - antenna
     - 4 nets, ratio up to 568 against 200, all on nets that the ECO rerouted
   * - gate-level bench, equivalence, RTL, structure, crossings, power, IR
     - not run: Yosys stopped on the final netlist, where the net and the buffer of each scan-enable
       tap had the same name (``scan_enable_tap_1``)
   * - grid
     - 116 supply pins of the clock-pad cells on no net
   * - clock slew
     - 167.6 ps against 150 ps at the typical corner, 11 pins
   * - port skew, shift
     - 1.578 ns against 1.2 ns on scan_clk, 34 of 123 port registers
   * - slew and capacitance
     - 108 pins over the slew limit at the slow corner (worst 3.25 ns), symbol-buffer SRAM outputs at
       up to 224 fF against 64 fF

The project's clock script on the same layout read 3.056 ns of clk_core insertion at the slow corner
(limit 2.7 ns), 0.650 ns of skew (limit 0.6 ns) and 0.029 ns between the regional gate outputs (limit
0.15 ns), with every gate enable at 2.58 ns of setup slack or more.

Fixes
-----

Commit 05eb1c8 names the scan-enable tap nets apart from their buffers, connects the supply pins of every cell
that the trunk and padding scripts add, and repeats antenna repair and routing in the ECO until the antenna
check is clean. The setup miss is the lane wire described in Runs J and K: weak drivers on long lane nets
(section Cause), which the carry-save lane RTL of f36f8bc takes out (runs L and M). The shift-mode hold
misses, the clock insertion and the SRAM output loads have no fix yet.

Run M: the frozen RTL
---------------------

Run M is ``make final`` with 6 threads at commit cea6746, the RTL frozen at f36f8bc with the carry-save
lanes, followed by ``make signoff`` at commit 00515f9 in the same checkout, whose flow inputs are the same,
so the flow step rebuilt nothing. Placement ended at +0.003 ns (ideal clocks), the tree stage at
+0.004 ns, global routing with no overflow in 5.3 minutes, and detailed routing with no violation in 54
minutes. The ECO read -1.262 ns of setup and -0.267 ns of hold, inserted 91 cells and rerouted 1,938 nets.

.. list-table:: Sign-off of run M (``build/signoff/minerva_dem``, 6 jobs) against run J
   :header-rows: 1

   * - Check
     - Run J
     - Run M
   * - setup, func, slow corner
     - -1.613 ns, 718 endpoints
     - -1.149 ns, 587 endpoints (TNS -140.1 ns)
   * - hold, func, worst corner
     - -0.031 ns
     - +0.010 ns (fast corner)
   * - hold, shift
     - -0.927 ns
     - -1.266 ns
   * - DRC, routing, placement, macros, corners
     - pass
     - pass
   * - LVS
     - pass
     - 1 short (``_015089_`` with ``_015198_``)
   * - antenna nets over 200
     - 4
     - 10
   * - clk_core insertion, slow (own script)
     - 3.056 ns
     - 3.255 ns
   * - clk_core skew, slow (own script)
     - 0.650 ns
     - 0.932 ns
   * - gate output balance, slow (own script)
     - 0.029 ns
     - 0.049 ns
   * - idle-listen power (own script)
     - 3.9% of full load
     - 4.0% of full load (5.080 of 128.260 mW)
   * - logic cells, placed cells
     - 85,740, 102,609
     - 82,556, 97,862
   * - die
     - 2,361.12 x 1,186.92 um
     - 2,352.00 x 1,183.14 um

The lane wire no longer sets the worst path. Run M's worst setup path runs from the slicer to lane 3's copy
of the error, and the clock script reads 0.93 ns of skew between the register bank (2.322 ns) and the LLR
buffer's registers (3.255 ns). The trees were balanced at the clock-tree stage, so routing and the ECO moved
them apart, and a second balancing on the routed layout is the next step. The netlist checks, power and IR
did not run in either run because of the name clash fixed in 05eb1c8.

LVS short of run M
------------------

The one short joins ``_015089_`` (driven by ``_257146_/Y``) and ``_015198_`` (``_257255_/Y``). The
extraction of run M (``build/signoff/minerva_dem/lvs/minerva_dem.ext``) merges two inputs of one cell::

    merge "i93479/C" "i93479/B"

Instance i93479 is ``_257257_``, a sg13g2_nor3_1 at (1,496.64, 389.34) um whose inputs B and C take the two
nets. The router reached them with Via1 cuts at x = 1,498.115 and 1,498.525 um (y = 391.46 um), off
the 0.48 um tracks and 0.22 um apart, which is the kit's minimum, so the DRC decks pass. The
extraction's rule for Via1 to Via4 grows each cut by 0.11 um and shrinks it back, so that the cuts of a
via array become one contact, and this fuses any two cuts up to 0.22 um apart.

The wires of both nets are the same in the routed, ECO and final databases and in the GDS, so detailed
routing made the short, not the ECO or fill. A scan of every cut in the final database found this pair as
the only pair of different nets 0.22 um apart or closer on Via1 to Via4 (415,888 Via1 cuts). Run N, the
same RTL with the ECO's antenna rounds, has the same wires and the same single pair in its routed and
final databases, so its LVS would show the same short. Its LVS was not run.

Since 1ea0449 the detailed router keeps cuts of different nets 0.23 um apart and cuts of one net at
0.22 um (``flow/detail_route.tcl``). On a copy of run M's routed database with that rule, the two nets were
rerouted alone (2 threads, 24 minutes) and the router ended with no violation:

.. list-table:: Via1 cuts on ``_257257_``, run M's routed database
   :header-rows: 1

   * - Rule
     - B (``_015089_``)
     - C (``_015198_``)
     - Gap
     - Pairs of nets 0.22 um apart or closer
   * - kit, 0.22 um
     - x = 1,498.115 um
     - x = 1,498.525 um
     - 0.22 um
     - 1
   * - 0.23 um between nets
     - x = 1,498.080 um
     - x = 1,498.560 um
     - 0.29 um
     - 0

A whole route and LVS with the rule have not been run.
