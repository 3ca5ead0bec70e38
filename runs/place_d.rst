Placed run D: fused lane products and repair without rebuffering
================================================================

Run D is ``make place`` with 6 threads at commit 47b64d9. Against run C it
has the fused complex product in each lane (one Booth array per axis, the
product registers beside the lane adder, six operands at edge 11), and the
place stage repairs setup in its own hook with sizing, pin swaps and
cloning only, instead of the flow's post-placement repair. Global routing
was run on the placed database by hand, as for run C.

What the tools said
-------------------

Synthesis::

    pass cells: 73850 cells (at most 93000), buffers and ties aside; 62000 planned

Setup repair in ``flow/place_repair.tcl``::

       0* | ... |   -2.706 |     -743.6 |    -1031.7 |   1205 | u_equalize.g_lane\[0\].u_lane.g_tap\[3\].g_present.value_q\[2\]$_DFFE_PN0P_/D
    final | ... |   -1.024 |     -173.9 |     -264.4 |    894 | u_equalize.u_dfe.tap_i\[15\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Global routing::

    Total          1659637        615379           37.08%             0 /  0 /  0

Diagnosis
---------

Without the buffer chains that the flow's repair left in run C, the LMS
paths of the lanes improve, and TNS halves. The worst endpoints are now
the DFE tap registers: the DFE update multiplies the error by a past
decision, shifts by the step size and adds with saturation in one cycle.
The FFE tap updates in the lanes follow with the same structure. Both
shift by a step size that is constant for a whole burst, so the shift can
move off the add. Hold is not judged at placement, since clocks are still
ideal; the tree stage repairs it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Run D
   * - Logic cells after synthesis
     - 75,541
     - 73,850
   * - Die (um)
     - 2,276.64 x 1,145.34
     - 2,268.00 x 1,141.56
   * - Placed area (um2)
     - 1,430,247
     - 1,418,816
   * - WNS after repair (ns)
     - -1.12
     - -1.02
   * - TNS after repair (ns)
     - -363.7
     - -173.9
   * - Failing endpoints
     - 1,113
     - 894
   * - Global-route overflow
     - 0
     - 0
