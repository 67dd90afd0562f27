=============
Design review
=============

The architecture plan was reviewed against the requirements alone, by working concrete cases
through it. Rows R1 to R13 come from the plan review. Rows S1 to S6 come from a second pass on the
corrected plan, and their fixes are now part of the specification. Rows D1 and D2 were found while
writing the specification, and D3 by the protocol_cases run. Rows M1 to M5 are counterexamples from
the Murphi models (Protocol models) that changed the design. Rows A1 to A3 are changes made after
the first placement.

Rows E1 to E5 come from the review of the release 1.2 plan (spare cells, the ECO route and the
filter bypass carried in by a metal-only ECO). Rows B1 to B6 come from a second review of the filter
bypass alone, against the requirements, its change to the interface specification and its plan. Rows
F1 to F7 are faults of release 1.2's RTL, seen at the ports in RTL simulation at the rated clocks
(F7 by reading the RTL); their mends are release 1.3, and each bench test named fails on release
1.2's RTL. Row G1 is a failure of release 1.3's first sign-off run (run release_1_3) and its
cause. Rows that no run has covered yet say so.

The last column names the bench run (by its ``+test`` plusarg), the model or the flow run that
covers each row, and its result. Flow figures are from run release_1_1, which took RTL 6bcf8a8
(the frozen RTL 8240d16 with one index rewritten for Icarus) from synthesis to GDS and through the
whole sign-off run on extracted parasitics. That sign-off run passed the bench, gate-level
simulation of the synthesized and final netlists and coverage with the bench of the same commit.
Figures that still name route_shift or release_1_0 were not read again on release_1_1.

The bench figures are from sign-off's bench check with the current bench, whose fab_reset run adds
the stopped-region case of A3. All twelve runs (workload, smoke_ring, resident_4x, divergent,
backpressure, axi_error, core_reset, fab_reset, reg_reset, wake, resets_random and
protocol_cases) pass on 8240d16 with one rewrite in ring_control, where the start_hold slot index is
built by a generate loop because Icarus rejects the old form. A Yosys equivalence check of
ring_control against 8240d16 (``formal/ring_control_index.tcl``) proves all 4,964 compared cells
equal and fails when the index is moved on by one. The A3 case has run on RTL only, not on a
netlist. Both Murphi models report no error. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each beat reads both ways of four banks, so all eight data macros are busy each cycle. The 56
       fill beats of a block then add 56 cycles, 152 a block, 2.53 samples a cycle.
     - serious
     - The block carries each tile's way, a beat reads one macro per bank, and fills wait in a buffer
       of 8 beats for an idle macro. Budget of 96 + 32 cycles a block.
     - workload: pass, 3.533 samples a cycle (limit 3.0) and a resident latency of 24 cycles. The
       longest over all runs is 30 cycles, in protocol_cases (limit 40). tile_cache assertions in
       all runs: pass. Pipeline model with the fill write stage of A1: no error.
   * - R2
     - A quarter of the luma beats and half the chroma beats span two tiles in different sets, but a
       tag macro reads one set a cycle. That costs about 39 cycles a block, 2.84 samples a cycle with
       everything resident, and the same-cycle compare driving 512 selects takes about 1,044 ps at SS.
     - serious
     - One lookup per tile in prefetch. Only a registered hit and way leave the tag cycle, pinned
       with the block.
     - resident_4x at vector (+13.25, +15.5): pass, 4.000 samples a cycle. Tag access assertion in
       all runs: pass.
   * - R3
     - 2160 / 32 = 67.5, so granule row 67 has one luma tile row. A rule of four blocks landed never
       sets its 120 bits, and block rows 133 and 134 of the next frame wait forever.
     - serious
     - A granule completes with its last block inside the frame, found from the geometry registers.
     - smoke_ring at 64x48 (three block rows): pass
   * - R4
     - The pixel ports carry 4 samples a cycle, so 8 lanes idle half the time. Choosing 8 to reach the
       instance count would add logic for size.
     - minor
     - LANES = 4 is built, 8 is counted for the record, and the planned size is corrected if it is off.
     - synth_lanes (RTL 6f53b94): 80,109 cells at 4 lanes, 89,691 at 8. Planned size corrected to
       the measured figures. route_shift synthesized the frozen RTL at 4 lanes to 81,523 cells, and
       release_1_0 and release_1_1 synthesized RTL 6bcf8a8 to 81,529.
       8 lanes was not synthesized again.
   * - R5
     - A core reset with seven reads outstanding frees the miss table, ID 0 is reused, and the old ID 0
       burst fills the new line. The reset core FIFO pointer also pops stale beats.
     - serious
     - Both FIFO halves reset with either domain. The fab side drains R and B and completes issued W
       bursts, and the core stays in reset until nothing is outstanding.
     - core_reset (each cycle of an R and a W burst), resets_random, protocol_cases: pass
   * - R6
     - With all streams paused the port flops freeze with mv_ready and pix_in_ready at 1, so a
       descriptor is taken into a stopped queue and lost. A register write to resume waits for an
       acknowledge from the stopped RC region forever.
     - serious
     - Each ready is ANDed with its region's run signal, and clock_control wakes the regions on valid,
       the synchronized reg_req and non-empty R and B FIFOs.
     - wake: pass
   * - R7
     - A fab reset drops write-back's tiles in flight and its granule counts, so the granule being
       written never completes and the next frame hangs there.
     - serious
     - A reset that drops write-back state marks the next frame of all streams as having no
       reference.
     - fab_reset (mid-frame, then two more frames), protocol_cases: pass
   * - R8
     - In shift the fab gate's enable comes from shifted flops, so gated flops miss edges that the
       ungated synchronizers take. Only core_clk had a scan mux.
     - serious
     - A clock_mux on core_clk, fab_clk and reg_clk, and the test enable of each gate on scan_en.
     - scan-shift (every chain flushed with test_mode and scan_en high) on the routed netlist of
       release_1_1: pass, 8 chains, 15,041 flops. scan-shift-fault on route_shift's netlist: chain 1,
       which it cuts, fails and the other seven pass.
   * - R9
     - The scan flops have no reset pin. A reset asserted mid-cycle with valid and ready high lets the
       source count a beat that the cleared skid buffer loses, and AXI valids stay high into a fab
       reset.
     - serious
     - Each handshake output is ANDed with its domain's asynchronously asserted reset, except the
       hold of mv_ready and pix_in_ready by the fab reset (A2).
     - resets_random (random phase), core_reset, fab_reset, reg_reset: pass
   * - R10
     - A mux (55 to 65 ps) and an ICG (48 to 59 ps) in series with a 260 to 300 ps tree give 363 to
       445 ps of insertion, and the macro clock pins lie up to 285 um from the clock pin.
     - serious
     - Stage budget of 320 ps, SLVT clock cells, arms on M7, macros MX or R180 with clock pins south.
     - release_1_1, extracted parasitics (clock-figures): insertion 329.0 ps (SS) and 209.1 ps
       (FF), skew 54.2 and 37.0 ps, gate input spread 0.4 ps at both corners: pass.
   * - R11
     - Six pairs of 16.72 + 9 + 16.72 um are 254.6 um against a 259.4 um core, 0.68 um for each of
       seven gaps.
     - serious as drawn
     - Pairs back to back 1 um apart, outer macros flush, core width the larger of outline and row,
       channels narrowed to 7 um at least first.
     - release_1_1 placed the row in a 289.7 x 193.3 um core (die 294.0 x 197.6 um). Sign-off's
       macros and placement checks: pass (no overlap, on grid, legal). The floorplan check runs in
       CI on the same placement (make check-floorplan).
   * - R12
     - A 9 um channel has about 433 usable vertical tracks, and a pair with separate buses puts about
       532 nets through its mouth.
     - minor
     - Each pair shares write data and muxes its read word in the channel, about 280 nets.
     - release_1_1 global route: 0 overflow on every layer at 14.9% of the resource. Detailed
       route: 0 violations. Overflow at each channel mouth was not reported on its own.
   * - R13
     - The fakeram Liberty already charges 2.69 mW a clocked macro, so adding 3 and 1 mW counts 75.7 mW
       of macros instead of 38.
     - minor
     - macro_mw is 0.31 mW for the 256x128 and 0 for the 64x28.
     - With the limits as now locked (no adder for the 64x28), sign-off's power and ir ran on
       release_1_1's final database: 81.9 mW at TT on the workload and a static drop of 2.01%
       (VDD) and 2.24% (VSS) against 3%. On route_shift they gave 82.05 mW, of which 43.29 mW was
       the macros, and 2.40% and 2.78%. The figures rest on the typical-only macro views and are
       estimates. The earlier stand-in, make ir-drop, had
       given 2.31% and 2.76%, but its grid analysis reported 48.0 mW in total, which matches the
       adder replacing each 256x128's power rather than adding to it. It is no longer part of
       sign-off.
   * - S1
     - FC stopped while BL sends a release pulse, RC stopped while FC waits for a validity answer or WB
       sends a set, WB stopped when BL output arrives. Each loses a pulse or a beat and hangs.
     - serious
     - FC is woken with BL and held while BL is busy, RC by each FC or WB request, WB by BL output.
     - wake, workload: pass
   * - S2
     - Reordering tile requests before lookup lets a later block pin both ways of a set that an earlier
       block needs. Tickets leave in order, so neither block moves.
     - serious
     - Lookup, allocation and pinning strictly in block order. Only the AXI reads of misses are
       reordered.
     - divergent: pass. Message model: no error.
   * - S3
     - A fab reset alone clears the miss table, so blocks waiting for a fill never get their tiles and
       pix_in_ready stays low.
     - serious
     - Cache and fetch state cleared, queued blocks pass through, mv_ready and pix_in_ready low during
       the fab reset, started and next frames without reference.
     - fab_reset: pass
   * - S4
     - AXI4 lets W run ahead of AW. A core reset that drops the queued AW leaves W data at the fabric
       without its address.
     - serious
     - W of a burst starts only after its AWVALID. An asserted AW is held until accepted and its burst
       completed with WSTRB = 0.
     - core_reset: pass
   * - S5
     - Enable flops clocked at the hub see about 95 ps of insertion against about 320 ps at the leaves,
       far past the 80 ps skew target.
     - serious
     - Enable flops on an always-on arm balanced with the leaves. The enable is timed against the
       earlier gate clock, 715 ps less the gate setup.
     - release_1_1, extracted: core_clk skew 54.2 ps (SS) and 37.0 ps (FF), gate inputs at 73.0
       to 73.4 ps (SS). On route_shift the enable flops were clocked at 315.3 ps, and sign-off's
       STA timed each regional gate enable with setup slack +469.9 ps (WB) to +569.9 ps (FC) at SS
       and hold slack at least +195.3 ps at FF, in both modes: pass. release_1_1's sign-off slack
       check passed every gate enable within its all-paths figures (setup at least +15.5 ps, hold
       at least +5.9 ps); the per-gate slacks were not read again.
   * - S6
     - 40,000 cycles are about 78 blocks a stream, all in block row 0. The top edge clamps most windows
       into one tile row, so the run fetches less than a typical frame and overstates the figure.
     - serious
     - Global vertical vectors of 21 to 26 samples in the workload, so each window spans two tile
       rows away from the edge.
     - workload: pass
   * - D1
     - The plan's write-back snoop finds nothing. A line of a slot can only be filled after its
       granule's write response, and a frame start drops the older lines of its slot.
     - none
     - Not built. The frame-start drop stays.
     - smoke_ring (six frames, each slot reused): pass. Message model: no error.
   * - D2
     - At W x H of 10 blocks or less, a block of frame n - 3 can still pin a line of slot n mod 4, or a
       write of frame n - 4 can still be outstanding, when frame n clears that slot. A late fill or
       validity set then shows frame n - 4 data as frame n.
     - serious at small frames
     - W x H of at least 12 blocks, and prefetch holds at most 20 blocks. For the write side of frames
       ended early, D3 replaces this bound.
     - smoke_ring at 64x48 with descriptors sent as far ahead as mv_ready allows, protocol_cases
       at 4x3: pass
   * - D3
     - Stream 1 at 4x3 blocks. Frame n holds back both write responses of block (3, 2), which
       completes granule 3 of slot k, and frames n + 1 to n + 3 are ended early after one block
       each. Frame n + 4 starts in slot k as the responses return. The set is granted in the
       frame-start cycle, where the merge bypass adds its bit to the cleared word, or waits behind
       the clear and lands after it. Granule 3 then reads complete for frame n + 4 before it is
       written, and frame n + 5 at vector (+32, +32) blends frame n's tiles. The W x H >= 12 bound
       of D2 assumes whole frames.
     - serious
     - Ring control holds a frame start while any earlier block of the stream with the same write
       slot is in flight, counted per stream and slot from the descriptor to write-back's beat 0,
       then by write-back until the block retires, then as a queued validity set until its grant.
       This replaces the reliance of D2 and M2 on whole frames for the write side.
     - protocol_cases (29 trials that release the held responses from 12 cycles before to 70
       cycles after the frame start): pass, no mismatched block. Before the fix 18 trials failed.
   * - M1
     - A frame of one block ends early and the next frame start of the stream arrives before ring
       control has cleared the slot of the first. The new clear replaces the old one, the first slot
       keeps stale validity bits, and the next frame fetches before the data is written.
     - serious
     - A frame start waits until the stream's previous clear (or VALID_CMD) is done.
     - message model: no error. protocol_cases: pass.
   * - M2
     - With short frames the new write slot is the slot that an older block still reads, so a frame
       start drops a pending, pinned line. A late validity set from an older writer of the slot can
       also land after the clear.
     - serious at small frames
     - Prefetch holds a frame start while two frame starts of its stream are still in its ticket
       queue, so the readers of the slot have released it. The writers are covered by the slot
       occupancy count of D3.
     - protocol_cases (frame starts queued behind the readers and writers of their slot at 4x3):
       pass. Message model: no error.
   * - M3
     - A tk_release is in flight when a fab reset zeroes the pins, and then decrements a line with no
       pin.
     - serious
     - Prefetch ignores releases during the fab reset and counts one only against a taken ticket
       that still holds pins. BL sends none for tickets turned into pass-through.
     - protocol_cases (fab resets swept around a block's last reference read), fab_reset: pass
   * - M4
     - The frame-start drop is still pending when a later frame of the stream looks up its read slot
       and hits a line of an older frame. A second frame start can also replace the pending drop.
     - serious
     - Ring control raises the drop in the cycle after the frame-start handshake, before the block's
       lookups start, and holds every frame start while a drop is pending.
     - message model: no error. protocol_cases: pass.
   * - M5
     - A miss writes its victim's tag in the result stage while the next lookup reads the tags. The
       next lookup of the same tile misses again and allocates a second line for it.
     - serious
     - Only one lookup is in the tag pipeline at a time, so no tag read meets a tag write, and the
       next lookup of the tile hits the pending line.
     - tile_cache tag assertion in all runs, protocol_cases (one tile read by consecutive blocks):
       pass
   * - A1
     - The first placement (RTL 5e72888) missed core_clk by 99.6 ps (TNS -21,750 ps) on 619
       endpoints at the tile data macro pins. The path ran from the lanes' read flops through the
       fill arbitration and an 8:1 mux of the beat to wd_in and addr_in.
     - serious
     - The fill beat is chosen a cycle ahead into a registered write stage. In its cycle the write
       wins the macro, and a lane read of that macro is blocked and retried. An entry whose macro is
       being read waits unless the buffer is full. Throughput falls from 3.897 to 3.522 samples a
       cycle and the worst latency rises from 22 to 25, both inside the limits. It is safe because a
       retried beat reads the same address in the next cycle, so no beat is lost or reordered, and
       a line counts as filled only after its last beat is written. A full buffer forces its oldest
       entry, so no fill waits forever.
     - release_1_1, sign-off: setup slack +15.5 ps at SS over all paths and clocks (an estimate
       where a path has a macro pin). All bench runs and tile_cache assertions: pass. Pipeline
       model with the registered fill write stage, the retried read and the forced oldest entry:
       no error, 317,864 states. A younger entry passing a blocked older one needs three misses
       and three tickets, which ran once outside make model (1,731,384 states): no error.
   * - A2
     - The fab reset reached core logic straight from an asynchronously asserted reset synchronizer.
       Its assertion can fall anywhere in a core_clk cycle, so flops that take it as data can go
       metastable.
     - serious
     - The core sees the fab reset through a two-flop synchronizer. mv and pix_in can then take
       transfers on up to three core_clk edges after fab_rst_n asserts, as the interface specification
       allows.
     - fab_reset, resets_random, protocol_cases: pass
   * - A3
     - With every stream idle the fetch-and-cache, write-back and ring-control clocks are stopped, and
       nothing woke them on a fab reset. A fab reset during such a pause left HAVE set and the cache
       lines valid, so the next frame could read a reference whose last writes were dropped.
     - serious
     - The synchronized fab reset is a wake term of those three regions.
     - Found by reading the RTL against the interface specification. fab_reset, last case: every
       stream has ended a whole frame with HAVE set, STATUS shows FC, BL and WB stopped, and 50
       core cycles later, with no port active, fab_rst_n asserts for 8 ns. FRAME then reads
       HAVE = 0 with F kept, STATUS reads 0x800 once idle, the next frame passes through (48
       blocks), the one after it is filtered (48 blocks), and no block is lost or repeated: pass.
       With the wake term removed (``tests/cases/clock_control_no_fab_wake.sed``) the run fails
       with HAVE still set, reads of tiles that no block needs and 48 blocks filtered that should
       pass through.
   * - E1
     - A bypass that clears the block's use_ref leaves its reference tiles fetched but never read,
       and ref_reader releases a ticket only when it reads tile data. After eight such blocks
       pix_in_ready never rises, and with fewer the fetch and cache region never stops.
     - serious
     - The bypass forces the weight to 0 at the weight lookup (sad_group), and a bypassed block
       reads and releases its tiles like a filtered one.
     - resident_4x: 24 bypassed blocks with a reference among three filtering streams, checked
       sample by sample, then STATUS reads 0x00000800 (bit 8 clear) once idle: pass. The same case
       fails on release 1.1's RTL.
   * - E2
     - With the bypass in rtl/, design.json names the new RTL, so the base's netlist fails rtl and
       gatesim, and a worktree of the base commit fails on a checkout without history.
     - serious
     - The base's RTL, bench and model are made in build/base from rtl/, tb/ and model/ with
       eco/bypass.patch taken out (make base-source), and the sign-off configuration has a variant
       for each database (base and eco) naming its own design file.
     - make base-source gives release 1.1's rtl/, tb/ and model/ file for file. Both clean sign-off
       runs: not yet run.
   * - E3
     - Spares kept out of repair by dont_touch include the flops, which stops the tree builder.
     - serious
     - dont_touch on spare gates and tie cells only. The flops are fixed, clocked by their region's
       clock and free through the tree stage.
     - Spare table (make spare-table) of run trial_base: all 1,120 spares keep their type and
       place from placement to the final database, and every spare flop has a clock. On base_1_2:
       not yet run.
   * - E4
     - Base hold at FF is +5.9 ps (shift) and +6.2 ps (func). An ECO route that moves neighbouring
       wires shifts slack by several ps, and with the base layers frozen no hold buffer can be added.
     - serious
     - base_1_2 keeps at least +10 ps of FF hold in both modes, the spare mix has buffers that serve
       as hold delay, and the ECO routes only the changed nets with every other net held
       (flow/eco_route.tcl).
     - ECO rounds on trial_base (run eco_trial): functional hold at FF +1.5 -> +9.7 ps and shift
       hold +7.5 -> +14.0 ps in two rounds, with 1 and 3 untouched wires changed of about 97,000.
       In run base_1_2 the two functional rounds left hold at +8.9 ps and setup at +14.4 ps, and
       the first shift round's route stopped (runs/base_1_2.rst): not met there. The bypass patch
       on trial_base (run eco_bypass_trial3): hold +12.5 ps (func) and +14.0 ps (shift) at FF
       after its route, in the flow's extraction. Run base_1_2b (third attempt at the rounds,
       runs/base_1_2b.rst): +14.0 ps (func) and +14.0 ps (shift) at FF in the flow's final report;
       the bypass on it (run eco_1_2): +10.3 ps (func) and +9.8 ps (shift) after its route. In
       base_1_2b's sign-off run: +14.0 ps (func) and +8.0 ps (shift, a scan input's port path,
       which the flow's shift rounds timed against another reference). Run base_1_2c, with the
       shift rounds on sign-off's reference (runs/base_1_2c.rst): +14.0 ps at FF in both modes in
       its sign-off run, so the margin is met there; the bypass on it (run eco_1_2c): +10.4 ps
       (func) and +9.8 ps (shift) after its route, in the flow's extraction; both sign-off runs
       failed routing (runs/base_1_2c.rst). Run base_1_2d, whose ECO route shows the router the
       held nets' patches (runs/base_1_2d.rst): +14.0 ps at FF in both modes in its sign-off run
       with --record, which gave SIGNOFF PASS; the bypass on it (run eco_1_2d): +10.4 ps (func) and
       +9.8 ps (shift) after its route, and the same in its sign-off run with --record, which gave
       SIGNOFF PASS too (runs/eco_1_2d.rst). The base's +10 ps is met in both modes in sign-off;
       the ECO spent 3.6 and 4.2 ps of it. The --release runs of both databases (c81780b) gave
       SIGNOFF PASS with every figure equal to the record runs', these hold figures among them.
   * - E5
     - Setting ECO_REPAIR = 1 after the base is signed off makes a clean rebuild differ from the
       signed-off base, and an ECO variant that inherits it adds cells that fail base_layers.
     - serious
     - ECO_REPAIR and its margins are settled on a trial build before the one base sign-off run,
       and the ECO variant runs with the repair rounds off.
     - ECO_REPAIR = 1 and the margins were settled on trial_base's routed database (run
       eco_trial, runs/eco_route.rst) before the base run. The base's clean rebuild: not yet
       run from an empty build/ at the final commit as one make signoff; run clean_1_2, a clean
       clone of c81780b, rebuilt synthesis to the first functional ECO round byte for byte equal
       to base_1_2d's databases (runs/clean_1_2.rst), and the later stages' input hashes
       read equal to those stored when base_1_2d's stages ran. The ECO's [frozen] check on base_1_2b's
       database: 4 of 4 with base_layers kept (run eco_1_2's sign-off run); on trial_base the
       routed patch passed it too (run eco_bypass_trial3); on base_1_2c's: 4 of 4 with base_layers kept (run eco_1_2c's sign-off run, which failed
       routing and lvs); on base_1_2d's: 4 of 4 with
       base_layers kept and 0 changes, no except entry (run eco_1_2d's sign-off run, SIGNOFF PASS).
   * - B1
     - hold_write_addr is the write side of the 12-beat hold buffer, which takes a sub-block's
       beats before its SAD is summed. Its lead over the lookups is 0, 1 or 2 sub-blocks, depending
       on gaps at pix_in (a fill retry, a fetch wait) and on pix_out_ready. After such a gap the pair
       that marks lookup 11 (weight_tail 3, hold_write_addr 2) marks lookup 7 or 3 instead, so
       lookup_entry toggles in mid-block and stays out of step until a core reset. With stream 1
       bypassed, filtered sub-blocks then appear in its output and raw ones in the other streams.
     - minor (no failure found)
     - No change. The hold buffer is written at i2, two stages before the lookup, and
       i2, s1 and the SAD sum never stall, so at the lookup of sub-block k the write count is
       4k + 4 or 4k + 5 beats, whatever the gaps at pix_in or pix_out, and hold_write_addr[3:2] is
       (k + 1) mod 3. The comment in sad_group gives the argument.
     - backpressure: stream 1 bypassed for the whole run under random pix_out_ready and
       input gaps, 34 bypassed blocks with a reference checked sample by sample with their written
       tiles: pass. resident_4x and smoke_ring: pass. On release 1.1's RTL each fails.
   * - B2
     - The count assumes that every block makes 24 lookups. A block without a reference (the first
       frame of a stream, a frame after an early end, a block passed through during a fab reset)
       needs no weight. If it makes no lookup, lookup_entry skips its tag queue entry. With stream 0
       in its first frame interleaved with bypassed stream 1, the blocks of stream 1 then read the
       stream of the block ahead of them and are filtered.
     - minor (no failure found)
     - No change. Every beat passes the lanes and the SAD, with or without a reference (a
       block without one compares cur with itself), so every block makes 24 lookups.
     - smoke_ring (the bypassed frame follows a first frame without a reference) and
       fab_reset (a fab reset half way into a bypassed block, then a frame without a reference and
       one with, 12 bypassed and 36 filtered blocks): pass.
   * - B3
     - The plan resets only the four BYPASS bits, and the spare scan flops have no reset pin. A core
       reset after an odd number of blocks leaves lookup_entry at 1 while the tag queue restarts at
       entry 0, so every later block takes the stream of the block before it.
     - serious
     - lookup_half and lookup_entry take the synchronous core reset, as the tag queue
       pointers do, so in the ECO each needs a spare AND gate in front of its spare flop.
     - core_reset: a core reset after 7 blocks of interleaved traffic with stream 1
       bypassed, STREAM_CFG[1] reads 0x0000FF18, BYPASS is set again, then 24 bypassed and 48
       filtered blocks checked: pass.
   * - B4
     - The idle rule lists BYPASS among the fields whose change while busy gives undefined data, and
       the next rule defines that change. A STREAM_CFG write that changes only BYPASS also writes
       SHIFT while busy. No bound ties the switch to reg_req or reg_ack, so a bench cannot check a
       write during traffic.
     - minor
     - BYPASS stays in the idle rule, as release 1.2 asks. The interface specification
       adds that a write which leaves a field at its value is no change, and bounds the effect of a
       change while busy (the stream switches once, at a sub-block boundary, and nothing else
       changes).
     - divergent: BYPASS of stream 1 cleared and then set while its blocks leave; every
       sub-block in the window equals its filtered or its passed result as a whole and the stream
       switches once (6 old then 222 new, and 0 old then 183 new): pass. The switch check was shown
       failing on a scratch fault that writes the old value back for 2 us after each change; on
       release 1.1's RTL the run fails on the ordinary bypass checks.
   * - B5
     - The plan counts a few gates. The BYPASS write needs a mux and a reset gate a bit (12 with the
       inverted enables), the read-back of bit 16 a STREAM_CFG decode, two AO22 and an OR (4 to 10),
       the counts about 8, the stream select a 2:1 and a 4:1 mux (about 9) and the weight 7 AND
       gates and an inverter. That is about 45 gates and 8 flops. About 800 spares in clusters
       35 um apart hold one or two cells of a type each, so the 7 weight gates come from several
       clusters up to about 50 um from the weight queue. The SAD-to-weight path gains a gate and up
       to 100 um of wire, release_1_1 had +15.5 ps of setup slack at SS, and a metal-only change
       cannot buffer or resize.
     - serious
     - The ECO is mapped onto the base's spare table, and SS setup slack at the weight
       queue inputs is read on the trial base before the base sign-off run. The bypass needs six
       new flops (four BYPASS bits in ring control, two counters in sad_group), and the spare mix
       holds two scan flops a unit, in 56 clusters.
     - The patch mapped on trial_base's routed database (eco/bypass_patch.rst): 6 spare flops and
       40 spare gates, every spare within 20.4 um of its logic, 4 spare buffers as relays on the
       bypass bits, and sign-off's equiv and rtl pass on the patched netlist. On placement
       estimates the weight-queue setup falls from 137.7 to 71.5 ps at worst. ECO run with
       extraction, setup and hold per mode at SS and FF before and after, [frozen] base_layers:
       not yet run.
   * - B6
     - The plan changes ring_control, sad_group and pixel_in, the model and the bench in place.
       make then rebuilds the base with the bypass synthesized, so the ECO no longer starts from the
       signed-off base, and the base cannot be rebuilt as it was frozen.
     - serious
     - In release 1.2 the base was built from a copy in build/base with eco/bypass.patch taken out,
       and each database had its own sign-off variant with a [frozen] table for the ECO. Release
       1.3 builds the RTL with the bypass directly, and that arrangement runs at c0eeead.
     - make base-source gave release 1.1's rtl/, tb/ and model/ file for file (c0eeead). Both
       release 1.2 databases: SIGNOFF PASS with --record and --release (runs base_1_2d, eco_1_2d).
   * - F1
     - A fab reset that the core sees between two rows of a sub-block with a reference: the earlier
       rows used the reference, the later ones pass through, and the SAD of all four rows (the
       passed rows counting zero) gives one weight for the whole sub-block. Rows leave neither
       filtered nor as their input.
     - serious
     - ref_reader passes a pass-through flag with each beat, and a sub-block with any pass-through
       row takes w = 0 in the filter stage, so it leaves whole as its input.
     - fab_reset (fab_reset_inside_sub_block, 18 splits after rows 0 to 2, luma and chroma; blocks
       in flight are compared, not only counted): pass on release 1.3.
   * - F2
     - A register access cut by a core reset 23 to 42 ns after its raising edge: the core reset
       cleared the core's acknowledge while the request was still high, so the core performed the
       access again after the release and reg_ack rose a second time with reg_req low. Each later
       access took the previous one's acknowledge and data.
     - serious
     - The core half of the handshake (request synchronizer, pending access, acknowledge, read
       data) takes the register reset through u_reg_reset_at_core, not the core reset, and reg_port
       raises reg_ack only for its open request.
     - reg_reset (register_access_cut, 20 reads and 20 writes, reset swept over the window, timed
       follow-ups): pass on release 1.3.
   * - F3
     - A read that overlaps a core reset returned 0: the reset cleared ring control's read data
       while the acknowledge was still in reg_port's synchronizer.
     - serious
     - As F2: the read data is reset by the register reset alone and is loaded only for a new
       access.
     - reg_reset (geometry_read_cut, 30 reads with the reset swept from 0 to 60 ns): pass on
       release 1.3.
   * - F4
     - A software reference written into a slot whose tiles are still cached, then VALID_CMD and
       FRAME: the next frame hit the old tiles and was filtered against them.
     - serious
     - VALID_CMD drops the stream's cached lines of its slot through the frame-start drop
       register, and the drop wakes FC.
     - smoke_ring (valid_cmd_over_cached_slot, all 20 tiles read again, all 12 blocks filtered
       against the new content): pass on release 1.3.
   * - F5
     - GEOMETRY changed while all streams are idle, then a frame start without a FRAME write:
       use_ref came from the old frame's completion, and the fetch engine waited forever on granule
       bits that the old geometry never set.
     - serious
     - A GEOMETRY write that changes W or H clears HAVE and use_ref for every stream, so the next
       frame passes through (Awash-TNR interface, Frame ring).
     - smoke_ring (geometry_change_idle to 8 x 3 and 4 x 6: the next frame leaves as its input,
       the one after is filtered): pass on release 1.3.
   * - F6
     - GEOMETRY changed while streams are busy: blocks in flight waited on granule bits that no
       write sets under the new geometry, and the block hung.
     - serious
     - Every validity check of a slot written before the change is answered as set until that
       slot's next frame start (slot_stale in ring control), so blocks in flight leave with
       undefined data.
     - divergent (geometry_changes_under_traffic: one stream with the change after block k, four
       streams with queued frames, and one stream with its write responses held across the
       change; afterwards a pass-through and a filtered frame of every stream) and smoke_ring
       (geometry_change_then_frame: GEOMETRY changed while idle, then FRAME with HAVE = 1 and no
       VALID_CMD; the next frame is filtered against the old slot): pass on release 1.3. With
       slot_stale held at 0, the held-response change and geometry_change_then_frame hang and
       the other changes pass. Those two tests were not run on release 1.2's RTL.
   * - F7
     - The core reset reached fab-side AXI state as data through the asynchronous assertion of a
       reset synchronizer (draining, and the FIFO valids through their reset synchronizers), so it
       could reach some D pins before a fab_clk edge and others after it, and RREADY and BREADY
       changed between fab_clk edges. The crossing check's reset scheme waived these paths.
     - serious
     - Each side of the bridge sees the other side's reset as a level through a two-flop
       synchronizer, the FIFOs take no asynchronous input, and the reset scheme lists only the
       three reset ports. The fab side sees a core reset at the second to fourth fab_clk edge
       (Awash-TNR interface, Core reset alone).
     - core_reset (core_reset_under_axi_load, 12 resets with a ready low and AR, AW or W on
       offer; every AXI output changes only at a fab_clk edge): pass on release 1.3. Sign-off's
       crossings check on run release_1_3's layout: pass, 5 of 5.
   * - G1
     - Synthesis merged the words of arrays (the tile cache's fill data, line owners and fill
       entries, the fetch engine's age matrix, the blend lanes' hold registers) before mapping them
       to flops, so their flops were named after merged words (``fill_data[1][k]``). Sign-off's rtl
       check pairs registers by name and failed on release 1.3's final netlist: 249 registers
       differ, 2,662 unmatched.
     - serious
     - Synthesis maps each array to one register per word right after elaboration, so every flop
       keeps its element's name (e1dd8bd). The smaller die moved the IR check's supply points,
       written again by make power-sources.
     - Sign-off's rtl check alone on the new synthesized netlist: pass, 7 of 7, 714 s (run
       rtl_names). On run release_1_3b's final netlist, in its whole sign-off run: pass, 7 of 7
       (348 of 348 outputs and 14,960 of 15,008 registers proved; the other 48, the AR FIFO's
       words, rest on 64 random runs of 20,000 cycles with no difference).
