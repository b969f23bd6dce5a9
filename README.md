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

![Routed top, run row top-53](doc/layout_top.png)

*The routed top of run row top-53 (336.5 x 262.2 um), drawn from its final database and the
seventh slice's with the commands of `make picture PICTURE_STAGE=final` (run by hand): four
slices around the middle column, the refill staging SRAM at its north end and the spill index
at its south end, ingress along the west channel and egress along the east channel.*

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
the route repair of commit `2f26350`): the floorplan cuts the channel
row whose VSS rail the grid could not reach, the tree is built on M6 and
M7 wire RC, where the top routes its clock, instead of M5's, and the slice
trunk's chain stages are BUFx12f. In its whole sign-off run (without
`--record`, run row top-53) the IR drop (1.23% VDD, 1.40% VSS), routing
(no open net, no short) and LVS find no miss, and fail only on their
pending rows from row top-49, which are now removed; the deck DRC, power,
grid, equivalence, gate-level bench and mutant checks pass. It is still
not signed off: the
egress output `out_data[18]` misses setup by 57.2 ps at SS (7 of 805 output
endpoints), inputs `in_data` into the ingress entries miss hold by up to
3.5 ps (6 endpoints), 72 pins exceed the slew limit at SS (286 on row
top-49), the port registers spread to 71.0 ps from their mean against 55.6
(275 of 2,500 over), and 13 clock pins reach 64.5 ps of slew at TT.

Two flow faults were found and fixed on the way. The repair's route keeps
every unchanged wire without a guide, so an unchanged net whose M2 wire
runs over a new or moved cell's pin cannot make room for its access: two
M2 shorts under moved buffers kept their places through every move and
reroute, and the top's repair now routes such nets again with the changed
ones (22 markers after its route before, 0 now). A slice pin that the
router left open with no marker (`sin_bytes[8]`, rows top-49 and top-53)
had its only exit blocked by a neighbour's via 0.1 um away; nets left open
now route again with every net within 1 um of their pins, in a session of
their own. Before the repair the routed top read +8.5 ps of setup at SS;
the worst output path now runs through a 43 fF wire behind one of the
repair's buffers, and which of the repair's routes lengthened it was not
traced.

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
seventh slice's views; the new top's from the whole sign-off run (without
`--record`) and the own checks on its database of run row top-53, built
with the flow of commit `2f26350` (the repair's last two sessions run by
hand with make's settings, record "Top without the channel row under the
north slices") on the same views. Timing rests on typical-only SRAM views.

| target (the specification's) | measured | run |
|---|---|---|
| throughput in and out, at least 230 Gb/s | 230.4 in, 230.2 out | bench run `test=workload` |
| first line latency, at most 13 cycles | 13 | bench run `test=latency` |
| bench runs pass | 12 of 12, about 9 s together | `make bench` |
| bench on the synthesized and final netlists | slice 24 of 24 (seventh pass); top 24 of 24 (row top-53) | `signoff run --only gatesim` |
| mutants, 26 of 30 and 14 of 20 | slice 28 and 18 (seventh pass), top 30 and 19 (row top-53) | whole `signoff run` of each level |
| coverage, 90% of lines and branches | slice 100% and 99.2%, top 99.9% and 99.0% | `signoff run --only coverage` (in CI) |
| RTL and final netlist match | slice passes, every point proved (seventh pass); top passes (row top-53) | whole `signoff run` |
| `clk_core` 900 MHz at SS, 5% OCV, setup | slice +4.5 ps (seventh pass); top -57.2 ps at `out_data[18]`, 7 of 805 outputs (row top-53, open; +15.1 ps on row top-49) | whole `signoff run` of each level |
| hold at every corner | slice +5.8 ps at FF, +9.4 ps at TT, +12.9 ps at SS (seventh pass); top -1.1 ps at FF, -0.1 ps at TT, -3.5 ps at SS on `in_data` inputs (row top-53, open; +10.0 ps at FF on row top-49) | whole `signoff run` of each level |
| registers on port paths within 55.6 ps of their mean | slice 52.7 ps at SS, 0 of 904 over (seventh pass); top 71.0 ps at SS, 275 of 2,500 over (row top-53, open) | whole `signoff run` |
| clock-pin slew at most 60 ps | slice 43.9 ps at TT (seventh pass); top 64.5 ps at TT in sign-off (13 pins), 99 tree pins over at SS in the own check, worst 118.0 ps (row top-53, open) | whole `signoff run`, `make clock-slew CHECK_STAGE=final` |
| slew at most 320 ps, buffers at the ports | slice 0 pins over (worst 311.1 ps), every port behind a buffer (seventh pass); top 72 pins over at SS and one capacitance miss (row top-53, open) | whole `signoff run` |
| flat timing across the hierarchy | row top-53: setup -2.1 ps at SS (`out_data[18]`), hold -8.6 ps at SS and -5.8 ps at FF in shift (`in_data[102]`) (open) | `make flat-timing CHECK_STAGE=final` |
| routed DRC-clean | slice: routing, deck DRC and LVS pass (seventh pass); top: routing, deck DRC and LVS pass, no open net (row top-53) | whole `signoff run` |
| utilization, 52% slice and 54% top at start | slice 51.3% at placement (fourth pass), 55.9% routed (seventh pass, `make utilization-slice CHECK_STAGE=final`); top 42.2% at placement of the fourth pass, 48.2% routed (row top-53) (open) | `make check-floorplan-slice`, floorplan check of the top |
| die area, goals 17,800 and 83,000 um² | slice 17,715 um²; top 88,213 um² in the fourth pass's outline (open) | whole `signoff run` (slice), floorplan check (top) |
| cells and SRAMs as placed, about 111,000 and 23 | 126,957 cells in the tile with its four slices, and 23 SRAMs (row top-53) | whole `signoff run` of the top |
| channels at most 12 um | 11.88 um in the fourth pass's outline | floorplan check of the top |
| SLVT at most 28% of cells | slice 10.3% (seventh pass); top 4.4% (row top-53) | `make slvt-share CHECK_STAGE=final` |
| static IR drop 1% slice, 2% top, 3% in all | slice 0.14% VDD, 0.13% VSS (seventh pass); top 1.23% VDD, 1.40% VSS (row top-53) | whole `signoff run` |
| power at full load (TT) | slice 19.35 mW (seventh pass); top 94.1 mW with four slices (row top-53) | whole `signoff run` of each level |
| no control output unknown after reset | slice passes (seventh pass); top passes (row top-53) | `make reset-x CHECK_STAGE=final` |
| scan shift through every chain | slice 8 of 8 chains (seventh pass); top 40 of 40 (row top-53) | `make scan-shift CHECK_STAGE=final` |
| kit-update ECO of the slice signed off, no banned cell left | seventh slice's ECO: SIGNOFF PASS with 30 checks, setup +1.9 ps at SS and hold +8.4 ps with the derived kit's RC, none of 1,899 banned instances left; scan shift 8 of 8, reset-x and SLVT 11.1% on its final database | `signoff run signoff/raq_slice_eco.toml --record`, `make banned-cells-slice-eco own-checks-slice-eco` |
| kit-update ECO of the top | first run on row top-49's database: new RC -22.3 ps, +10.4 ps after repair at its estimate; stopped in its detailed route (open) | run record "First run of the top's ECO" |
| trial ECO setup loss | 55 ps of worst slack, 94 ps at the worst endpoint (slice tree database); estimates | run record "Trial ECO of the kit update" |
| idle standard-cell power at most 15% of full load | 11.1% (row top-53 with the seventh slice, flat: 3.794 of 34.112 mW) | `make idle-power CHECK_STAGE=final` |

The slice's own checks (scan shift, reset-x, SLVT share, utilization) pass
on the seventh pass's final database.

## Open items

Misses under the three-attempt rule stand in `signoff/pending` with their
figure and cause. In short:

- Top, routed on the seventh slice's views (row top-53, the new top): setup
  at the outputs (-57.2 ps at SS on `out_data[18]`, through a repair
  buffer's 43 fF wire; 7 of 805 outputs), hold at the `in_data` inputs
  (-3.5 ps), 72 slew misses at SS and one capacitance miss, the port
  registers' skew (71.0 ps at SS against 55.6) and clock-pin slew (64.5 ps
  at TT in sign-off; 99 tree pins over 60 ps at SS in the own check, worst
  118.0 ps at the spill engine's beat gate leaves), and the flat check's
  setup (-2.1 ps) and hold (-8.6 ps) misses. The repair's route now takes
  more nets again than before (those over its changed cells and round the
  open pin), and a repair after that route, as a stage of its own, is not
  written yet. The router's own last report lists three end-of-line
  markers between two via stacks; the deck DRC, which ran on 184 of the
  die's 918 windows, reported none. Electrical, clocks and the two own checks stand in
  the pending list; setup and hold at the ports are new misses with no row.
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
- Not run: `make signoff` from a clean checkout end to end; the top's
  hand-off views. The
  integration notes still give the second routed pass's outline, pins and
  clock figures, apart from the IR-drop table and the views.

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
