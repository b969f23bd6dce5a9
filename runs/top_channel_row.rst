=====================================================
Top without the channel row under the north slices
=====================================================

This record follows the record "Top routes on the upper layers". Its whole
sign-off run (run row top-49) left three classes on the top that the route
repair cannot reach: the VSS rail of one row, the port registers' skew once
routed, and the clock-path slew at the slices' clock inputs. Each was traced
to a cause before the tree, and the three fixes went into one run from the
floorplan on (seventh slice's views, eight threads, rows top-50 to top-53).
The repair on the routed database of row top-48 with the fixes of commit
``9668651`` was stopped in its second session to free the memory for this
run, and has no result.

The channels' top row
=====================

The channel rows run on the core's 0.27 um row grid, and the north slices
stand at y = 133.68 um, 0.03 um above the top edge of row 493 (133.38 to
133.65 um). The top's M5 straps cannot come within the spacing rule of a
slice's obstruction, and pdngen ends each strap at the last rail that it
reaches with a via: the VSS straps at 133.133 um, the VDD straps at
133.403 um. Row 493's VSS rail at 133.65 um therefore had no via to the grid
outside the column and was fed through up to 146 um of M1 and M2 rail, which
sign-off's drop analysis read as 240 mV (34.2%) at the west edge. The south
slices end 0.24 um below the channel's first row, whose rails both reach a
strap.

The floorplan now cuts every row whose top edge lies less than a row's
height below a north slice, over the slice's width (``floorplan_top.tcl``).
In the column, where no slice stands above, row 493 remains, and its rails
meet the column's straps. On the new power grid database the channel's top
row is row 492 (133.11 to 133.38 um), whose VSS rail at 133.11 um and VDD
rail at 133.38 um are the ends of the straps.

The clock tree's wire estimate
==============================

The top routes its clock on M6 and M7 (``clock_layers`` in the top's backend
settings, since the record "Top clock gates beside their branches"), but its
tree was built and measured with ``set_wire_rc -clock -layer M5``, whose
resistance per micron is 1.6 times M6's (19.3 against 11.9 and 12.5 milliohm
per um in the platform's ``setRC.tcl``). On that estimate the tree put every
port register group of the top of row top-49 between 477.9 and 511.1 ps at
SS. Routed, the groups at the end of the longest wires came earlier than
the tree assumed and the groups behind short wires and delay buffers later:
the refill staging write data registers at 399.7 to 445.1 ps, the egress
slot lines at up to 542.9 ps, 73.6 ps from the mean against sign-off's 55.6
ps. The top's tree step now estimates clock wires on the average of M6 and
M7 (``set_wire_rc -clock -layers {M6 M7}``, in a ``setup_parasitics`` of the
top's backend settings, which only the tree step calls after they are
read). The slice keeps M5, where it routes its own tree.

The slices' clock inputs
========================

The slice trunk (``slice_trunk.tcl``) puts chain stages of
``trunk_buffer`` in front of the early branch. On the top of row top-49 the
one BUFx4 stage drove the four slices' clock pins, spread over the middle
column, and the flat clock-slew check read 135 ps at the slices' clock port
buffers at SS, against 60. The chain stages are now BUFx12f, the tree's root
buffer.

The run
=======

The tree step, on the new estimate:

.. code-block:: text

   [INFO FLW-0055] slice trunk: 1 chain stages of 28.6 ps before the slices; top registers at 459.5 ps, slices at 154.3 + 364.6 ps

The top's registers come 62 ps earlier on the estimate than on row top-42
(521.7 ps), since the estimate is now closer to the routed wires. After the
tree's repair setup was +9.5 ps and hold +8.1 ps (row top-50).

The first global route needed 20 rounds of overflow removal (24 on row
top-47) and left no overflow, at 529,169 um of wire. Repair at the global
route took setup from -121.3 ps to +11.2 ps at SS, with hold at +9.3 ps (SS)
and +4.0 ps (FF), and no overflow after its incremental route (row top-51;
row top-47 read -61.2 ps and +8.6 ps). The trial of the row cut alone, with
the tree on M5's estimate, had taken all 40 rounds of its first global route
and left 51 overflows; its setup of -586.8 ps was before repair, whose first
pass reached +10.7 ps before that run was stopped.

The detailed route ended at 0 markers after eight iterations (15,067, 2,974,
2,158, 127, 16, 6, 6, 0) in 35.7 minutes at a peak of 18.0 GB. The flow's
extraction (row top-52):

.. code-block:: text

   [INFO FLW-0070] route slow: setup WNS 8.5 ps, TNS 0.0 ps, hold WNS 3.9 ps
   [INFO FLW-0070] route fast: setup WNS 204.6 ps, TNS 0.0 ps, hold WNS -3.1 ps

The worst setup endpoints are input ports into the spill engine and the
error event (``m_axi_rresp[1]`` into ``evt_axi_err_read``, +8.5 ps); the
refill intake select, which led every list of row top-47, is at +17.3 ps.
``sin_bytes[8]`` was again left open at ``u_slice0``'s pin, on a different
placement, and so was ``net3690``; the route repair routes both again.

The move off the router's markers
=================================

The route repair (slew, setup and hold, commit ``9668651``) read 344 slew
misses and 2 capacitance misses on the routed top, resized 169 cells and
added 50 buffers, added 202 hold buffers for 221 hold misses at FF, and
changed 423 cells; 866 nets were routed again, ``sin_bytes[8]`` and
``net3690`` among them as open nets. Its detailed route ended at 22 router
markers. The move of 18 changed cells off them and the first reroute of the
marker nets, in the same session, left 41 nets at markers, where the
seventh slice's ECO had cleared its markers only in a session of its own
(record "Kit-update ECO of the second routed slice", section "The move in a
session of its own"). That run was stopped there (one hour and twenty
minutes in, with 23 markers in the router's last report), and the top's
repair now ends its first session after the detailed route
(``route_markers_session`` in the top's repair settings): ``route_repair.tcl``
keeps the routed database and the changed cells, and ``route_markers.tcl``
moves them with a global route of the whole block in a fresh session, with
the same retries after DRT-1231 (commit ``9480ef8``).

``doc/layout_top.png`` now shows the detailed route's database of row
top-52 with the seventh slice's final database, drawn by
``scripts/layout_picture.py`` outside make (``openroad -python
scripts/layout_picture.py build/raq_top/route.odb ...``); the picture of
row top-49 that the record "Top routes on the upper layers" describes is in
that file's history. The cut row (0.27 um) is below the picture's
resolution.

The fresh session (``route_markers.tcl``, started at 07:17) read 423 changed
cells and the 22 markers, moved the same 18 cells as the repair's own
session had, gave their nets a global route of the whole block and routed
them: 1,399, 62, 23, 12, 12 violations in the first five iterations and 2
from the sixth to the ninth, both M2 shorts between nets that no moved cell holds:

.. code-block:: text

   violation type: Short
   	srcs: net:_08686_ net:net4402
   	bbox = (209.2090, 131.0220) - (209.3270, 131.0400) on Layer M2
   violation type: Short
   	srcs: net:_00588_ net:net3658
   	bbox = (211.4770, 122.6880) - (211.5590, 122.7060) on Layer M2

Two reroutes of those four nets ended at the same two shorts. The second
move (``wire10030`` and ``wire10054``, with four free sites either side)
kept both at the same places and added a third beside the moved
``wire10054`` (``net5641`` against ``net10041`` at (211.93, 122.89) um). The
two reroutes after it were running when this record was written, about two
hours and twenty minutes after the repair started, so row top-53 has no
figures yet, and neither the finished database nor a sign-off of the new
top exists.

The neighbourhood of the markers
===============================

The two reroutes of the marker nets read the guides of the move's global
route, and every other net kept its wires without guides, so the router
could move only the four nets at the shorts. The reroute now clears every
signal net with a wire within a margin of each marker left (0.5 um, then
1.0 um), gives them a global route of their own and routes them (commit
``e143772``). A probe of the database that the repair's own session keeps
(``route_repair_dr.odb``, read outside make) counted 63 such nets within
0.5 um of the first short, among them ``sin_data`` broadcasts and the
egress slot lines.

The repair ran again on the same routed database and thread count, and its
own session repeated its route exactly (11,889, 559, 201 violations in the
first iterations, 22 markers). In the fresh session the same move of 18
cells ended at the same two shorts, and the reroute of 121 nets within
0.5 um (5,262, 160, 65, 11, 11, 2, 2, 2, 2 violations) and of 210 within
1.0 um both ended at them again, at the same boxes. The run was stopped in
the second move.

Wires over the changed cells
============================

The repair's own session shows where the two shorts come from. There,
``net4402`` runs an M2 jog at y = 131.031 um from x = 209.088 to 209.646 um
between two of its M3 wires, and ``net3658`` a 15 um M2 wire at
y = 122.697 um from x = 197.712 to 212.634 um. The move legalizes
``wire10030`` at (209.196, 130.950) um and ``wire10054`` at
(211.464, 122.580) um, and each short box starts 0.005 um west of its
buffer's input pin (the M1 bars at x = 209.214 and 211.482 um), on that M2
track: the input's access lands on the other net's M2 wire. The route after
the repair keeps every wire that the repair did not touch, and those wires
have no guides, so an unchanged net whose M2 runs over a new or moved
cell's pin cannot make room for its access. Why the two wires came back on
the same tracks after the neighbourhood reroute had cleared them was not
traced.

The top's repair now also clears every signal net with an M1 or M2 shape,
or a via to either, over a changed cell, before its route (commit
``8dcd5e9``, ``route_repair_clear_over_changed`` in the top's repair
settings; the slice's repair is unchanged). The probe cleared 1,573 nets on
the kept database in 4 s; in the repair's session, where the changed nets
had already lost their wires, 707 more nets were routed with its 866. Its
route ended at 0 markers (18,619, 832, 412, 25, 8, 4, 4, 0 violations) in
31.5 minutes at a peak of 18.9 GB, so the fresh session moved no cell. Its
extraction:

.. code-block:: text

   [INFO FLW-0070] route_repaired slow: setup WNS -8.2 ps, TNS -8.2 ps, hold WNS 16.1 ps
   [INFO FLW-0070] route_repaired fast: setup WNS 207.6 ps, TNS 0.0 ps, hold WNS 9.9 ps
   [INFO FLW-0071] route_repaired: 1 endpoints below 0 in setup, 0 in hold

The one setup miss is ``out_data[18]`` from ``u_egress_merge.read_slot_reg``
(the egress output select, whose net crosses the egress slots' cells and so
was routed again); the routed database before the repair had read +8.5 ps
at SS and -3.1 ps of hold at FF. ``sin_bytes[8]`` was open again at
``u_slice0`` (FLW-102), although the repair had routed it again.

The open slice pin
==================

The slice's pin ``sin_bytes[8]`` is an M4 shape of 0.24 by 0.024 um that
ends at the slice's east edge, and the slice's abstract carries an
obstruction on M3, M4 and M5 over the whole slice, the pin included. The
pin's only exit is therefore its M4 track (y = 163.692 um for ``u_slice0``)
eastwards, out of the slice. On the kept database that track is free from
the slice's edge to x = 153.84 um, where the net's route along the channel
stops, but ``net3683`` runs M4 on the next track (y = 163.740 um) from
x = 146.193 um and drops to M3 there through a via whose M4 pad
(146.185 to 146.225 um, down to y = 163.723 um) stands 0.019 um from the
pin's track, under M4's spacing of 0.024 um. The router routes a net that
lost its wires among neighbours that keep theirs, and left the pin open
without a marker; the other three slices' copies of the pin, reached on
every pass, were not probed.

Nets that the repair leaves open are now routed again in a session of
their own (``route_opens.tcl``, commit ``2f26350``, ``route_opens_session``
in the top's repair settings): the repair writes their names after the
extraction that finds them, and the new session clears every signal net
with a wire within 1 um of any of their pins, gives them a global route of
their own, routes them, and fails the stage on any net still open. On the
top it cleared 223 nets around the five pins of ``sin_bytes[8]``.

The fresh session and the open-net session of this pass ran by hand with
the commands and settings that make's ``routed_sessions`` gives them, on
the database that the repair's own session wrote with the flow of commit
``8dcd5e9``, whose script that session runs unchanged at commit
``2f26350``; the finishing stage and the GDS ran under make.

Row top-53 and its sign-off
===========================

The open-net session cleared 223 nets within 1 um of the five pins of
``sin_bytes[8]`` (7,755, 98, 21, 21, 3, 3, 3, 3 violations), and its route
left three end-of-line keep-out markers on M4 between ``_08732_`` and
``_08753_`` at (175.53, 130.03) um, where their two via stacks' M4 pads end
0.072 um apart on one track. That geometry is already in the database that
the fresh session wrote, whose route had read 0 markers; the reroutes of 64
nets within 0.5 um and 119 within 1.0 um kept the three markers at the same
box. ``sin_bytes[8]`` is connected now. The extraction after it (row top-53;
the finishing stage reads the same figures):

.. code-block:: text

   [INFO FLW-0113] 3 router markers after the route of the open nets
   [INFO FLW-0070] route_repaired slow: setup WNS -8.5 ps, TNS -8.5 ps, hold WNS 16.1 ps
   [INFO FLW-0070] route_repaired fast: setup WNS 207.2 ps, TNS 0.0 ps, hold WNS 9.9 ps
   Design area 78113 um^2 89% utilization.

The whole ``signoff run signoff/raq_top.toml -j 8`` on its final database
(without ``--record``, out of a worktree at commit ``2f26350``; 1,873 s for
the deck DRC, the longest check):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1873 s
   PASS  power        4 of 4 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 1778 s
   FAIL  routing      6 of 7 items passed, 518 s
   FAIL  lvs          7 of 8 items passed, 643 s
   FAIL  ir           2 of 3 items passed, 676 s
   FAIL  parasitics   3 of 4 items passed, 112 s
   FAIL  slack        35 of 42 items passed, 113 s
           fail output_setup/func/SS: -0.057201 ns (at least 0), u_egress_merge.read_slot_reg/QN to out_data[18]; 7 of 805 endpoints miss, by 0.08472 ns in all
           fail hold/func/SS: -0.00348 ns (at least 0), in_data[102] to u_ingress.entry[402]_reg/D; 6 of 11913 endpoints miss, by 0.01314 ns in all
   OPEN  electrical   1 of 13 items passed, 112 s
           fail slew/func/SS: 72 pins over; worst _26767_/Y 0.5134 ns (at most 0.32)
   OPEN  clocks       13 of 16 items passed, 680 s
           fail port_skew/func/SS/clk_core: 0.071002 ns (at most 0.05555), stage_wdata[236]_reg/CLK at 0.3987, mean 0.4697; 275 of 2500 port registers over
           fail slew/func/TT: 64.503 ps (at most 60), m_axi_awaddr[59]_reg/CLK; 13 of 5001 pins over
   SIGNOFF FAIL raq_top (not signed off): 21 passed; failed: routing, ir, lvs, parasitics, slack; open: clocks, electrical, goals, record

Routing, LVS, IR drop and parasitics fail only because their pending rows
from row top-49 no longer match a miss ("nothing fails under the pending
row ... remove the row"), and the rows are removed: no net is open, no short
is left, the deck DRC passes (on its 184 windows), and the static drop is
1.23% on VDD and 1.40% on VSS (8.6 and 9.8 mV, at the slices) against 2%,
where row top-49 read 34.2% on VSS. Whether one of the deck's 184 windows
holds the router's three end-of-line markers was not looked up. Power is
94.1 mW at TT; mutants 30 of 30 and 19 of 20. Setup at SS moved from +15.1
ps (row top-49) to -57.2 ps. Sign-off's worst path, ``out_data[18]`` from
the egress output select ``u_egress_merge.read_slot_reg``, runs through the
43.4 fF wire from the repair's buffer ``wire10044`` to ``wire119``, whose
input reaches 0.41 ns of slew and whose stage takes 208 ps; the other six
output misses (``m_axi_wdata[179]`` at -8.0 ps, ``out_data[253]`` at -3.5
ps and four more) are under 10 ps. The flow's own timing of the same
database reads -8.5 ps at that endpoint, and the two were not compared.
Before the repair the routed top read +8.5 ps at SS (row top-52); which of
the repair's routes lengthened that wire was not traced.

The project's own checks on the same database, with the seventh slice's
final views (``make CHECK_STAGE=final`` in that worktree): flat timing
fails (setup -2.1 ps at SS from ``read_slot_reg`` to ``out_data[18]``, hold
-8.6 ps at SS and -5.8 ps at FF in shift from ``in_data[102]``), clock slew
fails (99 clock pins over 60 ps at SS and 76 at FF, worst 118.0 ps at the
spill engine's ``g_beat[0]`` leaf buffers, 105.0 ps at each slice's
``clkbuf_leaf_100_clk_regs``), utilization reads 48.2% of the column and
channels against 54%, and SLVT share (4.4%), scan shift (40 of 40 chains),
reset-x and idle power (3.794 of 34.112 mW of standard-cell power, 11.1%
against 15%) pass.

Not done
========

- Setup at the egress output (-57.2 ps at SS on ``out_data[18]``, 7
  endpoints), hold at the ingress inputs (-3.5 ps), 72 slew misses and the
  port registers' skew (71.0 ps against 55.6) on row top-53: a repair on the
  routed database after the route of the open net, as a stage of its own,
  has not been written. Clearing only the nets over the changed cells' pins
  instead of their whole cells, which would take fewer nets off their
  routes, was not tried.
- Why ``net4402`` and ``net3658`` came back on the same M2 tracks after the
  neighbourhood reroute had cleared them, and why the router's route ended
  at 0 markers with the three end-of-line pads at (175.53, 130.03) um in
  place; not traced.
- The sign-off's setup (-57.2 ps) against the flow's own timing of the same
  database (-8.5 ps); not compared.
