===================================
ECO router run on a routed database
===================================

The ECO rounds (flow/eco.tcl) repair the extracted routed database and route only what they
change. On route_shift's routed database the first func round with ECO_REPAIR = 1 made 2.4 million
markers in the first router iteration and reached 46 GB, and was stopped.

Cause
=====

The routed database still holds the global router's guides for every net. detailed_route reads
every guided net and assigns it tracks again, whether or not its wires are still in place, and those
tracks then lie over the intact wires. Before the router started, the round had removed the wires
of 116 of 100,182 signal nets, yet the router logged the track count of a full route::

    [INFO DRT-0157] Number of guides:     996919
    [INFO DRT-0184] Done with 470008 vertical wires in 11 frboxes and 340472 horizontal wires in 7 frboxes.

The other suspects were counted at each step and ruled out: the renaming of flow/names.tcl left the
wire and guide counts unchanged, detailed_placement moved only the 88 changed cells (at most
1.9 um), no fillers were in the database, and ``global_route -end_incremental`` removed the wires of
two more nets.

Fix
===

After ``global_route -end_incremental`` the round writes every guide to a file and takes the guides
off each net that keeps its wires. It stops if a net with two or more pins has neither wires nor
guides. If the router stops with DRT-1231 (a pin without an access point) on untouched nets, those
nets lose their wires, get their guides back from the file, and the router runs again, up to three
times. The round reports the nets it routes, its router time, violations and peak memory, and fails
when violations remain. The shift round now frees scan enable and stops on unclocked registers, as
the shift stage does.

Figures
=======

Func round on a copy of route_shift's routed database, 4 threads, on a shared machine:

.. list-table::
   :header-rows: 1

   * - item
     - before the fix
     - after the fix
   * - guides read by the router
     - 996,919
     - 820
   * - tracks assigned
     - 810,480
     - 581
   * - pin access
     - 47 min
     - 19 to 30 min
   * - memory at the start of iteration 0
     - 3.9 GB
     - 2.6 to 5.7 GB
   * - iteration 0
     - 10.6 GB after 2.5 min, stopped
     - 10.6 GB after 2 to 3 min, stopped

The repair part of the round took 7 minutes and 5.2 GB: 13 constant nets split onto 81 local tie
cells, 2 slew buffers and 2 hold buffers, 88 cells legalized and 95 nets to reroute.

Not done
========

* No round has run to the end, so its time, peak memory, router violations and the figures after
  it are not known. The runs were held to 10 GB beside a full detailed route.
* The DRT-1231 retry was tested only in parts (guides restored for one net from the file, the
  error line parsed, the router output captured). It has not met a real router failure.
* ECO_REPAIR stays 0 in the flow for that reason, and the routed database of route_fix goes to the
  final stage unchanged.

Run eco_alone: one round with the machine to itself
===================================================

Both rounds on a copy of route_fix's routed database (flow d8cdfb6 with ECO_REPAIR = 1), with no
other large job on the machine: the func round at 8 threads, the shift round at 4.

* Func round: the extraction read setup +20.6 ps and hold +3.5 ps, equal to sign-off's figures for
  route_fix, so the round found nothing below its margin (0 ps) and wrote the database unchanged
  (280 s, 2.9 GB).
* Shift round: the extraction read hold +3.1 ps, where sign-off read -3.3 ps at FF on the same
  database; the flow's shift-mode hold at FF is 6.4 ps above sign-off's there, and its removal at
  fab_rst_n's synchronizer +5.15 ps against sign-off's -1.2 ps. At a 10 ps margin the repair put
  36 hold buffers on 37 endpoints, after which no input-port path was below the margin, and left
  72 nets to route with the guides of 96,838 routed nets removed. Pin access took 18.9 minutes.
  The router's iteration 0 then reached 10% at 5.7 minutes and 19.9 GB, and 20% at 12.7 minutes
  and 36.4 GB, with 0 violations, and was stopped there before it could take the machine's 47 GB.

The router still walks the whole die in iteration 0 and its memory grows with the share of the die
that it has walked, although 72 of 96,910 nets are to be routed. A round with routing does not fit
on this machine, so ECO_REPAIR stays 0 and the margins are taken before detailed routing instead:
input-port paths get 20 ps of hold and removal margin at global route (flow/port_hold.tcl), where
route_fix's two misses lay.
