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
