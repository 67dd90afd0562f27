=============
Run base_1_2c
=============

The third release run of release 1.2's base layout. It went on from run base_1_2's routed database
in the same clone as run base_1_2b: the clone was moved to e3733ab and ``make -o
build/tnr/7_route.odb final THREADS=8 ROUTE_THREADS=11`` started at 08:18 UTC on 2026-12-27. Two
changes since base_1_2b touch the ECO rounds alone: each repair session takes its parasitics from an
extraction session of its own, so that the router's patches stay in the database that it writes
(88a39a1), and the shift-mode rounds judge port paths against the reference that sign-off takes
(e3733ab, below). Synthesis to detailed route are in runs/base_1_2.rst; a clean checkout of e3733ab
rebuilds the same 7_route.odb (the files changed since b3cabfe touch the ECO rounds and the ECO
variant only). The RTL is release 1.1's, from build/base. SRAM timing and power rest on
typical-only views, so the figures that involve them are estimates.

Shift-mode reference (run shiftref)
===================================

Scratch sessions on base_1_2b's final database and its flow extraction, reading
constraints/shift.sdc in four ways, and the path scan_in[3] to u_ring_control.access_data[25] SI,
on which sign-off read +8.0 ps of hold at FF:

.. list-table::
   :header-rows: 1

   * - session
     - reference register (the input delays' -reference_pin)
     - hold on the path at FF
   * - both corners, constraints before parasitics, scan enable held while read (the rounds of
       base_1_2b)
     - u_axi_bridge.u_w_fifo.storage[0][34]
     - +17.0 ps (the scratch session of runs/base_1_2b.rst, Sign-off)
   * - fast corner alone, constraints before parasitics, scan enable held
     - u_axi_bridge.u_w_fifo.storage[0][34]
     - not timed (session stopped once the reference was printed)
   * - fast corner alone, parasitics first, scan enable held
     - u_axi_bridge.u_w_fifo.storage[2][102] (202.6 ps, mean 192.3 ps)
     - +17.1 ps
   * - fast corner alone, parasitics first, scan enable left out of the constraints
     - u_tile_cache.s1_tag[15] (192.3 ps), sign-off's choice
     - +7.97 ps

Sign-off's timing session (build/signoff/tnr/timing/shift/FF/sta.tcl of base_1_2b's run) loads one
corner, reads the parasitics ahead of the constraints, and times the registers behind the clock
gates with scan enable held; OpenSTA in the flow's session passes no clock through a gate whose
enable is held at 1, so those registers left the mean. e3733ab makes the shift rounds do as the
last row: the fast corner alone (they repair hold, judged at FF), the parasitics first, and a copy
of the constraints without the scan-enable case line (the round stops if that line is not found
exactly once). Its report session on base_1_2b's routed database read shift hold +8.0 ps at FF,
equal to sign-off's.

ECO rounds
==========

Each round's repair at 8 threads, its route at ECO_THREADS = 8; timing from the flow's extraction of
the routed database (functional setup at SS and hold at FF with both corners loaded; shift-mode
hold at FF with the fast corner alone). Memory is the step's peak as /usr/bin/time gives it.

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - route
     - timing before, after
   * - functional 1
     - 415 s, 5.8 GB: 3 Vt swaps and 1 upsize for setup (+13.3 to +18.1 ps on the extraction),
       107 hold buffers; 111 cells added or resized, the same as base_1_2b's; 11 of the resized
       cells' 13 nets kept their wires
     - 1,343 s (22.4 min), 8.7 GB: 221 nets in 8 passes, 0 violations; 6 of 97,067 untouched
       wires changed (the owner of a scan-enable pin that a new net shorted, and its pass's
       neighbours)
     - setup +13.3 / +18.2 ps, hold +3.0 / +12.0 ps
   * - functional 2
     - 239 s: nothing under either margin, the database passed on unchanged
     - none
     - setup +18.2 ps, hold +12.0 ps
   * - shift 1
     - 229 s, 4.2 GB: the sign-off reference read hold +4.2 ps at FF (base_1_2b's round read
       +8.1 ps); 116 hold buffers at a margin of 14 ps
     - 1,698 s (28.3 min), 9.1 GB: 271 nets in 7 passes, 0 violations; a spacing violation with
       the grid in pass 3 released 29 neighbour nets, clean in pass 4; 30 of 97,161 untouched
       wires changed (those neighbours and a net of their pass)
     - shift hold +4.2 / +13.5 ps
   * - shift 2
     - 206 s, 4.2 GB: 4 direct delay buffers (three flops' SI pins and one D pin, at +13.5 to
       +14.0 ps)
     - 248 s, 3.9 GB: 8 nets in 2 passes, 0 violations, 0 of 97,388 untouched wires changed
     - shift hold +13.5 / +14.0 ps

Final stage
===========

Fill, the flow's final report and GDS: 258 s, 50 s; picture 67 s. The final DEF holds 169,659
patch rectangles, where 7_route.odb's DEF holds 170,096 and a session that extracts first writes
641 (runs/base_1_2b.rst, GDS): the router's patches are kept.

Flow's final report (flow extraction, both corners, functional mode):

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - core_clk
     - +18.6 ps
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
55.0%; die 293.976 x 197.640 um (58,101 um2), core 289.656 x 193.320 um.

Sign-off
========

``make -o build/tnr/7_route.odb signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (e3733ab, GDS
streamed by 6ad61c9's flow/gds.py), 09:42 to 11:23 UTC: SIGNOFF FAIL, 27 checks passed, routing
failed; frozen, antenna, rebuilt, levels, faults and record not applicable. The record run wrote
20 tnr-base figures into the clone's runs/signoff.csv; they are not committed, since the base is to
be built again (below).

* Passed: lock, size, structure, design (14 of 14), equiv (6 of 6), bench (18 of 18), placement,
  coverage, lvs (7 of 7: no wire of the database missing from the GDS, no short, no open of 97,419
  nets), crossings, power, grid, parasitics, electrical (13 of 13), slack (45 of 45), corners,
  gatesim (24 of 24), macros, ir, drc (3 of 3: 0 violations of the deck's 258 rules), mutants,
  exceptions, constrained, clocks, sdc, rtl (6 of 6), goals.
* Failed: routing, 5 of 9 items: 22 markers of the router's checker, Corner_Spacing on M2 (9) and
  M4 (4) and Lef58EolKeepOut on M2 (6) and M4 (3), at 13 places, all inside router areas of the
  ECO rounds' passes (the first functional and the first shift-mode round). The first one read,
  fc_line_filled[75] against net9927 at (120.699, 68.985) um, is a net released as a neighbour in
  the first shift-mode round, beside a held net with 28 patches.
  Cause: a held net is shown to the router as special wires copied from its path shapes, and the
  path iterator leaves out the router's patches (RECT), so the router placed wires against patches
  that it did not see and its own check reported 0 violations. The fix (flow/eco_route.tcl,
  eco_wire_rects) adds each held net's patches to its shapes; run patchfix below tests it.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup (worst of setup, output and recovery)
     - +18.6 ps (u_fetch_engine.bucket[3][13] to bucket[3][5])
     - +152.9 ps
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
     - +57.3 ps
     - +32.5 ps
     - +17.0 ps
   * - both
     - slew, capacitance
     - no pin over (worst slew 290.4 ps of 320)
     - no pin over
     - no pin over (worst slew 301.8 ps)

Shift-mode hold at FF is +14.0 ps, against base_1_2b's +8.0 ps: the port path scan_in[3] is no
longer the worst. Power 82.16 mW at TT on the workload (macros 43.29, clock 11.38, leakage 1.94 mW);
static IR drop VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV), both at the first tag macro; die 58,101.4
um2, cell area 13,517 um2 (sign-off's count), wire length 563,252 um.

Project checks (``make -o build/tnr/7_route.odb -o build/tnr/6_final.odb -k -j 1 scan-shift ...
spare-table SPARE_TABLE_RUN=base_1_2c THREADS=2``, beside the sign-off run): all passed. scan-shift
8 of 8 chains (2,276 / 2,275 / 2,276 / 2,275 / 2,276 / 2,275 / 1,435 / 79); reset-xcheck 12 control
outputs known for 3,000 ns; clock-figures: core_clk insertion 314.6 ps at SS and 197.5 ps at FF,
skew 45.2 and 32.7 ps, gate spread 0.3 ps, fab_clk 278.4 / 178.0 ps (skew 21.5 / 30.6 ps), reg_clk
286.8 / 183.7 ps, scan_clk in shift 373.1 / 224.0 ps (skew 58.2 / 50.6 ps); utilization 55.0%;
SLVT share 1.1%; idle-power 6.71% (5.257 of 78.327 mW, TT); enable-rule FC 2, BL 2, WB 1, RC 2
gates; view-check 22 of 22 on the views rebuilt from this database; spare-table 1,120 spares in 56
clusters unchanged from placement to the final database (doc/spare_table.rst).

Run patchfix
============

A test of the held patches (flow/eco_route.tcl at 2069596) on base_1_2c's 7_eco.odb, in a scratch
build folder: the wires of the 27 signal nets named in sign-off's 22 routing markers (the clock
nets in them kept) were removed, their guides kept, and flow/eco.tcl's route phase routed them at
6 threads with every other net held, now with its patches among its shapes; then the final stage,
the GDS and ``signoff run signoff/tnr.toml --only routing`` on a scratch variant naming that
database.

* Route: 1,559 s, 7.9 GB; 3 passes (3, 24 and 63 nets). In pass 2 the router found 3 violations
  with held shapes (at (122.634, 69.913) and (138.546, 79.363) um, beside the markers' places),
  which released 59 neighbour nets; pass 3 routed clean. 57 of 97,369 untouched nets' wires changed
  (those neighbours). The router reported no violation at these places in base_1_2c's rounds, where
  it did not see the patches.
* Flow's final report: functional setup +18.4 ps at SS, hold +14.0 ps at FF.
* Sign-off's routing check (1,247 s): passed, 6 of 6 items, 0 router violations, no short, 0 of
  97,417 signal nets open.

The list of nets came from sign-off's report, so this is a test of the fix, not a flow step: the
base's rounds must run again with it.
