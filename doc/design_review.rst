=============
Design review
=============

The architecture plan was reviewed against the requirements alone, by working concrete cases
through it. Rows R1 to R13 come from the plan review. Rows S1 to S6 come from a second pass on the
corrected plan, and their fixes are now part of the specification. Rows D1 and D2 were found while
writing the specification.

The last column names the bench run (by its ``+test`` plusarg) or the flow run that covers each row.
None of these has been run yet, so all rows are still open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (all still to run)
   * - R1
     - Each beat reads both ways of four banks, so all eight data macros are busy each cycle. The 56
       fill beats of a block then add 56 cycles, 152 a block, 2.53 samples a cycle.
     - serious
     - The block carries each tile's way, a beat reads one macro per bank, and fills wait in a buffer
       of 8 beats for an idle macro. Budget of 96 + 32 cycles a block.
     - workload (3.0 samples a cycle, latency 40), tile_cache assertion in all runs, pipeline model
       in make model
   * - R2
     - A quarter of the luma beats and half the chroma beats span two tiles in different sets, but a
       tag macro reads one set a cycle. That costs about 39 cycles a block, 2.84 samples a cycle with
       everything resident, and the same-cycle compare driving 512 selects takes about 1,044 ps at SS.
     - serious
     - One lookup per tile in prefetch. Only a registered hit and way leave the tag cycle, pinned
       with the block.
     - resident_4x at vector (+13.25, +15.5) reaching 4.0 samples a cycle, tag access assertion
   * - R3
     - 2160 / 32 = 67.5, so granule row 67 has one luma tile row. A rule of four blocks landed never
       sets its 120 bits, and block rows 133 and 134 of the next frame wait forever.
     - serious
     - A granule completes with its last block inside the frame, found from the geometry registers.
     - smoke_ring at 64x48 (three block rows)
   * - R4
     - The pixel ports carry 4 samples a cycle, so 8 lanes idle half the time. Choosing 8 to reach the
       instance count would add logic for size.
     - minor
     - LANES = 4 is built, 8 is counted for the record, and the planned size is corrected if it is off.
     - first synthesis run
   * - R5
     - A core reset with seven reads outstanding frees the miss table, ID 0 is reused, and the old ID 0
       burst fills the new line. The reset core FIFO pointer also pops stale beats.
     - serious
     - Both FIFO halves reset with either domain. The fab side drains R and B and completes issued W
       bursts, and the core stays in reset until nothing is outstanding.
     - core_reset (each cycle of an R and a W burst), resets_random
   * - R6
     - With all streams paused the port flops freeze with mv_ready and pix_in_ready at 1, so a
       descriptor is taken into a stopped queue and lost. A register write to resume waits for an
       acknowledge from the stopped RC region forever.
     - serious
     - Each ready is ANDed with its region's run signal, and clock_control wakes the regions on valid,
       the synchronized reg_req and non-empty R and B FIFOs.
     - wake
   * - R7
     - A fab reset drops write-back's tiles in flight and its granule counts, so the granule being
       written never completes and the next frame hangs there.
     - serious
     - A reset that drops write-back state marks the next frame of all streams as having no
       reference.
     - fab_reset (mid-frame, then two more frames)
   * - R8
     - In shift the fab gate's enable comes from shifted flops, so gated flops miss edges that the
       ungated synchronizers take. Only core_clk had a scan mux.
     - serious
     - A clock_mux on core_clk, fab_clk and reg_clk, and the test enable of each gate on scan_en.
     - scan shift simulation from empty FIFOs
   * - R9
     - The scan flops have no reset pin. A reset asserted mid-cycle with valid and ready high lets the
       source count a beat that the cleared skid buffer loses, and AXI valids stay high into a fab
       reset.
     - serious
     - Each handshake output is ANDed with its domain's asynchronously asserted reset.
     - resets_random (random phase), core_reset, fab_reset, reg_reset
   * - R10
     - A mux (55 to 65 ps) and an ICG (48 to 59 ps) in series with a 260 to 300 ps tree give 363 to
       445 ps of insertion, and the macro clock pins lie up to 285 um from the clock pin.
     - serious
     - Stage budget of 320 ps, SLVT clock cells, arms on M7, macros MX or R180 with clock pins south.
     - CTS run (SS insertion 350 ps, skew 80 ps)
   * - R11
     - Six pairs of 16.72 + 9 + 16.72 um are 254.6 um against a 259.4 um core, 0.68 um for each of
       seven gaps.
     - serious as drawn
     - Pairs back to back 1 um apart, outer macros flush, core width the larger of outline and row,
       channels narrowed to 7 um at least first.
     - floorplan check, CI floorplan script
   * - R12
     - A 9 um channel has about 433 usable vertical tracks, and a pair with separate buses puts about
       532 nets through its mouth.
     - minor
     - Each pair shares write data and muxes its read word in the channel, about 280 nets.
     - global route (overflow at each channel mouth)
   * - R13
     - The fakeram Liberty already charges 2.69 mW a clocked macro, so adding 3 and 1 mW counts 75.7 mW
       of macros instead of 38.
     - minor
     - macro_mw is 0.31 mW for the 256x128 and 0 for the 64x28.
     - power and IR run (power/instances.tsv, then IR)
   * - S1
     - FC stopped while BL sends a release pulse, RC stopped while FC waits for a validity answer or WB
       sends a set, WB stopped when BL output arrives. Each loses a pulse or a beat and hangs.
     - serious
     - FC is woken with BL and held while BL is busy, RC by each FC or WB request, WB by BL output.
     - wake, workload
   * - S2
     - Reordering tile requests before lookup lets a later block pin both ways of a set that an earlier
       block needs. Tickets leave in order, so neither block moves.
     - serious
     - Lookup, allocation and pinning strictly in block order. Only the AXI reads of misses are
       reordered.
     - divergent, message model in make model
   * - S3
     - A fab reset alone clears the miss table, so blocks waiting for a fill never get their tiles and
       pix_in_ready stays low.
     - serious
     - Cache and fetch state cleared, queued blocks pass through, mv_ready and pix_in_ready low during
       the fab reset, started and next frames without reference.
     - fab_reset
   * - S4
     - AXI4 lets W run ahead of AW. A core reset that drops the queued AW leaves W data at the fabric
       without its address.
     - serious
     - W of a burst starts only after its AWVALID. An asserted AW is held until accepted and its burst
       completed with WSTRB = 0.
     - core_reset
   * - S5
     - Enable flops clocked at the hub see about 95 ps of insertion against about 320 ps at the leaves,
       far past the 80 ps skew target.
     - serious
     - Enable flops on an always-on arm balanced with the leaves. The enable is timed against the
       earlier gate clock, 715 ps less the gate setup.
     - CTS run (skew, clock-gating checks)
   * - S6
     - 40,000 cycles are about 78 blocks a stream, all in block row 0. The top edge clamps most windows
       into one tile row, so the run fetches less than a typical frame and overstates the figure.
     - serious
     - Global vertical vectors of 21 to 26 samples in the workload, so each window spans two tile
       rows away from the edge.
     - workload
   * - D1
     - The plan's write-back snoop finds nothing. A line of a slot can only be filled after its
       granule's write response, and a frame start drops the older lines of its slot.
     - none
     - Not built. The frame-start drop stays.
     - smoke_ring (six frames, each slot reused), message model in make model
   * - D2
     - At W x H of 10 blocks or less, a block of frame n - 3 can still pin a line of slot n mod 4, or a
       write of frame n - 4 can still be outstanding, when frame n clears that slot. A late fill or
       validity set then shows frame n - 4 data as frame n.
     - serious at small frames
     - W x H of at least 12 blocks, and prefetch holds at most 20 blocks.
     - smoke_ring at 64x48 with descriptors sent as far ahead as mv_ready allows
