=====================
Run release_1_1
=====================

The release run: one ``make -j 2 signoff THREADS=8 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record`` from a
clean clone of commit c17c54e with an empty build/, started at 23:35 UTC on 2026-12-25. It ran the
flow from synthesis to GDS, the whole sign-off run with ``--record`` and, beside it, the project's
checks. RTL 6bcf8a8, as release_1_0. SRAM timing and power rest on typical-only views, so the
figures that involve them are estimates.

What changed from release_1_0
=============================

Commit c17c54e changes the global-route stage only; synthesis to the shift-mode hold stage gave
databases identical to release_1_0's (the same checksum of 5_shift.odb).

Cause. release_1_0's only sign-off miss was slew at FF: 17 select inputs of u_ref_reader's rs
registers at up to 334.8 ps against 320 ps, on net9061, 64 OAI22 inputs packed into a 17 x 16 um
patch and driven by the placement repair buffer place9061 (BUFx10, LVT). The buffer's own output
slew was 18.1 ps (rising, FF); the wire to the far loads added 111.6 ps of delay and took the slew
to 334.8 ps. The global-route estimate of the same pins, read on release_1_0's 6_grt.odb, was
259.5 ps (the worse corner), under the 272 ps that a 15% margin repairs to. Over the 309 pins that
sign-off's FF extraction put above 240 ps, extraction read up to 1.35 times the estimate; the 12%
of route_hub had been measured at SS.

Two fixes were weighed:

* Swapping place9061 to its SLVT twin on the routed database, which has the same footprint and
  needs no rerouting. Probed on release_1_0's sign-off database with sign-off's FF parasitics, it
  took the worst pin from 334.8 to 332.2 ps, and 16 pins stayed over: the slew is the wire's, not
  the driver's, so it was not taken.
* A slew margin of its own at global route, GRT_SLEW_MARGIN = 30% (320 ps x 0.70 x 1.35 = 302 ps),
  with the tree stage kept at 15%. Taken.

Judged at global route (run grt11: the global-route stage alone on release_1_0's 5_shift.odb, the
same databases as this run's, checksums equal):

.. list-table::
   :header-rows: 1

   * - figure at global route
     - release_1_0
     - grt11 and release_1_1
   * - slew misses found by repair_design (RSZ-0034)
     - 4
     - 39; 57 buffers in 38 nets, 1 cell resized
   * - loads of net9061
     - 64
     - 26
   * - functional repair: setup SS / hold FF (ps)
     - +0.2 / +15.0
     - +0.2 / +14.9
   * - shift-mode pass: hold buffers, port-path buffers; shift hold FF after (ps)
     - 4, 32; +13.2
     - 5, 31; +13.1
   * - functional check: setup SS (ps), hold FF (ps), cells
     - -7.1 on 9 endpoints, +15.0, 102,733
     - -6.7 on 10 endpoints, +14.1, 102,788
   * - overflow, resource used
     - 0, 14.9%
     - 0, 14.9%

The estimate still puts 19 pins above 256 ps, all in the cone of u_ref_reader's ref_row1
registers (worst 295.3 ps). Their worst net, net11872, runs 82 um from place11872 to place11871; its
far end read 263.3 ps estimated and 252.8 ps extracted at FF in release_1_0, and now reads 294.5 ps
estimated with about the same wire capacitance (25.1 against 24.6 fF). The cause of the rise was not
traced, and repair_design did not take these pins, so they rest on the extraction, which on that
net read 4% under the estimate in release_1_0.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - synthesis
     - 172
     - 0.4
     - 81,529 cells, as release_1_0
   * - floorplan, grid, scan swap, placement, tree, shift-mode hold
     - 24, 149, 15, 541, 1,188, 174
     - 2.3
     - 5_shift.odb identical to release_1_0's (checksum)
   * - global route and functional repair
     - 522
     - 3.1
     - overflow 0 (14.9% of the resource); 39 slew misses at the 30% margin, 57 buffers; setup
       +0.2 ps at SS, hold +14.9 ps at FF
   * - shift-mode pass at global route
     - 269
     - 3.1
     - 5 hold buffers, 31 port-path delay buffers; shift hold at FF +13.1 ps
   * - functional check at global route
     - 231
     - 2.9
     - setup -6.7 ps at SS on 10 endpoints (the fab_clk to core_clk crossing bound into
       u_tile_cache.fill_data, as in release_1_0); 102,788 cells; identical to run grt11
   * - detailed route
     - 6,640
     - 37.3
     - 0 violations after the router's iterations (19,798 after iteration 0), at 11 threads
   * - ECO rounds (passing the database on), final, GDS, picture
     - 28, 21, 259, 27, 52
     - 4.1
     - flow STA on the extracted database: core_clk setup +15.5 ps at SS, hold +6.2 ps at FF,
       no slew or capacitance miss; 102,788 cells, utilization 54.7%

Sign-off
========

``signoff run signoff/tnr.toml -j 8 --record`` on the final database, beside the project's checks
(``make -j 2 signoff``), from 02:28 to 03:43 UTC on 2026-12-26. Verdict: SIGNOFF PASS, 28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable; 20 figures written to
runs/signoff.csv. signoff/pending is empty.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, rtl, bench, coverage, mutants, gatesim, crossings
     - pass (bench 18 of 18 items, 3.533 samples a cycle, resident latency 24 cycles in the
       workload and 30 at worst; coverage 99.6% lines and branches; mutants 28 of 30 and 20 of 20
       in control, survivors 7 and 30 as before; gatesim 24 of 24)
   * - placement, macros, grid, routing, lvs, drc
     - pass (router violations 0; drc: no judged marker, 70,615 markers in 16 rules that stock
       blocks break too, 120 of 600 windows)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
     - pass (slew worst 307.2 ps at FF against 320 ps; goals: 3.533 samples a cycle, latency 30,
       die 58,101 um2)
   * - power, ir
     - pass: 81.9 mW at TT on the workload, of which 43.3 mW the macros; IR drop VDD 2.01%
       (14.1 mV), VSS 2.24% (15.7 mV)

Slack by mode and corner (ps, worst of all clocks and bounds and of the output checks; removal from
the asynchronous group):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +15.5 / +151.0 / +212.3
     - +24.1 / +16.1 / +6.2
   * - shift
     - +2,960.2 / +3,159.6 / +3,273.7
     - +24.1 / +16.1 / +5.9 (removal +63.8 / +36.7 / +17.0)

TNS is 0 in every mode and corner. fab_clk setup at SS is +78.5 ps (axi_rvalid into the R FIFO), and
the fab_clk to core_clk bound has +168.2 ps.

The worst functional setup path now runs inside core_clk, from u_tile_cache.rd_way_q[3] (FC arm,
clock at 304.3 ps) through the way-select buffers place11651 (78 loads) and place11650 (51 loads,
149 ps together), the tile cache read mux and the interpolation cone of u_ref_reader into
ref_row1[30], captured on the BL arm at 262.1 ps. The slew limit's worst pin is the scan enable of
u_ring_control.g_pair[1].u_pair.access_wdata[5], 307.2 ps at FF (295.4 ps at SS); net9061's pins no
longer appear among the worst.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan-shift
     - pass: 8 chains of 2,255 (5), 2,256, 1,431 and 79 flops
   * - reset-xcheck
     - pass: 12 control outputs known for 3000 ns after reset
   * - clock-figures
     - pass: insertion 329.0 / 209.1 ps, skew 54.2 / 37.0 ps, gate input spread 0.4 / 0.4 ps
       (SS / FF)
   * - utilization
     - pass: 54.7%
   * - slvt-share
     - pass: 1.1% (1,072 of 95,037 cells)
   * - idle-power
     - pass: 6.70% (5.233 of 78.100 mW at TT)
   * - enable-rule
     - pass: FC 2, BL 2, WB 1, RC 2 gates, each from its own run flop
   * - view-check
     - pass: 22 of 22 items on the views of the final database

Figures against release_1_0
===========================

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_0
     - release_1_1
   * - slew, worst pin at FF (ps)
     - 334.8 (17 pins over 320)
     - 307.2 (none over)
   * - setup func SS / TT / FF (ps)
     - +15.3 / +149.9 / +212.7
     - +15.5 / +151.0 / +212.3
   * - hold func SS / TT / FF (ps)
     - +23.2 / +15.2 / +4.1
     - +24.1 / +16.1 / +6.2
   * - hold shift SS / TT / FF (ps)
     - +23.2 / +15.2 / +4.1
     - +24.1 / +16.1 / +5.9
   * - removal shift SS / FF (ps)
     - +62.7 / +16.2
     - +63.8 / +17.0
   * - core_clk insertion SS / FF, skew SS / FF (ps)
     - 327.1 / 207.2, 53.5 / 35.6
     - 329.0 / 209.1, 54.2 / 37.0
   * - power, IR drop VDD / VSS
     - 82.0 mW, 2.01% / 2.24%
     - 81.9 mW, 2.01% / 2.24%
   * - cells routed, DRC stock markers
     - 102,733, 70,251
     - 102,788, 70,615
   * - detailed route
     - 125 min at 8 threads, 36.4 GB
     - 111 min at 11 threads, 37.3 GB

Report lines
============

From sign-off's report (build/signoff/tnr, not committed)::

    PASS  electrical   13 of 13 items passed, 2225 s
    PASS  slack        45 of 45 items passed, 2240 s
    electrical slew/func/FF | 0 pins over; worst u_ring_control.g_pair[1].u_pair.access_wdata[5]$_SDFFE_PN0P_/SE 0.3072 ns (at most 0.32)
    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the global-route log of the functional repair::

    [INFO RSZ-0034] Found 39 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 57 buffers in 38 nets.
