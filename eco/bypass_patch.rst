Filter bypass netlist patch
===========================

The filter bypass of release 1.2 (STREAM_CFG[s] bit 16, BYPASS; Awash-TNR interface, Registers) is
carried into the routed base database by spare cells and metal alone. Six spare flops become the new
registers and 44 spare gates give their next-state logic, the forced weight and the register
read-back. No cell is added, removed, resized or moved. ``eco/bypass_eco.tcl`` applies the patch to a
routed base database by query, and ``eco/eco.mk`` holds the make targets for the resynthesis and the
patch.

The patch in numbers, on the trial base database of run trial_base:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - Registers added (spare flops)
     - 6
   * - Registers with a changed next state
     - 29
   * - Spare gates used
     - 44
   * - Connections made
     - 170
   * - Connections removed
     - 126
   * - Nets changed (new, existing)
     - 105 (44, 61)

Changed registers
-----------------

We resynthesised release 1.2's RTL with the flow's own synthesis step, the Makefile rule for
``1_synth.v`` with only the RTL list and the build folder changed::

   make BUILD_DIR=build/tnr_eco RTL_FILES="$(ls rtl/*.sv | sort | tr '\n' ' ')" THREADS=4 build/tnr_eco/1_synth.v

(``make eco-bypass-synth``, that is ``make VARIANT=eco synth``, runs the same.) The base's synthesis stage hash in ``build/tnr`` equals the
hash of the present ``flow/synth.tcl`` and synthesis settings over the sources of ``build/base``, and
those sources equal ``rtl/`` with ``eco/bypass.patch`` taken out. The two netlists therefore differ
in the RTL alone.

Registers were compared by name, up to the yosys cell suffix. The base has 15,051 flops and the
resynthesised netlist 15,057. The six names found only in the resynthesised netlist are the new
registers below. One unnamed tile cache register is named after its D logic by yosys
(``u_tile_cache.lk_plane_OA21x2_..._DFFHQNx1_ASAP7_75t_L_D`` in the base,
``u_tile_cache.lk_plane_OA211x2_..._DFFHQNx1_ASAP7_75t_L_D`` after resynthesis), which is a naming
difference of unchanged RTL, and the equivalence check matches it. A register has a changed next
state when its D cone in the resynthesised netlist reads one of the new registers, which gives 29.

.. list-table::
   :header-rows: 1
   :widths: 28 10 38 24

   * - Register (resynthesised)
     - Kind
     - Next state (RTL)
     - Resynthesised cone, gates (of them reading a new register)
   * - ``u_ring_control.cfg_bypass[s]``, s = 0 to 3
     - new
     - ``rst ? (write_s ? access_data[16] : cfg_bypass[s]) : 0``
     - 24 to 26 (2 or 3)
   * - ``g_blend_group[0].u_sad_group.lookup_half``
     - new
     - ``rst ? lookup_half ^ advance : 0``
     - 11 (3)
   * - ``g_blend_group[0].u_sad_group.lookup_entry``
     - new
     - ``rst ? lookup_entry ^ (lookup_half & advance) : 0``
     - 11 (3)
   * - ``g_blend_group[0].u_sad_group.weight_queue[i][b]``, 28 bits
     - changed data
     - the table weight is replaced by ``cfg_bypass[lookup_stream] ? 0 : weight``
     - 200 to 202 (19)
   * - ``u_ring_control.reg_rdata[16]``
     - changed read-back
     - STREAM_CFG reads ``cfg_bypass[reg_stream]`` in bit 16
     - 39 (7)

Here ``rst`` is ``core_rst_n_int``, ``write_s`` is the write enable of STREAM_CFG[s] (a register
write with ``stream_reg``, ``reg_index[1:0] == 2`` and ``reg_stream == s``), ``advance`` is
``sad_valid & weight_tail == 3 & hold_write_addr[3:2] == 0`` and ``lookup_stream`` is
``lookup_entry ? queue_stream[1] : queue_stream[0]`` of pixel_in's tag queue. The resynthesised
netlist spends 77 distinct gates on logic that reads the new registers. The patch needs 44, because
it reuses the base's nets wherever the function is unchanged.

Patch logic
-----------

The base's flops store their D input and drive only QN, so a register's value is available
inverted at no cost. We use the inverted values where a gate can take them, and every new register
keeps the resynthesised register's polarity (D is the next state).

* Bypass bits. Each ``cfg_bypass[s]`` is a 2:1 select between ``access_data[16]`` and its own value
  under the base's STREAM_CFG write enable of that stream, followed by the synchronous reset. The
  select takes the inverted data (``access_data[16]`` QN and its own QN), so an AOI22 gives the true
  select and an AO22 the inverted one. Streams 0 and 2 then use an AND2 with the reset, streams 1 and
  3 a NOR2 with the inverted reset. Stream 1 has no inverted write enable in the base, so an INV
  makes it.
* Read-back. ``reg_rdata[16]`` is loaded with the inverse of the base's OA222 output (pin A2 of the
  AOI21 that drives its D). The new read value is the old one ORed with
  ``stream_cfg_read & cfg_bypass[reg_stream]``, because bit 16 of STREAM_CFG read 0 in the base. Two
  OAI22 select the bypass bit of the addressed stream with the base's stream decodes, an OAI22 with
  A2 left on its tie qualifies it with the STREAM_CFG read decode, and an AND2 in front of pin A2
  gives the new inverted read value.
* Lookup counters. ``advance`` is rebuilt from the base's ``~(sad_valid & weight_tail == 3)`` net and
  the two ``hold_write_addr`` flops. Each counter bit is an XOR2 and a NOR2 with the inverted reset.
* Weight gate. The table weight leaves the mux in ring control and reaches the weight queue through
  a repair buffer, whose output net feeds only the D logic of the four queue entries of that bit. An
  AND2 (or an AO22 with its B pair on the tie) is cut into that net at the queue, its second input
  ``weight_keep = ~cfg_bypass[lookup_stream]``. ``lookup_stream`` comes from two AOI22 on the tag
  queue's stream fields and ``lookup_entry``, and ``weight_keep`` from two OAI22 and an AOI22.
* Relays. A bypass bit crosses about 150 um from ring control to the weight queue. Each bit is
  buffered by a spare BUFx2 beside its flop and repeated by another halfway. With the halfway relay
  alone the placement estimate read no pin over the limit, but the extraction of the patch routed on
  trial_base read 332.2 ps at the relay input of cfg_bypass[3] against 320 ps (run eco_bypass_trial),
  since the spare flop (SDFHx1) then drove about 75 um of wire and its local loads.

Base signals
------------

Each reused signal is found by walking from a register's D pin through named input pins of the
gates behind it, past repair buffers, and the gate that drives the net found must be of the expected
kind. The reset nets must lead back to ``core_rst_n_int``. A signal that repair has buffered is
taken, for each spare, from its copy with the fewest loads among those driven within 25 um of the
spare (the nearest copy when none is), so that few large nets lose their wires. The nets below are
the unbuffered sources in the base netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Signal
     - Function
     - Query (register, pins from D) and source net
   * - ``access_data_n``
     - ``~access_data[16]``
     - QN of ``u_ring_control.access_data[16]``
   * - ``write0`` to ``write3``
     - STREAM_CFG[s] write enable
     - ``u_ring_control.cfg_shift[1]``, ``[5]``, ``[11]``, ``[16]``, pin A2 (NOR2), for example
       ``u_ring_control.cfg_shift[1]$_SDFFE_PN0P__D_AOI21x1_ASAP7_75t_L_Y_A2``
   * - ``write_n0``, ``write_n2``, ``write_n3``
     - inverted write enable
     - ``u_ring_control.cfg_shift[0]``, ``[10]``, ``[15]``, pin A2 (OR2)
   * - ``reset``
     - ``core_rst_n_int``
     - ``u_ring_control.cfg_shift[0]``, pins B, B
   * - ``reset_n``
     - ``~core_rst_n_int``
     - ``u_ring_control.reg_rdata[16]``, pins B, B (INV) in ring control,
       ``g_blend_group[0].u_sad_group.hold_push``, pin B (INV) at the SAD group
   * - ``stream_cfg_read``
     - ``stream_reg & reg_index[1:0] == 2``
     - ``u_ring_control.reg_rdata[9]``, pins A2, C, B (NOR2)
   * - ``decode_n0`` to ``decode_n3``
     - ``reg_index[3:2]`` is not stream s's code
     - ``u_ring_control.reg_rdata[16]``, pins A2, B2 then A2 (s = 0), B, C1 (s = 1), B, B1 (s = 2),
       B, A2 (s = 3)
   * - ``read16_n``
     - ``~read_value[16]`` of the base
     - ``u_ring_control.reg_rdata[16]``, pin A2 (OA222)
   * - ``tail_full_n``
     - ``~(sad_valid & weight_tail == 3)``
     - ``g_blend_group[0].u_sad_group.weight_queue[3][0]``, pins A2, B (OR3)
   * - ``hold_addr_n2``, ``hold_addr_n3``
     - ``~hold_write_addr[2]``, ``~hold_write_addr[3]``
     - QN of the ``hold_write_addr`` flops
   * - ``queue_stream_n<e><k>``
     - ``~queue_stream[e][k]``
     - QN of ``u_pixel_in.queue_stream[e][k]``
   * - ``weight_in0`` to ``weight_in6``
     - table weight bit, before the gate
     - ``g_blend_group[0].u_sad_group.weight_queue[3][b]``, pins B1, B (an AO32 or AO22 of the
       table mux), cut at the buffered net that feeds the queue

The function of every source net was checked by enumeration over its register inputs on the trial
database before the queries were written.

New registers
-------------

A new register takes the nearest free spare flop whose clock comes through the same clock gate as
a reference register of its group (``cfg_rate[8s]`` for the bypass bits, ``weight_tail[0]`` for the
lookup counters). Such a spare keeps its own leaf net. It is already a sink of that gate, balanced by
the tree builder, and moving it would change two routed clock nets for no change of function. The
script moves a spare's clock pin onto the reference register's clock net only where no spare flop
of the right gate lies within 25 um, which did not happen here. Each spare flop stays on its scan
chain, since QN keeps its load on the next scan input, and takes the resynthesised register's name.

.. list-table::
   :header-rows: 1
   :widths: 40 22 24 14

   * - Register (new name)
     - Spare
     - Clock leaf net, gate
     - um
   * - ``u_ring_control.cfg_bypass[0]$_SDFFE_PN0P_``
     - ``spare_rc_r6c4_dff_1``
     - ``clknet_leaf_42_clock_arm_rc_0_1``, RC
     - 9.9
   * - ``u_ring_control.cfg_bypass[1]$_SDFFE_PN0P_``
     - ``spare_rc_r6c4_dff_0``
     - ``clknet_leaf_42_clock_arm_rc_0_1``, RC
     - 11.2
   * - ``u_ring_control.cfg_bypass[2]$_SDFFE_PN0P_``
     - ``spare_rc_r6c6_dff_0``
     - ``clknet_leaf_37_clock_arm_rc_0_1``, RC
     - 18.6
   * - ``u_ring_control.cfg_bypass[3]$_SDFFE_PN0P_``
     - ``spare_rc_r6c6_dff_1``
     - ``clknet_leaf_37_clock_arm_rc_0_1``, RC
     - 20.4
   * - ``g_blend_group[0].u_sad_group.lookup_half$_SDFFE_PN0P_``
     - ``spare_bl_r6c19_dff_1``
     - ``clknet_leaf_31_clock_arm_bl_1``, BL
     - 2.9
   * - ``g_blend_group[0].u_sad_group.lookup_entry$_SDFFE_PN0P_``
     - ``spare_bl_r6c19_dff_0``
     - ``clknet_leaf_31_clock_arm_bl_1``, BL
     - 3.2

The distance is from the spare's centre to the centre of the registers that it works for (the
stream's ``cfg_rate`` and ``cfg_shift`` bits, the ``weight_tail`` bits). The lookup flops share the
leaf net of ``weight_tail``.

New gates
---------

Each gate takes the nearest free spare of its type to the centre of the registers that it works for
(the stream's configuration bits, ``reg_rdata[16]``, the weight queue, ``weight_tail`` or
``hold_write_addr``, and for a relay the point halfway between its stream's bits and the weight
queue), ties broken by name. A spare is free while all its inputs sit on its cluster's tie net and
its output is open. The distance is measured as for the flops. No spare lies farther than 25 um.

.. list-table::
   :header-rows: 1
   :widths: 20 40 8 24 8

   * - Gate (output ``eco_<gate>``)
     - Function
     - Type
     - Spare
     - um
   * - ``bypass_next0``
     - ``write0 ? access_data[16] : cfg_bypass[0]``
     - AOI22
     - ``spare_rc_r6c4_aoi22_0``
     - 9.6
   * - ``bypass_d0``
     - ``bypass_next0 & reset``
     - AND2
     - ``spare_rc_r6c4_and2_0``
     - 10.5
   * - ``bypass_write_n1``
     - ``~write1``
     - INV
     - ``spare_rc_r6c4_inv_0``
     - 10.7
   * - ``bypass_next_n1``
     - ``~(write1 ? access_data[16] : cfg_bypass[1])``
     - AO22
     - ``spare_rc_r6c4_ao22_0``
     - 11.4
   * - ``bypass_d1``
     - ``~(bypass_next_n1 | ~reset)``
     - NOR2
     - ``spare_rc_r6c4_nor2_0``
     - 10.6
   * - ``bypass_next2``
     - ``write2 ? access_data[16] : cfg_bypass[2]``
     - AOI22
     - ``spare_fc_r4c3_aoi22_0``
     - 18.0
   * - ``bypass_d2``
     - ``bypass_next2 & reset``
     - AND2
     - ``spare_fc_r4c3_and2_0``
     - 18.0
   * - ``bypass_next_n3``
     - ``~(write3 ? access_data[16] : cfg_bypass[3])``
     - AO22
     - ``spare_fc_r4c3_ao22_0``
     - 16.2
   * - ``bypass_d3``
     - ``~(bypass_next_n3 | ~reset)``
     - NOR2
     - ``spare_fc_r4c3_nor2_0``
     - 15.9
   * - ``readback_low_n``
     - ``cfg_bypass[0] & stream0 | cfg_bypass[1] & stream1``
     - OAI22
     - ``spare_rc_r6c2_oai22_0``
     - 10.2
   * - ``readback_high_n``
     - ``cfg_bypass[2] & stream2 | cfg_bypass[3] & stream3``
     - OAI22
     - ``spare_fc_r4c3_oai22_0``
     - 11.8
   * - ``readback_bypass_n``
     - ``~(stream_cfg_read & (readback_low_n | readback_high_n))``
     - OAI22
     - ``spare_bl_r6c3_oai22_0``
     - 13.0
   * - ``readback16_n``
     - ``~read_value[16]`` of release 1.2
     - AND2
     - ``spare_rc_r6c2_and2_0``
     - 9.8
   * - ``lookup_half``
     - ``lookup_half``
     - INV
     - ``spare_bl_r6c19_inv_0``
     - 3.4
   * - ``lookup_hold_high``
     - ``hold_write_addr[3] | hold_write_addr[2]``
     - NAND2
     - ``spare_bl_r7c23_nand2_0``
     - 7.7
   * - ``lookup_advance_n``
     - ``~(sad_valid & dozen_end)``
     - OR2
     - ``spare_bl_r6c19_or2_0``
     - 2.9
   * - ``lookup_half_next_n``
     - ``~(lookup_half ^ advance)``
     - XOR2
     - ``spare_bl_r6c19_xor2_0``
     - 3.4
   * - ``lookup_half_d``
     - ``(lookup_half ^ advance) & reset``
     - NOR2
     - ``spare_bl_r6c19_nor2_0``
     - 3.6
   * - ``lookup_block_end``
     - ``lookup_half & advance``
     - NOR2
     - ``spare_bl_r7c20_nor2_0``
     - 13.3
   * - ``lookup_entry_next_n``
     - ``~(lookup_entry ^ lookup_block_end)``
     - XOR2
     - ``spare_bl_r7c20_xor2_0``
     - 12.5
   * - ``lookup_entry_d``
     - ``(lookup_entry ^ lookup_block_end) & reset``
     - NOR2
     - ``spare_bl_r6c21_nor2_0``
     - 20.3
   * - ``lookup_entry``
     - ``lookup_entry``
     - INV
     - ``spare_bl_r6c19_inv_1``
     - 7.2
   * - ``lookup_stream0``
     - ``lookup_entry ? queue_stream[1][0] : queue_stream[0][0]``
     - AOI22
     - ``spare_bl_r6c19_aoi22_0``
     - 6.4
   * - ``lookup_stream1``
     - ``lookup_entry ? queue_stream[1][1] : queue_stream[0][1]``
     - AOI22
     - ``spare_fc_r6c17_aoi22_1``
     - 15.8
   * - ``lookup_stream_n0``
     - ``~lookup_stream[0]``
     - INV
     - ``spare_fc_r6c17_inv_1``
     - 15.5
   * - ``lookup_stream_n1``
     - ``~lookup_stream[1]``
     - INV
     - ``spare_bl_r7c20_inv_0``
     - 16.2
   * - ``bypass_near_n0``
     - ``~cfg_bypass[0]``, buffered beside its flop
     - BUF
     - ``spare_rc_r6c4_buf_0``
     - 10.3
   * - ``bypass_near_n1``
     - ``~cfg_bypass[1]``, buffered beside its flop
     - BUF
     - ``spare_rc_r6c4_buf_1``
     - 12.0
   * - ``bypass_near_n2``
     - ``~cfg_bypass[2]``, buffered beside its flop
     - BUF
     - ``spare_rc_r6c6_buf_1``
     - 17.9
   * - ``bypass_near_n3``
     - ``~cfg_bypass[3]``, buffered beside its flop
     - BUF
     - ``spare_fc_r4c3_buf_0``
     - 16.7
   * - ``bypass_far_n0``
     - ``~cfg_bypass[0]``, repeated halfway
     - BUF
     - ``spare_fc_r7c10_buf_1``
     - 15.8
   * - ``bypass_far_n1``
     - ``~cfg_bypass[1]``, repeated halfway
     - BUF
     - ``spare_fc_r7c10_buf_0``
     - 16.7
   * - ``bypass_far_n2``
     - ``~cfg_bypass[2]``, repeated halfway
     - BUF
     - ``spare_bl_r6c13_buf_0``
     - 15.6
   * - ``bypass_far_n3``
     - ``~cfg_bypass[3]``, repeated halfway
     - BUF
     - ``spare_bl_r6c13_buf_1``
     - 16.4
   * - ``weight_bypass_low``
     - ``lookup_stream[0] ? cfg_bypass[1] : cfg_bypass[0]``
     - OAI22
     - ``spare_bl_r6c19_oai22_0``
     - 6.9
   * - ``weight_bypass_high``
     - ``lookup_stream[0] ? cfg_bypass[3] : cfg_bypass[2]``
     - OAI22
     - ``spare_bl_r7c20_oai22_0``
     - 15.8
   * - ``weight_keep``
     - ``~cfg_bypass[lookup_stream]``
     - AOI22
     - ``spare_bl_r7c20_aoi22_0``
     - 16.5
   * - ``weight0``
     - ``weight_in0 & weight_keep``
     - AO22
     - ``spare_bl_r6c19_ao22_0``
     - 6.3
   * - ``weight1``
     - ``weight_in1 & weight_keep``
     - AND2
     - ``spare_bl_r6c19_and2_0``
     - 7.2
   * - ``weight2``
     - ``weight_in2 & weight_keep``
     - AO22
     - ``spare_fc_r6c17_ao22_1``
     - 16.1
   * - ``weight3``
     - ``weight_in3 & weight_keep``
     - AND2
     - ``spare_bl_r7c20_and2_0``
     - 16.4
   * - ``weight4``
     - ``weight_in4 & weight_keep``
     - AO22
     - ``spare_bl_r7c20_ao22_0``
     - 16.6
   * - ``weight5``
     - ``weight_in5 & weight_keep``
     - AND2
     - ``spare_fc_r6c17_and2_1``
     - 17.1
   * - ``weight6``
     - ``weight_in6 & weight_keep``
     - AND2
     - ``spare_fc_r6c17_and2_0``
     - 17.1

Cells used
----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Spare type
     - Used
     - In the base
   * - SDFHx1 (dff)
     - 6
     - 126
   * - AND2x2
     - 7
     - 71
   * - AO22x1 (3 of them as AND2)
     - 5
     - 71
   * - AOI22x1
     - 5
     - 71
   * - OAI22x1
     - 5
     - 71
   * - NOR2x1
     - 5
     - 71
   * - INVx2
     - 5
     - 142
   * - BUFx2
     - 8
     - 142
   * - XOR2x1
     - 2
     - 71
   * - NAND2x1
     - 1
     - 71
   * - OR2x2
     - 1
     - 71
   * - All
     - 46
     - 978

Connections
-----------

The tables list every connection that the script made and removed on the trial database, with the
spare flops under their spare names (they are renamed afterwards). Nets named ``netNNNN`` are copies
made by repair buffers, whose names belong to one build. Each used gate's inputs leave its cluster's
tie net, and pins not listed stay there.

Connections made:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Instance
     - Pin: net
   * - ``spare_rc_r6c4_dff_1``
     - D: ``eco_bypass_d0``
   * - ``spare_rc_r6c4_dff_0``
     - D: ``eco_bypass_d1``
   * - ``spare_rc_r6c6_dff_0``
     - D: ``eco_bypass_d2``
   * - ``spare_rc_r6c6_dff_1``
     - D: ``eco_bypass_d3``
   * - ``spare_bl_r6c19_dff_1``
     - D: ``eco_lookup_half_d``
   * - ``spare_bl_r6c19_dff_0``
     - D: ``eco_lookup_entry_d``
   * - ``spare_rc_r6c4_aoi22_0``
     - A1: ``u_ring_control.cfg_shift[1]$_SDFFE_PN0P__D_AOI21x1_ASAP7_75t_L_Y_A2``, A2: ``u_ring_control.access_data[16]$_SDFFE_PN0P__QN``, B1: ``u_ring_control.reg_rdata[5]$_SDFFE_PN0P__D_OA211x2_ASAP7_75t_L_Y_B_INVx1_ASAP7_75t_L_Y_A_AND4x1_ASAP7_75t_L_Y_C_OA22x2_ASAP7_75t_L_Y_A2_AO21x1_ASAP7_75t_L_Y_A2_NAND2x1_ASAP7_75t_L_B_Y_OR3x1_ASAP7_75t_L_B_Y_OR2x2_ASAP7_75t_L_B_Y``, B2: ``spare_rc_r6c4_dff_1_qn``, Y: ``eco_bypass_next0``
   * - ``spare_rc_r6c4_and2_0``
     - A: ``eco_bypass_next0``, B: ``net10208``, Y: ``eco_bypass_d0``
   * - ``spare_rc_r6c4_inv_0``
     - A: ``u_ring_control.cfg_shift[5]$_SDFFE_PN0P__D_OA211x2_ASAP7_75t_L_Y_A2``, Y: ``eco_bypass_write_n1``
   * - ``spare_rc_r6c4_ao22_0``
     - A1: ``u_ring_control.cfg_shift[5]$_SDFFE_PN0P__D_OA211x2_ASAP7_75t_L_Y_A2``, A2: ``u_ring_control.access_data[16]$_SDFFE_PN0P__QN``, B1: ``eco_bypass_write_n1``, B2: ``spare_rc_r6c4_dff_0_qn``, Y: ``eco_bypass_next_n1``
   * - ``spare_rc_r6c4_nor2_0``
     - A: ``eco_bypass_next_n1``, B: ``net9940``, Y: ``eco_bypass_d1``
   * - ``spare_fc_r4c3_aoi22_0``
     - A1: ``u_ring_control.cfg_shift[11]$_SDFFE_PN0P__D_AOI21x1_ASAP7_75t_L_Y_A2``, A2: ``u_ring_control.access_data[16]$_SDFFE_PN0P__QN``, B1: ``u_ring_control.cfg_rate[16]$_SDFFE_PN1P__D_AO21x1_ASAP7_75t_L_Y_A2``, B2: ``spare_rc_r6c6_dff_0_qn``, Y: ``eco_bypass_next2``
   * - ``spare_fc_r4c3_and2_0``
     - A: ``eco_bypass_next2``, B: ``net10203``, Y: ``eco_bypass_d2``
   * - ``spare_fc_r4c3_ao22_0``
     - A1: ``u_ring_control.cfg_shift[16]$_SDFFE_PN0P__D_AOI21x1_ASAP7_75t_L_Y_A2``, A2: ``u_ring_control.access_data[16]$_SDFFE_PN0P__QN``, B1: ``u_ring_control.cfg_rate[31]$_SDFFE_PN1P__D_AO21x1_ASAP7_75t_L_Y_A2``, B2: ``spare_rc_r6c6_dff_1_qn``, Y: ``eco_bypass_next_n3``
   * - ``spare_fc_r4c3_nor2_0``
     - A: ``eco_bypass_next_n3``, B: ``net9941``, Y: ``eco_bypass_d3``
   * - ``spare_rc_r6c2_oai22_0``
     - A1: ``spare_rc_r6c4_dff_1_qn``, A2: ``net10351``, B1: ``spare_rc_r6c4_dff_0_qn``, B2: ``u_ring_control.frame[18]$_SDFF_PN1__D_AO21x1_ASAP7_75t_L_Y_B_AO21x1_ASAP7_75t_L_Y_A1_AND3x1_ASAP7_75t_L_Y_C_NAND2x1_ASAP7_75t_L_B_Y``, Y: ``eco_readback_low_n``
   * - ``spare_fc_r4c3_oai22_0``
     - A1: ``spare_rc_r6c6_dff_0_qn``, A2: ``u_ring_control.reg_index[3]$_SDFFE_PN0P__QN_OR2x2_ASAP7_75t_L_B_Y``, B1: ``spare_rc_r6c6_dff_1_qn``, B2: ``u_ring_control.reg_index[3]$_SDFFE_PN0P__QN_NAND2x1_ASAP7_75t_L_B_Y``, Y: ``eco_readback_high_n``
   * - ``spare_bl_r6c3_oai22_0``
     - A1: ``u_ring_control.reg_rdata[9]$_SDFFE_PN0P__D_OA21x2_ASAP7_75t_L_Y_A2_OR3x1_ASAP7_75t_L_Y_C_OA21x2_ASAP7_75t_L_Y_B``, B1: ``eco_readback_low_n``, B2: ``eco_readback_high_n``, Y: ``eco_readback_bypass_n``
   * - ``spare_rc_r6c2_and2_0``
     - A: ``u_ring_control.reg_rdata[16]$_SDFFE_PN0P__D_AOI21x1_ASAP7_75t_L_Y_A2``, B: ``eco_readback_bypass_n``, Y: ``eco_readback16_n``
   * - ``spare_bl_r6c19_inv_0``
     - A: ``spare_bl_r6c19_dff_1_qn``, Y: ``eco_lookup_half``
   * - ``spare_bl_r7c23_nand2_0``
     - A: ``g_blend_group[0].u_sad_group.hold_write_addr[3]$_SDFFE_PN0P__QN``, B: ``g_blend_group[0].u_sad_group.hold_write_addr[2]$_SDFFE_PN0P__QN``, Y: ``eco_lookup_hold_high``
   * - ``spare_bl_r6c19_or2_0``
     - A: ``g_blend_group[0].u_sad_group.weight_tail[1]$_SDFFE_PN0P__QN_OR3x1_ASAP7_75t_L_B_Y``, B: ``eco_lookup_hold_high``, Y: ``eco_lookup_advance_n``
   * - ``spare_bl_r6c19_xor2_0``
     - A: ``eco_lookup_half``, B: ``eco_lookup_advance_n``, Y: ``eco_lookup_half_next_n``
   * - ``spare_bl_r6c19_nor2_0``
     - A: ``eco_lookup_half_next_n``, B: ``g_blend_group[0].u_sad_group.hold_push$_SDFF_PN0__D_NOR2x1_ASAP7_75t_L_Y_B``, Y: ``eco_lookup_half_d``
   * - ``spare_bl_r7c20_nor2_0``
     - A: ``spare_bl_r6c19_dff_1_qn``, B: ``eco_lookup_advance_n``, Y: ``eco_lookup_block_end``
   * - ``spare_bl_r7c20_xor2_0``
     - A: ``spare_bl_r6c19_dff_0_qn``, B: ``eco_lookup_block_end``, Y: ``eco_lookup_entry_next_n``
   * - ``spare_bl_r6c21_nor2_0``
     - A: ``eco_lookup_entry_next_n``, B: ``g_blend_group[0].u_sad_group.hold_push$_SDFF_PN0__D_NOR2x1_ASAP7_75t_L_Y_B``, Y: ``eco_lookup_entry_d``
   * - ``spare_bl_r6c19_inv_1``
     - A: ``spare_bl_r6c19_dff_0_qn``, Y: ``eco_lookup_entry``
   * - ``spare_bl_r6c19_aoi22_0``
     - A1: ``eco_lookup_entry``, A2: ``u_pixel_in.queue_stream[1][0]$_SDFFCE_PN0P__QN``, B1: ``spare_bl_r6c19_dff_0_qn``, B2: ``u_pixel_in.queue_stream[0][0]$_SDFFCE_PN0P__QN``, Y: ``eco_lookup_stream0``
   * - ``spare_fc_r6c17_aoi22_1``
     - A1: ``eco_lookup_entry``, A2: ``u_pixel_in.queue_stream[1][1]$_SDFFCE_PN0P__QN``, B1: ``spare_bl_r6c19_dff_0_qn``, B2: ``u_pixel_in.queue_stream[0][1]$_SDFFCE_PN0P__QN``, Y: ``eco_lookup_stream1``
   * - ``spare_fc_r6c17_inv_1``
     - A: ``eco_lookup_stream0``, Y: ``eco_lookup_stream_n0``
   * - ``spare_bl_r7c20_inv_0``
     - A: ``eco_lookup_stream1``, Y: ``eco_lookup_stream_n1``
   * - ``spare_rc_r6c4_buf_0``
     - A: ``spare_rc_r6c4_dff_1_qn``, Y: ``eco_bypass_near_n0``
   * - ``spare_rc_r6c4_buf_1``
     - A: ``spare_rc_r6c4_dff_0_qn``, Y: ``eco_bypass_near_n1``
   * - ``spare_rc_r6c6_buf_1``
     - A: ``spare_rc_r6c6_dff_0_qn``, Y: ``eco_bypass_near_n2``
   * - ``spare_fc_r4c3_buf_0``
     - A: ``spare_rc_r6c6_dff_1_qn``, Y: ``eco_bypass_near_n3``
   * - ``spare_fc_r7c10_buf_1``
     - A: ``eco_bypass_near_n0``, Y: ``eco_bypass_far_n0``
   * - ``spare_fc_r7c10_buf_0``
     - A: ``eco_bypass_near_n1``, Y: ``eco_bypass_far_n1``
   * - ``spare_bl_r6c13_buf_0``
     - A: ``eco_bypass_near_n2``, Y: ``eco_bypass_far_n2``
   * - ``spare_bl_r6c13_buf_1``
     - A: ``eco_bypass_near_n3``, Y: ``eco_bypass_far_n3``
   * - ``spare_bl_r6c19_oai22_0``
     - A1: ``eco_lookup_stream_n0``, A2: ``eco_bypass_far_n1``, B1: ``eco_lookup_stream0``, B2: ``eco_bypass_far_n0``, Y: ``eco_weight_bypass_low``
   * - ``spare_bl_r7c20_oai22_0``
     - A1: ``eco_lookup_stream_n0``, A2: ``eco_bypass_far_n3``, B1: ``eco_lookup_stream0``, B2: ``eco_bypass_far_n2``, Y: ``eco_weight_bypass_high``
   * - ``spare_bl_r7c20_aoi22_0``
     - A1: ``eco_lookup_stream1``, A2: ``eco_weight_bypass_high``, B1: ``eco_lookup_stream_n1``, B2: ``eco_weight_bypass_low``, Y: ``eco_weight_keep``
   * - ``spare_bl_r6c19_ao22_0``
     - A1: ``net8973``, A2: ``eco_weight_keep``, Y: ``eco_weight0``
   * - ``spare_bl_r6c19_and2_0``
     - A: ``net8972``, B: ``eco_weight_keep``, Y: ``eco_weight1``
   * - ``spare_fc_r6c17_ao22_1``
     - A1: ``net8971``, A2: ``eco_weight_keep``, Y: ``eco_weight2``
   * - ``spare_bl_r7c20_and2_0``
     - A: ``net8970``, B: ``eco_weight_keep``, Y: ``eco_weight3``
   * - ``spare_bl_r7c20_ao22_0``
     - A1: ``net8969``, A2: ``eco_weight_keep``, Y: ``eco_weight4``
   * - ``spare_fc_r6c17_and2_1``
     - A: ``net8968``, B: ``eco_weight_keep``, Y: ``eco_weight5``
   * - ``spare_fc_r6c17_and2_0``
     - A: ``net8974``, B: ``eco_weight_keep``, Y: ``eco_weight6``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][0]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B: ``eco_weight0``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][0]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight0``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][0]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight0``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][1]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B: ``eco_weight1``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][1]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight1``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][1]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight1``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][2]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B: ``eco_weight2``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][2]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight2``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][2]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight2``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][3]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B: ``eco_weight3``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][3]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight3``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][3]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight3``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][4]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B: ``eco_weight4``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][4]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight4``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][4]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight4``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][5]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B: ``eco_weight5``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][5]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight5``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][5]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1: ``eco_weight5``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][6]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B: ``eco_weight6``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][6]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - B1: ``eco_weight6``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][6]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A2: ``eco_weight6``
   * - ``u_ring_control.reg_rdata[16]$_SDFFE_PN0P__D_AOI21x1_ASAP7_75t_L_Y``
     - A2: ``eco_readback16_n``

Connections removed:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Instance
     - Pins
     - Net left
   * - ``spare_rc_r6c4_dff_1``
     - D
     - ``spare_rc_r6c4_tie_1``
   * - ``spare_rc_r6c4_dff_0``
     - D
     - ``spare_rc_r6c4_tie_1``
   * - ``spare_rc_r6c6_dff_0``
     - D
     - ``spare_rc_r6c6_tie_1``
   * - ``spare_rc_r6c6_dff_1``
     - D
     - ``spare_rc_r6c6_tie_1``
   * - ``spare_bl_r6c19_dff_1``
     - D
     - ``spare_bl_r6c19_tie_1``
   * - ``spare_bl_r6c19_dff_0``
     - D
     - ``spare_bl_r6c19_tie_1``
   * - ``spare_rc_r6c4_aoi22_0``
     - A1 A2 B1 B2
     - ``spare_rc_r6c4_tie_0``
   * - ``spare_rc_r6c4_and2_0``
     - A B
     - ``spare_rc_r6c4_tie_1``
   * - ``spare_rc_r6c4_inv_0``
     - A
     - ``spare_rc_r6c4_tie_0``
   * - ``spare_rc_r6c4_ao22_0``
     - A1 A2 B1 B2
     - ``spare_rc_r6c4_tie_1``
   * - ``spare_rc_r6c4_nor2_0``
     - A B
     - ``spare_rc_r6c4_tie_0``
   * - ``spare_fc_r4c3_aoi22_0``
     - A1 A2 B1 B2
     - ``spare_fc_r4c3_tie_0``
   * - ``spare_fc_r4c3_and2_0``
     - A B
     - ``spare_fc_r4c3_tie_1``
   * - ``spare_fc_r4c3_ao22_0``
     - A1 A2 B1 B2
     - ``spare_fc_r4c3_tie_1``
   * - ``spare_fc_r4c3_nor2_0``
     - A B
     - ``spare_fc_r4c3_tie_0``
   * - ``spare_rc_r6c2_oai22_0``
     - A1 A2
     - ``spare_rc_r6c2_tie_0``
   * - ``spare_rc_r6c2_oai22_0``
     - B1 B2
     - ``spare_rc_r6c2_tie_1``
   * - ``spare_fc_r4c3_oai22_0``
     - A1 A2
     - ``spare_fc_r4c3_tie_0``
   * - ``spare_fc_r4c3_oai22_0``
     - B1 B2
     - ``spare_fc_r4c3_tie_1``
   * - ``spare_bl_r6c3_oai22_0``
     - A1
     - ``spare_bl_r6c3_tie_0``
   * - ``spare_bl_r6c3_oai22_0``
     - B1 B2
     - ``spare_bl_r6c3_tie_1``
   * - ``spare_rc_r6c2_and2_0``
     - A B
     - ``spare_rc_r6c2_tie_1``
   * - ``spare_bl_r6c19_inv_0``
     - A
     - ``spare_bl_r6c19_tie_0``
   * - ``spare_bl_r7c23_nand2_0``
     - A B
     - ``spare_bl_r7c23_tie_0``
   * - ``spare_bl_r6c19_or2_0``
     - A B
     - ``spare_bl_r6c19_tie_1``
   * - ``spare_bl_r6c19_xor2_0``
     - A B
     - ``spare_bl_r6c19_tie_1``
   * - ``spare_bl_r6c19_nor2_0``
     - A B
     - ``spare_bl_r6c19_tie_0``
   * - ``spare_bl_r7c20_nor2_0``
     - A B
     - ``spare_bl_r7c20_tie_0``
   * - ``spare_bl_r7c20_xor2_0``
     - A B
     - ``spare_bl_r7c20_tie_1``
   * - ``spare_bl_r6c21_nor2_0``
     - A B
     - ``spare_bl_r6c21_tie_0``
   * - ``spare_bl_r6c19_inv_1``
     - A
     - ``spare_bl_r6c19_tie_0``
   * - ``spare_bl_r6c19_aoi22_0``
     - A1 A2 B1 B2
     - ``spare_bl_r6c19_tie_0``
   * - ``spare_fc_r6c17_aoi22_1``
     - A1 A2 B1 B2
     - ``spare_fc_r6c17_tie_2``
   * - ``spare_fc_r6c17_inv_1``
     - A
     - ``spare_fc_r6c17_tie_0``
   * - ``spare_bl_r7c20_inv_0``
     - A
     - ``spare_bl_r7c20_tie_0``
   * - ``spare_rc_r6c4_buf_0``
     - A
     - ``spare_rc_r6c4_tie_0``
   * - ``spare_rc_r6c4_buf_1``
     - A
     - ``spare_rc_r6c4_tie_0``
   * - ``spare_rc_r6c6_buf_1``
     - A
     - ``spare_rc_r6c6_tie_0``
   * - ``spare_fc_r4c3_buf_0``
     - A
     - ``spare_fc_r4c3_tie_0``
   * - ``spare_fc_r7c10_buf_1``
     - A
     - ``spare_fc_r7c10_tie_0``
   * - ``spare_fc_r7c10_buf_0``
     - A
     - ``spare_fc_r7c10_tie_0``
   * - ``spare_bl_r6c13_buf_0``
     - A
     - ``spare_bl_r6c13_tie_0``
   * - ``spare_bl_r6c13_buf_1``
     - A
     - ``spare_bl_r6c13_tie_0``
   * - ``spare_bl_r6c19_oai22_0``
     - A1 A2
     - ``spare_bl_r6c19_tie_0``
   * - ``spare_bl_r6c19_oai22_0``
     - B1 B2
     - ``spare_bl_r6c19_tie_1``
   * - ``spare_bl_r7c20_oai22_0``
     - A1 A2
     - ``spare_bl_r7c20_tie_0``
   * - ``spare_bl_r7c20_oai22_0``
     - B1 B2
     - ``spare_bl_r7c20_tie_1``
   * - ``spare_bl_r7c20_aoi22_0``
     - A1 A2 B1 B2
     - ``spare_bl_r7c20_tie_0``
   * - ``spare_bl_r6c19_ao22_0``
     - A1 A2
     - ``spare_bl_r6c19_tie_1``
   * - ``spare_bl_r6c19_and2_0``
     - A B
     - ``spare_bl_r6c19_tie_1``
   * - ``spare_fc_r6c17_ao22_1``
     - A1 A2
     - ``spare_fc_r6c17_tie_3``
   * - ``spare_bl_r7c20_and2_0``
     - A B
     - ``spare_bl_r7c20_tie_1``
   * - ``spare_bl_r7c20_ao22_0``
     - A1 A2
     - ``spare_bl_r7c20_tie_1``
   * - ``spare_fc_r6c17_and2_1``
     - A B
     - ``spare_fc_r6c17_tie_3``
   * - ``spare_fc_r6c17_and2_0``
     - A B
     - ``spare_fc_r6c17_tie_1``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][0]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B
     - ``net8973``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][0]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1
     - ``net8973``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][0]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1
     - ``net8973``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][1]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B
     - ``net8972``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][1]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1
     - ``net8972``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][1]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1
     - ``net8972``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][2]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B
     - ``net8971``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][2]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1
     - ``net8971``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][2]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1
     - ``net8971``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][3]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B
     - ``net8970``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][3]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1
     - ``net8970``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][3]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1
     - ``net8970``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][4]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B
     - ``net8969``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][4]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1
     - ``net8969``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][4]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1
     - ``net8969``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][5]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B
     - ``net8968``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][5]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - A1
     - ``net8968``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][5]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A1
     - ``net8968``
   * - ``g_blend_group[0].u_sad_group.weight_queue[3][6]$_DFFE_PP__D_OAI22x1_ASAP7_75t_L_Y_B1_NAND2x1_ASAP7_75t_L_Y``
     - B
     - ``net8974``
   * - ``g_blend_group[0].u_sad_group.weight_queue[1][6]$_SDFFCE_PN0P__D_AO22x1_ASAP7_75t_L_Y``
     - B1
     - ``net8974``
   * - ``g_blend_group[0].u_sad_group.weight_queue[0][6]$_SDFFCE_PN0P__D_AO21x1_ASAP7_75t_L_Y``
     - A2
     - ``net8974``
   * - ``u_ring_control.reg_rdata[16]$_SDFFE_PN0P__D_AOI21x1_ASAP7_75t_L_Y``
     - A2
     - ``u_ring_control.reg_rdata[16]$_SDFFE_PN0P__D_AOI21x1_ASAP7_75t_L_Y_A2``

Nets changed
------------

105 nets gain or lose a pin: the 44 new ``eco_*`` nets, 33 base nets (the reused signals, the seven
weight nets cut at the queue and the read-back net of bit 16), 22 tie nets and the outputs of the
six spare flops. The script removes the wires of the 61 existing ones and writes all 105 names to
``ECO_NETS_FILE`` for the ECO route. The largest base nets that lose their wires are reset and stream
decode copies of 20 to 40 loads.

Applying the patch
------------------

The script reads ``ECO_BASE_ODB`` and writes ``ECO_OUT_ODB`` and ``ECO_NETS_FILE``::

   env ECO_BASE_ODB=build/tnr/6_final.odb ECO_OUT_ODB=build/tnr_eco/7_patch.odb \
     ECO_NETS_FILE=build/tnr_eco/7_patch_nets.txt openroad -exit eco/bypass_eco.tcl

``make eco-bypass-patch`` runs the same from ``eco/eco.mk`` on the database as it stands, and writes
to ``build/tnr_eco_patch``. ``ECO_BASE_ODB`` defaults to the base's ``6_final.odb``.

The ECO variant of the flow (``make VARIANT=eco``) applies the patch within its stage
``eco/bypass_stage.tcl``, which sources the same script inside an incremental global route, so that
the changed nets get guides. That stage depends on the base's final database and brings the base up
to date first; the route, fill, outputs and GDS then follow as described in the README.

The script stops with an error when a register, pin path or spare is missing, when a query finds a
net of the wrong kind or more than one weight net, and when any cell's master, place, orientation or
placement status differs after the edits. It does no routing and no timing repair. The changed nets
are routed by the ECO route (``flow/eco_route.tcl``).

On the trial routed database (``build/tnr/7_route.odb``) and on its final database with fill
(``build/tnr/6_final.odb``) the script, before the buffers beside the bypass flops were added, made the same choices and changed the same 100 nets. It took
8 s (0.6 GB) and 44 s (2.6 GB). Run again on its own output, it stops with an error at the
read-back query.

Checks on the trial database
----------------------------

The patched trial routed database was written as ``build/tnr_eco/6_final.odb`` (changed nets
unrouted), and the sign-off's equivalence checks were run on it with the ECO variant::

   signoff run signoff/tnr.toml --only equiv,rtl -D variant=eco -j 4 --out build/eco_patch/signoff_equiv2

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Check
     - Verdict
     - Lines of the report
   * - equiv
     - PASS
     - ``6 of 6 items passed, 83 s``, ``compared only with scan_en = 0, test_mode = 0``, scan outputs
       not compared
   * - rtl
     - PASS
     - ``6 of 6 items passed, 3606 s``, the same two notes

Both checks list no unproved point (``points.txt`` is empty), so nothing rests on random runs. The
run ends ``SIGNOFF PARTIAL tnr-eco (not signed off): 2 passed``, as every ``--only`` run does, in
61 minutes with a peak of 8.3 GB. An earlier patch without the four relay buffers (the same logic)
also passed equiv, 6 of 6 items in 72 s. These checks ran on the patch with the halfway relays
alone (40 gates). The patch as it stands, with the buffers beside the bypass flops (44 gates), was
applied by eco/bypass_stage.tcl to trial_base after its ECO rounds and passed equiv again, 6 of 6
items in 94 s (``--only equiv``); rtl was not run on it.

We also timed both databases in OpenROAD with placement-estimated parasitics for every net (the
changed nets have no wires), the functional SDC, and the slow and fast corners loaded together. These
are estimates for comparison, not sign-off figures. The whole design reads the same worst slack
(setup -34.7 ps, hold -42.7 ps, estimate artefacts of routed nets) before and after the patch.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoints (D pins)
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - ``weight_queue``, worst of 28
     - 137.7
     - 71.5
     - 24.5
     - 24.5
   * - ``u_ring_control.reg_rdata[16]``
     - 339.5
     - 258.6
     - 33.3
     - 33.3
   * - ``cfg_bypass[0..3]``, worst
     - (none)
     - 189.9
     - (none)
     - 62.0
   * - ``lookup_half``, ``lookup_entry``, worst
     - (none)
     - 357.2
     - (none)
     - 49.0
   * - Pins over the slew or capacitance limit
     - 0
     - 0
     -
     -

The weight queue loses up to 75 ps of setup. The worst path runs from ``sad[11]`` through the table
mux to ``weight_queue[3][4]``, where the spare AO22 at the end of the long weight net adds a stage
(119 ps from the repair buffer to the queue's NAND2 output before, 195 ps after).

Not run
-------

* The ECO route of the 100 changed nets, extraction, and sign-off timing of the routed result in
  both modes and corners, so the figures above are placement estimates only.
* Electrical, DRC, LVS, antenna, IR and the [frozen] comparison with the base.
* The bench on the patched netlist (gatesim) and the scan shift simulation through the chains that
  hold the six used spare flops.

Open points
-----------

* The six used spare flops carry the resynthesised register names. A [frozen] comparison that keys
  cells by name would see six cells removed and six added, although masters and places are
  unchanged (the script checks them by object). This needs a [frozen] run on the routed ECO database.
* The queries follow the base netlist's synthesis names, the same ``1_synth.v`` as run trial_base.
  A base from another synthesis makes the script stop, and the queries are then to be rewritten.
* Rerouting the reset and decode copies changes the wiring of 20 to 40 load nets in ring control and
  at the SAD group, which the ECO route's hold and setup figures must cover.
