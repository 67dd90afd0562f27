==========================
Awash-TNR SoC integration
==========================

Awash-TNR is delivered as one hard block, ``tnr_top``, built at ``LANES = 4``. It has four clocks,
three resets, two pixel ports and a vector port on core_clk, an AXI4 master on fab_clk and a
four-phase register port on reg_clk. The core is 289.7 x 193.3 um, with 2.16 um of die
margin on each side for the pins (die 293.976 x 197.640 um, runs release_1_0 and release_1_1). The twelve 256x128 macros stand in a row along the north edge, and
the power mesh is on M8 and M9. These notes cover what the SoC needs to place, clock, constrain and
drive the block. The behaviour at the ports is given in the interface specification.

Pins
====

All signal pins are on the south and west edges. The north and east edges carry none. Buses run in
ascending bit order, and one free track separates neighbouring groups.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Layer
     - Groups in order
   * - South
     - M5
     - West to east: pix_in_*, mv_*, axi_ar*, axi_r*, then the clocks core_clk, fab_clk, reg_clk,
       scan_clk, then axi_aw*, axi_w*, axi_b*, pix_out_*
   * - West
     - M4
     - North to south: reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, then core_rst_n,
       fab_rst_n, reg_rst_n, test_mode, scan_en, scan_in, scan_out

The four clock pins sit at the middle of the south edge on a 0.96 um pitch, with 4.32 um kept free
on each side, which is left for the core_clk trunk to run north to the clock hub. The west groups
start just below the macro row.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Clock
     - Period
     - Setup uncertainty
     - Use
   * - core_clk
     - 1.0 ns
     - 30 ps
     - Datapath, cache, ring control, pixel and vector ports
   * - fab_clk
     - 1.25 ns
     - 35 ps
     - AXI4 port
   * - reg_clk
     - 10 ns
     - 300 ps
     - Register port
   * - scan_clk
     - 10 ns
     - 300 ps
     - Shift only

core_clk, fab_clk and reg_clk are asynchronous to each other, and the block synchronizes every
crossing itself. All three must run whenever a reset is asserted or traffic is offered, because
every flop outside the reset synchronizers takes a synchronous reset. Hold uncertainty is 10 ps on
every clock.

Resets
======

Each reset is active low, asserted asynchronously and released through the block's own
synchronizer. They may be asserted and released in any order and may overlap.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum
     - Domain
   * - core_rst_n
     - 8 ns
     - Core, register file included. The AXI port drains and stays legal.
   * - fab_rst_n
     - 8 ns
     - Fab side of the AXI bridge, both halves of its FIFOs, and the cache and fetch state in the
       core
   * - reg_rst_n
     - 40 ns
     - Register-port handshake

Note that the core sees fab_rst_n through a two-flop synchronizer, so mv and pix_in can still take
transfers on up to three core_clk edges after fab_rst_n asserts. The AXI valids and readies drop at
once. reg_req must be low while reg_rst_n is asserted.

Modes and constraints
=====================

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - SDC
     - Settings
   * - func
     - ``constraints/func.sdc``
     - test_mode = 0 and scan_en = 0. core_clk, fab_clk and reg_clk.
   * - shift
     - ``constraints/shift.sdc``
     - test_mode = 1 and scan_en = 1. scan_clk reaches every flop through the clock muxes, and every
       clock gate is open.

Both files derate by 5% either way and the SRAM macros by 10%, since the macros have a typical
view only. Inputs are driven by BUFx4_ASAP7_75t_R and outputs load 10 fF. The clocks become
propagated once the clock tree is built.

The func mode has three groups of exceptions, and no others:

* every path between two of the three clocks has ``set_max_delay 1000 -ignore_clock_latency`` and
  no hold check, since each crossing is a synchronizer, a Gray pointer or held data qualified by a
  synchronized request,
* the paths from core_rst_n, fab_rst_n and reg_rst_n carry the same bound and no hold check,
* scan_in is held at 0 by case analysis and scan_out carries the same 1 ns bound, since the chains
  shift only in shift mode, which times both on scan_clk.

Both files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which sets the port delays
against the mean clock arrival. An SoC flow must provide its own definition.

Port budgets
============

External delays are measured at the block pin against the clock of the port. Every port flop sits at
its pin, and every input has a minimum external delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 46 16 19 19

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - pix_in_data, pix_in_valid, mv_data, mv_valid, pix_in_ready, mv_ready
     - core_clk
     - 450 ps
     - 450 ps
   * - pix_out_ready, pix_out_data, pix_out_valid
     - core_clk
     - 500 ps
     - 500 ps
   * - axi_* inputs and outputs
     - fab_clk
     - 550 ps
     - 600 ps
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 4.5 ns
     - 4.5 ns
   * - every data port in shift mode
     - scan_clk
     - 3.0 ns
     - 3.0 ns

The register port budgets end at reg_clk flops inside ``reg_port``. Only held and qualified data
crosses from there to the core, within 1 ns.

What the SoC must guarantee
===========================

* Reset pulses of at least the minimum lengths above, with all three functional clocks running.
* A frame geometry of W from 1 to 240 and H from 1 to 135 blocks with W x H >= 12. Smaller frames
  let a frame start reuse a ring slot that older blocks still read or write.
* 256 x W x H <= 2^(SHIFT - 1) for every stream, and all four slots of every stream below 2^40.
* GEOMETRY changed only while all streams are idle, and BASE and SHIFT only while their stream is
  idle. After a change of BASE or SHIFT, the stream's FRAME register is written before its next
  frame start.
* After a core reset, and after a write of a stream's FRAME register, the first descriptor of the
  stream has frame_start set.
* A descriptor never waits for a pixel beat of its own block or a later block to be accepted.
* The AXI fabric resets every outstanding transaction of the port with fab_rst_n. No R beat or B
  response of an earlier burst may reach the block after fab_rst_n is released.
* While only core_rst_n is asserted, the fabric keeps serving the port. It accepts the held AR and
  AW, accepts the W beats with WSTRB = 0 that complete bursts already started, and returns every
  outstanding R and B, since the core stays in reset until they have arrived.
* The fabric may return R bursts in any order with beats of different IDs interleaved, and B
  responses in any order.

Clock trunk plan
================

core_clk enters mid-south, passes its mux and runs north on M7 to the hub at 0.35 of the core
height, where the four regional gates stand in one row. The trunk has double spacing at the
default width. Each gate drives arms to groups of about 1,200 sinks, routed on M6 and M7, and the
arms are balanced so that every group mean lies within 10 ps of the latest. The latencies below are
late arrivals with the specification's derates, measured by ``make clock-figures`` on the routed
database of run release_1_1 with its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Point
     - SS arrival (ps)
     - FF arrival (ps)
     - SS sinks min / mean / max (ps)
     - FF sinks min / mean / max (ps)
   * - core_clk mux output
     - 39.6
     - 21.3
     -
     -
   * - Hub buffer output
     - 72.3
     - 42.2
     -
     -
   * - FC gate (fetch and cache), in / out
     - 73.0 / 123.0
     - 43.0 / 67.7
     - 280.7 / 297.8 / 312.1
     - 172.1 / 182.8 / 198.3
   * - BL gate (blend lanes), in / out
     - 73.2 / 111.9
     - 43.2 / 62.9
     - 283.7 / 293.6 / 305.3
     - 173.7 / 181.4 / 187.5
   * - WB gate (write-back), in / out
     - 73.3 / 101.8
     - 43.3 / 58.9
     - 292.2 / 308.8 / 329.0
     - 182.3 / 194.4 / 209.1
   * - RC gate (ring control), in / out
     - 73.4 / 93.7
     - 43.4 / 55.6
     - 274.8 / 303.3 / 317.9
     - 175.8 / 193.9 / 203.6
   * - Ungated branch
     -
     -
     - 286.1 / 294.6 / 305.2
     - 184.2 / 191.7 / 201.9

The four gate inputs lie within 0.4 ps of each other at both corners. Insertion and skew of every
clock are given in the next table. The tree stage delays each leaf net that arrives more than 25 ps
before its clock's target (in release_1_0 and release_1_1, whose tree stages gave identical
databases, eight leaf nets of one ring-control group), which took the SS skew from route_fix's
80.4 ps to 53.5 ps in release_1_0. An SoC clock that feeds the block should allow for about 300 ps
of mean insertion at SS when it balances the block's port flops with its own.

The reg_clk tree starts with eight delay buffers after its mux, so that its registers are clocked
at about core_clk's insertion. fab_clk has a gated and an ungated branch, balanced to each other. In
shift mode scan_clk drives all three trees through the clock muxes, and this keeps the register
writes into ring control from needing hold delay.

The same ``make clock-figures`` run on release_1_1 gives every clock's insertion and skew over its
register and macro clock pins, as late arrivals with one OpenROAD session for each corner and mode.
The shift sessions free scan_en after reading the shift-mode SDC, because with scan_en held at 1
OpenSTA gives the flops behind the clock gates no clock arrival. Only core_clk has limits in the
specification (insertion 350 ps, skew 80 ps). The other clocks are reported without one.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 32 32

   * - Clock
     - Mode
     - Sinks
     - SS min / mean / max, skew (ps)
     - FF min / mean / max, skew (ps)
   * - core_clk
     - func
     - 13,549
     - 274.8 / 298.9 / 329.0, 54.2
     - 172.1 / 186.5 / 209.1, 37.0
   * - fab_clk
     - func
     - 1,435
     - 258.8 / 265.4 / 279.9, 21.1
     - 149.0 / 155.1 / 178.7, 29.7
   * - reg_clk
     - func
     - 81
     - 302.8 / 304.8 / 306.8, 3.9
     - 192.9 / 195.0 / 196.8, 3.9
   * - scan_clk
     - shift
     - 15,065
     - 317.3 / 354.7 / 388.0, 70.7
     - 175.1 / 210.1 / 235.7, 60.6

Power and IR drop
=================

Figures are from run release_1_1, on the routed netlist with its extracted parasitics at TT, and rest
on the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Power at full load (workload run)
     - 81.9 mW
     - sign-off power
   * - Idle power (all streams paused)
     - 5.23 mW, 6.70% of 78.10 mW
     - make idle-power
   * - Static IR drop, VDD
     - 2.01% (14.1 mV)
     - sign-off ir
   * - Static IR drop, VSS
     - 2.24% (15.7 mV)
     - sign-off ir

The drop is the block's own, with the supplies ideal at the bump sites of the specification (a
50 um pitch, alternating VDD and VSS, each as the strap points under a 16 um pad). The SoC adds its
package and grid drop to it.

Open misses
===========

None. Release 1.1 is signed off: sign-off's run on release_1_1 passed every check, with setup at
least +15.5 ps, hold at least +5.9 ps and removal at least +17.0 ps in both modes at all three
corners, and the worst slew 307.2 ps at FF against the 320 ps Liberty limit. Release 1.0 had
missed that limit at FF on one 64-load net inside the block (334.8 ps); release 1.1 repairs slew
with a larger margin at global route. The block's own project checks all pass.

Hand-off views
==============

``make views`` writes the views into ``build/tnr/views`` from the final database. The layout views
come from one OpenROAD session, and each timing view from a session of its own with only its corner
loaded, since with several corners loaded the fast view takes the slow corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Contents
   * - ``tnr_top.gds``
     - The final layout, cells merged from the kit's GDS. The SRAM macros are black boxes.
   * - ``tnr_top.lef``
     - Abstract with the signal pins on M5 (south) and M4 (west), one obstruction for each layer,
       and VDD and VSS as pins on the M8 and M9 straps.
   * - ``tnr_top.v``, ``tnr_top_physical.v``
     - The netlist, and the same with every physical cell and its supply connections.
   * - ``tnr_top.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so one SPEF serves every
       corner.
   * - ``tnr_top_ss.lib``, ``tnr_top_tt.lib``, ``tnr_top_ff.lib``
     - Functional-mode timing models with the extracted parasitics, written without the port driving
       cell, which would otherwise be counted into every arc. write_timing_model leaves out the OCV
       derates, so the SoC must derate the block's arcs itself. Arcs through an SRAM macro rest on
       its typical-only view and are estimates.
   * - ``tnr_top_func_{ss,tt,ff}.sdc``, ``tnr_top_shift_{ss,tt,ff}.sdc``
     - Each mode at each corner, with every port delay resolved to a number (the budget plus or minus
       the port register's clock arrival at that corner), so that nothing outside the view is
       needed.

``make view-check`` reads the views back and fails where they disagree: LEF pins against the
netlist ports and the pin order of the floorplan, Liberty pins at each corner against the ports,
and each SDC read on the netlist with no object that matches nothing and no unconstrained endpoint.
In shift mode OpenSTA passes no clock through a clock gate whose SE pin is held at 1, so the check
reads the shift SDCs a second time with the gates' SE pins held at 0 and requires that pass to be
clean. The scan chain definition is in ``build/tnr/reports/4_scan_chains.rpt`` (chain, clock,
length, first and last flop).

.. include:: pin_table.rst
