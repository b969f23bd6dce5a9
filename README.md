# portumna-raq

portumna-raq is the packet reassembly queue of a SmartNIC receive tile. Segments
of 64 to 256 bytes arrive out of order per flow on a 256-bit stream, four slice
partitions put each flow back in sequence, and a spill engine parks overflow in
host memory over an AXI4 master and reads it back in turn. Registers sit behind
an AHB-Lite slave on a separate fabric clock. It is implemented on ASAP7 for a
900 MHz core clock with our own Yosys and OpenROAD Tcl flow, driven by make.

![Routed slice of the seventh pass](doc/layout_slice.png)

*The seventh routed slice (145.8 x 121.5 um) from `make picture-slice PICTURE_STAGE=final`: the two
data macros face each other across the line strip at the north end of the port side, the three
west SRAMs stand at the west edge, every pin stands in the south-east corner, and cells are
coloured by unit where synthesis kept their names.*

![Routed top, run row top-52](doc/layout_top.png)

*The routed top of run row top-52 (336.5 x 262.2 um), before its repair on the routed database,
drawn by `scripts/layout_picture.py` from its detailed route's database and the seventh slice's
final database (run outside make): four slices around the middle column, the refill staging
SRAM at its north end and the spill index at its south end, ingress along the west channel and
egress along the east channel.*

## Status

The slice, `raq_slice`, is **signed off**: the whole `signoff run --record`
of its seventh routed pass reads SIGNOFF PASS with 28 checks passed, and a
second whole run on the same database, which compares its figures with the
recorded ones, reads SIGNOFF PASS with 29 (run record "Seventh routed slice",
flow of commit `90eac1d`). The tile,
`raq_top`, is **not signed off**. The RTL was frozen at commit `8c11745`
(specification, section RTL freeze); since then it has changed nine times,
each for a reason from a report or a failing test: the slice's line buffer
and the index's entries as registers of their own and the victim search's
candidates without a constant bit (the `rtl` comparison), the spill victim
search (bench case "stale victim"), the spill engine's write data queue,
first of two and then of three beats, and the egress merge's output slots
(the top's setup misses on `m_axi_wready` and `out_ready`), the slice's line
buffer data select (the fifth slice's setup miss into `sout_data`), and the
drain's second segment place, whose sent count and copy flag are now written
as the zeros they always hold (the sixth slice's `rtl` miss).

The sixth slice's `rtl` miss had two causes in synthesis: it removed those
four always-zero registers as constants, which the comparison read as free
registers of the RTL, and it merged twelve registers into memory read ports,
where they lost their names and the comparison paired neither them nor the
drain's link state behind them. The seventh pass writes the registers as
constants in the RTL and synthesizes with `-nordff`. Its margins are thin:
setup +4.5 ps at SS on the `sout_ready` input, hold +5.8 ps at FF, and port
registers 52.7 ps from their mean against 55.6.

The top has been routed to a whole sign-off run again, on the seventh
slice's views and GDS (record "Top routes on the upper layers", run row
top-49, flow of commit `88fd4d9`). Its timing now passes sign-off in every
mode and corner (setup +15.1 ps at SS, hold +10.0 ps at FF), and so do the
deck DRC (0 markers), the levels, grid, equivalence, gate-level bench and
mutant checks. Two causes were removed on the way. The top derated M6 and
M7 by the same 25% as the crowded lower layers, and the global route's
overflow rounds sent hundreds of nets round the die's edges; at 10% it has
no overflow and 12% less wire. The global route's last sizing repair left
154 overlapping cells, which became the router's M1 shorts and stopped the
repair on the routed database; they are legalized now, and the stage checks
its placement. The run
is not a sign-off: one net (`sin_bytes[8]`) is open at a slice pin without
a router marker, 286 pins exceed the slew limit at SS, the port registers
spread to 73.6 ps from their mean against 55.6 ps once routed, and the VSS
rail of the channels' top row reaches the grid only in the column (34.2%
of drop). The route repair now routes open nets again and fails on any
left, and repairs slew first.

A new top addresses the three classes that the route repair cannot reach
(record "Top without the channel row under the north slices", run rows
top-50 to top-53, flow of commit `fd2a5cc` up to the detailed route and
the route repair of commit `9480ef8`): the floorplan cuts the channel
row whose VSS rail the grid could not reach, the tree is built on M6 and
M7 wire RC, where the top routes its clock, instead of M5's, and the slice
trunk's chain stages are BUFx12f. Its global route left no overflow after
20 rounds with setup +11.2 ps after repair, and its detailed route ended at
0 markers with setup +8.5 ps and hold -3.1 ps at FF before the repair on
the routed database. That repair now moves its cells off the router's
markers in a session of its own, where the route after the first move
ended at two M2 shorts between nets that no moved cell holds (22 markers
before the move; the move in the repair's own session had left 41 nets at
markers). A second move kept both at their places; its reroutes were
running when these figures were taken, so the new top has no finished
database or sign-off yet, and the top's sign-off figures below are still
those of row top-49.

The kit-update ECO of the slice reads SIGNOFF PASS under its own
configuration on the seventh slice, the one signed off: the whole
`signoff run signoff/raq_slice_eco.toml --record` reads 30 checks passed
(record "Kit-update ECO of the second routed slice", section "The move in a
session of its own"). All 1,899 banned instances are replaced, setup is
+1.9 ps at SS and hold +8.4 ps with the derived kit's RC, and the ECO's own
checks pass on its final database. Its route repair now moves cells off the
router's markers in a session of its own: the two M2 shorts that outlasted
every move in the repair's own session cleared there. The top's ECO ran for
the first time, on the database of run row top-49 (record "First run of the
top's ECO"): ban and repair reached +10.4 ps at its estimate, and its
detailed route was stopped by the out-of-memory killer; it has no finished
database.

The slice's figures come from its seventh pass, built with the flow of commit
`90eac1d` and signed off with `--record` at that commit; the slice ECO's from
its run on the seventh slice (first sessions with the ECO scripts of commit
`9d65d56`, route repair and the rest with those of `458d39b`), signed off
with `--record` at commit `458d39b`; the top's
from the whole sign-off run (without `--record`) and the own checks on its
database of run row top-49, built with the flow of commit `88fd4d9` on the
seventh slice's views. Timing rests on typical-only SRAM views.

| target (the specification's) | measured | run |
|---|---|---|
| throughput in and out, at least 230 Gb/s | 230.4 in, 230.2 out | bench run `test=workload` |
| first line latency, at most 13 cycles | 13 | bench run `test=latency` |
| bench runs pass | 12 of 12, about 9 s together | `make bench` |
| bench on the synthesized and final netlists | slice 24 of 24 (seventh pass); top 24 of 24 (row top-49) | `signoff run --only gatesim` |
| mutants, 26 of 30 and 14 of 20 | slice 28 and 18 (seventh pass), top 30 and 19 (row top-49) | whole `signoff run` of each level |
| coverage, 90% of lines and branches | slice 100% and 99.2%, top 99.9% and 99.0% | `signoff run --only coverage` (in CI) |
| RTL and final netlist match | slice passes, every point proved (seventh pass); top passes, 5 of 17,755 points on 20,000 random cycles (row top-49) | whole `signoff run` |
| `clk_core` 900 MHz at SS, 5% OCV, setup | slice +4.5 ps (seventh pass); top +15.1 ps (row top-49) | whole `signoff run` of each level |
| hold at every corner | slice +5.8 ps at FF, +9.4 ps at TT, +12.9 ps at SS (seventh pass); top +10.0 ps at FF, +14.1 ps at TT, +17.8 ps at SS (row top-49) | whole `signoff run` of each level |
| registers on port paths within 55.6 ps of their mean | slice 52.7 ps at SS, 0 of 904 over (seventh pass); top 73.6 ps at SS, 335 of 2,500 over (row top-49, open) | whole `signoff run` |
| clock-pin slew at most 60 ps | slice 43.9 ps at TT (seventh pass); top 155.4 ps at one register at TT in sign-off, 82 tree pins over at SS in the own check (row top-49, open) | whole `signoff run`, `make clock-slew CHECK_STAGE=final` |
| slew at most 320 ps, buffers at the ports | slice 0 pins over (worst 311.1 ps), every port behind a buffer (seventh pass); top 286 pins over at SS (row top-49, open) | whole `signoff run` |
| flat timing across the hierarchy | row top-49: setup -76.5 ps at SS (`m_axi_wready`, a port register clocked early), hold -11.3 ps at SS and -7.1 ps at FF (`m_axi_awcache[0]`), one open net (open) | `make flat-timing CHECK_STAGE=final` (run outside make on those views) |
| routed DRC-clean | slice: routing, deck DRC and LVS pass (seventh pass); top 0 deck markers and no short, one open net (row top-49, open) | whole `signoff run` |
| utilization, 52% slice and 54% top at start | slice 51.3% at placement (fourth pass), 55.9% routed (seventh pass, `make utilization-slice CHECK_STAGE=final`); top 42.2% at placement of the fourth pass (open) | `make check-floorplan-slice`, floorplan check of the top |
| die area, goals 17,800 and 83,000 um² | slice 17,715 um²; top 88,213 um² in the fourth pass's outline (open) | whole `signoff run` (slice), floorplan check (top) |
| cells and SRAMs as placed, about 111,000 and 23 | 126,957 cells in the tile with its four slices, and 23 SRAMs (row top-49) | whole `signoff run` of the top |
| channels at most 12 um | 11.88 um in the fourth pass's outline | floorplan check of the top |
| SLVT at most 28% of cells | slice 10.3% (seventh pass); top 4.6% (second pass) | `make slvt-share CHECK_STAGE=final` |
| static IR drop 1% slice, 2% top, 3% in all | slice 0.14% VDD, 0.13% VSS (seventh pass); top 1.23% VDD, 34.2% VSS on the channels' top row (row top-49, open) | whole `signoff run` |
| power at full load (TT) | slice 19.35 mW (seventh pass); top 94.5 mW with four slices (row top-49) | whole `signoff run` of each level |
| no control output unknown after reset | slice passes (seventh pass); top passes (second pass) | `make reset-x CHECK_STAGE=final` |
| scan shift through every chain | slice 8 of 8 chains (seventh pass); top 40 of 40 (second pass) | `make scan-shift CHECK_STAGE=final` |
| kit-update ECO of the slice signed off, no banned cell left | seventh slice's ECO: SIGNOFF PASS with 30 checks, setup +1.9 ps at SS and hold +8.4 ps with the derived kit's RC, none of 1,899 banned instances left; scan shift 8 of 8, reset-x and SLVT 11.1% on its final database | `signoff run signoff/raq_slice_eco.toml --record`, `make banned-cells-slice-eco own-checks-slice-eco` |
| kit-update ECO of the top | first run on row top-49's database: new RC -22.3 ps, +10.4 ps after repair at its estimate; stopped in its detailed route (open) | run record "First run of the top's ECO" |
| trial ECO setup loss | 55 ps of worst slack, 94 ps at the worst endpoint (slice tree database); estimates | run record "Trial ECO of the kit update" |
| idle standard-cell power at most 15% of full load | 13.6% (second pass, both levels flat) | `make idle-power CHECK_STAGE=final` |

The slice's own checks (scan shift, reset-x, SLVT share, utilization) pass
on the seventh pass's final database.

## Open items

Misses under the three-attempt rule stand in `signoff/pending` with their
figure and cause. In short:

- Top, routed on the seventh slice's views (row top-49): one open net, 286
  slew misses at SS and the port registers' skew once routed (73.6 ps at SS
  against 55.6), with the flat check's setup miss of -76.5 ps on a port
  register clocked early and 82 clock-tree pins over 60 ps of slew; the VSS
  rail of the channels' top row (34.2% of drop), which needs that row cut
  under the north slices, a floorplan change that moves every placement
  after it. Each stands in the pending list with its figure and cause.
- Top outline and utilization: 88,213 um² against 83,000 and 42.2% against
  54%. The channels are 11.88 um, the widest allowed, because at 5.40 um the
  slices' line data overflowed at the centre (trials T12 to T15), and smaller
  outlines without rows near the edge pins made the placer diverge in five
  trials.
- Clock insertion in the slice is 381 ps at SS (the port registers' mean,
  seventh pass) against an aim of about 250 ps (specification, section Clock
  trees).
- Mutants that survive the bench: slice 3 and 18 (all), 104 and 108
  (control); top 110 (control, the drain's look-ahead wait held low), listed
  by `signoff run --only mutants`. The specification (section Surviving
  mutants) argues that three of the slice's change no port of the tile, and
  gives the cases no bench run reaches for the other two.
- Kit-update ECO: its `[frozen]` tables keep ports, pins, pin order,
  outline, placement and the clock tree with no exceptions. On the seventh
  slice its sign-off passes (30 checks, `--record`). Its route repair holds
  the nets whose routes run well over their placement estimate out of setup
  repair: a touched net loses its extracted parasitics for an estimate that
  does not see the route round a data macro, and on the fifth slice that
  turned +11.0 ps at the estimate into -40.1 ps extracted. Sign-off reads
  the ECO'd slice's setup 12.4 ps under the ECO's own final figure, not
  looked into. The top's ECO has run only up to its detailed route, on the
  database of run row top-49, so its `[frozen]` table is untried; its route
  of every net left 34 overflows after 40 rounds.
- The top's clock tree: at the tree the port groups' means lie from 477.9 to
  511.1 ps at SS (placement estimates), routed from 431.7 (the refill
  staging write data) to 508.5 ps (the egress slot lines). The tree's wire
  estimate does not hold once the clock is routed on M6 and M7.
- Not run: `make signoff` from a clean checkout end to end; a sign-off of
  the new top (rows top-50 to top-53); idle power, scan shift and reset-x on
  the routed top since the second pass.

## Tools

The project needs, as installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, Python 3, and, outside CI, Rumur
(Debian package `rumur`) for `make model`, `rsvg-convert` and ImageMagick for
`make picture`.

## Use

    make ci            # the test command: what CI runs (.ci/run installs and calls it)
    make bench         # all twelve bench runs in Verilator, with the reference model's trace check
    make synth-slice synth-top
    make place-slice place-top check-floorplan-slice check-floorplan-top
    make final-slice final-top            # clock tree, routing, finishing (fill) and GDS
    make signoff       # both levels to GDS, whole sign-off and own checks (hours, outside CI)
    make trial-eco-slice trial-eco-top    # the kit update's trial ECO
    make eco-slice eco-top                # the kit-update ECO on the frozen routed databases
    make handoff                          # hand-off views of both levels, before and after the ECO
    make model         # Murphi protocol models, outside CI (about 3 minutes)
    make own-checks-final                 # the project's own checks on the routed layout

Make runs each flow stage again when its scripts' content or the thread
count changes (the count is part of each stage's fingerprint, since results
repeat only at a fixed one): run the own checks and `make signoff` with the
flow's `THREADS=8`.

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the slice
from synthesis through placement with the floorplan and scan check (and that
check's faulted case), and `signoff run --early` on the placed slice and on
the top's synthesized netlist, the latter with timing views written from the
placed slice so that paths into the slices are judged. `build/` is a link to a cache folder outside the
checkout; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `raq_pkg.sv`, `slice/`, `top/`, `lib/` (SRAM, clock-gate and synchronizer wrappers), `models/` (SRAM models) |
| `tb/`, `model/` | self-checking testbench and Python reference model |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis (`synth/`), floorplan to placement (`pnr/`), own checks, make fragments |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | run table and records |
| `scripts/`, `tests/cases/` | own checks and their faulted inputs |
