===========================
Top on the seventh slice
===========================

This record takes the top from its routed database on the sixth slice's views
(the write queue of three beats, record "Top on the write queue and the
sixth slice") to a pass on the seventh slice, the first slice that signs off
(record "Seventh routed slice"). It reads what the routed top shows and
names the causes that the next passes must remove.

The routed top on the sixth slice
=================================

The global-route database of the record "Top on the write queue and the
sixth slice" was routed in detail. The router converged in six iterations:

========= ======= ====== ====== ==== ==== ===
iteration 0       1      2      3    4    5
========= ======= ====== ====== ==== ==== ===
markers   15,904  3,183  2,802  112  6    0
========= ======= ====== ====== ==== ==== ===

.. code-block:: text

   [INFO FLW-0070] route slow: setup WNS -165.0 ps, TNS -7794.9 ps, hold WNS -33.3 ps
   [INFO FLW-0070] route fast: setup WNS 150.2 ps, TNS 0.0 ps, hold WNS -31.9 ps
   [INFO FLW-0071] route: 173 endpoints below 0 in setup, 271 in hold

The repair on the routed database stopped at its first move:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_refill_engine.intake_valid\[2\]_reg/QN' and net '_00919_' at grid (158745, 133665): found route to 1 pins, expected 2

The net has three pins. Its driver and the load ``place4315/A`` stand in one
routing cell, and the repair builds a tree for the net from the global
routes, in which that load is not found. A repair without the buffering moves
(sizing, threshold swaps, pin swaps and cloning alone) stopped with the same
error on the same net, so the tree is built for more than rebuffering, and
that step was taken back out. The routed top still has no repair.

What the routed paths show
==========================

Two structures give every setup miss of more than 100 ps, at every pass since
the write queue:

- The egress merge's two output slots drive ``out_`` through a 2:1 select on
  ``read_slot``, whose register fans out to the whole line. The slots stand
  in the channel between slices 2 and 3 at about x = 206 um, and the east
  pins at x = 336 um; the select, its buffer tree and the 130 um run to the
  pins share the output budget. At the routed top, ``seg_bytes[1]_reg`` into
  ``slot_line[393]`` also carried a hold buffer (``HB4xp67``, 171 ps at SS)
  that the hold repair put on a net whose functional hold slack at FF is
  +146 ps with it.
- The refill engine's intake registers stand beside each slice's pin corner
  (x = 113 and 223 um in the channel), its slot registers in the column
  (x = 169 um, y = 195 um), and the path from ``intake_valid[2]`` into
  ``g_slot[*].seq`` runs about 120 um through eight levels of logic. Its
  ``AOI21x1`` drove 31.7 fF at 342 ps of slew behind five wire buffers.

The tree at the routed top puts the core clock's registers far apart at SS:

============================ ====== ======== ======== ========
registers                    count  first    mean     last
============================ ====== ======== ======== ========
ungated                      776    485.9    503.0    553.3
behind clock gates           4,211  194.1    545.1    733.8
spill engine beat 0          288    677.0    701.8    733.8
spill engine beats 1 and 2   576    576.1    603.4    637.0
============================ ====== ======== ======== ========

(The gated count includes the 80 registers of ``clk_fab``, 194 to 204 ps.)
At the tree's estimate the three beat groups stood together at 587 to
593 ps; the route added 100 ps to beat 0, whose gate stands in the north
strip over slice 0 and whose leaf reaches it past the staging macro. The
input ports time from the registers' mean arrival, so ``in_seq`` into the
ingress entries, clocked 100 ps after that mean, missed hold by 33.3 ps.

A trial at the tree moved every clock gate that stood more than 20 um from
its registers onto them before the tree (16 gates, 30 to 108 um). At the
tree's estimate it changed nothing that matters: the gated registers' mean
went from 522.3 to 518.0 ps with the same spread (60 ps standard
deviation), the beat groups from 587 to 593 ps to 589 to 595 ps, hold from
-57.4 to -55.1 ps and setup from +11.4 to +0.1 ps. It was not kept.

The top on the seventh slice
============================

The top was synthesized again (``-nordff`` applies to both levels) and taken
from its floorplan on the seventh slice's views, with the flow as on the sixth
slice. At placement setup read
-21.4 ps (``m_axi_wdata``), after the tree -14.0 ps and hold -84.6 ps (the scan
paths into the spill engine's beat registers, across gated branches). The
first global route had no overflow.

.. code-block:: text

   [INFO FLW-0070] global_route_unrepaired slow: setup WNS -545.8 ps, TNS -21212.7 ps, hold WNS -213.0 ps
   [INFO FLW-0070] global_route_unrepaired fast: setup WNS -195.2 ps, TNS -197.3 ps, hold WNS -193.4 ps
   [INFO RSZ-0046] Found 2060 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0070] global_route slow: setup WNS -428.6 ps, TNS -38285.5 ps, hold WNS 11.2 ps
   [INFO FLW-0070] global_route fast: setup WNS 16.8 ps, TNS 0.0 ps, hold WNS 2.1 ps

Setup repair reached +7.1 ps at its own estimate, and the hold repair that
followed took setup to -428.6 ps. The worst path, ``u_spill_engine.job_bytes[3]``
into ``beat_held[274]``, now runs through four ``HB4xp67`` delay cells; one of
them drives 16.6 fF of wire at 391 ps of slew and takes 287 ps. With placement
parasitics the same path reads +56.8 ps, so the loss is the delay cells on
long wires. The hold repair put them there for hold misses of up to 213 ps,
which the skew between the tree's branches makes (previous section). The
detailed route was started and stopped at once, since setup was far from met
(run table, top-38 to top-41).

A second trial at the tree, on this pass's placement, put delay buffers
(``BUFx2``, one for each 17 ps of lead) in front of each gate of the core
clock whose registers stood more than 20 ps ahead of the latest branch, and in
front of the ungated registers' tree. At the moment of the step the branch
means went from 492.5 to 572.6 ps to 553.3 to 580.0 ps (86 buffers). After
the stage's repair and legalization, however, the spill engine's beat banks,
whose gates had taken buffers too (three in front of beat 0's), stood at 651 to 661 ps, 85 ps after
the other registers' mean of 577 ps; hold repair met 4,001 endpoints instead
of 3,226 and inserted 965 delay cells instead of 473, and hold read -90.1 ps
against -84.6 ps (setup +0.9 ps against -14.0 ps). The beat gates' own delay
grew to 105 ps behind the weaker buffer. It was not kept; the step has to
measure each branch after the cells that follow it are placed, and take the
gate's own delay into account.

What the next pass needs
========================

- A clock structure for the top with a common path before the split into the
  register tree and the gated branches, and the gated branches balanced with
  the registers, so that the port registers stand within the port-skew limit
  and hold repair has misses of a few tens of ps rather than 200 ps.
- Delay cells for hold only beside their loads: a hold fix that drives a
  long wire costs setup on every other load of that net.
- The egress output: the line that ``out_`` shows should come from registers
  near the east pins, with no select between them and the pins.
- The refill engine's path from each intake into the slots (about 120 um and
  eight levels).

Not done: the top's detailed route, repair and sign-off on the seventh slice.
The repair on the routed top is blocked by RSZ-0074.
