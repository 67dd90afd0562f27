============
release_1_3b
============

The second release run of release 1.3, after the synthesis mend of run rtl_names (e1dd8bd: each
array mapped to one register per word before any pass can merge words). A clean clone of main at
16c71de (the RTL of 74e2030; the commits since change synthesis, the IR supply points, documents
and run records) with an empty build/ on this machine, ``make final THREADS=8 ROUTE_THREADS=11
ECO_THREADS=12`` from 03:32 UTC on 2026-12-29, then ``make -j 2 signoff THREADS=8
ROUTE_THREADS=11 ECO_THREADS=12 SIGNOFF_FLAGS=--record`` in the same clone. SRAM timing and power
rest on typical-only views, so the figures that involve them are estimates. Its picture is the
final layout, ``release_1_3b.png``.

An earlier start of the same command on another machine, at e1dd8bd, reached the second
functional ECO round before that machine stopped; its stage results to there are the same as
below, figure for figure, and its times were 1.2 to 1.4 times shorter.

Stages
======

Times are wall-clock times of each step, memory the peak that /usr/bin/time gives; timing is the
flow's own, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak
     - result
   * - synthesis
     - 180 s
     - 3.0 GB
     - 79,933 cells, 27,454.5 um2; eight asynchronous-reset flops (the four reset synchronizers)
   * - floorplan, power grid, scan swap
     - 16 s, 128 s, 12 s
     - 1.8 GB
     - core 288.738 x 192.510 um, die 293.058 x 196.830 um (57,683 um2), 52.0% at floorplan (cell area at scan size)
   * - placement
     - 440 s
     - 2.4 GB
     - 93,398 cells (14,912 flops), utilization 53.6%; core_clk -41.1 ps at SS on placement
       estimates, before the clock tree
   * - clock tree
     - 781 s
     - 2.2 GB
     - core_clk setup -2.4 ps on 16 endpoints at SS, hold +8.5 ps at FF; 101,726 cells
   * - shift-mode hold
     - 146 s
     - 2.2 GB
     - scan_clk hold -51.1 ps at FF before, +14.8 ps at SS and +10.1 ps at FF after (hold margin
       10 ps); 102,034 cells
   * - global route (repair, shift-mode hold, check)
     - 386 s, 206 s, 137 s
     - 3.1 GB
     - overflow 0; core_clk setup -3.5 ps on 11 endpoints at SS in the check's own global route
       (pix_out_ready to the pixel output's skid data flops, as in run release_1_3), hold +11.9 ps
       at FF; 102,308 cells, utilization 55.0%
   * - detailed route, 11 threads
     - 3,069 s
     - 37.5 GB
     - 0 violations (29,765, 4,520, 3,471, 129, 11, 1, 1, 0 by iteration); 556,612 um of wire
   * - first functional ECO round
     - repair 306 s, route 1,278 s at 12 threads
     - 6.1 GB, 18.2 GB
     - before: setup +7.7 ps at SS, hold +5.6 ps at FF, 13 slew misses, on extracted parasitics;
       4 slew buffers, setup +18.6 ps after one sizing pass, 46 hold buffers; 91 cells added or
       resized (34 threshold swaps in place); route in 12 passes, 0 violations at the end (shorts and spacing on M2 and M3 in
       passes 2, 4, 8 and 10, each routed again with its neighbours), 94 of 95,426 untouched wires
       changed
   * - second functional ECO round
     - repair 209 s, route 82 s, report 143 s
     - 5.2 GB
     - before: setup +18.7 ps, hold +11.9 ps, no slew miss; 1 delay buffer at an address input of
       tile data bank 0 (from u_ref_reader.rd_addr[7]); after: setup +18.7 ps at SS, hold
       +12.0 ps at FF, no slew or capacitance miss; 0 of 95,543 untouched wires changed
   * - first shift-mode ECO round
     - repair 158 s, route 778 s
     - 4.2 GB, 9.8 GB
     - scan_clk hold at FF +5.7 ps before on sign-off's port reference; 120 hold buffers at a
       margin of 14 ps; route in 8 passes, 0 violations at the end, 5 of 95,426 untouched wires
       changed; +11.4 ps after
   * - second shift-mode ECO round
     - repair 151 s, route 321 s, report 103 s
     - 5.8 GB
     - 9 delay buffers (write-back done flags from the B FIFO, two SRAM write-data inputs,
       reg_wdata[8], one scan input); route in 5 passes, 0 violations, 2 of 95,654 untouched wires
       changed; scan_clk hold +14.0 ps at FF after
   * - final stage, GDS, picture
     - 203 s, 31 s, 47 s
     - 4.2 GB
     - 102,490 cells (13,986 buffers, SLVT 1.1%), cell area 13,537.5 um2, utilization 55.0%;
       flow extraction setup +18.6 ps at SS, hold +14.0 ps at FF (core_clk; fab_clk +14.1 ps,
       reg_clk +14.4 ps)

The global-route check's worst path runs from the pix_out_ready port to the pixel output's skid
data flops, as in run release_1_3; detailed route and the first ECO round's sizing took it to
+18.6 ps. The first functional round read 13 pins over the slew limit on extracted parasitics; its
repair_design found 4 violating nets on its own estimate and inserted 4 buffers, and the second
round read no slew miss. No tie cell was lost (the fix of run release_1_3, 59082d7). The same
round inserted 46 hold buffers (54 endpoints under the 12 ps margin) and swapped pins on 3
instances.

Sign-off
========

``make -j 2 signoff THREADS=8 ROUTE_THREADS=11 ECO_THREADS=12 SIGNOFF_FLAGS=--record`` in the
clone at 16c71de, 06:11 to 07:00 UTC; the lock check compared the locked limits (2 of 2). The
sign-off run ended::

    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 20 figures to runs/signoff.csv (the ``tnr`` rows, committed in 8abf751).

.. list-table::
   :header-rows: 1

   * - item
     - sign-off figure
   * - setup, func, SS / TT / FF
     - +18.6 / +160.9 / +221.3 ps (SS: u_fetch_engine.bucket[1][13] to bucket[0][0]; TT and FF:
       the core reset synchronizer to pix_out_valid)
   * - hold, func, SS / TT / FF
     - +23.3 / +16.9 / +14.0 ps
   * - hold, shift, SS / TT / FF; removal, shift
     - +23.2 / +16.9 / +14.0 ps; +61.3 / +34.3 / +17.9 ps
   * - slew, capacitance
     - no pin over in either mode at any corner (worst slew 273.1 ps at SS, limit 320)
   * - clock slew, port skew
     - 34.2 ps at TT (limit 60); core_clk port skew 19.1 ps at SS (limit 50)
   * - rtl (final netlist against the RTL)
     - pass, 7 of 7: 348 of 348 outputs, 14,960 of 15,008 registers proved, 14,831 clocks and
       resets, 1,742 of 1,742 macro inputs; the other 48 points (the AR FIFO's words) rest on 64
       random runs of 20,000 cycles with no difference
   * - equiv, gatesim, bench, coverage, mutants
     - pass (6 of 6; 24 of 24; 18 of 18, 3.533 samples a cycle; lines 99.6%, branches 99.6%; 29 of
       30 caught, survivor 30 as before)
   * - drc, routing, lvs, crossings
     - 0 violations (258 rules, 120 of 600 windows); 0 violations, shorts and opens; 7 of 7; 5 of 5
   * - IR drop, power (estimates: typical-only SRAM views)
     - VDD 2.20% (15.4 mV), VSS 2.25% (15.8 mV); 81.52 mW at TT (macros 43.29, clock 11.20,
       leakage 1.94 mW)
   * - die, cells, wire
     - 293.058 x 196.830 um (57,683 um2), 94,765 placed cells without taps and fill, utilization
       55.0%, 557,077 um of wire

The project's checks ran beside it (make signoff-checks) and all passed: scan-shift 8 of 8 chains,
reset-xcheck 12 control outputs known for 3,000 ns after reset, clock-figures (core_clk insertion
329.0 ps at SS and 211.0 ps at FF, skew 51.6 and 41.8 ps, gate input spread 0.5 ps; scan_clk in
shift mode 387.0 and 237.4 ps), utilization 55.0%, SLVT 1.2% (1,113 of 94,765 cells), idle power
6.74% (5.235 of 77.641 mW), enable rule FC 2, BL 2, WB 2, RC 1 gates, view-check 22 of 22, and
spare-table 1,088 spares in 54 clusters unchanged from placement (doc/spare_table.rst written again
with this run's name).

Release run
===========

The record committed (8abf751), the clone was moved to 8abf751, which changes no stage input, and
``make -o build/tnr/6_final.gds -o build/tnr/6_final.odb signoff-run THREADS=8
SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/tnr_release`` ran from 07:01 to 07:40 UTC::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the ``--record`` run's, all 111 of them but the bench's own simulation time.
