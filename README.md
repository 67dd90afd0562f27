# Awash-TNR

Awash-TNR is the motion-compensated temporal noise reducer and reference-frame manager of a
four-camera dashcam SoC. Four camera streams arrive interleaved by 16x16 block; each block is blended
with the motion-compensated output of the previous frame of its stream (quarter-sample bilinear
interpolation, 4x4 SAD, a 64-entry weight table and a recursive filter), sent to the encoder and
written back over AXI4 as the next reference. A prefetcher, a two-way tile cache in eight SRAM
macros and a 16-miss fetch engine keep the references resident; four validity macros track which
32x32 granules of each frame ring slot have landed. It is one flat ASAP7 block at 1.0 GHz with 14
SRAM macros and a regionally gated core_clk trunk.

![Routed block](doc/layout_routed.png)

Routed layout of release 1.1 (run release_1_1, commit c17c54e): the macro row along the north edge,
with the fetch and cache logic (blue) under the tile data banks, the blend lanes (green),
write-back (purple), ring control (yellow) and the AXI bridge (teal) by the south pin edge. The
clock hub row stands at the centre, 67 um above the south edge.

## Release 1.2

Release 1.2 makes the block ready for late changes and carries one in: a per-stream filter bypass
(STREAM_CFG[s] bit 16, BYPASS; Awash-TNR interface, Registers and Function). It has two databases:

- base_1_2: release 1.1's RTL with spare cells in the layout (1,120 cells in 56 clusters, about 1.4%
  of the cells: 1% of each region's cells, raised where the 25 um reach needs more clusters; run
  spares to global route, Awash-TNR block specification, Spare cells). It is built from a copy of the
  sources in build/base, which `make base-source` makes from rtl/, tb/ and model/ with
  eco/bypass.patch taken back out, so a checkout without history rebuilds it. Its sign-off
  configuration is the variant base (`signoff run signoff/tnr.toml -D variant=base`). Its database
  is run base_1_2d's (runs/base_1_2d.rst).
- The ECO database: base_1_2's final database with the bypass carried in by spare cells and metal
  alone (run eco_1_2d, runs/eco_1_2d.rst). Its sign-off configuration is the variant eco (the
  default), whose design is release 1.2's RTL in rtl/ and whose [frozen] table keeps base_1_2's base
  layers, pins, pin order and outline.

Run base_1_2d (runs/base_1_2d.rst) took base_1_2's routed database through the ECO rounds again at
f785d9f, whose ECO route shows the router each held net's patches as well as its path shapes
(2069596; base_1_2c's sign-off run had failed routing alone, on 22 markers beside patches that the
router had not seen, runs/base_1_2c.rst). Each round's route took at most 28.8 minutes and 9.2 GB
at 8 threads with 0 violations, and the router now found and cleared a violation beside a held
patch where base_1_2c's first marker stood. Its sign-off run with `--record` gave **SIGNOFF PASS**
(28 checks passed, routing with 0 markers, drc with 0 violations, lvs 7 of 7), and every project
check passed on its final database. Its sign-off run with `--release` (at c81780b, which changes
documents only after f785d9f, so make rebuilt no stage) gave **SIGNOFF PASS** too: 29 checks
passed, record among them (22 of 22 items against the tnr-base rows of runs/signoff.csv), with
every figure equal to the record run's.

Run eco_1_2d (runs/eco_1_2d.rst) carried the bypass onto base_1_2d's final database with the same
patch (50 spares, 105 nets, no cell added); its route took 31.1 minutes and 10.2 GB at 8 threads
with 0 violations, and changed the wires of 28 of 97,335 untouched nets. Its sign-off run with
`--record` gave **SIGNOFF PASS** (29 checks passed: frozen 4 of 4 with base_layers kept and no
except entry, equiv 6 of 6 against release 1.2's resynthesised RTL, rtl 6 of 6, routing with 0
markers, lvs 7 of 7, drc with 0 violations), and every project check passed on the ECO database,
the view check on hand-off views rebuilt from it. Its sign-off run with `--release` (c81780b) gave
**SIGNOFF PASS**: 30 checks passed, frozen and record (22 of 22 against the tnr-eco rows) among
them, every figure equal to the record run's. Release 1.2 is therefore signed off on both
databases, with `--record` and with `--release`; the two runs of each database ran one at a time,
since two sign-off runs of this design side by side exceed the machine's 47 GB.

The base's room for an ECO, from base_1_2d's sign-off run: functional setup +19.6 ps at SS
(release 1.1: +15.5 ps), hold at FF +14.0 ps in both modes (release 1.2 asks at least +10 ps).

Release 1.2's figures: base_1_2d is commit f785d9f for the ECO rounds (restarted from run
base_1_2's routed database of b3cabfe) and its `--record` sign-off run; eco_1_2d is the same commit;
both `--release` runs are c81780b on the same databases. Run clean_1_2 (runs/clean_1_2.rst), a clean
clone of c81780b, rebuilt synthesis, detailed route and the first functional ECO round byte for byte
equal to base_1_2d's databases. Earlier
runs' figures are in runs/base_1_2c.rst and runs/eco_1_2c.rst.

| target | specification | base_1_2d | eco_1_2d | source | state |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS with --record, then --release | SIGNOFF PASS, 28 checks (--record); SIGNOFF PASS, 29 checks (--release, record 22 of 22) | SIGNOFF PASS, 29 checks (--record); SIGNOFF PASS, 30 checks (--release, record 22 of 22) | signoff run | met |
| setup, func, SS / TT / FF | >= 0; base >= +15.5 ps at SS | +19.6 / +153.2 / +213.3 ps | +20.5 / +154.3 / +213.6 ps | sign-off slack | met |
| hold, func, SS / TT / FF | >= 0; base >= +10 ps at FF | +30.0 / +19.6 / +14.0 ps | +30.1 / +19.7 / +10.4 ps | sign-off slack | met |
| hold, shift, SS / TT / FF | >= 0; base >= +10 ps at FF | +30.0 / +19.6 / +14.0 ps; removal +58.4 / +32.5 / +17.0 ps | +30.1 / +19.7 / +9.8 ps; removal +58.2 / +33.0 / +17.3 ps | sign-off slack | met |
| slew, capacitance | Liberty limits | no pin over (worst slew 301.8 of 320 ps at FF) | no pin over (worst slew 301.8 of 320 ps at FF) | sign-off electrical | met |
| power at full load | reported | 82.16 mW at TT (macros 43.29, clock 11.38, leakage 1.94 mW) | 82.17 mW at TT (macros 43.29, clock 11.39, leakage 1.94 mW) | sign-off power | estimate |
| static IR drop | <= 3% per rail | VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV) | VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV) | sign-off ir | met, estimate |
| drc; lvs | no class beyond a stock block's; pass | 0 violations; 7 of 7 | 0 violations; 7 of 7 | sign-off drc, lvs | met |
| routing (router checker) | no marker | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens | sign-off routing | met |
| core_clk insertion, SS / FF | <= 350 ps | 314.6 / 197.5 ps | 314.7 / 197.6 ps | make clock-figures | met |
| core_clk skew, SS / FF; gate spread | <= 80 ps; <= 20 ps | 45.2 / 32.7 ps; 0.3 ps | 45.3 / 32.7 ps; 0.3 ps | make clock-figures | met |
| scan shift; reset four-state | every chain; no unknown | 8 of 8 chains; 12 outputs known | 8 of 8 chains; 12 outputs known | make scan-shift, reset-xcheck | met |
| utilization; SLVT share | 52% at floorplan; <= 35% | 55.0% routed; 1.1% | 55.0%; 1.1% | make utilization, slvt-share | met |
| idle power | <= 15% of full load | 6.71% (5.257 of 78.327 mW) | 6.71% (5.257 of 78.337 mW) | make idle-power | met |
| enable rule; hand-off views | <= 3 gates; view check | FC 2, BL 2, WB 1, RC 2; 22 of 22 | FC 2, BL 2, WB 1, RC 2; 22 of 22 | make enable-rule, view-check | met |
| spares | about 1%, each kept in place | 1,120 in 56 clusters, all unchanged to the final database | 50 used (6 flops, 44 gates) | make spare-table (doc/spare_table.rst); eco/bypass_stage.tcl | met |
| frozen base layers; equiv | kept; pass | n/a; 6 of 6 | 4 of 4 (0 changes), no except; 6 of 6 | sign-off frozen, equiv | met |
| cells, die | <= 58,150 um2 | 104,257 cells, die 58,101 um2 | 104,257 cells, the same die | flow final report | met |

rtl/, tb/ and model/ hold release 1.2. The RTL adds six flops (the four BYPASS bits in ring control,
and two counters in sad_group that find the looked-up sub-block's stream in pixel_in's block tag
queue). On release 1.2's RTL and bench, `signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants`
passes (run fn12b): 12 of 12 bench runs and 18 of 18 items, 3.533 samples a cycle with a latency of
24, 99.6% of lines (1,779 of 1,786) and 99.6% of branches (689 of 692), and 28 of 30 mutants
(20 of 20 in control) with the same two survivors as release 1.1. The base variant passes lock,
design and bench on the sources of build/base (run fn_base). The bench checks the
bypass in six of its twelve runs: resident_4x (one stream bypassed among three filtering, 24
bypassed blocks with a reference, then STATUS bit 8 reads 0 when idle), smoke_ring (filtered,
bypassed and filtered frames), backpressure, core_reset, fab_reset and divergent (a change of BYPASS
while the stream is busy). Each of these runs fails on release 1.1's RTL, and the workload run is
unchanged (run bench_bypass2).

The ECO rounds now route on this machine (runs/eco_route.rst). Every net that keeps its wires is
held (special, pins disconnected, wire detached), the changed nets are routed a 100 um tile at a
time, each tile in an OpenROAD session of its own on a gcell grid and a die area cut to the tile,
and the router never shares a session with the timing data. On trial_base's routed database the
functional round (15 hold buffers and 3 resized cells, 41 nets) routed in 11.3 minutes with a peak
of 5.7 GB and no violation, and changed the wires of 1 of 97,174 untouched nets. The shift-mode
round (100 hold buffers, 216 nets) routed in 30.8 minutes with a peak of 10.0 GB, and a second round
took shift-mode hold at FF from +9.8 to +14.0 ps with 2 delay buffers (run eco_trial). ECO_REPAIR is
therefore 1 in the base flow, with two rounds in each mode and margins of 18 ps for setup, 12 ps for
hold and 14 ps for shift-mode hold, chosen on the same database, whose extraction read the same setup
and hold as sign-off.

In the first release run of the base (run base_1_2) the functional rounds left setup +14.4 ps at SS
and hold +8.9 ps at FF: repair_timing judged the nets of the cells that it had tried on estimates
(a move tried and taken back removes the nets' wires and leaves an estimate in place of their
extraction), so each round's route gave back what its repair had counted, and the first shift-mode
round stopped on a short that three router passes repeated. The third attempt (a098c7f, runs
base_1_2.rst, The misses read again) runs the setup repair with every wire set aside and judges it
on the extracted parasitics, keeps the place and wires of cells that only change their threshold
voltage, gives each endpoint left under the hold margin in a second round a delay buffer of its own,
and lets a repeated router pass run the router's schedule further and release its neighbours. In
run base_1_2b the rounds took functional setup at SS from +13.3 to +18.2 ps and functional hold at
FF from +3.0 to +12.0 ps in one round (3 Vt swaps, 1 upsize, 107 hold buffers; route 27.7 minutes,
8.5 GB, 0 violations, 6 of 97,067 untouched wires changed), and shift-mode hold at FF from +8.1 to
+14.0 ps in two (94 hold buffers, then 5 delay buffers; routes 32.2 and 4.6 minutes, 9.2 and 4.0 GB
peak, 0 violations, 34 and 0 untouched wires changed).

The bypass itself is mapped onto the spares as a netlist patch (eco/bypass_patch.rst,
eco/bypass_eco.tcl): 6 spare flops become the new registers and 44 spare gates their logic (a spare
buffer beside each bypass flop and another halfway to the weight queue), and no cell is added or
moved. `make VARIANT=eco` applies it to the base's final database by eco/bypass_stage.tcl and routes
the changed nets with the same route sessions, where nets near a violation with the grid are routed
again with it (ECO_BYPASS_NEIGHBOUR). On trial_base after its ECO rounds (run eco_bypass_trial3,
runs/eco_route.rst) its 105 nets routed in 49.6 minutes at 4 threads with a peak of 8.7 GB and no
violation, changing the wires of 62 of 97,264 untouched nets, and the extraction read setup
+19.0 ps at SS, hold +12.5 ps (func) and +14.0 ps (shift) at FF and no slew miss. Sign-off's equiv
(6 of 6) and frozen (4 of 4, base layers kept) passed on the result. Without the neighbour release
two reused nets on cells under an M5 strap kept a spacing violation to the grid (run
eco_bypass_trial2), so from base_1_2 on the spares also keep 0.27 um clear of the straps. On
base_1_2b's final database (run eco_1_2) the patch took 103 s, and its 105 nets routed in 37.9
minutes at 8 threads with a peak of 10.3 GB, 5 passes and no violation, changing the wires of 34 of
97,333 untouched nets; the extraction read setup +19.7 ps at SS and hold +10.3 ps (func) and +9.8 ps
(shift) at FF, against base_1_2b's +18.6, +14.0 and +14.0 ps, and no slew miss.

A first whole base run with the ECO rounds (run trial_base2, a trial from a clean clone) routed with
no violation in 101 minutes at 37.3 GB and read setup +14.8 ps at SS and hold +0.7 ps at FF after
extraction. Its functional ECO round then stopped in setup repair (RSZ-0074, rebuffering on a partly
restored global route), so setup is now repaired by sizing alone in the rounds.

## Targets and results

Release 1.1 is commit c17c54e, and it is signed off: sign-off's verdict on its run is SIGNOFF PASS,
with 28 checks passed, six not applicable and an empty pending list. Its figures come from run
release_1_1: one `make -j 2 signoff THREADS=8 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record` from a clean
clone of c17c54e with an empty build/, which built the flow from synthesis to GDS, ran the whole
sign-off run with `--record` (runs/signoff.csv) and the project's checks on the final database, all
of which passed (runs/release_1_1.rst). The RTL is the frozen RTL 8240d16 with one later change
(6bcf8a8), which rewrites the start_hold index of ring_control because Icarus rejected it and is
proved equal by `make equiv-ring-control`. Release 1.0 (commit d8cdfb6, run release_1_0) failed
sign-off on one slew miss at FF; release 1.1 differs from it only in the global-route stage's slew
margin. The table gives release_1_1's figures; the release 1.2 work after c17c54e (spares, ECO
rounds, the bypass) is in Release 1.2 above (runs/base_1_2d.rst and runs/eco_1_2d.rst), whose
two databases have SIGNOFF PASS from `--record` and from `--release` runs. SRAM paths and SRAM power rest on
typical-only views (derated 10% for timing), so those figures are estimates.

| target | specification | measured | source | state |
|---|---|---|---|---|
| sustained throughput, four 4K60 streams | >= 3.0 samples/cycle | 3.533 | signoff bench, workload run (release_1_1) | met in RTL simulation |
| resident sample latency | <= 40 cycles | 24 in the workload, 30 at worst over 12 runs | signoff bench (release_1_1) | met in RTL simulation |
| bench on RTL | all pass | 12 of 12 runs, 18 of 18 items | signoff bench (release_1_1) | met |
| bench on synthesized and routed netlists | all pass | 24 of 24 items | signoff gatesim (release_1_1) | met |
| line and branch coverage | >= 90% each | 99.6% lines, 99.6% branches | signoff coverage (release_1_1) | met |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 20 of 20; the two survivors (7 and 30) are proved to change no port at their unit's boundary, under stated assumptions | signoff mutants (release_1_1), make formal-mutants | met |
| setup, func mode, SS / TT / FF | >= 0 | +15.5 / +151.0 / +212.3 ps, TNS 0 (worst of all clocks, crossing bounds and output checks; at SS core_clk from the tile cache's way select into u_ref_reader.ref_row1[30]) | signoff slack (release_1_1) | met |
| hold, func mode, SS / TT / FF | >= 0 | +24.1 / +16.1 / +6.2 ps | signoff slack (release_1_1) | met |
| setup, shift mode, SS / TT / FF | >= 0 | +2,960 / +3,160 / +3,274 ps, TNS 0 | signoff slack (release_1_1) | met |
| hold, shift mode, SS / TT / FF | >= 0 | +24.1 / +16.1 / +5.9 ps (route_fix: -3.3 ps at FF, before the port-path margin) | signoff slack (release_1_1) | met |
| removal, shift mode, SS / TT / FF | >= 0 | +63.8 / +36.7 / +17.0 ps (route_fix: -1.2 ps at FF) | signoff slack (release_1_1) | met |
| slew, capacitance, fanout | Liberty limits | slew: no miss, worst 307.2 ps at FF against 320 ps (release_1_0: 17 pins over, worst 334.8 ps, before the global-route slew margin of 30%); capacitance: no miss, worst 17.95 of 23.04 fF; fanout: no limit set | signoff electrical (release_1_1) | met |
| core_clk insertion, SS / FF | <= 350 ps | 329.0 / 209.1 ps | make clock-figures (release_1_1) | met |
| core_clk skew, SS / FF | <= 80 ps | 54.2 / 37.0 ps (route_fix: 80.4 ps at SS, before leaf balancing) | make clock-figures (release_1_1) | met |
| regional gate inputs spread, SS / FF | <= 20 ps | 0.4 / 0.4 ps | make clock-figures (release_1_1) | met |
| regional enable, one flop through at most three gates | <= 3 gates, one flop | FC 2, BL 2, WB 1, RC 2 gates, each from its own run flop | make enable-rule (release_1_1) | met |
| SLVT share | <= 35% of cells | 1.1% (1,072 of 95,037 cells) | make slvt-share (release_1_1) | met |
| power at full load | reported | 81.9 mW at TT on the workload, of which 43.3 mW the macros (Liberty power plus the specification's adder for each 256x128) | signoff power (release_1_1) | met, estimate |
| idle power | <= 15% of full load | 6.70% (5.233 of 78.100 mW, TT) | make idle-power, routed netlist and SPEF (release_1_1) | met, estimate |
| static IR drop | <= 3% per rail | VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV) at 81.9 mW | signoff ir (release_1_1) | met, estimate |
| four-state reset simulation | no unknown control output | 12 control outputs known for 3000 ns after reset | make reset-xcheck (release_1_1) | met |
| scan shift | every chain flushes | 8 of 8 chains (15,041 flops) | make scan-shift on the routed netlist (release_1_1) | met |
| DRC (kit deck, 120 of 600 windows) | no class beyond a stock block's | no judged marker; 70,615 markers in 16 rules that stock blocks break too | signoff drc (release_1_1) | met |
| LVS (pins traced through the GDS), grid, placement, macros | sign-off | pass | signoff lvs, grid, placement, macros (release_1_1) | met |
| routing (technology LEF rules, opens and shorts) | sign-off | pass | signoff routing (release_1_1) | met |
| structure, crossings, equivalence, final netlist against RTL | sign-off | pass | signoff structure, crossings, equiv, rtl (release_1_1) | met |
| clocks, sdc, constrained, exceptions, corners, parasitics | sign-off | pass | signoff (release_1_1) | met |
| hand-off views agree | view check passes | 22 of 22 items (shift-mode SDCs read with the gates' SE pins held at 0, since OpenSTA passes no clock through a gate with SE at 1) | make views, make view-check (release_1_1) | met |
| global route overflow | 0 | 0 (14.9% of the routing resource used) | release_1_1 global route | met |
| router violations | 0 | 0 (111 min at 11 threads, 37.3 GB) | release_1_1 detailed route | met |
| utilization | 52% at floorplan | 54.7% routed | make utilization (release_1_1) | met |
| die area | <= 58,150 um2 | 58,101 um2 (293.976 x 197.640 um), core 289.7 x 193.3 um | signoff goals (release_1_1) | met |
| cells | about 50,000 planned (ceiling in the limits) | 81,529 synthesized, 102,788 routed | release_1_1 | planned size corrected in runs/synth_lanes.rst |

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, patch, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read
in place), Debian's `rumur` for `make model`, and the machine's `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/tnr.toml` counts as signed off.

## Use

    bash .ci/run          # the test command: sign-off function checks, the flow to placement,
                          # the early constraint check and the floorplan check
    make place            # synthesis, floorplan, power grid, scan swap, placement and scan chains
    make final            # clock tree, shift-mode hold repair, global and detailed route, the ECO
                          # rounds on the routed database, fill, extraction, GDS (build/tnr)
    make -j 2 signoff     # the whole sign-off run and, beside it, the project's own checks
    make -j 2 signoff THREADS=8 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record
                          # the release run from a clean checkout: the router at 11 threads
                          # (36 GB; nothing else large beside it), the figures into runs/signoff.csv
    make signoff-run SIGNOFF_FLAGS=--release
                          # then the release bars against that record (signoff refuses --release
                          # and --record in one run)
    make base-source      # build/base: the base's RTL, bench and model (release 1.2 without the
                          # bypass), which the flow synthesizes
    make eco-patch BASE_COMMIT=c17c54e
                          # writes eco/bypass.patch again from the base commit's sources
    make -j 2 VARIANT=eco signoff THREADS=8 SIGNOFF_FLAGS=--record
    make VARIANT=eco signoff-run SIGNOFF_FLAGS=--release
                          # the ECO database (build/tnr_eco): the base brought up to date first in
                          # build/tnr, the bypass patch applied to its final database by spares and
                          # metal only, the changed nets routed with every other net held, fill,
                          # outputs and GDS, then sign-off as variant eco and the project's checks
                          # (spare-table excepted: the ECO uses spares and renames six spare flops)
    make eco-bypass-synth # build/tnr_eco/1_synth.v: release 1.2's RTL through the same synthesis
    make eco-bypass-patch ECO_BASE_ODB=FILE
                          # the bypass netlist patch alone (eco/bypass_eco.tcl) on a database as it
                          # stands, without a route, in build/tnr_eco_patch
    make spare-table SPARE_TABLE_RUN=NAME
                          # doc/spare_table.rst: spares by type and region, each checked for its
                          # type and place in the final database
    make views            # hand-off views in build/tnr/views
    make model            # Murphi models of the cache protocol and its pipeline

The project's own checks, each failing past its limit and shown failing on a bad input by its
`-fault` target: `scan-shift` (shift through every chain of the final netlist), `reset-xcheck`
(four-state Icarus simulation after reset), `clock-figures` (insertion and skew of every clock at
SS and FF, scan_clk in shift mode, and the core_clk limits with the gate spread), `utilization`, `slvt-share`, `idle-power`, `enable-rule` (each regional clock gate's
enable comes from one flop through at most three gates) and `view-check` (the hand-off views read
back against each other). `make signoff` runs all of them.

Further targets: `make formal-mutants` proves the two surviving mutants equal to the design at the
boundary of their unit (formal/README.rst gives the assumptions), and `make equiv-ring-control`
proves ring_control equal to the frozen RTL after the one rewrite that Icarus needed. `make
ir-drop` runs OpenROAD's static grid analysis, which served to size the straps; it is not a
sign-off figure: on route_shift its grid analysis counted 48.0 mW where STA gives 78.2 mW, which
fits the per-instance power of each SRAM macro replacing its Liberty power instead of adding to it.

`build/` should be a link to a folder outside the checkout (for example under /var/cache). A stage
reruns when the content of its inputs or settings changes.

## Layout of the repository

- `rtl/`: the block, one module per file; `sim/`: behavioural models of the SRAM macros and of the
  three SLVT kit cells that the wrappers instantiate.
- `tb/`: the self-checking testbench; `model/`: the Python reference model and the Murphi models.
- `constraints/`: `func.sdc` and `shift.sdc`; `flow/`: one Tcl script per stage and the settings;
  `scripts/`: the project's own checks.
- `signoff/`: the sign-off configuration with its base and eco variants, the locked limits, the
  generated IR feed points and the pending list; `eco/`: the bypass patch of release 1.2; `doc/`: specification, interface, integration notes, design review, protocol model;
  `runs/`: the run table and records.

## Worst paths (release_1_1, sign-off)

| class | startpoint | endpoint | slack | main delay items |
|---|---|---|---|---|
| setup, func, core_clk, SS | u_tile_cache.rd_way_q[3] (FC arm, clock at 304.3 ps) | u_ref_reader.ref_row1[30]/D (BL arm, 262.1 ps) | +15.5 ps | the way-select buffers place11651 (78 loads) and place11650 (51 loads), 149 ps together; the tile cache read mux (AND2 and AO21, 122 ps); the interpolation cone of u_ref_reader, about 470 ps; 42 ps of clock skew against it |
| setup, func, fab_clk, SS | axi_rvalid (input port, 550 ps budget) | u_axi_bridge.u_r_fifo.storage[1][17]/D | +78.5 ps | the input budget and the R FIFO write-enable decode (14, 16 and 29 loads) |
| hold, func, FF | g_blend_group[0].g_lane[2].u_blend_lane.f1_low[7] (BL arm, 160.2 ps) | u_write_back.set_granule[191]/SI (WB arm with five delay buffers, 202.8 ps) | +6.2 ps | a scan hop from a blend lane into write-back |
| hold, shift, FF | u_axi_bridge.u_b_fifo.storage[1][2] (fab arm, 158.4 ps) | u_write_back.done[13]/D (WB arm, 227.4 ps) | +5.9 ps | the B FIFO read data into write-back's done flags (88 ps), both clocked by scan_clk in shift mode |
| removal, shift, FF | core_rst_n | u_core_reset.capture/RESETN | +17.0 ps | the reset port into its synchronizer through the port-path delay buffer port_delay_12 |
| slew, func and shift, FF | | u_ring_control.g_pair[1].u_pair.access_wdata[5]/SE | 307.2 ps against 320 ps (met) | the scan-enable net of ring control's write data registers; 295.4 ps at SS |

## Open items

- Nothing is pending: signoff/pending is empty; release_1_1's sign-off verdict is SIGNOFF PASS, and
  release 1.2's is SIGNOFF PASS on both databases (base_1_2d, eco_1_2d) with `--record` and with
  `--release`.
- release_1_1's worst slew is 307.2 ps, 12.8 ps under the limit; 19 pins in u_ref_reader's ref_row1
  cone read up to 295.3 ps on the global-route estimate, which repair_design did not take, because
  the global route that repair_design judged ran on upper layers and a later one moved the net to
  M2 and M3 (runs/slew_estimate.rst).
- No single `make signoff` from an empty build/ has run at f785d9f or later: base_1_2d went on from
  base_1_2's routed database of b3cabfe, and its sign-off runs were `make signoff-run` with the
  project checks run one by one. Run clean_1_2, a clean clone of c81780b, rebuilt synthesis to
  the first functional ECO round byte for byte equal to base_1_2d's databases (7_route.odb and
  7_eco_func1.odb included); the three later rounds, the final stage and the ECO variant were not
  rebuilt from it, and rest on their input hashes, which read equal at c81780b to those stored when base_1_2d's and eco_1_2d's stages ran.
- make's -o is not passed to the sub-make of `make signoff`, which then rebuilds from the stage
  whose inputs changed; for a database restarted from a kept stage, run `signoff-run` and each
  check target directly with the same -o options.
- base_1_2d's rounds changed the wires of 6 and 29 untouched nets (neighbours released around a
  violation, and the owner of a bare pin), the bypass route 28.
- The global-route slew margin of 30% does not cover the worst ratio of extraction to estimate on
  release_1_1 (2.17 on a scan-enable pin, 69 of 229 pins above 240 ps beyond the 1.43 that 30%
  covers; runs/slew_estimate.rst). release_1_1 passed because those pins had low estimates;
  base_1_2b's sign-off run read no slew miss.
- The switch check of a BYPASS change while busy (divergent) was shown failing only on a scratch
  fault of the RTL, not on a committed fault case.
- release_1_1's hold at FF has 5.9 ps (shift) and 6.2 ps (func) of slack, and setup at SS 15.5 ps;
  SRAM paths rest on typical-only views derated by 10%.
