==================
Run trial_base2
==================

The first whole base run with the ECO rounds on: ``make -j 2 signoff THREADS=8 ROUTE_THREADS=11
SIGNOFF_FLAGS="--release --record"`` from a clean clone of 8526c2d with an empty build/, started at
14:49 UTC. It is a trial, not the release run of base_1_2: its checkout was moved forward to 28fa729
at 16:23, during its detailed route, which changed only the ECO scripts and the eco/ folder, and its
ECO rounds were started again from 2ee6996 after a failure (below). Release 1.2's base RTL comes
from build/base, and the tree groups hold 1,250 sinks (trial_base had 1,200).

Figures
=======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis to the shift-mode stage
     - 45 min
     - 2.3 GB
     - 1,120 spares in 56 clusters (1.38% of 81,135 logic cells); after the tree core_clk setup
       +0.4 ps at SS, hold +14.8 ps at FF on the placement estimate
   * - global route with repair
     - 17 min
     - 3.1 GB
     - overflow 0 (14.99% of the resource); core_clk setup -1.2 ps on 7 endpoints at SS, hold
       +11.6 ps at FF; no slew or capacitance miss
   * - detailed route, 11 threads
     - 101 min (router 92.2 min)
     - 37.3 GB
     - 0 violations
   * - first functional ECO round, extraction
     - 3 min
     - 4.2 GB
     - setup +14.8 ps at SS, hold +0.7 ps at FF; stopped in setup repair (below)

The global-route figures are those of the functional pass's summary (6_grt_summary.rpt); the
extraction figures are the ECO round's own (7_eco_func.rpt).

ECO round failure
=================

The functional round's setup repair (margin 18 ps, +14.8 ps before) stopped at its first move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_ring_control.set_stream[0]$_SDFFE_PN0P_/QN' ... found route to 1 pins, expected 5

repair_timing's rebuffering builds its buffer trees from global routes, and on a routed database
the incremental global route restores those only in part (GRT-0304 warnings of the same kind came
in trial_base's rounds). On trial_base the same step resized 3 cells and never tried to rebuffer.
Commit 2ee6996 repairs setup in the rounds by sizing alone (-skip_buffering, -skip_gate_cloning,
-skip_buffer_removal). The rounds were started again at 17:46 from 2ee6996 with ``make -o
build/tnr/7_route.odb eco``, so that the routed database was kept (port_hold.tcl, an input of
the global-route stage, had changed in between without a change of function there).

The rounds (ECO margins 18 / 12 / 14 ps, 8 threads, beside a CI run and the bypass trial):

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - route
     - result
   * - func, first
     - 324 s; setup +14.8 -> +19.4 ps by 2 Vt swaps; 100 hold buffers on 119 endpoints
     - 1,102 s, 6.8 GB, 7 passes, 0 violations; 4 of 97,188 untouched wires changed
     - hold +8.4 ps at FF after routing (the repair's estimate was +12.1 ps)
   * - func, second
     - 253 s; 5 cells
     - 271 s, 4.3 GB, 0 violations; no untouched wire changed
     - setup +19.4 ps at SS, hold +11.9 ps at FF (extraction, 221 s)
   * - shift, first
     - 227 s; hold +8.0 ps before, 89 cells
     - 1,200 s, 8.7 GB, 9 passes, 0 violations; 4 of 97,307 untouched wires changed
     - shift-mode hold +12.0 ps at FF after routing
   * - shift, second
     - 294 s; 6 delay buffers in front of the endpoints under 14 ps (12.0 to 13.9 ps)
     - running at the session's stop
     -

So this base reaches the targets in the flow's extraction after the rounds that finished: setup at
SS above release 1.1's +15.5 ps, and hold at FF above +10 ps in both modes. Functional hold needed
its second round too. The second shift round of this run names its buffers 7_eco_delay_N, which
sign-off's Verilog reader rejects (a name must begin with a letter); 59d1f9c names them
eco_7_eco_delay_N.

Not run
=======

Fill, GDS, the sign-off run and the project's checks were not reached before the session's stop.
The picture is the placement (runs/trial_base2.png).
