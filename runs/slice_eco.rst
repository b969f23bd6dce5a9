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


Repair on the routed database of the fourth slice's ECO
=======================================================

``make eco-slice eco-slice-views THREADS=8`` (four threads) at ``177f3fd``
on the fourth routed slice repaired setup to +11.0 ps at the estimate. The
ECO then routes every signal net again, and the result, extracted with the
derived rules, lost that gain. Every one of the ten worst paths starts at
``u_in.line_count[2]_reg/QN``, and the router ended at no marker:

.. code-block:: text

   final        setup WNS   -10.8 ps (FF  278.9), TNS     -53.0 ps, hold WNS    3.3 ps FF    7.7 ps SS, 39 slew 0 cap, 38039 cells, 11.3% SLVT

Fix
---

The ECO now ends in a repair on its routed database, as the flow's levels
do. ``eco.tcl`` stops after the route and writes ``routed.odb``. The routed
wires are extracted with the derived rules in a session of their own
(``routed.slow.spef``), and ``flow/eco/route_repair.tcl`` repairs with the
level's route-repair steps (design, setup, hold) and margins (setup 10 ps,
hold 10 ps), the flow's dont-use list and every banned cell. It legalizes
only new and resized cells, routes only their nets and the nets whose pins
changed from an incremental global route, and writes ``route_repaired.odb``.
New and resized cells take the ``eco_`` prefix. ``flow/eco/finish.tcl`` then
places fill, compares the frozen views, writes the final files and the
report. Figures pass from one session to the next in ``*_figures.tcl`` files
beside the databases. The procedures that the repair shares with the flow's
own repair stage are in ``flow/pnr/repair_routed.tcl``.

Three things differ from the flow's repair. First, the nets that repair
changes are estimated from placement with the derived layer RC, and the
extracted parasitics are read over that estimate. Without it, repair times
those nets by wire load models (EST-0027). In run A below, a hold
buffer (``eco_hold9139``) then drove ``u_in.in_eop_reg/D`` at 429 ps once
routed. Fill must be removed before the estimate, or repair stops with
EST-0104. Second, new cells are legalized one site from their neighbours,
and changed cells at the router's markers move off their sites before the
nets at the markers are routed again. Third, design repair works to 10%
under the slew limit. Before it, ``place2368/A`` and ``place2369/A`` read
319.8 ps before repair and 326.4 ps at the end, although their net was not
routed again.

Runs
----

All runs used four threads. Runs A and B repaired the ECO's routed database
of ``177f3fd`` (its ``final.odb`` with fill removed, and its SPEF) outside
make. Run 1 is ``make eco-slice eco-slice-views`` end to end at ``4355685``.
Run 2 repeated its repair, fill and views at ``53c8758`` from run 1's
``routed.odb`` (``make -o build/raq_slice_eco/routed.odb``). Both make runs
need ``-o build/raq_slice/final.odb`` in this build folder, which holds the
frozen database without the stages before it, so that make does not rebuild
the frozen slice.

===== ============================= ========= ======== ======== ======== ====== ===== ========
run   repair                        setup     TNS      hold FF  hold SS  slew   cells router
                                    (ps)      (ps)     (ps)     (ps)     pins         markers
===== ============================= ========= ======== ======== ======== ====== ===== ========
--    none (ECO at ``177f3fd``)     -10.8     -53.0    +3.3     +7.7     39     --    0
A     flow's, wire load estimates   +10.1     0.0      +10.0    +22.8    4      43    2
1     placement estimates, padding, +10.1     0.0      +10.0    +22.8    2      43    2
      cells moved at markers
2     as 1, slew 10% under limit    +11.4     0.0      +9.9     +22.8    0      61    8
===== ============================= ========= ======== ======== ======== ====== ===== ========

Cells are those that the repair added, resized or moved. Run B, with the
placement estimates and the padding, read +15.7 ps and no slew miss at the
estimate and ended at one marker after two reroutes. It was not extracted.

Run 1's repair took 73 minutes, of which the detailed route took 19 and
the three rounds at the markers 52, most of each in pin access and the
first iteration over the whole block. The ECO's own session took 43 minutes, as
before, and ended at no marker again. The make run was stopped by a SIGTERM
from outside just after ``routed.odb`` was written, and went on from there.
Run 2's repair took 91 minutes.

.. code-block:: text

   route repair (design, setup, hold): 61 cells new, resized or moved, 119 nets routed again, 3 moved off router markers, cells renamed eco_* 61, router markers 8
   route_repair        15.7        0.0     279.0      10.0      23.2      0     0   38094   11.3
   final               11.4        0.0     278.2       9.9      22.8      0     0   38094   11.3
   largest endpoint loss, after the ECO: 146.1 ps at in_data[229]_reg/D
   PASS frozen_views: outline, 774 pins, macros and power grid as frozen
   PASS banned_cells: none of 137 banned cells among 38147 instances in build/raq_slice_eco/final.v

The markers did not go. In run A both shorts sat at the pins of new cells
(``hold9164`` and the buffer ``load_slew9131`` beside ``u_data_hi``), and two
reroutes ended at the same markers. In runs B and 1 the buffer's short
stayed through two reroutes. Moved one row down, the buffer took a short at
its other pin. The DEF of run 1 shows no overlap of the two nets at either
of its two markers, and sign-off's routing, DRC and LVS passed on it. Run
2's slew repair changed other nets, and one of its four marker places, an
M3 spacing between ``sin_data[229]`` and VDD, is real.

Sign-off
--------

``signoff run signoff/raq_slice_eco.toml -j 4`` ran on both make runs with
``--out build/so_slice_eco``. Each took about 25 minutes.

.. code-block:: text

   run 2:
   FAIL  frozen       5 of 8 items passed, 94 s
           fail placement: 1814 changes: _27651_ (removed), _27669_ (removed), _27690_ (removed), _27691_ (removed), _27698_ (removed) and 1809 more
           fail logic: 1715 changes: _49164_ (its logic differs from eco__34581__first_level.Y on), ... and 1710 more
           fail listed: 2 frozen.except names that match no change: eco_*, FILLER*
   FAIL  routing      5 of 6 items passed, 954 s
           fail rules/Metal_Spacing/M3: 1 in .../so_slice_eco/routing/violations.txt: VDD and sin_data[229] at 142.156 4.590 um
   FAIL  clocks       8 of 10 items passed, 1103 s
           fail slew/func/TT: 90.615 ps (at most 60), ack_entry[2]_reg/CLK; 1 of 7554 pins over
           fail slew/shift/TT: 90.615 ps (at most 60), ack_entry[2]_reg/CLK; 1 of 7554 pins over
   FAIL  rtl          5 of 6 items passed, 1481 s
           fail registers: 25 of 7573 registers' next states differ from the RTL: u_drain.victim_valid, u_index.best_age[0], ... and 20 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for raq_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL raq_slice_eco (not signed off): 26 passed; failed: rtl, frozen, routing, clocks, record

Run 1 failed the same checks except routing, which passed, and failed
electrical on the two slew pins (``place2369/A`` 0.3264 ns, at most 0.32).
Its slack was +10.1 ps setup and +8.6 ps hold by sign-off's own extraction,
run 2's +11.4 ps and +8.6 ps.

Only routing comes from the repair. The frozen check lists the cells that
the ban removed and split by their frozen names, while its exceptions name
the new ``eco_`` cells, and splitting a three-group cell is more than the
logic item allows. The clock-pin slew comes from the ECO's own route: the
wire of ``clknet_leaf_110_clk_regs``, which clocks ``ack_entry[2]_reg``, has
242 pieces after the ECO's route against 141 frozen, and the repair left it
as it was. The rtl failure is the frozen slice's own (25 registers through
``u_index.s2_entry[1][2]``), and the record item needs a run with
``--record``, which we did not make.


The ECO's own sign-off items on the fifth routed slice
======================================================

We ran the ECO on a copy of the fifth routed slice (``make -o
build/raq_slice/final.odb eco-slice eco-slice-views THREADS=8``, four
threads) and then its sign-off, to clear the three items of the fourth
slice's sign-off that the ECO itself caused: frozen, the clock-pin slew and
routing.

Cause and fix
-------------

Frozen failed on placement because the ban removed every three-group cell
and made two new ones, and because every resized start cell was renamed
``eco_*``. The check prints such a cell as removed under its start name, so
the exceptions ``eco_*`` and ``FILLER*`` matched nothing. The second level
of a split cell now keeps the banned cell's name, place and output net, and
resized start cells keep their names. Start cells are locked while the new
ones are legalized. Where repair made a start cell wider than its gap, it
takes the fastest equivalent legal cell that fits (in run 2, three cells
in the ECO's own repair and two in the route repair, ``_28088_`` from OR3x4
back to OR3x2 among them). Repair removes no buffer. On the fifth slice no start cell
moved or went, so the ``[frozen]`` tables of both levels name no exception.
They keep ports, pins, pin order, outline, placement and the clock tree. The
logic item is left out, with its reason in the file, because a split cell
is more than a resize. The equiv check proves the function instead. The
report now counts start cells resized in place and lists any that moved in
``start_cells_changed.txt``.

The clock-pin slew came from ``ECO_REROUTE=all``, which routed every clock
net again. Clock nets (sig type CLOCK and every net that timing finds on a
clock path, 1,518 on this slice) now keep their wires in both reroute modes
unless a pin on them changed. The global route gives a net with wires no
guide, so such a net must also keep its wires after the global route. In
run 1 the route repair's marker rounds removed the wires of three clock leaf
nets, and they stayed open. Clock nets now keep their wires at the router's
markers too, and both routing sessions fail on any net left without wires.

Run 1 ended at two shorts between frozen clock wires and signal nets, one
of them where the first level of a split cell abutted the clock buffer
``clkbuf_1_0__f__27655_``. New cells of the ECO's own route now keep a site
from their neighbours, as in the route repair, and ECO cells of both
sessions move off the router's markers. The route repair's retry after
DRT-1231 also failed to find ``in_data\[172\]_reg``, because it removes the
escapes that the database keeps. The ECO now looks the name up as printed
first.

Runs
----

Run 1 is the ECO at ``8712b5d``. Its route repair stopped on DRT-1231 and ran
again at ``4006c43``. Run 2 is the whole ECO at ``9859cd2`` in a folder of its
own (``ECO_OUT=build/run2``). Setup, hold and slew are from the ECO's final
extraction, and the clock nets are those whose wires in the final DEF differ
from the frozen DEF.

===== ============= ============= ============ ========= ========= ======== ====== ===================
run   ECO route     route repair  clock nets   setup     TNS       hold FF  slew   sign-off fails
      markers       markers       changed      (ps)      (ps)      (ps)     pins
===== ============= ============= ============ ========= ========= ======== ====== ===================
1     2             4             39, 3 open   -23.6     -526.7    +8.4     2      rtl, routing, lvs,
                                                                                   parasitics, slack,
                                                                                   clocks, electrical,
                                                                                   record
2     0             0             1            -40.1     -735.7    +8.4     0      rtl, slack, clocks,
                                                                                   electrical, faults,
                                                                                   record
===== ============= ============= ============ ========= ========= ======== ====== ===================

Run 2's ``eco.rpt``:

.. code-block:: text

   cells added by the ban 1783, by repair 73, new cells renamed eco_* 1856, start cells moved 0
   net wires destroyed and routed again: 5894 on changed cells, 3 on changed pins, 0 in the global route, reroute all, clock nets kept 1518
   route repair (design, setup, hold): 26 cells new, resized or moved, 49 nets routed again, 0 ECO cells moved off router markers, new cells renamed eco_* 18, start cells moved 0, router markers 0
   stage          setup_wns  setup_tns  setup_ff   hold_ff   hold_ss   slew   cap   cells slvt_%
   frozen              -8.4      -70.5     277.6       5.1      20.0      3     0   35988   10.5
   new RC             -38.1    -1975.3     263.0       5.6      19.8     24     0   35988   10.5
   ban                -37.3    -1849.5     265.6       5.6      19.8     24     0   37771   11.2
   repair_design      -44.5    -3046.8     265.6       5.6      19.8      5     0   37777   11.2
   repair              15.3        0.0     273.7      10.0      19.8      5     0   37844   11.2
   routed             -27.6     -605.8     264.0       8.5      17.2     13     0   37844   11.2
   route_repair        11.0        0.0     264.0       8.5      17.2      0     0   37862   11.2
   final              -40.1     -735.7     264.0       8.4      17.4      0     0   37862   11.2
   largest endpoint loss, after the ECO: 139.7 ps at in_data[51]_reg/D
   start cells: 1805 resized in place, 0 moved or removed (start_cells_changed.txt)
   PASS frozen_views: outline, 774 pins, macros and power grid as frozen

The 1,783 banned instances were all three-group cells, and 1,805 start
cells were resized in place (the 1,783 second levels and 22 cells of
repair). The ECO's route took 42 minutes and ended at no marker, and the
route repair routed 49 nets in 19 minutes, also to no marker. The whole make
run took 68 minutes.

Sign-off
--------

``signoff run signoff/raq_slice_eco.toml -j 4`` ran on each run's folder
(``--out build/so_slice_eco`` and ``build/so_slice_eco_run2``) in about 25
minutes. The three items of the ECO's own:

=============== ========================================= ==========================
item            fourth slice's ECO                        fifth slice's ECO, run 2
=============== ========================================= ==========================
frozen          fails placement (1814 start cells          passes, 6 of 6 items
                removed), logic and listed
clock-pin slew  90.6 ps at TT (limit 60)                  45.8 ps at TT
routing         one M3 spacing marker                     passes, 6 of 6 items
=============== ========================================= ==========================

Run 2:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.040087 ns (at least 0), u_in.in_valid_reg/QN to sout_data[4]_reg/D; 51 of 15715 endpoints miss, by 0.7357 ns in all
   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk_core: 0.056544 ns (at most 0.05555), in_seq[23]_reg/CLK at 0.3342, mean 0.3907; 1 of 902 port registers over
   FAIL  rtl          5 of 6 items passed
           fail registers: 2304 of 7568 registers' next states differ from the RTL: sout_data[0], sout_data[100], sout_data[101], sout_data[102], sout_data[103] and 2299 more
   FAIL  faults       0 of 1 items passed
           fail banned_cell: the command exited with 0 and did not print 'FAIL banned_cells'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for raq_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL raq_slice_eco (not signed off): 25 passed; failed: rtl, slack, clocks, electrical, faults, record; not applicable: antenna, rebuilt, levels

The clock-pin slew now passes at 45.8 ps at TT (``u_drain.g_line[7].line_q[68]_reg/CLK``,
limit 60 ps), against 90.6 ps on the fourth slice's ECO. Frozen, routing and
LVS pass. Hold is +8.4 ps at FF by sign-off's own extraction.

Four of the failures are the fifth slice's own. Its sign-off failed setup
on the same path (-8.4 ps, ``u_in.in_valid_reg/QN`` into ``sout_data``),
port skew at ``in_seq[23]_reg`` and the buffers of the scan outputs. The
sixth routed slice passes all three (record "Sixth routed slice"), and the
ECO has not been run on it. The rtl check compares with the present RTL,
whose drain took a new line buffer data select after the fifth slice, and
the registers that differ include ``sout_data``. The equiv check proves the
ECO's netlist equal to the frozen one. The fault failed because its command
checked the default folder's netlist, not the one that ``-D eco`` names. It
now passes the folder on, and ``--only faults`` passes on run 2's folder. No
``--record`` run was made.

The ECO worsens the in_valid path by 31.7 ps. The route repair's estimate
read +11.0 ps, and the extraction after its route -40.1 ps, on a path
through the repairs' new buffers on ``u_in.in_valid_reg``'s fanout
(``eco_wire8786`` and ``eco_wire8859``) and through ``_28088_``, which the
ECO's own repair made OR3x4 and the placement narrowed back to OR3x2. We
tried a second setup repair around narrowed cells, with the narrowed cells
held at their new size, in a third run of run 2's route repair. It narrowed
two other cells and ended at exactly run 2's figures, so it was not kept.

Run 1 failed routing and LVS on the three open clock nets, for example:

.. code-block:: text

   fail opens: 3 of 38705 signal nets open: clknet_leaf_35__27633_ (u_drain.g_line[3].line_q[135]_reg/CLK on M1 at 118.125 18.502 um does not reach clkbuf_leaf_35__27633_/Y), ...
   fail slew/func/SS: 2 pins over; worst _28097_/B 0.3396 ns (at most 0.32), place2245/A 0.339 ns (at most 0.32)

Its setup read -23.6 ps, with the same worst path, and its clock-pin slew
44.6 ps.


The ECO on the sixth routed slice
=================================

We ran the ECO on a copy of the sixth routed slice (record "Sixth routed
slice", setup +13.3 ps at SS by its own sign-off) with ``make THREADS=8
eco-slice eco-slice-views build/raq_slice_eco/final.gds
banned-cells-slice-eco`` at four threads, with ``-o`` for every frozen file
of the slice, and then its sign-off. The machine was shared, with a load of
8 to 13, so the times below are long.

Runs
----

Run 1 at ``848e1b0`` replaced all 1,892 banned instances (all of three
groups), repaired to +11.5 ps at its estimate and routed every signal net
again in 48 minutes, to no marker (17,217, 1,667, 948, 30, 8 and then 3
violations, 0 after 14 iterations). Its route repair then widened the start
cell ``_29676_`` from INVx1 to INVx2 against the end cap of its row, and
the session stopped:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    _29676_ (INVx2_ASAP7_75t_R) overlaps PHY_EDGE_ROW_223_2_Right_96 (TAPCELL_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The fit of a widened start cell looked only at the next start cell in its
row, and taps, end caps and macros were left out. They now bound the gap as
well. Run 2 at ``7c0f806`` repeated the route repair from run 1's
``routed.odb`` (``-o`` for it and its SPEF as well, since the ECO's own
session had passed the same placement check), where ``_29676_`` took
INVx1_ASAP7_75t_SL. Run 3 at ``c82d628`` repeated the route repair with the
fix below. Setup, hold and slew are from each run's final extraction with
the derived rules, and sign-off read the same setup.

===== =========== ================================ ========== ========= ======== ======== ====== ===============
run   commit      route repair                     estimate   setup     TNS      hold FF  slew   sign-off fails
                                                   (ps)       (ps)      (ps)     (ps)     pins
===== =========== ================================ ========== ========= ======== ======== ====== ===============
1     ``848e1b0`` stopped in its placement         +13.9      --        --       --       --     --
2     ``7c0f806`` gaps bounded by taps and macros  +13.9      +8.6      0.0      +8.0     1      electrical,
                                                                                                 record
3     ``c82d628`` as 2, detoured nets held         +12.3      +8.7      0.0      +8.1     0      record
===== =========== ================================ ========== ========= ======== ======== ====== ===============

Each make run ended at no router marker. The route repair routed 25 nets
again in run 2 and 27 in run 3, in 20 minutes each. Run 3's ``eco.rpt``:

.. code-block:: text

   banned instances found 1892, remaining 0
   cells added by the ban 1892, by repair 70, new cells renamed eco_* 1962, start cells moved 0
   net wires destroyed and routed again: 6018 on changed cells, 0 on changed pins, 0 in the global route, reroute all, clock nets kept 1561
   route repair (design, setup, hold): 650 nets held out of setup repair, 1 of them buffered for slew, 15 cells new, resized or moved, 27 nets routed again, 0 ECO cells moved off router markers, new cells renamed eco_* 13, start cells moved 0, router markers 0
   stage          setup_wns  setup_tns  setup_ff   hold_ff   hold_ss   slew   cap   cells slvt_%
   frozen              13.3        0.0     303.5       5.1      14.0      0     0   36017   12.1
   new RC             -17.2      -93.3     293.0       3.7      10.1      1     0   36017   12.1
   ban                -15.9      -57.5     293.0       3.7      10.1      1     0   37909   13.1
   repair_design      -15.9      -57.5     293.0       3.7      10.1      1     0   37909   13.1
   repair              11.5        0.0     293.0      10.0      19.2      1     0   37979   13.2
   routed               6.9        0.0     291.0       8.2      21.2     10     0   37979   13.2
   route_repair        12.3        0.0     297.5       8.2      21.2      0     0   37992   13.1
   final                8.7        0.0     293.2       8.1      21.1      0     0   37992   13.2
   setup WNS loss before repair 29.2 ps (RC 30.5, ban -1.3), after the ECO 4.6 ps
   largest endpoint loss, RC alone: 34.0 ps at u_index.g_entry[67].state_q[1]_reg/D
   largest endpoint loss, RC and ban: 39.7 ps at u_index.g_entry[122].state_q[0]_reg/D
   largest endpoint loss, after the ECO: 144.2 ps at u_index.g_entry[19].stamp_q[2]_reg/D
   start cells: 1908 resized in place, 0 moved or removed (start_cells_changed.txt)
   PASS frozen_views: outline, 774 pins, macros and power grid as frozen

Route repair estimate against extraction
----------------------------------------

On the fifth slice's ECO the route repair read +11.0 ps and the extraction
after its route -40.1 ps. We repeated that repair's session on run 2's
``routed.odb`` of that ECO (its figures came out the same, -27.6 ps routed
and +11.0 ps after repair) and compared each net that it routed again in
three views: the routed extraction that the repair read, the repair's own
parasitics once it had finished, and the final extraction.

The RC is not the cause. The repair estimates with the derived layer RC,
whose M1 to M7 capacitance is 1.1 times the kit's, and the extraction and
sign-off use the derived rules, whose coupling and fringe tables on M1 to M7
are 1.1 times the kit's in every row (resistance unchanged). Placement
estimates of every net of the routed slice, summed over nets of like size,
agree with the extraction within 10% in capacitance on both the fifth and
the sixth slice. Resistance reads 12% lower to 66% higher, the most on short
nets. No net was left without wires: both routing sessions check for it,
and sign-off's routing check found no open. The wires that the route repair
kept extract the same before and after it, but for their coupling to the
nets that it routed again.

The cause is the repair's parasitics of the nets that it changes. Any move
on a net's driver or loads, a resize, a pin swap or a buffer, drops the
net's extracted parasitics for a Steiner estimate over its pins. On a net
that is routed round a macro the estimate falls far short, and the repair
books the difference as gain. The fifth slice's worst path ran through
``_09640_``, from ``_28096_`` at x 72 um to ``_28097_`` and ``place1661`` at
x 107 um, both at y 79 um. ``u_data_lo`` lies between them (x 87.8 to 104.5
um, y 36.9 to 120.9 um) and blocks M1 to M4, and the slice has no horizontal
layer above M4, so the net runs 127 um round the macro's south end. The
repair swapped the net's pin on ``_28097_`` from B to A:

=========================== ============ ============ ============
net                         routed       repair's     after its
                            (extracted)  estimate     route
=========================== ============ ============ ============
``_09640_`` (swapped pin)   25.2 fF      6.8 fF       25.4 fF
``net8854`` (new buffer)    --           19.5 fF      29.6 fF
``net8861`` (new buffer)    --           8.4 fF       13.7 fF
``sout_data[17]`` (resize)  10.9 fF      7.5 fF       11.0 fF
=========================== ============ ============ ============

In that ECO's final extraction ``_09640_`` adds 78.4 ps of wire delay and
brings 248.1 ps of slew to ``_28097_/A``:

.. code-block:: text

        2   27.9  125.1   59.9  846.3 v _28096_/Y (AO21x2_ASAP7_75t_SL)
                                          _09640_ (net)
                  248.1   78.4  924.8 v _28097_/A (NAND2x2_ASAP7_75t_SL)

On the sixth slice the gap is smaller, +13.9 ps at the estimate against
+8.6 ps (run 2). Its final worst path, ``u_index.insert_reg`` to
``u_root_cg.u_icg/ENA``, read +32.3 ps in the repair's session. The repair
made ``_49163_`` OR5x2 and estimated ``busy`` at 9.7 fF and ``clk_en`` at
7.3 fF (12.0 and 8.1 fF routed). The placement then narrowed ``_49163_``
back to OR5x1 to keep its place, after the repair's figure was taken, and
the extraction read 8.6 ps. Design repair also left ``_27781_/A`` at
322.5 ps (limit 320): its net from ``evt_drop_dup_reg/QN`` crosses
``u_data_lo`` to reach it, 22.3 fF routed, and design repair buffers by the
Steiner tree, which sees a 35 um net.

Fix
---

The route repair now estimates every net from placement and compares it with
the routed extraction before it repairs. Nets routed more than 25% and 1 fF
over their estimate (650 of them on the sixth slice, 680 on the fifth) and
the cells on them are dont_touch during the setup repair, so that no move
there can take the routed wire away. Such a net whose loads come within 10%
of the slew limit after design repair gets a BUFx4f beside its driver for
the loads more than 10 um from it. The eco.rpt line of the route repair
counts both.

In run 3 the setup repair left the held nets alone, and the one buffer
(``eco_detour_buffer18807``, BUFx4f) took ``_27781_`` off
``evt_drop_dup_reg/QN``, so no pin is over the slew limit. The repair read
+12.3 ps and the extraction +8.7 ps, against +13.9 and +8.6 ps in run 2. The
3.6 ps left come from the narrowing of ``_49163_``: both runs' setup repair
made it OR5x2, and the placement took it back to OR5x1 after the repair's
figure was taken. We tried taking that figure after the placement, in a
session of our own on run 1's routed database. The nets of the cells that
the placement had moved or narrowed were then left without parasitics (48
drivers unannotated), and hold read -30.7 ps, so the figure stays where it
was. On the fifth slice's routed database, a session of our own with the
held nets (680 nets, 2,519 cells) and without the slew buffer left
``_09640_`` and its cells untouched and read +11.0 ps at the estimate. It
was not routed.

Sign-off
--------

``signoff run signoff/raq_slice_eco.toml -j 4 -D frozen=build/raq_slice -D
eco=build/raq_slice_eco -D kit_update=build/kit_update`` ran on run 2
(``--out /var/cache/portumna-raq/so_ecos6``, 25 minutes) and on run 3
(``--out /var/cache/portumna-raq/so_ecos6_run3``, 24 minutes), and once
more on run 3 with ``--record`` (``--out
/var/cache/portumna-raq/so_ecos6_record``, 22 minutes), which wrote the
``raq_slice_eco`` rows of ``runs/signoff.csv``.

.. code-block:: text

   run 2:
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _27781_/A 0.3225 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _27781_/A 0.3225 ns (at most 0.32)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for raq_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL raq_slice_eco (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels

   run 3:
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for raq_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL raq_slice_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

   run 3, --record:
   SIGNOFF PASS raq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off's extraction read setup +8.6 ps and hold +9.1 ps on run 2, and
+8.7 ps and +9.1 ps on run 3, where the electrical check passes. Frozen,
routing, LVS, DRC, equiv, IR, power, the clock checks and the banned-cell
fault pass in both. The ECO on the sixth slice is signed off by the recorded
run.

The rtl check passes too. Every RTL file that the sixth slice was
synthesized from equals today's (the hashes in its ``synth.inputs``), so
the drain's new line buffer data select, which failed the fifth slice's ECO
on rtl, is in it. The sixth slice's own sign-off fails rtl, with 538
registers' next states differing from the RTL (record "Sixth routed slice"),
and why the ECO's netlist passes the same comparison was not looked into.


Failed or not checked
=====================

For the sixth slice's ECO:

* The route repair still takes its setup figure before its placement, which
  narrowed ``_49163_`` back to OR5x1 in runs 2 and 3, so the estimate stays
  3.6 ps above the extraction. Taken after the placement, the figure lost the
  parasitics of 48 drivers.
* The held nets and the slew buffer ran end to end only on the sixth slice.
  On the fifth slice's routed database they ran up to the repair's estimate.
  The 25% and 1 fF bounds rest on these two slices and were not varied.
* The ECO's own session (``eco.tcl``) makes no estimate. Its log prints
  ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
  three times, so its ban and repair rows time every changed net without
  wire, although its comment says that they are estimated from the new
  layer RC. It was left as it is, since a change there repeats the hour-long
  session and its full route.
* Runs 2 and 3 reuse run 1's ``routed.odb``, made before the placement fix.
* The run table in ``runs/README.rst`` has no rows for these runs yet. The
  recorded figures are the sixth slice's, and a new frozen slice needs its
  own ECO run and record.
* The top's ECO was not run on the sixth slice's views.

For the fifth slice's ECO:

* Setup misses by 40.1 ps on the fifth slice's own in_valid path, and the
  route repair's estimate was 51 ps better than its extraction there. The
  cause was found later (section "The ECO on the sixth routed slice",
  "Route repair estimate against extraction").
* Port skew, the scan outputs' buffers and rtl fail on the fifth slice's
  own causes and were not worked on. No ``--record`` run was made.
* The fault's new command ran only in ``--only faults``, not in a whole run.
* A start cell that no fitting cell can replace still moves. It is then
  listed in ``start_cells_changed.txt``, and the frozen check fails until
  the ``[frozen]`` table names it. This did not happen on the fifth slice.
* The top's ECO and its sign-off were not run, so its ``[frozen]`` table is
  untried.

For the fourth slice's ECO:

* Run 2 ends at 8 router markers in four places, one of them the M3
  spacing that sign-off's routing check fails. Run 1 ends at 2 markers with
  routing clean, but 2 pins 6.4 ps over the slew limit. Neither run meets
  every target; the build folder holds run 2.
* The frozen, clocks, rtl and record checks fail for the reasons above and
  were not worked on. No ``--record`` run was made.
* The repair on the routed database was not run on the top, whose ECO has
  not run. ``flow/pnr/route_repair.tcl`` still has its own copy of the shared
  procedures.
* Hold at FF is +9.9 ps in run 2, under the repair's 10 ps margin, and the
  largest endpoint loss moved to ``in_data[229]_reg/D`` (146.1 ps), on the
  net at the M3 marker. Neither was looked into.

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

The ECO on the seventh routed slice
===================================

The seventh slice is the one signed off (record "Seventh routed slice"), and
its ECO was started with the scripts of commit ``9d65d56`` (the same ECO
scripts as run 3 above) in a build folder of its own. At this record's
writing it stood in its route repair's detailed route, at 4 router markers
after the 11th iteration; nothing after that stage, and no sign-off, had run.
Its stage table so far:

.. code-block:: text

   frozen       setup WNS    18.3 ps (FF  279.1), TNS       0.0 ps, hold WNS    5.8 ps FF   12.9 ps SS, 0 slew 0 cap, 35610 cells, 10.3% SLVT
   new RC       setup WNS   -12.3 ps (FF  261.3), TNS     -31.0 ps, hold WNS    1.5 ps FF   10.0 ps SS, 10 slew 0 cap, 35610 cells, 10.3% SLVT
   ban: 1899 banned instances
   repair       setup WNS    16.0 ps (FF  261.3), TNS       0.0 ps, hold WNS   10.0 ps FF   17.9 ps SS, 3 slew 0 cap, 37540 cells, 11.1% SLVT
   1529 of 1529 clock nets keep their frozen wires
   routed       setup WNS    14.2 ps (FF  263.7), TNS       0.0 ps, hold WNS    8.4 ps FF   18.7 ps SS, 27 slew 0 cap, 37540 cells, 11.1% SLVT
   791 nets routed over 25% above their placement estimate and 3248 cells on them are kept out of the setup repair
   route_repair setup WNS    14.2 ps (FF  293.6), TNS       0.0 ps, hold WNS    8.4 ps FF   18.7 ps SS, 0 slew 0 cap, 37559 cells, 11.1% SLVT

The new RC takes 30.6 ps of the frozen slice's setup at SS (the trial ECO's
plan allows 55 ps), and the repair before the route recovers it to +16.0 ps.
The full route of the ECO took 69 minutes at four threads.
