===================
Awash-TNR interface
===================

Awash-TNR takes blocks of four camera streams as motion-vector descriptors and pixel beats, sends
their filtered versions to the encoder, and reads and writes its reference frames over an AXI4
master port. This document specifies what is seen at its ports and registers. A testbench needs it
and the reference model (``model/tnr_model.py``) and nothing else. The block specification explains
how the design meets it.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Ports timed to it
   * - core_clk
     - 1.0 ns
     - pix_in, mv, pix_out
   * - fab_clk
     - 1.25 ns
     - all axi_* ports, asynchronous to core_clk
   * - reg_clk
     - 10 ns
     - the register port, asynchronous to the others
   * - scan_clk
     - 10 ns
     - scan_in and scan_out, in shift mode only

In functional mode test_mode and scan_en are 0. In shift mode test_mode and scan_en are 1, scan_clk
is the only clock and the resets are held released. core_clk, fab_clk and reg_clk must all run
whenever a reset is asserted or traffic is offered.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - core_clk
     - 1
     - in
     -
     - Datapath clock
   * - fab_clk
     - 1
     - in
     -
     - Memory fabric clock
   * - reg_clk
     - 1
     - in
     -
     - Register port clock
   * - scan_clk
     - 1
     - in
     -
     - Scan shift clock
   * - core_rst_n
     - 1
     - in
     - async
     - Core reset, active low
   * - fab_rst_n
     - 1
     - in
     - async
     - Fabric-side reset, active low
   * - reg_rst_n
     - 1
     - in
     - async
     - Register-port reset, active low
   * - test_mode
     - 1
     - in
     - static
     - 1 selects scan_clk for all domains and bypasses the reset synchronizers
   * - scan_en
     - 1
     - in
     - scan_clk
     - Shift enable
   * - scan_in
     - 8
     - in
     - scan_clk
     - Chain inputs (chains 0 to 5 core_clk, 6 fab_clk, 7 reg_clk)
   * - scan_out
     - 8
     - out
     - scan_clk
     - Chain outputs, 0 in the RTL
   * - pix_in_data
     - 32
     - in
     - core
     - Input beat, byte k is sample k
   * - pix_in_valid
     - 1
     - in
     - core
     - Input beat offered
   * - pix_in_ready
     - 1
     - out
     - core
     - Input beat accepted
   * - mv_data
     - 32
     - in
     - core
     - Descriptor of one block
   * - mv_valid
     - 1
     - in
     - core
     - Descriptor offered
   * - mv_ready
     - 1
     - out
     - core
     - Descriptor accepted
   * - axi_arid
     - 4
     - out
     - fab
     - Read ID, the miss entry (0 to 15)
   * - axi_araddr
     - 40
     - out
     - fab
     - Tile address, 256-byte aligned
   * - axi_arlen
     - 8
     - out
     - fab
     - Always 15
   * - axi_arsize
     - 3
     - out
     - fab
     - Always 4 (16 bytes)
   * - axi_arburst
     - 2
     - out
     - fab
     - Always 1 (INCR)
   * - axi_arlock
     - 1
     - out
     - fab
     - Always 0
   * - axi_arcache
     - 4
     - out
     - fab
     - Always 4'b0011
   * - axi_arprot
     - 3
     - out
     - fab
     - Always 0
   * - axi_arvalid
     - 1
     - out
     - fab
     - Read address offered
   * - axi_arready
     - 1
     - in
     - fab
     - Read address accepted
   * - axi_rid
     - 4
     - in
     - fab
     - Read data ID
   * - axi_rdata
     - 128
     - in
     - fab
     - One tile row, byte k is tile column k
   * - axi_rresp
     - 2
     - in
     - fab
     - Read response, anything but OKAY is an error
   * - axi_rlast
     - 1
     - in
     - fab
     - Last beat of a burst
   * - axi_rvalid
     - 1
     - in
     - fab
     - Read data offered
   * - axi_rready
     - 1
     - out
     - fab
     - Read data accepted
   * - axi_awid
     - 4
     - out
     - fab
     - Write ID, the write table entry (0 to 15)
   * - axi_awaddr
     - 40
     - out
     - fab
     - Luma tile (256-byte aligned) or chroma half tile (128-byte aligned)
   * - axi_awlen
     - 8
     - out
     - fab
     - 15 for a luma tile, 7 for a chroma half tile
   * - axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot
     - 3, 2, 1, 4, 3
     - out
     - fab
     - Always 4, 1, 0, 4'b0011, 0
   * - axi_awvalid
     - 1
     - out
     - fab
     - Write address offered
   * - axi_awready
     - 1
     - in
     - fab
     - Write address accepted
   * - axi_wdata
     - 128
     - out
     - fab
     - One tile row
   * - axi_wstrb
     - 16
     - out
     - fab
     - All ones, all zeros only in the drain after a core reset
   * - axi_wlast
     - 1
     - out
     - fab
     - Last beat of a burst
   * - axi_wvalid
     - 1
     - out
     - fab
     - Write data offered
   * - axi_wready
     - 1
     - in
     - fab
     - Write data accepted
   * - axi_bid
     - 4
     - in
     - fab
     - Write response ID
   * - axi_bresp
     - 2
     - in
     - fab
     - Write response, anything but OKAY is an error
   * - axi_bvalid
     - 1
     - in
     - fab
     - Write response offered
   * - axi_bready
     - 1
     - out
     - fab
     - Write response accepted
   * - pix_out_data
     - 32
     - out
     - core
     - Output beat, byte k is sample k
   * - pix_out_valid
     - 1
     - out
     - core
     - Output beat offered
   * - pix_out_ready
     - 1
     - in
     - core
     - Output beat accepted
   * - reg_req
     - 1
     - in
     - reg
     - Four-phase request
   * - reg_we
     - 1
     - in
     - reg
     - 1 for a write
   * - reg_addr
     - 12
     - in
     - reg
     - Byte address of a 32-bit register, bits 1:0 ignored
   * - reg_wdata
     - 32
     - in
     - reg
     - Write data
   * - reg_ack
     - 1
     - out
     - reg
     - Four-phase acknowledge
   * - reg_rdata
     - 32
     - out
     - reg
     - Read data, valid while reg_ack is high after a read

Handshakes
----------

pix_in, mv, pix_out and the five AXI channels transfer on a clock edge at which valid and ready are
both high. A source holds its valid and data stable until the transfer and does not wait for ready
before asserting valid. The block keeps these rules for all its outputs, except that a reset of the
output's domain drops its valid. The block's ready outputs can depend on valid, because a
stopped region wakes on it.

Blocks and beats
================

The frame geometry is W x H blocks (W from 1 to 240, H from 1 to 135, W x H at least 12), the same
for all four streams. A luma frame is 16W x 16H samples, and Cb and Cr are 8W x 8H each. Block
(bx, by) covers luma (16bx, 16by) and chroma (8bx, 8by).

The blocks of one stream come in raster order, bx fastest, starting at (0, 0) with the frame start.
Blocks of different streams may interleave in any order.

A block is 96 beats of 4 samples. Beat b carries:

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Beats
     - Plane
     - Sub-block sb and row r
     - Samples k = 0 to 3
   * - 0 to 63
     - Y
     - sb = b >> 2, sx = sb & 3, sy = sb >> 2, r = b & 3
     - (16bx + 4sx + k, 16by + 4sy + r)
   * - 64 to 79
     - Cb
     - sb = (b - 64) >> 2, sx = sb & 1, sy = sb >> 1, r = b & 3
     - (8bx + 4sx + k, 8by + 4sy + r)
   * - 80 to 95
     - Cr
     - sb = (b - 80) >> 2, sx = sb & 1, sy = sb >> 1, r = b & 3
     - (8bx + 4sx + k, 8by + 4sy + r)

Sample k is byte k of the beat (bits 8k+7 to 8k). Output beats leave in the same order as the input.

Descriptors
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - stream
     - Stream 0 to 3
   * - 2
     - frame_start
     - This block is block (0, 0) of a new frame of the stream
   * - 3
     - reserved
     - 0
   * - 15:4
     - mvx
     - Horizontal vector, signed, quarter luma samples
   * - 27:16
     - mvy
     - Vertical vector, signed, quarter luma samples
   * - 31:28
     - reserved
     - 0

* Ring control counts the block position. A complete frame contains W x H blocks.
* A frame start that arrives before the previous frame of its stream had W x H blocks ends that frame
  early, and the new frame has no reference. A frame must not contain more than W x H blocks.
* The first descriptor of each stream after a core reset, or after a write of its FRAME register,
  must have frame_start set.
* The pixels of blocks come in descriptor order, and descriptors normally run ahead of them. A
  source may offer a block's beats before its descriptor. Up to two of them are then accepted and
  held until the descriptor arrives. The descriptor of a block must not wait for a beat of that
  block or of a later block to be accepted, because the two would deadlock.

Function
========

Each output sample follows from the input, the block's vector and the reference, which is the
output of the previous frame of the same stream. A block whose frame has no reference (use_ref = 0,
see Frame ring) leaves unchanged. Otherwise, for each plane:

::

    luma:    vx = mvx,      vy = mvy,      PW = 16W, PH = 16H
    chroma:  vx = mvx >>> 1, vy = mvy >>> 1, PW = 8W,  PH = 8H      (arithmetic shifts)

    for the sample at (X, Y) of the plane:
      ix = X + (vx >>> 2)    fx = vx & 3
      iy = Y + (vy >>> 2)    fy = vy & 3
      cx(c) = min(max(c, 0), PW - 1)    cy(c) = min(max(c, 0), PH - 1)
      A = ref(cx(ix), cy(iy))      B = ref(cx(ix + 1), cy(iy))
      C = ref(cx(ix), cy(iy + 1))  D = ref(cx(ix + 1), cy(iy + 1))
      P = ((4 - fx)(4 - fy)A + fx(4 - fy)B + (4 - fx)fy C + fx fy D + 8) >> 4

    for each 4x4 sub-block (16 luma, 4 Cb and 4 Cr a block):
      S   = sum over its 16 samples of |cur - P|        (0 to 4080)
      idx = min(S >> 4, 63)
      w   = BYPASS[s] ? 0 : WEIGHT[idx]                 (0 to 127), s the block's stream
      out = (w P + (128 - w) cur + 64) >> 7             (0 to 255), for each of its samples

The chroma vector is the luma vector halved, in quarter chroma samples, and Cb and Cr use the same
vector. After reset WEIGHT[i] = 96 - 3i for i below 32 and 0 from 32 on. The output is both the beat
sent on pix_out and the data written back as the next reference.

With BYPASS set in STREAM_CFG[s], each sample of stream s leaves unchanged (out = cur), luma and
chroma, on pix_out and in the write-back. Only the weight changes: a bypassed block is fetched, read
and written like a filtered one, its reference tiles are requested and released as for a filtered
block, and its frame still counts as a reference for the next frame.

Latency and rate
----------------

When the beats of a sub-block are accepted on four consecutive cycles, each of them leaves at
pix_out at most 40 core cycles after the cycle in which it was accepted, provided that:

* pix_out_ready stays high from the cycle in which the first is accepted until the last leaves
* from 300 ns before the first is accepted until the last leaves, the AXI write channel keeps pace,
  which means that AWREADY and WREADY are high whenever AWVALID and WVALID are, fewer than 16 writes
  are outstanding, and no write waits more than 500 ns for its B response

With all reference tiles resident and pix_out_ready high, the block accepts one beat a cycle.
pix_in_ready drops while the block's reference tiles are being fetched, while the output is held
back, and for single cycles in which a fill write takes a data macro that a beat needs.

Each accepted beat leaves once, in order. The only exception is a core reset, which loses all
blocks in flight.

Reference memory
================

Addresses
---------

For stream s, ring slot k (0 to 3), BASE = {BASE_HI[s], BASE_LO[s]} and SHIFT from STREAM_CFG[s]:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Byte address
   * - Slot base SB
     - BASE + (k << SHIFT)
   * - Luma plane LP
     - SB
   * - Chroma plane CP
     - SB + (1 << (SHIFT - 1))
   * - Luma tile (tx, ty), tx < W, ty < H
     - LP + ((ty x W + tx) << 8)
   * - Chroma tile (tx, cty), cty < ceil(H / 2)
     - CP + ((cty x W + tx) << 8)
   * - Row r (0 to 15) of a tile
     - tile + 16r

Byte c of luma tile row r is sample (16tx + c, 16ty + r). Chroma tile row r holds chroma row
16cty + r, with Cb of chroma column 8tx + c in byte 2c and Cr in byte 2c + 1 (c from 0 to 7).

Software keeps 256 x W x H <= 2^(SHIFT - 1) and keeps all slots below 2^40. The reset values place
stream s at s x 2^32 with a 16 MiB stride, which holds the largest frame.

Writes
------

The output of block (bx, by) of a frame is written to the frame's write slot as two bursts, in this
order:

* luma tile (bx, by), AWLEN 15, W beat j = row j
* the chroma half tile, rows 8(by & 1) to 8(by & 1) + 7 of chroma tile (bx, by >> 1), at the tile
  address + 128(by & 1), AWLEN 7, W beat j = row 8(by & 1) + j

Bursts are issued in block order. AWID is the entry of a 16-entry write table, so at most 16 writes
are outstanding and no AWID is reused before its B response. The W beats follow AW order without
interleaving, and the first W beat of a burst is not offered before that burst's AWVALID. WSTRB is
all ones. B responses may return in any order.

Reads
-----

A read is one whole tile (ARLEN 15 at a 256-byte aligned address) of the read slot of the stream of
a block in flight. It lies in that block's window, which is the 2x2 luma tiles from
(cx(16bx + (mvx >>> 2)) >> 4, cy(16by + (mvy >>> 2)) >> 4) and the 2x2 chroma tiles from
(cx(8bx + (vx >>> 2)) >> 3, cy(8by + (vy >>> 2)) >> 4) with the chroma vector and the chroma
clamps, limited to the frame.
The block need not read all tiles of the window, and it reads a tile again only after its cache line
was replaced.

* ARID is the miss entry, so at most 16 reads are outstanding and no ARID is reused before its last R
  beat.
* AR order is free. R bursts may return in any order, and their beats may interleave between IDs.
* A tile is read only when its granule in the read slot is complete (below), or after VALID_CMD has
  marked the slot.
* RRESP or BRESP other than OKAY sets the sticky bit in STATUS. The data is used as returned, and a
  write with an error response still counts as written.

Granules and validity
---------------------

A granule is 32x32 luma samples with their chroma. With GW = ceil(W / 2):

::

    luma tile (tx, ty)     ->  g = (ty >> 1) GW + (tx >> 1)
    chroma tile (tx, cty)  ->  g = cty GW + (tx >> 1)
    block (bx, by)         ->  the granule of luma tile (bx, by)

Granule g = gy GW + gx is complete once block (min(2gx + 1, W - 1), min(2gy + 1, H - 1)), the
last of its blocks in raster order, has both B responses, together with all writes issued before
it. The validity bits are cleared for the write slot at each frame start.

Inside the block, stream s keeps its bits in the validity macro of the stream, at word address
k x 64 + (g >> 7) and bit g & 127. At 3840x2160 there are 8,160 granules, and the last one (g = 8159) is word 63, bit 95.

Bandwidth cap
-------------

Each stream has a token bucket B of 14 bits, full (16383) after reset. In each core cycle a read of
stream s may issue only when B >= 4096, and it takes 4096. Then B = min(B + RATE, 16383). RATE = 255
is about one R beat a cycle and caps nothing in practice. On average a stream reads at most
16 x RATE / 4096 beats per core cycle, after a first run of at most four reads. The tokens are
taken when a read issues inside the block, and up to six issued reads can wait between the bucket
and the AXI pins (one in the fetch engine's AR register, four in the AR FIFO and one offered on AR).
At the port the number of reads of a stream over a window can therefore exceed the cap by six.

Frame ring
==========

Ring control keeps, for each stream, a 16-bit frame counter F, a flag HAVE (the current frame will be
a complete reference), and whether the current frame has reached W x H blocks. At a frame start of
stream s:

::

    use_ref := HAVE and (the ending frame had W x H blocks, or software declared it complete)
    HAVE    := 1
    F       := F + 1 (mod 2^16)
    write slot = F mod 4, read slot = (F - 1) mod 4

The new frame keeps this use_ref for all its blocks unless a fab reset or a GEOMETRY write that
changes W or H clears it. At the same time the validity bits of the new write slot are cleared and
all cached tiles of that stream and slot are dropped.

A GEOMETRY write that changes W or H also clears HAVE for every stream. The rest of each stream's
current frame and its next frame then pass through, and the frame after that uses the next frame as
usual, unless FRAME[s] is written with HAVE = 1 after the GEOMETRY write.

After reset F = 0xFFFF and HAVE = 0, so the first frame is frame 0, written to slot 0 and passed
through. Frame 1 reads slot 0.

To start from a reference that software provides, the testbench writes it to slot k in the tile
layout, writes VALID_CMD for the stream and slot k, and writes FRAME[s] with F = k (any value with
F mod 4 = k) and HAVE = 1. The next frame start then uses slot k as its reference. VALID_CMD drops
all cached tiles of its stream and slot, so tiles read from the slot before it are read again.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 10 14 34

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x544E5231
     - Identification
   * - 0x004
     - STATUS
     - 0
     - W1C
     - 0
     - An R beat had RRESP other than OKAY
   * -
     -
     - 1
     - W1C
     - 0
     - A B response had BRESP other than OKAY
   * -
     -
     - 8
     - RO
     -
     - FC region enabled
   * -
     -
     - 9
     - RO
     -
     - BL region enabled
   * -
     -
     - 10
     - RO
     -
     - WB region enabled
   * -
     -
     - 11
     - RO
     -
     - RC region enabled (1 whenever read)
   * -
     -
     - 12
     - RO
     -
     - The fab side is in reset
   * - 0x008
     - GEOMETRY
     - 7:0
     - RW
     - 240
     - W, width in blocks
   * -
     -
     - 23:16
     - RW
     - 135
     - H, height in blocks
   * - 0x00C
     - VALID_CMD
     - 1:0
     - WO
     - 0
     - Stream
   * -
     -
     - 3:2
     - WO
     - 0
     - Slot. A write sets all 64 validity words of that stream and slot
   * -
     -
     - 31
     - RO
     - 0
     - Busy, the command is running (about 64 core cycles)
   * - 0x010 + 0x10s
     - BASE_LO[s]
     - 31:8
     - RW
     - 0
     - Address bits 31:8 of the ring base of stream s
   * - 0x014 + 0x10s
     - BASE_HI[s]
     - 7:0
     - RW
     - s
     - Address bits 39:32 of the ring base
   * - 0x018 + 0x10s
     - STREAM_CFG[s]
     - 4:0
     - RW
     - 24
     - SHIFT, the slot stride is 2^SHIFT bytes
   * -
     -
     - 15:8
     - RW
     - 255
     - RATE, token bucket increment a core cycle
   * -
     -
     - 16
     - RW
     - 0
     - BYPASS, every sub-block of the stream takes w = 0 (out = cur)
   * - 0x01C + 0x10s
     - FRAME[s]
     - 15:0
     - RW
     - 0xFFFF
     - F, the current frame number
   * -
     -
     - 16
     - RW
     - 0
     - HAVE
   * -
     -
     - 17
     - RO
     - 0
     - The current frame has had W x H blocks, or a FRAME write with HAVE = 1 declared it
       complete
   * - 0x100 + 4i
     - WEIGHT[i]
     - 6:0
     - RW
     - 96 - 3i for i < 32, else 0
     - Weight for index i (0 to 63)

The register values after reset are 0x008700F0 for GEOMETRY, s for BASE_HI[s], 0x0000FF18 for
STREAM_CFG[s] and 0x0000FFFF for FRAME[s]. Bits not in the table read 0 and ignore writes, and so do
addresses not in the table. The read-only bits of STATUS show the state at the time of the read.

* STATUS bits 0 and 1 are cleared by writing 1. An error whose R beat or B response is transferred
  before the edge that raised reg_req for the clear is cleared by it, one transferred after reg_ack
  rose for the clear leaves the bit set, and one in between may do either.
* A write of FRAME[s] loads F and HAVE. With HAVE = 1 it also declares the current frame complete,
  so the next frame start of the stream reads slot F mod 4. The stream must be idle (below).
* VALID_CMD may be written only while its stream is idle. A write while busy is held, and its
  reg_ack rises only after the running command has finished.
* GEOMETRY may change only while all streams are idle, and BASE_LO, BASE_HI, SHIFT and BYPASS only
  while their stream is idle. A write that leaves a field at its value is not a change. A stream is
  idle when all blocks it sent have left pix_out and all its reads and writes have their responses.
  After a change of BASE_LO, BASE_HI or SHIFT, FRAME[s] must be written before the stream's next
  frame start. A GEOMETRY write that changes W or H clears HAVE for every stream (Frame ring), so a
  software reference in the new geometry is set up by VALID_CMD and FRAME[s] after it. A change at another time gives undefined data but neither a hang nor an AXI protocol
  error.
* A change of BYPASS while its stream is busy affects only that stream's data. The stream switches
  once, at a sub-block boundary, so each sub-block is either filtered or passed whole, and no
  sub-block uses the old value after one has used the new.
* RATE and STATUS may be written at any time. A new RATE applies before reg_ack rises.
* WEIGHT may be written at any time, and the table switches to the new entry once, at a sub-block
  boundary. Sub-blocks that left pix_out before reg_req rose used the old value. All blocks of a
  frame whose frame start was accepted after reg_ack rose use the new value. In between either
  value is allowed, but no sub-block uses the old value after one has used the new.

Register handshake
------------------

Each access is a four-phase handshake on reg_clk:

#. The requester drives reg_we, reg_addr and reg_wdata and raises reg_req, on the same reg_clk edge
   or later. The block samples reg_we, reg_addr and reg_wdata at the first rising edge of reg_clk at
   which it sees reg_req high, counting only edges after its reg reset synchronizer has released
   (two reg_clk edges after reg_rst_n rises). They must be stable around that edge and may change
   after it.
#. The block performs the access and raises reg_ack. For a read, reg_rdata is valid from the edge at
   which reg_ack rises until reg_ack falls.
#. The requester lowers reg_req after it has seen reg_ack high.
#. The block lowers reg_ack. The requester may raise reg_req for the next access once it has seen
   reg_ack low.

reg_we, reg_addr and reg_wdata are taken into reg_clk flops at the first reg_clk edge at which
reg_req is high, and reg_ack and reg_rdata are driven from reg_clk flops. The register port is timed
on reg_clk alone, with the external delays given in the integration notes.

reg_ack rises at the 2nd, 3rd or 4th reg_clk edge after the edge that raised reg_req, and falls at
the 2nd, 3rd or 4th edge after the edge that lowered reg_req. For an access raised before the reg
reset synchronizer has released, the edges are counted from the second edge after reg_rst_n rises.
No register access waits for traffic. The only exceptions are a VALID_CMD write while busy and
accesses that overlap a core reset (below).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two blocks in flight need one tile
     - Both pin the same line. The later lookup hits the line, filled or pending, and the tile is read
       once.
   * - Blocks need more tiles of one set than it has ways
     - The later lookup waits until an earlier block releases a way. Lookups stay in block order, so
       only pix_in_ready shows it.
   * - A fill and a beat read of one data macro in one cycle
     - The fill write goes first and the beat's read is retried in the next cycle. A fill whose
       macro is being read is not chosen for the write unless the fill buffer is full, so this is
       rare. pix_in_ready may drop for a cycle. Data is not affected.
   * - A frame-start drop and a lookup of one set
     - Order free with no visible effect. The drop removes only lines of the new write slot of that
       stream, which no lookup asks for.
   * - Two validity sets to one word in flight
     - Both bits end up set. The second set sees the first through a bypass.
   * - A validity set to a slot that is being cleared
     - The set waits until the clear is done, so the bit ends up set.
   * - A validity check and the set of the same granule
     - Order free. A check that misses the set is repeated, so the read is delayed but not lost.
   * - A frame start while the previous frame of the stream is still being written
     - The new frame's reads wait for the granule bits of the read slot, so they see the finished
       data.
   * - VALID_CMD and a frame start of the same stream
     - The frame start waits inside the block until the command has finished, so only timing
       changes.
   * - A frame start while blocks of the stream's frame three back still hold reference tiles of
       the new write slot (very small frames)
     - The frame start waits inside the block until those blocks have released their tiles, so
       only timing changes.
   * - A frame start whose write slot still has blocks of an earlier frame of the stream in flight
       (frames ended early)
     - The frame start waits inside the block until the write responses of those blocks have
       returned and their validity bits are set, so only timing changes. The pixels of blocks
       already accepted, and the output, must not wait for this frame start.
   * - Two frame starts of one stream close together
     - The second waits inside the block until the validity clear and the cache drop of the first
       are done, so only timing changes.
   * - STATUS clear and a new error close together
     - As given for STATUS under Registers.
   * - A register write during traffic
     - As given for each register under Registers.
   * - R beats of several IDs interleaved, B responses out of order
     - Accepted in any order. Granule bits are still set in write order.

Resets
======

Each reset is asserted asynchronously and released synchronously inside the block. From the moment a
reset asserts, the ports whose logic it resets offer and accept nothing. The one exception is the
hold of mv_ready and pix_in_ready by fab_rst_n, which the core sees through a two-flop synchronizer
(below).

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Ports held idle while asserted
     - Kept
   * - core_rst_n
     - pix_in_ready, mv_ready, pix_out_valid low. reg_ack does not rise for a new access.
     - Nothing of the core domain. The AXI port drains.
   * - fab_rst_n
     - axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready low. pix_in_ready and mv_ready low
       after at most three core_clk edges.
     - Registers except HAVE, frame counters, validity bits, blocks in flight (passed through)
   * - reg_rst_n
     - reg_ack low
     - Everything except the pending access

Core reset alone
----------------

The core domain resets, the register file included, and all blocks and descriptors in flight are
lost. The AXI port stays legal while the core side is in reset:

* The fab side sees the core reset through a two-flop synchronizer. An AR, AW or W beat that the
  core had already passed to the fab side may still be offered at any of the first four fab_clk
  edges after core_rst_n asserts, and none is newly offered after the fourth. Each AR, AW or W beat
  that is offered is held unchanged until it is accepted.
* RREADY and BREADY are high from the fourth fab_clk edge after core_rst_n asserts until the core
  side leaves reset, and for at most three fab_clk edges after that. All R beats and B responses of
  outstanding bursts are taken and dropped.
* Each W burst whose AW has been offered is completed. The beats that follow the last one the core
  wrote have WSTRB = 0, with WLAST on the last beat of the burst.
* The core side stays in reset until nothing is outstanding, so an ID is not reused while an old
  response can still arrive.

After the release, the registers hold their reset values (GEOMETRY must be written again for another
frame size), F = 0xFFFF and HAVE = 0 for all streams, and each stream must restart with a frame
start. Its first frame passes through.

A register access that overlaps a core reset may take effect before the reset (a write is then lost
with the register file), after it, or both. An access raised after core_rst_n rises but before the
last response to a burst outstanding at the reset has arrived also overlaps the reset, and is
performed after it. reg_ack rises for it once, with read data from the access as performed before
or after the reset, and falls at the 2nd, 3rd or 4th reg_clk edge after the edge that lowered
reg_req. The access is never performed again once reg_ack has risen.

Fab reset alone
---------------

The fab side of the AXI bridge and both halves of each bridge FIFO reset. Any burst in flight is
abandoned, and the fabric is taken to be reset with the port. STATUS bit 12 is set while the fab side
is in reset. The core side resets the cache, the miss table and the write table, and keeps the
registers and the validity bits. A running VALID_CMD finishes.

* Each block whose descriptor was accepted before the reset and that has not yet left pix_out
  still leaves, with each of its beats either the filtered value or the input. Each of its
  sub-blocks is filtered or passed whole.
* mv_ready and pix_in_ready fall at the second or third core_clk edge after fab_rst_n asserts, so
  mv and pix_in can complete transfers on up to three core_clk edges after the assertion. A descriptor
  or beat taken then may be treated as before or after the reset. From then on the readies stay low
  while the fab side is in reset and for a few core cycles after. pix_out may pause.
* HAVE is cleared for all streams. Let frame m be the last frame of a stream whose frame start was
  accepted at mv before the reset. The rest of frame m passes through. Frame m + 1 passes through,
  unless FRAME[s] is written after the reset, which sets the reference as Registers describes.
  Frame m + 2 uses frame m + 1 as usual.
* The frame start of frame m can still be queued inside the block at the reset. In that case frame
  m + 1 uses frame m as its reference instead. A testbench must accept both outcomes.
* The synchronized fab reset wakes the fetch-and-cache, write-back and ring-control regions, so the
  rules above hold whether or not the streams were idle when fab_rst_n asserted.

Register reset alone
--------------------

The register-port handshake clears and reg_ack goes low. A pending access is dropped: a write may or
may not take effect, and a read returns nothing. The requester must have reg_req low while reg_rst_n
is asserted. An access may start in the first reg_clk cycle after the release.

Minimum length
--------------

We do not rely on the asynchronous clear of the synchronizer flops alone, because a pulse shorter
than a clock period can be missed at a clear pin, or be caught by one domain's synchronizer and not
by the other's. The pulse must hold the reset for enough edges of the slowest clock it clears:

* two edges for the two-flop synchronizer through which the other side of the AXI bridge sees the
  reset
* one edge for the enable flop that opens a stopped clock gate, and one for the gated flops to take
  the synchronous reset (core and fab only, reg_clk is not gated)
* one edge lost at each end, where it may fall in the recovery or removal window of the
  asynchronously asserted flops

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 20 20

   * - Reset
     - Slowest clock it clears
     - Edges
     - Length
     - Minimum
   * - core_rst_n
     - fab_clk (fab halves of the FIFOs)
     - 2 + 2 + 2
     - 6 x 1.25 = 7.5 ns
     - 8 ns
   * - fab_rst_n
     - fab_clk
     - 2 + 2 + 2
     - 6 x 1.25 = 7.5 ns
     - 8 ns
   * - reg_rst_n
     - reg_clk
     - 2 + 2
     - 4 x 10 = 40 ns
     - 40 ns

The register reset also clears the core side of the handshake, through its own synchronizer on
core_clk, and drops an access held there, so no acknowledge of it follows the release.

After a reset
-------------

A transfer may be offered in the first cycle after any release, and the block takes it as soon as
its ready rises. With mv_valid high, mv_ready rises within 16 core cycles of the later of the release
and the last response to a burst that was outstanding at the reset, after a core reset and after a
fab reset when no block was in flight.

The resets may be asserted and released in any order and overlap in any way. Each rule above applies
while its reset is asserted, and a core reset that overlaps a fab reset loses everything, as a core
reset alone does. From any state, a reset of the minimum length brings its domain to the reset
state.

Clock gating seen at the ports
==============================

A region whose clock is stopped keeps its ready outputs low, so mv_ready and pix_in_ready can be low
with nothing else pending. A transfer offered to a stopped region completes no earlier than the
second core_clk edge after its valid rises. With no traffic, the FC, BL and WB regions stop within 32
core cycles of the last transfer on any port, and STATUS bits 10 to 8 then read 0.
