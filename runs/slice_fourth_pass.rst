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

Sign-off
========

Two whole ``signoff run --record`` runs were made on the pass's final
databases. The first, after the setup and hold repair, failed on six pins
over the slew limit on the routed wires (337 ps at
``u_drain.g_out[3].from_wdata_reg/D``), and ``repair_design`` joined the
repair. The second, on the database after that, passes 26 checks:

=================================== ================= ===================
figure                              third pass        fourth pass
=================================== ================= ===================
setup, SS (ps)                      +7.9              +12.2
hold, FF / TT / SS (ps)             -9.6 at FF        +4.2 / +8.5 / +13.5
registers on port paths from mean   21.3 ps           38.8 ps
mean register arrival, SS (ps)      370.7             370.8
worst clock-pin slew, TT (ps)       35.7              67.7 (1 pin)
slew, capacitance                   pass              pass
router markers (sign-off)           2                 0
deck DRC, LVS                       pass              pass
static IR drop, VDD / VSS           0.14%             0.31% / 0.29%
power at full load, TT              18.95 mW          19.25 mW
standard cells as placed            35,875            36,260
utilization of the core, routed     55.9%             56.2%
=================================== ================= ===================

.. code-block:: text

   OPEN  clocks  fail slew/func/TT: 67.672 ps (at most 60), ack_entry[2]_reg/CLK; 1 of 7554 pins over
   ERROR rtl     error run: nothing behind [[retimed]] changed in the random cycles
                 (u_drain.victim_valid, u_index.best_age[0], u_index.best_age[1] and 22 more)

The clock-pin slew is one register in the line strip, at (106.7, 64.0) um,
that the tree builder put on a leaf buffer west of ``u_data_lo``
(``clkbuf_leaf_110_clk_regs`` at 85.1, 67.5 um), so its wire goes round
the macro. The RTL comparison of the first run had found 25 registers whose
next states differ, all through one register of the RTL with no partner,
``u_index.s2_entry[1][2]``: bit 2 of the victim search's second candidate is
loaded with 1 on every write, so synthesis removes it. Listed under
``[[retimed]]`` for the second run, it left the check undecided, because the
random cycles never reach the victim search. The entry was taken out again,
and the fix is the RTL's form in the next pass.

Own checks on the final slice (``make scan-shift-slice slvt-share-slice
utilization-slice reset-x-slice CHECK_STAGE=final``): scan shift through 8 of
8 chains, no control output unknown after reset, SLVT 10.5% of 36,260 cells,
utilization 56.2% of the core; all pass.

Not done
========

* The router's three end-of-line markers stay; sign-off's routing and deck
  DRC do not count them.
* The clock-pin slew and the removed candidate bit need another pass.
* The flat timing, clock slew and idle power checks need the routed top and
  were not run.
