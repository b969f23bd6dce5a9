======================
Top on the tenth slice
======================

The tenth slice (record "Ninth slice", sections "Tenth slice:
clock-network slew" to "Run again on a new build machine, and sign-off")
has the ninth slice's outline, pins and LEF, byte for byte, and new timing
views: its clock network has repeaters and larger drivers on the trunk, so
its clock tree paths are longer. ``make pnr-top THREADS=8`` on commit
``36909ef`` ran the top from synthesis on those views, with the flow of the
record "Top on the ninth slice" unchanged, beside the slice's sign-off run
(seven jobs) and its kit-update ECO (six threads).

Synthesis, placement and tree
=============================

Synthesis gave 20,653 cells, 5,073 flops and 75 clock gates, 11.1% SLVT,
as before. Placement read +10.2 ps of setup at SS. The trunk read the
slices 10.6 ps later than on the ninth slice's views (370.4 ps of clock
tree path against 359.8 ps) and built one chain stage in front of the
top's tree:

.. code-block:: text

   [INFO FLW-0055] slice trunk: 1 chain stages of -7.5 ps before the top; top registers at 471.9 ps, slices at 123.2 + 370.4 ps

That stage makes the top's registers earlier, not later: a probe on the
tree's database (placement estimates, SS) read the top's mean at 460.7 ps
with the stage and 468.5 ps without it, and the slices' clock pin at 112.3
and 113.8 ps, so the stage leaves the slices' registers 22.0 ps behind the
top's where none would leave them 15.7 ps behind. The trunk's loop stops
on a stage delay under 1 ps and keeps the stages in place; it does not
take them off. This was seen after the run and not changed, since a change
runs the top again from its tree.

The tree read +23.3 ps of setup and +9.4 ps of hold (run row top-63).

Global route
============

Before its repair the global route read -37.0 ps of setup at SS
(``u_refill_engine.intake_valid[0]`` into a slot's sequence register) and
-106.1 ps of hold at SS, -97.8 ps at FF, with 1,119 hold endpoints. The
slew repair resized 118 cells and put in 134 buffers; the hold repair
resized 50 cells, put in no buffer and stopped within its 10 ps setup
margin (RSZ-0064), at -35.2 ps at FF on
``u_refill_engine.g_intake[1].seq[8]_reg/D`` from ``u_slice1``'s
``rfl_req_seq[8]``. After the setup repair the route read +12.0 ps of setup
at SS, -9.4 ps of hold at SS and -35.2 ps at FF, no overflow, 561,165 um of
wire (run row top-64). On the ninth slice's views the same stage read
-3.0 ps of hold at FF. The probe above read that path's hold at +39.9 ps
at FF on placement estimates, so most of the miss comes with the global
route's estimate of the nets; which nets was not looked into.

Detailed route
==============

The detailed route took 81 minutes at eight threads, beside the slice's
ECO at six, and ended with no violation (16,439, 3,180, 2,876, 219, 63,
62, 1, 1 and 0 over its rounds), 490,631 um of wire. With the flow's
extraction it read -27.9 ps of setup at SS (TNS -33.9 ps, two endpoints:
``in_valid`` into the enable of ``u_ingress.g_entry[1].u_entry_gate`` and
``in_data[159]`` at -6.0 ps) and -29.4 ps of hold at FF on seven
endpoints (run row top-65).

Route repair
============

The route repair's first session stopped in the open-net check, before any
repair, with ``[ERROR STA-0100] unsupported object type Port``: since the
check counts drivers without parasitics (commit ``7b41247``), it met the
top's unused input port ``ahb_htrans[0]``, and the timer's ``get_nets``
takes no port. The check now takes a port's net from the database (commit
``3cfd6dc``); a probe on the routed database read the 31 drivers without
parasitics (three unused input ports and the seven unused register reply
bits of each slice) as nets with no load and no net open. ``make -o
build/raq_slice/route_repair.inputs pnr-top THREADS=8`` then ran the route
repair again from its extraction, keeping the slice, whose route repair
did not meet a port driver (a plain ``make`` runs the slice's route repair
again, since its script changed). Its first session stopped in pin access at
``u_refill_engine.g_intake[2].flow[4]_reg/SE``, and the second, which
takes that pin's net off as well, found 338 slew misses (168 cells resized, 61 buffers),
two setup endpoints (two threshold-voltage swaps) and 142 hold endpoints
(143 hold buffers, within its margin this time), changed 374 cells, and
was to route 752 nets again with 640 more over the changed cells, among them the
nets of the three pins that had stopped earlier routes in pin access
(``m_axi_awaddr[12]_reg/SE``, ``u_regs.count[302]_reg/SI`` and
``u_refill_engine.g_intake[2].flow[4]_reg/SE``). Its detailed route was
stopped before it ended, so
the route repair, the closure round, the threshold-voltage stage, the
finish and the top's sign-off have no figures.
