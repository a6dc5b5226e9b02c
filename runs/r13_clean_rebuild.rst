Clean-checkout rebuild of the routed database
=============================================

Run r13 is ``make signoff`` started in a fresh clone of commit f0da619 (the
back end with its thread counts pinned, antenna repair left to the ECO) in
/var/cache/pqr-release/main, with an empty build folder, at 20:44 on eight
and ten threads beside other runs. It was meant to show that one command
rebuilds run r11 from committed files, and to time the rebuild.

It reached the routed database and was stopped at 23:34, at the start of
its ECO stage, because the ECO script had changed since f0da619 (run r12)
and the rest of the rebuild would have reproduced run r11's outdated ECO.

==========================  =========  ======================================
Stage                       Finished   Result against run r11
==========================  =========  ======================================
synthesis to placement      21:29      3_place.odb identical byte for byte
clock tree                  21:40      4_cts.odb identical byte for byte
global route with repairs   22:08      same cells, placements and guides
                                       (590,698); the file differs in
                                       bytes that hold neither
detailed route (10 threads)  23:01     5_route.odb identical byte for byte
==========================  =========  ======================================

So the base stages rebuild exactly from a clean checkout, at the pinned
thread counts, in 2 h 17 min from an empty folder (synthesis and placement
45 min, clock tree 11 min, global route 28 min, detailed route 53 min).
The ECO, views, the whole sign-off run and the own checks were not run in
this clone. No release run has been made.
