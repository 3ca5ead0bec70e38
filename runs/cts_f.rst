Run F: stock clock tree on the placement of run D
=================================================

Run F is ``make cts`` with 6 threads at commit 65498b7, whose RTL differs
from run D's only by element-wise assignments that Icarus needs. It takes
the placement of the same flow through the flow's stock clock tree
(``clock_tree_synthesis`` with clusters of 8 and 100 um buffer distance,
one tree per gated clock net) and the repair that ``flow/post_cts.tcl``
runs after the constraints are read again with the tree built. It is a
first look only: the planned trunk with its taps and regional padding is
not built, and neither insertion delay nor skew was measured.

What the tools said
-------------------

Tree::

    [INFO CTS-0010]  Clock net "clk_eq_west" has 1740 sinks.
    [INFO CTS-0010]  Clock net "clk_eq_east" has 1775 sinks.
    [INFO CTS-0008] TritonCTS found 13 clock nets.

Repair after the tree, setup and then hold::

       0* | ... |   -1.332 |     -253.6 |     -347.9 |    949 | u_equalize.u_dfe.tap_i\[2\]$_DFFE_PN0P_/D
    final | ... |   -0.890 |     -219.8 |     -325.4 |    950 | u_equalize.u_lane_adder.operand_i\[22\]$_SDFF_PP0_/D
    final |       0 |     207 |            0 |    +0.2% |   0.050 |   0.000 | u_east_port.skid_data[1][14]$_DFFE_PP_/SCD

Diagnosis
---------

With propagated clocks and the repair that the tree step runs, setup ends
0.13 ns better than at placement in run D, and hold is met at the fast
corner with 207 hold buffers. The register bank's gated clock carries 730
sinks and both equalizer clocks about 1,750 each, so the regional trees
are far from equal in size, as design-review finding R9 expects. The
trunk script and the padding step must come before these figures count.
