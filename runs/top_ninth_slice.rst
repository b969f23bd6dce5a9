===========================
Top on the ninth slice
===========================

The ninth slice is 154.44 um wide (record "Ninth slice", section Outline),
so the top's floorplan moves its slices and channels with it. Nothing else
in the top's flow changed for this pass apart from the slice trunk below.

Trial on the widened outline
============================

To see the floorplan and the global route before the slice was routed, we
ran the top on the slice's abstract from its placement (the new outline and
pins) with the eighth slice's timing views in place of the ninth's. A view
written from the placed slice is of no use to the tree stage: its clock
tree paths read 8,471 to 10,780 ps at SS, because the slice's clock net
has no tree yet, and the trunk then put 5,031 chain stages in front of the
top's tree, which legalization could not place (DPL-0036).

With the eighth slice's views the trial went through the global route
(run rows top-58 and top-59). The trunk read its first stage at under
1 ps and built nine, which put the top's registers at 613.4 ps against the
slices' 491.9 ps:

.. code-block:: text

   [INFO FLW-0055] slice trunk: 9 chain stages of 1.0 ps before the top; top registers at 613.4 ps, slices at 123.6 + 368.3 ps
   [INFO FLW-0070] global_route slow: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS -43.3 ps
   [INFO FLW-0070] global_route fast: setup WNS 157.1 ps, TNS 0.0 ps, hold WNS -79.7 ps

A probe on the trial's tree database took the stages off one at a time and
read the top's mean 16.4 to 17.5 ps earlier for each, so each stage works
and only the first reading was wrong. The trunk now counts its stages (commit `065e7ac`) from
the mean delay of the stages in place, measured again with the whole chain
built and corrected up to twice, with at most 12 stages
(``slice_trunk.tcl``, ``max_chain_stages``).

The hold misses of the trial are those of the trunk's 121.5 ps between the
top's registers and the slices, and its views are not the slice's, so the
trial says nothing about hold at the top beyond that. The floorplan,
placement and tree legalized, and the global route's repair left setup at
+12.0 ps at SS (``u_refill_engine.intake_valid[2]`` into a slot's sequence
register).

Run on the ninth slice's views
==============================

From the ninth slice's final views the trunk built no chain stage, since
the gap was under half of a 28.9 ps stage:

.. code-block:: text

   [INFO FLW-0055] slice trunk: 0 chain stages of 28.9 ps before the slices; top registers at 498.8 ps, slices at 125.0 + 359.8 ps

The tree read +10.7 ps of setup and +9.1 ps of hold (run row top-60). The
global route read -98.6 ps of setup at SS before repair and +6.3 ps after
it (``u_spill_engine.read_at[2]`` into ``m_axi_wdata[171]``), with hold
+3.5 ps at SS and -3.0 ps at FF, 560,605 um of wire (run row top-61).

Detailed route and route repair
===============================

The slice's closure round changed its final database (two hold buffers),
so its views were written again and the top ran again from its tree, with
the same trunk, tree and global-route figures as above. The detailed route
took 84 minutes at eight threads and ended with no violation (16,041,
3,373, 2,419, 120 and 0 over its rounds), 491,164 um of wire. With the
flow's extraction it read -3.4 ps of setup at SS (TNS -3.4 ps), -1.3 ps of
hold at SS and +0.7 ps at FF (run row top-62).

The route repair's first session found 305 slew misses (150 cells resized,
37 buffers) and 71 hold endpoints (71 hold buffers), and routed 518 nets
again with 413 more over the changed cells; its detailed route stopped in
pin access at ``m_axi_awaddr[12]_reg/SE`` as on the earlier run, and the
second session at ``u_regs.count[302]_reg/SI``. The third session's
detailed route finished with four router markers, and the session that
moves off them was running when this record was written, so the route
repair, the closure round, the finish and the top's sign-off have no
figures yet.

Run again on a new build machine
================================

The build folder was lost with its machine. The slice was run again from
synthesis and repeated every figure (record "Ninth slice"), and ``make
pnr-top THREADS=8`` ran the top from synthesis on its views, on the flow of
commit ``909b1e5`` with one change: the two pins that stopped the route
repair's detailed route in pin access above are now listed in
``flow/pnr/raq_top_route_repair_clear.txt``, and the first session of the
repair takes their nets' wires off, as the third session did before.

Every figure up to the route repair repeated: the trunk built no chain
stage (top registers at 498.8 ps, slices at 125.0 + 359.8 ps), the tree
read +10.7 ps and +9.1 ps, the global route -24.3 ps before its setup
repair and +6.3 ps after it with -3.0 ps of hold at FF, and the detailed
route ended with no violation (16,041, 3,373, 2,419, 120 and 0) and
491,164 um of wire, -3.4 ps of setup at SS and -1.3 ps of hold in the
flow's extraction, as on row top-62. From the floorplan to the end of the
detailed route took 117 minutes at eight threads, 77 of them in the
detailed route, beside the slice's ECO at six threads.

The route repair's first session made the same repair (305 slew misses,
150 cells resized and 37 buffers; 71 hold buffers for 71 endpoints; 258
cells new, resized or moved, 518 nets routed again and 413 more over the
changed cells), took the two listed pins' nets (``net6285`` and
``_00561_``) off, and its detailed route went past pin access. That route
was in its iterations when this record was written (13,699, 675 and 306
violations after the first three), so the route repair, its closure round, the finishing stage and
the top's sign-off have no figures yet.
