Run AG: release 1.4, the ring crossing at one clk_core period
=============================================================

This record covers run AG, one ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` from
a clean clone of ced4416 with an empty build folder, and the release bars that ran on its build. ced4416
bounds the ring crossing at one clk_core period, as the register specification asks; the commits after it
change only documents, the crossing report and records, none of which is an input of a stage.

The ring crossing at one clk_core period
----------------------------------------

Since its first commit the functional SDC bounded every path between clk_ring and clk_core at 13.888 ns, two
clk_core periods, from the held data alone. The register specification (Register ring and register bank,
section Crossing constraints) asks for one period on each path of the crossing, in both directions, so that
request and acknowledge together stay well inside one ring period and the handshake keeps its ring cycles
(same specification, section Handshake). Under the old bound, 12 ns on each handshake path would have met
the SDC and let the node see acknowledge one ring cycle late. Since ced4416 both ``set_max_delay`` commands
bound the crossing at 6.944 ns, with that reason in the SDC. The ECO reads the bound through the flow's own
copy of the SDC (``5_1_grt.sdc``, which run AG wrote with 6.944 ns in both directions), the sign-off and
``make views`` read the SDC itself, so no other copy needed mending.

``make crossing-paths`` (``scripts/crossing_paths.tcl``) times every crossing path at both corners, one
corner a session: from each clk_ring register to every clk_core pin that it reaches, and from every clk_core
startpoint that reaches a clk_ring register's data pins, the worst path of each pair. It names the group of
the specification that each startpoint belongs to and stops where a path starts outside the four groups,
where no ``set_max_delay`` times a path, where a group has no path, or where a whole-clock search finds an
endpoint that the pairs miss. With the clk_ring-to-clk_core bound left out of a copy of the SDC, on run AG's
routed database, it stopped with 5,548 errors and exit status 1.

The bound matches 5,548 pairs from clk_ring into the core (the request into the first stage of
``u_registers.u_request_sync``, and the held address, write flag and write data into 5,547 core pins, the
read data register among them) and 9 pairs from the core into the node (the acknowledge into the first stage
of ``u_ring_node.u_acknowledge_sync``, and the eight read data bits into ``u_ring_node.read_result``). No
path needed a repair: every one meets the bound on the routed database before the ECO and on the final one
(``runs/release_ag_crossing.txt``).

.. list-table:: Ring crossing paths of run AG, worst slack against 6.944 ns (ns), with that path's delay
   :header-rows: 1

   * - Group
     - Pairs
     - routed, slow
     - routed, fast
     - final, slow
     - final, fast
   * - request, clk_ring to clk_core
     - 1
     - +6.138 (0.429)
     - +6.624 (0.180)
     - +6.137 (0.429)
     - +6.624 (0.180)
   * - acknowledge, clk_core to clk_ring
     - 1
     - +6.168 (0.404)
     - +6.637 (0.168)
     - +6.168 (0.404)
     - +6.638 (0.167)
   * - held write flag, address and write data, clk_ring to clk_core
     - 5,547
     - +0.488 (6.095)
     - +4.669 (2.136)
     - +0.496 (6.087)
     - +4.670 (2.135)
   * - read data, clk_core to clk_ring
     - 8
     - +5.531 (1.036)
     - +6.422 (0.383)
     - +5.530 (1.037)
     - +6.422 (0.383)

The routed figures are timed on the ECO's first extraction of the routed database, the final ones on the
sign-off's parasitics. The two handshake paths take 0.83 ns together at the slow corner, against the 19 ns
that the specification allows. The held data's worst path runs from ``u_ring_node.address[4]`` through the
read multiplexer into ``u_registers.read_data[0]``, 6.087 ns, 0.50 ns inside the bound.

Run AG
------

Run AG was started at 11:52 (UTC) by ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
in a clean clone of ced4416 with an empty build folder. Synthesis ended at 11:54, placement at 12:00 and the
clock-tree stage at 12:04, with 559 hold buffers (641 in run AE). Global routing ended at 12:07 with no
overflow (6,463,620 um). Detailed routing reached no violation in its first pass, and then ran the five
rounds of antenna repair that the flow allows: 6 nets, then 1 net in each later round, the tree net
``clk_llr_buffer`` at ``clock_pad_llr_buffer_srams_8``. It ended at 13:28 with that net still over the ratio,
81 minutes in all (run AE: 55 minutes to the end of routing). The ECO's first round, which routes the clock
nets again, left no antenna violation.

The ECO needed two rounds. The first took the 44 pads of the tree stage out and padded 220 nets with 230
cells to a target of 2.353 ns; its own timing then read setup +0.002 ns and hold +0.051 ns, and its
extraction setup -0.102 ns (TNS -1.083 ns) and hold -0.025 ns, the same 0.10 ns of optimism as in run AF.
The trim, against a target of 2.313 ns on that extraction, took 43 pads out and gave 13 a faster master. On
the second round's extraction setup read +0.049 ns and hold +0.028 ns, so the third and fourth rounds were
left out (FLW-0961). The ECO ended at 14:17, fill and GDS at 14:21.

The sign-off with 8 jobs ran from 14:22 to 15:46 (84 minutes, DRC alone 5,045 s) and the project's scripts
until 16:03, 4 hours 11 minutes after the start. ``signoff`` gave **SIGNOFF PASS**, 29 groups passed and lock,
frozen, levels, faults and record not applicable (a clone outside the project's workspace has no locked limits
beside it to compare; ``signoff lock`` passes in the working checkout). It wrote 19 figures to the clone's
``runs/signoff.csv``, which main now holds. ``make signoff`` ended with success, exit status 0
(``runs/release_ag_signoff.txt`` holds its summary and the command's lines):

.. list-table::
   :header-rows: 1

   * - Check
     - Run AF (ae3d79e on run AE's routing)
     - Run AG (ced4416, empty build)
   * - ``signoff``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed (lock not applicable in the clone)
   * - setup, slow corner
     - +0.091 ns
     - +0.049 ns
   * - hold, worst mode and corner
     - +0.014 ns (shift, fast)
     - +0.028 ns (shift and func, fast)
   * - DRC, LVS, antennas
     - 0, clean, 0 nets over
     - 0, clean, 0 nets over
   * - static IR drop, power
     - 0.079%, 123.4 mW
     - 0.110%, 123.3 mW
   * - clk_core insertion, slow corner
     - 2.698 ns
     - 2.590 ns at ``u_symbol_buffer.bank_data[1][41]``
   * - clk_core skew, slow and fast corner
     - 0.406, 0.166 ns
     - 0.388, 0.226 ns
   * - SRAM clock arrivals, slow corner
     - 2.456 to 2.546 ns
     - 2.277 to 2.390 ns
   * - gate balance, slow corner
     - 0.037 ns
     - 0.045 ns
   * - idle-listen power
     - 3.8% (4.547 of 120.594 mW)
     - 3.6% (4.354 of 120.467 mW)
   * - scan shift, reset, outline, views
     - all pass
     - all pass (8 of 8, 8 of 8, 4 of 4, 53 of 53)
   * - ``make signoff``
     - passes
     - passes

Two Liberty revisions
---------------------

Earlier records left open why ``scripts/clock_check`` read the latest flop about 0.04 ns later than a plain
timing session on the same parasitics. The two read different standard-cell Liberty files. The flow, the
sign-off (its timing scripts read ``$FLOW_HOME/platforms/ihp-sg13g2/lib``), ``make clock-trees``,
``make crossing-paths`` and ``make views`` read the copy in the flow's platform, revision 0.1.3.
``scripts/clock_check`` and ``scripts/idle_power`` read the kit's own files in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4. At the slow corner the two differ in the
timing tables of eleven cells, the flops sg13g2_dfrbpq_1 and _2 and the scan flops sg13g2_sdfrbp_1, _2 and
sg13g2_sdfrbpq_2 among them, and in the capacitance of 24 pins. On run AG's routed database with the ECO's
first extraction, in one session each:

.. list-table::
   :header-rows: 1

   * - Slow corner, routed database before the ECO
     - platform copy (0.1.3)
     - kit (0.1.4)
   * - ``u_east_port.skid_data[1][23]`` clock pin, late arrival
     - 2.660 ns
     - 2.702 ns
   * - worst setup slack
     - -3.497 ns
     - -3.626 ns
   * - worst hold slack
     - -0.103 ns
     - -0.152 ns

The project's clock check is therefore about 0.04 ns stricter than the sign-off's own timing, and the
idle-listen power is computed with the newer tables. Which revision the sign-off should read is the kit's and
the flow's to settle; the flow and the sign-off agree with each other, which is why the ECO's second-round
extraction and the sign-off read the same setup slack in runs AF and AG.

Release bars
------------

``signoff run signoff/minerva_dem.toml --release -j 6 --out build/signoff/release`` ran on run AG's build from
15:46 to 16:09, beside the project's scripts, once the sign-off had written ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 223 s
   PASS  clocks       13 of 13 items passed, 346 s
   PASS  drc          3 of 3 items passed, 858 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       21 of 21 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS minerva_dem: 30 passed; not applicable: lock, frozen, levels, faults

The lock line (not applicable in the clone) is left out above. The release bars leave the kit's extra DRC
rules out at this size; the sign-off of ``make signoff`` ran them
and passed. The record check compared with ``runs/signoff.csv`` as run AG's sign-off had just written it, so
it passes by construction in this run and holds later runs to run AG. Release 1.4 is therefore ced4416.

What this does not show
-----------------------

- No second clean clone of ced4416 was built, so run AG's databases past placement were not compared with
  another run's.
- The crossing report times the paths with the flow platform's Liberty, as the sign-off does; the kit's later
  revision was not used for it.
- Hold is still repaired at a margin of 0.12 ns in the clock-tree stage (finding L9, open).
- The handshake itself is covered by the bench at the RTL and on the final netlist, which sees no wire delay;
  only the timing report shows the crossing paths against the bound.
