===========
release_1_3
===========

The release run of release 1.3: a clone of main at 74e2030 (the RTL with all seven mends; later
commits change the bench, documents and proofs only) with an empty build/, ``make final THREADS=8
ROUTE_THREADS=11 ECO_THREADS=12``. The ECO rounds ran at 59082d7 (the tie fix below), and the clone
was then at 59082d7 for ``make -j 2 signoff THREADS=8 ROUTE_THREADS=11 ECO_THREADS=12
SIGNOFF_FLAGS=--record``; no stage input before the ECO rounds changed between the two commits.
Its picture is the final layout, ``release_1_3.png``.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak
     - result
   * - synthesis
     - 104 s
     - 0.4 GB
     - 81,478 cells, 27,600 um2; eight asynchronous-reset flops (the four reset synchronizers)
   * - floorplan, power grid, scan swap
     - 12 s, 91 s, 9 s
     - 1.8 GB
     - core 289.710 x 193.320 um, die 294.030 x 197.640 um (58,111 um2)
   * - placement
     - 374 s
     - 2.4 GB
     - 94,936 cells (15,221 flops), utilization 53.5%; core_clk -38.5 ps at SS on placement
       estimates, before the clock tree
   * - clock tree
     - 823 s
     - 2.2 GB
     - core_clk setup -0.9 ps on one endpoint at SS, hold +14.4 ps at FF
   * - shift-mode hold
     - 173 s
     - 2.2 GB
     - scan_clk hold +14.4 ps at SS
   * - global route (repair, shift-mode hold, check)
     - 557 s, 220 s, 119 s
     - 3.1 GB
     - overflow 0 (15.07% of the resource); core_clk setup -22.7 ps on 79 endpoints at SS in the
       check's own global route (+0.2 ps after the repair step), hold +13.1 ps at FF; 104,082
       cells, utilization 54.9%
   * - detailed route, 11 threads
     - 3,053 s
     - 37.5 GB
     - 0 violations (30,191, 4,841, 3,525, ..., 2, 6, 0 by iteration); 567,508 um of wire
   * - first functional ECO round, repair (first attempt)
     - 186 s, stopped
     - 3.9 GB
     - before: setup +10.0 ps at SS, hold +1.8 ps at FF, 31 slew misses, on extracted parasitics
   * - first functional ECO round (after the fix below)
     - repair 429 s, route 1,329 s at 12 threads
     - 6.2 GB, 10.1 GB
     - slew: 3 buffers on 3 nets; setup +18.6 ps after one sizing pass; 81 cells added or resized;
       route 9 passes, 0 violations at the end, 29 of 97,109 untouched wires changed
   * - second functional ECO round
     - repair 332 s, route 734 s, report 140 s
     - 6.9 GB
     - before: setup +12.3 ps, hold +7.5 ps, no slew miss; 7 delay buffers at SRAM write-data and
       scan inputs; after: setup +12.6 ps at SS, hold +12.0 ps at FF, no slew or capacitance miss;
       24 of 97,252 untouched wires changed
   * - shift-mode ECO rounds
     - repair 163 s, route 926 s; repair and route 276 s
     - 10.8 GB, 5.5 GB
     - scan_clk hold at FF -2.3 ps before, 127 hold buffers, +8.8 ps after the first round (4 of
       97,151 untouched wires changed); 9 delay buffers, +14.0 ps after the second (0 changed)

The worst path in the global-route check runs from the pix_out_ready port through the pixel
output's load enable to the 32 data flops: the enable logic (AND3, NOR2, AO21) was placed about
113 um west of the pin and of the data flops, and its net was routed through a wire buffer. The
repair step before it read +0.2 ps on its own global route. Extraction after detailed route read
+10.0 ps at SS, so detailed route gained what it usually does over the estimate.

The first ECO round stopped
===========================

The first functional round takes the slew branch (31 pins over the limit on extracted parasitics,
among them u_axi_bridge.u_w_fifo.storage[7][3]/SI at 431 ps, which the global-route check had
shown too). Its session then ended with exit status 1 inside repair_design, with no Tcl error::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [CRITICAL ORD-2008] unknown master term type
    ... (eight times, one per thread)

It stopped the same way at 1 and 8 threads, with placement estimates made before repair_design,
without the incremental global route and without the clock-mux step. A session of its own on the
same database and SPEF, with scan enable left free and the round's timing queries, ran
repair_design to the end. What was left was the branch's own edit before repair_design: after
splitting constant nets, it destroys every tie cell whose net has no other instance pin, with the
net. 34 tie cells of 7_route.odb drive a constant AXI output port alone (axi_arlen and the others
that the sign-off configuration allows as constant outputs), so the branch destroyed their nets
and left 34 ports without one, which repair_design met first. Earlier releases never took this
branch on a routed database (base_1_2d's rounds read no slew miss).

Fix (59082d7): a tie cell whose net drives a port is kept. With it the round's repair_design
inserted 3 buffers on 3 nets and went on to the setup and hold repair. The rounds were restarted
from 7_route.odb, whose stage hash did not change.

Final stage and sign-off
========================

The final stage took 264 s: 104,304 cells (14,173 buffers, SLVT 1.0%), cell area 13,754.5 um2,
utilization 55.0%, flow extraction setup +12.7 ps at SS and hold +12.3 ps at FF. The sign-off run
(--record, 22:06 to 22:55 UTC) ended::

    SIGNOFF FAIL tnr (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - sign-off figure
   * - setup, func, SS / TT / FF
     - +9.7 / +123.8 / +186.9 ps
   * - hold, func and shift, SS / TT / FF
     - +34.6 / +21.0 / +14.0 ps
   * - slack, electrical, corners, drc, routing, lvs, crossings, equiv, gatesim, bench
     - pass (45 of 45, 13 of 13, 11 of 11, 0 violations, 6 of 6, 7 of 7, 5 of 5, 6 of 6, 24 of 24,
       18 of 18)
   * - IR drop, power
     - 2.23% (15.6 mV); 82.17 mW at TT (macros 43.29, clock 11.33, leakage 1.94 mW), estimates
   * - rtl (final netlist against the RTL)
     - fail: 15 of 348 outputs (axi_wstrb) and 76 of 1,742 macro inputs unmatched, 249 registers
       differ (tile_cache fill_data 128, fetch_engine bucket 54, ...), 2,662 registers unmatched,
       10 undecided; clocks and resets 13,179 of 13,179 proved

The crossings check passed with the reset scheme narrowed to the three reset ports. gatesim ran the
twelve bench runs on the final netlist and passed, and equiv proved the final netlist equal to the
synthesized one. The rtl failure's cause was found later (``rtl_names.rst``): synthesis had merged
array words, and the check paired the merged words' flops with the wrong RTL elements by name. The figures were
written to the clone's runs/signoff.csv by --record and are not committed, since the run failed.

The project's checks ran beside it (make signoff-checks): scan-shift 8 of 8 chains, reset-xcheck
12 outputs known, clock-figures (core_clk insertion 315.2 ps at SS and 210.0 ps at FF, skew 40.0 ps at SS and 43.1 ps at FF, gate input
spread 0.7 ps), utilization 55.0%, SLVT 1.1%, enable rule FC 2, BL 2, WB 2, RC 1 gates, view-check
22 of 22, spare-table 1,168 spares in 61 clusters unchanged from placement: all passed.
idle-power failed to build its bench (Verilator internal error at a fork in the bench's AXI
timing check with --trace-saif); with that check rewritten (813f6e7) it passed on the same
database: 6.71% (5.260 of 78.344 mW).
