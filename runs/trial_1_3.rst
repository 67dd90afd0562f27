==========
trial_1_3
==========

Release 1.2's RTL with the filter bypass (rtl/ at 0a3f936, before any release 1.3 mend) from
synthesis to global route, on this machine, at ``make BUILD_DIR=build/trial13 THREADS=6 grt``. It
was run to see whether the bypass, which release 1.2 carried in by spares and metal only, costs
timing when it is synthesized and placed with the rest, and how long the stages take here before
the release run was started.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak
     - result
   * - synthesis
     - 122 s
     - 0.4 GB
     - 81,481 cells, 27,600 um2
   * - placement
     - 437 s
     - 2.4 GB
     - 94,980 cells, utilization 53.5%; core_clk -117.4 ps at SS on placement estimates, before
       the clock tree
   * - clock tree
     - 981 s
     - 2.2 GB
     - core_clk setup +1.1 ps at SS, hold +14.9 ps at FF
   * - shift-mode hold
     - 139 s
     - 2.2 GB
     - scan_clk hold +9.9 ps at FF
   * - global route (three steps)
     - 772 s
     - 3.1 GB
     - core_clk setup -3.9 ps on 4 endpoints at SS, hold +13.7 ps at FF; 104,310 cells, utilization
       55.0%

The global-route figures are in the range of base_1_2's (-0.4 ps at SS, +15.0 ps hold at FF), from
which detailed route and the ECO rounds reached +19.6 ps and +14.0 ps in sign-off. The bypass
therefore needs no change to the flow. At 6 threads the stages ran 1.4 to 1.8 times faster than
base_1_2's at 8 threads on the machine of release 1.2 (synthesis 122 against 224 s, placement 437
against 714 s, clock tree 981 against 1,409 s).

Not run: detailed route and later stages, since the release run followed with the mended RTL.
