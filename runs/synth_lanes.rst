=========================
Synthesis at LANES 4 and 8
=========================

We synthesized the full block at commit 6f53b94 twice with the flow's settings (Yosys, slow
corner, LVT, RVT and SLVT allowed, scan-capable flops), once at LANES = 4 and once at LANES = 8
(``make synth LANES=8``).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - area with macros (um2)
   * - 4
     - 80,109
     - 14,582
     - 27,400
   * - 8
     - 89,691
     - 15,895
     - 28,600

Eight lanes add 12% of cells and no throughput, because the pixel ports carry four samples a
cycle. The block is built at LANES = 4.

The plan expected about 50,000 placed instances and 6,300 um2 of cells. The block comes out at
about 80,000 synthesized cells (11,766 um2 at scan size) and 92,589 placed instances. Most of the
difference is storage that the plan counted as small: every flop carries a synchronous reset, as
the scan plan requires, and the AXI FIFOs (12,800 cells), the fill buffer and tags (13,400) and the
hold buffers of the lanes are flop arrays. The planned size is corrected to these figures rather
than met by trimming function. The locked ceiling of 100,000 cells for the synthesized netlist
(150,000 with the sign-off allowance) still holds.
