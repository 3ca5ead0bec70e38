Placed run C: Booth multipliers and repair in the place stage
=============================================================

Run C is ``make place`` at commit da0c2dc: synthesis with Booth multipliers,
the floorplan of ``flow/floorplan.py``, scan replacement and stitching,
global and detailed placement, and the flow's post-placement timing repair,
which the place stage now runs. Global routing was run afterwards on the
placed database by hand (``global_route -allow_congestion`` with the
adjustments of ``flow/fastroute.tcl``, 4 threads), to read the congestion.

What the tools said
-------------------

Synthesis, from ``signoff run signoff/minerva_dem.toml --only size``::

    pass cells: 75541 cells (at most 93000), buffers and ties aside; 62000 planned

Timing repair at the end of the place stage::

       0* | ... |   -1.670 |     -557.2 |    -1017.8 |   1142 | u_equalize.g_lane\[2\].u_lane.g_tap\[3\].g_present.value_q\[16\]$_DFFE_PN0P_/D
    final | ... |   -1.117 |     -363.7 |     -640.2 |   1113 | u_equalize.g_lane\[0\].u_lane.lms_rq\[15\]$_DFFE_PN0P_/D

Hold repair in the same step::

    final |       0 |      54 |            0 |    +0.1% |   0.010 |   0.000 | u_symbol_buffer.g_bank[1].u_sram.u_sram/A_DIN[34]

Global routing::

    Total          1678565        650895           38.78%             0 /  0 /  0

Diagnosis
---------

Booth multipliers took 25,000 logic cells out of the block and moved the
failing paths from the slicer input (run B) into the lanes. The endpoints
that still fail are the LMS tap update (product register, shift by the
step size, add, saturation, tap register), the LMS product registers and
the FFE product registers, all inside the four MAC lanes. The multipliers
themselves fill most of the 6.944 ns period at the slow corner, so every
control or wire delay in front of them shows up directly. Global routing
has no overflow, with Metal3 the busiest layer at 66%.

Placed timing therefore misses the aim of about 5% of the period
(-0.35 ns) by about 0.8 ns. The next changes are in the lanes: partial
products kept in carry-save form into the accumulator, and the tap update
split so that the variable shift is taken off the add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B
     - Run C
   * - Logic cells after synthesis
     - 100,511
     - 75,541
   * - Placed area (um2)
     - 1,623,096
     - 1,430,247
   * - WNS after repair (ns)
     - -2.20
     - -1.12
   * - TNS after repair (ns)
     - -352.6
     - -363.7
   * - Failing endpoints
     - 39
     - 1,113
   * - Global-route overflow
     - not run
     - 0
