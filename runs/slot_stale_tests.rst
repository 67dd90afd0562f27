================
slot_stale_tests
================

Bench tests for ring control's stale-slot rule (Awash-TNR block specification, No write-back snoop).
RTL of release 1.3 throughout (unchanged since 16c71de), bench at the commit that adds the tests.

The fault that passed
=====================

With the reset condition of ``slot_stale`` in ring_control inverted (``if (!(!rst_n))``), the
register is cleared in every cycle out of reset, so no validity check is answered as set after a
GEOMETRY change. At 8704da2 the bench passed with this fault in every run.

fetch_engine and write_back show which cases depend on the rule. A miss takes its
granule index when it enters the miss table, with W as it is then, and write-back takes each
block's granule when the block's first beat is packed. The rule therefore matters only in two
cases:

* a miss that entered the table before the change and waits on a granule completed by a block
  packed after it, which sets the bit at the new width
* a frame that reads a slot of the old geometry after FRAME[s] is written with HAVE = 1

geometry_changes_under_traffic (divergent) reached neither. Its changes came once the reference
frame was complete, so every check in flight was already answered.

A first try held ARREADY low while frame 1's descriptors were offered (4 x 3 to 8 x 3, then
8 x 3 to 16 x 3), and it also passed with the fault. A scratch build that printed each check in
fetch_engine (not committed) showed the cause. The miss table filled with frame 1's first 16
misses, all taken at the old width and answered set, and the blocks still in prefetch's descriptor
queue were numbered after the change, so they passed through. That try was dropped.

Tests added
===========

* smoke_ring, geometry_change_then_frame (8 x 3 and 4 x 6): streams 0 and 1 run two frames at
  4 x 3. GEOMETRY then changes while both are idle, FRAME[s] is written with F = 1 and HAVE = 1
  and no VALID_CMD, and the next frame must be filtered whole against slot 1 as it lies in memory
  under the new geometry.
* divergent, geometry_change_responses_held, the last change of geometry_changes_under_traffic:
  stream 0 runs frames 0 and 1 at 4 x 3 with every write response held, GEOMETRY changes to 8 x 3,
  and the responses are let through. The blocks in flight are counted and must all leave.

The bench keeps its own copy of the rule (``slot_stale`` in tnr_tb), so its read check lets a tile
of a stale slot be read before the bench has seen its granule complete.

Results
=======

``signoff run signoff/tnr.toml --only bench`` on the RTL as committed, and on a scratch copy with
the fault:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 RTL
     - slot_stale held at 0
   * - smoke_ring
     - pass. 48 blocks filtered after each of the two changes
     - ``BENCH FAIL hang in the frame after GEOMETRY changed to 8 x 3 and FRAME set HAVE: no block
       out for 10000 core cycles, 28 blocks in flight (12 not accepted)``
   * - divergent
     - pass. ``write responses held: 24 blocks accepted, 12 of them of frame 1``, then ``GEOMETRY
       changed to 8 x 3 with 16 blocks accepted, all out and answered 1963 core cycles later``
     - ``BENCH FAIL hang after GEOMETRY changed to 8 x 3 under traffic: no block out for 10000
       core cycles, 8 blocks in flight (0 not accepted)``
   * - the other ten runs
     - pass
     - pass

In the scratch build with the fault, the misses of frame 1 were all taken at width 4 before the
change. After it, the check of granule 2 (block row 1 at the old width) was repeated 1,330 times
and answered 0 each time, since write-back now set that granule's bit at index 4.

The twelve runs take 23.3 s of simulation together in the bench check above, and 32.6 s in the
check below, which ran beside the layout flow. Both are within the 40 s that sign-off allows.

``make ci-function THREADS=4`` on the committed bench and RTL passed lock, design, bench (18 of 18
items), coverage (lines 1,821 of 1,828, 99.6%, branches 703 of 706, 99.6%) and mutants (29 of 30
caught, 20 of 20 in control logic, survivor 30 in prefetch as before). The mutant check draws its
own faults, and the inverted slot_stale reset is not among them.

The fault was put in again on a second machine, in a scratch worktree of 66c7b71, and
``signoff run signoff/tnr.toml --only bench -j 4`` failed smoke_ring and divergent with the same
two messages as above (bench 16 of 18 items passed).

``.ci/run`` on a clean clone of 66c7b71, with an empty HOME and THREADS=4 (01:17 to 01:50 UTC),
passed 5 of 5 steps: function checks (lock not applicable, as the clone has no lock beside it;
design 14 of 14, bench 18 of 18, coverage 3 of 3, mutants 2 of 2), the flow to global placement,
the floorplan and scan targets, the floorplan check's failure on a bad input, and sign-off's early
checks on the placed database (placement, exceptions, constrained, sdc).

Not checked
===========

* The two tests were not run on release 1.2's RTL.
* Gate-level simulation with the new tests has not run on the synthesized or final netlist.
