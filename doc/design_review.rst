Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written, by reading and recomputing its budgets. Each finding below has its
failing case, its severity, what was changed, and the test or run that now
covers it. Bench runs are named as in ``design.json`` (``+test=NAME``).
Entries marked *open* have no covering run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - LMS updates timed in cycles: in Track, symbol n+1 already uses the
       update from e(n), and the fixed regressor offsets pick samples one and
       two symbols too old. The same happens at replay gaps and at the change
       from Replay to Track.
     - high
     - Updates are counted in symbols. The update from e(n) is applied just
       before symbol n+2 reads each tap, and the regressor offset follows the
       symbols that entered the delay line since n. The DFE taps and the
       phase loop follow the same rule.
     - bench ``qam64``, ``qam16`` (Train, Replay, Track, bit for bit against
       the model); equalizer unit bench with random gaps at 2, 3 and 4 lanes
   * - R2
     - Track write and read do not fit the replay slots: either the live path
       grows to 18 to 21 cycles or a tracked symbol meets the last replayed
       one in the MAC lanes with stale DFE feedback.
     - high
     - The interval counter is aligned to the symbol strobe. The capture
       write is the last cycle of an interval and the read the first.
     - bench ``workload`` (FIGURE live_latency_cycles), ``qam64`` (catch-up
       next to a capture write)
   * - R3
     - East port back-pressure: with llr_ready registered at its pin, a word
       is overwritten when llr_ready falls in a stream.
     - high
     - Output register and two-entry skid buffer, bypassed when empty; the
       read logic counts words in flight.
     - bench ``qam16`` (llr_ready dropped in every phase of a stream, random
       back-pressure)
   * - R4
     - Buffer fullness and symbols in flight ignored: a long stall in Track
       loses an LLR, a short burst ends with symbols never replayed, an abort
       leaves stale words for the next burst.
     - high
     - A read is issued only with room for it and every symbol in flight;
       Track returns to Replay; Drain waits for the burst end, equal
       pointers and the last LLR write; abort clears the pipeline before the
       gates close; capture stops at 1,024 waiting symbols with a status bit.
     - bench ``short``, ``overflow``, ``abort``, ``workload`` (stall that fills
       the LLR buffer)
   * - R5
     - A one-sided reset corrupts an access across the ring crossing.
     - high
     - Held address and data registers have no reset; the core reset is
       synchronized into clk_ring and withdraws the request; minimum reset
       lengths cover the synchronizers and the handshake.
     - bench ``reset_core``, ``reset_ring``, ``reset_both``
   * - R6
     - Back-to-back ring writes outrun the four-phase crossing.
     - high
     - The ring node answers not ready while the crossing is busy, and the
       ring master retries.
     - bench ``ring``
   * - R7
     - The acquisition gate opens after the one-cycle burst-start strobe, so
       acquisition misses it and can fire on a stale correlator peak.
     - medium
     - The always-on sample port holds each sample and the burst-start flag
       until the next valid sample; acquisition clears its state on its
       first cycle in Acquire.
     - bench ``short`` (offset_a and offset_b back to back, with different
       timing offsets and carrier offsets)
   * - R8
     - The west trunk tap at W/4 fell inside the symbol-buffer column.
     - high
     - The symbol buffer is split into a south-west and a north-west pair
       with the sample port and acquisition between them; the four taps lie
       on legal sites.
     - ``scripts/check_floorplan.py`` in CI
   * - R9
     - Regional trees built one by one differ by 0.35 to 0.47 ns and break
       the 0.6 ns skew budget.
     - high
     - A scripted step pads each shorter regional tree at its root to the
       longest, within a split of 0.10 ns between gates, 0.20 ns between
       trees, 0.15 ns within a tree and 0.15 ns of SRAM lead.
     - ``scripts/clock_check`` on the routed layout of run W (Run W: release 1.0, section Own checks): gate
       outputs within 0.036 ns, 0.372 ns of skew and 2.556 ns of insertion at the slow corner. Within a tree
       the late arrivals spread by up to 0.30 ns (symbol buffer), over the 0.15 ns of the split.
   * - R10
     - The equalizer band started at 56% while the east side was nearly
       empty.
     - high
     - Ring node, register bank and burst control move above the LLR pair;
       the equalizer band widens to x 750 to 1,450.
     - placed runs B and C, in the records Placed run B: unrepaired timing against repaired timing and
       Placed run C: Booth multipliers and repair in the place stage (global route of run C: no
       overflow, Metal3 at 66%)
   * - R11
     - Clocking the register bank in idle listen breaks the 15% power
       target.
     - high
     - The register bank has its own clock gate, opened for one cycle on
       each ring write and at burst start.
     - ``scripts/idle_power`` in ``make signoff``: idle listen at 4.0% of
       full-load standard-cell power on the final netlist of run M, 3.9% in
       run J (Runs J and M: first passes to GDS and sign-off, section Run M: the frozen RTL)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With llr_ready registered at its pin, the output register either shows
       a taken word twice or replaces a word before it is taken.
     - high
     - The raw llr_ready advances the output register and the skid buffer;
       the registered copy only throttles the SRAM reads.
     - bench ``qam16`` (handshake checked every cycle)
   * - S2
     - A phase correction due one replay interval after the error leaves one
       cycle for the whole phase loop at 4 lanes.
     - high
     - The correction from symbol n is first used by symbol n+4, in every
       state; the model counts it the same way.
     - bench ``qam64``, ``qam16``; derotator unit bench
   * - S3
     - Nothing defines the end of a burst, so a block that waits for
       sample_valid to stop never reaches Drain.
     - medium
     - A burst ends when sample_valid has been absent for 72 cycles; the
       front end must stop sample_valid after each burst.
     - bench ``short`` (a second burst start 74 edges after the first
       burst's last sample), ``abort`` (Drain)
   * - S4
     - Repeated training passes start from the phase and delay line of the
       previous pass, so extra passes do not help.
     - medium
     - At each pass start the phase accumulator returns to zero, pending
       phase and LMS updates are dropped, the delay line and decision history
       are cleared, and the taps are kept.
     - bench ``qam64``, ``qam16`` (four passes, bit for bit against the
       model)

Review of the routed layout
---------------------------

Routed run M (frozen RTL, Runs J and M: first passes to GDS and sign-off, section Run M: the frozen RTL) was
read against the requirements and the plan after its first whole sign-off. Each finding below has its failing
case from that run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The latest flop is reached 3.255 ns after the clk_core pin against 2.7 ns, with 0.932 ns of skew
       against 0.6 ns. The stock tree builder made binary trees 13 stages deep, and the trees were padded
       on placement parasitics only.
     - high
     - Regional trees of our own with four buffer stages to every flop, the long clock nets at twice the
       width and spacing, a re-balance of every tree on the routed parasitics at the head of the ECO, and a
       trim in the ECO's second round of the re-balance pads that came out late.
     - ``scripts/clock_check``, release run AB: insertion 2.607 ns and skew 0.497 ns at the slow corner
       pass. Release run AA, before the trim, missed insertion at 2.753 ns behind a re-balance pad on a
       long tree net, and the trim took that layout to 2.525 ns (trial AA1). Run AC's east always-on tree,
       one top buffer over 1,600 um, would have set the re-balance target at 2.678 ns; with the top stage
       split over 1,200 um and repeaters on wires over 600 um, trial AD1 reached 2.706 ns at an SRAM clock
       pin, 6 ps over the limit, because the tree stage padded one SRAM of four for all of them. With each
       root load padded on its own (dc26225), run AE reached 2.736 ns at a flop of the east always-on
       tree, whose branch spread wider than the trim's window; with a late pad given a faster master
       (ae3d79e), run AF passes at 2.698 ns, skew 0.406 ns, and release run AG (ced4416) at 2.590 ns, skew
       0.388 ns. *Closed* in release run AG
   * - L2
     - Setup misses by 1.149 ns at the slow corner (587 endpoints), from the slicer to the lanes' error
       copies under 0.93 ns of clock skew.
     - high
     - The clock fixes of L1. The timing-driven placement keeps its buffers from its second round only,
       and the ECO repairs on the sign-off's parasitics, with its fanout buffers set to sg13g2_buf_8.
     - ``signoff`` slack, run W: -0.643 ns through the ECO's sg13g2_buf_1 fanout buffers; run X, with
       them set to sg13g2_buf_8: -0.166 ns, 56 endpoints; run Y, with two ECO rounds and weak drivers
       buffered: -0.142 ns, 39 endpoints; release run Z: -0.174 ns, 31 endpoints; release run AA, with
       drivers on failing paths buffered: -0.086 ns, 28 endpoints; release run AB, with a 0.15 ns margin
       in the second round: -0.225 ns, 7 endpoints at the lane adder. A third ECO round met setup on run
       AA's layout (+0.044 ns, trial AA2) and gave -0.147 ns on run AB's (trial AB1). The ECO's repairs had
       timed the nets they changed by the wire-load model (trial AB3); with a placement estimate under the
       extraction, a useful-skew round and a fourth round, setup passes on run AB's layout (+0.029 ns,
       trial AB6) and on run AD's (+0.004 ns, trial AD1, every group but DRC). With the tree stage's
       branches fixed, run AE met setup at +0.040 ns, run AF at +0.091 ns and release run AG, from an empty
       build, at +0.049 ns, all SIGNOFF PASS. *Closed* in release run AG
   * - L3
     - In shift, the clk_ring flops clock about 2 ns ahead of the register bank's synchronizers, so hold
       misses by 1.266 ns and port skew on scan_clk is 1.741 ns against 1.2 ns.
     - high
     - The clk_ring tree is padded to the regional trees' arrival at the clock-tree stage and again in the
       ECO.
     - ``signoff`` slack and clocks, runs Q, R, S, W, Z, AA and AB
   * - L4
     - The symbol-buffer SRAM inputs slew up to 1.89 ns (limit 0.595 ns) and their outputs drive up to
       228 fF (limit 64 fF), because the capture registers and input drivers sat up to 880 um away.
     - high
     - ``flow/sram_pins.tcl`` moves each capture register and single-load driver in front of its pin, and
       buffers shared drivers at the pin, right after global placement and before the chains are stitched.
     - ``signoff`` electrical, runs R, S, W, AA and AB (no SRAM pin over its limits); placed run O. In run Z
       six outputs of the symbol buffer's SRAMs drove up to 343 fF, because the ECO's design repair sized
       their capture registers up and the legaliser moved them up to 215 um away. Since 0d52f9e the ECO
       buffers those registers' long outputs and sets a moved pin cell back (run AA: 10.4 fF worst, run AB:
       9.2 fF)
   * - L5
     - LVS finds one short between two nets of the equalizer, at two Via1 cuts 0.22 um apart that the
       extraction merges into one contact.
     - high
     - The detailed router keeps cuts of different nets 0.23 um apart on Via1 to Via4.
     - ``signoff`` lvs, runs Q, S, W, Z, AA and AB (clean)
   * - L6
     - Ten nets break the antenna ratio after the ECO reroutes them.
     - medium
     - The ECO repeats antenna repair and detailed routing until the check is clean, up to five rounds.
     - ``signoff`` antenna, runs Q, R, S, W, Z, AA and AB
   * - L7
     - Yosys stops on the final netlist, where a scan-enable tap net and its buffer share a name, so the
       gate-level bench, equivalence, crossings, power and IR never ran. The clock-pad cells' supply pins
       are left open.
     - high
     - The tap nets are named apart, and the trunk and pad cells are connected to the supplies when placed.
     - ``signoff`` gatesim, equiv, rtl, structure, crossings, power, ir and grid, runs Q, R, S, W, Z, AA
       and AB
   * - L8
     - ``runs/signoff.csv`` is never written, so the record check cannot hold later runs.
     - low
     - ``make signoff`` passes ``SIGNOFF_FLAGS`` to the command, and the release run used ``--record``.
     - ``runs/signoff.csv`` from run W, renewed by runs Z, AA and AB
   * - L9
     - Hold is repaired with a margin of 0.12 ns at the clock-tree stage, because the register that the port
       budgets count from depends on the corners loaded.
     - low
     - None at the clock-tree stage. The ECO repairs hold at the flow's 0.05 ns on the re-balanced trees,
       and puts a delay cell in front of each scan input's first flop whose functional hold slack is under
       0.10 ns, since the shift mode sees those flops 15 ps later (657f6ca).
     - Run W missed hold by 9 and 24 ps from ``scan_in[0]`` at the fast corner; runs Z, AA and AB meet
       hold in both modes (+0.045, +0.055 and +0.059 ns worst). In trial AD1 the worst setup path carries
       4.3 ns of the tree stage's hold delay cells (911 hold buffers on run AD's trees), and setup passes
       there by 0.004 ns only. Those cells came from one SRAM that the tree stage had left 2.1 ns late, not
       from the margin; with that fixed the stage inserts 641 (runs AE and AF) and 559 (run AG), and release
       run AG meets hold by 0.028 ns and setup by 0.049 ns. *Open* for the tree stage's margin of
       0.12 ns, since the reference register still depends on the corners loaded
   * - L10
     - One register drives the enables of three gates, and the register bank's gate is driven through an
       inverter.
     - medium
     - Each gate's enable register is kept apart through synthesis, and the bank's enable register has no
       reset, so it maps to a plain flop. The synthesis stage checks every gate's enable.
     - ``scripts/gate_enable_check.tcl`` in every synthesis, bench and mutants at f12b260
   * - L11
     - The routed picture in ``runs/`` is uniform grey and shows nothing of the placement.
     - low
     - ``scripts/layout_picture.py`` colours the cells by unit and marks the trunk, gates and taps.
     - ``runs/minerva_dem_place.png`` and ``runs/minerva_dem_final.png``, run AB
