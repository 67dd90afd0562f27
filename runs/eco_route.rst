======================================
ECO route on a routed block, eco_route
======================================

The ECO rounds could not route on this machine: in eco_alone (release_1_0's route_fix, 72 nets to
route) pin access took 18.9 minutes and the router's first iteration reached 36.4 GB at 20% of the
die, where it was stopped. Run eco_route traced the costs in scratch OpenROAD sessions on
release_1_1's routed database (trials x1 to x13), then in the flow's own rounds on trial_base's
routed database (build/eco_trial, 8 threads). It ended with ECO_REPAIR = 1 for the base flow.

Causes
======

Five causes were found, one behind the other.

* Pin access covers every pin of every net that the router knows, 354,165 pins of 102,931
  instances, whether or not the net is routed again::

    [INFO DRT-0267] cpu time = 01:15:16, elapsed time = 00:18:52, memory = 4891.01 (MB)

* The router reads each routed net's wires as route objects of its own, and in the first iteration
  every work unit of the die (3,700 of them) is initialized with the wires that cross it::

    Completing 20% with 0 violations.   elapsed time = 00:12:39, memory = 36408.52 (MB).

* The router stretches the first and last gcell of each direction to the die's edges. On a gcell grid
  cut to a tile, the work units along the cut therefore spanned the rest of the die. For 6 nets in
  40.5 x 18.2 um of trial_base the first iteration peaked at 15.0 GB, and the second passed 32 GB
  within 20 s, in a session of its own as in the flow's (where it was killed at 49 GB)::

    Completing 70% with 2 violations.   elapsed time = 00:00:22, memory = 13305.93 (MB).
    [INFO DRT-0195] Start 1st optimization iteration.
    Completing 10% with 3 violations.   elapsed time = 00:00:13, memory = 23829.74 (MB).

  This is the "11 GB whatever the tile's area" of the trials on release_1_1.

* The router reads the design once a session and afterwards follows only moved and removed cells.
  The second tile of a session therefore saw the first tile's held nets still special and without
  pins, and stopped (DRT-0215 on each pin, then DRT-0218). The x13 crash was the same.

* Held wires were copied into a scratch child block and appended back. dbWire append copies nothing
  across blocks (ab_ar_ready came back with 0 of its 76 words), so every held wire would have been
  lost. The round trip reported by the first version of this record did not hold, and its test was
  not traced again.

Two smaller faults came out on the way. Guides created again lost their via layer and the flag of a
guide on a pin, which write_guides does not keep either. In trial_base's shift round the incremental
global route left 6 of 107 changed nets without guides, and a second incremental pass over them
gave none.

Fix
===

* Every net that keeps its wires is held: made special, its pins disconnected and its wire detached
  from it, so the router neither reads nor accesses it. Its shapes within 10 um of the tile are
  added as special wires, which the router takes as fixed. After the pass the wire is attached
  again, the same object, so it cannot change.
* The changed nets are grouped by 100 um tiles, and each tile is routed in a session of its own on a
  gcell grid and a die area cut to its guides and 5 um.
* Guides are saved and restored with every field (eco_save_guides).
* A held net named in a violation is released and routed again in a later pass, with its guides from
  the saved file. A net is routed at most three times.
* Nets without guides after the incremental global route get guides over their pins' box.
* Each pass's session keeps a digest of every held wire's words, and a last session compares them,
  so the report counts the untouched nets whose wires changed.
* The repair, the passes and the timing after them run in separate sessions (flow/eco.tcl), so the
  router never shares a session with the parasitics and the timing graph.

The reported "wires removed 0" of the first flow round was traced: repair_timing and the buffer
insertion remove the wires of the nets whose pins they change themselves, so the script found
none left to remove (trial_base, functional round: 26 removed by the repair, 0 by the script).

Functional round on trial_base
==============================

Run eco_trial: ``make eco`` stages on trial_base's 7_route.odb with ECO_REPAIR = 1, setup margin 18 ps
and hold margin 10 ps at 8 threads.

.. list-table::
   :header-rows: 1

   * - session
     - time
     - peak memory
     - result
   * - repair (extraction, timing, repair, incremental global route)
     - 346 s
     - 4.3 GB
     - setup +12.7 -> +19.0 ps by 3 resized cells; hold +1.5 -> +10.1 ps by 15 buffers on 20 endpoints;
       41 nets to route
   * - pass 1, 14 nets, 97.5 x 64.4 um
     - 173 s
     - 5.4 GB
     - 0 violations
   * - pass 2, 5 nets, 51.3 x 35.3 um
     - 99 s
     - 3.6 GB
     - 0 violations
   * - pass 3, 6 nets, 22.8 x 96.3 um
     - 87 s
     - 3.7 GB
     - 0 violations
   * - pass 4, 10 nets, 34.8 x 75.8 um
     - 115 s
     - 4.0 GB
     - 0 violations
   * - pass 5, 6 nets, 40.5 x 18.2 um
     - 97 s
     - 3.7 GB
     - 1 short between a new net and a held net, both routed again
   * - pass 6, 2 nets, 29.1 x 13.7 um
     - 63 s
     - 3.3 GB
     - 0 violations
   * - all passes and the wire check
     - 679 s
     - 5.7 GB
     - 0 violations; wires of untouched nets changed: 1 of 97,174 (the held net of pass 5)
   * - timing after (extraction)
     -
     -
     - setup +19.0 ps at SS, hold +9.7 ps at FF

Hold repaired to +10.1 ps read +9.7 ps once routed, so the base flow's functional hold margin is
12 ps. Trial_base's extraction in the flow read setup and hold equal to sign-off's, in both modes
(sign-off of trial_base's final database, parasitics and slack only: setup +12.651 ps at SS, hold
+1.466 ps at FF in func and in shift on the same scan input, as the flow's figures).

Shift-mode round on trial_base
==============================

In shift mode at FF, trial_base after the functional round had 4 endpoints below 10 ps, 34 below
12 ps, 116 below 14 ps, 2,256 below 16 ps and 6,168 below 18 ps. A first try at 18 ps was stopped
at its repair. The base flow's shift margin is 14 ps, a round of about 100 buffers.

The round at 14 ps (the flow as committed in 28fa729, 8 threads, beside the base run's detailed
route at 11 threads and a CI run at 4 on the 15 cores) put 100 hold buffers on 116 endpoints, and
detailed placement moved 7 cells, which left 216 nets to route in 9 passes. Two earlier tries of
this round found faults that are fixed in that commit: a hold buffer placed under an M5 strap's via
stack kept an M3 spacing violation to VSS through 20 router iterations, and a held net whose guides
the functional round had dropped could not be released.

.. list-table::
   :header-rows: 1

   * - session
     - time
     - peak memory
     - result
   * - repair
     - 240 s
     - 5.3 GB
     - hold +7.5 -> 14 ps margin, 100 buffers; every net given guides by the global route
   * - pass 1, 38 nets, 102.0 x 100.3 um
     - 318 s
     - 6.4 GB
     - 1 short with a held net, both routed again in pass 2
   * - pass 2, 2 nets
     - 114 s
     - 4.2 GB
     - 0 violations
   * - pass 3, 13 nets, 86.1 x 86.1 um
     - 221 s
     - 4.1 GB
     - 0 violations
   * - pass 4, 112 nets, 110.6 x 104.9 um
     - 539 s
     - 9.6 GB
     - 1 violation, 2 nets routed again in pass 5
   * - passes 5 to 9, 2 to 24 nets each
     - 40 to 227 s each
     - 2.6 to 5.4 GB
     - 0 violations at the end
   * - all passes and the wire check
     - 1,851 s (30.8 min)
     - 10.0 GB
     - 0 violations; wires of untouched nets changed: 3 of 97,108 (net10156, net20574 and the clock
       leaf net clknet_leaf_51_clock_arm_bl_2_1, each released after a violation with a new net)
   * - timing after (extraction)
     -
     -
     - hold +9.8 ps at FF on one scan input (u_tile_cache.fill_data[0][135]/SI); the next endpoint at
       +13.4 ps (a macro data input), the rest at +14.0 ps or more

A round of 100 cells therefore takes about 40 minutes at 8 threads with the repair and the timing
after it, and its router stays under 10 GB.

The endpoint at +9.8 ps had been left by repair_timing: it buffered a sibling load of the scan
input's net and judged the input repaired on the estimate of that net, whose wire it had removed.
A second round of the same kind left it at +9.8 ps again. Each mode now has a second round
(Makefile, ECO ROUNDS ON THE ROUTED DATABASE), and the second shift-mode round first puts a delay
buffer right in front of every endpoint still under the margin, as the global-route stage does for
port paths. On trial_base that round took 2 buffers (the scan input at +9.8 ps and a macro data input
at +13.4 ps), routed 3 nets in 2 passes in 243 s with a 3.8 GB peak and changed no untouched wire,
and shift-mode hold at FF read +14.0 ps after it.

The bypass patch on trial_base
==============================

Run eco_bypass_trial: eco/bypass_stage.tcl on trial_base's database after both shift-mode rounds
(build/eco_trial/7_eco.odb, no fill), then the route sessions of flow/eco.tcl at 4 threads beside
the detailed route of run trial_base2 and a CI run.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
     - result
   * - patch in an incremental global route
     - 54 s
     - 2.3 GB
     - 6 spare flops and 40 spare gates used, 100 nets changed (40 new, 60 with wires removed),
       every net given guides by the global route
   * - route, 8 passes
     - 2,009 s (33.5 min)
     - 8.6 GB
     - 0 violations; wires of untouched nets changed: 2 of 97,265
   * - timing after (extraction), func
     - 
     - 
     - setup +19.0 ps at SS, hold +12.5 ps at FF; 5 slew misses
   * - timing after (extraction), shift
     - 
     - 
     - hold +14.0 ps at FF; 5 slew misses

The slew misses are on the bypass bits: cfg_bypass[3]'s spare flop (SDFHx1) drives its loads and
the relay buffer halfway to the weight queue, and the extraction read up to 332.2 ps at the relay's
input against the limit of 320 ps, where the placement estimate of the patch had read none over.
The patch needs a spare buffer at each of these flops as well. Not run on it: the sign-off checks,
fill and GDS.

With a spare buffer beside each bypass flop (44 gates, 105 nets; run eco_bypass_trial2, the same
base) the patched netlist passed sign-off's equiv again (6 of 6), but the route did not finish. Two
base nets that the patch reuses (u_ring_control.reg_index[3]'s OR2 output and cfg_rate[31]'s AO21
input) kept M3 spacing violations to VDD and VSS at pins under M5 strap columns through three
passes, and the round stopped at its limit of three attempts a net (1,110 s, 8.1 GB). The first
patch had routed the same reg_index[3] net clean at its second attempt. Slew after this patch was
not measured.

Both failing pins lie under a strap, where the via stacks from the M2 rails to M5 leave little
room on M3, and every wire around them was held. The original route had reached the same pins
because it could move its neighbours. Two changes followed:

* Nets whose wires come within ECO_NEIGHBOUR of a violation with VDD or VSS are routed again with
  it in the next pass (flow/eco_route.tcl). The ECO variant sets it to 0.5 um; the base flow's
  rounds keep 0, as in the trials.
* Spare cells keep 0.27 um clear of each M5 strap (flow/spares.tcl), as the rounds' new cells do.
  This applies from base_1_2 on, and was not tried on trial_base.

Run eco_bypass_trial3 repeated eco_bypass_trial2 through the ECO variant's make rule
(``make VARIANT=eco ... build/eco_bypass_trial3/7_eco.odb``, the same base and patch, 4 threads),
beside the base_1_2 flow at 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
     - result
   * - patch in an incremental global route
     - 37 s
     - 2.3 GB
     - 6 spare flops and 44 spare gates, 105 nets changed (44 new, 61 with wires removed)
   * - pass 1, 48 nets, 126.5 x 83.2 um
     - 825 s
     - 7.7 GB
     - 2 violations with the grid at the same two pins; 61 neighbour nets released
   * - pass 2, 63 nets, 143.1 x 63.3 um
     - 1,015 s
     - 7.4 GB
     - 0 violations
   * - passes 3 to 7 (34, 23, 1, 1 and 2 nets)
     - 1,050 s
     - 8.3 GB
     - 0 violations at the end; a violation between routed nets in passes 4 and 6, each cleared in
       the next pass
   * - route, all sessions
     - 2,977 s (49.6 min)
     - 8.7 GB
     - 0 violations; wires of untouched nets changed: 62 of 97,264 (61 of them the released neighbours)
   * - timing after (extraction), func
     - 237 s
     - 2.9 GB
     - setup +19.0 ps at SS, hold +12.5 ps at FF, no slew or capacitance miss
   * - timing after (extraction), shift
     - 298 s
     - 2.9 GB
     - hold +14.0 ps at FF, no slew or capacitance miss

The buffers beside the bypass flops removed the five slew misses of eco_bypass_trial. The route
took longer than the first patch's (33.5 min), mostly in the two passes over the large western
group.

Sign-off's equiv and frozen checks were run on the routed result (``signoff run ... --only
frozen,equiv`` with a scratch variant whose start database is trial_base's 7_eco.odb). trial_base
still carries two delay buffers named 7_eco_delay_N from before that name was fixed, which
sign-off's Verilog read rejects, so those two cells and their nets were renamed in copies of both
databases first. equiv passed 6 of 6 items against the resynthesised RTL, and frozen passed 4 of 4
(base_layers, pins, pin_order, outline) with no except entry, the six renamed spare flops included.
rtl, fill and the other checks were not run on this trial. The make rule for fill, outputs and GDS
ran on it (8.6 min to GDS); since trial_base has no fill, that step added fill here and shows
nothing about the base's.

Decision
========

ECO_REPAIR = 1 in the base flow, with ECO_SETUP_MARGIN = 18 ps, ECO_HOLD_MARGIN = 12 ps and
ECO_SHIFT_HOLD_MARGIN = 14 ps, ECO_THREADS = 8, and two rounds in each mode.

Earlier trials on release_1_1
=============================

.. list-table::
   :header-rows: 1

   * - trial
     - nets to route
     - pin access
     - first iteration
     - peak memory
     - result
   * - eco_alone (release_1_0), routed nets as they are
     - 72
     - 18.9 min
     - 20% after 12.7 min
     - 36.4 GB
     - stopped
   * - x1, nets held, whole die
     - 200
     - 25 s
     - 5.8 min, 55 violations
     - 15.7 GB in the first iteration, 22 GB in the sixth
     - stopped at 22 GB with 9 violations left
   * - x4, nets held, tile of 108 x 104 um
     - 88
     - 18 s
     - 2 min, 27 violations
     - 15.6 GB
     - crash at write-back (pins connected)
   * - x8, tile of 36 x 43 um
     - 20
     - 10 s
     - 2.3 min, 5 violations
     - 12.6 GB
     - crash at write-back (pins connected)
   * - x10, as x8 with pins disconnected, power grid removed (test only)
     - 20
     - 12 s
     - 1.5 min, 0 violations
     - 11.9 GB
     - pass 132 s
   * - x13, 100 buffers over the die, first tile
     - 88
     - 15 s
     - 2.7 min, 39 violations
     - 17.6 GB in the second iteration
     - second tile crashed (a second pass in one session)

These trials ran with the cut grid but the full die area, and with held wires copied into a child
block, so their memory and their "no held wire changed" results are superseded by the figures above.
