==================
Sixth routed slice
==================

The sixth pass takes the misses of the fifth pass's sign-off (record "Fifth
routed slice"): setup on the write-through select, three slew pins, six scan
outputs without a buffer, and one port register 0.18 ps over the port skew
limit. Each has a change of its own:

- RTL: the line buffer's data select in ``raq_drain`` is the reader's
  registered in-flight bit (``data_inflight``) instead of ``copy_line``,
  which the input register's framing logic drives. The two writers never
  meet, and assertion ``a_one_writer`` says so; the bench's twelve runs pass
  with it.
- Port buffers: an output port whose net also reaches logic inside gets a
  buffer of its own at placement (``global_place.tcl``). On this pass that
  was the eight scan outputs.
- Port clocks: after the tree, a port register clocked more than 30 ps
  ahead of the port registers' mean arrival gets a clock buffer in front of
  its clock pin (``port_clocks.tcl``). At the tree's estimate:

  .. code-block:: text

     [INFO FLW-0122] 899 port registers: clock arrival mean 405.8 ps, 374.6 to 423.0 ps
     [INFO FLW-0123] 25 port registers more than 30 ps ahead of the mean got a clock buffer; now mean 406.4 ps, 379.4 to 423.0 ps

- Repair on the routed database: the flow now uses the procedures that the
  kit-update ECO's repair uses (``repair_routed.tcl``), with slew repaired to
  10% under the limit, new cells a site apart from their neighbours, and
  changed cells at the router's last markers moved off their sites.

What the pass ran into
======================

The first run stopped in the route repair: the extraction wrote the new clock
buffers' nets with the escape characters of bracketed register names
(``portclk_reg_rsp_data\_9\__reg_net2982``), which the SPEF reader refused
(``STA-1670``). The buffers are now named without them, and the pass ran
again from the tree.

The second run's repair stopped in the router's pin access on the SE pin of
``u_index.g_entry[65].stamp_q[3]_reg``, a register that the repair did not
touch (``DRT-1231``). The error ends the OpenROAD session from inside the
router, so the retry inside the script never ran. The make recipe now runs the
stage again with each such pin listed, and the new session routes that pin's
net again after the same repair (the thread count is fixed). Here it took
three sessions: the second stopped at ``u_flow_ctx.write_bitmap[51]_reg/SE``,
the third routed.

Global route and route
======================

The global route had no overflow. Before repair its estimate read -597.4 ps
at the line registers' clock gate enables from ``u_drain.data_inflight_reg``
(nets without buffers yet); repair took it to +1.6 ps. The route converged in
six iterations:

========= ======= ====== ====== ==== ==== ===
iteration 0       1      2      3    4    5
========= ======= ====== ====== ==== ==== ===
markers   14,578  3,022  2,371  109  5    0
========= ======= ====== ====== ==== ==== ===

.. code-block:: text

   [INFO FLW-0070] route slow: setup WNS 4.7 ps, TNS 0.0 ps, hold WNS 8.1 ps
   [INFO FLW-0070] route fast: setup WNS 303.5 ps, TNS 0.0 ps, hold WNS -6.4 ps
   [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0091] 29 cells new, resized or moved, 56 nets to route again
   [INFO FLW-0096] 1 changed cells moved off the router's markers, 1 router markers
   [INFO FLW-0070] route_repaired slow: setup WNS 13.3 ps, TNS 0.0 ps, hold WNS 14.0 ps
   [INFO FLW-0070] route_repaired fast: setup WNS 303.5 ps, TNS 0.0 ps, hold WNS 5.1 ps

The router's last report names one M2 short between two nets of the scan
enable's buffer tree (``net3677``, ``net3700``) at (64.83, 55.26) um, which
outlasted the move of the new buffer beside it and two reroutes. One of the
slew buffers (``wire8710``) went into that tree. Sign-off's routing check
(shorts, rules) and its LVS count no short on the final layout.

Sign-off
========

Two whole sign-off runs were made on the final database, the second with
``--record`` for ``runs/signoff.csv`` (it counts the record check as not
applicable, hence 27). Both read the same:

.. code-block:: text

   SIGNOFF FAIL raq_slice (not signed off): 28 passed; failed: rtl
   SIGNOFF FAIL raq_slice (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS: 0.013271 ns (at least 0), init_done_reg/QN to _49217_/ENA
   hold/func/FF: 0.005512 ns (at least 0), u_index.g_entry[1].stamp_q[0]_reg/QN to u_index.g_entry[9].stamp_q[0]_reg/SI
   port_skew/func/SS/clk_core: 0.031893 ns (at most 0.05555), in_bytes[8]_reg/CLK at 0.4245, mean 0.3926; 0 of 906 port registers over
   slew/func/SS: 0 pins over; worst _27781_/A 0.3144 ns (at most 0.32)
   port_buffers: 0 ports meet logic with no buffer or pad between
   fail registers: 538 of 7552 registers' next states differ from the RTL: sout_eop, sout_valid, u_drain.held[1], u_drain.held[2], u_drain.held[3] and 533 more
   fail macros: 2 of 471 macro inputs differ from the RTL: u_link.u_macro/addr_in[0], u_link.u_macro/ce_in

Every miss of the fifth pass is gone. Setup is +13.3 ps at SS, hold +5.5 ps
at FF, +8.4 ps at TT and +14.0 ps at SS, the port registers lie within
31.9 ps of their mean, the worst clock pin slews 43.3 ps at TT, and no pin is
over the slew or capacitance limit. Routing, deck DRC, LVS, IR (0.14% VDD,
0.15% VSS), power (19.39 mW), gate-level simulation of the synthesized and
final netlists (24 of 24), mutants (28 of 30 and 18 of 20) and the outline
(17,715 um²) pass.

The rtl check
=============

``rtl`` fails. Its notes say that five registers of the RTL
(``u_drain.link_state[2:0]``, ``u_drain.link_kind[1:0]``) and 17 of the
final netlist have no partner, and every register that differs lies behind
them. Twelve of the seventeen have no name in the netlist: synthesis merges
registers into the read ports of the inferred memories ``u_drain.job_q_count``
and ``u_drain.fifo_entry`` (``$rdreg`` registers of three bits each), so the
netlist holds read addresses where the RTL holds the registered read.

The RTL change of this pass is not the cause. These runs of ``signoff run
--only rtl`` were made:

============================================ ================================= ==========================
netlist                                      RTL                               rtl check
============================================ ================================= ==========================
fifth slice, final database                  fifth pass                        passes
fifth slice, floorplan database              fifth pass                        538 registers differ
this RTL's synthesis, floorplan database     fifth pass's select restored      538 registers differ
sixth slice, final database                  sixth pass, ``a_one_writer`` out  538 registers differ
synthesis with ``-nordff``, floorplan        sixth pass                        6 registers differ
synthesis with ``-nordff``, global route     sixth pass                        6 registers differ
============================================ ================================= ==========================

The fifth pass's synthesized netlist is byte for byte that of the third row,
and the check passes on its final database but not on its floorplan
database, so the result follows the netlist's structure, not its function.
With registers kept out of the memories' read ports (Yosys ``-nordff``) every
register pairs, and six still differ (``sout_eop``, ``sout_valid``,
``u_drain.held``), as counterexamples of the check's SAT step rather than
undecided points. A run of the flow with that synthesis reached the global
route (setup +13.2 ps, hold +6.4 ps at FF after repair) and was stopped when
its database failed the same way; the synthesis change is not on main. A
``[[retimed]]`` entry for ``u_drain.link_entry`` changed nothing. The cause
is not found; the item stays a failure.

Not done
========

The scan enable's tree was left to repair on the routed database; a change
that leaves it as routed was written and taken back untried. The rtl check's
six remaining registers with ``-nordff`` have not been traced.

Own checks on the final database (``make scan-shift-slice reset-x-slice
slvt-share-slice utilization-slice CHECK_STAGE=final``): scan shift through
all 8 chains, reset-x, SLVT 12.1% of 36,065 standard cells, and utilization
56.1% of the core, all pass. A first attempt at them rebuilt the finish stage
(make took ``final.v`` as stale); the rewritten netlist is byte for byte the
one that the first sign-off run had exported.
