Runs
====

Every run below was made from a committed state, with the stage and thread count in its row. Placed
timing is at slow_1p08V_125C with ideal clocks, placement parasitics, 0.2 ns setup uncertainty and 5%
derates, as the flow's repair reports it. Signed-off figures (runs J and M) are those of ``signoff`` on
the routed, extracted layout, setup at the slow corner and hold at the worst corner of each mode.
Area is the placed standard-cell and macro area that the placer reports, or for runs J and M the standard
cell area and utilization that ``signoff`` reads from the final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - A
     - 7695213
     - global and detailed placement, no repair
     - -1.51
     - -681.2
     - not run
     - not run
     - not run
     - 1,759,750
   * - B
     - 5b985cd
     - placement, then timing repair by hand
     - -2.20
     - -352.6
     - +0.007
     - not run
     - not run
     - 1,623,096
   * - C
     - da0c2dc
     - placement with timing repair (``make place``)
     - -1.12
     - -363.7
     - +0.010
     - 0
     - not run
     - 1,430,247
   * - D
     - 47b64d9
     - placement with setup repair, no rebuffering (6 threads)
     - -1.02
     - -173.9
     - not judged (ideal clocks)
     - 0
     - not run
     - 1,418,816
   * - E
     - 9b37837
     - placement of ``make ci`` on a clean clone (8 threads)
     - -1.86
     - -197.5
     - not judged (ideal clocks)
     - not run
     - not run
     - 1,400,703

   * - F
     - 65498b7
     - stock clock tree and repair after it (6 threads)
     - -0.89
     - -219.8
     - +0.050
     - not run
     - not run
     - not read

   * - G
     - ba7ea4b (flow of bf0df35)
     - clock trunk, regional trees, padding and repair on run E's placement (4 threads)
     - -2.03
     - -111.6
     - +0.02
     - not run
     - not run
     - not read
   * - H
     - ba7ea4b (floorplan of b2c26b8)
     - placement with the west corridor, global routing after placement and after a stock tree (8 threads)
     - -0.71
     - -132.8
     - not judged (ideal clocks)
     - 2 after placement, 11 after the tree (0 at the derating of 43d5436)
     - not run
     - not read
   * - J
     - 73b7853 to the tree, 6194e28 from global routing
     - GDS and the whole sign-off (8 threads)
     - -0.76 placed, -1.613 signed off
     - -49.5 placed
     - -0.031 func, -0.927 shift
     - 226 at 0.55 and 0.4, 0 at the derating of 6194e28
     - 0 (router and DRC)
     - 1,362,428 cells, 63.6%
   * - K
     - f194be8
     - placement with a 0.45 ns slew limit, clock trunk, global routing (6 threads, stopped there)
     - -0.97 placed, -0.91 after the tree
     - -48.1 placed
     - not read
     - 1,649 after the trunk
     - not run
     - not read
   * - L
     - f36f8bc
     - placement with carry-save western lane products (6 threads)
     - +0.003 placed (-0.039 after the last detailed placement)
     - 0.0 placed
     - not judged (ideal clocks)
     - not run
     - not run
     - 1,527,900
   * - M
     - cea6746 (RTL of f36f8bc), sign-off at 00515f9
     - GDS and the whole sign-off (6 threads)
     - +0.003 placed, -1.149 signed off
     - 0.0 placed, -140.1 signed off
     - +0.010 func, -1.266 shift
     - 0
     - 0 (router and DRC), 1 LVS short
     - 1,334,658 cells, 63.0%
   * - N
     - 05eb1c8 (RTL of f36f8bc)
     - clock tree to GDS again on run M's placement, sign-off stopped by the session's end (6 threads)
     - -1.149 signed off
     - -153.9 signed off
     - -1.266 shift
     - 0
     - not run
     - not read
   * - O
     - 600286d
     - placement with the SRAM pin cells, global routing of the placed database (3 threads)
     - +0.001 placed, -0.77 at global route
     - 0.0 placed, -184.7 at global route
     - not judged (ideal clocks)
     - 0
     - not run
     - 1,619,006 (59%)
   * - T
     - trials on run N's placement
     - clock trees of our own at the clock-tree stage, one global and one detailed route (4 and 5 threads)
     - -1.116 at global route
     - -187.9 at global route
     - +0.034 at global route
     - 0
     - route stage stopped (ODB-0373)
     - not read
   * - P
     - d2be662
     - ``make signoff``, stopped in detailed routing when trial T showed the dont_touch fault (6 threads)
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not read
   * - Q
     - 729fbfd
     - GDS and the whole sign-off, trees of our own, re-balance of every leaf (6 threads)
     - -0.991 signed off
     - -74.0 signed off
     - met in both modes
     - 0
     - 0 (router), LVS clean
     - not read
   * - R
     - 9e35db1, from the ECO on ab4fc39
     - GDS and the whole sign-off, with the SRAM pin cells and wide upper clock nets (6 threads)
     - -0.770 signed off
     - -99.3 signed off
     - met in both modes
     - 0
     - 27 opens on wide clock nets
     - not read
   * - S
     - ce0e89c, run R's databases through detailed routing
     - ECO, GDS and the sign-off without DRC and mutants, wide nets routed again at the default width (8 threads)
     - -0.673 signed off
     - -81.9 signed off
     - met in both modes
     - 0
     - DRC not run, LVS clean
     - not read
   * - U
     - 4528274, run R's floorplan
     - placement with the timing-driven repair kept from its second round, tree and global route (6 threads)
     - -0.898 at global route
     - -40.0 at global route
     - not read
     - 0
     - not run
     - not read
   * - V
     - 2c90677 to 4688544, run S's routed database
     - ECO trials on the sign-off's parasitics, extracted and timed as the sign-off does (4 threads)
     - -0.445 (V4)
     - -8.1 (V4)
     - -0.107 (V4)
     - not read
     - router clean except V2
     - not read
   * - W
     - 432a059, clean clone, empty build
     - release run, ``make signoff`` with ``--record`` (10 threads, 8 sign-off jobs)
     - -0.643 signed off
     - -18.8 signed off
     - -0.024 (scan input, fast corner)
     - 0
     - 0, LVS clean
     - not read
   * - X
     - 4688544, run W's databases through detailed routing
     - ECO with the fanout buffers as sg13g2_buf_8, GDS and the whole sign-off (4 threads, 4 jobs)
     - -0.166 signed off
     - -3.0 signed off
     - -0.004 (SRAM address, fast corner)
     - 0
     - not finished, LVS clean
     - not read
   * - Y
     - 657f6ca and 9018660, run W's databases through detailed routing
     - two ECO rounds with weak drivers buffered and scan-input delay cells, final, sign-off slack and
       electrical only (4 threads, 4 jobs)
     - -0.142 signed off
     - -2.6 signed off
     - +0.057
     - 0
     - not run
     - not read
   * - Y3, Y4
     - trials on run Y's final database
     - a third ECO round, with ``buffer`` among the setup moves (Y3) or with buffers after weak drivers on
       failing paths (Y4), extracted and timed as the sign-off does (2 and 4 threads)
     - -0.182 (Y3), -0.112 (Y4)
     - -2.8 (Y3), -0.7 (Y4)
     - +0.056, +0.057
     - 0
     - not run
     - not read
   * - Z
     - 9018660 clean clone, empty build, then 60b733e in the same checkout
     - release run 1.1, ``make signoff`` with ``--record`` (10 threads, 8 sign-off jobs) and
       ``signoff run --release`` beside it (6 jobs)
     - -0.174 signed off
     - -1.9 signed off
     - +0.045 (shift, fast corner)
     - 0
     - 0, LVS clean
     - 1,358,476 (standard cells)
   * - ZT
     - f373af6's resize check, run Z's routed database
     - first ECO round only, extracted and timed as the sign-off does (3 threads)
     - -0.489 after round 1
     - -9.2
     - +0.046
     - 0
     - not run
     - not read
   * - Z2
     - 71cc79a, run Z's databases through detailed routing
     - two ECO rounds, final, sign-off slack, electrical and clocks, ``scripts/clock_check`` (6 threads)
     - -0.271 signed off
     - -7.1 signed off
     - +0.040
     - 0
     - not run
     - not read
   * - Z4
     - 0d52f9e's ECO (uncommitted then, same code), run Z's databases through detailed routing
     - two ECO rounds, final, sign-off slack, electrical and clocks, ``scripts/clock_check`` (4 threads)
     - -0.197 signed off
     - -1.1 signed off
     - +0.053
     - 0
     - not run
     - not read
   * - AA
     - 150af4f clean clone, empty build, to detailed routing; then 0d52f9e and 3f249ce in the same checkout
     - release run 1.2, ``make signoff`` with ``--record`` (10 threads, 8 sign-off jobs) and
       ``signoff run --release`` beside it (6 jobs)
     - -0.086 signed off
     - -1.2 signed off
     - +0.055 (func and shift, fast corner)
     - 0
     - 0, LVS clean
     - 1,360,649 (standard cells)
   * - AA1, AA2
     - 5a32a2b's ECO, then a third round of 6e4640a, on run AA's routed database
     - ECO trials, ``signoff --only slack,electrical,clocks`` (5 threads)
     - -0.024 (AA1), +0.044 (AA2) signed off
     - -0.045 (AA1), 0.0 (AA2)
     - +0.055
     - not run
     - not run
     - not read
   * - AB
     - 5a32a2b clean clone, empty build
     - release run 1.3, ``make signoff`` with ``--record`` (10 threads, 8 sign-off jobs) and
       ``signoff run --release`` beside it (6 jobs)
     - -0.225 signed off
     - -0.60 signed off
     - +0.059 (func and shift, fast corner)
     - 0
     - 0, LVS clean
     - 1,358,982 (standard cells)
   * - AB1, AB2
     - a third round of 6e4640a on run AB's ECO result, with the full move set (AB1) and by sizing alone (AB2)
     - ECO trials, ``signoff --only slack,electrical,clocks`` (5 threads)
     - -0.147 (AB1), -0.150 (AB2) signed off
     - -0.27 (AB1), -0.22 (AB2)
     - +0.059
     - not run
     - not run
     - not read
   * - AC
     - 933a5de clean clone, empty build
     - ``make route`` (10 threads); the ECO of e99896e stopped in its second round
     - not judged
     - not judged
     - not judged
     - 0
     - 0 after detailed routing
     - not read
   * - AB3 to AB6
     - the ECO's third and fourth rounds of 0bdd81f to 8c55fbf on run AB's final layout
     - ECO trials, AB6 with ``signoff --only slack,electrical,clocks`` (4 threads)
     - +0.029 signed off (AB6)
     - 0 (AB6)
     - +0.058 (AB6)
     - not run
     - not run
     - not read
   * - AC1
     - the clock-tree stage of 8c55fbf on run AC's placement
     - clock-tree stage (4 threads)
     - not judged
     - not judged
     - not judged (911 hold buffers)
     - not run
     - not run
     - not read
   * - AD
     - 8c55fbf clean clone, empty build; 6f94499 from the ECO on
     - ``make signoff`` with ``--record`` (10 threads); the ECO's first round stopped with GRT-0703
     - not judged
     - not judged
     - not judged
     - 0
     - 0 after detailed routing
     - not read
   * - AD1
     - run AD's routed database through the ECO of 9a6d326 (first round 4 threads, then 10), fill and GDS
     - every ``signoff`` group but drc (10 jobs) and the project's scripts
     - +0.004 signed off
     - 0
     - +0.006 (shift, typical corner)
     - 0
     - not run, LVS clean
     - 1,367,225 (standard cells)
   * - AD2
     - the clock-tree stage of dc26225 on run AD's placement
     - clock-tree stage (4 threads)
     - not judged
     - not judged
     - not judged (641 hold buffers)
     - not run
     - not run
     - not read
   * - AE
     - dc26225 clean clone, empty build; 64917ec from the ECO on
     - ``make route`` (10 threads), then ``make signoff`` with ``--record`` (10 threads, 8 sign-off jobs)
     - +0.040 signed off
     - 0
     - +0.024 (shift, fast corner)
     - 0
     - 0, LVS clean
     - 1,356,008 (standard cells)
   * - AF
     - ae3d79e on a copy of run AE's build through detailed routing
     - ``make signoff`` with ``--record`` (10 threads, 8 sign-off jobs)
     - +0.091 signed off
     - 0
     - +0.014 (shift, fast corner)
     - 0 (run AE's routing)
     - 0, LVS clean
     - 1,356,070 (standard cells)
   * - AG
     - ced4416 clean clone, empty build
     - release run 1.4, ``make signoff`` with ``--record`` (10 threads, 8 sign-off jobs) and
       ``signoff run --release`` beside the project's scripts (6 jobs)
     - +0.049 signed off
     - 0
     - +0.028 (func and shift, fast corner)
     - 0
     - 0, LVS clean
     - 1,356,783 (standard cells)

Records, by title (each record names its runs, the cause it found and the figures before and after):

- Cell count and MAC lanes
- Placed run B: unrepaired timing against repaired timing
- Placed run C: Booth multipliers and repair in the place stage
- Placed run D: fused lane products and repair without rebuffering
- Placed run E: DFE update stage and fused LMS products
- Run F: stock clock tree on the placement of run D
- Run G: clock trunk and padded regional trees
- Run H: west routing corridor (and global-route overflow)
- Runs J and M: first passes to GDS and sign-off (and the cause of run M's LVS short)
- Runs J and K: weak drivers on long lane nets (a slew limit in the place stage tried in run K and withdrawn,
  and the carry-save western lane products of run L)
- Run O: cells at the SRAM pins
- Run T: regional trees of our own (with the routed re-balance, tried on run N's databases)
- Runs Q, R and S: the regional trees of our own through sign-off (with the SRAM pin cells and the wide
  clock nets)
- Run U: fanout trees of the timing-driven placement
- Run V: the ECO on the sign-off's parasitics
- Run W: release 1.0 (and run X, the ECO of 4688544 on its databases)
- Run Y: the ECO of 9018660 on run W's routed database (and the third-round trials Y3 and Y4)
- Run Z: release 1.1 (and the trials ZT and Z2)
- Run AA: release 1.2 (and trial Z4)
- Run AB: release 1.3 (and the trials AA1, AA2, AB1 and AB2)
- Runs AC and AD: one netlist, the ECO's parasitics and the tops of the trees (and the trials AB3 to AB6 and
  AC1)
- Runs AE and AF: the branches of the tree stage and the trim's faster pads (and trial AD2)
- Run AG: release 1.4, the ring crossing at one clk_core period (and the two Liberty revisions)

``minerva_dem_place.png`` is the placed layout of run AG (``make picture``), and
``minerva_dem_final.png`` run AG's final layout (``make picture PICTURE_STAGE=final``), with the cells coloured by
unit and the trunk, gates and taps marked.
