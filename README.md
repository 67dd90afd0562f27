# Awash-TNR

Awash-TNR is the motion-compensated temporal noise reducer and reference-frame manager of a
four-camera dashcam SoC. Four camera streams arrive interleaved by 16x16 block; each block is blended
with the motion-compensated output of the previous frame of its stream (quarter-sample bilinear
interpolation, 4x4 SAD, a 64-entry weight table and a recursive filter), sent to the encoder and
written back over AXI4 as the next reference. A prefetcher, a two-way tile cache in eight SRAM
macros and a 16-miss fetch engine keep the references resident; four validity macros track which
32x32 granules of each frame ring slot have landed. It is one flat ASAP7 block at 1.0 GHz with 14
SRAM macros and a regionally gated core_clk trunk.

![Placed block](doc/layout_placed.png)

Placed layout of RTL commit be9b651 (run place_wake_fab): the macro row along the north edge, with the
fetch and cache logic (blue) under the tile data banks, the blend lanes (green), write-back (purple),
ring control (yellow) and the AXI bridge (teal) by the south pin edge.

## Targets and results

Placement figures come from run place_wake_fab (RTL be9b651, placed by .ci/run in a clean clone of commit 706feb6); bench and mutant figures from the same commit. Nothing is
signed off yet: the block has been placed, but the clock tree, routing and the full sign-off run
have not been done.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained throughput, four 4K60 streams | >= 3.0 samples/cycle | 3.522 | bench workload | met in RTL simulation |
| resident sample latency | <= 40 cycles | 25 | bench, worst of 12 runs | met in RTL simulation |
| bench runs | all pass | 12 of 12 | bench | met |
| mutants caught | 85% of 30, 70% of 20 in control | 80% of 30 (24), control met | signoff --only mutants | open, listed in signoff/pending |
| setup, core_clk, placed, slow corner | >= 0 (milestone bar -50 ps) | -16.6 ps, TNS -63.2 ps | place_wake_fab | within the placement bar, open |
| setup, fab_clk, placed, slow corner | >= 0 | +96.0 ps | place_wake_fab | met at placement |
| hold, both modes, both corners | >= 0 | not measured (ideal clocks only) | none | open |
| core_clk insertion | <= 350 ps | no clock tree yet | none | open |
| core_clk skew | <= 80 ps | no clock tree yet | none | open |
| regional gate inputs spread | <= 20 ps | no clock tree yet | none | open |
| SLVT share | <= 35% of cells | 0% (no clock tree yet) | place_wake_fab | open |
| idle power | <= 15% of full load | not measured | none | open |
| static IR drop | <= 3% per rail | not measured | none | open |
| utilization at floorplan | 52% | 52.0% (53.2% placed) | place_wake_fab | met |
| core | 1.5:1, long side south | 288.3 x 192.2 um (die 292.6 x 196.6) | place_wake_fab | met |
| global route overflow | 0 | 0 | place_wake_fab | met |
| cells | about 50,000 planned | 80,109 synthesized, 92,155 placed | synth_lanes | planned size corrected, see runs |

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD, Verilator, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (read in place), Debian's
`rumur` for `make model`, and the machine's `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff run signoff/tnr.toml` counts as signed off.

## Use

    bash .ci/run          # the test command: sign-off function checks, the flow to placement,
                          # the early constraint check and the floorplan check
    make place            # synthesis, floorplan, power grid, scan swap, placement (build/tnr)
    make synth LANES=8    # cell count at eight lanes
    make model            # Murphi models of the cache protocol and its pipeline
    signoff run signoff/tnr.toml --only lock,design,bench --out build/signoff/function

`build/` should be a link to a folder outside the checkout (for example under /var/cache). A stage
reruns when the content of its inputs or settings changes.

## Layout of the repository

- `rtl/`: the block, one module per file; `sim/`: behavioural models of the SRAM macros and of the
  three SLVT kit cells that the wrappers instantiate.
- `tb/`: the self-checking testbench; `model/`: the Python reference model and the Murphi models.
- `constraints/`: `func.sdc` and `shift.sdc`; `flow/`: one Tcl script per stage and the settings.
- `signoff/`: the sign-off configuration and the locked limits; `doc/`: specification, interface,
  design review, protocol model; `runs/`: the run table and records.

## Open items

- Clock tree (the planned trunk, hub and regional gates), routing, ECO, GDS and the hand-off views
  are not written yet; `make cts route final signoff views` say so and fail.
- Scan chains are not stitched (the scan flops are swapped in with scan_in tied low).
- The four-state reset simulation cannot run yet: Icarus does not parse the unpacked array
  initialisers in four of the blend-lane files.
- The RTL is not frozen.
