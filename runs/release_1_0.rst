=====================
Run release_1_0
=====================

The release run: one ``make -j 2 signoff THREADS=8 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record`` from a
clean clone of commit d8cdfb6 with an empty build/, started at 17:42 UTC on 2026-12-25. It ran the
flow from synthesis to GDS, the whole sign-off run with ``--record`` and, beside it, the project's
checks. RTL 6bcf8a8 (the frozen RTL 8240d16 with ring_control's start_hold index built by a
generate loop). SRAM timing and power rest on typical-only views, so the figures that involve them
are estimates.

ROUTE_THREADS did not reach the router: flow/corners.tcl sets the thread count from THREADS, so the
detailed route ran at 8 threads, not 11 (log: "Using 8 thread(s)").

What changed from route_fix
===========================

Commit d8cdfb6 changed three stages; synthesis to placement gave databases identical to route_fix's
(the same checksums of 2_floorplan, 3_pdn, 3_scan and 4_place).

* Tree stage, leaf balancing. route_fix's skew of 80.4 ps at SS was set by one flop,
  ``u_ring_control.g_pair[1].u_pair.access_wdata[105]``, which arrived at 248.1 ps against its
  branch's mean of 299.2 ps. A walk up its clock pin found it on ``clknet_1_1__leaf_clock_arm_rc_1_1``,
  a leaf net of one sink two levels below the arm, where the other sinks of group rc_1 sit deeper.
  At the tree stage group rc_1 already spread from 290.2 to 344.9 ps. Each leaf net whose register
  sinks arrive on average more than 25 ps (CTS_LEAF_STEP) before their clock's target now gets a
  BUFx4 in front of those sinks. A first trial (run leaf_try, the tree stage alone, stopped after
  its balancing report) also delayed two SRAM clock pins that stood 38.7 ps before the target;
  they then arrived at 366.6 and 357.3 ps against the target of 339.2 ps, so SRAM pins are left to
  the SRAM step.
* Global route, input-port paths. Both of route_fix's shift-mode misses start at a port
  (scan_in[5] into ring control, fab_rst_n into its reset synchronizer), and those paths lost 13 ps
  from the global-route estimate to extraction. flow/port_hold.tcl gives each endpoint whose worst
  minimum-delay path (hold or removal) starts at an input port and has less than 20 ps
  (PORT_HOLD_MARGIN) a BUFx2 of its own, after the shift-mode hold repair.
* ECO: the hold repair now starts below its margin, with a shift-mode margin of 10 ps. ECO_REPAIR
  stays 0 (runs/eco_guides.rst, run eco_alone), so the rounds pass the routed database on.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - synthesis
     - 196
     - 0.4
     - 81,529 cells, as route_fix
   * - floorplan, grid, scan swap
     - 28, 159, 17
     - 1.8
     - identical to route_fix
   * - placement
     - 579
     - 2.3
     - identical to route_fix
   * - tree
     - 1,398
     - 2.1
     - 36 arm delay buffers, 8 leaf delay buffers (all in group rc_1), 8 reg_clk delay buffers;
       setup -0.1 ps, hold +14.9 ps (FF), 102,161 cells
   * - shift-mode hold
     - 230
     - 2.1
     - hold -47.2 ps to +10.0 ps at FF (placement estimate)
   * - global route and functional repair
     - 553
     - 3.1
     - overflow 0; setup +0.2 ps, hold +15.0 ps (FF)
   * - shift-mode pass at global route
     - 270
     - 3.1
     - 4 hold buffers, 32 port-path delay buffers; shift hold at FF from +1.1 to +13.2 ps
   * - functional check at global route
     - 200
     - 2.9
     - setup -7.1 ps at SS on 9 endpoints, all on the fab_clk to core_clk crossing bound into
       u_tile_cache.fill_data (route_fix: -4.6 ps on 1); 102,733 cells
   * - detailed route
     - 7,523
     - 36.4
     - 0 violations after the router's iterations (30,427 after iteration 0), at 8 threads
   * - ECO rounds (passing the database on), final, GDS
     - 33, 32, 262, 29
     - 4.1
     - flow STA on the extracted database: core_clk setup +14.5 ps at SS, hold +4.1 ps at FF;
       102,733 cells, utilization 54.6%

The 32 port-path buffers went in front of the first flops of five scan inputs (scan_in[1] to
scan_in[5]), the four reset synchronizer flops of core_rst_n and fab_rst_n (17.8 to 18.0 ps before),
and 23 mv_data endpoints of the prefetch descriptors, which shift mode times with scan enable free. Those
mv_data paths have over 266 ps of functional setup slack at SS (route_fix, extracted).

Sign-off
========

``signoff run signoff/tnr.toml -j 8 --record`` on the final database, beside the project's checks
(``make -j 2 signoff``), from 20:55 to 22:00 UTC. Verdict: SIGNOFF FAIL, 26 checks passed, slack and
electrical failed, frozen, antenna, rebuilt, levels, faults and record not applicable; 20 figures
written to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, bench, coverage, crossings, lvs, grid, parasitics,
       corners, placement, power, gatesim, exceptions, constrained, clocks, sdc, macros, drc
     - pass (bench 18 of 18 items, gatesim 24 of 24, drc: no judged marker, 70,251 markers in 16
       rules that stock blocks break too, 120 of 600 windows)
   * - slack
     - every mode and corner passes; the check fails on two rows of the committed pending list
       (route_fix's shift-mode hold and removal misses), which name misses that this run no longer
       has
   * - electrical
     - slew at FF in both modes: 17 pins over 320 ps, worst 334.8 ps; capacitance and SS/TT slew
       pass
   * - mutants, rtl, routing, ir
     - pass (mutants 28 of 30 and 20 of 20 in control, survivors 7 and 30 as before; routing 0
       violations; IR drop VDD 2.01%, VSS 2.24% at 82.0 mW)

Slack by mode and corner (ps, worst path of all clocks and bounds; removal from the asynchronous
group):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +15.3 / +149.9 / +212.7
     - +23.2 / +15.2 / +4.1
   * - shift
     - +2,961.3 / +3,160.4 / +3,274.3
     - +23.2 / +15.2 / +4.1 (removal +62.7 at SS, +16.2 at FF)

The worst functional setup path runs from the mv_valid port into u_prefetch.desc_data[4][19]
through port_delay_17, one of the port-path buffers that global route put in for shift-mode hold
from mv_data[20]: the buffer costs it 30.8 ps of its setup slack. route_fix's worst was +20.6 ps on
another path. The slew miss sits on one net: place9061, a BUFx10 (LVT) that the placement repair
put on the select of u_ref_reader's rs registers, drives 64 OAI22 inputs; the net reads 306.2 ps
at SS and 334.8 ps at FF.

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
     - pass: insertion 327.1 / 207.2 ps, skew 53.5 / 35.6 ps, gate input spread 0.3 / 0.3 ps
       (SS / FF)
   * - utilization
     - pass: 54.6%
   * - slvt-share
     - pass: 1.1% (1,071 of 94,982 cells)
   * - idle-power
     - pass: 6.70% (5.233 of 78.107 mW at TT)
   * - enable-rule
     - pass: FC 2, BL 2, WB 1, RC 2 gates, each from its own run flop
   * - view-check
     - pass: 22 of 22 items on the views of the final database

Figures against route_fix
=========================

.. list-table::
   :header-rows: 1

   * - figure
     - route_fix
     - release_1_0
   * - core_clk skew SS / FF (ps)
     - 80.4 / 48.4
     - 53.5 / 35.6
   * - core_clk insertion SS / FF (ps)
     - 328.5 / 208.8
     - 327.1 / 207.2
   * - earliest core_clk sink at SS (ps)
     - 248.1 (access_wdata[105])
     - 273.6 (the same flop, behind its leaf delay buffer)
   * - setup func SS / TT / FF (ps)
     - +20.6 / +151.7 / +213.5
     - +15.3 / +149.9 / +212.7
   * - hold func SS / TT / FF (ps)
     - +27.3 / +14.6 / +3.5
     - +23.2 / +15.2 / +4.1
   * - hold shift SS / TT / FF (ps)
     - +17.0 / +5.4 / -3.3
     - +23.2 / +15.2 / +4.1
   * - removal shift FF (ps)
     - -1.2
     - +16.2
   * - slew misses
     - none
     - 17 pins at FF (334.8 ps)
   * - power, IR drop VDD / VSS
     - 81.9 mW, 2.01% / 2.24%
     - 82.0 mW, 2.01% / 2.24%
   * - cells routed
     - 102,881
     - 102,733
