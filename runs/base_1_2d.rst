=============
Run base_1_2d
=============

The fourth release run of release 1.2's base layout, and the one signed off. It went on from run
base_1_2's routed database in the same clone as runs base_1_2b and base_1_2c: the clone was moved to
f785d9f and ``make -o build/tnr/7_route.odb final THREADS=8 ROUTE_THREADS=11`` started at 14:04 UTC
on 2026-12-27. The one change since base_1_2c that touches the base is 2069596: the ECO route shows
the router each held net's patches as well as its path shapes (runs/base_1_2c.rst, Sign-off and
Run patchfix). Synthesis to detailed route are in runs/base_1_2.rst; a clean checkout of f785d9f
should rebuild the same 7_route.odb: the files changed since b3cabfe touch only the stages after
detailed route (the ECO rounds, the GDS) and the ECO variant, as read from the diff. At c81780b,
every stage's input hash (the Makefile's stage hashes, base and ECO variants) equals the one stored
in this clone when the stage ran, and run clean_1_2 (runs/clean_1_2.rst), a clean clone of c81780b,
rebuilt synthesis, detailed route and the first functional ECO round byte for byte equal to this
clone's databases. The RTL is release 1.1's, from build/base. SRAM timing and power rest on
typical-only views, so the figures that involve them are estimates.

ECO rounds
==========

Each round's repair at 8 threads, its route at ECO_THREADS = 8; timing from the flow's extraction of
the routed database (functional setup at SS and hold at FF with both corners loaded; shift-mode
hold at FF with the fast corner alone and sign-off's port reference). Memory is the step's peak as
/usr/bin/time gives it.

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - route
     - timing before, after
   * - functional 1
     - 430 s, 6.1 GB: 3 Vt swaps and 1 upsize for setup (+13.3 to +18.1 ps on the extraction),
       107 hold buffers; 111 cells added or resized, as in base_1_2c; 11 of the resized cells' 13
       nets kept their wires
     - 1,530 s (25.5 min), 8.6 GB: 221 nets in 8 passes (42, 4, 20, 117, 8, 20, 7, 3), 0
       violations at the end; pass 1 met a short with the scan-enable pin of
       u_fetch_engine.ar_addr[18] and routed that pin's net again, pass 4 four shorts on M2 with
       held nets, which were routed again; 6 of 97,067 untouched wires changed (those nets)
     - setup +13.3 / +18.0 ps, hold +3.0 / +12.0 ps
   * - functional 2
     - 415 s, 6.1 GB: setup +18.0 ps, under the 18 ps margin at one endpoint
       (u_fetch_engine.bucket[3][5]): 1 Vt swap in place (+19.2 ps), its 4 nets kept their wires;
       no hold endpoint under 12 ps
     - 99 s, 1.0 GB: no net to route, 0 of 97,276 untouched wires changed
     - setup +18.0 / +19.2 ps, hold +12.0 / +12.0 ps
   * - shift 1
     - 222 s, 4.3 GB: hold +4.2 ps at FF against sign-off's reference; 116 hold buffers at a
       margin of 14 ps
     - 1,726 s (28.8 min), 9.2 GB: 269 nets in 7 passes (78, 12, 109, 38, 12, 18, 2), 0
       violations at the end; in pass 3 the router found 5 violations, one with a held shape at
       (128.034, 69.913) um, beside base_1_2c's first routing marker, and 29 neighbour nets were
       routed again; clean from pass 4; 29 of 97,161 untouched wires changed (those neighbours)
     - shift hold +4.2 / +13.5 ps
   * - shift 2
     - 217 s, 4.3 GB: 4 direct delay buffers (three flops' SI pins and one D pin, at +13.5 to
       +13.9 ps)
     - 250 s, 3.9 GB: 8 nets in 2 passes, 0 violations, 0 of 97,388 untouched wires changed
     - shift hold +13.5 / +14.0 ps

Every round's route fits item 2's bound of 45 minutes and 16 GB at 8 threads. Against base_1_2c the
first functional round took 187 s longer and the first shift-mode round 28 s longer; the router now
sees the held patches, and in the shift round it found and cleared a violation at the place where
base_1_2c's sign-off found its first marker.

Final stage
===========

Fill, the flow's final report and GDS: 360 s, 46 s; picture 70 s (base_1_2d.png). The final DEF
holds 169,674 patch rectangles among its routed nets (base_1_2c: 169,659): the router's patches are
kept.

Flow's final report (flow extraction, both corners, functional mode):

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - core_clk
     - +19.6 ps
     - +213.1 ps
     - +30.0 ps
     - +14.0 ps
   * - fab_clk
     - +75.3 ps
     - +338.3 ps
     - +37.7 ps
     - +14.3 ps
   * - reg_clk
     - +4,733.2 ps
     - +4,944.9 ps
     - +41.4 ps
     - +14.7 ps

104,257 cells (14,087 buffers, SLVT 1.0%), cell area 13,743.0 um2, macros 17,029.3 um2, utilization
55.0%; die 293.976 x 197.640 um (58,101 um2), core 289.656 x 193.320 um: the same counts as
base_1_2c, whose rounds added the same cells.

Sign-off
========

``make -o build/tnr/7_route.odb signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` (f785d9f), 15:41
to 17:34 UTC: **SIGNOFF PASS**, tnr-base, 28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable (the record run wrote its 20 figures to runs/signoff.csv, rows
tnr-base). The ECO database's sign-off run, started beside it, was stopped by the kernel's
out-of-memory killer 17 minutes in (its main process at 21.5 GB, this run's at 13.7 GB, with the
project checks), and was started again once this run ended (runs/eco_1_2d.rst).

* Passed: lock, size, structure, design (14 of 14), equiv (6 of 6), bench (18 of 18), placement,
  coverage, lvs (7 of 7: no wire of the database missing from the GDS, no short, 0 of 97,419 nets
  open), crossings, grid, electrical (13 of 13), parasitics, slack (45 of 45), corners, exceptions,
  constrained, clocks, sdc, power, gatesim (24 of 24), macros, ir, drc (3 of 3: 0 violations of
  the deck's 258 rules on 120 of 600 windows; 70,220 markers in the 16 rules that stock blocks
  break too), routing (6 of 6: 0 router-checker violations, 0 shorts, 0 of 97,417 signal nets
  open), mutants, rtl (6 of 6), goals.
* The 22 routing markers of base_1_2c are gone: the router saw the held patches.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup (worst of setup, output and recovery)
     - +19.6 ps (u_fetch_engine.bucket[3][13] to bucket[3][5])
     - +153.2 ps
     - +213.3 ps
   * - func
     - hold
     - +30.0 ps
     - +19.6 ps
     - +14.0 ps (u_blend_lane.hold[0][4] to hold[4][4], lane 2)
   * - shift
     - hold
     - +30.0 ps
     - +19.6 ps
     - +14.0 ps (the same path)
   * - shift
     - removal
     - +58.4 ps
     - +32.5 ps
     - +17.0 ps
   * - both
     - slew, capacitance
     - no pin over (worst slew 290.4 ps of 320)
     - no pin over
     - no pin over (worst slew 301.8 ps; capacitance 18.5 of 23.0 fF)

Power 82.16 mW at TT on the workload (macros 43.29, clock 11.38, leakage 1.94 mW); static IR drop
VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV), both at the first tag macro; clock slew 31.2 ps of 60;
die 58,101.4 um2, cell area 13,517 um2 (sign-off's count), wire length 563,256 um, 1,028,180 vias.

Project checks (``make -o build/tnr/7_route.odb -o build/tnr/6_final.odb -k -j 1 scan-shift ...
spare-table SPARE_TABLE_RUN=base_1_2d THREADS=2``, beside the sign-off run): all passed. scan-shift
8 of 8 chains (2,276 / 2,275 / 2,276 / 2,275 / 2,276 / 2,275 / 1,435 / 79); reset-xcheck 12 control
outputs known for 3,000 ns; clock-figures: core_clk insertion 314.6 ps at SS and 197.5 ps at FF,
skew 45.2 and 32.7 ps, gate spread 0.3 ps, fab_clk 278.4 / 178.0 ps (skew 21.5 / 30.6 ps), reg_clk
286.8 / 183.7 ps, scan_clk in shift 373.1 / 224.0 ps (skew 58.2 / 50.6 ps); utilization 55.0%;
SLVT share 1.1% (1,079 of 96,506 cells); idle-power 6.71% (5.257 of 78.327 mW, TT); enable-rule
FC 2, BL 2, WB 1, RC 2 gates; view-check 22 of 22 on the views rebuilt from this database;
spare-table 1,120 spares in 56 clusters unchanged from placement to the final database
(doc/spare_table.rst).

Release run
===========

``make -o build/tnr/7_route.odb signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
SIGNOFF_OUT=build/signoff/tnr_release`` in the same clone, moved to c81780b (which changes only
documents and run records after f785d9f; every stage's input hash read equal to the one stored when
the stage ran, so make ran no stage), 20:17 to 22:06 UTC on 2026-12-27, the only sign-off run on
the machine (run clean_1_2's stages up to global route ran beside it at 8 threads):
**SIGNOFF PASS**, tnr-base, 29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable. The checks that passed are those of the record run above, and record (22 of 22 items:
the run's main figures against the tnr-base rows of runs/signoff.csv). Of the run's 111 figures in
report.json, every one equals the record run's but the RTL simulation's time (18.6 s, now
19.5 s), so the table above holds for this run too.
