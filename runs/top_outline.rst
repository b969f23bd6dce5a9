==============================
Top outline on the corner pins
==============================

With every slice pin in the slice's south-east corner, the four pin corners
meet at the centre of the top, and the column no longer has to reach the
pins along its height. We tried to shrink the top to the outline goal of
83,000 um² and the specification's 54% starting utilization of the column
and channels: a column of 44.25 um (the staging macro and its pin channel),
a 2.7 um channel between the slice rows and no north strip, which works out
at 336.47 x 246.51 um (82,944 um²). Each trial ran floorplan, grid, scan and
placement outside the flow, at three threads, on the top's netlist with a
slice abstract written from the new slice's global-route database and the
second pass's slice timing views.

======= ============================================================ ===================================
trial   change                                                       global placement
======= ============================================================ ===================================
T1      82,944 um² outline, rows cut 2 um round every macro, so      diverged after about 1,600
        none in the channel (52.7% of the free rows)                 iterations
T2      as T1, rows up to the slices' edges, so 10 rows fill the     diverged after about 1,600
        channel (43.4%)                                              iterations
T3      as T2, without routability-driven placement                  stopped at iteration 350:
                                                                     ``GPL-0305 RePlAce diverged``
T4      as T2, without timing-driven placement                       diverged
T5      as T2, the staging macro lowered by 40 um to give the AXI    diverged
        logic rows at the north end of the column
T7      as T2, every top cell fenced into the column                 converged, -4,371 ps at
                                                                     placement, detailed placement
                                                                     failed (``DPL-0017``)
T8      10.8 um channel and a 6.48 um north strip (87,850 um²)       converged, +55.4 ps, 43.3%
T9      5.4 um channel and a 6.48 um north strip (86,033 um²)        converged, +74.7 ps, 49.3%
======= ============================================================ ===================================

A picture of T2's placement stopped early at 45% overflow shows why. The
ingress logic is pulled toward the ``in_`` pins on the west edge and sits
over ``u_slice0`` and ``u_slice1``; the AXI logic sits over the north ends
of ``u_slice0`` and ``u_slice2`` and over the staging macro, and the egress
logic over the east slices. None of that area has rows, and the placer's
density force has to carry hundreds of cells across a slice to the nearest
row. The run with the column fence converged only by spreading the column's
cells over its whole height (HPWL from 3.9e5 to 8.5e5 um), which gave
-4,371 ps.

The flow takes T9: rows in the channel and along the north edge near the
ports, each only as tall as the port logic needs. It misses the outline goal
by 3.7% and the utilization by 4.7 points; both stand in the pending list
with this record. Not tried: port registers of the ingress and egress moved
into the column by hand, which would lengthen the unbuffered wires from the
edge pins to about 146 um.

Global route on the corner pins
===============================

The flow's third pass of the top, on T9's outline and the third slice's
views, went through placement (+58.5 ps), the tree (setup +4.5 ps, hold
-7.7 ps after repair) and into global route, whose extra congestion
iterations had not ended after 25 minutes, when we stopped it. A short
global route of the same tree database (two congestion iterations, outside
the flow) shows the cause:

.. code-block:: text

   M4              318739        114410           35.89%             6 /  0 / 2754
   M6              904707        220884           24.41%             6 /  0 / 21703
   Total          3859478        843351           21.85%            23 / 15 / 27197

Of the overflowed gcells, the most lie in x 100 to 220 um and y 80 to 160 um,
at the four slices' pin corners and the column between them, and the nets
behind them are ``sout_data`` (996), ``sin_data`` (256), ``in_data`` (208) and
``out_data`` (197). Each slice's 512 line data pins stand along its channel
edge, so all 1,024 wires of the two slices on one side of the column must
cross the column's edge on horizontal layers within a few tens of microns of
the channel, on M6 over the slices and on M2 and M4 in the channel.

========= ================================================================ ==========
trial     change                                                           overflow
========= ================================================================ ==========
(flow)    T9's outline, ``in_`` and ``out_`` M6 pins centred on the channel   27,197
T12       as the flow, those M6 pins in two rows 45 um above and below        25,626
          the channel, away from the slices' pin bands
T12b      as T12, global-route layer adjustment 0.05 on M6 and M7             22,231
          instead of 0.25
T13       as the flow, with the channel at 11.88 um, the most under the       13,840
          12 um allowed (M6 9,399, M4 2,911)
T14       a slice placed with ``sout_data`` and 110 control pins up the east  12,704
          edge (to y 36.1 um) and ``sin_data`` with the other control pins
          along the south edge (from x 98.7 um), the flow's 5.4 um channel
T15       as T14, with the 11.88 um channel                                   2,619
========= ================================================================ ==========

The flow's own global route of T12, with its fifteen congestion iterations,
took 26 minutes and left 5,531 overflows (M6 4,089), with -405.9 ps of setup
and -210.6 ps of hold on the route's estimate from the detours, before
repair; it was stopped there.

Neither moving the edge buses' pins nor more capacity on M6 and M7 removes
the overflow, and the widest channel allowed only halves it, so its cause is
the slices' pin arrangement as the top sees it, not the top's own buses. In
T14 and T15 the slice's output data leaves on the port edge, where each wire
enters the column on a track of its own, and only the input data stands on
the channel edge; the slice for these two was taken only to placement, with
its abstract written from the placed database. T15's 2,619 overflows after two
congestion iterations, against 13,840 for the same channel with the flow's
slice, make this the arrangement for the next pass of both levels. Its slice
has not been routed, and the output data pins then take the east edge up to
1 um under ``u_data_hi``.
