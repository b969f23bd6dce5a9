===================
Fourth routed slice
===================

The fourth pass of the slice takes three changes from the third pass's
sign-off. ``sout_data`` and the clock, reset, scan and segment interfaces'
control (372 pins) go up the east edge, and ``sin_data`` with the refill,
configuration, event and register pins (400) along the south edge, so that
the slice's output data leaves towards the top's column (record "Top outline
on the corner pins", trials T14 and T15). The three west SRAMs stand 0.96 um
apart, for the third pass's two M4 spacing markers between them. The index
keeps each entry's state, tags and stamp in registers of its own
(``u_index.g_entry``), for the RTL comparison's unpaired registers. The flow
ran at eight threads from synthesis.

Attempts
========

The first floorplan split the output segment group at a fixed count of 110
pins, and the floorplan check failed it (``FAIL pin_sides: ... sout_seq[18]
on south, not east``); the run was stopped in global route and the groups
now decide the edge.

The second run had the hold margin of the repair at global route raised from
10 to 25 ps, because the third pass lost 20 ps of hold between that repair and
sign-off. The repair then added 3,260 hold buffers to the tree's 4,558, and
the detailed route stalled:

========= ======= ====== ====== ====== ====== ====== ====== ======
iteration 0       1      2      3      4      5      6      7
========= ======= ====== ====== ====== ====== ====== ====== ======
markers   18,764  6,516  5,783  3,047  2,807  2,703  2,629  2,478
========= ======= ====== ====== ====== ====== ====== ====== ======

At about seven minutes an iteration it was stopped after the eighth. The
margin went back to 10 ps, and the last misses are now mended on the routed
database by a repair of setup and hold alone (``raq_slice_route_repair.tcl``),
which reroutes only the nets of the cells it changes.

The third run is the pass. The global route had no overflow after 40 rounds;
repair there took setup from -174.7 to -18.1 ps (``init_done`` into clock
gate enables before repair, ``sout_ready`` into them after) with 143 hold
buffers. The detailed route converged in nine iterations and 23 minutes:

========= ======= ====== ====== ====== ====== ====== ====== ====== ======
iteration 0       1      2      3      4      5      6      7      8
========= ======= ====== ====== ====== ====== ====== ====== ====== ======
markers   14,159  2,854  2,107  54     20     19     19     5      0
========= ======= ====== ====== ====== ====== ====== ====== ====== ======

Repair on the routed database
=============================

The flow's extraction of the route read setup -0.5 ps at SS on two endpoints
(``sout_ready`` into a clock gate's enable, ``_49006_/ENA``) and hold +0.2 ps
at FF. A hold-only repair gave -0.2 ps and +5.8 ps with 55 changed cells and
110 nets routed again; with the setup step as well:

.. code-block:: text

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 20 instances: 0 up, 0 up match, 0 down, 20 VT
   [INFO FLW-0091] 75 cells new, resized or moved, 157 nets to route again
   [INFO FLW-0070] route_repaired slow: setup WNS 14.1 ps, TNS 0.0 ps, hold WNS 13.6 ps
   [INFO FLW-0070] route_repaired fast: setup WNS 266.8 ps, TNS 0.0 ps, hold WNS 5.8 ps

The route of the 157 nets ended at three end-of-line markers on M2 at
(27.42, 7.64) um, between the wires to pins A1 and C of ``_39003_``, an
``AO221x1_ASAP7_75t_SL`` that the repair left in place. The only change
near it is a new hold buffer two rows above (``hold9055`` at 27.59, 9.18
um), whose nets were routed again. Routing the two nets of the markers again,
twice, gave the same three markers. The first route had none there; the
cause is not yet found.

Not done
========

* The three markers above stay in this pass.
* The figures of sign-off are in the run table and the README from the
  whole run on this database.
