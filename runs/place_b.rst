Placed run B: unrepaired timing against repaired timing
=======================================================

Run B took the RTL of commit 5b985cd through synthesis, floorplan, scan
insertion and global and detailed placement with the flow of commit 392d10f
(``make place``), then ran the flow's post-placement timing repair on the
result by hand (``do-3_6_place_repair_timing``, 8 threads). Timing is at
slow_1p08V_125C with ideal clocks, placement parasitics, 0.2 ns setup
uncertainty and 5% derates.

What the tools said
-------------------

Before repair, OpenROAD reported::

    wns max -3.69
    tns max -559.39

and after ``repair_timing -repair_tns 100``::

       0* |  ... |   -3.533 |     -604.6 |     -358.0 |    715 | u_equalize.u_lane_adder.slicer_q\[4\]$_DFFE_PP_/D
    final |  ... |   -2.200 |     -352.6 |      -35.5 |     39 | u_equalize.u_lane_adder.slicer_q\[7\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 52 hold buffers.

Diagnosis
---------

The floorplan stage removes the synthesis buffers and does no sizing, so the
unrepaired figures mostly measure minimum-size gates on long nets (slews of
1.8 to 2.3 ns on single nand gates in the worst paths). Repair brings 676 of
the 715 failing endpoints in. The 39 that remain are all the slicer-input
register at edge 11: the last FFE step's eight products per axis, the
accumulator, the final add, rounding and saturation in one cycle, with the
products of lanes 0 and 1 coming from the west half of the equalizer band.

Fix
---

The place stage now ends with the flow's timing repair (``mk/flow.mk``), so
placed figures are repaired figures, and the edge-11 stage of the lane adder
is being restructured so that the last step reaches it in carry-save form.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS (ns)
     - -3.69
     - -2.20
   * - TNS (ns)
     - -559.4
     - -352.6
   * - Failing endpoints
     - 715
     - 39
