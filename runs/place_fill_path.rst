===================================
First placement: the fill write path
===================================

The first placement of the full block (RTL 5e72888, flow to global placement with repair_design,
no timing repair) met fab_clk and reg_clk and missed core_clk:

::

   core_clk   WNS    -99.6 ps   TNS   -21749.8 ps
   fab_clk    WNS     83.5 ps   TNS        0.0 ps
   u_tile_cache.g_data[7].u_data.u_macro/wd_in[20] (fakeram_256x128)  920.00 1019.63  -99.63 (VIOLATED)

All 619 failing endpoints were pins of the eight tile data macros (554 wd_in, 48 addr_in, 8 ce_in,
7 we_in), plus mv_ready (-22 ps) and pix_in_ready (-9 ps). The path started at the lanes' read-stage
flops, gated there with fill_urgent and the fab reset, ran through the fill arbitration (the oldest
fill-buffer entry whose macro was not being read), then an 8:1 mux of the 128-bit beat, and ended at
the macros on the north edge with 50 ps of setup and a 10% derate. About 630 ps of it came after the
read enable.

Fix (RTL 6f53b94): the fill beat is chosen a cycle ahead into a registered write stage that drives
the macros' data straight from flops and their address through one mux. The write wins a macro the
lanes read in that cycle, and the lanes retry that beat. To keep the cost in throughput low, an
entry whose macro is being read waits unless the buffer is full. The fab reset also reached core
logic straight from an asynchronously asserted reset synchronizer; it now passes a two-flop
synchronizer.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core_clk WNS / TNS (ps)
     - -99.6 / -21,750
     - -11.5 / -83.7
   * - fab_clk WNS (ps)
     - +83.5
     - +140.0
   * - placed cells
     - 106,392
     - 92,589
   * - global route overflow
     - not run
     - 0 (8.5% of resources used)
   * - workload samples a cycle (bench)
     - 3.897
     - 3.522
   * - worst resident latency (cycles)
     - 22
     - 25

Forcing every fill into the write stage, even into a macro being read, gave 3.145 samples a cycle
and a latency of 38, too close to both limits. The remaining -11.5 ps is a beat from the R FIFO
through the fetch engine into a fill-buffer flop; it is inside the 5% bar (-50 ps) and is left to
timing repair. Hold was judged with ideal clocks only; the clock tree, routing and the fast corner
have not been run.
