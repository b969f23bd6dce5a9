=========================================
Kit-update ECO of the second routed slice
=========================================

We ran the ECO stage (``make eco-slice``, two threads) on the slice's final
database of the second routed pass (commit ``fa6c4e2``). That database is not
yet the frozen one, because the closure pass is still changing both levels.
The stage replaced every banned instance and repaired with the new
capacitance, and its detailed route then stopped in the third iteration with
DRT-1231. A second run with the route cut to its first iteration
(``ECO_ROUTE_ITERATIONS=0``, into a scratch folder) went to the end, with
37,354 router violations left. The top's ECO, which needs the ECO'd slice's
views, did not run.

Derived kit
===========

``make kit-update`` read the 46 Liberty files that the flow reads and the
kit's layer RC and extraction rules. It bans 137 cells and keeps 96 AO, AOI,
OA and OAI cells of one or two groups.

================================== ======
banned by                           cells
================================== ======
three groups, AO                       33
three groups, AOI                      33
three groups, OA                       27
three groups, OAI                      27
SLVT xp33                              30
all, counting 13 cells once            137
================================== ======

The 13 cells under both rules are the SLVT xp33 cells of AOI and OAI with
three groups. The derived layer RC and extraction rules carry 1.1 times the
kit's capacitance on M1 to M7 (coupling and fringe in every OVER, UNDER,
DIAGUNDER and OVERUNDER table of those layers), with resistance unchanged.
On a platform folder with no cell to ban and no capacitance on M1 to M7
(``make kit-update-case``) the script prints ``FAIL banned_cells``, ``FAIL
layer_rc`` and ``FAIL rcx_rules`` and writes nothing.

Banned instances
================

The banned-cell check (``scripts/banned_cells.py``) counted 1,812 banned
instances in the slice's final netlist before the ECO, all of three groups,
and none of SLVT xp33, which neither synthesis nor repair uses.

=========== ======= ======= ======= =======
family      RVT     LVT     SLVT    all
=========== ======= ======= ======= =======
OA211       1,083   16      115     1,214
OA221       1       2       2       5
OA222       36      3       33      72
AO211       7       0       9       16
AO221       64      60      273     397
AO222       8       0       15      23
AOI211      44      0       10      54
AOI221      27      0       4       31
=========== ======= ======= ======= =======

Each became two cells of its own threshold voltage, most often OA21 followed
by AND2 (934 of the RVT OA211) and AO21 followed by AO21 (363 of the AO221).

Run
===

The stage reads the frozen final database with the frozen SPEF for the
baseline, then the frozen wires extracted with the derived rules in a session
of their own. The ban and repair are timed on those parasitics, with the
changed nets unannotated (EST-0027, wire load models) until they are routed,
so the rows after "new RC" are estimates. Setup is read at SS and hold at FF
and SS, with the func SDC and ``scan_en`` left free, so that scan paths get
hold repair.

=============== ========== ========== ======== ======== ====== ======= ======
stage           setup WNS  setup TNS  hold FF  hold SS  slew   cells   SLVT
                (ps)       (ps)       (ps)     (ps)     pins
=============== ========== ========== ======== ======== ====== ======= ======
frozen          -131.4     -35,617.9  -27.1    -8.1     166    35,655  9.0%
new RC          -176.6     -66,192.5  -31.2    -13.5    221    35,655  9.0%
ban             -173.0     -61,940.4  -31.2    -13.5    218    37,467  9.8%
repair_design   -156.9     -2,279.6   -31.2    -13.5    62     37,510  9.8%
repair          -14.3      -23.2      -15.3    +12.0    61     38,252  9.7%
=============== ========== ========== ======== ======== ====== ======= ======

The new capacitance alone, on the frozen wires as extracted, cost 45.2 ps of
worst slack and 30.6 ns of TNS, more than any trial measured (27.1 ps on the
tree database with placement estimates). The split cells show no loss here,
because their new nets carry no parasitics yet. Repair took the estimate to
-14.3 ps (one endpoint, ``u_root_cg.u_icg/ENA``) with 43 buffers for slew,
one buffer and 37 resized cells for setup (31 of them a threshold-voltage
swap), and hold buffers (236 as RSZ-0032 counts them, 742 cells by our count),
and left hold at -15.3 ps (RSZ-0064). Legalization with the 33,858 unchanged
cells locked moved the 4,442 new and resized ones by 0.1 um on average and
14.3 um at most, and the wires of 6,527 nets on them were destroyed.

The detailed route then took 9 minutes for pin access and about 30 minutes
an iteration. It counted 37,354 violations after the first iteration (a full
route of the slice counts 17,404) and 15,150 after the second, and stopped
in the third:

.. code-block:: text

       Completing 30% with 14281 violations.
   [ERROR DRT-1231] Pin u_alloc.list_pair\[1\]\[2\]_reg/SI does not have access point
   Error: eco.tcl, 249 DRT-1231

The register itself is not an ECO cell. The stage now writes
``repaired.odb`` before the route, and on DRT-1231 it destroys the wires of
the named cell's nets and routes again, at most three times. That path has
not run yet.

Two earlier attempts were stopped. The first had its route bounded to ten
iterations, which at two threads would have run about five hours. The second
extracted the new RC in the ECO's own session, and its first route iteration
counted 323,750 violations at 30%: extraction drops the router's patches from
the database, so the stage now extracts the frozen wires in a separate
session and the final layout only after writing it.

Run to the end with one route iteration
=======================================

``make eco-slice ECO_ROUTE_ITERATIONS=0 ECO_OUT=build/eco_one_iteration``
repeated every figure above up to the route, then routed one iteration
(37,354 violations), renamed the 4,442 new and resized cells ``eco_*`` (no
register was resized), placed fill and extracted the result with the
derived rules. It took 50 minutes at two threads.

.. code-block:: text

   final  setup WNS -214.1 ps (FF 198.9), TNS -84076.7 ps, hold WNS -82.5 ps FF -46.7 ps SS, 90 slew 0 cap, 38252 cells, 9.7% SLVT
   largest endpoint loss, RC alone: 46.8 ps at u_drain.buffer_line[1][254]_reg/D
   largest endpoint loss, after the ECO: 240.3 ps at u_data_lo.u_macro/wd_in[127]
   PASS frozen_views: outline, 774 pins, macros and power grid as frozen
   PASS banned_instances: none of 137 banned cells left in raq_slice

With the route far from clean, the extracted timing after the ECO is worse
than before repair (-214.1 against -176.6 ps), so the repair's estimate of
-14.3 ps did not hold on these wires. The figure says nothing about a clean
ECO route yet.

ECO route on the third routed slice
===================================

We ran the stage on a frozen copy of the third routed slice (``make
eco-slice ECO_FROZEN=...`` on its final database, SPEF and netlist) to find
why the ECO's detailed route starts with so many violations. Up to the route
every run gave the same figures: 1,858 banned instances split, 6 cells
resized and 89 hold buffers from repair, and the 3,810 new and resized cells
legalized by 6.7 um at most with the 34,012 others locked. That left 6,059
nets on changed cells to route again and 1,947 new nets, 8,006 in all.

Cause
-----

Legalization is not the cause. Unchanged cells do not move, and the new
ones only fill gaps (0.0 um on average). We found three other causes.

The incremental global route removed the wires of nets that the ECO never
touched. Without ``-allow_congestion``, ``global_route -end_incremental``
reroutes the nets that cross congested cells too and destroys their detailed
wires. It prints nothing, but on the third slice 9,170 nets reached the
router without wires instead of 8,006. On the second slice's one-iteration
database, 3,636 nets with no pin on an ECO cell came out with wires other
than the frozen ones. 4,672 of the 30,784 markers in its DRC report were
shorts between two nets with no pin on an ECO cell, and 16,194 of the 16,383
markers without an ECO net lay within 6 um of an ECO cell.

The incremental detailed route is as slow as a full one. For its first three
iterations the router keeps every net that still has wires fixed, and it
routes the others around them. It still visits every tile, so an iteration
costs as much as one of a full route (55 CPU minutes against 52 on the second
slice). Both incremental runs on the third slice then stopped in the first
iteration on a pin of an untouched register beside new cells:

.. code-block:: text

       Completing 30% with 3383 violations.
   [ERROR DRT-1231] Pin u_index.group_stamp\[95\]_reg/D does not have access point

The stage's retry took the pin from ``eco.log``. OpenROAD writes that file in
blocks, so the retry found no pin and the first run ended there. The retry
now reads the router's captured output. In the second run it cleared the
register's nets and started the route again.

The incremental global route's guides for the changed nets also took long
detours. The 25-pin net ``net3197`` had 89 guide boxes when frozen and 350
after the ECO, and the two-pin net ``_20171_`` went from 5 to 146. Routed on
those guides, the extracted slack was far below the repair's estimate (run 3
below).

Fix
---

``eco.tcl`` now runs the incremental global route with ``-allow_congestion``
(no net loses its wires there any more). It also routes again every net whose
pin list changed on unchanged cells, such as after a pin swap. The DRT-1231
retry reads the captured output. ``ECO_REROUTE`` sets what is routed again.
``changed`` routes only the changed nets from the incremental global route.
``all``, now the default, destroys every signal net's wire after
legalization, routes the whole block globally with the flow's settings
(layer adjustment 0.25, 40 congestion iterations) and then runs the detailed
route from those guides. Supply nets keep their special wires.

Runs
----

Runs 1 and 2 ran at two threads each, side by side, and runs 3 and 4 at four
threads.

===== =========================== ======= ================================= ======== ============================
run   stage script                nets    violations after each iteration   route    result
===== =========================== ======= ================================= ======== ============================
1     before this change          9,170   4,207 at 30% of the first         18 min   stopped with DRT-1231
2     ``changed``                 8,006   3,383 at 30% of the first         17 min   DRT-1231, routing again;
                                                                                     stopped by us
3     ``all``, incremental guides 38,571  13,258, 2,306, 1,718, 68, 3,      44 min   setup -443.4 ps
                                          3, 2 (2 after 20)
4     ``all``                     38,571  13,713, 2,662, 2,016, 143, 34,    47 min   setup +0.1 ps, hold +3.1 ps
                                          27, 27, 5, 4 (4 after 20)
===== =========================== ======= ================================= ======== ============================

The full route of run 3 converged faster than the flow's own route of the
frozen slice (14,423, 3,196, 2,633, 184, 31 and 4 in six iterations). It
ended on the frozen route's two M4 spacing markers, where the three west
SRAMs meet (``holes_rdata[0]`` and ``link_rdata[0]``). Its pin access took 4
minutes and the first four iterations 36. Its timing came from the detoured
guides:

.. code-block:: text

   final  setup WNS -443.4 ps (FF 35.9), TNS -14514.9 ps, hold WNS 8.3 ps FF 16.0 ps SS, 741 slew 3 cap, 37774 cells, 10.0% SLVT

On the worst path, ``fanout3209/Y`` (net ``net3197``) reaches ``_40791_/B``
with a slew of 889.7 ps and 291.7 ps of wire delay, and the next net adds
another 128.7 ps. Run 4 takes the guides from a global route of the whole
block instead.

Run 4 is the result. Its global route of the whole block left no overflow
in 10 seconds, pin access took 4 minutes and the first four iterations 37.
The router ended on four M4 spacing markers, the frozen route's two and two
more at ``u_data_lo.u_macro`` (``u_data_lo.rdata[20]`` against the macro and
against VDD). The extracted timing after the ECO is within 7.8 ps of the
frozen slice's:

.. code-block:: text

   final  setup WNS 0.1 ps (FF 290.7), TNS 0.0 ps, hold WNS 3.1 ps FF 9.3 ps SS, 9 slew 0 cap, 37774 cells, 10.0% SLVT
   setup WNS loss before repair 36.2 ps (RC 37.3, ban -1.1), after the ECO 7.8 ps
   largest endpoint loss, after the ECO: 157.2 ps at u_index.tag_flow[0][36]_reg/D
   PASS frozen_views: outline, 774 pins, macros and power grid as frozen
   PASS banned_instances: none of 137 banned cells left in raq_slice

Setup and hold are both positive on the stage's own extraction. The nine
slew violations were not looked at.


Failed or not checked
=====================

For the third slice:

* The incremental route (``ECO_REROUTE=changed``) was not run to the end.
  Its per-iteration cost and the DRT-1231 stop decided the default.
* Run 4's two new M4 markers at ``u_data_lo.u_macro`` and its nine slew
  violations are open. No sign-off check, GDS or view was run on its
  database, and the top's ECO did not run.
* Runs 1 and 2 shared the machine at two threads each, so their times are
  not comparable with runs 3 and 4.
* The global route's removal of wires is inferred from the count of nets
  without wires before and after it, because it prints nothing.

For the second slice:

* No ECO'd database with a finished route exists yet. The one-iteration
  database is not a result, and no sign-off check, GDS or view was run on it.
* The route left many more violations after two iterations than a full
  route of the slice does (15,150 against 4,050), and we have not found why.
  The make default is now the flow's 20 iterations, which at two threads
  would take about ten hours.
* The top's ECO, the ECO'd slice's views and the ECO parts of ``make
  handoff`` did not run.
* The timing rests on typical-only SRAM views.
