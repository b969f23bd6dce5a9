===================
Second routed slice
===================

The second pass of ``raq_slice`` from synthesis to GDS, on the floorplan of
the first, with the changes that the first routed slice's reports asked for
(record "Slice crossings over the data macros: fences"):

* RTL: the drain's output register selects are registered a cycle ahead, one
  copy for each 32 data bits (commit "Slice drain: output register selects
  registered a cycle ahead").
* Synthesis keeps state encodings (``synth -nofsm``), for the top's RTL
  comparison; the slice's netlist changed with it (28,675 cells, 7,553 flops).
* Clock tree: each SRAM clock pin behind a BUFx12f of its own after the tree,
  a BUFx12f at the clock port, and the register tree's delay chain at 0.7 of
  what the builder asks for (``-delay_buffer_derate 0.7``), because on the
  first routed slice the ungated registers arrived at 597 ps on average and
  the gated ones at 533 ps.
* Detailed routing up to 20 iterations instead of 5.

All stages ran in the flow (``make pnr-slice THREADS=8``).

Results by stage
================

============== ========== ============ ========= ==========================
stage          WNS (ps)   TNS (ps)     hold (ps) other
============== ========== ============ ========= ==========================
tree, repaired 8.7        0.0          6.8       266 hold buffers
global route   -98.3      -20,901.2    -31.6     1,543 overflows (was 2,237)
routed         -131.4     -35,617.9    -27.1     315 router markers (was 362)
============== ========== ============ ========= ==========================

The routed row is the flow's own report at the slow corner with OpenRCX
parasitics (the first pass read -236.4 ps and -130,645.9 ps there). The
global route took about 10 minutes with five congestion iterations.

The detailed router's violations by iteration:

.. code-block:: text

   17404 4050 3452 698 463 455 395 367 367 366 323 308 302 298 276 274 265 1167 451 347 315

It had nearly stopped falling after iteration 9. Of the 315 markers left, 236
are shorts, most between x 70 and 120 um and y 60 and 100 um over the data
macros (nets such as ``net2739`` against ``u_data_lo.u_macro`` and ``VDD``),
and 39 end-of-line keep-outs with 21 shorts at the port corner (x 140 um,
y 0 to 20 um), where the control pins stand one M4 track apart.

Clock arrivals at the registers' clock pins, slow corner, extracted:

=================== ======= ======= ======= =======
registers           count   min     mean    max
=================== ======= ======= ======= =======
gated branches      6,506   421     477     525
register tree       1,029   486     503     580
=================== ======= ======= ======= =======

The two means now stand 26 ps apart (64 ps in the first pass) and the whole
insertion is about 60 to 90 ps shorter.

Worst paths (flow report, extracted):

.. code-block:: text

   -131.4     u_regs.state[1]_reg/QN                   sout_data[207]_reg/D
   -117.4     u_drain.buffer_count[0]_reg/QN           sout_data[254]_reg/D
   -111.9     evt_drop_fmt_reg/QN                      u_root_cg.u_icg/ENA

The output data paths now run through the write-through select
(``copy_line``, which the register block's state and the drain's look-ahead
decide) into the 256 line-wide input multiplexers of the output register,
not through the count. The root clock gate's enable collects every event
register.

Repair after routing, tried and dropped
=======================================

A stage that repairs on the routed database was written and run on the first
routed slice (the help's ECO round: extracted parasitics, incremental global
route, repair with the unchanged cells locked, wires of changed nets removed,
detailed route). Repair reported +10.7 ps, on wire-load estimates for every
net it touched (EST-0027), and 2,802 nets lost their wires. The detailed
router's first iteration then counted 812,238 violations at 60%, and with the
global route's guides read back first, 505,750 at 30%. Both runs were stopped.
The stage now only fills and writes the final database.

Repair at global route was then tried on this pass's tree database, in a
folder of its own with ``groute_repair 1``: repair_design ran, and the
incremental global route that follows stopped the run.

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The flow's first global route runs with ``-allow_congestion``; the incremental
one in ``global_route.tcl`` does not, and the overflow over the data macros
stops it.

Not done
========

No timing repair after the tree on routed parasitics; the shorts over the data
macros remain (a floorplan question, see the crossings record); hold is not
repaired after global route.
