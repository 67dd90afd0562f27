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
     - 206 s, 4.2 GB: 4 direct delay buffers (three scan inputs and one data input, at +13.5 to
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
