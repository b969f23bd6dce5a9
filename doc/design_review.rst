==========================
portumna-raq design review
==========================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets, clocks and power,
and the design's own hazards. R1 to R13 are the faults found then. The
refill look-ahead, the spill acknowledgement and the re-arm were reviewed in
the same way once they had been worked out, which gave R14 to R16. R17 to
R19 are counterexamples of the protocol models, and R20 follows from the
point at which a slice releases a spilled segment's slot. R21 and R22 are two
further cases of the second review, a flow command across a fabric reset and
the latency target that leaves no spare cycle, and neither needed a change to
the design. R23 to R27 come from the review of the changed floorplan, in
which the slice's data macros face each other across the line strip and
every slice pin stands in one corner, and R28 from the top's global route
on it. Every fix is part
of the portumna-raq specification. A high fault loses or corrupts
data, deadlocks, or misses a target, a medium one threatens the layout or a
margin, and a low one leaves a choice open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An 8-line segment arrives for the slice whose segment the merge has
       just granted. Its writes take the data macros, the merge cannot switch
       inside a segment, and ``out_valid`` drops for about 7 cycles. Egress
       settles near 0.8 line per cycle.
     - high
     - The drain reads into a one-segment output buffer in flops, and a slice
       offers a segment only when it is complete there. The slice flop budget
       is 7,600.
     - bench run test=workload (230 Gb/s in and out), and the bench
       assertion that ``out_valid`` never drops inside a segment, which
       every run makes
   * - R2
     - Flow A has ``next_seq`` = 100 with 101 to 104 resident. The spill of
       101 starts, then 100 arrives. Read as resident, 101's pairs are freed
       twice. Read as in host, its refill overtakes the spill and finds the
       index bit clear.
     - high
     - The change to draining or spilling is made in the cycle that checks
       the entry is still resident. A drain at a spilling entry waits for the
       acknowledgement and then refills. Only one path frees a segment's
       pairs.
     - Murphi pipeline model, and bench run test=spill (``next_seq`` sent 0
       to 10 cycles after the spill of ``next_seq`` + 1 starts)
   * - R3
     - A job of nine spilled segments is released. Each placeholder holds the
       merge for an AXI read round trip (about 450 cycles) with all four
       slices idle.
     - high
     - The merge skips a slice whose staged segment is incomplete and takes
       nothing else from it. Write-through needs an empty output buffer. The
       refill rate bound is stated.
     - bench run test=refill (10 spilled segments in one job, 450-cycle
       read latency, order and the other slices' share checked)
   * - R4
     - A slice gates its clock after its last refill request, and the credit
       returned as a pulse is lost. After two such refills the slice waits
       for credit forever. During reset the gate enable is 0 or unknown, so
       the slice flops see no edge.
     - high
     - Credit is sent as a level. The root gate is open in reset and
       initialisation, with credit outstanding, and while an event or reply
       flop is set.
     - four-state reset simulation with the clock gates in the netlist, and
       bench run test=refill (AXI R held 1,000 cycles after the slice goes
       idle, three times, then an eight-segment spilled job on the returned
       credit)
   * - R5
     - The spill engine and the refill engine read one index word, and the
       refill's write-back loses the bit that the spill has just set. The
       later refill of that slot finds its bit clear.
     - high
     - ``raq_spill_index`` owns every read-modify-write and serialises the
       updates of one word, taking a word still in its write stage from
       there instead of from the macro.
     - Murphi message model, and bench run test=spill (spill accepted and a
       refill's last beat on one word within three cycles)
   * - R6
     - Line-rate 64-byte segments of one flow fill every ``u_ctx`` slot, so
       a status read waits as long as the traffic lasts and holds the AHB
       bus. A re-arm written between a segment's read and its posted write is
       overwritten.
     - high
     - A pending command drops ``sin_ready`` for one segment slot and passes
       through the context pipeline as a token.
     - bench run test=flow_cmd (status read and re-arm during line-rate
       64-byte traffic of that flow, bound on ``ahb_hreadyout`` low)
   * - R7
     - With spill disabled, 64 flows of one slice each receive d = 1 and
       d = 2 first, which fills all 128 pairs. The gap fillers are dropped and
       the slice drops everything until reset.
     - high
     - Four pairs are kept for d = 0. A d > 0 arrival that would take them
       is dropped and counted in ``CNT_DROP_FULL``, with spilling on or off.
       A d = 0 arrival that finds them in use holds the input.
     - bench run test=full (that case with the four drops it gives, then
       the 64 gap fillers, then random reordering under pressure with spill
       disabled and enabled), and test=spill_clear (``SPILL_EN`` cleared
       behind a full slice, no segment stored into the reserve)
   * - R8
     - An AHB access during ``rst_core_n`` is never acknowledged and hangs the
       bus. After ``rst_fab_n`` pulsed just after the core acknowledged, the
       first access sees the stale acknowledge and returns old data.
     - high
     - The core reset state crosses into ``clk_fab`` and such an access ends
       with ERROR. No request is raised until the acknowledge is low, and the
       acknowledge falls whenever the request is low. The minimum reset
       lengths cover one round trip.
     - bench run test=reset (each reset alone in mid-traffic and both
       together at minimum length, each asserted in every cycle of a
       register write, accesses from the first cycle allowed after release)
   * - R9
     - Two ``fakeram_256x128`` (16.72 x 84 um, pins on one M4 edge, M1 to M4
       blocked) cannot both stand on a 112 um port edge, and one behind the
       other faces the inner one's pins into a blockage with no layer to
       cross it.
     - medium
     - Macros only in R0, MY, MX or R180, and no pin edge facing a blockage.
       The data macros face each other across the line path. The slice
       outline is derived from that.
     - slice floorplan, pin placement and global route, with pin access and
       overflow at ``u_data_lo`` and ``u_data_hi`` in the run record; run
       records "Slice data macros and placement density" and "Slice global
       route after the clock tree: pin order" (overflow over both data macros
       remains, see the routed runs and "Slice crossings over the data macros:
       fences")
   * - R10
     - The staging macro and both spill index macros stack 89 um tall at the
       north end of the column, facing the north slices' pins across a few
       um, while the 744 AXI pins share the same edge.
     - medium
     - Only the staging macro stands at the north end, and the spill index
       moves to the south end. Slices are mirrored with their pins next to
       the channels. The AXI pins spread over the north slices on M7.
     - top floorplan with the slice abstract, pin placement and global
       route, with overflow at both ends of the column in the run record;
       the top's global route after the clock tree has no overflow (run
       table, top routed run)
   * - R11
     - Two replaced three-group cells (about 20 ps each) and 10% more
       capacitance (2 to 3% of a 1 ns path) cost a path 60 to 70 ps, against
       a 33 ps margin. SLVT cannot recover it at a 28% cap.
     - medium
     - A trial ECO on the first routed databases measures the loss, and the
       frozen design keeps that much setup slack.
     - trial ECO runs, with the WNS change at the slow corner in their run
       record ("Trial ECO of the kit update": 55 ps of worst slack and 94 ps at
       the worst endpoint on the slice's tree database before repair; on the
       first routed databases, section "Runs on the first routed databases",
       19.0 and 65.9 ps on the slice and 7.0 and 59.0 ps at the top; all
       placement estimates)
   * - R12
     - With only the slices and macros gated, about 8,000 top flops at about
       1.5 uW each draw 11 to 12 mW at idle against 70 to 80 mW at full load,
       which is 15 to 17%.
     - medium
     - Every wide register, at the top and in the slices, is clock-gated on
       its valid.
     - the project's idle and full-load power script, on the load and idle
       windows that bench run test=workload marks
   * - R13
     - An outline of about 1:1.3 does not say which side is longer.
     - low
     - Landscape, because the column cannot be narrower than the staging
       macro and only landscape then brings the top near 54%.
     - floorplan check of the outline, and the specification's floorplan
       derivation
   * - R14
     - The refill look-ahead passes resident segment 102, which is then
       spilled. Its refill request comes after those of 103 onwards, whose
       staged segments hold the credit while their placeholders wait behind
       102. The slice's egress deadlocks.
     - high
     - The look-ahead changes a resident segment to draining as it passes,
       and stops at a spilling entry until that spill is acknowledged and its
       refill requested.
     - Murphi pipeline model, and bench run test=refill (a job of two
       spilled and six resident segments, with the slice pushed below the
       low watermark while the refills are on their way)
   * - R15
     - A spilled segment's pairs and index entry are freed at its last line.
       A new segment takes the same entry before the acknowledgement, which
       then lands on the new segment.
     - high
     - Pairs and entry are freed only at the acknowledgement. The low
       watermark allows for the delay.
     - Murphi pipeline model with the acknowledgement delayed freely, and
       bench run test=spill (write data held back while arrivals need
       pairs)
   * - R16
     - A re-arm that only loads ``next_seq`` leaves old segments tagged in
       the index and their bits in the spill index. New segments of those
       slots wait forever or are refilled with old data, and an old spill
       write can land after a new one to the same slot.
     - high
     - Re-arm is a flush. Queued jobs finish, other resident segments are
       freed, spills are acknowledged, and the top clears the index word
       once no write of the flow is outstanding. Then ``FLOW_SEQ`` is loaded.
     - bench run test=flow_cmd (re-arm with resident and spilled segments
       behind a gap, then traffic on those slots), Murphi model to be added
   * - R17
     - Segment n of a queued job is spilled and acknowledged, which frees its
       index entry. Segment n + ``WINDOW`` (the same slot) is then accepted,
       and the look-ahead's lookup of n hits it (protocol models, case 5).
     - high
     - An arrival s holds the input while s - ``WINDOW`` is in an unfinished
       drain job or in the context pipeline, checked against the jobs.
     - bench run test=refill (an arrival one window after a spilled segment
       of a job that stalled egress holds, offered right behind the gap
       fill and 100 cycles later with more lines queued behind it, checking
       the lines taken before ``in_ready`` falls and the release)
   * - R18
     - The merge takes staged segment n before its index bit clear is
       written. Segment n + ``WINDOW`` is spilled to the same slot and sets
       the bit, the late clear wipes it, and its refill ends as an error line
       (protocol models, case 7).
     - high
     - A staged segment is complete only once its clear is written. The
       refill clears the bit before its read.
     - bench run test=axi_faults (a slot reused while its refill read is
       in flight, the new segment spilled to it and read back, with a slow
       read and with a corrupt header whose other beats are held back). The
       single-cycle race itself is not forced from the ports.
   * - R19
     - A re-arm flush frees a resident entry in the cycle in which a spill
       starts on it. The entry survives as spilling, and after the re-arm a
       new segment of that slot gives two entries one tag (protocol models,
       case 11).
     - high
     - A spill never starts on an entry that the flush frees in the same
       cycle.
     - bench run test=flow_cmd (a re-arm over resident segments behind a
       gap while the slice spills, once in each slice at a different point,
       then new segments on those slots)
   * - R20
     - Segment n's placeholder is in the output buffer, so the slice
       releases its slot while the refill read is still in flight. Segment
       n + ``WINDOW`` is spilled to the same host slot, its write overtakes
       the read, and n leaves as an error line.
     - high
     - The top keeps a spill write to a host slot, and a ``rfl_clear`` of
       the flow, behind any refill read of that slot still in flight.
     - bench run test=axi_faults (the case of R18, with the host memory
       model failing any write to a slot whose read is outstanding)
   * - R21
     - A status read waits behind an arrival held for slot reuse,
       ``rst_fab_n`` alone is asserted for its minimum length, and a new
       ``FLOW_CMD`` is written after the release. If the fabric reset cleared
       the command's state, the new command would start beside the old one
       or the old one's result would be lost.
     - low
     - None needed. ``FLOW_CMD``, ``FLOW_RESULT`` and ``STATUS.CMD_BUSY``
       are ``clk_core`` state, which ``rst_fab_n`` does not reset. So
       ``CMD_BUSY`` stays high across the fabric reset, the new ``FLOW_CMD``
       ends with ERROR and starts nothing, and the read later ends with DONE
       and its own flow's result.
     - bench run test=flow_cmd (the read behind an arrival held with egress
       stopped, ``rst_fab_n`` for 8 ``clk_fab`` and 16 ``clk_core`` cycles,
       the ``FLOW_CMD`` write, reads of ``STATUS``, ``FLOW_RESULT`` and
       ``FLOW_CMD``, then the read's result once egress moves)
   * - R22
     - A 256-byte segment takes all of the 13 cycles from its first line at
       ``in_`` to ``out_valid``, because the slice offers a segment only once
       its last line is in the output buffer. A register added on the line
       path misses the target, and so does a gap in ``in_valid`` inside the
       segment.
     - medium
     - No register may be added on the line path, so the west and east runs
       must each fit in one cycle with the port budgets. The target holds for
       segments sent back to back. A gap of n cycles inside a 256-byte
       segment delays its first line by exactly n cycles. A 64-byte segment
       takes 10 cycles, and a gap of up to 3 cycles before its second line
       costs it nothing.
     - bench run test=latency (13 cycles for 256 bytes back to back on every
       slice, and 14, 15 and 16 cycles with a gap of 1, 2 and 3 cycles
       before the last line, checked against back to back plus the gap)
   * - R23
     - The slice outline is not a whole number of routing pitches (145.80 um
       is 3,037.5 M5 pitches, 121.50 um is 2,531.25 M4 pitches), and the
       copies stood at 0.27 um. Every slice pin then lies 12 to 30 nm off
       the top's M4 and M5 tracks, where the top's router cannot reach it
       with an on-grid wire (second floorplan review, case 1).
     - high
     - Each copy's origin sits on the top's tracks for its orientation (a
       multiple of 48 nm, or 12 nm above one in the copies mirrored about
       the x axis), and the outline rounds the column and channel up to
       those origins.
     - floorplan check item macro_tracks on the top; the top's router
       markers in its whole sign-off run
   * - R24
     - A fakeram's pin centres lie 60 nm above a multiple of the M4 pitch
       from its lower edge. ``u_ctx``, ``u_holes`` and ``u_link`` stood at
       0.54, 22.14 and 43.74 um and the spill index at 0.27 um, so their
       pins were 12 to 24 nm off the tracks (case 2).
     - medium
     - Every SRAM's lower edge lies on a multiple of the M4 pitch.
     - floorplan check item macro_tracks on both levels
   * - R25
     - A line data pin one track from an M5 strap pair leaves 48 nm to the
       0.12 um strap, where the kit asks 72 nm beside wide metal, and the
       pin placement looked only at the pair below each pin, so the corner
       pin stood 36 nm from the pair above it (case 3).
     - medium
     - A data pin keeps 72 nm plus half its width from both neighbouring
       pairs. The 512 pins then reach 58 um from the corner.
     - floorplan check item pin_span; the slice's DRC in its whole sign-off
       run
   * - R26
     - The top's cells of about 3,400 um² fill only 38.6% of the free area
       of a 44.34 um column and 2.97 um channels (case 4).
     - low
     - No change. The specification's 54% counts cells, taps and macros
       over the column and channels, which the outline meets at about 54%.
     - floorplan check item utilization on the top
   * - R27
     - Four slices of about 29,100 cells and the top's own cells exceed the
       requirement's estimate of about 111,000 cells (case 5).
     - low
     - No change. The window stays at 64 segments (specification, section
       Window), and the README gives the cells as placed against the
       estimate.
     - README figures of the whole sign-off runs
   * - R28
     - With every slice pin in one corner, the 512 line data pins of each
       slice stand along its channel edge, and the 1,024 wires of the two
       slices on one side of the column must cross the column's edge on
       horizontal layers within a few tens of microns of the channel. The
       top's global route overflowed on 27,197 gcells there, 21,703 of them
       on M6.
     - high
     - Open. Moving the edge buses' M6 pins away from the channel and more
       M6 and M7 capacity changed little, and a channel of 11.88 um only
       halved the overflow. With ``sout_data`` on the port edge and only
       ``sin_data`` on the channel edge, and the 11.88 um channel, a short
       route left 2,619 overflows; that arrangement is for the next pass.
     - run record "Top outline on the corner pins", section Global route on
       the corner pins
