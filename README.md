# portumna-raq

portumna-raq is the packet reassembly queue of a SmartNIC receive tile. Segments
of 64 to 256 bytes arrive out of order per flow on a 256-bit stream, four slice
partitions put each flow back in sequence, and a spill engine parks overflow in
host memory over an AXI4 master and reads it back in turn. Registers sit behind
an AHB-Lite slave on a separate fabric clock. It is implemented on ASAP7 for a
900 MHz core clock with our own Yosys and OpenROAD Tcl flow, driven by make.

![Routed tenth slice](doc/layout_slice.png)

*The tenth routed slice (154.44 x 121.50 um), on the present RTL, from `make picture-slice PICTURE_STAGE=final`: the two
data macros face each other across the line strip at the north end of the port side, the three
west SRAMs stand at the west edge, every pin stands in the south-east corner, and cells are
coloured by unit where synthesis kept their names.*

![Routed top, run row top-57](doc/layout_top.png)

*The routed top of run row top-57 (336.5 x 262.2 um), drawn from its final database and the
seventh slice's with the commands of `make picture PICTURE_STAGE=final` (run by hand): four
slices around the middle column, the refill staging SRAM at its north end and the spill index
at its south end, ingress along the west channel and egress along the east channel.*

## Status

The last finished layouts of the tile are of the RTL of commit `c3bb7a4`:
the seventh slice (SIGNOFF PASS, run record "Seventh routed slice", flow of
commit `90eac1d`), its kit-update ECO (SIGNOFF PASS, run record "Kit-update
ECO of the second routed slice") and the top of run row top-57 (SIGNOFF
OPEN, open only on rows of the pending list, run record "Top budgets as
sign-off reads them, and the closure round"). That RTL has four defects,
and every one of them is in those layouts:

| defect in the RTL of `c3bb7a4` | effect | mended at |
|---|---|---|
| an out-of-order segment could take the slice's in-sequence reserve while spilling was active | clearing `SPILL_EN` then closed the ingress for good | `132ec79` |
| `STATUS` read a slice idle while its segments waited in host memory | the documented `SPILL_BASE` change lost those segments | `3834d0c` |
| the register bridge loaded its reply again during a core reset | a refused `FLOW_CMD` write could end OKAY, a read could return the reset value | `c8ffe0c` |
| the spill victim search could pass over the oldest resident segment | spills out of arrival order | `132ec79`, `cfba27f`, `255ae9e` |

That RTL also has the older egress merge, so its finished top carries
226.0 Gb/s in and 226.1 out with each segment's flow drawn at random, below
the 230 Gb/s target (pending list).

The present RTL (commit `255ae9e`, unchanged since) mends the four defects,
each with a bench test (run record "RTL mends after verification, and
random-flow traffic"). Its egress merge grants the slice with the largest
backlog first and each slice queues 16 drain jobs (commit `dc22ed9`), so
the RTL carries 230.4 Gb/s in and 230.2 out with random flows. The segment
index keeps each entry's exact arrival rank in place of 8-bit stamps.

The present RTL has a finished slice and no finished top. The slice is
the tenth slice (run record "Ninth slice", sections "Tenth slice:
clock-network slew" to "Run again on a new build machine, and sign-off",
flow of commit `36909ef`, run rows slice-81 to slice-84), 154.44 x 121.50
um, built from synthesis to GDS and views by `make pnr-slice THREADS=8`.
Its whole sign-off reads SIGNOFF OPEN on the die-area goal alone (pending
list), with every other check passing, and every pin of its clock network
is within the SDC's 60 ps at every corner in both modes. The top on the
tenth slice's views, the slice's and the top's kit-update ECO and the
hand-off views of this RTL are not finished (Open items), so the tile of
this RTL is not signed off, and the last finished top is the one above,
of the RTL of `c3bb7a4`, with the four defects in it.

In the table below the slice's layout figures are the tenth slice's (sign-off
run on commit `36909ef`), and the top's are row top-57's (RTL of `c3bb7a4`).

Bench, model, mutant and coverage figures below come from the present RTL
where they name commit `255ae9e`; timing rests on typical-only SRAM views.

| target (the specification's) | measured | run |
|---|---|---|
| throughput in and out, at least 230 Gb/s, flows spread evenly | present RTL, which has no finished layout: 230.4 in, 230.2 out, each segment's flow drawn uniformly from all 512; finished top of row top-57 (RTL of `c3bb7a4`): 226.0 in, 226.1 out, below the target (open) | bench run `test=workload` |
| first line latency, at most 13 cycles | 13 | bench run `test=latency` |
| bench runs pass | 12 of 12, 26.8 s together at four threads on the present build machine (commit `9418ed5`, which adds the test spill_carry) | `make bench` |
| bench on the synthesized and final netlists | slice 24 of 24 (tenth slice); top 24 of 24 (row top-57) | `signoff run --only gatesim` |
| mutants, 26 of 30 and 14 of 20 | present RTL and bench: slice 28 and 18, top 29 and 19 (CI run on commit `7e3a293`) | `signoff run --only bench,mutants` |
| coverage, 90% of lines and branches | slice 99.8% and 99.0%, top 99.8% and 99.1% (commit `255ae9e`; the two lines never reached are the index's rank-overflow assertion, which no run trips) | `signoff run --only coverage` (in CI) |
| RTL and final netlist match | slice: 392 of 392 outputs and 7,736 of 7,736 registers' next states proved equal to the RTL, and 7,723 of 7,723 to the synthesized netlist (tenth slice); top passes (row top-57) | whole `signoff run` |
| `clk_core` 900 MHz at SS, 5% OCV, setup | slice +15.2 ps (tenth slice); top +7.6 ps (row top-57; -57.2 ps on row top-53, whose repair read the budgets before its parasitics) | whole `signoff run` of each level |
| hold at every corner | slice +5.3 ps at FF, +8.6 ps at TT, +13.2 ps at SS (tenth slice); top +4.6 ps at FF, +9.1 ps at TT, +5.9 ps at SS (row top-57) | whole `signoff run` of each level |
| registers on port paths within 55.6 ps of their mean | slice 35.1 ps at SS, the clocks check passes (tenth slice); top 52.8 ps at SS, 45.7 at TT, 40.8 at FF, 0 of 2,500 over (row top-57; 70.1 ps on row top-56) | whole `signoff run` |
| clock-pin slew at most 60 ps | slice: register clock pins 32.5 ps at TT (tenth slice, sign-off); every clock-network pin, against the SDC's 60 ps at every corner, 51.9 ps at SS, 46.2 at TT, 44.8 at FF in both modes, none over (tenth slice, final database); top 64.6 ps at TT in sign-off (13 pins), 104 tree pins over at SS in the own check, worst 118.2 ps (row top-57, open) | whole `signoff run`, `make clock-slew CHECK_STAGE=final` (slice alone: `make clock-slew-slice`) |
| slew at most 320 ps, buffers at the ports | slice: the electrical check passes, every port behind a buffer (tenth slice); top 51 pins over at SS and one capacitance miss, every port behind a buffer (row top-57, open) | whole `signoff run` |
| flat timing across the hierarchy | row top-57: setup +9.2 ps at SS, hold +2.2 ps at FF in shift | `make flat-timing CHECK_STAGE=final` |
| routed DRC-clean | slice: routing, deck DRC and LVS pass, 0 router markers, 0 of 48,179 signal nets open (tenth slice); top: routing, deck DRC and LVS pass, no open net, 3 router markers left (row top-57) | whole `signoff run` |
| utilization, 52% slice and 54% top at start | slice 54.8% at placement of the present RTL in the 154.44 um outline (58.1% in the 145.80 um one), 59.4% routed (tenth slice); top 42.2% at placement of the fourth pass, 48.2% routed (row top-57) (open) | `make check-floorplan-slice`, floorplan check of the top |
| die area, goals 17,800 and 83,000 um² | slice 18,764 um² in the present outline (open; 17,715 um² to the eighth pass); top 92,743 um² in the present outline around the wider slices, 88,213 um² in the fourth pass's (open) | whole `signoff run` (slice), floorplan check (top) |
| cells and SRAMs as placed, about 111,000 and 23 | 126,957 cells in the tile with its four slices, and 23 SRAMs (row top-57) | whole `signoff run` of the top |
| channels at most 12 um | 11.88 um in the fourth pass's outline | floorplan check of the top |
| SLVT at most 28% of cells | slice 9.9% (tenth slice); top 4.7% (row top-57) | `make slvt-share CHECK_STAGE=final` |
| static IR drop 1% slice, 2% top, 3% in all | slice 0.19% (tenth slice); top 1.23% VDD, 1.40% VSS (row top-57) | whole `signoff run` |
| power at full load (TT) | slice 21.60 mW (tenth slice); top 94.1 mW with four slices (row top-57) | whole `signoff run` of each level |
| no control output unknown after reset | slice passes (tenth slice); top passes (row top-57) | `make reset-x CHECK_STAGE=final` |
| scan shift through every chain | slice 8 of 8 chains (tenth slice); top 40 of 40 (row top-57) | `make scan-shift CHECK_STAGE=final` |
| kit-update ECO of the slice signed off, no banned cell left | seventh slice's ECO: SIGNOFF PASS with 30 checks, setup +1.9 ps at SS and hold +8.4 ps with the derived kit's RC, none of 1,899 banned instances left; scan shift 8 of 8, reset-x and SLVT 11.1% on its final database | `signoff run signoff/raq_slice_eco.toml --record`, `make banned-cells-slice-eco own-checks-slice-eco` |
| kit-update ECO of the top | on row top-56's database: new RC -2.6 ps at SS, +11.2 ps after ban and repair at its estimate, its route of every net -460.0 ps; on row top-57's: new RC -11.0 ps, +13.9 ps after repair, the route of the changed nets not finished (open) | run record "First run of the top's ECO" |
| trial ECO setup loss | 55 ps of worst slack, 94 ps at the worst endpoint (slice tree database); estimates | run record "Trial ECO of the kit update" |
| idle standard-cell power at most 15% of full load | 11.1% (row top-57 with the seventh slice, flat: 3.801 of 34.158 mW) | `make idle-power CHECK_STAGE=final` |

The slice's own checks (scan shift, reset-x, SLVT share, utilization and
clock slew) pass on the tenth slice's final database (`make scan-shift-slice
reset-x-slice slvt-share-slice utilization-slice clock-slew-slice
CHECK_STAGE=final`, flow of commit `36909ef`).

## Known issues

Faults against the kit's rules or the project's own limits that the
sign-off command does not show, under the names by which they were
reported:

- None is open on the present slice. `raq_slice:electrical:slew/func/SS`,
  `slew/func/TT`, `slew/func/FF`, `slew/shift/SS`, `slew/shift/TT` and
  `slew/shift/FF` (every pin of the clock network within the SDC's 60 ps at
  every corner) were reported on the ninth slice, built from a clean
  checkout of commit `bdf4780`: 19 pins over at SS and 3 at TT and FF in
  each mode, worst `clkbuf_regs_1_clk_core_far0/A` at 91.3 ps. The tenth
  slice repairs clock-net slew from the global route on, and its final
  database reads every clock-network pin at most 51.9 ps at SS, 46.2 ps at
  TT and 44.8 ps at FF in both modes (`make clock-slew-slice
  CHECK_STAGE=final`). The top's clock slew is in the pending list.

## Open items

Misses under the three-attempt rule stand in `signoff/pending` with their
figure and cause. In short:

- Present RTL, not signed off: the tenth slice is finished and reads
  SIGNOFF OPEN on the die-area goal alone, but the top on its views is not
  finished, nor are the slice's and the top's kit-update ECO, the hand-off
  views after the ECO and `make signoff` end to end, so the tile of the
  present RTL has no sign-off run. The top on the tenth slice's views (run
  record "Top on the tenth slice", rows top-63 to top-65) read +12.0 ps
  of setup at SS after the global route's repair, but -35.2 ps of hold at
  FF on paths from the slices into the refill engine, which the hold
  repair left within its setup margin. Its detailed route ended with no
  violation and read -27.9 ps of setup at SS and -29.4 ps of hold at FF
  (row top-65); the route repair, whose first session stopped on an unused
  input port in its open-net check (mended at commit `3cfd6dc`), was
  stopped in its second run before its detailed route ended, so the closure round, the finish
  and the top's sign-off have no figures. The finished top is of
  the RTL of `c3bb7a4` and holds the four defects listed under Status.
- Arrival ranks cost the slice 7,818 cells at synthesis (41,733 against
  33,915 with 8-bit stamps); each entry compares its rank with the
  released entry's. The synthesized slice is 17.5% SLVT.
- Reserve: with spilling on, out-of-order segments that arrive faster than
  the spills free pairs are now dropped (`CNT_DROP_FULL`) where the input
  was held before. The bench sends a dropped head again after 300 quiet
  cycles, and a copy judged late or duplicate while its segment had not
  left may trade one count between the late, duplicate and full drops,
  since the ports do not show which copy the slice kept.
- Throughput: the finished top (row top-57, RTL of `c3bb7a4`) carries
  226.0 Gb/s in and 226.1 out with random flows, below the 230 Gb/s
  target. In that RTL the egress merge serves the slices in plain round
  robin and each slice queues eight drain jobs, so a busy slice fills its
  job queue and holds the one ingress stream for all four. The present RTL, which has no
  finished layout, carries 230.4 in and 230.2 out over 40,000 cycles, with
  the lines in flight growing by 24 to 80 over the window, so a longer run
  would settle at the egress figure (230.0 to 230.3); 256-byte segments
  read 230.1 out. Every slice now queues 16 drain jobs, which takes its
  flops from 7,537 to 7,996 against the plan's 7,600.
- The top's RTL as Yosys reads it (the mutant check's model) sends the
  first segment of random seed 2 one cycle earlier than Verilator's reading
  of the RTL (cycle 282 against 283); the cause was not found, and both
  pass every run.
- Top, routed on the seventh slice's views (row top-57): clock-pin slew
  (64.6 ps at TT in sign-off at the spill engine's address registers, the
  far end of one 15-load leaf net, where an SL driver took it only to 63.4
  ps in a trial; 104 tree pins over 60 ps at SS in the own check, worst
  118.2 ps at the beat gates' leaf inputs, and 105.0 ps inside each slice);
  51 slew misses at SS and one capacitance miss, left by the reroutes of
  each repair round. Splitting those clock nets changes the tree and its
  routes, so every stage from the tree on would run again; it is not built.
  The port registers now pass with 2.7 ps to spare at SS. The router's own
  last report lists three end-of-line markers on M4 under `u_slice0`; the
  deck DRC, which ran on 184 of the die's 918 windows, reported none.
  Electrical, clocks and the own clock slew check stand in the pending list.
- Top outline and utilization: 88,213 um² against 83,000 and 42.2% against
  54%. The channels are 11.88 um, the widest allowed, because at 5.40 um the
  slices' line data overflowed at the centre (trials T12 to T15), and smaller
  outlines without rows near the edge pins made the placer diverge in five
  trials.
- Clock insertion in the slice is 381 ps at SS (the port registers' mean,
  seventh pass) against an aim of about 250 ps (specification, section Clock
  trees).
- Mutants that survive the bench on the present RTL (`signoff run --only
  bench,mutants` in the CI run on commit `7e3a293`): slice 3 and 20 (all)
  and 104 and 109 (control), top 9 and 93, in `u_slice2`. The specification (section
  Surviving mutants) discusses each.
- Kit-update ECO: its `[frozen]` tables keep ports, pins, pin order,
  outline, placement and the clock tree with no exceptions. On the seventh
  slice its sign-off passes (30 checks, `--record`). Its route repair holds
  the nets whose routes run well over their placement estimate out of setup
  repair: a touched net loses its extracted parasitics for an estimate that
  does not see the route round a data macro, and on the fifth slice that
  turned +11.0 ps at the estimate into -40.1 ps extracted. On the ninth
  slice the repair read +10.1 ps with its changed nets estimated and the
  finishing stage -6.0 ps extracted, so the slice's ECO now repeats the
  repair once on the extracted repaired database (a closure round). On the
  tenth slice the ECO's route repair read +10.3 ps at SS with 67 nets to
  route again, and its detailed route ended with 2 router markers; the move
  off them was stopped before it ended, so the closure round, the
  finish and the ECO's sign-off have no figures (run record "Kit-update
  ECO of the second routed slice", section "ECO of the tenth slice"). On the seventh slice sign-off read the ECO'd slice's
  setup 12.4 ps under the ECO's own final figure, not
  looked into; the slices' ECO sessions still read the SDC before their
  parasitics, the order that put the top's flow 48.7 ps off sign-off at one
  output, and whether that is the whole difference was not checked. The
  top's ECO has no finished database: on row top-56 its route of every net
  read -460.0 ps (83 overflows left), and the start on row top-57 that
  routes only the changed nets was lost with its machine before it
  finished, so its
  `[frozen]` table and its own checks (`make own-checks-top-eco`) are
  untried.
- Not run: `make signoff` from a clean checkout end to end; the top ECO's
  hand-off views, sign-off and own checks. The hand-off views of the tenth
  slice before the ECO were written (`make handoff-raq_slice`, outside CI);
  those of the ECO'd slice and of a top of the present RTL were not. The
  integration notes give row top-57's outline, pins, clocks, power, scan
  chains and views.
- Flow weaknesses seen and left: the threshold-voltage stage keeps the
  reference register that the SDC picked before its clock moves, so it read
  setup 5 ps better than the finishing stage (10.9 against 5.9 ps on row
  top-57); the route repair's marker and open-net sessions log the repaired
  database's timing with the SDC read before any parasitics; the project's
  own scan shift and idle power checks failed once beside a sign-off run,
  with their compiled benches missing, and passed when run again alone;
  the top's slice trunk keeps a chain stage whose measured delay is
  negative (on the tenth slice's views one stage of -7.5 ps, which leaves
  the slices' registers 22.0 ps behind the top's where no stage would leave
  15.7 ps, run record "Top on the tenth slice").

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
    make final-slice final-top            # clock tree, routing, route repair (the top's with a
                                          # closure round and Vt swaps), finishing (fill) and GDS
    make signoff       # both levels to GDS, whole sign-off and own checks (hours, outside CI)
    make trial-eco-slice trial-eco-top    # the kit update's trial ECO
    make eco-slice eco-top                # the kit-update ECO on the frozen routed databases
    make own-checks-slice-eco own-checks-top-eco banned-cells   # own checks on the ECO'd levels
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
