==============
Run eco_1_2c
==============

The ECO database of release 1.2: the filter bypass carried onto run base_1_2c's final database by
spare cells and metal only (eco/bypass_patch.rst). ``make VARIANT=eco -o eco-base final THREADS=8``
in the same clone as base_1_2c, at e3733ab, started at 09:43 UTC on 2026-12-27 once base_1_2c's
6_final.gds was written (``-o eco-base`` keeps make from looking at the base again while its
sign-off run went on). Synthesis of release 1.2's RTL (build/tnr_eco/1_synth.v) had run before, and
its inputs have not changed since. SRAM timing and power rest on typical-only views, so the figures
that involve them are estimates.

Patch and route
===============

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
     - result
   * - patch (eco/bypass_stage.tcl)
     - 106 s
     - 4.2 GB
     - 50 spares used: 6 scan flops (renamed to the new registers) and 44 gates (BUF 8, AND2 6,
       AO22 6, AOI22 5, INV 5, NOR2 5, OAI22 5, XOR2 2, NAND2 1, OR2 1); 170 connections made, 126
       removed; 105 nets changed, 44 of them new and 61 with their wires removed; no cell added,
       removed or moved; no spare farther than 25 um from its anchor
   * - route (flow/eco.tcl, route phase, 8 threads)
     - 2,101 s (35.0 min)
     - 10.2 GB
     - 5 passes, 142 nets routed (48, 33, 35, 3 and 23), 0 violations. A spacing violation with the
       grid in pass 1 released 32 neighbour nets; in pass 3 a short with a held net's bare pin
       (the SE pin of weight_queue[2][6] in the first SAD group) released the net that owns it.
       29 of 97,335 untouched nets' wires changed, the released neighbours and pin owner among
       them.
   * - timing reports, func and shift
     - 267 s and 193 s
     - 3.9 GB
     - below
   * - fill, final report, GDS
     - 344 s, 49 s
     - 4.3 GB
     - 104,257 cells, the base's count: the ECO adds no cell

Timing before and after, flow extraction
========================================

Before is base_1_2c's final database. Functional mode with both corners loaded (setup at SS, hold
at FF), shift mode with the fast corner alone and sign-off's port reference (runs/base_1_2c.rst).

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - base_1_2c
     - eco_1_2c
   * - func
     - setup, SS, core_clk
     - +18.6 ps
     - +19.7 ps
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

``make VARIANT=eco -o eco-base signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` (e3733ab), 10:36
to 12:15 UTC, beside base_1_2c's sign-off run: SIGNOFF FAIL, 27 checks passed, lvs and routing
failed; antenna, rebuilt, levels, faults and record not applicable. Its 20 recorded figures stay in
the clone, as the base's do.

* Passed: lock, size, structure, design, crossings, frozen (4 of 4: base_layers, pins, pin_order and
  outline unchanged against base_1_2c's final database, with no except entry; 6 cells added and 6
  removed, the renamed spare flops; 0 resized or moved; 134 nets rerouted), grid, equiv (6 of 6:
  348 outputs, 15,113 registers and 1,742 macro inputs proved equal to release 1.2's resynthesised
  RTL), bench, placement, coverage, parasitics, electrical, slack, corners, macros, power, gatesim,
  exceptions, constrained, clocks, sdc, ir, drc (0 violations), rtl (6 of 6), mutants, goals.
* Failed: lvs, 6 of 7 items, and routing, 4 of 11: one short on M4 between net10919 and the net of
  u_ring_control.cfg_rate[16]'s AO21 input A2 at (50.743, 57.612) um, and 33 markers of the router's
  checker: base_1_2c's 22 and 11 more where the bypass was routed (Corner_Spacing on M2,
  Lef58EolKeepOut and Lef58SpacingEndOfLine on M4, with a clock leaf net at (35.653, 69.036) um).
  The bypass route ran with the same held shapes as the base's rounds, without the held nets'
  patches (runs/base_1_2c.rst, Sign-off); the router reported 0 violations.

Sign-off timing (worst of each check):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +19.7 ps (u_fetch_engine.bucket[1][13] to bucket[3][5])
     - +153.7 ps
     - +214.4 ps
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
     - +33.1 ps
     - +17.4 ps
   * - both
     - slew, capacitance
     - no pin over
     - no pin over
     - no pin over (worst slew 301.8 ps of 320)

Power 82.17 mW at TT on the workload (macros 43.29, clock 11.39, leakage 1.94 mW); static IR drop
VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV); wire length 565,563 um (base_1_2c: 563,252 um).

Project checks (``make VARIANT=eco -o eco-base -o build/tnr_eco/6_final.odb -k -j 1 scan-shift
reset-xcheck clock-figures utilization slvt-share idle-power enable-rule view-check THREADS=2``):
scan-shift 8 of 8 chains, reset-xcheck 12 control outputs known, clock-figures (core_clk insertion
314.7 ps at SS and 197.6 ps at FF, skew 45.2 and 32.7 ps, gate spread 0.3 ps; scan_clk in shift
373.1 / 224.1 ps), utilization 55.0% and SLVT share 1.1% passed; idle-power
passed (6.71%: 5.257 mW idle against 78.337 mW at full load, TT), enable-rule passed (FC 2, BL 2,
WB 1, RC 2 gates), and view-check passed 22 of 22 items on the hand-off views rebuilt from the ECO
database.
