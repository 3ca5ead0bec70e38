Run U: fanout trees of the timing-driven placement
==================================================

Run U re-placed the floorplan of run R (9e35db1) twice in scratch checkouts of 4528274 with one change to
``flow/place.mk`` each, ``make place FLOW_THREADS=6``. U2 went on through ``make cts`` and the global router.
Run S, which used run R's placement, is the reference. Placed timing is the flow's own (placement
parasitics, slow corner), global-route timing is read from the router's guides with the same SDC.

Cause
-----

The timing-driven placement runs the design repair twice, at overflows of 0.63 and 0.19, and kept the
buffers of both rounds. The first round buffered 2,355 nets with 8,170 cells while the cells were still
clumped, and as the placement spread them the buffers of the control nets were strung out over the die.
Routed and extracted in run S, the slowest paths ran from ``u_burst_control.burst_start`` through eleven
buffers, most of them ``sg13g2_buf_1``, to the delay line of the equalizer.

.. code-block:: text

   [INFO GPL-0101]    Iter: 319, overflow: 0.632, keep resizer changes at: 1, HPWL: 2827921336
   [INFO RSZ-0038] Inserted 8170 buffers in 2355 nets.

Fix
---

``GPL_KEEP_OVERFLOW = 0.3`` keeps the repair of the second round only, so the trees are built once, at an
overflow of 0.19. With none kept (U1) the resizer of the placement stage built them alone, without the
placer's timing weights, and placed setup fell to -3.8 ns, so U1 was stopped in its timing repair.

.. list-table:: Placement and global route
   :header-rows: 1

   * - Run
     - Kept from
     - Placed WNS before and after repair (ns)
     - Repair buffers (buf_1, 2, 4, 8, 16)
     - Global route WNS (ns)
     - Global route TNS (ns)
   * - S (R's placement)
     - both rounds
     - -0.421 (140 endpoints), +0.003
     - 7,080, 625, 295, 237, 0
     - -0.722
     - -122.7
   * - U1
     - none
     - -3.820 (3,673 endpoints), stopped
     - not read
     - not run
     - not run
   * - U2
     - second round
     - -0.313 (60 endpoints), +0.006
     - 9,342, 1,017, 882, 706, 109
     - -0.898
     - -40.0

In U2 the worst path at global route is a single one from ``u_sample_in.held_valid`` to
``u_burst_control.symbol_index[6]``, through a hold pad of 0.67 ns that the clock-tree stage put on the flop's
output. Global-route overflow was 0 in both.

Not checked
-----------

U2 was not routed in detail, and no sign-off ran on it. The change went into the release run.
