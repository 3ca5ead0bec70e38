Placed run E: DFE update stage and fused LMS products
=====================================================

Run E is the placement of ``make ci`` on a clean clone of commit 9b37837,
with 8 threads. Against run D it has the DFE step shifted in its own stage
with a one-hot step-size select and a split, saturating tap update, and in
each lane one fused LMS product per axis (e_i x_i + e_q x_q and
e_q x_i - e_i x_q in one Booth array) with the tap update reduced to the
tap plus the clamped, shifted product.

What the tools said
-------------------

Setup repair in ``flow/place_repair.tcl``::

       0* | ... |   -3.029 |     -470.8 |     -611.0 |    904 | u_equalize.g_lane\[0\].u_lane.lms_q\[20\]$_DFFE_PN0P_/D
    final | ... |   -1.859 |     -197.5 |      -80.7 |    249 | u_equalize.g_lane\[0\].u_lane.lms_q\[21\]$_DFFE_PN0P_/D

Diagnosis
---------

The DFE tap registers, the worst endpoints of run D, no longer fail, and
the failing endpoints drop from 894 to 249. The worst slack got worse,
though: the fused LMS product in each lane is one Booth array with twice
the rows of a single product, and it now sets the worst path at -1.86 ns,
against -1.02 ns in run D. The next step is to register the fused LMS
product in carry-save form (the adds of the tap update can take the two
vectors) or to go back to two products per axis in the lanes while keeping
the new DFE update.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run E
   * - Die (um)
     - 2,268.00 x 1,141.56
     - 2,252.64 x 1,134.00
   * - Placed area (um2)
     - 1,418,816
     - 1,400,703
   * - WNS after repair (ns)
     - -1.02
     - -1.86
   * - TNS after repair (ns)
     - -173.9
     - -197.5
   * - Failing endpoints
     - 894
     - 249
