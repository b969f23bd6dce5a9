==============================
Top on the egress output slots
==============================

Two global routes of the top on the fourth slice's views. Neither was
routed in detail, and no sign-off run was made on them.

Fourth top, east register and skid register
===========================================

The flow's global route with 40 congestion rounds (commit ``177f3fd``, the
fourth slice's final views) ended with two overflows, one on M2 and one on M4,
both at x 129.4 um where a slice's pin corner meets the column:

.. code-block:: text

   M2  375116  140331  37.41%  1 / 0 / 1
   M4  372285  156689  42.09%  1 / 0 / 1
   [INFO FLW-0070] global_route_unrepaired slow: setup WNS -436.3 ps, TNS -15650.7 ps, hold WNS -58.2 ps

Repair at the global route mended everything but six endpoints, led by the
egress merge's east register gate:

.. code-block:: text

   final | 7 | 69 | 16 | 0 | 8 | +0.0% | -63.856 | -3833.7 | -120.6 | 6 | u_egress_merge.u_east_gate.u_icg/ENA

``out_ready`` arrives 445 ps after the registers' mean clock arrival (the
port budget) and went through three cells into the enable of the gate in
front of the 298 east-register flops. The tree clocks that gate 224 ps ahead
of the flops behind it (at the tree: 305.9 ps against a mean of 529.5 ps at
SS), because its branch spans the 160 um of channel that the flops fill, in
three buffer levels. A gate per bit group would not shorten that branch,
since every group's flops lie along the whole channel.

The fix is in the RTL. The merge writes its lines into two output slots in
turn, and a line enters only the slot behind the one on the port, while that
slot is empty. The slots' gate enables then come from flops alone, and
``out_ready`` reaches only the pointers and flags. The bench's twelve runs
pass with the same egress rate (230.2 Gb/s) and first-line latency (13
cycles); the mutant draw on the new RTL catches 30 of 30 and 19 of 20, with
the same survivor as before (``ahead_wait`` in ``u_slice1``).

Output slots
============

The same flow on the new RTL and the same slice views:

==================== ================= ================= =============================================
stage                setup SS (ps)     hold (ps)         note
==================== ================= ================= =============================================
placement            -3.5              --                ``m_axi_wready`` to ``sout_ready[0]_reg/D``
tree                 +5.7              +0.2              no ``out_ready`` path among the worst ten
global route         -516.9            -251.0            before repair; no overflow
repair at the route  -157.7            -55.3             ``m_axi_wready`` to ``sout_ready[0]_reg/D``
==================== ================= ================= =============================================

The egress paths are gone from the worst paths. Two new classes stopped the
stage, and detailed placement after the repair failed on five cells next to
the spill engine's beat registers (``DPL-0036``), so no database was written.

Setup. ``m_axi_wready`` enters at the north edge 610 ps after the mean
arrival and decides, through the spill engine's write queue, whether the
merge raises ``sout_ready`` for the slice that it spills from. The flops that
take that decision stand in the east channel at mid-height, about 135 um
from the AXI pins. The cure is again in the RTL: a write queue one beat
deeper, whose ready for the next beat is formed from its registered count,
so that ``m_axi_wready`` only moves the count.

Hold. 1,466 endpoints missed hold after the global route, against none at the
tree, because the route took some of the top's clock tree nets on long
detours. The worst path (-242.6 ps at FF, ``evt_refill_reg`` to
``u_regs.count[257]_reg``) is clocked through ``delaynet_25_clk_core``, a
three-pin net from (202.0, 122.6) um to two clock gates 30 to 40 um away. Its
guide runs down the column on M5 to the south edge, along the die edge on M2
to x 223 um, and up over ``u_slice3`` on M7 to the channel, so the net reads
70.7 fF instead of 16.6 fF at placement, and 148.9 ps instead of 23.6 ps into
``u_regs.g_count[8].u_count_gate``. ``clknet_1_0_0_clk_core`` grew in the
same way from 28.6 to 60.7 fF. The repair inserted 6 hold buffers and stopped
at -55.3 ps. The tree also has a repair buffer, ``wire5299``, on the net from
the slice trunk buffer to the root of the gated branches, placed at (165.9,
33.5) um, 95 um south of both ends of that net.

The slice trunk put its one chain stage (71.7 ps) in front of the slices,
which then arrive 53 ps after the top's registers (526.0 ps against 215.7 +
363.1 ps). The trunk always places a first stage on the early branch, even
where the gap is smaller than one stage.

What was not done: the clock nets' routing layers and detours at the top, the
write queue in the spill engine, the trunk's first stage, and a detailed
route. These are the next pass's work on the top, after the slice's fifth
pass gives its final views.
