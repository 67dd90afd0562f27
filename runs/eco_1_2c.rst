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
