===========
Ninth slice
===========

The eighth slice (run row slice-65) failed sign-off on its clocks alone. This
record gives the tree changes that followed, a trial of them on the eighth
slice's placement, and the first passes of the slice with the ranked segment
index (record "RTL mends after verification, and random-flow traffic",
section "The victim search"). Figures are the flow's own (stage logs and
path files, slow corner) unless a line names another source.

The eighth slice's clock misses
===============================

Read off its final database with sign-off's SS and TT parasitics:

- Port skew (66.4 ps at SS, limit 55.6; 27 of 905 port registers over). All
  late registers (``u_drain.buffer_count``, ``g_out[3]`` and ``g_out[7]``
  picks, ``from_wdata``, ``buffer_read``) hang on leaves
  ``clkbuf_leaf_138`` to ``143_clk_regs`` in the line strip, driven by
  ``clkbuf_4_13__f_clk_regs`` at (85.5, 74.7) um, west of ``u_data_lo``
  (87.8 to 104.5 um). M2 and M4, the slice's horizontal layers, have no
  tracks over the macro, so the net went round its south end: 172.5 ps of
  slew at SS at the leaf inputs.
- Clock-pin slew (110.8 ps at TT, limit 60; 47 pins). Each index entry's
  21 registers had one clock gate, and placement put the stamp registers
  beside the victim search, up to 85 um from the flow and slot registers;
  the builder gave each gate two leaves whose nets spanned about 50 by 40 um.
- The clock port's buffer drove ``clkbuf_0_clk_core`` 66 by 32 um away
  (116.6 ps of slew at SS at its input), and that buffer's only load stood
  beside it.

Tree changes (``flow/pnr/clock_places.tcl``)
============================================

1. Clock gates of at most 32 registers spread over more than 60 um (width
   plus height) get a copy for each cluster of at most 30 um. A first try
   with 30 and 20 um and no bound on registers made 905 copies of 158 gates,
   310 delay buffers and -18.0 ps at the tree on the eighth placement; the
   bounds above made 378 copies of 104 gates and +24.0 ps, hold +7.7 ps,
   10,667 um² (61%).
2. Tree buffers with loads across a macro. The first form moved a buffer
   only when all its loads were across; it moved none of the kind above.
   The second gives the loads across a copy of the buffer at their centre,
   in rounds up the tree after a first legalization, since the builder
   leaves buffers on the macro's edge, where every load reads as across.
3. A tree buffer with one load and over 20 um of input wire, three times
   its output wire, moves to the middle of the chain, unless a macro parts
   that middle from its load.

Trial on the eighth slice's placement, first form of change 2: the global
route after repair read -28.4 ps of setup and +3.2 ps of hold (the eighth
slice: -18.7 and -7.3), and its estimate put the worst register clock-pin
slew at 28.0 ps at SS (77.5 ps on the eighth). It routed to 0 markers. Read
with the flow's own extraction of that route (slow corner): worst register
clock-pin slew 40.1 ps, setup -14.1 ps, hold +13.6 ps, and the port
registers behind ``clkbuf_4_13__f_clk_regs`` still 59.8 ps after the port
registers' mean (the eighth slice's final database read 76.7 ps by the same
script where sign-off read 66.4). The route repair and sign-off of this
trial were not run: the ranked index replaced its RTL.

Ranked index, first placements
==============================

On the RTL of commit ``cfba27f`` (ranks updated in the cycle of the free):
placement +30.6 ps; the tree +13.6 ps, hold +2.7 ps, 63%; the global route
before repair -687.6 ps and -100.4 ps of hold, and -529.3 ps over 1,195
endpoints after its ``repair_design``, on the ranks and the search's first
stage through the freed entry's 128-way multiplexer. The run was stopped.

On commit ``255ae9e`` (a release reaches the ranks a cycle later, from a
register): synthesis 41,733 cells and 7,717 flops; placement +111.9 ps and
58.1% of the core; the tree, with four rounds of change 2 (27 copies, 4
moves), +13.1 ps, hold +7.7 ps, 10,904 um² (63%). Its global route ended
its 40 rounds with 2,917 overflows, 2,100 of them over ``u_data_lo``, and
469,279 um of wire (the trial's: none, 383,189 um), and read -716.8 ps of
setup and -504.7 ps of hold before repair. A global route of the same tree
stopped after five rounds read +7.1 ps at the worst endpoint
(``u_index.s1_age[5][5]``), so the misses are the detours of the congested
route. 14 of the 128 index entries stood in the line strip, and the ranks
add about 8,000 cells against the stamps. An INCLUSIVE region holding the
index west of ``u_data_lo`` stopped global placement (GPL-0301, 129%): the
placer counts the region as blocked for every other cell. The run was
stopped.

Outline
=======

CI's floorplan check read 58.1% of the 145.80 by 121.50 um core against the
specification's 52% (the check allows 4 points). The slice is now 154.44 um
wide (180 M4 pitches more, so that its width keeps the half pitch that the
top's mirrored copies need), which adds to the west logic. Its die area,
18,764 um², is over the outline goal of 17,800 (pending list). Its placement
reads 54.8% and +77.1 ps, and its tree +8.5 ps, hold +4.7 ps, 10,933 um²
(59%). Its global route ended with no overflow (578,250 of 1,591,579
resources used, 36.3%), read -324.4 ps before repair (the freed rank into
``g_entry[23]``, an entry's rank into itself, the data macros' clock gate
enable and addresses) and -5.2 ps of setup (TNS -5.5 ps) with +0.7 ps of
hold at FF after it, 10,973 um² (run row slice-77).

Routed, repaired and signed off
===============================

The detailed route took 53 minutes at eight threads and ended with no
marker (17,980, 3,089, 2,307, 45, 7, 7 and 0 over its rounds), 345,297 um
of wire. Extracted, it read -33.1 ps of setup at SS (TNS -63.3 ps) and
+2.2 ps of hold at FF (run row slice-78). The route repair put in 10 slew
buffers and 2 hold buffers and resized 8 cells, for +12.8 ps at SS, but
its reroute left a scan path at FF at -5.1 ps (``sout_data[99]_reg`` into
``u_drain.g_out[7].pick[2]_reg/SI``, run row slice-79). The slice now has a
closure round on the repaired database as the top has (``make
closure-slice``): two more hold buffers and four nets rerouted, +12.8 ps
at SS and +5.2 ps at FF (run row slice-80), and the finishing stage reads
its database.

The first whole sign-off run, on the repaired database, read SIGNOFF FAIL
on that scan path and on the register check, which found 980 of 7,735
registers' next states apart from the RTL, every one of them through
``u_index.freed``. Synthesis keeps one flop for that register and
``u_drain.entry_freed_before``, since both load ``free_valid & free_grant``
and clear at reset, and the check found no partner for the index's copy.
The slice's sign-off configuration now lists ``u_index.freed`` as merged by
synthesis. The check then passes, but notes that the 910 registers behind
it (the ranks, ``best_age``, ``freed_rank``) never changed in its 20,000
random cycles, so their match with the RTL rests on the equivalence check
(final netlist against synthesis) and on the bench on the final netlist
(``gatesim``, 24 of 24), not on the register check.

The run on the closure round's final database (flow of commit
``56bac0c``) passed 27 checks; it failed only on record, whose figures
were those of the eighth slice, and the die-area goal is open:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1122 s
   PASS  clocks       10 of 10 items passed, 1747 s
   PASS  rtl          7 of 7 items passed, 2863 s
   OPEN  goals        0 of 1 items passed, 0 s
   FAIL  record       11 of 21 items passed, 0 s

============================== ===================
figure                         ninth slice, final
============================== ===================
setup at SS (func)             +12.8 ps
hold at FF / TT / SS           +5.2 / +8.5 / +14.9 ps
clock skew, port skew          70.7 ps, 36.7 ps
clock-pin slew                 33.7 ps
power at full load (TT)        21.58 mW
IR drop                        0.22%
wire                           345,207 um
placed cells, utilization      47,384, 59.4%
mutants (all, control)         86.7%, 85.0%
coverage (lines, branches)     99.8%, 99.0%
============================== ===================

The flow run again on a new build machine
=========================================

The build folder was lost with its machine, so the slice was run again
from synthesis with ``make pnr-slice THREADS=8`` on the flow of commit
``56bac0c``. Every stage gave the figures above (placement +77.1 ps, global
route -5.2 ps and +0.7 ps, detailed route 17,980 markers in its first
round and none at its end, -33.1 ps extracted, final +12.8 ps and +5.2 ps),
so the run repeats at eight threads. It took 72 minutes from synthesis to
the views, the detailed route 26 of them.

Its whole sign-off run with ``--record`` (signoff 1.6d) read SIGNOFF OPEN
with 27 checks passing and only the die-area goal open, and wrote the same
figures to the record. The register check now proves every register's
next state equal to the RTL (7,736 of 7,736, and 392 of 392 outputs), where
the earlier run compared on random cycles in which the ranks never
changed:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 2111 s
   PASS  mutants      2 of 2 items passed, 2338 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN raq_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The build folder was lost with its machine once more, and ``make
pnr-slice THREADS=8`` on the flow of commit ``909b1e5`` (the slice's
stages unchanged since ``56bac0c``) again gave every figure above: global
route -324.4 ps before repair and -5.2 ps and +0.7 ps after it, detailed
route at 0 markers, -33.1 ps extracted, route repair and closure round
+12.8 ps at SS and +5.2 ps at FF. That machine was slower: 152 minutes from
synthesis to the views, 51 of them in the detailed route, with a CI run
beside the first hour.

Tenth slice: clock-network slew
===============================

The ninth slice's finished layout, built from a clean checkout of commit
``bdf4780`` and judged pin by pin over its clock network against the SDC's
clock-path limit (60 ps at every corner) by a check outside this
repository, whose figures were not reproduced here, had 19 pins over it at
SS in each mode and 3 at TT and FF, worst
``clkbuf_regs_1_clk_core_far0/A`` at 91.3 ps and ``clkbuf_leaf_11_clk/A``
at 88.3 ps (87.5 and 84.0 ps at TT). Its sign-off passed, and the
project's clock slew check judged the slice only inside the flat top. A
slew that hardly changes between corners is made by the wire, not by the
driver.

The tenth slice keeps the ninth slice's synthesis, floorplan, placement
and tree (the same figures: placement +77.1 ps, tree +8.5 ps, hold
+4.7 ps) and adds the clock-net slew repair of ``flow/pnr/clock_slew.tcl``
(flow of commit ``3cf8531``) at the global route and on the routed
database, each to 54 ps at the worst corner loaded. At the global route,
after the timing repair, it put repeaters on three wire-bound nets of the
``clk_core`` trunk (the port buffer's net and the delay-chain nets
``delaynet_6_clk_core``, whose leaf load ``clkbuf_leaf_11_clk`` read
102.4 ps there, and ``delaynet_42_clk_core``), each south of the data
macro that the wire goes round; took the root buffer of the
``c3_bitmap`` gate's tree from BUFx12f to BUFx24 and then gave it a copy
for 8 of its 16 loads; and took that gate from ICGx1 to ICGx3. No clock
net was left over 54 ps, and the route's estimate read +8.2 ps at SS and
+2.0 ps of hold at FF (run row slice-81). A first trial ran the repair at
the tree as well, at 48 ps on the placement estimate; the global route's
setup repair on that tree stopped in the router (GRT-0228), so the repair
starts at the global route. Run before the timing repair at the global
route, or after an edit without a new estimate, the resizer's next command
stops on parasitics that the script's edits left invalid (EST-0104), so
the clock repair comes after the resizer at each stage.

The detailed route took 61 minutes at eight threads, with a CI run beside
it, and ended with no marker (18,200, 2,985, 2,280, 78, 8, 8 and 0),
345,181 um of wire; extracted it read -37.6 ps at SS (TNS -58.5 ps) and
+1.8 ps of hold at FF (run row slice-82). The route repair changed 19
cells and routed 35 nets again, its first session stopped in pin access
at ``free_pairs[27]_reg/SE`` and ``u_drain.g_line[5].line_q[103]_reg/SE``
and the second passed, with no marker; its clock step found no clock net
over 54 ps on the extracted parasitics; +8.8 ps at SS and -8.4 ps of hold
at FF (run row slice-83). The closure round put in two hold buffers and
removed the wires of five nets, and read +15.2 ps and +5.4 ps with no
router marker, but three of the five nets (``_20088_``, ``_20123_`` and
``net4366``) had no wire at all: the round's incremental global route
routed only the two new nets, the three had no guide, and the detailed
router counted no marker for them. The flow's check for open nets took
only drivers whose parasitics miss some loads, not drivers with none.
The slice's own clock slew check on those final views found them
(``parasitics``: a driver with loads and no parasitics) and read the clock
network at worst 51.9 ps at SS, 46.2 ps at TT and 44.8 ps at FF in both
modes, at ``clkbuf_2_1__f__40185_/A``.

The open-net check now takes both (``open_nets`` in
``flow/pnr/repair_routed.tcl``) and the slice routes the open nets in a
session of its own (``route_opens_session``); read on that final
database it named the three nets. The closure round ran again from the
route repair's database, which had no net without a wire and is kept
(``make -o build/raq_slice/route_repaired.odb``).

Routed again, that session removed the wires of 760 nets within 1 um of
the three nets' pins and routed them from a new global route; its
detailed route stopped in pin access at
``u_index.g_entry[106].flow_q[1]_reg/SI`` and
``u_index.g_entry[109].flow_q[5]_reg/D``, and the second session, which
takes those two pins' nets as well, removed the wires of 1,628 nets round
five nets; its route came down to 2 markers, and the reroute of their
region then held at 74 markers over its last rounds, and the run was
stopped: clearing the neighbourhood of a 25-pin net's pins does not suit
these nets.

Own global route of the nets with neither wire nor guide
---------------------------------------------------------

The three nets needed a guide, not a cleared neighbourhood. The route
repair now gives every net with two or more pins, no wire and no guide a
global route of its own after the incremental one (``guide_missing_nets``
in ``flow/pnr/repair_routed.tcl``, warning FLW-114 with the names) and
stops (FLW-115) if one is still without guide; ``route_opens.tcl`` routes
open nets alone on such guides before it falls back to their
neighbourhood. On the closure round, run again from the kept route
repair's database, FLW-114 named ``_20088_``, ``_20123_`` and ``net4366``,
the detailed route went from 8 violations to none, and the round read
+15.2 ps of setup and +13.2 ps of hold at SS, +5.3 ps of hold at FF, no
endpoint below zero, 10,976 um² (run row slice-84); the route_opens
session found no net open.

Run again on a new build machine, and sign-off
----------------------------------------------

The build folder was lost with its machine once more. ``make pnr-slice
THREADS=8`` on commit ``36909ef`` ran the slice again from synthesis to
its views in 166 minutes, 62 of them in the detailed route, with the top's
synthesis beside its start and a CI run beside its detailed route, and
repeated every figure above: the global
route +8.2 ps and +2.0 ps, the detailed route to no marker (18,200, 2,985,
2,280, 78, 8 and 0), the route repair's two sessions (the first stopped in
pin access at the same two pins) at +8.8 ps and -8.4 ps, and the closure
round, where FLW-114 named the same three nets, at +15.2 ps, +13.2 ps and
+5.3 ps with no marker. The final database's worst path is
``u_drain.ahead_seq[1]_reg/QN`` into ``lookup_entry[0]_reg/D`` at
+15.2 ps; the slice's LEF is byte for byte the one that the top's
floorplan read on the ninth slice.

The project's clock slew check on the final views (``make clock-slew-slice
CHECK_STAGE=final``) read all 11,342 pins of the clock network within the
SDC's 60 ps in both modes, worst ``clkbuf_2_1__f__40185_/A`` at 51.9 ps at
SS, 46.2 ps at TT and 44.8 ps at FF, and its faulted case
(``make clock-slew-case-slice``) failed as it should. Scan shift (8 of 8
chains), reset-x, SLVT share (9.9%) and utilization (59.4%) pass on the
final database.

The whole sign-off (``signoff run signoff/raq_slice.toml -j 7 --record``,
beside the top's run at eight threads) read SIGNOFF OPEN on the die-area
goal alone (18,764 um² against 17,800, pending list), with 27 checks
passing: setup +15.2 ps at SS, hold +13.2 ps at SS, +8.6 ps at TT and
+5.3 ps at FF; register clock pins at most 32.5 ps (TT); port registers
within 35.1 ps of their mean at SS; no slew or capacitance miss; 392 of
392 outputs and 7,723 of 7,723 registers' next states proved equal to the
synthesized netlist; 0 router markers and the deck DRC clean; static IR
drop 0.19%; 21.60 mW at full load (TT); 345,083 um of wire.
