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
drain jobs queued per slice                8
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
bitmap. A slice receives at most one segment every second cycle, so one read
and one write per segment book both single-port macros completely. The
context pipeline has three stages. The read is issued while the header stands
in the slice input register. The next stage registers the read data, and the
bypass from the one-entry write buffer is applied there. The compute stage
then works from flops only. It holds the 64-bit find-first-zero, the head
update and the shift, and bypasses from its own output register when the
previous segment was of the same flow. This is the slice's hardest path.

The result is written in the next cycle in which the macros have no read,
and waits in the write buffer until then. The output register bypass is
needed, because the second of two headers of one flow two cycles apart reads
the old context (Protocol models, case 8). The write buffer bypass never
changes a result while headers are at least two cycles apart, as the pipeline
model asserts, and where it stands it costs the compute stage nothing.

The decision is committed when the segment's last line has passed the format
check in ``raq_slice_in``. Until then the context write and the drain job are
held. A dropped segment writes back the old context, and a segment with a bad
line count cancels its write, so a malformed segment changes no context. This
costs nothing, because the next segment's first line cannot reach the slice
before this one's last line.

Line storage
------------

The data SRAMs ``u_data_lo`` and ``u_data_hi`` hold 256 lines, each split
across the two macros at one address. The line allocator hands out pairs of
lines, because every segment has at least two. A segment of k lines takes
ceil(k/2) pairs, listed in its link words in ``u_link``, and its first pair's
number (0 to 127) is also its entry in the segment index, so the index needs
no pointer. At most 128 segments are resident in a slice. A segment's pairs
are promised at its first line from ``sin_bytes``, before its offset is known,
and the input takes a header only when four pairs (one 256-byte segment) are
free beyond those already promised.

Each segment has two link words at its first pair. Word {first pair, 0} holds
the sequence number and byte count, and word {first pair, 1} holds the other
three pairs and the local flow. Both are written on arrival and read by the
drain, the spill, the re-arm flush and the release of an acknowledged spill.

The segment index is a 128-entry content-addressed table in flops, tagged
with {local flow, slot}, where slot = seq mod ``WINDOW`` (the low
``SLOT_BITS`` of the sequence number). Each entry has a state (resident,
draining or spilling) and an 8-bit arrival stamp, which advances once for
every inserted segment. A lookup, an insert or a state change takes one
cycle. Lookups see the index as it stood at the start of the cycle, and state
changes take effect at its end. A change from resident to draining or to
spilling is made in the same cycle as the check that the entry is still
resident, so a drain and a spill can never both take one segment.

Drain and write-through
-----------------------

``raq_drain`` takes jobs in order from a queue of eight and looks up each
sequence number of a job in the index. When the queue is full the slice holds
its input, which is safe because a drain needs no input to finish. A resident
segment, which the refill look-ahead below has already changed to draining,
is read out pair by pair into the output buffer. Its pairs and entry are
freed as the read completes.

The output buffer holds one whole segment in eight line registers, kept as a
ring, and an output register that always holds the oldest line (2,048 and
256 flops). The slice offers a segment on ``sout_`` only when it is complete
in the buffer, and then sends its lines in consecutive cycles. A write burst
landing on the slice while its drain is being sent therefore costs no egress
cycle. ``sout_ready`` moves only the ring pointers and the clock gate
enables, never a data select, so it stays off the 256-bit paths.

An in-sequence segment that reaches an empty flow while the slice is idle is
also copied into the output buffer as it is written (write-through), so it
does not wait for its own write burst. The copy starts on any header that
finds the output buffer empty, the drain idle and no job queued, since the
flow's state is not known before the context read. It is kept only if the
decision finds d = 0 with still no job queued and the drain idle, and
discarded otherwise. A copy kept on a weaker test can let segment 1 of a flow
leave ahead of its segment 0 (Protocol models, case 10).

A drain that reaches a spilling entry waits for its acknowledgement. A miss
means the segment is already in host memory, since its entry was freed at the
acknowledgement. At its turn the slice sends a one-line placeholder
(``sout_kind`` = 2) in its place. The job counts a spilled segment as gone
once its placeholder is in the output buffer.

Refill look-ahead
-----------------

Refill requests must leave in drain order and ahead of the data, so that the
AXI read round trip overlaps the drain. A look-ahead runs through the queued
jobs ahead of the reader, one sequence number every second cycle, and hands
each result to the reader through a queue of eight claimed entries and
placeholders. For each sequence number it does the following.

* A resident segment is changed to draining in the cycle of the check, so no
  spill can take it after the look-ahead has passed it.
* A segment that is already in host memory gets a refill request on
  ``rfl_req_``, if staging credit allows, and otherwise the look-ahead waits.
* At a spilling segment the look-ahead stops until that spill is
  acknowledged, and then requests its refill.

Without the first rule a segment that the look-ahead had passed could still
be spilled, and its refill request would come after those of later segments.
Those later segments would hold the staging credit while their placeholders
wait behind the earlier one, which could then never get credit (Protocol
models, case 1). A placeholder holds the slice output until its staged
segment has been taken, so the slice sends no spill in that time either.

Merge
-----

``raq_egress_merge`` grants the four slices in round robin, one segment per
grant. The merge register, the east-edge register and one skid register hold
at most three lines, and a source sends only while fewer are held, so
``out_ready`` can go straight into a flop. A granted slice keeps
``sout_ready`` high to the segment's last line except while those registers
are full, so ``out_valid`` never drops inside a segment. The top adds two
cycles from ``sout_`` to ``out_``, and drives as zero the bytes past the end
of each last line and the whole of an error line.

The merge cannot grant a slice again in the cycle in which it takes that
slice's last line. A single busy slice therefore gets one idle cycle between
its own segments and alone reaches k/(k + 1) of the line rate with k-line
segments. With flows spread over the four slices this costs nothing.

When the head of a slice is a placeholder, the merge substitutes the staged
segment from ``u_refill_stage``, or an error line, once the segment is
complete there. A staged segment is complete when its last beat is in, and
its index bit has already been cleared, since the refill clears it before
the read. A clear written after the segment had been taken could wipe the
bit of the slot's next spill, whose refill would then end as an error line
(Protocol models, case 7). The merge skips a slice whose staged segment is
not yet complete and takes nothing else from that slice meanwhile, so the
other slices keep their share.

A placeholder grant claims the staging macro. ``m_axi_rready`` drops a cycle
ahead, then the lines are read back to back, and the macro's output serves as
the merge register for them. The first staged line appears on ``out_`` four
cycles after the placeholder is granted, and one idle egress cycle follows
each staged segment.

Spill
-----

Spilling is active when ``CTRL.SPILL_EN`` is set and ``SPILL_BASE`` is not
zero. Clearing SPILL_EN stops new spills only, and segments already in host
memory are still read back from the same base. When a slice's free pairs fall
below the low watermark, it spills its oldest resident segment, and it keeps
spilling until the free pairs reach the high watermark. The victim is the
resident entry with the oldest stamp. The search looks at eight entries a
cycle over three pipeline stages and runs ahead of need, and the victim is
changed to spilling in the cycle that confirms it is still resident. A slice
has at most four spills that are not yet acknowledged. Spill lines pass
through the drain's output buffer, and the drain has the buffer first. No
spill starts while a write-through copy is under way or possible.

Spill lines leave on the slice's own ``sout_`` port with ``sout_kind`` = 1 and
the index entry on ``sout_entry``, so the top needs no second line port per
slice. ``raq_spill_engine`` handles one spill at a time. It picks a slice in
round robin, streams the write address, a header beat and the k data beats as
one INCR burst of 1 + k beats, has the slot's bit set, and then pulses
``rfl_ack_valid`` with the entry. The write holds an entry of the 16-entry
outstanding write table, whose number is its ``AWID``, until its response
returns. A spill whose host slot still has a write outstanding, or a refill
read in flight, waits for it, because AXI orders neither writes of different
IDs nor a write against a read.

The slice frees the segment's pairs and its index entry only at the
acknowledgement, never at the last line. An entry freed earlier could be
taken by a new segment, which the acknowledgement would then release, and a
drain meeting the freed entry would request a refill before the bit is set
(Protocol models, case 2).

The watermarks are in free line pairs. The slice compares them with its free
pairs plus the pairs of its unacknowledged spills, so a spill under way
already counts as freed and does not start another. The reset values are 16
and 32, and the low one is derived as follows.

============================================================ =========
item                                                          pairs
============================================================ =========
reserve for in-sequence arrivals                              4
a 256-byte segment arriving as the watermark is crossed       4
a second one arriving while the spill is read out and taken   4
arrivals during the index update and the acknowledgement      4
low watermark                                                 16
============================================================ =========

The last row covers the time from a spill's last line to its
acknowledgement, during which its pairs are counted but not yet free. The
high watermark of 32 gives 16 pairs of hysteresis, four 256-byte segments,
so spills come in bursts that keep the AXI write channel busy.

Refill
------

``raq_refill_engine`` takes a slice's request when that slice's credit level
``rfl_req_ready`` is high and gives it one of the eight staging slots. It
first waits for any write still outstanding on the host slot. One
test-and-clear of the slot's index bit then both clears the bit and tells
whether it was set. A clear bit sends the error line at once, without an AXI
read. Otherwise the engine reads all nine beats of the slot, with the staging
slot as ``ARID``, so no length has to stay on chip. Beat 0 is checked against
the request and beats 1 to 8 go into ``u_refill_stage``.

The staged segment becomes an error line when a beat carries SLVERR or
DECERR, when beat 0 does not match the request's flow and sequence number or
holds a byte count outside 64 to 256, or when the burst does not have exactly
nine beats.

A slice that holds no staging slot can always take one, and the slots beyond
one for every such slice go to one slice at a time by a rotating token.
Credit is sent as a level, not as pulses, so a slice that gates its clock
loses none. Staged segments go to the merge, and their slots are freed, in
each slice's request order. Refill is an overflow path and its rate is
bounded by the staging, at about 64 lines per AXI read round trip and at most
one line in two cycles, because the staging macro is single-port.

Host slot layout
----------------

Every {slice s, local flow f, window slot w} owns one 512-byte slot at
``SPILL_BASE + ({s, f, w} << 9)``. At ``WINDOW`` = 64 the index {s, f, w} has
15 bits and the region is 16 MB (8 MB at 32). For example, flow 0x016 is local
flow 5 of slice 2, and its segment 70 goes to slot 6, at ``SPILL_BASE`` +
0x828C00. Beat 0 of a slot carries the segment's flow, sequence number and
byte count, and beats 1 to 8 its lines. The bit fields are given in the
portumna-raq interface, section Host slot layout.

The spill index holds one bit for every slot, as one 64-bit word per {slice,
local flow}, in two ``fakeram_256x64``. ``u_spill_idx0`` holds slices 0 and 1
and ``u_spill_idx1`` slices 2 and 3, at address {slice[0], local flow}. The
macros have no write mask, so ``raq_spill_index`` owns every read-modify-write
and serialises the updates of one word. Each update is a read, a modify and a
write in a short pipeline. An update of a word that is still in the write
stage takes the word from there instead of from the macro, and the match is
made a cycle early to keep it off the macro's output path. This bypass does
the work of a lock, and a read on one macro may go ahead while the other
macro writes. The accesses are the set of a spill, the test-and-clear before
a refill read, the clear after a write error, and the word clear of a
re-arm.

The slice releases a spilled segment's window slot when the placeholder is
in its output buffer, which can be before the refill read has returned. That
is why a later spill to the host slot, and a ``rfl_clear`` of the flow, wait
for any refill read of the slot still in flight.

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
``u_link``                       2 writes on arrival, 2 reads for   at most half (64-byte
                                 the drain, a spill or a release    segments)
``u_ctx``, ``u_holes``           1 read and 1 write                 full at one segment per
                                                                    two cycles
``u_spill_idx0``, ``_idx1``      2 per spill, 2 per refill          at most about 80%
``u_refill_stage``               up to 8 writes and 8 reads         at most one line in two
================================ ================================== ============================

The spill index figure takes 64-byte spills at the full AXI write rate (two
accesses in three cycles) and refills at the staging bound (two accesses in
16 cycles), all on one macro. A flow command takes one segment slot of
``u_ctx`` and ``u_holes``, which is why a pending command holds the slice
input for one segment.

Clock gating
------------

At idle the clock tree across four slices and 23 macros is most of the
standard-cell power, so we gate at three levels.

* Each slice gates its whole clock at its root with ``raq_clock_gate``. The
  gate is open while the slice is in reset or initialisation, or has input, a
  queued job, a spill, a register request, outstanding refill credit, or an
  event or reply flop still set. It stays open one cycle past the last
  activity, so the status levels settle before the clock stops.
* Every macro clock is gated with its chip enable.
* Every wide register, at the top and in the slices, is gated on its valid:
  line pipelines, the output buffer, the merge and the AXI data registers.

The top places 55 ``raq_clock_gate`` instances, on the wide registers, the
counters and the table keys. Narrower registers with an enable are written as
plain enables, and synthesis infers a gate for every enabled register of
eight bits or more. The first synthesis gives 182 gates in a slice and 74 at
the top. The clock gate is ``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its SE
pin, so every gate is open during shift. At idle (links up, no segments and
no register traffic) the slice roots and every macro are stopped, and only
the top's narrow control flops and the ``clk_fab`` domain keep a running
clock.

Special cases
=============

Drops and counters
------------------

A dropped segment is still taken at ``in_``, and any pairs it took are freed.
Each drop pulses one ``evt_`` output of the slice, which counts in the
register block. Segment boundaries come from ``sin_eop`` alone. A line with
``sin_sop`` inside a segment counts as a continuation line, and a segment of
one line, or a first line without ``sin_sop``, is dropped for format without
a context access.

========== ================================================================ ===================
cause      condition                                                        counter
========== ================================================================ ===================
format     byte count outside 64 to 256, or line count not ceil(bytes/32)   ``CNT_DROP_FMT``
late       d >= 2^23                                                        ``CNT_DROP_LATE``
window     ``WINDOW`` <= d < 2^23                                           ``CNT_DROP_WIN``
duplicate  0 < d < ``WINDOW`` with the bit already set                      ``CNT_DROP_DUP``
full       0 < d < ``WINDOW``, leaves the reserve short, spilling inactive  ``CNT_DROP_FULL``
========== ================================================================ ===================

A segment counts under one cause only. The format check comes first, and the
other four conditions exclude each other. A slice pulses ``evt_seg_in`` once
for every segment that it takes, dropped or not, and ``evt_seg_out`` for every
drained segment and every placeholder that the top takes. So ``CNT_SEG_OUT``
includes refilled segments and error lines but no spill. At rest, with no
re-arm since the counters were cleared, ``CNT_SEG_IN`` therefore equals
``CNT_SEG_OUT`` plus the five drop counters. The register block registers each
increment before the add, so a count lands a few cycles after the slice's
event, and a counter write meets an increment in the cycle of the add.

Buffer full
-----------

Four pairs, one 256-byte segment, are kept for arrivals with d = 0, because
such an arrival starts a drain, and the drain frees pairs without needing any
input. A segment's pairs are promised at its first line, but whether it may
use the reserve is known only at its decision, so the reserve is charged
there. A segment that leaves fewer than four pairs free is handled as
follows.

* With d = 0 it is kept, and the input is held until the drain that it starts
  frees pairs.
* With d > 0 and spilling active it is kept, and the input is held until
  spills restore the reserve.
* With d > 0 and spilling inactive it is dropped, its pairs are freed, and it
  counts in ``CNT_DROP_FULL``.

Since a header is taken only with four pairs free beyond those promised, a
d = 0 arrival always finds room. Because promises are counted a cycle late,
``sin_ready`` can also drop for one cycle inside a segment when pair or job
credit is short.

For example, with spill disabled, let 64 flows of slice 0 each receive the
64-byte segments d = 1 and d = 2 before d = 0. The first 124 of them are
stored, and the last four find only the reserve and are dropped, so
``CNT_DROP_FULL`` reads 4. The 64 gap fillers then go in through the reserve,
and every stored segment leaves in order. Without the reserve the first gap
filler would find no pair, and slice 0 would drop everything until reset.

Slot reuse
----------

A window slot, and with it an index tag and a host slot, is used again only
after its previous segment has left the slice. An arrival with sequence
number s therefore holds the slice input while s - ``WINDOW`` has not left,
that is while s - ``WINDOW`` belongs to an unfinished drain job of the flow or
to a segment still in the context pipeline. The index cannot show this for a
spilled segment, whose entry was freed at its acknowledgement, so the check
uses the drain's jobs (Protocol models, case 5).

The slice compares the arrival with the oldest sequence number still in the
slice of every unfinished job of its flow, and with every segment of its flow
in the context pipeline, and holds it when one of them lies ``WINDOW`` to
2 x ``WINDOW`` - 1 behind. A job is at most ``WINDOW`` long, so this covers
s - ``WINDOW`` and at most holds an arrival a little longer than needed. Only
the low eight bits of the distance are compared, which serves every
``WINDOW`` from 32 to 64.

A spilled segment has left once its placeholder is in the output buffer,
although its refill read may still be in flight (see Host slot layout). The
hold happens only when a flow's head has moved a whole window past a segment
that has not left yet, because its refill waits on a slow read or because
``out_ready`` holds egress back.

AXI errors
----------

The master never retries. A segment whose host copy cannot be trusted leaves
as one error line in its place, with ``out_err`` set, its flow and sequence
number, and a byte count of zero, so order and count still hold.

* A write response of SLVERR or DECERR clears the slot's index bit, so the
  later refill of that slot finds it clear and sends the error line without
  a read.
* A read beat with SLVERR or DECERR, a beat 0 that does not match the
  request, or a burst of other than nine beats makes the staged segment an
  error line. The bit was already cleared before the read.

``CNT_AXI_ERR`` counts every write response and every read beat that carries
SLVERR or DECERR, so a read with an error on all nine beats counts nine. Each
error line counts in ``CNT_ERR`` and ``CNT_SEG_OUT``, and not in
``CNT_REFILL``, which counts only staged segments sent as data.

Flow commands
-------------

A register command on a flow travels through the slice's context pipeline as a
token between two segments, so the write buffer and the bypass cover it just
as they cover a segment. A re-arm written straight into ``u_ctx`` would be
lost, because the flow's next segment would take its context from the output
register bypass instead (Protocol models, case 9). The slice starts a command
once its input and the context pipeline are quiet, which takes one 8-line
segment and the pipeline unless the segment ahead is held for slot reuse. A
status read returns the context as of its place in the segment stream.

The register block latches ``FLOW_SEQ`` when ``FLOW_CMD`` is written, so a
later write to ``FLOW_SEQ`` does not change a command under way. The slice
takes ``reg_req_op`` values 2 and 3 as a status read, although the register
block never sends them, because such a ``FLOW_CMD`` write ends with ERROR.

A re-arm is a flush of the flow followed by a new start, carried out in this
order.

#. The slice holds its input, for every flow, for the whole re-arm.
#. Every drain job already queued for the flow runs to its end, refills
   included.
#. The flush starts once no stage of the context pipeline holds the flow, no
   job of the flow is queued or draining, and no entry of the flow is
   arriving or spilling, so every spill of the flow has been acknowledged.
#. The flush steps an exact lookup through every slot of the flow and frees
   each resident entry with its pairs, and repeats until a full pass finds no
   entry. A spill never starts on an entry that the flush frees in the same
   cycle, because both would then keep it (Protocol models, case 11).
#. The slice asks the top on ``rfl_clear_`` to clear the flow's spill index
   word. The top does so once none of the flow's spill writes waits for its
   response and no refill read of the flow is in flight, and answers on
   ``rfl_clear_done``.
#. ``next_seq`` is loaded from the latched ``FLOW_SEQ`` with an empty window,
   as a token through the pipeline, the reply goes out, and the input is
   released.

Segments that were waiting behind a gap are therefore discarded, whether
resident or in host memory, and are not counted. Segments held at the input
are judged against the new ``next_seq``. If the re-arm only loaded
``next_seq``, old segments would keep their {flow, slot} tags in the index and
their bits in the spill index, and new segments of those slots would wait on
them forever or be refilled with the old data. The wait for outstanding writes
is needed because AXI does not order writes with different IDs, so an old
spill write could otherwise land after a new one to the same slot (Protocol
models, case 6).

Resets
------

Both resets are asserted asynchronously and released through
``raq_reset_sync`` in their own domain. Every other flop uses a synchronous
active-low reset from that output, because no ASAP7 scan flop has an
asynchronous reset. Each slice gets its own registered copy on its
``rst_core_n`` port, and the copy flops are kept apart in synthesis so that
they are not merged. The slice's root clock gate is open during reset, so
every slice flop sees clock edges. Both clocks must run for at least two
cycles during each reset, because the synchronizer stages carry no reset and
must be flushed.

Every valid, ready, ``hresp`` and ``hreadyout`` output is reset. Each comes
straight from a flop, so it takes its reset value at the first edge of its
clock after the reset is asserted. Payload outputs (``out_data``, the AXI
addresses and write data, ``ahb_hrdata``) are not reset, since they mean
nothing without their valid. No port of a domain in reset accepts a
transfer, and an AHB access during ``rst_core_n`` ends with ERROR. The port
behaviour in full is given in the portumna-raq interface, section Resets.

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
handshake in the other one. The longest cases are these.

============== ============================================================ ======================
reset          must cover                                                   time
============== ============================================================ ======================
``rst_core_n`` the reset reaches every core flop through the synchronizer,  3 ``clk_core`` cycles
               the slice's registered copy and the open root gate
``rst_core_n`` a request raised just before the reset is dropped by the     3 ``clk_fab`` and
               fabric side within three ``clk_fab`` edges, and the core     1 ``clk_core`` cycles,
               side sees the drop through its synchronizer before it        about 8.6 ns
               leaves reset
``rst_fab_n``  the reset reaches every fabric flop                          2 ``clk_fab`` cycles
``rst_fab_n``  the cleared request reaches the core side, which drops the   1 ``clk_fab`` and
               acknowledge, and the fall comes back                         3 ``clk_core`` cycles,
                                                                            about 5.8 ns
============== ============================================================ ======================

If ``rst_core_n`` ends before the core side has seen the request fall, the
core leaves reset with the old request still high and acknowledges it, and a
write that the fabric side has already ended with ERROR takes effect. A
three-cycle core reset shows this in simulation. The interface's minima, 16
``clk_core`` and 8 ``clk_fab`` cycles for each reset (17.8 ns and 20 ns), are
at least twice the longest case.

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

At 52% a slice now needs about 17,200 um², 4% more than the planned outline
below, and the top's own region of the planned outline would be at about 51%.
The outlines are set at the first placement (to be recorded). Utilization
here means standard cells, taps and macros over the core area, which is the
figure that sign-off reports. Taps, repair and the clock tree will add
several points after placement.

Slice outline and macros
------------------------

All macro sizes come from the kit's LEFs. ``fakeram_256x128`` is 16.72 x 84
um, ``fakeram7_256x34`` 8.93 x 42 um and ``fakeram7_128x64`` 16.72 x 21.6 um,
which gives 3,906 um² of macros in a slice. Every fakeram has all its signal
pins on one long edge, on M4, and blocks M1 to M4. A macro is therefore placed
only in R0, MY, MX or R180, and no macro's pin edge may face another macro's
blockage. Inside a slice, which routes only up to M5, no horizontal layer can
cross a macro, so each pin edge needs open space of its own.

At 52% the estimate needs 16,530 um², and we plan 140 x 118 um (16,520 um²).
The height covers the 84 um data macros, the 34 um below them through which
the line path reaches the ports, and the pin span (see below). In the R0 copy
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
empty flow with no other traffic and ``out_ready`` high. The top adds two
cycles on the way in (west-edge and steering registers) and two on the way
out (merge and east-edge registers). In the slice a 2-line segment raises
``sout_valid`` five cycles after its first ``sin_`` handshake, which its
decision sets, and an 8-line one nine cycles after it, in the cycle in which
its last line is in the output buffer. A 64-byte segment therefore takes
2 + 5 + 2 = 9 cycles and a 256-byte one sent back to back 2 + 9 + 2 = 13.

The table counts the cycle of acceptance as 0 and gives the first cycle in
which the line, or the result, stands in each register.

============================================== ========================= ==========================
register                                       first line, 64-byte       last line, 256-byte
============================================== ========================= ==========================
west edge register                             1                         8
steering register, ``sin_`` handshake          2                         9
slice input register, write-through copy       3                         10
context read data register                     5
decision register                              6
output buffer, ``sout_valid``                  7                         11
merge register                                 8                         12
east edge register, ``out_valid``              9                         13
============================================== ========================= ==========================

A 256-byte segment's own lines take seven of its 13 cycles, so it has no
spare cycle, and no register can be added on the line path. The west and
east runs (about 140 um each) must therefore fit in one cycle with the port
budgets. Segments sent with gaps leave later by the length of the gaps. The
bench run latency measures the 256-byte case.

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
runs are workload, latency, window, spill, refill, axi_faults, flow_cmd,
regs, full, reset, and random with seeds 1 and 2. On the first complete RTL
the workload run measured 230.4 Gb/s in and 230.3 Gb/s out, and it gives the
activity for power. The slices are also checked by a bench of their own. The
bench holds the design to these bounds.

============================ ===================================================
bound                        value
============================ ===================================================
AHB wait                     ``ahb_hreadyout`` low for at most 32 ``clk_fab``
                             cycles in one access
status read                  ended within 150 ``clk_core`` cycles
============================ ===================================================

An access crosses the bridge twice, through two synchronizer stages each way,
which is far below the first bound. A status read waits for at most one
8-line segment and the context pipeline, well within the second.

Scan shift, the four-state reset simulation, flat timing, utilization and
channel widths, the SLVT share, idle against full-load power and clock slew
are measured by the project's own scripts. None of these has been run on a
final layout yet.
