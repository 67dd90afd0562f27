=============
Run clean_1_2
=============

A rebuild of release 1.2's base from a clean clone of c81780b, to show that the signed-off base
(run base_1_2d, runs/base_1_2d.rst) is what a checkout of main builds. base_1_2d went on from run
base_1_2's routed database of b3cabfe, so until this run that a later checkout builds the same
database rested on reading the diff.

The clone was made with ``git clone`` of c81780b into an empty folder, with build/ a link to an
empty folder, and ``make THREADS=8 ROUTE_THREADS=11 build/tnr/6_grt.odb`` ran from 20:17 UTC on
2026-12-27, beside base_1_2d's release sign-off run (the machine's memory holds one sign-off run and
these stages, whose peak was 3.1 GB). ``make THREADS=8 ROUTE_THREADS=11 build/tnr/7_route.odb``
followed at 23:24 UTC, once both release sign-off runs had ended, since the detailed route's
38 GB does not fit beside a sign-off run, and ``make THREADS=8 ROUTE_THREADS=11
build/tnr/7_eco_func1.odb`` at 00:59 UTC, the first functional ECO round.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - output against base_1_2d's clone
   * - base-source, 1_synth
     - 224 s
     - 0.4 GB
     - 1_synth.v equal byte for byte
   * - 2_floorplan
     - 24 s
     - 0.7 GB
     - 2_floorplan.odb equal
   * - 3_pdn
     - 161 s
     - 1.8 GB
     - 3_pdn.odb equal
   * - 3_scan
     - 16 s
     - 0.6 GB
     - 3_scan.odb equal
   * - 4_place (spares placed after global placement)
     - 714 s
     - 2.4 GB
     - 4_place.odb and 4_place.def equal
   * - 5_cts
     - 1,409 s
     - 2.2 GB
     - 5_cts.odb equal
   * - 5_shift
     - 214 s
     - 2.2 GB
     - 5_shift.odb equal
   * - 6_grt (with its functional and shift-mode reports)
     - 176 s (reports 554 s and 320 s)
     - 3.1 GB
     - 6_grt.odb equal
   * - 7_route (11 threads)
     - 5,711 s (the router's own count 87.2 minutes)
     - 37.9 GB
     - 7_route.odb equal; the router's violation count after each step and iteration equal to
       base_1_2's (29,614, 4,958, 3,672, 131, 6, 0)
   * - 7_eco_func1, first functional ECO round: repair, then route at 8 threads
     - 471 s and 1,594 s
     - 6.1 GB and 8.5 GB
     - 7_eco_func1.odb equal to base_1_2d's first round's, as are its repair database and its list
       of held wires

Every stage hash that the Makefile wrote in this clone (.synth.sha to .eco_func1.sha) equals the
one in base_1_2d's clone, and the files compared with ``cmp`` are equal byte for byte: a clean
checkout of c81780b builds base_1_2's routed database, from which base_1_2d's ECO rounds started,
and base_1_2d's first round.

In base_1_2d's clone at c81780b the stage hashes of every later stage (route, the four ECO rounds,
final, views; the ECO variant's synthesis, bypass patch and final) were computed again from the
commands that ``make -n`` prints and read equal to the stored ones, so make reran no stage there
for the release sign-off runs.

Not run
=======

The three later ECO rounds, the final stage and the ECO variant were not rebuilt from this clone
(about 40 minutes of rounds and 10 of final stage, then the ECO variant's 45 minutes), and no
sign-off ran on it. That a clean checkout gives base_1_2d's and eco_1_2d's final databases rests
on the equal databases above, on those stages' input hashes, which read equal at c81780b to the stored
ones, and on the flow repeating its result at a fixed thread count, as every stage compared here
did.
