==================
Fifth routed slice
==================

The fifth pass takes the two misses of the fourth pass's sign-off. The
victim search's second-stage candidates keep their group once (``s2_group``)
and their place in the half (``s2_pick``), so that no register of the RTL is
loaded with a constant, and the clock tree step moves a sink whose leaf
buffer stands across a macro to the nearest leaf of the same tree on its own
side (``clock_sides.tcl``). On the fourth pass's tree database the step moves
exactly the one register of the clocks miss:

.. code-block:: text

   [INFO FLW-0094] ack_entry\[2\]_reg/CLK from clknet_leaf_110_clk_regs to clknet_leaf_106_clk_regs (8.547 um away)

Before the pass, the rtl check alone was run on the new RTL against the new
synthesis's global-route database; it passed, and the pending row was
removed. The bench's twelve runs pass on the new RTL.

The pin corner
==============

The new synthesis placed a little more logic in the pin corner than the
fourth's, and the corner decided the pass. In the last 10 um of the corner
the cells stood at 84% of the area after global route (79% on the fourth
pass), against the 0.60 that the placer aims at elsewhere. Between x 140.5
and 144 um and y 3 and 14 um stood 109 ``BUFx2`` (mostly output port
buffers), 60 ``HB4xp67`` hold buffers on the input ports' paths, 58 port
registers and 54 inverters.

========= ============================================ ============== =================
attempt   change                                       route markers  repair's route
========= ============================================ ============== =================
1         as the fourth pass (20 route iterations,     8              141, then 608 in
          10 ps hold margin on the routed database)                   its last four
2         partial blockage, 65% in a 25 um square      --             --
3         blocked site columns, 25% of the square      --             --
4         40 route iterations, 5 ps hold margin        3              stalled at 33
5         no buffers on the output ports               0              0
========= ============================================ ============== =================

Attempt 1 reached setup -11.4 ps and hold +6.4 ps after repair at the global
route, as the fourth pass did. Its route ended at 8 markers, 3 to 4 um from
the east edge, and the repair on the routed database (94 hold buffers on the
input ports' paths, 231 nets routed again) spread them.

Attempt 2 capped the corner's density with a partial blockage. Detailed
placement then failed on two port buffers (``DPL-0036``): the placers block a
partial blockage's share site by site, every third site at 65%, which leaves
no room for any cell wider than two sites.

Attempt 3 blocked columns of 10 sites in every 40 across the 25 um square,
so that the widest register still fits between two. The corner's cells fell
from 298.8 to 242.7 um² at placement, but the first global route overflowed
50 times there (none on attempt 1), 903 times after repair, and setup fell
to -176.2 ps. The corner's cells had moved away from their pins, and the
longer wires took more of the corner's tracks than the cells had.

Attempt 4 let the route run on: it fell to 4 markers after 23 iterations and
to 3 after 34, and ended there. The repair with a 5 ps margin changed 29
cells and 67 nets, and their route went from 831 markers to 33 in 16
iterations and stayed there; it was stopped.

Attempt 5 takes the output buffers out of the corner: 285 of the 393 stood
in the last 5 um of the east edge. Every slice output is driven by its port
register, which the top's port budgets already assume. The global route had
no overflow, and repair there left setup at -27.4 ps (``sin_eop`` into
``sout_valid_reg``, the write-through path) and hold at -5.1 ps at FF. The
route converged in eight iterations:

========= ======= ====== ====== ==== ==== === === ===
iteration 0       1      2      3    4    5   6   7
========= ======= ====== ====== ==== ==== === === ===
markers   14,266  2,766  2,332  92   17   8   8   0
========= ======= ====== ====== ==== ==== === === ===

The repair on the routed database found 56 endpoints below zero in setup
and 4 in hold, changed 30 cells and routed 65 nets again, from 568 markers to
none in five iterations:

.. code-block:: text

   [INFO FLW-0070] route slow: setup WNS -26.7 ps, TNS -399.7 ps, hold WNS 9.1 ps
   [INFO FLW-0070] route fast: setup WNS 258.1 ps, TNS 0.0 ps, hold WNS -10.2 ps
   [INFO FLW-0091] 30 cells new, resized or moved, 65 nets to route again
   [INFO FLW-0070] route_repaired slow: setup WNS -8.4 ps, TNS -70.5 ps, hold WNS 20.0 ps
   [INFO FLW-0070] route_repaired fast: setup WNS 277.6 ps, TNS 0.0 ps, hold WNS 5.1 ps

The flow's own extraction leaves 21 endpoints below zero, all from
``u_in.in_valid_reg`` into ``sout_data`` port registers (the write-through
select), the worst at -8.4 ps. Sign-off's extraction read setup about 12 ps
better than the flow's on the fourth pass.

Sign-off
========

One whole ``signoff run --record`` was made on attempt 5's final database:

.. code-block:: text

   SIGNOFF FAIL raq_slice (not signed off): 25 passed; failed: slack, electrical; open: clocks
   fail setup/func/SS: -0.008407 ns (at least 0), u_in.in_valid_reg/QN to sout_data[158]_reg/D; 21 of 15715 endpoints miss
   fail slew/func/SS: 3 pins over; worst _40889_/Y 0.3446 ns (at most 0.32), _28097_/B 0.3421 ns (at most 0.32)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   fail port_skew/func/SS/clk_core: 0.055733 ns (at most 0.05555), in_seq[23]_reg/CLK at 0.327, mean 0.3828; 1 of 902 port registers over

The two misses of the fourth pass are gone. ``rtl`` passes, with every
register paired, and the clock-pin slew is 43.4 ps at TT at worst (67.7 ps
on the fourth pass). Routing, DRC, LVS, IR (0.17% VDD, 0.21% VSS), power
(19.23 mW), gate-level simulation, mutants (28 of 30 and 18 of 20, the same
four survivors) and the outline (17,715 um²) pass.

Three new misses come from this pass. Sign-off read setup as the flow's
extraction did (-8.4 ps), not about 12 ps better as on the fourth pass. The
scan outputs lost their buffers with the other outputs, and sign-off wants a
buffer between a port and logic; the port registers' outputs are accepted.
The port skew misses by 0.18 ps at SS: the tree builder puts the input
registers on leaves of different depth, and nothing in the flow holds the
port registers near the mean.

``raq_slice:clocks`` was taken off the pending list, since its cause is new
and no attempt has been made on it. For the next pass: the output buffers
back on the scan outputs and on every output that logic drives; the
write-through select (``u_in.in_valid_reg``, which fans out to the 256
``sout_data`` registers) repaired or duplicated before the route; and the
port registers held near the mean arrival by the tree step.
