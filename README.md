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

Routed layout of release 1.0 (run release_1_0, commit d8cdfb6): the macro row along the north edge,
with the fetch and cache logic (blue) under the tile data banks, the blend lanes (green),
write-back (purple), ring control (yellow) and the AXI bridge (teal) by the south pin edge. The
clock hub row stands at the centre, 67 um above the south edge.

## Targets and results

Release 1.0 is commit d8cdfb6, and it is not signed off: sign-off's verdict on its run is SIGNOFF FAIL, with 26 checks passed and two failed, electrical on one slew miss at FF and slack only on two rows of the committed pending list that the run had closed (Open items). Its figures come from run release_1_0: one `make -j 2
signoff THREADS=8 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record` from a clean clone of d8cdfb6 with an
empty build/, which built the flow from synthesis to GDS (the detailed route ran at 8 threads, see
runs/release_1_0.rst), ran the whole sign-off run with `--record` (runs/signoff.csv) and the
project's checks on the final database. The RTL is the frozen RTL 8240d16 with one later change
(6bcf8a8), which rewrites the start_hold index of ring_control because Icarus rejected it and is
proved equal by `make equiv-ring-control`. Later commits change records, documents, one comment of the tree stage and the router's
thread count only. SRAM paths and SRAM power rest on typical-only views (derated 10% for timing), so
those figures are estimates.

| target | specification | measured | source | state |
|---|---|---|---|---|
| sustained throughput, four 4K60 streams | >= 3.0 samples/cycle | 3.533 | signoff bench, workload run (release_1_0) | met in RTL simulation |
| resident sample latency | <= 40 cycles | 24 in the workload, 30 at worst over 12 runs | signoff bench (release_1_0) | met in RTL simulation |
| bench on RTL | all pass | 12 of 12 runs, 18 of 18 items | signoff bench (release_1_0) | met |
| bench on synthesized and routed netlists | all pass | 24 of 24 items | signoff gatesim (release_1_0) | met |
| line and branch coverage | >= 90% each | 99.6% lines, 99.6% branches | signoff coverage (release_1_0) | met |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 20 of 20; the two survivors (7 and 30) are proved to change no port at their unit's boundary, under stated assumptions | signoff mutants (release_1_0), make formal-mutants | met |
| setup, func mode, SS / TT / FF | >= 0 | +15.3 / +149.9 / +212.7 ps (worst of all clocks and crossing bounds; at SS core_clk from the mv_valid port into the prefetch descriptors) | signoff slack | met |
| hold, func mode, SS / TT / FF | >= 0 | +23.2 / +15.2 / +4.1 ps | signoff slack | met |
| setup, shift mode, SS / TT / FF | >= 0 | +2,961 / +3,160 / +3,274 ps | signoff slack | met |
| hold, shift mode, SS / TT / FF | >= 0 | +23.2 / +15.2 / +4.1 ps (route_fix: -3.3 ps at FF, before the port-path margin) | signoff slack | met |
| removal, shift mode, SS / FF | >= 0 | +62.7 / +16.2 ps (route_fix: -1.2 ps at FF) | signoff slack | met |
| slew, capacitance, fanout | Liberty limits | slew: 17 pins over 320 ps at FF in both modes, worst 334.8 ps (306.2 ps at SS), on one 64-load select net of u_ref_reader; capacitance and fanout: no miss | signoff electrical | open, pending |
| core_clk insertion, SS / FF | <= 350 ps | 327.1 / 207.2 ps | make clock-figures | met |
| core_clk skew, SS / FF | <= 80 ps | 53.5 / 35.6 ps (route_fix: 80.4 ps at SS, before leaf balancing) | make clock-figures | met |
| regional gate inputs spread, SS / FF | <= 20 ps | 0.3 / 0.3 ps | make clock-figures | met |
| regional enable, one flop through at most three gates | <= 3 gates, one flop | FC 2, BL 2, WB 1, RC 2 gates, each from its own run flop | make enable-rule | met |
| SLVT share | <= 35% of cells | 1.1% (1,071 of 94,982 cells) | make slvt-share | met |
| power at full load | reported | 82.0 mW at TT on the workload, of which 43.3 mW the macros (Liberty power plus the specification's adder for each 256x128) | signoff power (release_1_0) | met, estimate |
| idle power | <= 15% of full load | 6.70% (5.23 of 78.11 mW, TT) | make idle-power, routed netlist and SPEF | met, estimate |
| static IR drop | <= 3% per rail | VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV) at 82.0 mW | signoff ir (release_1_0) | met, estimate |
| four-state reset simulation | no unknown control output | 12 control outputs known for 3000 ns after reset | make reset-xcheck | met |
| scan shift | every chain flushes | 8 of 8 chains (15,041 flops) | make scan-shift on the routed netlist | met |
| DRC (kit deck, 120 of 600 windows) | no class beyond a stock block's | no judged marker; 70,251 markers in 16 rules that stock blocks break too | signoff drc | met |
| LVS (pins traced through the GDS), grid, placement, macros | sign-off | pass | signoff lvs, grid, placement, macros | met |
| routing (technology LEF rules, opens and shorts) | sign-off | pass | signoff routing (release_1_0) | met |
| structure, crossings, equivalence, final netlist against RTL | sign-off | pass | signoff structure, crossings, equiv, rtl | met |
| clocks, sdc, constrained, exceptions, corners, parasitics | sign-off | pass | signoff | met |
| hand-off views agree | view check passes | 22 of 22 items (shift-mode SDCs read with the gates' SE pins held at 0, since OpenSTA passes no clock through a gate with SE at 1) | make views, make view-check | met |
| global route overflow | 0 | 0 (14.9% of the routing resource used) | release_1_0 global route | met |
| router violations | 0 | 0 (125 min at 8 threads, 36.4 GB) | release_1_0 detailed route | met |
| utilization | 52% at floorplan | 54.6% routed | make utilization | met |
| die area | <= 58,150 um2 | 58,101 um2 (293.976 x 197.640 um), core 289.7 x 193.3 um | release_1_0 | met |
| cells | about 50,000 planned (ceiling in the limits) | 81,529 synthesized, 102,733 routed | release_1_0 | planned size corrected in runs/synth_lanes.rst |

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read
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
    make views            # hand-off views in build/tnr/views
    make model            # Murphi models of the cache protocol and its pipeline

The project's own checks, each failing past its limit and shown failing on a bad input by its
`-fault` target: `scan-shift` (shift through every chain of the final netlist), `reset-xcheck`
(four-state Icarus simulation after reset), `clock-figures` (insertion, skew and gate spread at
each corner), `utilization`, `slvt-share`, `idle-power`, `enable-rule` (each regional clock gate's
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
- `signoff/`: the sign-off configuration, the locked limits, the generated IR feed points and the
  pending list; `doc/`: specification, interface, integration notes, design review, protocol model;
  `runs/`: the run table and records.

## Worst paths (release_1_0, sign-off)

| class | startpoint | endpoint | slack | main delay items |
|---|---|---|---|---|
| setup, func, core_clk, SS | mv_valid (input port, 450 ps after the reference flop's clock at 298.9 ps) | u_prefetch.desc_data[4][19]/D | +15.3 ps | the mv_valid wire buffer (40 ps), the descriptor write-enable AND chain (217 ps), a 27-load buffer (72 ps), the AO22 select (54 ps) and the port-path delay buffer port_delay_17 (31 ps) that global route put in for shift-mode hold from mv_data[20] |
| setup, func, fab_clk, SS | axi_rvalid (input port) | u_axi_bridge.u_r_fifo.storage[1][17]/D | +78.3 ps | the input budget and the R FIFO write enable |
| hold, func, FF | g_blend_group[0].g_lane[3].u_blend_lane.f1_low[4] | u_write_back.set_granule[187]/SI | +4.1 ps | a scan hop from a blend lane (BL arm, 157.5 ps) into write-back (WB arm with five delay buffers, 203.1 ps) through one hold buffer |
| hold, shift, FF | g_blend_group[0].g_lane[3].u_blend_lane.f1_low[4] | u_write_back.set_granule[187]/SI | +4.1 ps | the same scan hop, clocked by scan_clk through the same trees |
| removal, shift, FF | core_rst_n | u_core_reset.capture/RESETN | +16.2 ps | the reset port into its synchronizer through a port-path delay buffer (fab_rst_n: +20.3 ps) |
| slew, func and shift, FF | | u_ref_reader.rs_data[10] select OAI22 B1 (and 16 more on the net) | 334.8 ps against 320 ps | place9061 (BUFx10, LVT) driving 64 select pins of the rs registers; 306.2 ps at SS |

## Open items

- Release 1.0 is not signed off. Sign-off's verdict on release_1_0 is SIGNOFF FAIL: 26 checks
  passed, every timing item passed, and slack and electrical failed on the two items below.
- Slew at FF: 17 select inputs of u_ref_reader's rs registers reach 334.8 ps against the 320 ps
  Liberty limit, on one net of 64 loads driven by the repair buffer place9061 (BUFx10, LVT); the
  same net reads 306.2 ps at SS. The flow repairs slew at global route on its estimate with a 15%
  margin, and nothing repairs on the routed database. The fix that fits the machine is a swap of
  that buffer to its SLVT twin, which has the same footprint and pins and needs no rerouting, as a
  scripted stage on the routed database; it has not been written or run.
- The sign-off run also failed the pending rows of route_fix's shift-mode hold and removal misses,
  because release_1_0 closed both (+4.1 ps and +16.2 ps at FF) and a pending row must name a miss.
  The rows are removed from signoff/pending.
- The ECO rounds cannot route on this machine: run alone on route_fix, the shift round's router took
  36.4 GB at 20% of its first iteration, walking the whole die for 72 nets (runs/eco_guides.rst).
  ECO_REPAIR stays 0, and the margins are taken before detailed routing.
- The release run's router ran at 8 threads, although the command line set ROUTE_THREADS=11, since
  the sessions take their thread count from THREADS. Commit e971361 fixes that after the release; to
  rebuild release_1_0's database exactly, use ROUTE_THREADS=8.
