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
stopped before it ended.

Route repair to the finished top
================================

The third pin is now listed in ``flow/pnr/raq_top_route_repair_clear.txt``
with the other two (commit ``5dc3fca``), so the first session takes
its net off, and ``make -o build/raq_slice/route_repair.inputs pnr-top
THREADS=8`` ran the route repair again from its extraction, beside the
slice's ECO at six threads. Its one session made the repair above (338
slew misses, 168 cells resized, 61 buffers in 176 nets; 142 hold endpoints,
143 hold buffers; 374 cells changed, 752 nets routed again and 640 more
over the changed cells) and took the three listed pins' nets off; its
detailed route went past pin access and ended with 7 router markers
(17,449, 816, 359, 29, 16, 16, then 7 over four rounds), 74 minutes from
the extraction. The move off the markers took the 103 nets within 0.5 um
of them off and routed them to no marker (3,979, 118, 43, 16, 14, 14, 0)
in 61 minutes; the open-net session found no open net.

The closure round read the repaired database at -4.9 ps of setup at SS
(one endpoint) and +9.1 ps of hold at FF, with the SDC read after the
parasitics (run row top-66). It resized 14 cells and added 4 buffers for
145 slew misses and 7 hold buffers for 7 endpoints, changed 26 cells,
routed 54 nets again with 78 more over the changed cells, gave 106 nets
that had neither wire nor guide a global route of their own (FLW-114), and
its detailed route ended with no marker (4,362, 203, 80, 19, 8, 8, 0) in
59 minutes; 489,627 um of wire. The threshold-voltage stage read +12.8 ps
and +9.9 ps before its swaps, made 66 clock-buffer swaps (the egress slot
gates' 62 leaf buffers to SL among them; three rules taken back whole for
hold under 5.0 ps) and no data-path swap, and read +12.8 ps of setup and
+7.9 ps of hold. The finishing stage read +14.7 ps of setup at SS
(``in_data[158]`` into ``u_ingress.entry[158]_reg/D``) and +7.9 ps of hold
at FF, 82,424 um2 of cells and macros (run row top-67). The route repair's
extraction to the GDS took 3 hours 19 minutes at eight threads.

The threshold-voltage stage ran on the script of commit ``1893e23``, which
adds only a refusal of banned cells that the top does not use (no
``BANNED`` given).

Sign-off of row top-67
======================

The whole ``signoff run signoff/raq_top.toml -j 8 --record`` on row top-67's
final database (beside the slice ECO's sign-off at four and six jobs) read
SIGNOFF FAIL on one item alone: the pending row ``raq_top:record`` had
nothing under it any more, since ``--record`` now writes the top's figures
to ``runs/signoff.csv``; the row was removed, with the throughput row,
which the finished top now meets (230.4 Gb/s in and 230.2 out). Open under
pending rows: clocks, electrical, goals (die area, 92,744 um²) and levels
(the slice's own run reads OPEN). Passed: 25 checks, among them setup
+10.9 ps at SS (+154.5 ps at TT, +215.1 ps at FF), hold +13.0 ps at SS,
+9.9 ps at TT and +7.9 ps at FF in both modes; routing (0 of 30,879 signal
nets open, no router violation), LVS, the deck DRC on 195 of the die's 972
windows; equivalence to the RTL (807 of 807 outputs, 5,098 of 5,103
registers proved and the other five on 64 random runs of 20,000 cycles);
gate-level bench 24 of 24; mutants 29 of 30 and 19 of 20; coverage 99.8%
and 99.1%; IR drop 1.44% on VDD (10.1 mV at ``u_slice3``) and 1.68% on VSS
(11.8 mV at ``output5962``); power 103.5 mW at TT on the workload; 173,113
cells in the tile with its slices.

The clocks check: the port registers lie 91.6 ps from their mean at SS
(260 of 2,500 over 55.6 ps; ``u_spill_engine.beat_held[397]_reg`` at 381.4
ps against 472.9 ps), 81.3 ps at TT and 80.1 ps at FF (the egress slot
registers late there), and one register clock pin,
``u_spill_engine.beat_held[824]_reg/CLK``, reads 63.5 ps at TT. The 864
``beat_held`` registers arrive between 381 and 448 ps at SS, the ingress
entries, egress slot lines and slice pin registers between 499 and 557 ps
(sign-off's sink arrivals). The threshold-voltage stage's rules that slow
the spill engine's beat-gate leaves and the refill beat gate's leaves to R
were taken back whole (hold 1.6 and 4.1 ps under the 5.0 ps floor), where
on row top-57 the same rules brought the port registers to 52.8 ps.

The electrical check: 18 pins over 320 ps at SS in each mode, none at TT
or FF, no capacitance miss. A probe on the final database with its SPEF
(outside the flow) read the worst two, 384.3 ps at
``u_egress_merge.slot_line[592]_reg/D`` and ``[291]``, on the net
``u_egress_merge.into_east[291]`` (an AO221x2 at (174, 145) um with 33.7 fF
of wire to two slot registers at (227, 128) um), and the others as ingress
nets that each drive the same pin of all four slices (``sin_data``,
``sin_seq``, ``cfg_low_wm``) from an INVx2, INVx3 or BUFx2 through 34 to
54 fF of wire.

Own checks of row top-67
========================

``make -k -o build/raq_slice/route_repair.inputs scan-shift-top reset-x-top
slvt-share-top flat-timing clock-slew-top utilization-top idle-power
CHECK_STAGE=final THREADS=8`` on the final databases of row top-67 and the
tenth slice (beside the sign-off runs):

- scan shift: 40 of 40 chains shifted through, the slices' 32 among them;
  reset-x passes (123 control outputs); SLVT 4.9% (1,396 of 28,222 cells).
- flat timing fails: setup -9.5 ps at SS in func (TNS -20.7 ps),
  ``in_data[158]`` into ``u_ingress.entry[158]_reg/D``, then ``in_data[162]``
  (-6.5) and ``in_data[155]`` (-3.8); +225.3 ps at FF; hold +13.0 ps at SS
  and +5.3 ps at FF; shift +175.3 ps and +13.0 ps at SS. Sign-off, which
  times the slices by their views, reads the top +10.9 ps and the finishing
  stage read this path +14.7 ps. Read flat, the registers' mean clock
  arrival from which the SDC counts the port budgets takes in the slices'
  registers, which the trunk leaves about 22 ps behind the top's; that this
  is the whole difference was not checked.
- clock slew fails: 77 clock-network pins over 60 ps at SS, 27 at TT and 19
  at FF in each mode, worst ``clkbuf_leaf_0_clk_core/A`` at 173.5 ps (160.5
  at TT, 154.7 at FF), ``clkbuf_leaf_12_clk_core/A`` at 167.2 ps,
  ``clkbuf_leaf_91_clk_core_regs/A`` at 160.8 ps and the egress slot gates'
  leaf inputs at 118 to 122 ps; ``clk_fab`` at most 42.1 ps. The top's flow
  does not run the clock-net slew repair of the slice's global route.
- utilization fails: 48.3% of the 15,255 um² column and channels against
  the starting target of 54% (at least 50%); channels 11.88 um and column
  44.28 um pass.
- idle power passes: 4.020 mW idle against 43.204 mW at full load, 9.3%
  (limit 15%), flat with the tenth slice's netlist.

A second whole sign-off run after the record row's removal was stopped in
its deck DRC to land within the time; its checks up to there (among them
slack, electrical and clocks with the same figures, rtl and mutants) read
as in the first run.
