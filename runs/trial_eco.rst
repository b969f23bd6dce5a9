===========================
Trial ECO of the kit update
===========================

The kit update bans every SLVT cell of xp33 drive and every AO, AOI, OA and OAI
cell with three input groups, and it raises the unit capacitance of M1 to M7 by
10%. We ran the ECO script on both levels before they were routed, to learn how
much setup margin the frozen design has to keep (design review, finding R11).

Kit update
==========

``make kit-update`` derives the update from the installed kit. It reads the 46
Liberty files that the flow reads (AO, INVBUF, OA, SIMPLE and SEQ groups in
RVT, LVT and SLVT, at SS, TT and FF) and the kit's layer RC.

A cell belongs to a family by its name, which is AO, AOI, OA or OAI followed by
its group sizes. Its groups are its input pins grouped by letter in the Liberty,
so A1, A2 and A3 form one group and B alone forms another. For every such cell
the script checks over all input values that the Liberty function is the
family's two-level function of exactly those groups, and it stops if one is
not. A cell is banned when it has three groups. The compound cells A2O1A1I,
A2O1A1O1I and O2A1O1I belong to none of the four families and stay, except as
SLVT xp33.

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

The 13 cells under both rules are the SLVT xp33 cells of AOI and OAI with three
groups. The layer RC is the kit's with 1.1 times the capacitance on M1 to M7.
The signal and clock wire averages are scaled alike because they fit routes on
those layers. Resistance and vias are unchanged.

Runs
====

Neither level had a routed database yet. The slice ran on its clock-tree
database and the top on its placed database, which has no tree, so the top was
timed with ideal clocks. Both corners were loaded with the func SDC. Setup is
read at the slow corner and hold at the fast corner. Each three-group instance
became two legal cells in its place (for example OA211 as OA21 followed by
AND2), with the group that holds the latest input on the second level. Only the
new and resized cells were legalised. Repair used the flow's margins of 10 ps.

Slack before and after comes from one estimator in each run. The table gives
placement estimates for both levels and a global route for the top. The slice
was not measured at global route, because two attempts were stopped. With the
router's default settings the run was still in the incremental route after the
ban at 82 minutes, and with timing left out of the router's cost its first
global route had not finished at 21 minutes.

============================== ============ ============ ============
figure                         slice, tree  top, placed  top, placed
                               placement    placement    global route
============================== ============ ============ ============
banned instances found         2,761        1,761        1,761
remaining after the ECO        0            0            0
cells added by the ban         2,761        1,761        1,761
cells added by repair          207          829          816
setup WNS baseline (ps)        -3.1         -11.8        -26.3
setup TNS baseline (ps)        -3.1         -36.4        -93.1
setup WNS, ban (ps)            -31.4        10.9         -8.2
setup WNS, ban and RC (ps)     -58.5        -7.0         -27.7
setup TNS, ban and RC (ps)     -1,832.4     -26.8        -114.3
setup WNS after repair (ps)    12.2         39.4         19.4
setup TNS after repair (ps)    0.0          0.0          0.0
largest endpoint loss (ps)     93.5         54.0         59.0
hold WNS after repair (ps)     10.0         7.5          9.2
SLVT share before, after       9.9%, 10.4%  5.1%, 6.6%   5.1%, 6.6%
run time, 4 threads            2 min 12 s   57 s         4 min 38 s
============================== ============ ============ ============

The banned instances by family were 2,260 OA, 404 AO and 97 AOI in the slice
and 1,018 OA, 717 AO and 26 AOI at the top. No OAI and no SLVT xp33 instance
was found, because synthesis leaves out every xp drive (each three-group OAI
cell of the kit has one) and repair leaves out xp33. The largest share is OA211
(2,209 in the slice, 1,004 at the top).

Setup loss
==========

Before repair the slice lost 55.4 ps of WNS, 28.3 ps from the split cells and
27.1 ps from the new capacitance. The largest loss on a single endpoint was
93.5 ps (``sout_data[212]_reg/D``), and the capacitance alone cost an endpoint
up to 34.9 ps. At the top the ban made the worst path faster (from -11.8 to
10.9 ps with placement estimates), so its WNS shows no loss. Its largest
endpoint loss was 54.0 ps, or 59.0 ps at global route, on the refill engine's
beat counters (``u_refill_engine.slot_beats[16]_reg/D``).

.. code-block:: text

   baseline     setup WNS    -3.1 ps, TNS      -3.1 ps, hold WNS   -2.5 ps, 38703 cells, 9.9% SLVT
   ban          setup WNS   -31.4 ps, TNS    -356.6 ps, hold WNS   -2.5 ps, 41464 cells, 10.5% SLVT
   ban and RC   setup WNS   -58.5 ps, TNS   -1832.4 ps, hold WNS   -2.8 ps, 41464 cells, 10.5% SLVT
   after repair setup WNS    12.2 ps, TNS       0.0 ps, hold WNS   10.0 ps, 41671 cells, 10.4% SLVT
   largest endpoint loss, ban and RC: 93.5 ps at sout_data[212]_reg/D

A path of the frozen design with less than about 95 ps of setup slack can
therefore fail after the update until repair runs. That is close to the 60 to
70 ps that finding R11 estimated for a path with two split cells, and well over
the 33 ps of uncertainty. Repair closed setup on both levels, with 207 cells in
the slice and 816 to 829 at the top, and hold stayed at the 10 ps margin or
near it.

Runs on the first routed databases
==================================

The trial then ran on the first routed database of each level (``final.odb``
of the first routed pass, kept aside before the second pass rebuilt them),
with ``make trial-eco-slice`` and ``make trial-eco-top``, ``ECO_PARASITICS=
placement``, four threads. The global-route estimate was tried first on the
slice and stopped in repair:

.. code-block:: text

   [INFO FLW-0080] global_route parasitics, 39032 nets with guides in the database
   [INFO FLW-0080] baseline     setup WNS   161.4 ps, TNS       0.0 ps, hold WNS  -76.2 ps, ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43224_/Y' and net
   '_08248_' at grid (43605, 70965): found route to 1 pins, expected 2

The slice's stored routes overflow over the data macros, and their estimate
read +161.4 ps where the extracted parasitics read -236.4 ps, so it is no
baseline. With placement estimates on both levels:

============================== ============ ============
figure                         slice,       top,
                               routed       routed
============================== ============ ============
banned instances found         2,848        1,761
remaining after the ECO        0            0
cells added by repair          248          36
setup WNS baseline (ps)        4.5          -52.8
setup WNS, ban (ps)            2.6          -34.2
setup WNS, ban and RC (ps)     -14.5        -59.8
setup WNS after repair (ps)    -6.0         -43.2
WNS loss before repair (ps)    19.0         7.0
largest endpoint loss (ps)     65.9         59.0
largest loss from RC alone     32.1         40.4
hold WNS after repair (ps)     10.0         10.0
============================== ============ ============

The same trial on the second routed slice (record "Second routed slice"),
``make trial-eco-slice ECO_PARASITICS=placement``, found 1,812 banned
instances; the worst slack fell from 8.7 to -19.5 ps (28.2 ps, all of it from
the capacitance), the worst endpoint lost 46.0 ps
(``u_flow_ctx.write_bitmap[56]_reg/D``), and repair ended at +12.8 ps with
hold at 10.0 ps.

The first routed slice's worst endpoint was ``u_index.s1_ok[5]_reg/D`` and the top's
``ahb_access_rdata[19]_reg/D``. The losses are smaller than on the tree
database (55.4 ps of WNS, 93.5 ps at an endpoint), so the specification keeps
the earlier, larger figures as the margin. Placement estimates do not see the
detours that the routed slice took, so these runs measure the update's cost,
not the routed slack.

Failed or not checked
=====================

* No run read extracted parasitics: the runs on the routed databases used
  placement estimates. The changed nets got no detailed route, so the capacitance was scaled in the layer RC only and the
  extraction path (OpenRCX with scaled capacitance) did not run.
* The top's hold figures come from ideal clocks and only show that repair can
  add hold buffers. Its SRAMs and the slice views have typical-only or abstract
  timing, so all figures are estimates.
* The SLVT xp33 swap ran only on the faulted case, where 19 cells made xp33
  were swapped to larger SLVT drives.
* The split patterns were each proven against the Liberty functions over all
  input values, but no equivalence check of the patched netlist was run.
* The trial writes its database without fill, because the flow's fill cells
  (RVT only) stop ``filler_placement`` with DPL-0050 (no fillers for LVTN) on
  these databases.
* ``make trial-eco-case`` makes two banned instances dont_touch. The trial then
  stops with ``FAIL banned_instances: 2 remain after ban (AO211x2_ASAP7_75t_SL
  1, NOR2xp33_ASAP7_75t_SL 1)`` and a non-zero exit, as it must.
