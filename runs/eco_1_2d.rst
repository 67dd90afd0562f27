=============
Run eco_1_2d
=============

The ECO database of release 1.2: the filter bypass carried onto run base_1_2d's final database by
spare cells and metal only (eco/bypass_patch.rst). ``make VARIANT=eco -o eco-base final THREADS=8``
in the same clone as base_1_2d, at f785d9f, started at 15:40 UTC on 2026-12-27 once base_1_2d's
6_final.gds was written (``-o eco-base`` keeps make from looking at the base again while its
sign-off run went on). Synthesis of release 1.2's RTL (build/tnr_eco/1_synth.v) had run before, and
its inputs have not changed since. The bypass route now shows the router each held net's patches
(2069596). SRAM timing and power rest on typical-only views, so the figures that involve them are
estimates.

Patch and route
===============

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
     - result
   * - patch (eco/bypass_stage.tcl)
     - 117 s
     - 4.2 GB
     - the same patch as eco_1_2c: 50 spares used, 6 scan flops (renamed to the new registers) and
       44 gates (BUF 8, AND2 6, AO22 6, AOI22 5, INV 5, NOR2 5, OAI22 5, XOR2 2, NAND2 1, OR2 1);
       170 connections made, 126 removed; 105 nets changed, 44 of them new and 61 with their wires
       removed; no cell added, removed or moved; no spare farther than 25 um from its anchor
   * - route (flow/eco.tcl, route phase, 8 threads)
     - 1,868 s (31.1 min)
     - 10.2 GB
     - 5 passes, 140 nets routed (48, 33, 35, 1 and 23), 0 violations at the end. A spacing
       violation with VSS on M3 at (35.946, 58.843) um in pass 1 released 32 neighbour nets; in
       pass 3 the router found 4 violations (a spacing and end-of-line keep-out on M2 between a
       blend-lane net and eco_bypass_far_n3 at (207.563, 80.028) um), and 2 nets were routed again
       in pass 4. 28 of 97,335 untouched nets' wires changed, the released neighbours among them.
   * - timing reports, func and shift
     - 279 s and 225 s
     - 3.9 GB
     - below
   * - fill, final report, GDS
     - 367 s, 57 s
     - 4.3 GB
     - 104,257 cells, the base's count: the ECO adds no cell (picture eco_1_2d.png, 85 s)

Timing before and after, flow extraction
========================================

Before is base_1_2d's final database. Functional mode with both corners loaded (setup at SS, hold
at FF), shift mode with the fast corner alone and sign-off's port reference (runs/base_1_2c.rst,
Shift-mode reference).

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - base_1_2d
     - eco_1_2d
   * - func
     - setup, SS, core_clk
     - +19.6 ps
     - +20.5 ps
   * - func
     - hold, FF, core_clk
     - +14.0 ps
     - +10.4 ps
   * - shift
     - hold, FF
     - +14.0 ps
     - +9.8 ps
   * - both
     - slew and capacitance
     - no miss
     - no miss

Sign-off
========

``make VARIANT=eco -o eco-base signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (f785d9f), 17:34
to 19:00 UTC, alone on the machine but for the ECO database's project checks: **SIGNOFF PASS**,
tnr-eco, 29 checks passed; antenna, rebuilt, levels, faults and record not applicable (the record
run wrote its 20 figures to runs/signoff.csv, rows tnr-eco). Its first start, at 16:30 beside
base_1_2d's sign-off run and project checks, was stopped by the kernel's out-of-memory killer 17
minutes in, after frozen had passed (its main process at 21.5 GB, the base run's at 13.7 GB).

* Passed: lock, size, structure, design, equiv (6 of 6: 348 outputs, 15,113 registers' next states
  and 1,742 macro inputs proved equal to release 1.2's resynthesised RTL), crossings, bench,
  coverage, frozen (4 of 4: base_layers, pins, pin_order and outline with 0 changes against
  base_1_2d's final database, no except entry; 6 cells added and 6 removed, the renamed spare
  flops, 0 resized or moved, 133 nets rerouted), placement, electrical, parasitics, grid, slack,
  corners, lvs (7 of 7: 0 shorts, 0 of 97,463 nets open), gatesim (24 of 24), power, macros, drc
  (0 violations of the deck's 258 rules on 120 of 600 windows), mutants, ir, exceptions,
  constrained, clocks, sdc, rtl (6 of 6, against release 1.2's RTL), routing (6 of 6: 0
  router-checker violations, 0 shorts, 0 of 97,461 signal nets open), goals.
* eco_1_2c's short on M4 and its 33 routing markers are gone.

Sign-off timing (worst of each check):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup (worst of setup, output and recovery)
     - +20.5 ps (u_ring_control.set_stream[1] to u_fetch_engine.query_entry[15])
     - +154.3 ps
     - +213.6 ps
   * - func
     - hold
     - +30.1 ps
     - +19.7 ps
     - +10.4 ps (u_fetch_engine.bucket[3][0] to u_ring_control.cfg_rate[24] SI)
   * - shift
     - hold
     - +30.1 ps
     - +19.7 ps
     - +9.8 ps (u_reg_port.write_data[30] to u_ring_control.access_data[30] D)
   * - shift
     - removal
     - +58.2 ps
     - +33.0 ps
     - +17.3 ps
   * - both
     - slew, capacitance
     - no pin over (worst slew 290.4 ps of 320)
     - no pin over
     - no pin over (worst slew 301.8 ps; capacitance 18.5 of 23.0 fF)

Against base_1_2d's sign-off run: functional setup at SS +19.6 to +20.5 ps, functional hold at FF
+14.0 to +10.4 ps, shift-mode hold at FF +14.0 to +9.8 ps, slew unchanged. Power 82.17 mW at TT on
the workload (macros 43.29, clock 11.39, leakage 1.94 mW); static IR drop VDD 2.01% (14.1 mV), VSS
2.24% (15.7 mV); wire length 565,574 um (base_1_2d: 563,256 um), 1,029,912 vias.

Project checks (``make VARIANT=eco -o eco-base -o build/tnr_eco/6_final.odb -k -j 1 scan-shift
reset-xcheck clock-figures utilization slvt-share idle-power enable-rule view-check THREADS=2``,
17:38 to 18:43 UTC): all passed. scan-shift 8 of 8 chains; reset-xcheck 12 control outputs known;
clock-figures: core_clk insertion 314.7 ps at SS and 197.6 ps at FF, skew 45.3 and 32.7 ps, gate
spread 0.3 ps, scan_clk in shift 373.1 / 224.1 ps; utilization 55.0%; SLVT share 1.1%; idle-power
6.71% (5.257 mW idle against 78.337 mW at full load, TT); enable-rule FC 2, BL 2, WB 1, RC 2 gates;
view-check 22 of 22 on the hand-off views rebuilt from the ECO database.

Release run
===========

``make VARIANT=eco -o eco-base signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
SIGNOFF_OUT=build/signoff/tnr_eco_release`` in the same clone at c81780b (the ECO variant's stage
hashes, .synth.sha, .bypass.sha and .final.sha, read equal to the stored ones, so make ran no
stage), 22:06 to 23:23 UTC on 2026-12-27, after the base's release run and alone:
**SIGNOFF PASS**, tnr-eco, 30 checks passed; antenna, rebuilt, levels and faults not applicable.
The checks that passed are those of the record run above (frozen 4 of 4 with base_layers kept,
equiv 6 of 6, rtl 6 of 6, routing, lvs 7 of 7, drc among them), and record (22 of 22 items: the
run's main figures against the tnr-eco rows of runs/signoff.csv). Of the run's 116 figures in
report.json, every one equals the record run's but the RTL simulation's time (20.2 s, now 24.3 s),
so the tables above hold for this run too.
