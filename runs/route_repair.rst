=====================================================
Repair at global route and on the routed second slice
=====================================================

Both repair stages were run by hand on copies of the second routed slice's
databases (record "Second routed slice"), with the flow's scripts, the func
SDC and both corners loaded. The global-route run used one thread and the
routed-database runs three or four, as noted.

Repair at global route
======================

Cause. The stage's first global route runs with ``-allow_congestion``, but
``global_route -start_incremental`` sets that flag again from its own
arguments, so the incremental route that repair opens did not accept the
overflow over the data macros. Every net that repair changed then made the
router look for the nets near each overflowed gcell and route them again. A
stack of the stalled run showed it there, under ``repair_design``:

.. code-block:: text

   grt::FastRouteCore::findNetsNearPosition
   grt::FastRouteCore::getCongestionNets
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew

That explains why repair at global route had not ended after 40 minutes on
the first slice. On the second slice the earlier try took 24 minutes before
``-end_incremental`` stopped it with GRT-0232, and our first run with the flag
only at the end was still in ``repair_design`` after 20 minutes.

Fix. Both ``-start_incremental`` and ``-end_incremental`` now take
``-allow_congestion``. The repair is ``repair_design``, ``repair_timing
-setup`` and ``repair_timing -hold`` (delay cells freed) with both corners
loaded, then ``detailed_placement`` and the incremental route. A full route
of every net after the repair was also tried. It left 3,824 overflows and
hold at -30.2 ps (FF), so the incremental route stays.

=============================== ============== ==============
figure (route estimate)         before repair  after repair
=============================== ============== ==============
setup WNS at SS (ps)            -98.3          +4.2
setup TNS at SS (ps)            -20,901.2      0.0
hold WNS at SS (ps)             -2.9           +4.1
hold WNS at FF (ps)             -31.6          -5.7
overflow                        1,543          3,911
design area (um²)               9,745          9,828
=============================== ============== ==============

Repair added 34 buffers for slew and capacitance, 39 for setup (62 cells
resized) and 467 hold buffers. The stage took 6.1 and 6.2 minutes on one
thread in two runs with the same figures, of which the repair took 4 minutes.

.. code-block:: text

   [INFO FLW-0070] global_route slow: setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 4.1 ps
   [INFO FLW-0070] global_route fast: setup WNS 289.6 ps, TNS 0.0 ps, hold WNS -5.7 ps
   Total          1473117        477285           32.40%            14 /  5 / 3911

The overflow grew by 2,368. In the congestion report (3,790 in its gcells)
about 1,800 of the growth lies at the port corner, x 130 to 146 um and y 0 to
30 um, where the hold buffers stand thickest, and the overflow over the data
macros grew from 1,366 to 1,878. The detailed router will meet more shorts
there. No detailed route of this database was run.

Repair on the routed database
=============================

Cause. The earlier try read the parasitics by extracting them in the repair
session itself. ``extract_parasitics`` rewrites the database's wires in memory
(it orders them), and the detailed router then reads those wires as
violations. The missing step is a separate session for the extraction. With
everything else the same, the router's first pass counted:

========================================================= ===============
repair session                                            violations at
                                                          30% of the
                                                          first pass
========================================================= ===============
extraction in the session                                 606,134
extraction in the session, guides of unchanged nets gone  606,520
parasitics read from a SPEF file                          3,808
parasitics read from a SPEF file, same guides as above    4,219
========================================================= ===============

The earlier tries also extracted in their session (their log shows it) and
counted 505,750 and 812,238. ``finish.tcl``
already writes its database before it extracts, so the final database is not
affected. Its order is now explained in a comment.

Fix. ``route_repair.tcl`` runs between ``detail_route.tcl`` and
``finish.tcl``. The stage extracts ``route.slow.spef`` in a session of its
own (``extract.tcl``), reads it for both corners, and then follows the ECO
round of ``signoff help closing``. It repairs, legalizes with every unchanged
cell locked, removes the wires of every net whose pins changed or moved, and
routes them again through the incremental global route and the detailed router.
A stop in pin access (DRT-1231) removes the named nets' wires and starts the
detailed route again. This path has not been exercised. Nets that keep their
wires lose their guides, so that track assignment handles 21,000 wires instead
of 311,000.

Test on a copy of ``route.odb``, four threads:

.. code-block:: text

   [INFO FLW-0070] route slow: setup WNS -131.4 ps, TNS -35617.9 ps, hold WNS -8.1 ps
   [INFO FLW-0070] route fast: setup WNS 239.7 ps, TNS 0.0 ps, hold WNS -27.1 ps
   [INFO FLW-0071] route: 672 endpoints below 0 in setup, 310 in hold
   [INFO RSZ-0038] Inserted 25 buffers in 31 nets.
   [INFO RSZ-0094] Found 72 endpoints with setup violations.
   [INFO RSZ-0046] Found 740 endpoints with hold violations.
   [INFO FLW-0091] 772 cells new, resized or moved, 1545 nets to route again

Setup repair saw 72 endpoints where the extraction had shown 672. After
``repair_design`` the nets that it changed have no extracted parasitics and
are timed with wire-load estimates (EST-0027 in the log). We take that to be
why their paths looked faster, but did not check it. Only an extraction after
the detailed route would give the real figure, and the run did not get there.

The detailed route of the 1,545 nets then ran in the router's incremental mode,
in which nets with wires stay as they are for the first three iterations (so
the router's source reads). Before it, the repair took 2 minutes, the
incremental global route 3.5 and the router's pin access 4.4. Its violations by
iteration, four threads:

=========== ======= ======= ======= =======
iteration   0       1       2       3
=========== ======= ======= ======= =======
violations  17,643  9,908   9,327   9,114
minutes     10.0    10.7    3.9     8.9
=========== ======= ======= ======= =======

After iteration 3 most of the violations were shorts on M2 (2,216) and M4
(1,892). The route did not converge as the full route had (698 after
iteration 3). The repair added 755 nets. 27 buffers came from
``repair_design`` and setup repair, so about 728 came from hold repair, whose
log reads "Inserted 5 hold buffers" with +0.8% of area. Of the 1,477 nets whose
guides changed, 772 have a guide in the port corner
(x over 130 um, y under 30 um). That is 11,714 of their 33,659 guide boxes,
against 19 boxes on M2 or M4 over the data macros. The port corner is where
the control pins stand one M4 track apart and where the repair at global
route also raised the overflow most. The run was stopped halfway through
iteration 4 (9,108 violations), after 42 minutes of routing iterations, for lack
of time, so there is no router marker count at the end, no extracted
slack after repair and no ``route_repaired.odb``.

Detailed routing time
=====================

The slice's detailed route took 73 minutes on eight threads. Its first four
iterations took 25 minutes and brought 17,404 violations down to 698. The
last eleven took 38 minutes for 366 down to 315 (iteration 17, which rips up
every net, went back up to 1,167):

.. code-block:: text

   iteration  0     1     2     3    4    5    6    7    8    9    10   ...  20
   violations 17404 4050  3452  698  463  455  395  367  367  366  323  ...  315
   minutes    7.1   7.7   6.2   4.3  1.7  1.4  1.8  1.6  1.8  1.8  2.2  ...  6.7

Of the 315 markers left, 217 are M4 shorts and 104 name ``u_data_lo.u_macro``
or ``u_data_hi.u_macro``. By place, 217 stand at the data macros and 96 at the
port corner. Of the global route's 1,524 overflow in its report, 1,425 lie in
gcells of capacity 0, which means guides across the macros' blockage. The
router can't make those legal, and it spends its last iterations on them. We
found no detailed-route setting in the help that addresses them. They need a
global route or a floorplan without those crossings.

The top's detailed route took 35 minutes. Its first four iterations took 28
of them and left 866 violations. Iterations 6 to 10 took 3.4 minutes in all
and removed 31 markers (182 to 151), so the limit of ten costs little. The
first iteration's violations were mostly on M2 on both levels:

=========== ========= ====== ====== ====== ===================================
level       iteration M2     M3     M4     global route usage
            0 total
=========== ========= ====== ====== ====== ===================================
slice       17,404    8,708  4,440  3,274  M2 36%, M3 40%, M4 31%, M5 14%
top         17,813    9,483  4,290  2,825  M2 39%, M3 37%, M4 46%, M5 36%,
                                           M6 9%, M7 5%
=========== ========= ====== ====== ====== ===================================

Both levels use one adjustment, 0.25, on every routing layer. The sign-off
tool's notes on closing (``signoff help closing``) report that larger adjustments on the lowest layers and smaller
ones above halved detailed routing on sky130hd (0.6, 0.45, 0.2 and 0.15 on
met1 to met4) and on ihp-sg13g2 (0.65, 0.5 and 0.15). The pattern here is the
same, with half of the first iteration's violations on M2 and the top layers
nearly empty (M6 and M7 at the top). That is the one setting that the logs
point to. A larger M2 adjustment, with about 0.15 on M5 (slice) and on M6
and M7 (top), should be judged at global route first, where the slice's run
takes 16 s. It was not tried in this run. On the slice it does not touch the
markers at the data macros.

Settings
========

The slice repairs at global route again (``groute_repair 1``). The stage
``route_repair`` is in the flow for both levels, and ``finish.tcl`` reads its
database, but ``route_repair`` is 0 for both, so it writes the routed database
unchanged. On the slice the test above did not reach a route as clean as the
one it started from, and on the top it has not been run. The extraction before
it still runs, for about a minute.

Failed or not checked
=====================

* The detailed route after the repair on the routed slice was stopped before
  its end, with 9,114 violations after iteration 3. Its marker count, extracted
  slack and database at the end are not known. Fewer new cells in the port
  corner is the next thing to try. Which endpoints there ask for them was not
  looked at.
* The route repair was run only on the slice, never on the top.
* The repair at global route was not followed by a detailed route, so its
  effect on the router markers (with 2,368 more overflows) is not known.
* The DRT-1231 retry path of ``route_repair.tcl`` has not run, because no
  test met DRT-1231.
* The flow's path with ``route_repair`` 0 was run by hand on a copy of
  ``route.odb``: ``extract.tcl`` (48 s with the pass-through, SPEF equal to
  the repair session's but for its date line), ``route_repair.tcl``, and
  ``finish.tcl`` on its database. The make targets themselves were checked
  only with ``make -n``.
* Repair on the routed database times changed nets with wire-load estimates,
  so one round does not reach its margins. A second round was not run.
* No sign-off run was made on either repaired database.
