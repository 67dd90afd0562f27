====
Runs
====

Every run that decided something has a record beside this table. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% on-chip variation, 10% on the typical-only SRAM views, the
specification's uncertainty and placement-estimated parasitics, so slack figures that involve a
macro pin are estimates. From cts_hub on, hold is the worse of the slow and fast corners, and the
stage after the tree reads global-route parasitics. Overflow is the global router's.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - core_clk WNS / TNS (ps)
     - fab_clk WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells placed
     - core (um)
   * - synth_lanes (LANES 4 and 8)
     - 6f53b94
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,109 / 89,691 synthesized
     - n/a
   * - place_fill_path
     - 5e72888
     - global placement
     - -99.6 / -21,750
     - +83.5
     - not judged
     - not run
     - not run
     - 106,392
     - 287.9 x 192.0
   * - place_fill_stage
     - 6f53b94
     - placement, global route
     - -11.5 / -83.7
     - +140.0
     - +35 (ideal clocks)
     - 0
     - not run
     - 92,589
     - 288.3 x 192.2
   * - place_ci_flow (flow 523a773)
     - 6f53b94
     - placement, global route
     - -0.2 / -0.3
     - +143.5
     - not judged
     - 0
     - not run
     - 92,236
     - 288.3 x 192.2
   * - place_wake_fab (clean-clone CI, flow 706feb6)
     - be9b651
     - placement, global route
     - -16.6 / -63.2
     - +96.0
     - not judged
     - 0
     - not run
     - 92,155
     - 288.3 x 192.2

   * - cts_hub (flow e6693b0, 8 threads)
     - b308148
     - clock tree and repair
     - -0.1 / -0.1
     - +84.9
     - +6.9 (fast)
     - n/a
     - not run
     - 100,464
     - 288.8 x 192.8
   * - grt_hub (flow e6693b0)
     - b308148
     - global route and repair
     - +0.1 / 0
     - +48.8
     - +15.0 (fast)
     - 0
     - not run
     - 100,756
     - 288.8 x 192.8
   * - route_hub (flow 3b34581 and the final-stage fixes)
     - b308148
     - detailed route, fill, extraction, GDS
     - +3.6 / 0 (extracted)
     - +85.0
     - +2.9 (fast)
     - 0
     - 0 router violations
     - 100,756
     - 288.8 x 192.8

   * - route_shift (flow 2b3dbc8 to route, 936b94e final, 8 and 14 threads)
     - 8240d16
     - detailed route, fill, extraction, GDS, full sign-off
     - +6.3 / 0 (extracted)
     - +32.3
     - -0.3 (fast, one endpoint)
     - 0
     - 0 router violations; deck 745 markers in 3 rules
     - 106,115
     - 289.7 x 193.3

   * - route_fix (flow 8f24919, 8 threads to global route, 11 for detailed route)
     - 6bcf8a8
     - detailed route, fill, extraction, GDS, sign-off's layout and timing checks
     - +20.6 / 0 (extracted)
     - +76.8
     - +3.5 (fast)
     - 0
     - 0 router violations; deck: no judged marker
     - 102,881
     - 289.7 x 193.3
   * - release_1_0 (d8cdfb6, make -j 2 signoff from a clean clone, 8 threads throughout)
     - 6bcf8a8
     - the whole flow and the whole sign-off run (--record), the project's checks
     - +15.3 / 0 (sign-off, all clocks and bounds)
     - +78.3
     - +4.1 (FF, both modes)
     - 0
     - 0 router violations; deck: no judged marker
     - 102,733
     - 289.7 x 193.3
   * - grt11 (c17c54e, the global-route stage alone on release_1_0's 5_shift.odb, 4 threads)
     - 6bcf8a8
     - global route
     - -6.7 / -32.3 (global route, fab_clk to core_clk bound)
     - +53.5
     - +14.1 (FF)
     - 0
     - n/a
     - 102,788
     - 289.7 x 193.3
   * - release_1_1 (c17c54e, make -j 2 signoff from a clean clone, router at 11 threads)
     - 6bcf8a8
     - the whole flow and the whole sign-off run (--record), the project's checks; SIGNOFF PASS
     - +15.5 / 0 (sign-off, all clocks and bounds)
     - +78.5
     - +5.9 (FF, shift), +6.2 (FF, func)
     - 0
     - 0 router violations; deck: no judged marker
     - 102,788
     - 289.7 x 193.3
   * - trial_base (the base of release 1.2: release 1.1's RTL from build/base with spare cells, 8 threads, router at 11)
     - 6bcf8a8 (build/base), release 1.2 flow with groups of 1,200
     - final (fill, GDS); flow STA on extracted parasitics
     - +12.7 / 0
     - +80.7
     - +1.5 (FF, func)
     - 0 (14.96% of the resource)
     - 0 router violations; deck not run
     - 104,059
     - 289.7 x 193.3

   * - trial_base2 (the first whole base run with the ECO rounds; checkout moved on during its route)
     - 6bcf8a8 (build/base), flow 8526c2d, ECO scripts 28fa729 and 2ee6996
     - detailed route and the ECO rounds; flow STA on extracted parasitics
     - +14.8 / 0 (after route, before the ECO rounds)
     - n/a
     - +0.7 (FF, func, before the ECO rounds)
     - 0 (14.99% of the resource)
     - 0 router violations
     - 104,159 at global route
     - 289.7 x 193.3
   * - trial_1_3 (release 1.2's RTL with the bypass synthesized, 6 threads)
     - 0a3f936
     - global route
     - -3.9 / -8.7 (global route)
     - +73.2
     - +13.7 (FF, func)
     - 0
     - n/a
     - 104,310 at global route
     - 289.7 x 193.3
   * - release_1_3 (clean clone of 74e2030, 8 threads, router at 11, ECO routes at 12)
     - 74e2030
     - the whole flow and the whole sign-off run (--record): SIGNOFF FAIL, 26 passed, rtl failed
     - +9.7 / 0 (sign-off, SS)
     - +68.1 (flow final report)
     - +14.0 (FF, func and shift, sign-off)
     - 0 (15.07% of the resource)
     - 0 router violations; deck 0 violations
     - 104,304
     - 289.7 x 193.3

Records:

* ``synth_lanes.rst``: cell counts at LANES = 4 and 8.
* ``place_fill_path.rst``: the first placement of the full block, and the fill write path that
  failed it; ``place_fill_stage.png`` is the placement after the fix.
* place_ci_flow is the same RTL through the committed flow after the constraint fixes of the early
  check (8 threads, no timing repair at placement); the 11 ps between it and place_fill_stage is
  placement noise from the changed constraint file, not a design change. Its picture is
  ``place_ci_flow.png``.
* place_wake_fab is the landing commit's RTL (the fab reset wakes the gated regions) placed by .ci/run
  in a clean clone at 8 threads. The extra OR term on three enables moved placement, and core_clk
  lost 16 ps against place_ci_flow; it stays inside the -50 ps bar. Its picture is
  ``place_wake_fab.png``.
* ``cts_arms.rst``: the clock tree runs, from gated trees straight off the gates to arms per group of
  sinks with a fixed balancing target, and the committed tree of cts_hub (insertion 371.0 ps against
  350, skew 67.9 ps, gate spread 0.2 ps at the slow corner, placement parasitics).
* ``place_hub.png`` is the placement under cts_hub: scan chains stitched, the clock hub row fixed at
  0.35 of the core height; core_clk WNS -21.8 ps and TNS -4,158 ps placed without repair.
* grt_hub is cts_hub's database through global route and repair at both corners: no overflow, every
  clock met at both corners by global-route parasitics, 14.6% of the routing resource used.
* ``route_hub.rst``: the first detailed route (clean in seven iterations, 1 h 57 min), the final stage
  and its fixes, timing and clock figures on extracted parasitics (insertion 337.5 ps, skew 54.4 ps,
  gate spread 0.4 ps at the slow corner), and the slew misses left for an ECO. Its picture is
  ``route_hub.png``.
* ``route_shift.rst``: the RTL of the D3 fix from synthesis to GDS with the shift-mode hold stage,
  and the stopped ECO round. Its picture is ``route_shift.png``. Its sign-off figures were in
  ``signoff.csv`` until release_1_0's run replaced them.
* ``drc_grid.rst``: the three deck rules that route_hub broke, their causes and the grid fix tried
  on a grid-only layout.
* ``drc_grid_wide.rst``: the grid with eight-row stacks on 0.216 um M5 straps, clean in the deck on a
  grid-only layout in two draws of windows.
* ``shift_hold.rst``: why the shift stage never saw the failing shift-mode paths (scan_en held at 1
  blocks the clock gates), the reg_clk latency and the second shift pass at global route.
* ``slew_ties.rst``: buffers and inverters of constants replaced by tie cells at placement.
* ``eco_guides.rst``: why the ECO router retracked every net, the fix, and the memory that still
  stops it.
* ``clock_layers.rst``: the trunk and arms on M6 and M7, insertion and skew before and after.
* ``checks_fix.rst``: the four-state reset check, the enable rule, the mutant proofs, the review items
  and the floorplan gap.
* route_fix is the RTL of 6bcf8a8 through the flow of this set of fixes, with the detailed route at 11
  threads (88 min, 37.5 GB, 0 violations after the router's iterations). Its picture is
  ``route_fix.png``.
* ``release_1_0.rst``: release 1.0, one ``make -j 2 signoff`` from a clean clone of d8cdfb6 with the
  leaf balancing of the tree stage and the port-path margin at global route; sign-off's figures are
  in ``signoff.csv`` until release_1_1's run replaced them. Its picture is ``release_1_0.png``.
* ``release_1_1.rst``: release 1.1, one ``make -j 2 signoff`` from a clean clone of c17c54e, whose
  global route repairs slew with a 30% margin (run grt11 judged it at global route); SIGNOFF PASS,
  and sign-off's figures are in ``signoff.csv``. Its picture is ``release_1_1.png``.
* ``slew_estimate.rst``: why the global-route slew estimate of net11872 rose between release_1_0 and
  release_1_1 (its global route moved to M2 and M3), and the ratio of FF extraction to estimate
  over release_1_1's pins above 240 ps (up to 2.17, beyond what the 30% margin covers).
* ``eco_route.rst``: why the ECO router walked the whole die (pin access on every pin, routed wires
  in every work unit, edge gcells stretched to the die, one design read a session), the held-net
  route of flow/eco_route.tcl a tile a session, its trials on release_1_1's routed database, and run
  eco_trial: the ECO rounds of the flow on trial_base's routed database, from which ECO_REPAIR = 1
  and the ECO margins were taken.
* ``trial_base2.rst``: the base flow with the ECO rounds on, from a clean clone to detailed route,
  the functional ECO round stopped by rebuffering on a partly restored global route (setup repair
  by sizing since 2ee6996), and the rounds started again on its routed database. Its picture is the
  placement, ``trial_base2.png``.
* ``trial_base.rst``: the base of release 1.2 with spare cells, from synthesis to GDS, for the ECO
  round to be measured on; hold at FF +1.5 ps in the flow's final report. Its picture is
  ``trial_base.png``.
* ``base_1_2.rst``: the release run of release 1.2's base from a clean clone, with spares clear of
  the M5 straps; routed with no violation, but its functional ECO rounds left setup +14.4 ps and
  hold +8.9 ps, and its first shift-mode round stopped on a short with a held net's bare pin. Its
  picture is the placement, ``base_1_2.png``. ``eco_route.rst`` also holds run eco_bypass_trial3,
  the bypass patch routed with the neighbour release.
* ``base_1_2b.rst``: base_1_2 again from its routed database with the third attempt at the ECO
  rounds (a098c7f): functional setup +18.6 ps at SS, hold +14.0 ps at FF in both modes in the
  flow's final report, and +8.0 ps of shift-mode hold at FF in sign-off; its sign-off run failed
  lvs on the GDS step (ten ECO-routed wires shortened, fixed in 6ad61c9: lvs 7 of 7, run
  gdsfix_base) and drc on five rule classes at via stacks whose patches the ECO rounds' extraction
  dropped (fixed in flow/eco.tcl, not yet run). Its
  picture is the final layout, ``base_1_2b.png``.
* ``eco_1_2.rst``: the filter bypass on base_1_2b's final database by spares and metal only (50
  spares, 105 nets, route 37.9 minutes at 8 threads, 10.3 GB, 0 violations); frozen and equiv
  passed in its sign-off run, which failed lvs and drc on the same GDS step and was then stopped
  by the out-of-memory killer.
* ``base_1_2c.rst``: the base's ECO rounds again from base_1_2's routed database at e3733ab, with
  the repair's extraction in a session of its own (the router's patches kept) and the shift-mode
  rounds on sign-off's port reference (run shiftref): functional setup +18.6 ps at SS, hold +14.0 ps
  at FF in both modes in sign-off; the sign-off run failed routing alone, on 22 markers beside held
  nets' patches that the ECO route did not show the router; run patchfix tests the fix. Its picture
  is the final layout, ``base_1_2c.png``.
* ``eco_1_2c.rst``: the filter bypass on base_1_2c's final database by spares and metal only (50
  spares, 105 nets, route 35.0 minutes at 8 threads, 10.2 GB, 0 violations), its sign-off run and
  project checks. Its picture is the final layout, ``eco_1_2c.png``.
* ``base_1_2d.rst``: the base's ECO rounds again from base_1_2's routed database at f785d9f, with
  the held nets' patches shown to the router (2069596): each round's route under 29 minutes and
  9.2 GB at 8 threads; sign-off with ``--record``: SIGNOFF PASS (28 checks), functional setup
  +19.6 ps at SS, hold +14.0 ps at FF in both modes; every project check passed; sign-off with
  ``--release`` at c81780b: SIGNOFF PASS (29 checks, record 22 of 22). Its picture is the
  final layout, ``base_1_2d.png``.
* ``eco_1_2d.rst``: the filter bypass on base_1_2d's final database by spares and metal only (50
  spares, 105 nets, route 31.1 minutes at 8 threads, 10.2 GB, 0 violations), its sign-off runs
  (``--record``: SIGNOFF PASS, 29 checks; ``--release`` at c81780b: SIGNOFF PASS, 30 checks, record
  22 of 22) and project checks. Its picture is the final layout, ``eco_1_2d.png``.
* ``clean_1_2.rst``: a clean clone of c81780b rebuilt synthesis to the first functional ECO
  round, each database equal byte for byte to base_1_2d's (7_route.odb and 7_eco_func1.odb
  included); the later rounds and stages not rebuilt. No picture: its databases are base_1_2's.
* ``trial_1_3.rst``: release 1.2's RTL with the filter bypass synthesized and placed with the rest
  (no spare-cell ECO), to global route: -3.9 ps setup at SS and +13.7 ps hold at FF on the
  global-route estimate, in the range of base_1_2's; stages 1.4 to 1.8 times faster on this
  machine. No picture: it did not reach detailed route.
* ``release_1_3.rst``: the release run of release 1.3 from a clean clone: routed with 0 violations
  in 51 minutes (37.5 GB); its first functional ECO round stopped in repair_design (ORD-2008) because
  the round's slew branch destroyed the ties of the 34 constant AXI outputs with their nets (fixed in
  59082d7); sign-off with --record: SIGNOFF FAIL, 26 checks passed and rtl failed (final netlist
  against the RTL), every project check passed. Its picture is the final layout,
  ``release_1_3.png``.
* ``release_1_3b.rst``: the release run of release 1.3 after the synthesis mend of run rtl_names,
  from a clean clone of 16c71de with an empty build/: routed with 0 violations in 51 minutes at 11
  threads (37.5 GB), four ECO rounds (functional setup +18.6 ps at SS, hold +14.0 ps at FF);
  sign-off with ``--record``: SIGNOFF PASS (28 checks, rtl 7 of 7 on the final netlist), every
  project check passed; sign-off with ``--release`` at 8abf751: SIGNOFF PASS (29 checks, record 22 of
  22). Its picture is the final layout, ``release_1_3b.png``.
* ``slot_stale_tests.rst``: bench tests of ring control's stale-slot rule, on release 1.3's RTL:
  geometry_change_then_frame (smoke_ring) and a GEOMETRY change with write responses held
  (divergent) hang when slot_stale is held at 0 and pass on the RTL as built; a first try that held
  ARREADY passed with the fault and was dropped. No layout: bench runs only.
