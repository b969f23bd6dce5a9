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
yet.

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
host slot                                  512 bytes per window slot
refill staging                             64 lines
========================================== =================================

===================== ===== ==========================================================
unit                  level job
===================== ===== ==========================================================
``raq_slice_in``      slice input register, header decode, format check and drops
``raq_flow_ctx``      slice ``u_ctx`` and ``u_holes`` access, write buffer and bypass
``raq_hole_tracker``  slice offset, arrival mark, find-first-zero, shift, drain jobs
``raq_line_alloc``    slice free line pairs, pair chains in ``u_link``
``raq_seg_index``     slice index of resident segments, stamps, spill victim search
``raq_drain``         slice job queue, refill look-ahead, output buffer, spill reads
``raq_slice_regs``    slice flow commands, status, event pulses
``raq_ingress``       top   west-edge register, steering to the slices
``raq_egress_merge``  top   round robin, refill substitution, east-edge register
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

``raq_ingress`` registers every line at the west edge and passes it to the
steering register in the middle column, which drives the ``sin_`` port of the
slice that owns the flow. A segment moves as a whole, and ingress is one
stream, so a slice that holds its input also holds ``in_ready`` for every
other slice until the segment at the head has gone in. The slices are sized
so that this happens only under buffer pressure, on slot reuse and during
flow commands.

Window
------

Each flow has a head ``next_seq`` and a bitmap of ``WINDOW`` bits that marks
the segments already stored ahead of it. For an arrival with offset
d = (seq - ``next_seq``) mod 2^24 the hole tracker does the following.

============================== ===========================================================
case                           action
============================== ===========================================================
d = 0                          mark, advance ``next_seq`` over the run of set bits
                               (find-first-zero), shift the bitmap, queue the drain job
                               {flow, first seq, count}
0 < d < ``WINDOW``, bit clear  store the segment and set the bit
0 < d < ``WINDOW``, bit set    duplicate, dropped
``WINDOW`` <= d < 2^23         out of window, dropped
d >= 2^23                      behind the head (late), dropped
============================== ===========================================================

For example, let flow 7 have ``next_seq`` = 100 with 101 and 103 stored, so
bits 1 and 3 are set. Segment 100 arrives with d = 0. The first zero above
bit 0 is bit 2, so ``next_seq`` becomes 102, the bitmap shifts down by two
(bit 3 becomes bit 1), and the job {7, 100, 2} is queued. When 102 arrives,
bits 0 and 1 are set, ``next_seq`` becomes 104 and the job is {7, 102, 2}.

``u_ctx`` holds ``next_seq`` and the flow's flags, and ``u_holes`` holds the
bitmap. Both are read when a segment's first line reaches the slice input
and written once the decision is made. A slice receives at most one segment
every second cycle, so this one read and one write per segment books both
single-port macros completely. The write is posted in a one-entry buffer, and
the compute stage bypasses from that buffer and from its own output register
when the flow matches, so back-to-back segments of one flow see each other's
update. The compute stage holds the 64-bit find-first-zero, the shift and the
bypass mux in one cycle. It is the slice's hardest path and is designed
first.

The decision is committed when the segment's last line has passed the format
check in ``raq_slice_in``. Until then the context write and the drain job are
held, so a malformed segment changes no context. This costs nothing, because
the next segment's first line cannot reach the slice before this one's last
line.

Line storage
------------

The data SRAMs ``u_data_lo`` and ``u_data_hi`` hold 256 lines, each split
across the two macros at one address. The line allocator hands out pairs of
lines, because every segment has at least two. A segment of k lines takes
ceil(k/2) pairs, chained in ``u_link``, and its first pair's number (0 to 127)
is also its entry in the segment index, so the index needs no pointer. At
most 128 segments are resident in a slice.

The segment index is a 128-entry content-addressed table in flops, tagged
with {local flow, slot}, where slot = seq mod ``WINDOW``. Each entry has a
state (resident, draining or spilling) and an 8-bit arrival stamp. A lookup,
an insert or a state change takes one cycle. A change from resident to
draining or to spilling is made in the same cycle as the check that the entry
is still resident, so a drain and a spill can never both take one segment.

Drain and write-through
-----------------------

``raq_drain`` takes jobs in order and looks up each sequence number of a job
in the index. A resident segment, which the refill look-ahead below has
already changed to draining, is read out pair by pair into the output buffer,
which holds one whole segment (8 lines) in flops. Its pairs and entry are
freed as the read completes. The slice offers a segment
on ``sout_`` only when the segment is complete in the output buffer, and then
sends its lines in consecutive cycles. A write burst landing on the slice
while its drain is being sent therefore costs no egress cycle.

An in-sequence segment that reaches an empty flow, while the drain is idle
and the output buffer is empty, is also copied into the output buffer as it
is written (write-through), so it does not wait for its own write burst. The
copy is kept if the decision finds d = 0 and nothing queued for the slice,
and discarded otherwise.

A hit on a spilling entry means the segment is going to host memory, and a
miss means it is already there, since its entry was freed at the spill's
acknowledgement. At its turn the slice sends a one-line placeholder
(``sout_kind`` = 2) in its place.

Refill look-ahead
-----------------

Refill requests must leave in drain order and ahead of the data, so that the
AXI read round trip overlaps the drain. A look-ahead pointer runs through the
queued jobs ahead of the read-out pointer and handles each sequence number it
passes as follows.

* A resident segment is changed to draining, so no spill can take it after
  the look-ahead has passed it.
* A segment that is already in host memory gets a refill request on
  ``rfl_req_``, if staging credit allows, and otherwise the pointer waits.
* At a spilling segment the pointer stops until that spill is acknowledged,
  and then requests its refill.

Without the first rule, a segment that the pointer had passed could still be
spilled, and its refill request would come after those of later segments.
Those later segments would hold the staging credit while their placeholders
wait behind the earlier one, which could then never get credit.

A placeholder holds the slice output until its staged segment is complete, so
the slice sends no spill in that time either.

Merge
-----

``raq_egress_merge`` grants the four slices in round robin, one segment per
grant. A granted slice keeps ``sout_ready`` high to the segment's last line,
so ``out_valid`` never drops inside a segment. When the head of a slice is a
placeholder, the merge substitutes the staged segment from ``u_refill_stage``,
or an error line, once the segment is complete there. It skips a slice whose
staged segment is not yet complete and takes nothing else from that slice
meanwhile, so the other slices keep their share. While a staged segment is
being sent, its reads have priority on the staging macro.

Spill
-----

Spilling is active when ``CTRL.SPILL_EN`` is set and ``SPILL_BASE`` is not
zero. Clearing SPILL_EN stops new spills only, and segments already in host
memory are still read back from the same base. When a slice's free pairs fall
below the low watermark, it spills its oldest resident segment, and it keeps
spilling until the free pairs reach the high watermark. The victim is the
resident entry with the oldest stamp. The search runs over several cycles
ahead of need, and the victim is changed to spilling in the cycle that
confirms it is still resident.

Spill lines leave on the slice's own ``sout_`` port with ``sout_kind`` = 1 and
the index entry on ``sout_entry``, so the top needs no second line port per
slice. ``raq_spill_engine`` sends the write address, a header beat and the k
data beats as one INCR burst of 1 + k beats. Once it has taken the last line,
``raq_spill_index`` sets the slot's bit and the top pulses ``rfl_ack_valid``
with the entry. The slice frees the segment's pairs and its index entry only
at that acknowledgement, never at the last line. An entry freed earlier could
be reused by a new segment, and the acknowledgement would then land on the
wrong segment.

The watermarks are in free line pairs. The reset values are 16 and 32, and
the low one is derived as follows.

============================================================ =========
item                                                          pairs
============================================================ =========
reserve for in-sequence arrivals                              4
a 256-byte segment arriving as the watermark is crossed       4
a second one arriving while the spill is read out and taken   4
arrivals during the index update and the acknowledgement      4
low watermark                                                 16
============================================================ =========

The high watermark of 32 gives 16 pairs of hysteresis, four 256-byte
segments, so spills come in bursts that keep the AXI write channel busy.

Refill
------

``raq_refill_engine`` takes a slice's request when that slice's credit level
``rfl_req_ready`` is high. It first checks the outstanding write table, and a
refill of a slot whose write has no response yet waits for it. It then reads
all nine beats of the slot, so no length has to stay on chip. Beat 0 is
checked against the request, beats 1 to 8 go into ``u_refill_stage``, and the
slot's index bit is cleared when the last beat returns.

``u_refill_stage`` has 64 lines, which is eight segment places. Each slice is
sure of one place, and the other four are shared in request order. Credit is
sent as a level, not as pulses, so a slice that gates its clock loses none.
Refill is an overflow path and its rate is bounded by the staging, at about
64 lines per AXI read round trip and at most one line in two cycles, because
the staging macro is single-port.

Host slot layout
----------------

Every {slice s, local flow f, window slot w} owns one 512-byte slot at
``SPILL_BASE + ({s, f, w} << 9)``. At ``WINDOW`` = 64 the index {s, f, w} has
15 bits and the region is 16 MB (8 MB at 32). For example, flow 0x016 is local
flow 5 of slice 2, and its segment 70 goes to slot 6, at ``SPILL_BASE`` +
0x828C00. Beat 0 of a slot carries the segment's flow, sequence number and
byte count, and beats 1 to 8 its lines. The bit fields are given in the
portumna-raq interface, section Host slot layout.

The spill index (``u_spill_idx0`` and ``u_spill_idx1``, two
``fakeram_256x64``) holds one bit for every slot, as one 64-bit word per
{slice, local flow}. The macros have no write mask, so ``raq_spill_index``
owns every read-modify-write, locks a word between its read and its write,
and bypasses back-to-back updates of one word. It serves four kinds of update:
set on a spill, clear on a refill's last beat, clear on a write error, and the
word clear of a re-arm.

SRAM port schedule
------------------

Every macro is single-port with one cycle of read latency. Writes of arriving
lines have priority on the data macros, and drain and spill reads take the
remaining cycles.

================================ ================================== ============================
macro                            accesses per segment of k lines    booking at full load
================================ ================================== ============================
``u_data_lo``, ``u_data_hi``     k writes on arrival, k reads on    about half (a quarter of
                                 drain or spill                     the lines in, a quarter out)
``u_link``                       ceil(k/2) writes, ceil(k/2) reads  about a quarter
``u_ctx``, ``u_holes``           1 read and 1 write                 full at one segment per
                                                                    two cycles
``u_spill_idx0``, ``_idx1``      2 per spill, 2 per refill          at most 8 cycles in 9
``u_refill_stage``               up to 8 writes and 8 reads         at most one line in two
================================ ================================== ============================

The spill index figure holds with spills and refills at the full AXI data rate
on one macro. A flow command takes one segment slot of ``u_ctx`` and
``u_holes``, which is why a pending command drops ``sin_ready`` for one
segment.

Clock gating
------------

At idle the clock tree across four slices and 23 macros is most of the
standard-cell power, so we gate at three levels.

* Each slice gates its whole clock at its root with ``raq_clock_gate``. The
  gate is open while the slice is in reset or initialisation, or has input, a
  queued job, a spill, a register request, outstanding refill credit, or an
  event or reply flop still set.
* Every macro clock is gated with its chip enable.
* Every wide register, at the top and in the slices, is gated on its valid:
  line pipelines, the output buffer, the merge and the AXI data registers.

The clock gate is ``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its SE pin, so
every gate is open during shift. At idle (links up, no segments and no
register traffic) the slice roots and every macro are stopped, and only the
top's narrow control flops and the ``clk_fab`` domain keep a running clock.

Special cases
=============

Drops and counters
------------------

A dropped segment is still taken at ``in_``, and any pairs it took are freed.
Each drop pulses one ``evt_`` output of the slice, which counts in the
register block.

========== ================================================================ ===================
cause      condition                                                        counter
========== ================================================================ ===================
format     byte count outside 64 to 256, or line count not ceil(bytes/32)   ``CNT_DROP_FMT``
late       d >= 2^23                                                        ``CNT_DROP_LATE``
window     ``WINDOW`` <= d < 2^23                                           ``CNT_DROP_WIN``
duplicate  0 < d < ``WINDOW`` with the bit already set                      ``CNT_DROP_DUP``
full       0 < d < ``WINDOW``, would take the reserve, spilling not active  ``CNT_DROP_FULL``
========== ================================================================ ===================

A segment counts under one cause only. The format check comes first, and the
other four conditions exclude each other. ``CNT_SEG_IN`` counts every segment
that a slice takes, dropped or not. At rest after a reset, with no re-arm and
no counter cleared, ``CNT_SEG_IN`` therefore equals ``CNT_SEG_OUT`` plus the
five drop counters.

Buffer full
-----------

Four pairs, one 256-byte segment, are kept for arrivals with d = 0, because
such an arrival starts a drain, and the drain frees pairs without needing any
input. Whether a segment needs the reserve is known only after its context
read, so a slice that is close to the reserve holds ``sin_ready`` low after a
segment's first line until the decision.

* With spilling active, an arrival with d > 0 that would take the reserve
  waits until a spill frees pairs.
* With spilling inactive, that arrival is dropped and counted in
  ``CNT_DROP_FULL``.
* In both cases an arrival with d = 0 takes the reserve, and one that finds
  the reserve in use holds the input until the drain frees pairs.

For example, with spill disabled, let 64 flows of slice 0 each receive d = 1
and d = 2 before d = 0. Those 128 segments fill every pair, but the 64 gap
fillers still go in through the reserve, and all 192 segments leave in order.
Without the reserve, the first gap filler would be dropped and slice 0 would
drop everything until reset.

Slot reuse
----------

A slot is reused only after its previous segment has left. An arrival whose
{flow, slot} still belongs to a queued or draining segment, or to a spilled one
that has not been read back, holds the slice input until that segment leaves.
This happens only when a flow's head has moved a whole window past a segment
that has not left yet, because its refill waits on a slow read or because
``out_ready`` holds egress back.

AXI errors
----------

The master never retries. A segment whose host copy cannot be trusted leaves
as one error line in its place, with ``out_err`` set, its flow and sequence
number, and a byte count of zero, so order and count still hold.

* A write response of SLVERR or DECERR clears the slot's index bit, so the
  later refill of that slot finds it clear.
* A refill of a slot whose bit is clear sends the error line without a read.
* A read beat with SLVERR or DECERR, or a beat 0 that does not match the
  request, makes the staged segment an error line. The bit is cleared as
  usual at the last beat.

A write counts once in ``CNT_AXI_ERR`` for an error response, and a read
counts once however many of its beats carry an error. Each error line counts
in ``CNT_ERR`` and ``CNT_SEG_OUT``.

Flow commands
-------------

A register command on a flow travels through the slice's context pipeline as
a token, between two segments, so the write buffer and the bypass cover it
just as they cover a segment. A pending command drops ``sin_ready`` for one
segment slot, which bounds its wait to one 8-line segment and the pipeline.
A status read returns the context as of its place in the segment stream.

A re-arm is a flush of the flow followed by a new start, carried out in this
order.

#. The slice holds its input, for every flow, for the whole re-arm.
#. Every drain job already queued for the flow runs to its end, refills
   included.
#. Every resident segment of the flow that no job holds is freed.
#. The slice waits until every spill of the flow has been acknowledged.
#. The slice asks the top to clear the flow's spill index word. The top does
   so once no write of that flow is outstanding, and answers on
   ``rfl_clear_done``.
#. ``next_seq`` is loaded from ``FLOW_SEQ`` with an empty window, the reply
   goes out, and the input is released.

Segments that were waiting behind a gap are therefore discarded, whether
resident or in host memory, and are not counted. Segments held at the input
are judged against the new ``next_seq``. If the re-arm only loaded
``next_seq``, old segments would keep their {flow, slot} tags in the index and
their bits in the spill index, and new segments of those slots would wait on
them forever or be refilled with the old data. The wait for outstanding writes
is needed because AXI does not order writes with different IDs, so an old
spill write could otherwise land after a new one to the same slot.

Resets
------

Both resets are asserted asynchronously and released through
``raq_reset_sync`` in their own domain. Every other flop uses a synchronous
active-low reset from that output, because no ASAP7 scan flop has an
asynchronous reset. The slices get a registered copy on their ``rst_core_n``
port, and their root clock gate is open during reset, so every slice flop
sees clock edges. No port of a domain in reset accepts a transfer, and an
AHB access during ``rst_core_n`` ends with ERROR. The port behaviour in full
is given in the portumna-raq interface, section Resets.

``rst_core_n`` alone clears every ``clk_core`` flop. Segments in the slices,
in the merge and in flight on AXI are lost, and so are spilled segments in
host memory, because no slice remembers them. The host interconnect must be
reset with ``rst_core_n``, since responses to transactions issued before the
reset would otherwise arrive with IDs that the master reuses. The fabric side
keeps running and answers every access with ERROR until it has seen, through
its own synchronizer, that the core has come out of reset.

``rst_fab_n`` alone clears the AHB-Lite slave and the fabric side of the
bridge while the core runs on, so traffic is not disturbed. An access under
way is abandoned. The core side applies a write in the cycle in which it sees
the request, so the write took full effect or none. A flow command that had
started runs to its end in the core, and its result can be read afterwards.

With both resets asserted, each domain clears as above. They may be released
in either order. After either reset the fabric side raises no request until
it sees the acknowledge low, and the core side drops the acknowledge whenever
it sees the request low, so a stale acknowledge can never complete a new
access.

SRAM contents are not reset. ``u_ctx`` and ``u_holes`` are written by the
initialisation below. The data, link and staging macros hold nothing that is
read before it is written again. The spill index keeps its old bits, and they
are never read as state, because a bit is read only by the refill of a slot
that was spilled after the reset, and that spill, or its write error, has
already decided the bit.

Each reset's minimum length must cover its own domain and the bridge's
handshake in the other one. The interface's minima, 16 ``clk_core`` and 8
``clk_fab`` cycles for each reset, cover the following with room to spare.

============== ============================================================ ============ ===========
reset          must cover                                                   ``clk_core`` ``clk_fab``
============== ============================================================ ============ ===========
``rst_core_n`` reset reaches every core flop (synchronizer, registered      3
               copy, root gate open, first edge)
``rst_core_n`` fabric side sees the core in reset and ends a pending                     5
               access with the two-cycle ERROR
``rst_fab_n``  reset reaches every fabric flop                                           2
``rst_fab_n``  core side sees the request low and drops the acknowledge     4
============== ============================================================ ============ ===========

If ``rst_core_n`` were too short for the fabric side to see it, a request
that was waiting would be acknowledged again after the reset, and a write
could take effect twice.

Initialisation
--------------

After ``rst_core_n`` is released, each slice writes all 128 entries of
``u_ctx`` (``next_seq`` = 0) and ``u_holes`` (empty window), one entry a
cycle on both macros at once, and then raises ``reg_init_done``. This takes
about 140 cycles. The root gate stays open meanwhile. A flow command written
during the initialisation waits until it ends. ``in_ready`` stays low until
every slice is initialised (``STATUS.INIT_DONE``) and ``CTRL.ENABLE`` is set.

Sizes and margins
=================

Window
------

``WINDOW`` sets the bitmap width, the slot field of every index tag, the width
of the find-first-zero path and the size of the host region. It is planned at
64 and allowed from 32 to 64, and throughput does not depend on it. We keep
64 if the context compute path closes at the slow corner with the ECO margin
after the first synthesis and placement, and otherwise we set 32. The chosen
value is to be recorded here and set in ``raq_pkg``.

Cells and flops
---------------

The estimated cell counts are 24,000 for each slice and 15,000 of the top's
own, about 111,000 in all. Flops dominate the area. We take the scan
flop (``SDFHx1``, 1.35 x 0.27 um, 0.36 um²) for every flop and 0.12 um² for
every other cell, which allows for sizing and buffers. Both figures are
replaced by the first synthesis.

========================================================= ===============
slice flop group (estimate)                               flops
========================================================= ===============
index tags and states, 128 x 16                           2,048
arrival stamps, 128 x 8                                   1,024
output buffer, 8 lines and header                         2,100
input register and write stage                            600
output port register                                      310
context pipeline, write buffer and bypass                 400
free pair map, job queue, look-ahead and spill control    650
``rfl_``, ``reg_`` and ``evt_`` port flops                230
total (budget 7,600)                                      about 7,400
========================================================= ===============

At the top we expect about 5,600 flops on ``clk_core`` (the west and steering
registers, four ``sout_`` capture registers, merge and east registers, AXI data
and the write table, registers and counters), against a budget of 6,650, and
about 150 on ``clk_fab`` against 950.

============================== =========== ===========
area                           slice       top
============================== =========== ===========
flops                          2,700 um²   2,040 um²
other cells                    1,990 um²   1,130 um²
macros                         3,906 um²   2,961 um²
total                          8,595 um²   6,130 um²
============================== =========== ===========

Utilization here means standard cells, taps and macros over the core area,
which is the figure that sign-off reports. Taps, repair and the clock tree
will add several points after placement.

Slice outline and macros
------------------------

All macro sizes come from the kit's LEFs. ``fakeram_256x128`` is 16.72 x 84
um, ``fakeram7_256x34`` 8.93 x 42 um and ``fakeram7_128x64`` 16.72 x 21.6 um,
which gives 3,906 um² of macros in a slice. Every fakeram has all its signal
pins on one long edge, on M4, and blocks M1 to M4. A macro is therefore placed
only in R0, MY, MX or R180, and no macro's pin edge may face another macro's
blockage. Inside a slice, which routes only up to M5, no horizontal layer can
cross a macro, so each pin edge needs open space of its own.

At 52% the slice needs 16,530 um², and we plan 140 x 118 um (16,520 um²). The
height covers the 84 um data macros, the 34 um below them through which the
line path reaches the ports, and the pin span (see below). In the R0 copy
(``u_slice0``) the port edge is east and the pins lie at its south end, next
to the channel.

.. code-block:: text

   118 +--------+---------------+---------+--------+---------+------+
       | u_ctx  |               |u_data_lo| line   |u_data_hi|      |
       |--------| segment index,|  (MY)   | path,  |  (R0)   | port |
       | u_holes| hole tracker, |         | output |         | flops|
       |--------| allocator,    |         | buffer |         |      |
       | u_link | drain control |         |        |         |      |
    34 |--------+               +---------+        +---------+      |
       |        |          line path to and from the ports          |<pins
     0 +--------+---------------------------------------------------+
       0                      72.6     89.3      113.3     130    140

============== ================= ============ ==========================
instance       macro             orientation  lower-left (um, planned)
============== ================= ============ ==========================
``u_data_hi``  fakeram_256x128   R0           (113.28, 34.0)
``u_data_lo``  fakeram_256x128   MY           (72.56, 34.0)
``u_ctx``      fakeram7_128x64   MY           (0, 96.4)
``u_holes``    fakeram7_128x64   MY           (0, 74.8)
``u_link``     fakeram7_256x34   MY           (0, 32.8)
============== ================= ============ ==========================

The two data macros face each other across a 24 um strip that holds the line
path and the output buffer, and the 10 um strip at the east edge holds the
port flops. ``u_ctx``, ``u_holes`` and ``u_link`` stand at the far edge with
their pins facing east, next to the hole tracker and the index, which fill the
outer half. Every macro touches the slice's edge, so no narrow strip of rows
is left beside it.

Top outline, channels and pins
------------------------------

The top's own region is the middle column and the two horizontal channels
between the slices. ``u_slice0`` (R0) and ``u_slice1`` (MX) form the west
column, ``u_slice2`` (MY) and ``u_slice3`` (R180) the east column, north over
south. Mirroring turns every slice's pins toward the middle column and next
to the channels.

The column must hold the refill staging macro (``fakeram7_64x256``,
33.25 x 46.8 um), so we plan it 36 um wide. The channel width, at most 12 um,
is then the free parameter. At 12 um the top's region is
36 x 248 + 2 x 140 x 12 = 12,288 um², which gives 50% at the flop estimate and
54% at the full flop budget. If the first placement measures less than 54%,
we narrow the channels toward 9 um. The outline is therefore planned at
316 x 248 um, landscape at 1.27:1. A portrait outline at 1:1.3 with the same
slice area would make the column about 323 um tall, and the top would fall to
43 to 47%, which is why we chose landscape.

.. code-block:: text

                 m_axi_ pins (M7 over the slices, M5 and M7 over the column)
   248 +-------------------+---------+-------------------+
       |                   | staging |                   |
       |                   |  macro  |                   |
       |   u_slice0 (R0)   |---------|   u_slice2 (MY)   |
       |                   | spill,  |                   |
       |             pins >| refill  |< pins             |
   130 +-------------------+ ingress +-------------------+
  in_ >     west channel     merge      east channel     > out_
   118 +-------------------+ regs    +-------------------+
       |             pins >|         |< pins             |
       |   u_slice1 (MX)   |---------|   u_slice3 (R180) |
       |                   |  spill  |                   |
       |                   |  index  |                   |
     0 +-------------------+---------+-------------------+
       0                  140       176                 316
                 ahb_, clk_, rst_ and scan_ pins

The staging macro stands alone at the north end (MY, lower left at 141.375,
201.2) next to the AXI pins. The two spill index macros (16.72 x 42 um) stand
back to back at the south end (``u_spill_idx0`` in R0 at 141.28,
``u_spill_idx1`` in MY at 158.0), where no slice pin faces them. The slice
edges leave about 1.3 um beside each macro, so their pins are reached from
above through M5 and M6, which the macros leave free. The ingress steering
sits at mid-height on the west side of the column, the merge at mid-height on
the east side, the spill and refill engines below the staging macro, and the
register block at the south end next to the AHB pins.

Each slice has 772 pins, all on M4 of its inner edge. At two tracks (0.096 um)
each, they would span 74 um, which would leave the north slices only 44 um
above the span for the 46.8 um staging macro. The 512 data pins therefore
take two tracks and the other 260 one track (0.048 um), for a span of about
62 um, which leaves 56 um.

=============================== ===== ===== =================================================
port (planned)                  pins  edge  placement
=============================== ===== ===== =================================================
slice inner edge                772   east  M4, about 62 um from the channel corner (R0 copy)
``in_``                         302   west  M4 in the channel, M6 over the channel and the
                                            slice edges, about 24 um centred on the channel
``out_``                        303   east  as ``in_``, centred on the east channel
``m_axi_``                      744   north M5 over the column, M7 over about 95 um centred
                                            on the column, both at three tracks a pin
``ahb_``, ``clk_``, ``rst_``,   171   south M5 over the column
``scan_``
=============================== ===== ===== =================================================

The AXI pins do not go on M5 over the slices, because the slices own M5 there.

Latency
-------

The target is 13 cycles from the acceptance of an in-sequence segment's first
line at ``in_`` to its first ``out_valid``, for a segment that reaches an
empty flow with no other traffic and ``out_ready`` high. The table counts the
cycle of acceptance as 0 and gives the first cycle in which the line, or the
result, stands in each register.

============================================== ========================= ==========================
register                                       first line, 64-byte       last line, 256-byte
============================================== ========================= ==========================
west edge register                             1                         8
steering register                              2                         9
slice input register, write-through copy       3                         10
context read data register                     5
decision register                              6
slice output register (first line)             7                         11
merge register                                 8                         12
east edge register, ``out_valid``              9                         13
============================================== ========================= ==========================

A 64-byte segment leaves in cycle 9, four cycles early. A 256-byte segment
sent back to back has its last line accepted in cycle 7, and the slice offers
it in the cycle after that line reaches the slice input, so it leaves in cycle
13 with no spare cycle. No register can be added on the line path, so the west
and east runs (about 140 um each) must fit in one cycle with the port budgets.
Segments sent with gaps leave later by the length of the gaps.

Scan chains
-----------

Each chain holds the flops of one clock only, and no chain is longer than
1,000 flops. Only the reset and crossing synchronizers stay off the chains.
The chains are stitched by location after placement.

============== ========= ============ ===================================
chains         level     clock        flops (planned)
============== ========= ============ ===================================
0 to 6         top       ``clk_core`` about 5,600, about 800 a chain
7              top       ``clk_fab``  about 150
8+8s to 15+8s  slice s   ``clk_core`` about 7,400, about 925 a chain
============== ========= ============ ===================================

Power grid and IR drop
----------------------

Every level has M1 and M2 rails. A slice has M5 straps, which are also its
supply pins. The top has its own straps over the column and channels and an
M8 and M9 mesh that drops onto the slices' M5 straps and its own grid. The top
is fed at the chip's bumps on M9, as stated in the portumna-raq integration
notes.

The 3% limit on static drop is shared between the levels, because the drop
from a bump to a slice cell is the top's drop to the slice strap plus the
slice's own. The top carries the whole tile's current from the bumps, while a
slice carries only its own over short strap and rail lengths. We give the
slice 1% and the top 2%, which is 7 mV and 14 mV at 0.7 V.

For IR analysis each ``fakeram_256x128`` or ``fakeram7_64x256`` counts 2.5 mW
and each smaller macro 1.5 mW. That is 9.5 mW of macros in a slice, 5.5 mW at
the top and 43.5 mW in the tile. Standard-cell power comes from the workload
run on the final netlist (to be measured).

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

After sign-off, a kit update bans every SLVT cell of xp33 drive and every AOI,
OAI, AO and OA cell with three input groups, and raises unit capacitance on M1
to M7 by 10%. The frozen databases take it by ECO with outlines, macros, pins
and the power grid unchanged.

The frozen design keeps, at the slow corner, setup slack at least equal to the
worst loss that a trial ECO measures. The trial runs on the first routed
databases of both levels, with the banned cells replaced and the capacitance
scaled by 1.1, and records the change in WNS (margin to be measured). Our
estimate is 60 to 70 ps, because a replaced three-group cell costs about
20 ps, a path may hold two, and the capacitance costs 2 to 3% of a 1 ns path.
This is well above the 33 ps of setup uncertainty. SLVT cannot buy it back,
because the SLVT share is capped at 28% at each level. Placement keeps a few
percent of free sites in every region for the larger replacement cells.

Verification
============

The spill, refill and drain protocol is model-checked in Murphi before its
RTL, with one model of the messages and one of the context and drain pipeline
cycle by cycle. They check that every segment leaves once with its own data
and in order, that no pair is freed twice, that no index bit is left set at
rest, and that nothing deadlocks. What they find is to be recorded here.

The self-checking top-level testbench is written from this specification and
the portumna-raq interface, against the Python reference model, and its
sustained workload run measures throughput and gives the activity for power.
The slices also have a bench of their own. Scan shift, the four-state reset
simulation, flat timing, utilization and channel widths, the SLVT share, idle
against full-load power and clock slew are measured by the project's own
scripts. None of these has been run yet.
