Runs AE and AF: the branches of the tree stage and the trim's faster pads
==========================================================================

This record covers run AE, one ``make route`` from a clean clone of dc26225 followed by ``make signoff`` at
64917ec in the same build, and run AF, ``make signoff`` at ae3d79e on a copy of run AE's build through
detailed routing. Trial AD1 of the record Runs AC and AD left two misses: clk_core insertion at 2.706 ns
against 2.7 ns at a symbol-buffer SRAM, and setup at +0.004 ns on a path that carried 4.3 ns of hold delay
cells. Both came from one fault of the tree stage.

One SRAM eleven pads late
-------------------------

On run AD's clock-tree database (placement parasitics, slow corner) the symbol buffer's four SRAMs took
their clock at 1.707, 1.727, 1.732 and 3.801 ns. ``u_symbol_buffer.g_bank[3]`` alone sat behind eleven pads
(``clock_pad_symbol_buffer_srams_9`` to ``_33``). The tree stage's log showed why: in each of its eight rounds
the symbol buffer's SRAM mean was short of its goal (1.742, 1.834, 1.933, ... 2.232 ns), and each round padded
again.

``flow/clock_balance.tcl`` kept the loads of each root net in two branch lists, built with
``dict lappend branches $unit $kind $iterm``. Tcl's ``dict lappend`` takes one key, so the command appended
the kind and the pin to the unit's entry, and reading that entry back as a dictionary kept only the last
pin of each kind. The padding then moved one load for the mean of all of them. Until 8c55fbf each tree had
one SRAM buffer at its top and the fault did not show for the SRAMs; once the top stage split over
1,200 um, the symbol buffer's SRAMs hung on four root loads. The flop branches of the trees with several top
buffers (equalizer, register bank, east always-on tree) had been padded through their last load only since
the trees were built.

The hold repair of the tree stage, on that clock, put up to 4.3 ns of delay cells (sg13g2_dlygate4sd3_1,
0.62 to 0.87 ns each) on the paths into that SRAM's data inputs and on the logic they share with bank 2. The
ECO's re-balance then took the tree stage's pads out and brought the SRAM back to about 2.67 ns, while the
delay cells stayed. Trial AD1's worst setup path, from ``_331693_`` to
``u_symbol_buffer.g_bank[3].u_sram.u_sram/A_DIN[23]``, carried six of them and met by 0.004 ns.

Since dc26225 each load of a root net is a branch of its own: each flop branch is padded until its latest
flop meets the target, and each SRAM branch until it leads the tree's flop mean, as padded in the round, by
0.10 ns. On run AD's placement (trial AD2, the clock-tree stage of dc26225 at 4 threads):

.. list-table::
   :header-rows: 1

   * - Clock-tree stage, slow corner, placement parasitics
     - run AD (8c55fbf)
     - trial AD2 and run AE (dc26225)
   * - clk_core sinks, earliest to latest
     - 1.706 to 2.582 ns
     - 2.249 to 2.574 ns
   * - symbol-buffer SRAMs
     - 1.707 to 3.801 ns
     - mean 2.334 ns, flop mean 2.486 ns
   * - register bank flop mean
     - 2.094 ns
     - 2.465 ns
   * - tree-stage pads
     - 33
     - 43
   * - hold buffers of the tree stage
     - 911 (1,127 endpoints)
     - 641 (749 endpoints)
   * - setup endpoints failing before the stage's setup repair
     - 84 (-0.550 ns)
     - 10 (+0.034 ns after it)

Run AE's clock-tree database was byte-identical to trial AD2's (10 and 4 threads), and its placed database
to run AD's.

Run AE
------

Run AE was started at 01:23 (UTC) by ``make route FLOW_THREADS=10`` from a clean clone of dc26225 with an
empty build folder. Global routing ended with no overflow (6,457,910 um), and detailed routing at 02:18 with
no violation (4,918,138 um). ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` then ran
in the same build at 64917ec (a note-only commit after dc26225).

Its ECO needed two rounds. The first took the 43 pads of the tree stage out and padded 128 nets with 142
cells to a target of 2.435 ns; its own timing then read setup 0.000 ns and hold +0.050 ns. On the first
round's extraction setup read -0.101 ns (TNS -0.287 ns) and hold +0.029 ns, against -0.504 ns in trial AD1.
The trim took seven pads out and gave one a faster master, and on the second round's extraction setup read
+0.040 ns and hold +0.053 ns, so the third and fourth rounds were left out (FLW-0961).

The ECO, fill and GDS took 39 minutes (02:18 to 02:57), the sign-off with 8 jobs 72 minutes (to 04:09)
and the project's scripts 16 minutes (to 04:25). ``signoff`` gave **SIGNOFF PASS**, 30 groups passed (not
applicable: frozen, levels, faults, record), among them DRC with the kit's extra rules, LVS, antennas,
routing, slack (setup +0.040 ns at the slow corner, hold +0.024 ns in the shift mode at the fast corner),
clocks and electrical. It wrote 19 figures to its checkout's ``runs/signoff.csv``. ``make signoff`` still
failed, on ``scripts/clock_check``:

.. list-table::
   :header-rows: 1

   * - Script
     - Run AE (64917ec on dc26225's routing)
   * - clock_check, slow corner
     - insertion **2.736 ns** at ``u_burst_control.slot[1]`` (limit 2.7 ns), skew 0.442 ns; SRAMs 2.456 to
       2.546 ns
   * - clock_check, fast corner
     - insertion 1.192 ns, skew 0.195 ns
   * - idle_power
     - 3.8% (4.546 of 120.599 mW)
   * - scan_shift, reset_four_state, outline, views
     - 8 of 8, 8 of 8, 4 of 4, 53 of 53

One flop was late: ``u_burst_control.slot[1]`` in the east always-on tree. Below its re-balance pad,
``clock_pad_rebalance_46`` (sg13g2_dlygate4sd2_1, 0.454 ns), the tree reached its leaves from 2.526 to 2.683
ns on the first round's extraction. The trim keeps a pad whose removal or a faster master would take any leaf
of its branch below the target less 0.075 ns, and that branch is wider than the window, so the pad stayed.

Run AF
------

``flow/clock_trim.tcl`` (ae3d79e) now lets a late pad take a faster master while no leaf net of its branch
falls below the target less 0.30 ns, which keeps the total skew near 0.4 ns against its limit of 0.6 ns; the
insertion delay binds the late side. It also counts the pads that come out above and below a pad, where
before it left such a pad alone. Run AF copied run AE's build through detailed routing (the routing
stage's input hash is the same at ae3d79e) and ran ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` at ae3d79e from 03:18. Its first ECO round wrote a database byte-identical to run
AE's. Its trim took the same seven pads out and gave seven pads a faster master; the east always-on branch
above fell from 2.526-2.683 to 2.440-2.597 ns on the first round's extraction.

On the second round's extraction setup read +0.091 ns and hold +0.053 ns, so the third and fourth rounds
were left out. The ECO, fill and GDS ended at 04:04, the sign-off at 05:17 and the project's scripts at
05:33. ``make signoff`` ended with success (``runs/release_af_signoff.txt`` holds its summary and the
command's lines):

.. list-table::
   :header-rows: 1

   * - Check
     - Run AE (64917ec)
     - Run AF (ae3d79e)
   * - ``signoff``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup, slow corner
     - +0.040 ns
     - +0.091 ns
   * - hold, worst mode and corner
     - +0.024 ns (shift, fast)
     - +0.014 ns (shift, fast); func +0.024 ns (fast)
   * - DRC, LVS, antennas
     - 0, clean, 0 nets over
     - 0, clean, 0 nets over
   * - clk_core insertion, slow corner
     - 2.736 ns (fail)
     - 2.698 ns at ``u_symbol_buffer.bank_data[2][42]`` (pass)
   * - clk_core skew, slow and fast corner
     - 0.442, 0.195 ns
     - 0.406, 0.166 ns
   * - SRAM clock arrivals, slow corner
     - 2.456 to 2.546 ns
     - 2.456 to 2.546 ns
   * - gate balance, slow corner
     - 0.038 ns
     - 0.037 ns
   * - idle-listen power
     - 3.8%
     - 3.8% (4.547 of 120.594 mW)
   * - scan shift, reset, outline, views
     - all pass
     - all pass
   * - ``make signoff``
     - fails (clock_check)
     - passes

Insertion passes by 2 ps. The latest flop, ``u_symbol_buffer.bank_data[2][42]``, reads 2.655 ns on the
first round's extraction and 2.660 ns on the second's and on the sign-off's parasitics, in a plain timing
session; ``scripts/clock_check`` reads 2.698 ns, about 0.04 ns later, as the clocking note gives for run AB
(the cause of that difference was not analyzed). Run AE's late flop read 2.683 ns on the first round's
extraction, 2.697 ns on the sign-off's parasitics and 2.736 ns in the script. The flop sits behind two
re-balance pads, ``clock_pad_rebalance_113`` and ``_123``, both sg13g2_buf_2, the fastest master of the
trim, at 0.22 and 0.34 ns on the far ends of long tree nets; the trim had no faster step, and taking either
out would have left the branch's early leaves below the window. A stronger last master, or a removal
judged by the wider room as the faster masters are, would leave more margin.

What this does not show
-----------------------

- Run AF did not start from an empty build folder. Its stages through detailed routing are run AE's, made
  from a clean clone of dc26225; the routing stage's input hash is the same at ae3d79e, which is why
  ``make`` kept them. A release needs one ``make signoff`` of the closing commit from an empty build.
- Both runs repair hold at the clock-tree stage with a margin of 0.12 ns (finding L9, open).
- Only one layout was judged with the new trim; its 0.30 ns room below the target is argued from the skew
  limit, not from a sweep.
