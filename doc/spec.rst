==========================
portumna-raq specification
==========================

portumna-raq is the packet reassembly queue of a SmartNIC receive tile.
Segments of 64 to 256 bytes arrive on a 256-bit ingress stream, each with a
9-bit flow ID and a 24-bit sequence number, and may be out of order within a
window of ``WINDOW`` segments per flow. The tile puts every flow back in
sequence and sends it out on a 256-bit egress stream at one 32-byte line per
cycle, which is 230 Gb/s at 900 MHz. When a slice's on-chip buffer fills, its
oldest segments are written to a region of host memory over AXI and read
back when their turn comes. The chip carries two tiles, one per 200G port,
and everything below is for one tile.

What is seen at the ports and registers is given in the portumna-raq
interface. Here we explain how the design produces it, and we derive the
sizes and margins behind it. Figures marked *planned* have not been measured
yet. The spill protocol and the context pipeline are model-checked as
described in Protocol models, which holds the failing cases behind several
rules below.

Structure
=========

The top (``raq_top``) steers each segment by ``in_flow[1:0]`` to one of four
identical slices (``raq_slice``, placed as ``u_slice0`` to ``u_slice3``), each
of which owns 128 local flows (``in_flow[8:2]``). A slice stores its segments,
tracks each flow's window, and returns every run of segments that has become
contiguous to the top, where the egress merge interleaves the four slices
segment by segment. The top also runs the spill and refill engines on the AXI
master and holds the registers behind the AHB-Lite slave.

========================================== =================================
parameter                                  value
========================================== =================================
slices                                     4
local flows per slice                      128
``WINDOW`` (segments per flow)             64 planned, 32 to 64 allowed
line                                       32 bytes (256 bits)
lines per segment                          2 to 8
line pairs per slice                       128 (8 KB of data)
pairs reserved for in-sequence arrivals    4
drain jobs queued per slice                16
refill look-ahead entries per slice        8
unacknowledged spills per slice            4
AXI writes outstanding                     16, one per ``AWID``
refill staging                             64 lines, 8 segment slots
host slot                                  512 bytes per window slot
========================================== =================================

===================== ===== ==========================================================
unit                  level job
===================== ===== ==========================================================
``raq_slice_in``      slice input register, framing, format check and drops
``raq_flow_ctx``      slice ``u_ctx`` and ``u_holes`` access, write buffer and bypass
``raq_hole_tracker``  slice offset, arrival mark, find-first-zero, shift, drain jobs
``raq_line_alloc``    slice free line pairs, pair chains in ``u_link``
``raq_seg_index``     slice index of resident segments, arrival ranks, spill victim search
``raq_drain``         slice job queue, refill look-ahead, output buffer, spill reads
``raq_slice_regs``    slice flow commands, status, event pulses
``raq_ingress``       top   west-edge register, steering to the slices
``raq_egress_merge``  top   slice backlogs, grant, refill substitution, east output slots
``raq_spill_engine``  top   AXI AW, W and B, outstanding write table
``raq_refill_engine`` top   AXI AR and R, staging credit, header check
``raq_spill_index``   top   every read-modify-write of the spill index
``raq_ahb_slave``     top   AHB-Lite slave on ``clk_fab``
``raq_reg_bridge``    top   four-phase crossing between ``clk_fab`` and ``clk_core``
``raq_regs``          top   registers and counters
===================== ===== ==========================================================

``clk_core`` (900 MHz) clocks the slices and nearly all of the top.
``clk_fab`` (400 MHz, asynchronous) clocks only the AHB-Lite slave and the
fabric side of the bridge. The design has two modes. In ``func`` both clocks
run at speed. In ``shift`` both run at 100 MHz with ``scan_en`` high.

Normal operation
================

Steering
--------

``raq_ingress`` takes each line into a west-edge register. Because
``in_ready`` comes from a flop, a skid register behind the edge register
catches the line that arrives in the cycle after the tile stops taking them.
From there the line moves into one steering register in the middle column,
which drives the data and header of all four ``sin_`` ports, with a valid
flop for each slice. Every line is steered by its own ``in_flow[1:0]``, so
the steering keeps no segment state. The top adds two cycles from ``in_`` to
``sin_``.

Ingress is one stream, so a slice that holds its input also holds
``in_ready`` for the other slices until the line at the head has gone in. The
slices are sized so that this happens only under buffer pressure, on slot
reuse and during flow commands.

A parser in front of the tile spreads flow IDs evenly, but random flows often
give one slice two or three segments in a row, which strict rotation over
the slices never does. A slice takes a segment only while its drain job queue
has a free place, and a job stays queued from the segment's first line until
the segment is read into the output buffer. With the merge in plain round
robin, a busy slice's backlog takes a walk without drift, soon reaches the
queue's limit and stops ingress for all four slices (8 jobs gave 226.0 Gb/s
in and 226.1 out). The merge therefore counts each slice's backlog in
segments, from the segments steered into it and the grants, drops and spills
that take them out, and grants the slice with the largest backlog first when
it offers, and round robin otherwise. The counts only order the grants. Each
slice queues 16 jobs, and a drained segment of one line pair skips the link
word that holds its other pairs, so its link stage takes four cycles instead
of five.

On the way out, ``raq_egress_merge`` writes the lines into two output slots
in turn, and the slot on the port drives ``out_``. A line enters the slot
behind the one on the port, and only while that slot is empty, so
``out_ready`` moves only the slots' pointers and flags and never reaches a
clock gate's enable. The two slots hold as many lines as an edge register and
its skid register would, and the merge's credit counts them the same way.

The spill engine writes each beat of a spill into a write data queue of three
registers, filled in turn, each behind a clock gate that only a push opens.
The credit that grants a slice its next spill line counts the beats held and
this cycle's push but not this cycle's pop, so ``m_axi_wready`` moves only the
queue's count and read pointer and reaches neither a clock gate's enable nor
the registered ``sout_ready``. The third register stands in for the pop that
the credit leaves out. While ``m_axi_wready`` is held high, the beats of a
burst leave in consecutive cycles, and the bench checks this.

Window
------

``WINDOW`` sets the bitmap width, the slot field of every index tag, the width
of the find-first-zero path and the size of the host region. It is planned at
64 and allowed from 32 to 64, and throughput does not depend on it. We keep
64, because the requirements (section Function) ask for a window of 64
segments per flow, the hole bitmap macro holds one 64-bit word per flow, and
the requirements name the 64-bit find-first-zero of the context
read-modify-write as a known risk, which we close at its full width rather
than avoid. The slice synthesizes to these counts at both ends of the range.

=========== ============ ===========
``WINDOW``  slice cells  slice flops
=========== ============ ===========
64          31,484       7,459
32          29,836       7,256
=========== ============ ===========

A window of 32 would save about 5% of the slice and still leave it a quarter
above the planned 24,000 cells, since most of the slice is the segment index,
the output buffer and the line path, which do not depend on the window. We
correct the planned size of a slice to about 31,500 cells instead (counts from
the project synthesis at the slow corner, with buffers and ties, after the
second pass on the slice RTL).

Cells and flops
---------------

We planned 24,000 cells for each slice and 15,000 of the top's own, about
111,000 in all. Flops dominate the area. For the plan we took the scan flop
(``SDFHx1``, 1.35 x 0.27 um, 0.36 um²) for every flop and 0.12 um² for every
other cell, which allows for sizing and buffers. We expected about 7,400
flops in a slice against its budget of 7,600, mostly the index tags and
states (2,048), the arrival stamps (1,024) and the output buffer (about
2,100). At the top we expected about 5,600 flops on ``clk_core`` against a
budget of 6,650, and about 150 on ``clk_fab`` against 950.

The first synthesis (``WINDOW`` = 64, slow corner, with buffering) gives these
counts.

============================ ============ ============
result                       slice        top (own)
============================ ============ ============
cells                        31,580       21,598
buffers and ties             2,096        1,864
flops                        7,440        4,910
clock gates                  182          74
SLVT share                   14.4%        8.1%
============================ ============ ============

The tile comes to about 148,000 cells, a third more than planned, but most of
the difference is small gates. Synthesis maps flops to ``DFFHQNx1``, and the
table below counts them at the scan flop's size, which scan insertion puts
in. Macros are counted at their LEF size.

============================== =========== =========== =========== ===========
area (um²)                     slice,      slice,      top,        top,
                               planned     synthesis   planned     synthesis
============================== =========== =========== =========== ===========
flops                          2,700       2,710       2,040       1,790
other cells                    1,990       2,320       1,130       1,520
macros                         3,906       3,906       2,961       2,961
total                          8,595       8,940       6,130       6,270
============================== =========== =========== =========== ===========

At 52% a slice needs about 17,700 um², and the top's own cells measure
6,211 um² at placement. The outlines below were set from these figures at
the first placement. Utilization here means standard cells, taps and macros
over the core area, which is the figure that sign-off reports. Taps, repair
and the clock tree will add several points after placement.

Slice outline and macros
------------------------

All macro sizes come from the kit's LEFs. ``fakeram_256x128`` is 16.72 x 84
um, ``fakeram7_256x34`` 8.93 x 42 um and ``fakeram7_128x64`` 16.72 x 21.6 um,
which gives 3,906 um² of macros in a slice. Every fakeram has all its signal
pins on one long edge, on M4, and blocks M1 to M4. A macro is therefore placed
only in R0, MY, MX or R180, and no macro's pin edge may face another macro's
blockage. Inside a slice, which routes only up to M5, no horizontal layer can
cross a macro, so each pin edge needs open space of its own.

The outline is 154.44 x 121.50 um (18,764 um², over the outline goal of
17,800 um², which stands open in the pending list). The first outline,
145.80 x 121.50 um, was set from the measured area (5,044 um² of cells after
the scan swap, 82 um² of taps and 3,906 um² of macros) at 51.8% starting
utilization; the segment index's arrival ranks took placement to 58.1% of
that core, and the core grew 8.64 um west of the data pair (54.8% at
placement).
The height covers the 84 um data macros and the band below them, which holds
the port registers and the pin corner. In the R0 copy (``u_slice0``) the
port edge is east and the channel edge is south.

============== ================= ============ ==========================
instance       macro             orientation  lower-left (um)
============== ================= ============ ==========================
``u_data_lo``  fakeram_256x128   MY           (96.46, 36.91)
``u_data_hi``  fakeram_256x128   R0           (137.18, 36.91)
``u_ctx``      fakeram7_128x64   MY           (0.54, 0.58)
``u_holes``    fakeram7_128x64   MY           (0.54, 23.14)
``u_link``     fakeram7_256x34   MY           (0.54, 45.70)
============== ================= ============ ==========================

The two data macros stand at the north end of the port side and face each
other across a 24 um line strip, with ``u_data_hi``'s back on the port edge.
Each macro has its read data on the lower part of its pin edge, its write
data above that, and its address and enables at the top. The strip opens
south onto the band and the pin corner, so the 256-bit buses (``sin_data`` to
the write pins and the line registers, the read pins to the line registers,
the line registers to ``sout_data``) run straight up and down between the
strip and the south edge, and no wide bus passes a macro. Only the macros'
addresses and enables, the line path's selects and the control ports cross
to the west logic, through the band. ``u_ctx``, ``u_holes`` and ``u_link``
stand at the west edge with their pins facing east, next to the hole tracker
and the index.

Every pin stands in the south-east corner, at least two tracks from the next
on its layer. The 256 ``sout_data`` pins, bit 255 at the corner, and above
them the clock, reset, scan and both segment interfaces' control (116 pins)
go up the east edge on M4 from 1 um above the corner to 36.6 um. The 256
``sin_data`` pins, bit 255 at the corner and the high half under
``u_data_hi``, and west of them the refill, configuration, event and register
pins (144) go along the south edge on M5 from 1 um west of the corner to
46.6 um. ``sout_data`` leaves on the port edge, straight towards the top's
middle column: with both data buses on the south edge, the top's global route
overflowed where the output wires of the slices turned from the channels into
the column (run record "Top outline on the corner pins", trials T14 and T15).
A south pin keeps 72 nm, the kit's spacing beside wide metal, plus half its
width from each pair of M5 supply straps, which start at the core edge, so its
wire can leave northwards. Every SRAM's lower edge lies on a multiple of the
M4 pitch, which puts its pins on the slice's tracks, and the three west SRAMs
stand 0.96 um apart, since a pin at one macro's lower edge needs M4 spacing
from the macro below.

The pin corner is the slice's most crowded place, with the wires of all 772
pins, the port registers and the input ports' hold buffers. Every input
port gets a buffer at the pin, and each output comes straight from its port
register, except an output whose net also reaches logic inside (the scan
outputs, whose chains end on registers with functional loads), which gets a
buffer of its own. On the fifth pass's first route, 285 of the 393 output
buffers stood in the last 5 um of the east edge, and the route ended there
with eight markers; without them it converged (run record "Fifth routed
slice").

We compared three arrangements at global route, each from the same netlist to
a global route after the tree with five congestion iterations (run record
"Slice floorplan: the data pair across the line strip"). The pair facing
across a 30 um strip at the port side overflowed on 214 gcells, all from
seven nets that crossed ``u_data_lo``, and 40 congestion iterations took
them round through the band to zero. A 40 um strip pushed ``u_data_lo`` into
the west logic (5,606 overflows). The pair at the west edge with all other
logic between it and the pins overflowed on 2,220 gcells, because the 256-bit
buses then cross the whole slice. With the final RTL a 30 um strip left room
that the placer gave to the index's victim search, whose nets then went round
``u_data_lo``. The strip is therefore 24 um, which the line path fills.

Top outline, channels and pins
------------------------------

The top's own region is the middle column and the two horizontal channels
between the slices. ``u_slice0`` (R0) and ``u_slice1`` (MX) form the west
column, ``u_slice2`` (MY) and ``u_slice3`` (R180) the east column, north over
south. Mirroring turns every slice's pins toward the middle column and next
to the channels.

The column must hold the refill staging macro (``fakeram7_64x256``,
33.25 x 46.8 um), 1 um from the west slices, and the 10 um channel in front
of its pins, which takes 44.25 um. The channel between the slice rows and a
strip of rows along the north edge hold the port registers and buffers of
the ingress, egress and AXI pins. The wide buses leave the slices' pins over
the slices on M6 and M7. Each slice's origin lies on the top's M4 and M5
tracks for its orientation (a multiple of 48 nm, or 12 nm above one for the
copies mirrored about the x axis), because the slice outline is not a whole
number of pitches. Rounding up to those origins and to whole sites and rows
makes the column 44.28 um and the north strip 6.72 um. The channel is 11.88
um, the widest that the requirements allow: with 5.40 um the top's global
route overflowed on 27,197 gcells at the centre, where the slices' line data
wires turned from the channels into the column, and neither moving the edge
buses' pins nor more M6 and M7 capacity cured it. With ``sout_data`` on each
slice's port edge and the wide channel, a short global route of a trial
overflowed on 2,619 gcells (run record "Top outline on the corner pins",
trials T12 to T15). The die is 336.47 x 262.17 um (88,213 um²), landscape at
1.28:1.

That outline misses the goal of 83,000 um², and the top's own cells, taps
and macros fill less of the column and channels at placement than the 54%
planned. An outline of 82,944 um² with a 2.7 um channel and no north
strip met both on paper, but the placer diverged on it, as it did with rows
in that channel, with the staging macro lowered to give the AXI logic rows
at the north end, and with all top cells fenced into the column (run record
"Top outline on the corner pins"). With no rows near the edge pins, the
ingress, egress and AXI port logic is first placed over the slices, and the
placer does not recover. Both misses stay in the pending list.

.. code-block:: text

                 m_axi_ pins (M7 over the slices, M5 over the column)
   262 +-------------------+---------+-------------------+
       |                   | staging |                   |
       |                   |  macro  |                   |
       |   u_slice0 (R0)   |---------|   u_slice2 (MY)   |
       |                   |  spill, |                   |
       |        control pins> refill  <control pins      |
       +-------data pins---+ ingress +---data pins-------+
  in_ >        channel       merge        channel        > out_
       +-------data pins---+  regs   +---data pins-------+
       |        control pins>        <control pins      |
       |   u_slice1 (MX)   |---------|   u_slice3 (R180) |
       |                   |  spill  |                   |
       |                   |  index  |                   |
     0 +-------------------+---------+-------------------+
       0                 146       190                 336
                 ahb_, clk_, rst_ and scan_ pins

The staging macro stands alone at the north end (MY, lower left at 147.09,
199.44). The two spill index macros stand at the south end one above the
other, both in MY with their pins facing east into the column (lower left at
147.09, 0.29 and 147.09, 46.32). Every slice's pin corner lies at the centre
of the die, where the channel meets the column, so the ingress steering, the
merge and the engines sit in the column's middle, between the macros.

=============================== ===== ===== =================================================
port                            pins  edge  placement
=============================== ===== ===== =================================================
slice ``sout_data``, segment    372   east  M4, 1 to 36.6 um from the channel corner (R0 copy)
control, clock, reset, scan
slice ``sin_data``, refill,     400   south M5, 1 to 46.6 um from the column corner (R0 copy)
configuration, registers
``in_``                         302   west  20 on M4 in the channel, the rest on M6 over the
                                            slice edges, about 54 um centred on the channel
``out_``                        303   east  as ``in_``
``m_axi_``                      744   north read channel on M5 over the column, write
                                            channel on M7 over ``u_slice0``, address and
                                            response channels on M7 over ``u_slice2``
``ahb_``, ``clk_``, ``rst_``,   171   south M5 over the column
``scan_``
=============================== ===== ===== =================================================

The AXI pins do not go on M5 over the slices, because the slices own M5 there.

Latency
-------

The target is 13 cycles from the acceptance of an in-sequence segment's first
line at ``in_`` to its first ``out_valid``, for a segment that reaches an
empty flow with no other traffic and ``out_ready`` high. The top adds two
cycles on the way in (west-edge and steering registers) and three on the way
out: the egress merge grants from a registered copy of each slice's offer, its
grant on ``sout_ready`` is registered, and the granted line goes into an
output slot, which drives ``out_``. In the slice a 2-line segment raises
``sout_valid`` five cycles after its first ``sin_`` handshake, which its
decision sets. A write-through segment of more lines is offered as its last
line is taken at the slice input register, one cycle before that line reaches
the output buffer. A 64-byte segment therefore takes 2 + 5 + 3 = 10 cycles, and
a 256-byte one sent back to back 10 + 3 = 13, since its last line reaches the
slice input register in cycle 10.

The table counts the cycle of acceptance as 0 and gives the cycle in which
each event first holds, as a cycle trace of bench run ``test=latency`` on
slice 0 shows. The merge's copy of the offer stands one cycle after
``sout_valid`` (not traced).

============================================== ============ ============
event                                          64-byte      256-byte
============================================== ============ ============
first line accepted at ``in_``                 0            0
last line accepted at ``in_``                  1            7
first ``sin_`` handshake (steering register)   2            2
last line in the slice input register          4            10
decision register                              6            6
``sout_valid``                                 7            10
``sout_ready``, first line into an output slot 9            12
``out_valid``                                  10           13
============================================== ============ ============

A 256-byte segment's own lines take seven of its 13 cycles, so it has no
spare cycle, and no register can be added on the line path. The west and
east runs (about 140 um each) must therefore fit in one cycle with the port
budgets. Segments sent with gaps leave later by the length of the gaps. Bench
run ``test=latency`` measures both sizes on every slice and reports the worst,
13 cycles.

Scan chains
-----------

Each chain holds the flops of one clock only, and no chain is longer than
1,000 flops. Only the reset and crossing synchronizers stay off the chains.
The chains are stitched by location after placement.

============== ========= ============ ===========================================
chains         level     clock        flops
============== ========= ============ ===========================================
0 to 6         top       ``clk_core`` about 4,760, about 680 a chain (planned)
7              top       ``clk_fab``  about 150 (planned)
8+8s to 15+8s  slice s   ``clk_core`` 7,440 at first synthesis, 930 a chain
============== ========= ============ ===========================================

The top's split between the clocks is planned from its 4,910 flops at first
synthesis.

Clock trees
-----------

In the slice, ``clk_core`` enters at the pin corner and goes straight into
the root clock gate (``u_root_cg``, an ``ICGx4`` placed beside the port),
whose enable comes from the input ports at the same corner. Behind it the
tree builder drives two kinds of sinks: the 190 group clock gates that
synthesis put in front of wide enabled registers, each with a small tree of
its own, and the ungated registers, which it delays to match the gated
branches. The SRAMs hang on their wrappers' clock gates behind a buffer each,
since the builder would otherwise clock them on a tree of their own well
ahead of the registers. Clock nets are estimated and routed on M4 and M5.

At the top, the slices' clock pins and the top's own sinks are taken apart.
The builder makes the top's tree alone (its own gated and ungated registers,
balanced against each other), and a buffer beside the four slice clock pins,
at the centre of the die, then takes the clock from the port and drives
both the slices and the root of the top's tree. A chain of buffers in front
of the earlier of the two makes the top's registers arrive when the slices'
registers do, the slice's latency being the mean of its views' clock tree
paths. The wire from the port to that buffer is common to both, so only the
trees behind it see the 5% derates apart. The top's clock nets are routed on M6
and M7, and its tree is built and measured on their wire resistance and
capacitance. The chain stages are BUFx12f, the tree's root buffer, since the
last of them drives the four slice clock pins across the middle column.

==================================================== ======= ======= ======= ==========
figure (slice, sixth pass, whole sign-off run)       SS      TT      FF      limit
==================================================== ======= ======= ======= ==========
mean arrival at the port registers (ps)              392.6   294.6   239.8   --
registers on port paths, farthest from the mean (ps) 31.9    27.6    26.7    55.6
worst clock-pin slew (ps)                            --      43.3    --      60
==================================================== ======= ======= ======= ==========

The tree builder puts the port registers on leaves of different depth. After
it, each port register clocked more than 30 ps ahead of the port registers'
mean arrival (slow corner, placement estimate) gets a clock buffer of its own
in front of its clock pin. A port register is one that an input port reaches,
or that reaches an output port, through logic alone. On the sixth pass the
step buffered 25 of 899, and the spread at the tree went from 374.6 to
423.0 ps to 379.4 to 423.0 ps. The top does not take the step, since its
port registers belong to two clocks.

The builder clusters sinks by place alone, so a cluster can straddle a
macro. On the fourth pass ``ack_entry[2]_reg`` in the line strip hung on a
leaf buffer west of ``u_data_lo``, and its wire went round the macro (67.7 ps
of slew at TT). After the builder, each sink whose leaf buffer stands across
a macro from it moves to the nearest leaf of the same tree on its own side.
The step reads the builder's places before legalization.

We aimed at about 250 ps of slice insertion at SS. The slice reaches 393 ps,
because a gated register sits behind the root gate, three to four levels of
tree, its group's gate and one or two levels of its own, and the builder
then delays the ungated registers to the same depth. A strong root gate at
the port took 33 ps off the mean at the tree (run record "Clock structure",
trial C1); group gates of twice the
drive took another 8 ps and were not kept.

Power grid and IR drop
----------------------

Every level has M1 and M2 rails. A slice has M5 straps, which are also its
supply pins. The top has M5 straps of its own over the column and channels,
centred in the core so that the outermost pair stands 2.2 um inside the
core's east and west edges, and an M8 and M9 mesh that drops onto the slices' straps and
its own. Both mesh layers carry VDD and VSS straps 2 um wide in pairs, 1 um
apart. M9 runs north to south on a 10 um pitch. M8 runs east to west and is
laid from the floorplan: one pair is centred on the middle of each slice row,
an even number of pitches of about 10 um apart (9.45 um on the present
outline), so that one more pair falls in the middle of the channel, and a
last pair covers the rows between the north slices and the north edge. No
top row ends less than a row's height below a north slice: the top's M5
straps stop short of a slice's obstruction, so such a row's outer rail would
reach the grid only where the column's straps cross it. The
stacks from M5 to M8 have eight via rows at a 78 nm pitch, which keeps their
M6 pads 0.6 um tall, under the kit's 640 nm. Pins on the north and south
edges skip the tracks within 0.1 um of a top M5 strap.

The middle of the slice rows matters because the top's analysis sees a slice
as a block whose current enters at the middle of each of its M5 straps. With
a pair there, each strap reaches the mesh within about 1.5 um.

The top is fed at the chip's bumps on M9, as stated in the portumna-raq
integration notes: a bump every 50 um, VDD and VSS alternating like a chess
board, each a 16 um pad over the M9 straps of its net.

The 3% limit on static drop is shared between the levels, because the drop
from a bump to a slice cell is the top's drop to the slice strap plus the
slice's own. The top carries the whole tile's current from the bumps, while a
slice carries only its own over short strap and rail lengths. We give the
slice 1% and the top 2%, which is 7 mV and 14 mV at 0.7 V.

For IR analysis each ``fakeram_256x128`` or ``fakeram7_64x256`` counts 2.5 mW
and each smaller macro 1.5 mW. That is 9.5 mW of macros in a slice, 5.5 mW at
the top and 43.5 mW in the tile. Standard-cell power comes from the workload
run on the final netlist: 19.3 mW for each slice in its own whole run, and
94.6 mW for the tile with the slices counted.

============================== ========== ========== ===========
drop                           VDD        VSS        limit
============================== ========== ========== ===========
slice, own whole run (fourth   0.31%      0.29%      1%
pass)
top, grid rebuilt on the       1.39%      1.52%      2%
second routed top
sum                            1.70%      1.81%      3%
============================== ========== ========== ===========

The slice's figure is the worst of each net in its own whole sign-off run of
the fourth pass (0.14% on the third, 0.24% on the second); the worst point
is a clock delay buffer in the line strip (``delaybuf_13_clk_core``, 107.1,
48.9 um).
The top's comes from ``signoff run --only ir`` on the second routed top with
this grid rebuilt over it (record "Top power grid"); the routed top itself
still carries the earlier grid and read 5.02% and 4.63%.

Timing margins and the kit-update ECO
-------------------------------------

At the slow corner (SS, 0.63 V, 100 C, 5% OCV) the 1,111 ps period less 33 ps
of setup uncertainty, the flop overhead and the ECO margin leaves room for
about 12 to 14 levels of simple cells between flops. A macro read costs
240 ps, including the 10% derate on its typical-only view, so a macro output
feeds at most one light cycle of logic before a flop. The context and hole
SRAM outputs are therefore registered before the find-first-zero. Port budgets
are 445 ps on ``in_`` and ``out_``, 610 ps on ``m_axi_`` and 1.25 ns on
``ahb_``, so every port goes straight into a flop or comes straight out of
one.

Each side of the slice boundary gets 40% of the period (444 ps) in ``func``
and 4 ns in ``shift``, which leaves a fifth of the cycle for the wire between
the two flops. The two clocks meet only in the register bridge and the
synchronizers. Each crossing, in both directions, has ``set_max_delay`` of one
``clk_core`` period (1,111 ps) with ``-ignore_clock_latency`` and
``set_false_path -hold``. The bridge holds its address and data stable for
the whole handshake, and the bound makes them arrive before the request has
passed the two synchronizer stages.

Synthesis names LVT cells first, so that SLVT is taken only where a path
needs it, builds carries as Kogge-Stone trees, and runs its own ABC delay
script. Flops are mapped to ``DFFHQNx1`` and swapped for scan flops at scan
insertion.

After sign-off, a kit update bans every SLVT cell of xp33 drive and every AOI,
OAI, AO and OA cell with three input groups, and raises unit capacitance on M1
to M7 by 10%. The frozen databases take it by ECO with outlines, macros, pins
and the power grid unchanged.

A cell belongs to one of the four families when its name starts with AO, AOI,
OA or OAI followed by one digit for each input group and then the drive (for
example ``OA211x2``). Its input groups are its input pins grouped by letter,
so A1 and A2 form one group and B and C one each. The name's digits must give
the size of each group in that order, and the cell's Liberty function must be
the family's two-level function of exactly those groups for every input value
(for AO, an OR of one AND per group, inverted for AOI; for OA, an AND of one
OR per group, inverted for OAI). A cell has three input groups when it has
three such letters, as AO211, AOI221, OA222 and OAI331 have. Compound cells
such as A2O1A1I and O2A1O1I belong to no family and are banned only as SLVT
xp33. A family cell whose pins or function do not fit its name stops the
derivation, so that no cell is banned or kept by its name alone.

The ECO bans the cells in every threshold voltage. A banned three-group
instance becomes two cells of its own threshold voltage in its place: the
non-inverting two-group cell of the two groups whose inputs arrive first,
then the family's cell of the group with the latest input and the first
cell's output (for example OA211 becomes OA21 followed by AND2, or AND2
followed by OA21, whichever puts the latest input on the second cell).
Each pattern is proved against the Liberty functions over every input value
before it is used. An SLVT xp33 instance takes the nearest larger SLVT drive
of the same function, or else the same drive in LVT or RVT.

The trial ECO measured what the update costs before the design froze. On the
slice's clock-tree database, replacing its 2,761 three-group instances by two
levels each cost 28 ps of worst slack, and the higher capacitance another
27 ps, so the worst slack fell by 55 ps before repair, and the worst single
endpoint lost 94 ps. Repair then brought the slice back to +12 ps. At the top
(placed database, global-route estimate) the worst endpoint lost 59 ps.

The trial was then run on the first routed databases of both levels, with
placement estimates of the parasitics before and after (the slice's global
route there overflowed over the data macros, so its routes gave no usable
estimate). The slice's 2,848 three-group instances cost 1.9 ps of worst slack
and the capacitance 17.1 ps, 19.0 ps in all before repair, and the worst
endpoint lost 65.9 ps (``u_index.s1_ok[5]``); the capacitance alone cost one
endpoint 32.1 ps. The top's 1,761 instances cost 7.0 ps of worst slack before
repair and 59.0 ps at the worst endpoint (``ahb_access_rdata[19]``), 40.4 ps
of it from the capacitance. Repair recovered the slice to within 10.5 ps of
its starting slack and the top beyond it.

We keep the larger of the two trials: the setup margin that the frozen
design must keep for the ECO is 55 ps of worst slack at the slow corner, with
repair room for 94 ps on any one path. These figures rest on placement and
global-route estimates with typical-only SRAM views.

The ECO stage's first run read extracted wires instead. On the second routed
slice, the capacitance alone cost 45.2 ps of worst slack (from -131.4 to
-176.6 ps) before any cell was split, against 27.1 ps in the trial on the
tree database (run record "Kit-update ECO of the second routed slice"). The
split cells' own cost could not be measured there, because the run stopped
in detailed routing. The margin is therefore to be checked again against the
ECO of the frozen databases. On the top of run row top-56, with its extracted
wires, the capacitance cost 13.5 ps of worst slack at SS (from +10.9 to
-2.6 ps) and the ban of 2,155 instances nothing more on the worst path, while
it took 14.7 ps of hold at FF; repair recovered setup to +11.2 ps and hold to
+10.0 ps at its estimate (run record "First run of the top's ECO", section
"Second run, on row top-56"). The routed ECO's figures are still to come.

The frozen design keeps, at the slow corner, setup slack at least equal to the
worst loss that a trial ECO measures, with the banned cells replaced and the
capacitance scaled by 1.1. Before the trials our estimate was 60 to 70 ps,
because a replaced three-group cell costs about 20 ps, a path may hold two,
and the capacitance costs 2 to 3% of a 1 ns path.
This is well above the 33 ps of setup uncertainty. SLVT cannot buy it back,
because the SLVT share is capped at 28% at each level. Placement keeps a few
percent of free sites in every region for the larger replacement cells.

Verification
============

The spill, refill and drain protocol and the slice's context pipeline are
model-checked in Murphi, as described in Protocol models. Both models pass at
their sizes, and each of their eleven design rules gives a counterexample
when it is switched off. Four rules came from the models and are part of the
sections above: the look-ahead claims every resident segment it passes, an
arrival holds while s - ``WINDOW`` has not left, a staged segment is complete
only after its index clear, and a spill never starts on an entry that a flush
frees in the same cycle. Each counterexample is to become a bench case.

The self-checking top-level testbench is written from this specification and
the portumna-raq interface, against the Python reference model. Its twelve
runs are workload, latency, window, spill with victim_age, host_idle with
refill and spill_carry, axi_faults, flow_cmd, regs, full with spill_clear,
bridge_reset with reset, and random with seeds 1 and 2. spill_carry writes a
``SPILL_BASE`` whose slot index field makes the add of the slot index carry
for slices 2 and 3 and not for slices 0 and 1, with the carry running through
both halves of the registered upper increment, and checks every spill and
refill address against ``SPILL_BASE`` plus the key times 512; the other runs'
bases never carry. A run that names several tests resets both
clock domains between them, because sign-off takes at most twelve runs. The workload run measures
throughput with in-sequence segments of 64 to 256 bytes back to back, each
from a flow drawn uniformly at random from all 512, ``out_ready`` held high
and spilling off, over 40,000 ``clk_core`` cycles after 3,000 of warm-up,
and it gives the activity for power. The slices are also checked by a bench of their own. The
bench holds the design to the first of these bounds in every access, and to
the second for a status read under line-rate 64-byte traffic in run
flow_cmd.

============================ ===================================================
bound                        value
============================ ===================================================
AHB wait                     ``ahb_hreadyout`` low for at most 32 ``clk_fab``
                             cycles in one access
status read                  ended within 150 ``clk_core`` cycles when no
                             segment ahead is held for slot reuse, plus the
                             sender's pauses inside the segment ahead
============================ ===================================================

An access crosses the bridge twice, through two synchronizer stages each way,
which is far below the first bound. A status read waits for at most one
8-line segment and the context pipeline, well within the second. Pauses of
the sender inside that segment add their length.

Scan shift, the four-state reset simulation, flat timing, utilization and
channel widths, the SLVT share, idle against full-load power and clock slew
are measured by the project's own scripts, on the placed layout with ``make
own-checks`` and on the routed layout with ``make own-checks-final``; CI runs
none of them. Clock slew is judged at every pin of the clock network, tree
buffers and clock gates included, against the SDC's clock-path limit, in
each mode at the slow, typical and fast corners, for the slice alone with its
own SDC and for the top flat with its slices.

Surviving mutants
-----------------

The mutant checks of ``signoff`` leave a few survivors that no bench run
catches. Mutants are named by their place and change, since their numbers
move with the RTL. The figures here come from ``signoff run --only
bench,mutants`` on the present RTL (commit ``255ae9e``) with the present
bench (the CI run on commit ``7e3a293``). Both pass the bars of 26 of 30 mutants over all modules and 14 of 20
in control logic.

.. list-table::
   :header-rows: 1

   * - level
     - all modules caught
     - control logic caught
     - survivors
   * - slice
     - 28 of 30
     - 18 of 20
     - ``write_pending`` and ``spill_acked`` (all); ``READ_SPILL`` and
       ``link_state != LINK_IDLE`` (control)
   * - top
     - 29 of 30
     - 19 of 20
     - ``load`` in the line allocator's free map (all) and the index's
       ``empty`` term (control), both in ``u_slice2``

The draw also holds four mutants of the index's arrival ranks, which only
the churn case of the victim run catches: an entry's rank update keyed to
an inverted state bit (slice, and top in ``u_slice0``), a rank cleared by
every other entry's insert (slice) and the released rank loaded without a
free (slice control). In each of eight episodes the case stores 64
one-pair out-of-order segments in every slice between in-sequence ones,
with the egress stalled in 80% of cycles, so that entries wait for the
drain while later segments are inserted and others are released. Spilling
is then switched on, and 72 younger one-pair segments a slice keep every
slice below LOW until all 64 have been spilled, each spill taking the
oldest stored segment. Applied by hand to a copy of the RTL, each of the
four mutants fails the run (9 to 465 errors) and the RTL passes it.

Since the index keeps the registers of each entry apart (``g_entry``), a
mutant can sit on one entry of one slice. The first draws on that RTL gave
three such mutants that every bench run passed. No run made the segments on
the index's top entries the oldest ones when spilling starts. The full run's
top-entries case catches both that remain; the third, on bit 7 of an entry's
arrival stamp, went with the stamps when arrival ranks replaced them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - how the top-entries case catches it
   * - ``raq_seg_index``: ``g_entry[121].state_q[1]`` stuck at 0 (top
       mutants, in ``u_slice3``)
     - A spilling entry then reads as resident. The victim search takes the
       segment on pair 121 a second time, and the slice writes it to host
       memory twice.
   * - ``raq_seg_index``: the take term of ``state_next`` stuck at 0 for
       entry 120 (slice mutants)
     - The entry stays resident after its take, with the same result on
       pair 120.

In the case, 256-byte fillers hold pairs 0 to 119 of every slice with
spilling off, four one-pair segments take pairs 120 to 123, and the fillers
are then drained. Spilling is switched on and one-pair fillers take each
slice below LOW, so the four segments on the top entries are the oldest
resident ones. The spills must take them first and in arrival order, and
no segment may be written to host memory twice. We also applied each of the
mutants by hand to a copy of the RTL of that draw, with the design's
assertions off as in the mutant runs. The full run failed with each of them
and passed without them.

Three survivors of the slice's draw change nothing at the tile's ports.
``signoff`` tries a proof of that for each, but the proof stops undecided
at its bound of eight cycles, so they stay listed as survivors, and we keep
the argument for each here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port changes
   * - ``raq_flow_ctx``: ``write_pending`` inverted in ``active`` (slice
       mutants)
     - ``active`` only feeds the enable of the slice's root clock gate. With
       no write pending the mutant holds the clock on, which gives the idle
       slice more of the edges that the gate already lets through in the
       cycle after activity ends. In such a cycle every flop either holds or
       loads data that nothing reads without a valid that is low. A write is
       pending only while its segment's last line has not passed the format
       check, and ``raq_slice_in`` holds its own ``active`` high (its segment
       is still open) for all of that time, so dropping the term never closes
       the gate.
   * - ``raq_drain``: bit 0 of the ``READ_SPILL`` label inverted in the
       logic of ``data_re`` (slice mutants)
     - In the netlist the mutant sets ``data_re`` whenever the reader's data
       stage holds a placeholder or a discard. ``data_re`` only enables a
       read of the data macros, and a line store still takes the address
       and write enable. The extra read changes only the macros' read
       register. A line enters the output buffer in the cycle after its own
       read, which the mutant leaves as it is, so the only line that can
       carry the extra read's data is a placeholder's, and the top's merge
       puts the staged refill data in its place.
   * - ``raq_drain``: ``link_state != LINK_IDLE`` stuck at 0 in
       ``jobs_idle`` (slice mutants)
     - The term is implied by ``jobs_empty``. A drained segment or a
       placeholder enters the reader only from a queued job, and that job
       stays counted in ``job_used`` (and then ``head_done``) until the
       segment's data stage has finished, so ``jobs_empty`` is low for all
       the time that the link stage holds such a segment.

Two more survivors do change the ports, but no bench run reaches the case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no bench run catches it
   * - ``raq_drain``: address bit 1 inverted in ``spill_acked[s]`` for
       ``release_any``, so that the term of table entry 3 reads entry 1
       (slice mutants)
     - Entry 3 of the table of unacknowledged spills is used only while
       four spills of one slice wait for their acknowledgement. The top
       takes one spill at a time and acknowledges it a few cycles after its
       last line, and the slice's output buffer holds two segments, so this
       needs two acknowledgements held back for longer than a spill's nine
       beats. No bench run gets there, and a case that holds back the spill
       index update has not been written.
   * - ``raq_drain``: ``ahead_wait`` stuck at 0 (top mutants, in
       ``u_slice1``)
     - The look-ahead then looks a spilling segment up again every second
       cycle instead of waiting for an acknowledgement. Each lookup only
       finds the same spilling entry until the acknowledgement frees it, so
       the segments, their order and their data stay the same. What can
       move is the cycle in which the reader starts a spill, by one cycle,
       because a take never shares a cycle with a lookup. The bench's one
       case of a look-ahead meeting a spill (in slice 0) holds the spill
       engine on a write at that time, so the take's cycle does not reach
       the ports. We
       applied the mutant by hand in ``u_slice0`` and in ``u_slice1`` of a
       copy of the RTL: every bench run passed, and the traces of the spill,
       refill, full, reset and first random runs were the same to the cycle.
       A case would have to hold a spill's first write to an exact cycle,
       which this specification does not fix.

RTL freeze
==========

The RTL is frozen at commit ``8c11745``, after the changes that the first
routed pass asked for: the drain's output register selects registered ahead
and copied by group of output bits, the top's constant byte-0 write strobe,
and, before them, the slice's root clock gate following configuration
changes. From here an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. Known reasons that
stand open at the freeze: the slice's RTL comparison (registers that lost
their names in synthesis, see the pending list), the slice's setup on the
write-through select into the output register, and the first spill after a
pause, which may take a younger segment than the oldest resident one.

The segment index now takes the oldest resident segment at every spill. A
victim candidate counts only while its entry is resident, a pass that lost a
candidate names no victim, a stored victim whose entry leaves the resident
state is given up, and a held search keeps nothing and starts again from its
first group. Each entry holds its arrival rank, the number of stored entries
that arrived after it (below 128), so the order of two resident segments
stays exact however long they stay. Every rank that the search holds follows
the inserts and releases as its entry's own rank does, so ranks sampled in
different cycles of a pass compare as if read together.
