============================================
Slew estimate at global route, slew_estimate
============================================

The 30% slew margin at global route (GRT_SLEW_MARGIN) was set from release_1_0, where the FF
extraction read up to 1.35 times the global-route estimate. release_1_1 then showed the estimate of
net11872 rising from 263.3 to 294.5 ps with about the same wire capacitance. Run slew_estimate
traces that rise and measures the ratio of extraction to estimate again on release_1_1. It wrote
nothing into the release databases: every figure comes from scratch OpenROAD sessions that load
5_shift.odb, 6_grt.odb or 6_final.odb of release_1_0 and release_1_1. The global-route sessions
repeat the global route of flow/grt_check.tcl with both corners loaded, as the flow does. The
extraction sessions read 6_final.spef with the FF corner alone, which gives sign-off's worst FF slew
on release_1_1 exactly (307.24 ps at u_ring_control.g_pair[1].u_pair.access_wdata[5]/SE).

Cause
=====

Both figures are the estimate at SS, rising edge, at the far load place11871/A, 82 um from the
driver. Neither is the driver's own slew (97 to 101 ps at SS, 18 to 22 ps at FF). The corner, the
driver and the loads are the same in both releases:

* place11872 is a BUFx5_ASAP7_75t_L in both. Its input slew is lower in release_1_1 (130.9 against
  184.7 ps at SS), so the driver does not explain the rise.
* The net has the same 21 loads and pin capacitance (11.63 to 14.40 fF at FF).
* Both releases estimate with the kit's per-layer RC and ``estimate_parasitics -global_routing``.

What changed is the route that the estimate is built on. The global router put more of the net on M2
and M3, whose resistance per um is 1.8 to 3.9 times that of M4 to M7, while their capacitance per um
is about the same. The path resistance from the driver to place11871/A went from 4.34 to 4.85 kOhm,
and the slew there rose by 31 ps, with the wire capacitance nearly unchanged. The resistive wire also
shields part of the load from the driver, so the driver's own slew falls as the far end slows down
(40.1 ps at FF on the upper-layer route, about 20 ps on the later ones). Global route is rerun from
scratch in each of the three global-route steps. The route that repair_design judged (on 5_shift.odb,
the same for both releases) ran mostly on M5 to M7 and read 184.5 ps, under the 224 ps that a 30%
margin repairs to, so the net was never buffered. The 294.5 ps belongs to a later route of the same
net.

The extraction of this net follows neither estimate closely. At FF it read 252.8 ps in release_1_0
and 266.8 ps in release_1_1, under the FF estimate of each release (254.5 and 288.8 ps). The 4% by
which release_1_1's record puts the extraction under the estimate compares the SS estimate with the
FF extraction. At FF the two differ by under 1% in release_1_0.

.. list-table::
   :header-rows: 1

   * - net11872, at place11871/A
     - route judged by repair_design (5_shift.odb)
     - release_1_0 (6_grt.odb)
     - release_1_1 (6_grt.odb)
   * - driver, input slew SS / FF (ps)
     - BUFx5_ASAP7_75t_L, 184.3 / 130.6
     - BUFx5_ASAP7_75t_L, 184.7 / 131.5
     - BUFx5_ASAP7_75t_L, 130.9 / 74.9
   * - driver output slew SS / FF (ps)
     - 102.0 / 40.1
     - 100.8 / 21.9
     - 96.6 / 18.1
   * - route length, of it on M2-M3 / M4 / M5-M7 (um)
     - 150.5: 32.5 / 37.6 / 80.4
     - 161.3: 86.6 / 41.6 / 33.1
     - 171.0: 104.9 / 33.6 / 32.5
   * - wire capacitance (fF)
     - 23.11
     - 24.60
     - 25.10
   * - path resistance, driver to place11871/A (kOhm)
     - not measured
     - 4.34
     - 4.85
   * - estimated slew SS / FF (ps)
     - 184.5 / 167.2
     - 263.3 / 254.5
     - 294.5 / 288.8
   * - extracted slew FF (ps), path resistance (kOhm)
     - n/a
     - 252.8, 4.01
     - 266.8, 4.34

Ratio of extraction to estimate
===============================

In release_1_1, 229 pins read above 240 ps in the FF extraction. Per pin, the extracted FF slew
over the FF estimate at global route (6_grt.odb) is:

.. list-table::
   :header-rows: 1

   * - pins above 240 ps extracted at FF
     - pins
     - worst ratio
     - median
     - pins over 1.43
   * - all
     - 229
     - 2.17
     - 1.36
     - 69
   * - scan enable (SE) pins
     - 124
     - 2.17
     - 1.39
     - 46
   * - all other pins
     - 105
     - 1.69
     - 1.25
     - 23

The worst pin is u_ring_control.cfg_base[115]/SE on net13289 (63 scan-enable loads, driver
wire13297, BUFx24_ASAP7_75t_R). It reads 129.6 ps estimated and 281.7 ps extracted. The global
route reaches that pin through 0.66 kOhm, but the detailed route reaches it through
2.62 kOhm at the end of the net. Apart from the SE pins, the worst is net11884 (43 loads in the
ref_row0 cone of u_ref_reader, driver place11884, BUFx6f_ASAP7_75t_L), with 169.5 ps estimated and
286.2 ps extracted. Its farthest load is reached through 2.40 kOhm in the estimate and 4.49 kOhm in
the extraction. With the worse of the SS and FF estimates as the divisor, the worst ratio is still
1.98. Note that net13289 has the same estimate in both releases (129.6 ps at FF) but extracted at
215.6 ps in release_1_0 and 281.7 ps in release_1_1, so on such nets the ratio moves with the
detailed route from one run to the next.

The margin does not cover this ratio. Repair holds the estimate to 320 x 0.70 = 224 ps, so a ratio
up to 1/0.70 = 1.43 is covered, and 69 pins exceed it. release_1_1 met the 320 ps limit only
because these pins had low estimates (130 to 170 ps). A pin with the worst ratio at the repair
ceiling would extract at about 487 ps, or 378 ps at the worst ratio of the other pins. To cover
2.17 the margin would have to be 54%, and 41% to cover 1.69. We do not propose that change here.
On the two worst nets the ratio comes from the detailed route's topology, which the estimate does
not see, so a larger margin would buffer many nets that do not need it.

Global route of base_1_2
========================

The base layout of release 1.2 (base_1_2) adds 1,120 spare cells in 56 clusters, fixed after global
placement by flow/spares.tcl. We checked the ref_row1 select nets of u_ref_reader on it with the same
kind of scratch session. Each loads base_1_2's 5_shift.odb or 6_grt.odb with both corners, repeats
the global route of flow/grt_check.tcl with the settings of flow/settings.mk at 4 threads, and
estimates parasitics from it. The session on 5_shift.odb rebuilds the route that repair_design
judged. Path resistance is summed along the RC tree written by ``estimate_parasitics -spef_file``.
Three sessions on 6_grt.odb gave the same route and the same slews. base_1_2 was still in detailed
route, so nothing here is extracted and every figure is a global-route estimate.

The fan-in of the 40 ref_row1 registers holds 5,465 combinational cells, the read muxes of the
tile cache included. net11872 keeps its name and role from release_1_1. It is driven by place11872
(BUFx5_ASAP7_75t_L, from u_ref_reader.d_byte[2][0]) and has 21 loads, with place11871/A 82.5 um
from the driver and 11.63 to 14.40 fF of pin capacitance at FF, as in release_1_1. Its sister
net11926 takes d_byte[0][1] through place11926 (BUFx3_ASAP7_75t_L) to five loads. The farthest,
101.7 um from the driver, is an OR3x1_ASAP7_75t_L input in the data cone of ref_row1[0] (full name
in the report lines).

.. list-table::
   :header-rows: 1

   * - base_1_2, at the far load
     - net11872, route judged by repair_design (5_shift.odb)
     - net21028, behind wire21036 (6_grt.odb)
     - net11926, route judged by repair_design (5_shift.odb)
     - net11926 (6_grt.odb)
   * - driver, loads
     - place11872 BUFx5_ASAP7_75t_L, 21
     - wire21036 BUFx16f_ASAP7_75t_R, 20
     - place11926 BUFx3_ASAP7_75t_L, 5
     - place11926 BUFx3_ASAP7_75t_L, 5
   * - far load
     - place11871/A
     - place11871/A
     - OR3x1 input, ref_row1[0] cone
     - OR3x1 input, ref_row1[0] cone
   * - route length, of it on M2-M3 / M4 / M5-M7 (um)
     - 158.5: 73.5 / 27.9 / 57.0
     - 103.7: 60.4 / 0 / 43.3
     - 216.6: 26.8 / 34.8 / 155.0
     - 241.7: 78.1 / 87.8 / 75.8
   * - wire capacitance (fF)
     - 23.41
     - 15.29
     - 35.71
     - 39.09
   * - path resistance, driver to far load (kOhm)
     - 3.88
     - 2.56
     - 2.90
     - 5.03
   * - estimated slew SS / FF (ps)
     - 245.6 / 236.2
     - 121.6 / 123.9
     - 221.7 / 156.9
     - 295.6 / 238.4
   * - buffered by repair_design
     - yes, wire21036
     - n/a
     - no
     - no

On the route that repair_design judged, net11872 already ran 73.5 um on M2 and M3, against 32.5 um
in release_1_1, and read 245.6 ps at SS. That is over the 224 ps to which repair holds the estimate,
so repair inserted wire21036. The buffer sits south of the driver and of every load. It drives
place11871/A and the 19 cone loads as net21028, and net11872 is left with place11870/A and the
buffer on 39.9 um of M2 and M3. The far load now reads 121.6 ps at SS.

The rise has moved to net11926. It read 221.7 ps on the judged route, 2.3 ps under the ceiling, so
it was not buffered. The later route took it off M5 and M6 onto M2 to M4, the path resistance rose
from 2.90 to 5.03 kOhm, and it now reads 295.6 ps at SS. net11923 (place11923, BUFx5_ASAP7_75t_L,
14 loads in the same column of mux cells) rose in the same way, from 120.1 to 231.2 ps at its worst
load.

Over all pins of 6_grt.odb, every estimate is under the 320 ps limit:

.. list-table::
   :header-rows: 1

   * - 6_grt.odb, every pin
     - SS
     - FF
   * - worst estimated slew (ps)
     - 295.6, far load of net11926
     - 246.6, u_reg_clk_mux.u_select_inv/A on net13151 (driver load_slew13159)
   * - pins over 224 ps, on nets
     - 63, on 7
     - 49, on 5
   * - of them in the ref_row1 cone
     - 12 (net11926, net11923 and a NAND2x1 output in the cone of ref_row1[0])
     - 2 (net11926)

Outside the cone, the pins over 224 ps are loads of u_pixel_in on net10049 (place10049), scan
enable pins on net13153 (wire13161) and the two mux pins of net13151. At SS they also include three
pins of the fab clock gate output u_axi_bridge.fab_gclk, a clock net that repair_design leaves
alone, and at FF three scan enable pins on net13215 (wire13223).

The spare clusters sit among the cone's cells. The bounding box of the fan-in (60.8 to 272.6 um by
26.3 to 195.3 um) holds 795 spares of 42 clusters, and in nine clusters a spare abuts a cone cell
(under 0.3 um between centres). The select nets end in two columns of mux cells, at x of about 228
and 271 um. Cluster bl_r15c22 (centre 228.2, 158.8 um) lies in net11872's load column, with 12 of
its spares inside the net's bounding box and one 0.68 um from a load. bl_r11c22 and fc_r17c22 are
2.2 and 3.5 um from its loads. net11926's bounding box holds the 14 spares of bl_r14c18, and its
nearest spare is 5.5 um from place11925 (bl_r11c22). We found no sign that the spares moved the
cone, as net11872 has the driver, load count, far-load distance and pin capacitance of release_1_1.
The global route reports no overflow on any layer, with M5 to M7 at 0.9 to 7.2% usage (GRT-0096 in
the log of base_1_2's first global-route step), so overall congestion does not force the drop to M2
and M3.

The estimate in this cone is still not held to the ceiling. Repair caught net11872 this time, but
net11926 and net11923 passed under the ceiling and came out over it at 6_grt.odb, and net11926 is
now the worst pin at SS. At FF it reads 238.4 ps, so the ratio of 1.35 that the margin was set from
would put its extraction at about 322 ps, over the 320 ps limit. We see no evidence that the spares
cause the rise, but the routing demand around the clusters was not measured.

After base_1_2's detailed route, the ECO round's extraction (the flow's own, equal to sign-off's on
trial_base) read no slew or capacitance miss in either mode, so net11926 stayed under the 320 ps
limit there. Its extracted slew was not read pin by pin.

Not checked on base_1_2:

* There is no extraction yet, so the ratio of extraction to estimate was not measured and the
  322 ps is a projection.
* The judged route was rebuilt by rerunning global route on 5_shift.odb, not read from the flow's
  session. wire21036 confirms that repair saw net11872 over the ceiling, but we did not check which
  other nets it buffered.
* Routing demand in the GCells around the spare clusters was not measured. release_1_1's databases
  are not kept, so its placement was compared only through net11872's loads, distance and pin
  capacitance.
* Shift mode, a session with the FF corner alone and the guides stored in 6_grt.odb were not
  checked.

Report lines
============

Global route of net11872 in release_1_0 and release_1_1, and the slew at its far load (SS line,
then FF line; rise min:max, fall min:max)::

    [INFO GRT-0237] Net net11872 global route wire length: 161.31um
            Layer M2   : 27.93um
            Layer M3   : 58.71um
            Layer M4   : 41.61um
    place11871/A ^ 241.6:263.3 v 230.4:251.9
    place11871/A ^ 233.1:254.5 v 230.6:252.1

    [INFO GRT-0237] Net net11872 global route wire length: 171.00um
            Layer M2   : 35.91um
            Layer M3   : 68.97um
            Layer M4   : 33.63um
    place11871/A ^ 270.3:294.5 v 258.8:282.9
    place11871/A ^ 264.6:288.8 v 262.0:286.1

The route on 5_shift.odb that repair_design judged, and the FF extraction of release_1_1::

    [INFO GRT-0237] Net net11872 global route wire length: 150.48um
    place11871/A ^ 169.0:184.5 v 157.1:172.2
    place11871/A ^ 152.5:167.2 v 150.2:164.9

    place11871/A ^ 244.6:266.8 v 242.0:264.1

Global route of base_1_2 (SS line, then FF line). net11872 on the route that repair_design judged,
net21028 behind wire21036, then net11926 on the judged route and on 6_grt.odb::

    [INFO GRT-0237] Net net11872 global route wire length: 158.46um
    place11871/A ^ 225.2:245.6 v 214.0:234.1
    place11871/A ^ 216.2:236.2 v 213.7:233.6

    [INFO GRT-0237] Net net21028 global route wire length: 103.74um
            Layer M2   : 30.78um
            Layer M3   : 29.64um
            Layer M5   : 13.11um
            Layer M7   : 30.21um
    place11871/A ^ 109.4:121.6 v 106.4:118.6
    place11871/A ^ 111.5:123.9 v 110.7:123.1

    [INFO GRT-0237] Net net11926 global route wire length: 216.60um
    u_ref_reader.ref_row1[0]$_SDFFE_PN0P__D_NOR2x1_ASAP7_75t_L_Y_B_OA21x2_ASAP7_75t_L_Y_B_AO21x1_ASAP7_75t_L_Y_A2_AO21x1_ASAP7_75t_L_Y_A2_NAND2x1_ASAP7_75t_L_Y_A_AO21x1_ASAP7_75t_L_Y_A2_OR3x1_ASAP7_75t_L_Y/A ^ 216.6:221.7 v 183.3:187.6
    u_ref_reader.ref_row1[0]$_SDFFE_PN0P__D_NOR2x1_ASAP7_75t_L_Y_B_OA21x2_ASAP7_75t_L_Y_B_AO21x1_ASAP7_75t_L_Y_A2_AO21x1_ASAP7_75t_L_Y_A2_NAND2x1_ASAP7_75t_L_Y_A_AO21x1_ASAP7_75t_L_Y_A2_OR3x1_ASAP7_75t_L_Y/A ^ 153.1:156.9 v 147.5:151.2

    [INFO GRT-0237] Net net11926 global route wire length: 241.68um
            Layer M2   : 18.81um
            Layer M3   : 59.28um
            Layer M4   : 87.78um
            Layer M5   : 67.26um
    u_ref_reader.ref_row1[0]$_SDFFE_PN0P__D_NOR2x1_ASAP7_75t_L_Y_B_OA21x2_ASAP7_75t_L_Y_B_AO21x1_ASAP7_75t_L_Y_A2_AO21x1_ASAP7_75t_L_Y_A2_NAND2x1_ASAP7_75t_L_Y_A_AO21x1_ASAP7_75t_L_Y_A2_OR3x1_ASAP7_75t_L_Y/A ^ 289.0:295.6 v 259.6:265.7
    u_ref_reader.ref_row1[0]$_SDFFE_PN0P__D_NOR2x1_ASAP7_75t_L_Y_B_OA21x2_ASAP7_75t_L_Y_B_AO21x1_ASAP7_75t_L_Y_A2_AO21x1_ASAP7_75t_L_Y_A2_NAND2x1_ASAP7_75t_L_Y_A_AO21x1_ASAP7_75t_L_Y_A2_OR3x1_ASAP7_75t_L_Y/A ^ 232.7:238.4 v 227.8:233.5

Notes and what was not checked
==============================

* The global route depends on which corners are loaded. With the FF corner alone, net11872 routes
  to 166.4 um and reads 278.2 ps at FF, against 171.0 um and 288.8 ps with both corners. Two and
  four threads gave the same route, and the flow's run at eight threads gave the same 294.5 ps. The
  figures above come from two-corner sessions, as in the flow. The ratio table is the same either
  way (worst 2.17).
* The route that repair_design judged was reproduced by rerunning global route on 5_shift.odb. It
  was not read from the flow's own session. The guides stored in 6_grt.odb, which the detailed router
  followed, were not compared with the route that grt_check.tcl builds again.
* We did not trace why the router moved net11872 down to M2 and M3. Congestion from the 57 repair
  buffers and the later hold buffers is likely but was not measured.
* The ratio was measured at FF only, and in the functional constraints with scan enable free, as the
  flow's global-route steps time it. SS extraction and shift mode were not compared.
* Measured the same way on release_1_0, 363 pins read above 240 ps at FF and the worst ratio is 1.49
  (22 pins over 1.43, median 1.26). The 64-load select net9061 reads 1.29 (259.5 ps estimated at
  FF, 334.8 ps extracted). release_1_0's record gives 309 pins and 1.35, and we have not found which
  pin set or estimate that count used.
