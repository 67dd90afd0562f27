# Awash-TNR

Awash-TNR is the motion-compensated temporal noise reducer and reference-frame manager of a
four-camera dashcam SoC. Four camera streams arrive interleaved by 16x16 block; each block is blended
with the motion-compensated output of the previous frame of its stream (quarter-sample bilinear
interpolation, 4x4 SAD, a 64-entry weight table and a recursive filter), sent to the encoder and
written back over AXI4 as the next reference. A prefetcher, a two-way tile cache in eight SRAM
macros and a 16-miss fetch engine keep the references resident; four validity macros track which
32x32 granules of each frame ring slot have landed. It is one flat ASAP7 block at 1.0 GHz with 14
SRAM macros and a regionally gated core_clk trunk.

![Routed block](runs/release_1_3b.png)

Final layout of run release_1_3b (built at commit 16c71de, signed off): the macro row along the
north edge, with the fetch and cache logic (blue) under the tile data banks, ring control (yellow)
by the west pin edge, the blend lanes (green) to the east, write-back (purple) and the AXI bridge
(teal) by the south pin edge.

## Release 1.3

Release 1.3 is release 1.2's RTL (with the per-stream filter bypass, STREAM_CFG[s] bit 16) with
seven faults mended, laid out again from synthesis by one design flow. Each mend has a bench test
that fails on release 1.2's RTL:

| fault | mend | bench test (run) |
|---|---|---|
| a fab reset between two rows of a sub-block blended the earlier rows with a weight from a partial SAD | a sub-block with any pass-through row takes weight 0 and leaves as its input | fab_reset_inside_sub_block (fab_reset) |
| a core reset during a register access repeated the access after the release and raised reg_ack again; later accesses took the previous acknowledge and data | the core half of the register handshake takes the register reset (its own synchronizer on core_clk), and reg_port raises reg_ack only for its open request | register_access_cut (reg_reset) |
| a read overlapping a core reset returned 0 | ring control's read data is reset by the register reset alone | geometry_read_cut (reg_reset) |
| a software reference written into a slot whose tiles were cached was not read after VALID_CMD | VALID_CMD drops the stream's cached lines of its slot | valid_cmd_over_cached_slot (smoke_ring) |
| a GEOMETRY change while all streams were idle, then a frame start without a FRAME write, hung the block | a GEOMETRY write that changes W or H clears HAVE and use_ref for every stream (the next frame passes through) | geometry_change_idle (smoke_ring) |
| a GEOMETRY change while streams were busy hung the block | every validity check of a slot written before the change is answered as set until that slot's next frame start | geometry_changes_under_traffic (divergent), geometry_change_then_frame (smoke_ring) |
| the core reset reached fab-side AXI state as data through the asynchronous assertion of a reset synchronizer (found by reading the RTL) | each side of the bridge sees the other side's reset as a level through a two-flop synchronizer, and the sign-off crossing scheme for resets lists only the three reset ports | core_reset_under_axi_load (core_reset) |

geometry_change_then_frame, and the change with write responses held that ends
geometry_changes_under_traffic, were added after release 1.3's sign-off. They hang when ring
control's slot_stale register is held at 0, a fault that every earlier test passed
(runs/slot_stale_tests.rst). They were not run on release 1.2's RTL.

The interface specification states the outcomes that these mends define (Awash-TNR interface, Core
reset alone, Register reset alone, Frame ring, Registers) and corrects eleven further statements.

The filter bypass of release 1.2 was carried onto a spare-cell base by a metal-only ECO. Release
1.3 builds the RTL with the bypass and the mends directly, so that ECO is no longer built: its patch
and scripts stay in eco/ and run at commit c0eeead (`make VARIANT=eco`), where release 1.2's two
databases (runs base_1_2d and eco_1_2d) were signed off with `--record` and `--release`. The spare
cells of release 1.2 stay in the layout (1% of each region's cells, doc/spare_table.rst).

## Status

Release 1.3 is signed off, on a database built at commit 16c71de. Its release run (run release_1_3b,
runs/release_1_3b.rst) is a clean clone of 16c71de with an empty build/: `make final THREADS=8
ROUTE_THREADS=11 ECO_THREADS=12`, then `make -j 2 signoff ... SIGNOFF_FLAGS=--record`, which gave
**SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), with every project check passing beside it. The `--release` run followed on the same
database at 8abf751 (the record committed): **SIGNOFF PASS** with `--release`, 29 checks
passed, record 22 of 22 (its figures equal the `--record` run's, but the bench's own
simulation time). `.ci/run` on a clean clone of 8abf751, with an empty HOME and THREADS=4,
passed 5 of 5 (07:02 to 07:31 UTC). The later bench tests of the stale-slot rule are covered by
the `.ci/run` below.

The first release run of release 1.3 (run release_1_3, at 74e2030) failed sign-off's rtl check
alone: synthesis had merged the words of arrays, so their flops were named after merged words and
the check, which pairs registers by name, paired them with the wrong RTL elements (runs/rtl_names.rst).
Synthesis now maps each array to one register per word before any pass can merge words (e1dd8bd),
and on run release_1_3b's final netlist the rtl check passes 7 of 7. The smaller cell area gave a
smaller die (293.058 x 196.830 um, from 294.030 x 197.640 um), and the IR check's supply points
were written again from its power grid (f4d8f65).

On release 1.3's RTL and bench, `signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants`
passes (run fn_all at fec7f62, and again inside run release_1_3b's sign-off): 12 of 12 bench runs,
18 of 18 items, 3.533 samples a cycle with a resident latency of 24 cycles, coverage 3 of 3 items,
and mutants 2 of 2 items with one survivor (30, proved equivalent by `make formal-mutants`).

The bench tests of the stale-slot rule came after that run. With them, `make ci-function`
(`signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants`) passes on release 1.3's
RTL (run slot_stale_tests): 12 of 12 bench runs, 18 of 18 items, coverage lines 99.6% and
branches 99.6%, and mutants 29 of 30 and 20 of 20, with survivor 30 as before. `.ci/run` on a
clean clone of 66c7b71 (the commit that adds the tests), with an empty HOME and THREADS=4, passed
5 of 5 (lock not applicable in the clone, as there is no lock beside it). Gate-level simulation of
the netlists has not run with them.

Release 1.2 is signed off at commit c0eeead: both of its databases have SIGNOFF PASS from a
`--record` and a `--release` run (runs/base_1_2d.rst, runs/eco_1_2d.rst). Its figures stand in the
table beside release 1.3's.

## Targets and results

Release 1.3's column holds run release_1_3b: the database built at 16c71de, its sign-off run with
`--record` at 16c71de, its `--release` run at 8abf751 and the project checks run beside the `--record` run.
Release 1.2's figures come from runs base_1_2d (ECO rounds at f785d9f on base_1_2's routed
database) and eco_1_2d (the bypass ECO on it), with `--release` runs at c81780b. Power, IR drop and
SRAM paths rest on typical-only SRAM views, so those figures are estimates.

| target | specification | release_1_3b (16c71de) | base_1_2d | eco_1_2d | source | state |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS with --record, then --release | SIGNOFF PASS, 28 checks (--record); SIGNOFF PASS, 29 checks (--release, record 22 of 22) | SIGNOFF PASS, 28 checks (--record); SIGNOFF PASS, 29 checks (--release, record 22 of 22) | SIGNOFF PASS, 29 checks (--record); SIGNOFF PASS, 30 checks (--release, record 22 of 22) | signoff run | met |
| setup, func, SS / TT / FF | >= 0; base >= +15.5 ps at SS | +18.6 / +160.9 / +221.3 ps | +19.6 / +153.2 / +213.3 ps | +20.5 / +154.3 / +213.6 ps | sign-off slack | met |
| hold, func, SS / TT / FF | >= 0; base >= +10 ps at FF | +23.3 / +16.9 / +14.0 ps | +30.0 / +19.6 / +14.0 ps | +30.1 / +19.7 / +10.4 ps | sign-off slack | met |
| hold, shift, SS / TT / FF | >= 0; base >= +10 ps at FF | +23.2 / +16.9 / +14.0 ps; removal +61.3 / +34.3 / +17.9 ps | +30.0 / +19.6 / +14.0 ps; removal +58.4 / +32.5 / +17.0 ps | +30.1 / +19.7 / +9.8 ps; removal +58.2 / +33.0 / +17.3 ps | sign-off slack | met |
| slew, capacitance | Liberty limits | no pin over (worst slew 273.1 of 320 ps at SS) | no pin over (worst slew 301.8 of 320 ps at FF) | no pin over (worst slew 301.8 of 320 ps at FF) | sign-off electrical | met |
| power at full load | reported | 81.52 mW at TT (macros 43.29, clock 11.20, leakage 1.94 mW) | 82.16 mW at TT (macros 43.29, clock 11.38, leakage 1.94 mW) | 82.17 mW at TT (macros 43.29, clock 11.39, leakage 1.94 mW) | sign-off power | estimate |
| static IR drop | <= 3% per rail | VDD 2.20% (15.4 mV), VSS 2.25% (15.8 mV) | VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV) | VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV) | sign-off ir | met, estimate |
| drc; lvs | no class beyond a stock block's; pass | 0 violations; 7 of 7 | 0 violations; 7 of 7 | 0 violations; 7 of 7 | sign-off drc, lvs | met |
| routing (router checker) | no marker | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens | sign-off routing | met |
| core_clk insertion, SS / FF | <= 350 ps | 329.0 / 211.0 ps | 314.6 / 197.5 ps | 314.7 / 197.6 ps | make clock-figures | met |
| core_clk skew, SS / FF; gate spread | <= 80 ps; <= 20 ps | 51.6 / 41.8 ps; 0.5 ps | 45.2 / 32.7 ps; 0.3 ps | 45.3 / 32.7 ps; 0.3 ps | make clock-figures | met |
| scan shift; reset four-state | every chain; no unknown | 8 of 8 chains; 12 outputs known | 8 of 8 chains; 12 outputs known | 8 of 8 chains; 12 outputs known | make scan-shift, reset-xcheck | met |
| utilization; SLVT share | 52% at floorplan; <= 35% | 52.0% at floorplan, 55.0% routed; 1.2% | 55.0% routed; 1.1% | 55.0%; 1.1% | make utilization, slvt-share | met |
| idle power | <= 15% of full load | 6.74% (5.235 of 77.641 mW) | 6.71% (5.257 of 78.327 mW) | 6.71% (5.257 of 78.337 mW) | make idle-power | met, estimate |
| enable rule; hand-off views | <= 3 gates; view check | FC 2, BL 2, WB 2, RC 1; 22 of 22 | FC 2, BL 2, WB 1, RC 2; 22 of 22 | FC 2, BL 2, WB 1, RC 2; 22 of 22 | make enable-rule, view-check | met |
| spares | about 1%, each kept in place | 1,088 in 54 clusters, all unchanged to the final database | 1,120 in 56 clusters, all unchanged to the final database | 50 used (6 flops, 44 gates) | make spare-table (doc/spare_table.rst); eco/bypass_stage.tcl | met |
| frozen base layers; equiv; rtl | kept; pass; pass | n/a; 6 of 6; 7 of 7 | n/a; 6 of 6; 6 of 6 | 4 of 4 (0 changes), no except; 6 of 6 | sign-off frozen, equiv, rtl | met |
| cells, die | <= 58,150 um2 | 102,490 cells; die 293.058 x 196.830 um (57,683 um2) | 104,257 cells, die 58,101 um2 | 104,257 cells, the same die | flow final report | met |
| sustained throughput, four 4K60 streams | >= 3.0 samples/cycle | 3.533 (sign-off bench) | | | signoff bench, workload run | met in RTL simulation |
| bench, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | 18 of 18 items; lines 99.6%, branches 99.6%; 29 of 30 and 20 of 20 (survivor 30, proved) | | | signoff bench, coverage, mutants | met on RTL |

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read
in place), Debian's `rumur` for `make model`, SymbiYosys with z3 for `make formal-mutants`, and the
machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/tnr.toml` counts as signed off.

## Use

    bash .ci/run          # the test command: sign-off function checks, the flow to placement,
                          # the early constraint check and the floorplan check
    make place            # synthesis, floorplan, power grid, scan swap, placement and scan chains
    make final            # clock tree, shift-mode hold repair, global and detailed route, the ECO
                          # rounds on the routed database, fill, extraction, GDS (build/tnr)
    make -j 2 signoff     # the whole sign-off run and, beside it, the project's own checks
    make -j 2 signoff THREADS=8 ROUTE_THREADS=11 ECO_THREADS=12 SIGNOFF_FLAGS=--record
                          # the release run from a clean checkout: the router at 11 threads
                          # (38 GB; nothing else large beside it), the figures into runs/signoff.csv
    make signoff-run SIGNOFF_FLAGS=--release
                          # then the release bars against that record (signoff refuses --release
                          # and --record in one run)
    make spare-table SPARE_TABLE_RUN=NAME
                          # doc/spare_table.rst: spares by type and region, each checked for its
                          # type and place in the final database
    make views            # hand-off views in build/tnr/views
    make model            # Murphi models of the cache protocol and its pipeline
    make formal-mutants formal-mutants-fault
                          # the proof of the surviving prefetch mutant, and its fault runs

The project's own checks, each failing past its limit and shown failing on a bad input by its
`-fault` target: `scan-shift` (shift through every chain of the final netlist), `reset-xcheck`
(four-state Icarus simulation after reset), `clock-figures` (insertion and skew of every clock at
SS and FF, scan_clk in shift mode, and the core_clk limits with the gate spread), `utilization`,
`slvt-share`, `idle-power`, `enable-rule` (each regional clock gate's enable comes from one flop
through at most three gates), `view-check` (the hand-off views read back against each other) and
`spare-table`. `make signoff` runs all of them.

`make ir-drop` runs OpenROAD's static grid analysis, which served to size the straps; it is not a
sign-off figure. `build/` should be a link to a folder outside the checkout (for example under
/var/cache). A stage reruns when the content of its inputs or settings changes.

The bypass ECO of release 1.2 (eco/: the netlist patch, its mapping onto spares and its route
stage) is outside the build and CI. It runs at commit c0eeead, where `make VARIANT=eco` built the
ECO database on release 1.2's base.

## Layout of the repository

- `rtl/`: the block, one module per file; `sim/`: behavioural models of the SRAM macros and of the
  three SLVT kit cells that the wrappers instantiate.
- `tb/`: the self-checking testbench; `model/`: the Python reference model and the Murphi models;
  `formal/`: the mutant proof.
- `constraints/`: `func.sdc` and `shift.sdc`; `flow/`: one Tcl script per stage and the settings;
  `scripts/`: the project's own checks; `tests/cases/`: their bad inputs.
- `signoff/`: the sign-off configuration, the locked limits, the generated IR feed points and the
  pending list; `eco/`: the bypass ECO of release 1.2; `doc/`: specification, interface, integration
  notes, design review, protocol model, spare table; `runs/`: the run table and records.

## Open items

- Sign-off's rtl check proves 14,960 of 15,008 registers of run release_1_3b's final netlist equal to
  the RTL; the other 48 (the AR FIFO's words) rest on 64 random runs of 20,000 cycles, so that
  part is not a full proof.
- The testbench takes an AR or AW first seen up to three fab_clk edges after a core reset asserts,
  and checks RREADY and BREADY from the third edge; the interface specification allows the fourth.
  The bench is stricter than the specification there, and passes.
- make's -o is not passed to the sub-make of `make signoff`.
- `make equiv-ring-control` proves release 1.1's rewrite of ring_control against 8240d16; it runs
  at c17c54e and fails on later RTL, which changed ring_control.
