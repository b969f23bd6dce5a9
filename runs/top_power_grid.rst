==============
Top power grid
==============

The second routed top (record "Second routed top") failed static IR at 5.02%
on VDD and 4.63% on VSS against the top's 2%, and its DRC and LVS showed four
classes that the grid and the pins caused. We redesigned the top's grid and
the edge pin rules, rebuilt the grid over that routed database and over its
floorplan, and measured both. The top was not routed again.

IR drop
=======

The check's own output in the whole run's ``ir`` folder shows where the drop
was taken. The worst nodes were the slices themselves (35.1 mV at
``u_slice2``, 32.4 mV at ``u_slice0``), while the worst top cell read
27.7 mV. Two things added up.

* The feed. Each bump fed one 1.6 um point on one M9 strap, and M9 straps
  1.6 um wide at the kit's 0.401 ohm a square carry 0.25 ohm per um. The
  busiest M9 segment next to a feed point carried 11.8 mA.
* The slices. The analysis sees a slice as a block whose current enters at
  the middle of each of its 50 M5 straps per net (y 61.02 um and 193.32 um),
  and an M5 strap 0.12 um wide has 3.86 ohm per um. On the 25 um mesh the
  nearest M8 strap of a net was up to 12.5 um from that point.

Fed from 16 um pads instead of points, the old grid still read 3.61% and
4.05% (a scratch ``analyze_power_grid`` run at the kit's resistances, not
sign-off). The grid itself had to change.

The new grid keeps the rails and the M5 straps, and makes the mesh 2 um
straps in pairs 1 um apart, M9 on a 10 um pitch, and M8 laid from the slice
rows: a pair centred on each row's middle, 14 pitches of 9.45 um between the
two rows so that one pair falls in the middle of the channel, and one more
pair over the north strip. ``pdn_top.tcl`` finds the slices by query, so the
pattern follows the outline. Each bump is a 16 um pad that feeds every M9
strap of its net under it at 2 um steps (``scripts/bump_sources.py``, 120
points a net). Scratch runs on the way, same database and feed:

=============================================== ======== ========
grid                                            VDD      VSS
=============================================== ======== ========
old mesh, 1.6 um on 25 um                       3.61%    4.05%
1.6 um straps on 12.5 um                        2.50%    2.34%
2 um straps on 12.5 um                          2.08%    2.02%
M8 pairs on the slice middles, 12.5 um          1.82%    1.84%
same with 8-row stacks at 78 nm                 1.72%    1.74%
same on a 10 um pitch (the grid taken)          1.20%    1.36%
=============================================== ======== ========

Sign-off's ``ir`` check then ran (``signoff run --only ir``) on the second
routed top with its grid replaced by the committed ``pdn_top.tcl``, through a
temporary configuration that includes the locked limits, reads the slice's
19.3 mW from the slice's own whole run, and takes the new feed points:

.. code-block:: text

   drop/VDD  1.3873 % (at most 2), 9.71 mV at u_slice1 (73.926, 61.05)
   drop/VSS  1.5174 % (at most 2), 10.6 mV at u_slice1 (73.734, 61.051)

======================== =============== =================
                         before          after
======================== =============== =================
VDD                      5.02%           1.39%
VSS                      4.63%           1.52%
worst node               u_slice2        u_slice1
feed points a net        15              120
M8 and M9 straps         1.6 um, 25 um   2 um, 9.45/10 um
======================== =============== =================

With the slice's own 0.24% the worst sum is 1.76% against the 3% of the
requirements.

DRC and LVS classes
===================

We rebuilt the grid on the floorplan database with the new pin rules, held
the geometry with a short odb query, and ran the flow's KLayout deck on six
windows of the grid's GDS (north strip, east and west channel ends, south
column edge, column and slice interiors) for the new grid, and on the east
and south windows for the second pass's grid. The windows carry no signal routing,
and the flow's GDS has pins on a datatype that the deck does not read, so the
pin classes rest on the odb query. Of the rules that the whole run failed, the
new grid's windows show none. What they do show is either in the old grid's
windows too (cells cut at the window edges, and V5.M6.AUX.2 and V7.M8.AUX.2
on every stack, which the whole run reports by the thousand without failing
them), or V8.W.1 on M8 to M9 vias that the windows cut through (the vias'
cuts are 40 by 40 nm, the width the rule asks for).

M6.W.2 (651 markers, M6 wider than 640 nm). Every marker is 54 nm by
1,536 nm, in rows that match the M8 straps (for example y 183.95 to 185.49 um
under the VDD strap at 183.92 to 185.52 um). They are the M6 pads of pdngen's
stacks from the M5 straps to M8: 14 rows of cuts across the 1.6 um M8 strap
leave a pad 1.536 um tall on a horizontal layer whose vertical width may not
pass 640 nm. The second pass's grid has 2,615 of them. The stacks now take
eight rows at a 78 nm cut pitch, so the pads are 0.6 um tall (6,328 pads, none
taller). The old grid's east and south windows gave 20 and 16 M6.W.2 markers,
the new grid's windows none.

M4.S.1, M4.S.2, M4.AUX.3 and the router's M4 markers at the egress pins
(x 338 um). The top's M5 pattern (offset 1.5 um, pitch 2.976 um) put its last
VDD strap at x 338.19 to 338.31 um, flush with the core edge. The slice
abstract leaves its outer 0.54 um free of obstruction, so pdngen ran that
strap the whole height of the east column, and its rail stacks in the channel
put M3 and M4 pads 30 nm from the M4 pins at x 338.34 um. The pattern is now
centred in the core with at least 1 um to spare, which leaves 2.2 um at each
edge. Before, the nearest supply shape on a pin's own layer was 38 nm away
(M4, east edge); now it is 150 nm.

North edge (M5 and M6 to M7 spacing, 48 M7 end-of-line keep-outs, the V6
spacing at x 94.2 um, and the LVS short of VDD to VSS through
``m_axi_rdata[160]`` and ``m_axi_rdata[222]``). The last M8 VDD strap ran
along the die edge (y 258.92 to 260.52 um), and its stacks' M6 and M7 pads
reached y 260.51 um, 70 nm from the pins at 260.58 um. The M5 read data pins
also stood on the M5 straps' tracks: ``m_axi_rdata[222]`` at x 183.552 to
183.576 um over the VDD strap at 183.438 to 183.558 um, so its wire could
only leave the pin through the strap. The last M8 pair now ends 1 um below
the core's north edge, and north and south pins skip every track within
0.1 um of a top M5 strap. The south edge's M5 spacing markers (``ahb_*`` and ``scan_out``
against VSS at y 0.3 um) had the same cause.

Not checked
===========

The top was not routed with the new grid and pins, so the router's markers,
the deck's count on the whole layout and LVS are not measured, and the pending
rows for ``raq_top:ir``, ``drc``, ``routing`` and ``lvs`` still describe the
second pass. The new stacks block M6 tracks in bands 0.6 um tall under each
M8 strap, about 13% of the M6 tracks over the slices, against about 12% for
the second pass's grid. The egress M6 pins cross the channel's pair of
stacks near the east edge, which only a route will judge. One V4 spacing
marker inside ``u_slice0`` (x 113.1 um, y 201.0 um) was not diagnosed. Current
density was not judged (ASAP7 gives no limit). The feed pattern is an
assumption until the chip gives its bumps.
