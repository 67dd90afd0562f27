==============================
Awash-TNR block specification
==============================

Awash-TNR is the motion-compensated temporal noise reducer of the dashcam SoC, together with the
manager of the reference frames that it reads and writes. Four camera streams arrive interleaved
block by block. Each 16x16 block is blended with the motion-compensated output of the previous frame
of the same stream, and the result goes to the encoder and back to memory as the next reference.

The block is one flat ASAP7 design clocked by core_clk at 1.0 GHz, with 14 SRAM macros. The top
module is ``tnr_top`` and the sign-off level is ``tnr``. What is visible at the ports and registers
is specified in the interface specification. This document covers how the block is built and why
its sizes are what they are.

Data flow
=========

A block is 16x16 luma, 8x8 Cb and 8x8 Cr, 384 samples in 96 beats of 4 samples. For each block a
descriptor arrives on the motion-vector port, normally ahead of the pixels. It carries the stream, a
frame start flag and a quarter-sample vector. The block follows this path:

* ``prefetch`` maps the vector to the 2x2 luma and 2x2 chroma tiles that the block reads, looks each
  tile up once in the tag macros, pins it and hands misses to the fetch engine.
* ``fetch_engine`` issues one AXI4 read burst per missed tile once the tile's granule is valid and the
  stream's token bucket allows it. The R beats go to the fill buffer of ``tile_cache``.
* When all tiles of a block are filled, prefetch issues the block's ticket (tiles with their set and
  way) to the blend pipeline.
* ``pixel_in`` takes the beats, ``ref_reader`` reads the reference rows from the data macros,
  ``blend_lane`` interpolates and filters, and ``sad_group`` forms the 4x4 SAD and looks up the weight.
* ``write_back`` packs the output into a luma tile burst and a chroma half-tile burst, issues them on
  AW and W, and reports granule completion to ring control. ``pixel_out`` sends the same beats to the
  encoder.
* ``ring_control`` holds the registers, the per-stream frame and slot state, the block position and
  the four validity macros.

Units and regions
-----------------

Apart from the always-on units, each unit sits behind one of four regional clock gates.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Region
     - Contents
   * - ``prefetch``
     - FC
     - Descriptor queue (8 blocks), window tiles, one lookup per tile in block order, pin
       counts, ticket queue (8 blocks)
   * - ``tile_cache``
     - FC
     - 2 ways x 64 sets of 16x16 tiles, tags, LRU, pins, lookup pipeline, fill buffer of 8 beats,
       fill write stage, slot drop at a frame start or VALID_CMD
   * - ``fetch_engine``
     - FC
     - 16 miss entries (ARID = entry), per-stream token buckets, validity check, AR issue, R to fill
   * - ``axi_bridge``
     - fab
     - Asynchronous FIFOs for AR, R, AW, W and B, and the fab_clk side of the AXI4 port
   * - ``pixel_in``
     - BL
     - Skid buffer and beat sequencing
   * - ``ref_reader``
     - BL
     - Up to four bank words a cycle, extraction of the 2 x 5 reference samples, edge clamping
   * - ``blend_lane`` (x4)
     - BL
     - Quarter-sample bilinear interpolation and the recursive filter
   * - ``sad_group`` (x1)
     - BL
     - 4x4 SAD and the 64-entry weight lookup
   * - ``write_back``
     - WB
     - Band packing, AW and W bursts, 16-entry write table, granule completion
   * - ``pixel_out``
     - WB
     - Output skid buffer
   * - ``ring_control``
     - RC
     - Register file, frame ring, block position, validity clear, check and set
   * - ``clock_control``
     - always on
     - Region enable flops and wake logic
   * - ``reg_port``
     - always on (reg_clk)
     - Register port flops, the held request and the returned read data

Kit cells and macros are reached only through the wrappers ``sram_256x128``, ``sram_64x28``,
``clock_gate``, ``clock_mux``, ``sync_bit``, ``reset_sync`` and ``async_fifo``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Macros
     - Kit cell
     - Use
   * - 8
     - fakeram_256x128
     - Tile data, way 0 and way 1 of banks 0 to 3
   * - 2
     - fakeram7_64x28
     - Tags, one per way, 64 sets
   * - 4
     - fakeram_256x128
     - Validity, one per stream, 64 words for each of the four ring slots

Tile data banks
---------------

A tile row is 16 samples, one 128-bit word. Row r of a tile in tile column tx is stored in bank
(r + 2tx) mod 4, at word set x 4 + (r >> 2) of the macro for the tile's way. Each macro therefore
holds four rows of each of its 64 sets.

A beat needs reference rows y and y + 1 and five samples from column x onward, so it touches at most
two tile columns and two tile rows. The four words it needs are rows r and r + 1 (modulo 16, the lower
one possibly in the next tile row) of tile columns tx and tx + 1. Their banks are r + 2tx, r + 1 + 2tx,
r + 2tx + 2 and r + 3 + 2tx, modulo 4. These are four consecutive values, so they are always four
different banks. The step from row 15 to row 0 of the next tile row keeps the rule because 16 is a
multiple of 4. One cycle therefore reads the whole 2-row by 2-tile window, one macro in each bank.

The block carries the way of each of its tiles, so a beat enables only that way's macro in each bank.
At most four of the eight data macros are read in a cycle, and the other four are free for fills.

Tags and lookup
---------------

Each tile is looked up once, in the prefetch pipeline. The tag read, the two-way compare and the way
select finish in the cycle of the tag macro read, and only the registered result (set, way, hit)
leaves that cycle. The result is pinned with the block until the blend pipeline releases it. Valid
bits, LRU and pin counts are flops, so a reset clears them at once.

The stored tag holds the stream, ring slot, plane and the tile position bits that the set index does
not imply, which fits in the 28-bit word. The set index mixes stream, plane and the low tile bits so
that the eight tiles of one block fall in eight different sets, and so do the same positions in the
four streams. A block therefore does not need both ways of one set.

Only one lookup is in the tag pipeline at a time, one every 3 cycles (5 on consecutive misses).
A miss writes its tag into the tag macro in the result stage, the cycle after the compare, so the
next lookup of the same tile hits the pending line and no second fetch is made. Because the next
lookup starts only after that, no tag read meets a tag write. The victim is an unpinned way, an
invalid one first, otherwise the LRU way when both are unpinned. A pending line is pinned by the
block that missed it, so it is never a victim. A line counts as filled when its last beat has been
written into the data macro, not when the beat reaches the fill buffer, and the ticket waits for
that flag.

Lookups, allocation and pinning run strictly in descriptor order. Only the AXI reads of misses are
reordered (by validity, token bucket and age). A lookup that finds both ways of its set pinned waits.
The pins belong to earlier blocks, which drain through the blend pipeline without it, so the wait
always ends.

The tag macros see about 12 accesses a block (8 lookups and 3.5 fills), at most one a cycle each,
against 128 cycles a block.

Fill buffer
-----------

Fill beats wait in a buffer of 8 beats. Each cycle one entry is chosen for a registered write
stage, and it is written into its macro in the next cycle. The choice is the oldest entry whose
macro the lanes are not reading in the current cycle, since consecutive beats mostly read the same
macros. An entry whose macro is being read waits, unless the buffer is full, in which case the
oldest entry is taken anyway.

In its cycle the write stage owns its macro. A lane read of that macro in the same cycle is blocked,
and ``ref_reader`` holds the beat and retries it in the next cycle. No macro is read and written in
one cycle. The write stage drives the data of all eight data macros straight from its flops and each
macro's address through one 2:1 mux, so the read enables of the lanes never reach a macro's write
pins. The stage replaced a fill that was chosen in the cycle of the write (``fill_urgent``), whose
path from the lanes' read flops to the macro pins failed placement by 100 ps.

Each pair of data macros (two ways of one bank) muxes its read word in the channel between them.
The two addresses stay separate, so one way can be read while the other is filled. About 280 nets
leave each channel.

Validity memories
-----------------

Each stream has one validity macro. Slot k uses words 64k to 64k + 63, one bit per 32x32 granule. A
pair of validity macros makes one access a cycle. A set is a 128-bit read-modify-write: it reads
its word in cycle c, merges its bit in c + 1 and writes in c + 2. The write takes the access slot
ahead of every other request, so no set or check reads in the cycle of a write, and checks read
only in cycles without a set request. A word read in the cycle before a write to the same address
is replaced by the written word in the merge stage, so a second set or a check to that word sees
the first set. No other bypass is needed.

Tile and frame-ring layout
==========================

A tile is one 256-byte AXI burst of 16 beats, one beat per tile row. Luma tiles hold 16x16
samples. Chroma tiles hold 8 columns of interleaved Cb and Cr over 16 chroma rows, so a chroma tile
covers the same 16 luma columns as a luma tile and two block rows. Write-back stores a block as one
luma tile and one chroma half tile (8 rows). A 3840x2160 frame has 240 x 135 luma tiles and
240 x 68 chroma tiles.

Each stream has a ring of four slots. Frame n writes slot n mod 4 and reads slot (n - 1) mod 4.
Slots are spaced by a power-of-two stride, with the luma plane at the start of the slot and the
chroma plane half a stride above it. The default stride of 16 MiB holds a 3840x2160 luma plane
(8,294,400 bytes) below the 8 MiB chroma offset. The addresses are given in the interface
specification.

At a frame start ring control clears the 64 validity words of the new write slot and the cache drops
all lines tagged with that stream and slot. Those lines hold frame n - 4, which nobody reads again.

Validity and granules
=====================

A granule is a 32x32 luma area with its chroma, which is 2x2 luma tiles and the two chroma tiles
that cover the same area. At 3840x2160 there are 120 x 68 = 8,160 granules, which fit in 64
words of 128 bits.

The fetch engine issues a read only when the tile's granule bit is set, so a tile can be read as
soon as its frame has written it. Writes retire in AW order through the 16-entry write table, and a
granule bit is set when the last block of the granule retires with both of its write responses. The
last block is found from the geometry registers, so granules cut by the frame edge complete too. For
2160 lines, granule row 67 holds one luma tile row and half a chroma tile row, and its bits are set
by block row 134.

No write-back snoop
-------------------

The architecture plan had write-back snoop the cache for each tile it writes. We do not build it.
A line of slot k can only be filled after the fetch engine has seen its granule bit, which is set
only after that granule's write responses, so no line can hold data older than the write. Lines of
the previous occupant of the slot are dropped at its frame start.

Software can also write a slot itself to provide a reference, and the block does not see those
writes. VALID_CMD therefore drops the cached lines of its stream and slot as well. The drop raises
drop_valid as a frame start does, and the command's fill holds until it is loaded. drop_valid also
wakes FC, because the command can come while FC is stopped. Frame starts wait while drop_valid is
high, so the next frame of the stream cannot hit an old line.

After a GEOMETRY change, a validity check of a slot that has had no frame start since the change is
answered as set, because its bits belong to the old granules. A line of such a slot can then be
filled before its tile is written. Apart from a reference that VALID_CMD has marked, such a slot is
read by blocks numbered before the change, whose data the interface leaves undefined, and by the
frame after a FRAME write with HAVE = 1, which is filtered against the slot's tiles as they lie in
memory under the new geometry.

Minimum frame size
------------------

The frame-start drop and validity clear of slot k are safe only when no block of frame n - 3 still
pins a line of slot k and no write of frame n - 4 is still outstanding. We bound what the block can
hold:

* between descriptor acceptance and tile release, at most 20 blocks in prefetch (descriptor queue,
  lookup and ticket queue), plus 2 in the blend pipeline
* between release and write response, 1 block in the packer and 8 blocks in the write table (two
  bursts each)

A block of frame n - 3 can still be pinned at the frame start of frame n only if it and all of
frames n - 2 and n - 1 fit in the first 22 blocks, which needs 2WH + 1 <= 22. A write of frame n - 4
can still be outstanding only if its block and three whole frames fit in all 31 blocks, which needs
3WH + 1 <= 31. Both can happen only for W x H of 10 blocks or less. We require W x H >= 12, which
the 64x48 test geometry just meets, and prefetch must hold no more than 20 blocks. The prefetch
queues as built hold 8 descriptors and 8 tickets.

Prefetch also guards the read side directly. It holds a frame start (dq_valid low) while two frame
starts of the same stream are still in its ticket queue, so every block of frame n - 3 has released
its tiles before the frame start of frame n reaches ring control. This matters only for tiny frames.

The bound on the write side assumes whole frames, and frames ended early break it. If frame n - 4
has 12 blocks and frames n - 3 to n - 1 are ended early after one block each, frame n reuses slot k
only four blocks after the last block of frame n - 4, whose write responses can still be outstanding.
Its validity set then lands after the clear of frame n and marks a granule of frame n complete
before frame n has written it. Ring control therefore guards the write side as well, with a count of
blocks per stream and slot (see Slot occupancy).

Frame start and reset rules
===========================

The cache, fetch, validity and ring protocol was model-checked in Murphi before the RTL of these
units was written (see Protocol models). The rules below came out of that work and are built as
stated.

Frame start
-----------

* Ring control holds a frame-start descriptor (dq_ready low) while the stream's validity clear or
  VALID_CMD is still running, or while any drop (of a frame start or a VALID_CMD) has not yet been
  taken by FC. Each of these exists once, so a second one would otherwise replace the first.
* Ring control also holds a frame start of stream s while any earlier block of stream s with the
  same write slot is still in flight, from its descriptor handshake to the validity set of its
  granule. The rule is described under Slot occupancy below.
* Ring control raises drop_valid in the cycle after the frame-start handshake. FC has no lookup in
  flight then and starts the block's lookups no earlier than three cycles later, so the drop of
  lines tagged (s, k) is taken before any later lookup of the stream.
* No dropped line can be pinned or pending, because of the prefetch hold under Minimum frame size,
  so a fill never meets a drop.

Slot occupancy
--------------

A block is tracked in three places on its way to the validity macro, and the hold of a frame start
is the OR of all three for the new write slot:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Held by
     - From
     - Until
   * - Ring control, a 5-bit count for each stream and slot
     - The descriptor handshake
     - The block_in pulse from write-back, a cycle after write-back takes the block's beat 0
   * - Write-back, a 4-bit count for each stream and slot, shown as slot_busy
     - The same beat 0
     - The retirement of the block's chroma burst, or a fab reset
   * - Write-back's vs_valid and ring control's set queue
     - Retirement of a block that completes a granule
     - The grant of the set to its validity pair

Every block passes beat 0 at write-back exactly once, also while a fab reset drops it, so the
handover from the first count to the second leaves no cycle in which the block is seen by
neither. A fab reset clears the write-back counts, because the blocks that it drops never retire.
It leaves ring control's counts alone, because the blocks upstream of write-back survive it and are
still written.

The hold is registered for each stream, one cycle behind its sources. It ends at the earliest in the
second cycle after the last set of the slot is granted. By then the set has read its word and
merged its bit, and the clear requests its first word only in the cycle after the frame start, so
the set is written before the clear reaches any word. A clear granted one cycle earlier would fall
between the set's read and write, and the merge bypass would add the old bit to the cleared word.
After a frame start the registered hold still points at the old slot for a cycle, which is harmless
because the new clear holds the stream then.

The hold cannot deadlock. It waits only for blocks ahead of the frame start in descriptor order, and
those need no later descriptor to finish. Their tickets, beats, bursts and validity sets drain on
their own, provided that the pixels of accepted blocks keep arriving and the output is taken. Ring
control stays busy while any of its counts is non-zero, so its clock runs when block_in pulses
arrive, and write-back stays busy while slot_busy has any bit set. With whole frames of 12 blocks or
more the bound under Minimum frame size means that the old blocks of a slot have retired by its
next frame start, and the hold does not act.

Fab reset
---------

* FC, BL, WB and RC see the fab reset as fab_reset_core, a level from a two-flop synchronizer.
* The tile cache, the fill buffer, the miss table and the ticket pins are cleared. tk_release pulses
  in flight are dropped: prefetch ignores a release while fab_reset_core is high and counts a
  release only against a taken ticket that still holds pins, and BL sends no release for a ticket
  whose reads were turned into pass-through.
* BL turns every beat that has not yet read the reference into pass-through. A sub-block with any
  pass-through row takes w = 0 in ``sad_group``, so every row of it leaves as its input.
* Write-back clears its burst table, so validity sets of blocks that have not retired are lost. A
  set already offered to ring control is still delivered, since its tiles have landed. The loss is
  safe because HAVE is cleared and the frame has no successor that reads it.
* An R beat whose miss entry is free is taken and dropped. The fabric must still reset its
  outstanding transactions with fab_rst_n. A read that survived the reset would otherwise fill a new
  line with the old tile once its ID is reused.

Core reset
----------

The core side leaves reset only after the fab side reports that every R and B of the old traffic has
been drained (fab_quiet, synchronized into core_clk), or after a fab reset has cleared it.

Pipeline, throughput and latency
================================

With all reference tiles resident, one beat enters and one leaves each cycle, which is 4 samples a
cycle. Each blend lane takes one sample a cycle, so four lanes match the port. Lanes beyond four
would idle half the time and raise no throughput, so we build ``LANES = 4``. Synthesis gave 80,109
cells at 4 lanes and 89,691 at 8 (run synth_lanes, Synthesis at LANES 4 and 8). The plan expected
about 50,000 placed instances. The planned size is corrected to the measured cell counts (Measured
figures) rather than met by trimming function.

Latency
-------

A resident sample must leave at most 40 cycles after it enters, under the conditions on
pix_out_ready and the AXI write channel that the interface specification gives (Latency and rate).
The stage budget is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Input skid buffer
     - 1
   * - Reference read and extraction
     - 3
   * - Interpolation
     - 2
   * - SAD over the four rows of the sub-block
     - 4
   * - Weight lookup
     - 1
   * - Filter
     - 2
   * - Output
     - 2
   * - Total
     - 15

The measured figure comes from the bench (``resident_latency_cycles``, printed by each run) and is
given under Measured figures. A beat that is retried behind a fill write adds a cycle.

Throughput
----------

The target is 3.0 samples a cycle sustained. A block gets 96 beat cycles plus at most 32 cycles for
fills, tag work and stalls, so 384 samples in 128 cycles give 3.0. Beat reads occupy only one way
per bank, so most fills drain into the four idle macros. A fill forced into a macro being read
costs the lanes one cycle.

The fill write stage costs some throughput. When it was added (runs place_fill_path and
place_fill_stage), the workload run fell from 3.897 to 3.522 samples a cycle, and forcing every fill
into the write stage, whether its macro was being read or not, gave 3.145. The figure of the
released RTL is given under Measured figures.

At 3.0 samples a cycle a block takes 128 ns, which is 102.4 fab_clk cycles. With the workload's
vectors a block needs 3.5 new tiles on average. Its luma window always spans two tile rows, so each
step along the block row needs two new luma tiles. Its chroma window spans two chroma tile rows in
even block rows and one in odd block rows, which adds 1.5 chroma tiles on average.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - AXI channel
     - Beats a block
     - Share of 102.4 cycles
   * - R (3.5 tiles x 16 beats)
     - 56
     - 55%
   * - W (one tile and a half tile)
     - 24
     - 23%

With divergent vectors a block can need 8 new tiles, 128 R beats, which is more than the 102.4
fab cycles available. Such runs are slower by design and are checked for function only.

Tiles in flight and prefetch distance
-------------------------------------

At 250 ns of memory latency and 3.5 tiles per 128 ns, about 250 x 3.5 / 128 = 6.8 tiles are in
flight, well under the 16 miss entries.

A block's ticket is issued only when all its tiles are filled. The last of its tiles arrives about
250 ns after its read issues plus 56 beats x 1.25 ns = 70 ns of R transfer, so 320 ns after lookup.
That is 2.5 block times, so the prefetcher must look up 3 blocks ahead of the block entering the
lanes. Three blocks of 3.5 new tiles need about 11 miss entries, which leaves room under the 16. The
descriptor and ticket queues of 8 blocks each cover this distance with room for bursts of misses.

Misses stall the pipeline only by dropping ``pix_in_ready``. Nothing in the lanes waits for memory.

Regions and clock gating
========================

A region stops when none of its work remains and wakes the cycle after ``clock_control`` registers
its enable. Each enable is one flop followed by at most three gates. Each ready output of a region
is the AND of its flop and the region's run signal, so a stopped region accepts nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Region
     - Enable
     - Reason for each term
   * - FC
     - fc_busy, mv_valid, R FIFO not empty, bl_busy, fab reset seen
     - BL sends ``tk_release`` pulses while it works, so FC must run with BL. A fab reset clears the
       cache and miss table
   * - BL
     - bl_busy, pix_in_valid
     -
   * - WB
     - wb_busy, bl_busy, B FIFO not empty, fab reset seen
     - WB must run while BL can still send output beats. A fab reset clears the burst table
   * - RC
     - rc_busy, synchronized reg_req, fc_busy, wb_busy, fab reset seen
     - FC sends validity checks and WB sends validity sets. A fab reset clears HAVE

All enables are forced to 1 while the core reset is asserted and in test mode, so the synchronous
resets reach all flops. A unit's busy signal is high whenever it holds work, queued data, an
outstanding request or an unfinished handshake, and a sender stays busy while a pulse it waits for
can still arrive.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1.0 ns
     - Datapath, cache, ring control, pixel ports
   * - fab_clk
     - 1.25 ns
     - AXI4 port and the fab side of the bridge, asynchronous
   * - reg_clk
     - 10 ns
     - Register-port handshake, asynchronous
   * - scan_clk
     - 10 ns
     - Scan shift only

Core clock tree
---------------

core_clk, fab_clk and reg_clk each pass a ``clock_mux`` beside the clock pins, which selects
scan_clk in test mode. The core_clk trunk runs north with a non-default rule (double spacing at
the default width, since the deck forbids widths that are even multiples of the minimum) through the gap between the R and AW pins to a hub buffer at 0.35 of the core height. The
hub row holds the hub buffer, the four regional ``clock_gate`` cells (ICGx4, SLVT) and the buffer of
the ungated branch side by side, so the gate inputs are matched by construction. The enable flops sit
in the row above.

Each branch (the four gated regions and the ungated one) is split by location into groups of about
1,200 sinks. Each group has an arm of its own: a BUFx8 driver beside its gate, BUFx12f repeaters every
90 um on the line to the group's centre, and a leaf tree that the tree builder starts there. Small
groups keep each leaf tree within a few picoseconds of its mean. The arms are then balanced: a copy
of the arm driver goes in front of a driver as a delay of about 20 ps, so the gate's load does not
change, until every group mean lies within 10 ps of the latest group as first built. Each SRAM clock
pin has a buffer of its own on the tree, moved up the tree until the pin arrives near the target.
fab_clk is built the same way, with its gated and ungated branches balanced with each other.

The insertion budget at SS with derates, against the tree stage of run cts_hub (placement
parasitics, so an estimate):

.. list-table::
   :header-rows: 1
   :widths: 40 15 25

   * - Stage
     - Budget (ps)
     - cts_hub (ps)
   * - Port and clock mux
     - 55
     - 50.2
   * - Trunk and hub buffer
     - 40
     - 35.4
   * - Regional gate
     - 55
     - 20.6 (RC) to 58.6 (FC)
   * - Arm, delays and leaf tree
     - 170
     - 186 to 226
   * - Total against 350
     - 320
     - 371.0 at the latest sink

All core_clk sinks must lie within 80 ps of each other (67.9 ps in cts_hub), and the four gate inputs
within 20 ps (0.2 ps). On placement parasitics the insertion misses its limit by 21 ps. On the
routed layout of release 1.1 (run release_1_1, make clock-figures), with extracted parasitics, it
is 329.0 ps at SS and 209.1 ps at FF, with 54.2 ps and 37.0 ps of skew and 0.4 ps of gate spread,
so every clock target is met there with 21.0 ps of insertion to spare. The fetch gate drives five
arm drivers and is 38 ps slower than the ring-control gate, which drives two, and every other group
is delayed to match the fetch groups. The flops in the channels between the north macros and three
tile data macros are the latest sinks. The mux, hub buffer, gates, arm buffers, delays and tree
buffers are SLVT.

Macro clock pins sit at the top of the LEF. The macros stand MX or R180 so that these pins face
south, towards the hub.

Enable flops and their timing
-----------------------------

The enable flops in ``clock_control`` are clocked from the always-on arm, balanced with the leaves.
Clocking them at the hub would give them about 95 ps of insertion against about 320 ps for the
other sinks, which breaks the 80 ps skew target.

The enable is therefore launched late and captured early. It leaves its flop at the leaf latency
(up to 350 ps) and must meet the setup of the gate, whose clock input sees the edge after the mux
and trunk (95 ps). For one cycle of 1000 ps with 30 ps of uncertainty, the enable path has::

    1000 + 95 - 350 - 30 - t_setup = 715 - t_setup ps

for the flop's clock-to-output, at most three gates and the wire to the hub. t_setup is the ICG's
Liberty clock-gating setup. Hold is met with margin because the launch is later than the capture.
STA checks this path as the gate's clock-gating check, with no exception. The ready outputs that are
ANDed with a run signal take the run signal from the same flops.

fab_clk and reg_clk
-------------------

fab_clk enters mid-south and feeds the AXI bridge at the AXI pins. The bridge's bulk sits behind one
fab_clk gate that is open while any channel FIFO is non-empty or a burst is outstanding. The pointer
synchronizers are ungated. reg_clk feeds only ``reg_port`` and the synchronizers of the register
handshake, which are always on.

Crossings
---------

The AXI channels cross through ``async_fifo`` (Gray pointers, two-flop synchronizers). Each side of
the bridge sees the other side's reset only as a level through a two-flop synchronizer
(``u_core_reset_at_fab`` on fab_clk, ``u_fab_reset_at_core`` on core_clk). The fab reset reaches the
rest of the core through ``u_fab_reset_seen``, and fab_quiet through another two-flop synchronizer.

The register port uses a four-phase request and acknowledge. ``reg_port`` takes reg_we, reg_addr and
reg_wdata into reg_clk flops on the edge where it sees reg_req high, holds them until the handshake
ends and passes the request to a core_clk synchronizer. Ring control reads the held fields only
after the synchronized request is high. On the way back, the acknowledge of ring control passes a
reg_clk synchronizer, and ``reg_port`` takes the read data into reg_clk flops on the edge where the
synchronized acknowledge rises. Only held, qualified data crosses in either direction.

Each crossing between the three clocks has ``set_max_delay -ignore_clock_latency`` of 1.0 ns and its
hold check cut, and so do the paths from the three reset ports. These are the only timing
exceptions, and each exists because the two ends are asynchronous.

Resets
======

Each of core_rst_n, fab_rst_n and reg_rst_n is asserted asynchronously and released through a
separate ``reset_sync``. All other flops take a synchronous reset from the synchronizer output. Each
handshake output is the AND of its flop and the asynchronously asserted reset of its domain, so no
port takes or offers a transfer from the moment its reset asserts. The core internal reset is held
until the fab side reports that no burst is outstanding, so no AXI ID is reused while an old
response can arrive.

A reset never reaches the other clock's flops as data except through a two-flop synchronizer. Each
bridge FIFO half clears on the other side's synchronized reset level, or on its own reset registered
one edge late, so that a pointer cleared by the reset cannot reach the other half before the level
that stops it. The FIFO words clear only on the read side's reset, since the read half can still pop
a word until the level arrives. The fab side therefore sees a core reset at the second to fourth
fab_clk edge after core_rst_n asserts, with the window given in the interface specification.

The register reset has a second ``reset_sync`` on core_clk (``u_reg_reset_at_core``). It resets the
core half of the register handshake, the request synchronizer and ring control's pending access,
acknowledge and read data, which the core reset leaves alone. An access that a core reset cuts is
then acknowledged once, with stable read data, and is not performed again.

The fab reset is the exception for mv_ready and pix_in_ready. The core sees it only through the
two-flop synchronizer ``u_fab_reset_seen``, because it acts on core logic as data, so these readies
fall at the second or third core_clk edge after fab_rst_n asserts. A transfer in that window may
count as before or after the reset.

What each reset does alone, and the minimum length of each reset with its derivation, are given in
the interface specification.

Scan
====

Every functional flop is a scan flop with synchronous reset. Only the reset synchronizers are not,
and test_mode bypasses them. There are eight chains, with these lengths in release_1_1 (make
scan-shift).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length
   * - 0 to 5
     - core_clk
     - 2,255 or 2,256 flops each
   * - 6
     - fab_clk
     - 1,431
   * - 7
     - reg_clk
     - 79

No chain crosses a clock or ends on the first stage of a synchronizer. Each clock gate (the four
regions and the fab gate) has its test enable on scan_en, so it passes the clock in shift. In shift
mode scan_clk reaches all three domains through the clock muxes. ``scan_out`` is tied low in the RTL
and driven by the chains in the netlist.

The chains are stitched after global placement. Each core_clk chain takes one of six south-to-north
bands and runs back and forth along it, starting and ending at the west side. Each synchronizer's
first stage is followed in its chain by its own second stage. The eight flops of the reset
synchronizers have an asynchronous reset and no scan twin, so they stay off the chains.

In shift mode the three trees hang off scan_clk, so paths that cross between clocks in functional
mode become single-clock paths. Without help the reg_clk tree would be about 160 ps shorter than
the core_clk tree, so eight delay buffers after the reg_clk mux bring it to core_clk's insertion
(304.8 ps against 298.9 ps mean at SS in release_1_1, make clock-figures), and the register write
fields into ring control need no hold buffers in shift mode. The port flops against the port
budgets and the reset inputs still do. The flow repairs hold in shift mode in a stage of its own
after the tree, with a 10 ps margin, and again at global route.

Floorplan
=========

Core size
---------

The core is a 1.5:1 rectangle with its long side south. Its area at 52% utilization is::

    A_core = (A_macro + A_cell) / 0.52

with A_macro = 12 x 16.72 x 84.0 + 2 x 14.63 x 6.0 = 16,853.8 + 175.6 = 17,030 um2. The cell area
comes from synthesis. With the planning estimate of 6,300 um2, A_core = 44,865 um2, which gives a
width of sqrt(1.5 x A_core) = 259.4 um and a height of 173.0 um. Synthesis gave 11,766 um2 at scan
size (run synth_lanes), so A_core = (17,030 + 11,766) / 0.52 = 55,377 um2, a width of 288.2 um and a
height of 192.1 um. The core of release_1_1 is 289.7 x 193.3 um.

Macro row
---------

The twelve 256x128 macros stand in one row along the north edge, in six facing pairs. In each pair
the west macro stands R180 and the east one MX, so their pins face the channel between them and
their clock pins face south. No macro is turned by 90 degrees. The pairs are, west to east,
V0 and V1, V2 and V3, then the two ways of data banks 0, 1, 2 and 3.

Pairs stand back to back 1 um apart, and the outer macros lie flush with the core edges. For a
channel width c the row is::

    W_row = 6 x (2 x 16.72 + c) + 5 x 1.0 = 205.64 + 6c um

which is 259.64 um at c = 9 and 247.64 um at c = 7.

* A 9 um channel has about 433 usable vertical tracks for about 280 nets. At 7 um it still has about
  337, so 7 um is the narrowest channel we accept.
* The core width is the larger of the 52% outline and the row. A narrower outline first narrows the
  channels to c = (W_core - 205.64) / 6, and only below 247.64 um does the row widen the core.
* With the planning estimate, c = (259.4 - 205.64) / 6 = 8.96 um.
* As built, the flow stands the pairs 0.864 um apart and caps the channel at 8.64 um, so the row is
  12 x 16.72 + 5 x 0.864 + 6 x 8.64 = 256.8 um. The core is wider than that, and the spare width
  goes between the validity pairs and the tile data banks.

The 84 um deep gap between V3 and the first data pair is left free of cells on purpose. Its two
sides are the backs of V3 and D0w0, with no pins, and every net of the logic that could stand there
runs south: the tag lookup and fill control go to the tag macros and the cache control below the
row, and the validity logic to ring control. A cell in the gap would add up to 84 um to its nets
with nothing to gain, since the routed core of release_1_1 is at 54.7% utilization (make
utilization). The timing-driven placer leaves the gap empty for the same reason.

The row is 84 um deep, which leaves about 89 um below it for the standard cells and the two tag
macros.

Placement
---------

* The validity pairs are at the west end of the row, above ring control and the register file, next
  to the register port on the west edge.
* The tile data pairs are in the centre and east, over the blend lanes. Read data goes south to the
  lanes and on to write-back and the pixel output at the south-east.
* The two tag macros (14.63 x 6.0 um) sit below the data banks beside the cache control.
* R data enters at the middle of the south edge and runs north to the fill buffer.
* The clock hub is at the centre, at 0.35 of the core height, 67 um above the south edge.
* The four regions are placement guides, not fences.

Pins
----

All wide buses are on the south edge in the memory fabric bridge's order, west to east, bits
ascending. The clock pins are in the middle, between R and AW.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Group (west to east)
     - Pins
     - Contents
   * - pix_in
     - 34
     - pix_in_data, pix_in_valid, pix_in_ready
   * - mv
     - 34
     - mv_data, mv_valid, mv_ready
   * - AR
     - 67
     - axi_ar*
   * - R
     - 137
     - axi_r*
   * - clocks
     - 4
     - core_clk, fab_clk, reg_clk, scan_clk
   * - AW
     - 67
     - axi_aw*
   * - W
     - 147
     - axi_w*
   * - B
     - 8
     - axi_b*
   * - pix_out
     - 34
     - pix_out_data, pix_out_valid, pix_out_ready

The west half holds 272 signal pins and the east half 256, within 20 of each other, so the clock
pins stand at the middle of the edge. The 532 pins share about 259 um, about 0.49 um of edge per pin.
The west edge holds, north to south, the register port (79 pins), then core_rst_n, fab_rst_n,
reg_rst_n, test_mode, scan_en, scan_in and scan_out.

Spare cells
===========

The base layout carries spare cells, so that a later change can be made in the metal layers alone.
They are created right after global placement, fixed where they stand and tied off. The flops among
them are clocked and on the scan chains from the start, so a change that uses one adds no clock
sink and no scan cell.

Mix
---

We size the mix from the changes that this design is likely to take:

* The filter bypass. It needs about 4 new register bits in ring control's register file, up to 6
  flops near the SAD and weight lookup in ``sad_group``, and a few gates that force the weight (an
  AND2 or a 2:1 select for each bit).
* Fixes to handshakes, busy terms and enables. These are small two-level terms, so NAND2, NOR2,
  AOI22, OAI22 and inverters.
* Fixes to compares and counters, which need XOR2.
* Hold or slew repair on a changed net. BUFx2 also serves as a delay cell, since the kit's delay
  cells are on the dont-use list.

One unit of the mix holds these cells, all in the LVT flavour of the flops:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Cell
     - Count
     - Use
   * - INVx2
     - 2
     - inversion, the select leg of a 2:1 mux
   * - BUFx2
     - 2
     - buffering, hold delay
   * - NAND2x1, NOR2x1
     - 1 each
     - general logic
   * - AOI22x1, OAI22x1
     - 1 each
     - two-level terms
   * - XOR2x1
     - 1
     - compare, parity, counter bit
   * - AO22x1
     - 1
     - 2:1 select with an INV
   * - AND2x2, OR2x2
     - 1 each
     - gating and enables
   * - SDFHx1
     - 2
     - register bits, the design's scan flop
   * - TIELOx1
     - 2
     - ties for the 28 inputs of the unit, 14 pins each

A unit is 16 cells, 7.5 um of row (2.0 um2), of which 14 are gates and flops. Every input of a
gate and the D input of each flop sit on one of the cluster's tie cells. Gate outputs stay open, so
a NAND2 or NOR2 output also gives a change a constant 1.

Count and placement
-------------------

The count comes from two rules, and each region takes the larger:

* Share. Each region gets 1% of its own cells in units of 14 gates and flops. At placement the
  regions hold FC 30,744, BL 18,214, FAB 12,698, WB 10,219 and RC 9,260 cells, which gives 22, 13, 9,
  7 and 7 units.
* Reach. A spare must be within 25 um of the logic it changes, so that its new wires add only a few
  picoseconds. A circle of 25 um covers 1,960 um2, and the logic fills about 36,000 um2 (the 290 x
  109 um below the macro row and the six 8.6 x 84 um channels), so about 22 clusters are needed
  even in an ideal hexagonal layout. The regions interleave, and a change wants flops of its own region
  nearby, so each region is covered by clusters of its own.

Each region's cells are grouped by k-means on their global-placement locations. The count of groups
is the smallest that brings 95% of the region's cells within 25 um of one of its own clusters.
Where logic of any region is still farther than 25 um from every cluster (the thin ends of the
macro channels), clusters are added on it until 99.8% of all logic is within reach. Each cluster
stands on the cell nearest its group's centre, so no cluster falls on a macro or in the empty gap
between the validity pairs and the data banks. The region's units then go to its clusters in
proportion to the cells nearest each, one unit at least.

Placement of run spares gives 56 clusters:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 40

   * - Region
     - Cells
     - Clusters
     - Units
     - Spares
     - Nearest cluster of any region, 99% of cells / worst
   * - FC
     - 30,744
     - 13
     - 22
     - 348
     - 20.2 / 28.4 um
   * - BL
     - 18,214
     - 25
     - 25
     - 388
     - 18.3 / 28.4 um
   * - FAB
     - 12,698
     - 5
     - 9
     - 144
     - 23.9 / 25.9 um
   * - WB
     - 10,219
     - 5
     - 7
     - 112
     - 21.8 / 23.2 um
   * - RC
     - 9,260
     - 8
     - 8
     - 128
     - 24.9 / 27.7 um

That is 1,120 spare cells (852 gates, 126 flops and 142 tie cells), 1.4% of the region cells and
1.2% of the 95,079 placed cells. BL and RC are spread thin over the channels and the west, so reach
sets their count, and the share sets the others. ``clock_control`` (19 cells at the hub) and the
glue at the top level get no region of their own. Gates of any nearby cluster serve them, and a new enable
flop can take a spare flop of an ungated FAB cluster.

Each cluster's cells stand on the free sites nearest its target, the widest first, clear of taps,
the clock hub and other spares. They are fixed (FIRM), and detailed placement moves the placed
cells around them.

Connections
-----------

* Gate inputs and flop D inputs are tied low by the cluster's TIELOx1 cells, 14 pins at most on each.
* A spare flop's clock pin goes onto the clock net of the nearest register of its cluster's region
  at placement: a regional gated core_clk net, the ungated branch, or a fab_clk net. The tree
  builder then takes it as a sink like any other register.
* A cluster with no register of its region within 25 um gets no flops, which leaves out the 8
  clusters in the upper macro channels. In the first placement of run spares, which gave them
  flops, they stood up to 76 um from the nearest register on their clock, and the latest FC sink
  after leaf balancing came at 400.5 ps. Without them it came at 373.3 ps. The remaining spare
  flops are at most 13.7 um from a register on their own clock.
* SE is on scan_en. SI waits on ``scan_tie_low`` like every other flop, so the chains are stitched
  through the spare flops of each clock by location.
* Gates, tie cells and tie nets are dont_touch, so the tie-cell step of placement,
  ``repair_tie_fanout``, buffering and resizing leave them alone. The flag also stops
  ``global_connect``, so it is set after the supplies are joined.
* Spare flops are not dont_touch, since that stops the tree builder. They are fixed, and SDF* is on
  the dont-use list, so repair can neither move nor resize them.

Names
-----

Instances are named ``spare_<region>_r<row>c<column>_<type>_<n>``. The row and column are those of
the cluster's target on a 10 um grid from the core's lower left corner, the type is one of inv, buf,
nand2, nor2, aoi22, oai22, xor2, ao22, and2, or2, dff and tielo, and n counts within the cluster.
Tie nets are ``spare_<cluster>_tie_<n>``. For example, ``get_cells spare_bl_*_dff_*`` finds every
spare flop on the blend-lane clock, and ``spare_rc_r6c4_and2_0`` is an AND2 in ring control about
45 um east and 67 um north of the core's corner. The report ``4_spares.rpt`` of the placement stage
lists each cluster with its target, units and flop clock.

Filter bypass
-------------

In run spares the clusters near the two ends of the filter bypass hold:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Within 25 um of the centre of
     - Spare flops
     - Spare gates
   * - the register file flops of ring control (45, 67 um)
     - 6 on rc_gclk, 2 on bl_gclk, 2 on fc_gclk
     - 60
   * - the weight queue flops of ``sad_group`` (195, 70 um)
     - 6 on bl_gclk, 4 on fc_gclk
     - 59, of them 5 AND2 and 5 AO22

An AO22 with one pair left on its tie serves as an AND2, so the 7 gates that force the weight find
10 within 25 um of the weight queue, and 22 within 35 um. Within 35 um there are also 14 flops on
bl_gclk.

Checks
------

``make spare-table SPARE_TABLE_RUN=<run>`` reads the placed and the final database and writes the
spare cell table. It fails if a spare is missing from the final database, if its master, location,
orientation or fixed status differs, if a gate or tie cell has any connection changed, or if a
spare flop's D input has left its tie net or its clock pin is open. ``SPARE_FINAL_DB`` can name an
earlier stage, such as 6_grt.odb. ``make spare-table-fault`` moves one spare flop by one site in a
copy of the placed database and must see exactly that flop fail.

Run spares
----------

Run spares placed the spares on release 1.1's scan database (the same RTL, floorplan and grid) and
went on through the tree stage, the shift-mode hold stage and global route, at 4 threads. Detailed
route, the ECO rounds, fill, extraction and the sign-off run were not run, so every figure below
rests on placement or global-route parasitics and is an estimate. The spare cell table was written
from its placed and global-route databases, not from a final one.

* The tie-cell step of placement replaced 79 buffers and inverters and ``repair_tie_fanout``
  inserted 180 TIELO and 60 TIEHI cells, as in release 1.1, so neither touched a spare.
* The placement stage's landing checks, ``check_placement``, the floorplan check and the early
  sign-off run on the placed database (SIGNOFF PARTIAL, 5 of 5 checks passed) all pass.
* The eight chains hold 15,167 flops, 126 more than release 1.1, and each spare flop sits on a
  chain link at both its SI and QN pins.
* ``make spare-table`` passes from the placed to the global-route database, so no spare was moved,
  resized, reconnected or buffered by the tree stage or by repair.

The spare flops add 122 sinks to core_clk and 4 to fab_clk. At the tree stage, measured by the
clock-figures check at SS on placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree stage, SS
     - release 1.1
     - spares
     - spares, CTS_GROUP_SINKS 1,250
   * - core_clk sinks
     - 13,549
     - 13,671
     - 13,671
   * - FC arms, FC gate delay
     - 5, 56.8 ps
     - 6, 57.5 ps
     - 5, 58.1 ps
   * - Insertion, latest sink
     - 359.4 ps
     - 372.8 ps
     - 358.5 ps
   * - Skew
     - 47.2 ps
     - 58.4 ps
     - 44.1 ps

The spares take the FC branch from 5,984 to 6,024 sinks, past the 6,000 at which the tree stage
(1,200 sinks a group) gives it a sixth arm. The new grouping left one group late at the east
channel: its latest sinks are the two flops of ``spare_fc_r11c26`` and three tile cache flops beside
them (data_we[6], data_we[7] and rd_way_q[3]) at 372.5 to 372.8 ps. With five FC arms, which needs
CTS_GROUP_SINKS of at least 1,205, the tree is no worse than release 1.1's. Release 1.1's routed
figures (329.0 and 54.2 ps) come from extraction and are not comparable with these.

At global route (the stage's reports, SS setup and FF hold):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Global route
     - release 1.1
     - spares
     - spares, CTS_GROUP_SINKS 1,250
   * - Setup, SS, core_clk
     - -6.7 ps, 10 endpoints, TNS -32.3 ps
     - -6.8 ps, 13 endpoints, TNS -37.4 ps
     - -1.2 ps, 7 endpoints, TNS -4.4 ps
   * - Hold, func, SS / FF, core_clk
     - +25.8 / +14.1 ps
     - +23.6 / +11.6 ps
     - +24.1 / +11.6 ps
   * - Hold, shift, SS / FF
     - +22.0 / +13.1 ps
     - +18.8 / +11.6 ps
     - +18.8 / +11.6 ps
   * - Cells, utilization
     - 102,788, 54.7%
     - 104,059, 54.9%
     - 104,159, 54.9%

Setup is as in release 1.1, or better with five FC arms. Hold at FF loses 2.5 ps in the functional
mode and 1.5 ps in shift. The worst functional hold path in both runs with spares goes from the
tile cache's fill write data flops into a data macro (fill_write_data[77] into data macro 5, and
fill_write_data[38] into data macro 3), which is not release 1.1's worst path. Whether the base
keeps +10 ps of hold at FF after extraction, as the design review asks, is unchecked until the
layout is routed and extracted.

The cone of u_ref_reader's ref_row1 registers had 19 pins above 256 ps at SS on release 1.1's
global-route estimate, the worst 295.3 ps on net11872 (a BUFx5 driving 21 loads over 82 um). In run
spares no pin of the cone is above 256 ps. Repair at global route split net11872 there, with a
BUFx16f (wire20950) that drives 20 of the loads at 121.6 ps at worst, and the route passes cluster
``bl_r10c18`` (16 spares within 5 um of the net's pin box). The cone's other nets of 15 loads or
more (net11874, net11788, net11357 and the like) read within 10 ps of release 1.1. The spares therefore did not raise the estimate. The fall
comes from a different route and repair, not from the spares.

Power grid
==========

* Standard-cell rails on M1 and M2.
* M5 straps over the macros, joining their M4 power pins.
* A mesh on M8 and M9, fed at bump sites on a 50 um pitch that alternate VDD and VSS. Each site is
  taken as the strap points under a 16 um pad.
* Signal routing uses M1 to M7, so M8 and M9 carry power only.

IR budget
---------

Static IR drop must stay within 3% on each rail. The IR check runs at the typical corner, so the
budget is 21 mV of 0.7 V. We share it out as 7 mV in the M8 and M9 mesh, 7 mV in the M5 straps and
via stacks, and 7 mV in the rails and macro pins.

* With all macros active, the macros draw 12 x 3 mW + 2 x 1 mW = 38 mW, 54 mA at 0.7 V.
* The twelve large macros put 36 mW into the 259 x 84 um row, 1.65 uW/um2.
* A VDD site serves 2 x 50 x 50 = 5,000 um2, so in the macro row it carries 8.3 mW, 11.8 mA. The
  mesh from a site to the edge of its area must stay under 7 mV / 11.8 mA = 0.6 ohm.
* One macro draws 3 mW, 4.3 mA, so its straps and vias from M8 to its pins must stay under
  7 mV / 4.3 mA = 1.6 ohm.
* The logic's power density comes from the first power run. If it exceeds the macro row's, the
  per-site current above is recomputed from it.

The fakeram Liberty charges 1.345 pJ a clock edge, 2.69 mW a clocked macro at 1 GHz. Sign-off adds
0.31 mW to each 256x128 to make 3 mW. The 64x28 already counts more than 1 mW and gets nothing added.

Timing budgets by interface
===========================

Timing is signed off at SS 0.63 V 100 C and at FF, with 5% OCV, in the func and shift modes. Every
port flop sits at its pin. Port drivers are BUFx4_ASAP7_75t_R and loads are 10 fF. In the table, L is
the clock insertion of the port flop, which the propagated clock adds to an output path and to the
capture of an input.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 42

   * - Path
     - Clock
     - External
     - Left inside the block (setup)
   * - pix_in_data, mv_data, valids in
     - core_clk
     - 450 ps
     - 1000 - 450 - 30 = 520 ps plus L
   * - pix_in_ready, mv_ready out
     - core_clk
     - 450 ps
     - L + path <= 520 ps
   * - pix_out_data, pix_out_valid out
     - core_clk
     - 500 ps
     - L + path <= 470 ps
   * - pix_out_ready in
     - core_clk
     - 500 ps
     - 470 ps plus L
   * - AXI4 inputs
     - fab_clk
     - 550 ps
     - 1250 - 550 - 35 = 665 ps plus L
   * - AXI4 outputs
     - fab_clk
     - 600 ps
     - L + path <= 615 ps
   * - reg_req, reg_we, reg_addr, reg_wdata in
     - reg_clk
     - 4.5 ns
     - 10 - 4.5 - 0.3 = 5.2 ns plus L
   * - reg_ack, reg_rdata out
     - reg_clk
     - 4.5 ns
     - L + path <= 5.2 ns
   * - reg_port to ring control and back
     - crossing
     -
     - 1.0 ns, flop to flop
   * - scan_in, scan_out
     - scan_clk
     - 3.0 ns
     - 10 - 3.0 - 0.3 = 6.7 ns
   * - SRAM read to flop
     - core_clk
     -
     - 1000 - 240 - 30 = 730 ps less the flop setup
   * - Flop to SRAM input
     - core_clk
     -
     - 1000 - 50 - 30 = 920 ps

Notes on the table:

* The SRAM clock-to-output is 218 ps, and we add 10% because the macro has only a typical view, so
  240 ps. The tag compare and way select, and the data way mux in the channel, must fit in the
  remaining 730 ps.
* The register port budgets end at the ``reg_port`` flops on reg_clk. The held fields reach ring
  control within 1.0 ns and are used only after the request has passed two core_clk flops. The read
  data is stable in ring control's flops two reg_clk periods before ``reg_port`` takes it, so its
  1.0 ns bound has wide margin.
* The inputs have a minimum external delay of 0, so an input path must be at least as long as L plus
  the 10 ps hold uncertainty at FF. This is the largest group of hold buffers in the design (about
  210 inputs). The count comes from the first placement's hold repair, and the buffers must still
  leave the setup budget above at SS.
* Setup uncertainty is 30 ps on core_clk, 35 ps on fab_clk and 300 ps on reg_clk and scan_clk. Hold
  uncertainty is 10 ps.

Verification
============

* ``model/tnr_model.py`` is the bit-exact reference model of the function, the tile layout, the ring
  slots, the granules and the beat order. Its known-answer checks are in ``model/test_tnr_model.py``.
* The self-checking testbench is written from the interface specification by someone other than the
  RTL's author. Its runs are workload, smoke_ring, resident_4x, divergent, backpressure, axi_error,
  core_reset, fab_reset, reg_reset, wake, resets_random and protocol_cases. protocol_cases replays
  the Murphi counterexamples at the smallest legal ring reuse (4x3 blocks). The design review lists
  which finding each run covers.
* The workload run is 40,000 core cycles of four streams at 3840x2160. Each stream pans with a
  different global motion, with global vertical vectors of 21 to 26 samples so that each block reads
  two tile rows away from the frame edge, plus local vectors within 4 samples. The bench memory answers reads
  after 100 to 200 fab cycles and interleaves IDs. The run ends with all streams paused for the idle
  power window.
* The bench prints ``FIGURE samples_per_cycle X`` (the workload run, output samples over core cycles
  of the whole window) and ``FIGURE resident_latency_cycles N`` (each run).
* The cache, fetch, validity and ring protocol is model-checked in Murphi under ``make model``, with a
  message model and a cycle-by-cycle pipeline model. The pipeline model still describes the earlier
  fill path with ``fill_urgent``, not the fill write stage, so the write stage is covered by the
  bench and the tile_cache assertions only.

Measured figures
================

The figures below come from run release_1_1 (commit c17c54e, RTL 6bcf8a8), the release run of
release 1.1, through sign-off's run with ``--record`` and the project's checks on its final
database. Power and IR drop rest on the typical-only SRAM views, so they are estimates. The clock
figures of that run are given under Core clock tree and the chain lengths under Scan. Figures of
earlier runs appear in the sections above only where they decided something, each with its run.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Value
     - Source
   * - Synthesized cells
     - 81,529
     - synthesis
   * - Cells in the routed layout
     - 102,788
     - final stage
   * - Global route overflow
     - 0, with 14.9% of the routing resource used
     - global route
   * - Workload throughput (``samples_per_cycle``)
     - 3.533 samples a cycle
     - sign-off bench, workload run
   * - Resident latency (``resident_latency_cycles``)
     - 24 cycles in the workload run, 30 at worst over the 12 bench runs
     - sign-off bench
   * - SLVT share
     - 1.1% (1,072 of 95,037 cells)
     - make slvt-share
   * - Power at full load
     - 81.9 mW at TT on the workload, 43.3 mW of it in the macros (estimate)
     - sign-off power
   * - Idle power
     - 6.70% of full load (5.233 of 78.100 mW at TT, estimate)
     - make idle-power
   * - Static IR drop
     - VDD 2.01% (14.1 mV), VSS 2.24% (15.7 mV) (estimate)
     - sign-off ir

The hold buffers on the input paths are not counted apart from the others. The flow logs of
release_1_1 give only the total of each repair: 7,120 hold buffers at the tree stage, 243 in the
shift-mode stage, 287 and 5 at global route, and 31 port-path delay buffers in the shift-mode pass
at global route.
