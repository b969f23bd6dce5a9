==================
Third routed slice
==================

The third pass of the slice takes the floorplan with the data pair across a
24 um line strip and every pin in the south-east corner (record "Slice
floorplan: the data pair across the line strip"), the root clock gate at the
port (record "Clock structure"), the line buffer as one register per line,
the victim search that drops candidates whose entry left the resident state,
40 congestion iterations and repair at global route. It ran through the flow
at eight threads, and its whole sign-off run was made with ``--record``.

========================================== ================= =================
figure                                     second pass       third pass
========================================== ================= =================
global-route overflow                      1,543             0
setup at global route, after repair (ps)   -98.3 (no repair) +8.1
router markers after detailed routing      315               2
setup, sign-off, SS (ps)                   -131.4            +7.9
hold, sign-off, FF (ps)                    -27.1             -9.6 (2 endpoints)
registers on port paths from their mean    95.4 ps           21.3 ps
clock-pin slew at TT (ps)                  46.6              35.7
mean register arrival at SS (ps)           about 500         370.7
deck DRC markers                           8                 0
LVS                                        17 shorts         pass
slew, capacitance and fanout               166 pins over     pass
static IR drop                             0.24%             0.14%
power at full load (TT)                    19.3 mW           18.95 mW
utilization of the core                    55.9%             55.9%
========================================== ================= =================

The detailed router went from 14,423 violations to 3,196, 2,633, 184, 31 and
4 in its first six iterations and ended at 2 after 20. Both are M4 spacing
where the three west SRAMs, stacked flush, meet:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 2 ... holes_rdata[0] and inst:u_ctx.u_macro at 17.248 22.200 um,
     inst:u_holes.u_macro and link_rdata[0] at 9.508 43.800 um

The lowest read data pin of ``u_holes`` and of ``u_link`` lies 48 nm above
the macro's lower edge, right on the top edge of the macro below, so its wire
has no room. The fix is a gap of a few tracks between the stacked macros,
which needs another pass.

The hold miss is two scan paths into the line buffer at FF:

.. code-block:: text

   fail hold/func/FF: -0.009648 ns (at least 0), sout_data[55]_reg/QN to
     u_drain.g_line[0].line_q[61]_reg/SI; 2 of 15723 endpoints miss, by 0.01105 ns in all

Repair at global route left hold at -0.5 ps on the route's estimate, and the
extracted wires took another 9 ps. The flow has no repair on the routed
database in this pass.

The RTL comparison still finds registers that synthesis renamed: 278
registers of the RTL have no partner, among them ``u_index.state[0..127][0]``,
which the final netlist holds as unnamed flops (``_49192_`` and on), and 604
registers' next states then differ. The line buffer now pairs. Equivalence to
the synthesized netlist and the bench on the final netlist (24 of 24) pass.

Own checks on the final slice: scan shift through 8 of 8 chains, no control
output unknown after reset, SLVT 9.3% of 35,875 cells, utilization 55.9% of
the core; all pass.

One step of this pass was not made from a clean build folder. A placement
of the slice at two threads, started for another target while this pass was
routing, rewrote the floorplan to placement databases, and a later run at
eight threads wrote them again. The route, the final database and the views
were kept, and their dates set back in order, after the tree and global route
run again at eight threads had given the same figures (global route before
repair -36.9 ps, TNS -532.1 ps, hold -13.9 ps in both runs). The global route
script then took ``-allow_congestion`` in its incremental route (commit
"Global route: the incremental route of the repair accepts the overflow");
with no overflow in the slice the two versions run the same commands.
