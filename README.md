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

![Routed top, run row top-67](doc/layout_top.png)

*The routed top of run row top-67 (353.75 x 262.17 um) on the present RTL, drawn from its final
database and the tenth slice's with the commands of `make picture PICTURE_STAGE=final` (run by
hand): four slices around the middle column, the refill staging SRAM at its north end and the
spill index at its south end, ingress along the west channel and egress along the east channel.*

## Status

The finished layouts are of the present RTL (commit `255ae9e`, unchanged
since), which mends the four defects of the RTL of the earlier finished
layouts (commit `c3bb7a4`: the in-sequence reserve under spilling, the
STATUS idle bit with segments in host memory, the register reply in a core
reset and the spill victim order), each with a bench test (run record "RTL
mends after verification, and random-flow traffic"):

- the tenth slice (run record "Ninth slice", sections "Tenth slice:
  clock-network slew" to "Run again on a new build machine, and sign-off",
  flow of commit `36909ef`, run rows slice-81 to slice-84), 154.44 x 121.50
  um, `make pnr-slice THREADS=8`: SIGNOFF OPEN on the die-area goal alone
  (pending list), every pin of its clock network within the SDC's 60 ps at
  every corner in both modes;
- its kit-update ECO (run record "Kit-update ECO of the second routed
  slice", section "ECO of the tenth slice", flow of commit `1893e23`):
  its whole sign-off reads SIGNOFF FAIL on the `rtl` check alone, which in
  two runs found 980 of 7,735 registers' next states differing from the
  RTL, all through one RTL register without a partner (`u_index.freed`),
  where an earlier run on the same files proved every register (Open
  items); setup +11.8 ps at SS, every other check passing, the die area
  on a pending row;
- the top on the tenth slice's views (run record "Top on the tenth slice",
  rows top-63 to top-67, flow of commit `1893e23`), 353.75 x 262.17 um,
  `make pnr-top THREADS=8`: setup +10.9 ps at SS and hold +7.9 ps at FF
  in sign-off; its whole sign-off read SIGNOFF FAIL on one item alone,
  the pending row for the top's record, which had nothing under it once
  `--record` wrote the top's figures and has been removed; clocks,
  electrical, die area and levels stand open on pending rows, and every
  other check passes (run record "Top on the tenth slice", section
  "Sign-off of row top-67").
  A second whole run after the row's removal was stopped in its deck DRC
  to land within the time, every check before it reading as in the first.

Not finished: the top's kit-update ECO, the hand-off views of the top
after the ECO and `make signoff` end to end (Open items). The tile is
therefore not signed off as a whole: the slice's ECO fails one sign-off
check, the top carries open rows of the pending list, and the top has no
ECO.

The egress merge grants the slice with the largest backlog first and each
slice queues 16 drain jobs (commit `dc22ed9`), so the RTL carries 230.4
Gb/s in and 230.2 out with random flows. The segment index keeps each
entry's exact arrival rank in place of 8-bit stamps.

In the table below the slice's layout figures are the tenth slice's (sign-off
run on commit `36909ef`), the slice ECO's its sign-off run on commit
`1893e23`, and the top's are row top-67's (sign-off run on commit `1893e23`).

Bench, model, mutant and coverage figures below come from the present RTL
where they name commit `255ae9e`; timing rests on typical-only SRAM views.

| target (the specification's) | measured | run |
|---|---|---|
| throughput in and out, at least 230 Gb/s, flows spread evenly | 230.4 in, 230.2 out, each segment's flow drawn uniformly from all 512 (present RTL; the sign-off runs of the tenth slice, its ECO and the top of row top-67 record the same) | bench run `test=workload` |
| first line latency, at most 13 cycles | 13 | bench run `test=latency` |
| bench runs pass | 12 of 12, 26.8 s together at four threads on the present build machine (commit `9418ed5`, which adds the test spill_carry) | `make bench` |
| bench on the synthesized and final netlists | slice 24 of 24 (tenth slice and its ECO); top 24 of 24 (top of row top-67) | `signoff run --only gatesim` |
| mutants, 26 of 30 and 14 of 20 | present RTL and bench: slice 28 and 18 (tenth slice's ECO run: 28 and 18), top 29 and 19 (CI run on commit `7e3a293`, and the top of row top-67 sign-off run) | `signoff run --only bench,mutants` |
| coverage, 90% of lines and branches | slice 99.8% and 99.0%, top 99.8% and 99.1% (commit `255ae9e`; the two lines never reached are the index's rank-overflow assertion, which no run trips) | `signoff run --only coverage` (in CI) |
| RTL and final netlist match | slice: 392 of 392 outputs and 7,736 of 7,736 registers' next states proved equal to the RTL, and 7,723 of 7,723 to the synthesized netlist (tenth slice); slice ECO: see Open items; top: 807 of 807 outputs and 5,098 of 5,103 registers proved, the other 5 on 64 random runs of 20,000 cycles with no difference (top of row top-67) | whole `signoff run` |
| `clk_core` 900 MHz at SS, 5% OCV, setup | slice +15.2 ps (tenth slice), +11.8 ps after its kit-update ECO with the derived RC; top +10.9 ps (top of row top-67) | whole `signoff run` of each level |
| hold at every corner | slice +5.3 ps at FF, +8.6 ps at TT, +13.2 ps at SS (tenth slice); top +7.9 ps at FF, +9.9 ps at TT, +13.0 ps at SS, both modes (top of row top-67) | whole `signoff run` of each level |
| registers on port paths within 55.6 ps of their mean | slice 35.1 ps at SS, the clocks check passes (tenth slice); top 91.6 ps at SS (260 of 2,500 over), 81.3 at TT, 80.1 at FF: the spill engine's beat registers early (top of row top-67, open; 52.8 ps on row top-57) | whole `signoff run` |
| clock-pin slew at most 60 ps | slice: register clock pins 32.5 ps at TT (tenth slice, sign-off); every clock-network pin, against the SDC's 60 ps at every corner, 51.9 ps at SS, 46.2 at TT, 44.8 at FF in both modes, none over (tenth slice, final database); top: register clock pins 63.5 ps at TT, 1 of 5,073 over, in sign-off; every clock-network pin in the own check against the SDC's 60 ps: 77 over at SS, 27 at TT, 19 at FF, worst 173.5 ps at a `clk_core` leaf buffer's input (top of row top-67, open) | whole `signoff run`, `make clock-slew CHECK_STAGE=final` (slice alone: `make clock-slew-slice`) |
| slew at most 320 ps, buffers at the ports | slice: the electrical check passes, every port behind a buffer (tenth slice and its ECO); top 18 pins over at SS, none at TT or FF, no capacitance miss, every port behind a buffer (top of row top-67, open) | whole `signoff run` |
| flat timing across the hierarchy | top of row top-67: setup -9.5 ps at SS in func on `in_data[158]` (open, see Open items), hold +5.3 ps at FF; +175.3 ps and +13.0 ps in shift | `make flat-timing CHECK_STAGE=final` |
| routed DRC-clean | slice: routing, deck DRC and LVS pass, 0 router markers, 0 of 48,179 signal nets open (tenth slice; likewise its ECO); top: routing, deck DRC (195 of 972 windows) and LVS pass, 0 router markers, 0 of 30,879 signal nets open (top of row top-67) | whole `signoff run` |
| utilization, 52% slice and 54% top at start | slice 54.8% at placement of the present RTL in the 154.44 um outline (58.1% in the 145.80 um one), 59.4% routed (tenth slice); top 42.2% at placement of the fourth pass, 48.2% routed (row top-57) (open) | `make check-floorplan-slice`, floorplan check of the top |
| die area, goals 17,800 and 83,000 um² | slice 18,764 um² in the present outline (open; 17,715 um² to the eighth pass); top 92,743 um² in the present outline around the wider slices, 88,213 um² in the fourth pass's (open) | whole `signoff run` (slice), floorplan check (top) |
| cells and SRAMs as placed, about 111,000 and 23 | 173,113 cells in the tile with its four slices, and 23 SRAMs (top of row top-67) | whole `signoff run` of the top |
| channels at most 12 um | 11.88 um in the fourth pass's outline | floorplan check of the top |
| SLVT at most 28% of cells | slice 9.9% (tenth slice), 10.3% after its ECO; top 4.9% (top of row top-67) | `make slvt-share CHECK_STAGE=final` |
| static IR drop 1% slice, 2% top, 3% in all | slice 0.19% (tenth slice), 0.20% after its ECO; top 1.44% VDD, 1.68% VSS (top of row top-67) | whole `signoff run` |
| power at full load (TT) | slice 21.60 mW (tenth slice), 21.75 mW after its ECO; top 103.5 mW with four slices (top of row top-67) | whole `signoff run` of each level |
| no control output unknown after reset | slice passes (tenth slice and its ECO); top passes (top of row top-67) | `make reset-x CHECK_STAGE=final` |
| scan shift through every chain | slice 8 of 8 chains (tenth slice and its ECO); top 40 of 40 (top of row top-67) | `make scan-shift CHECK_STAGE=final` |
| kit-update ECO of the slice signed off, no banned cell left | tenth slice's ECO: SIGNOFF FAIL on the `rtl` check alone (Open items), setup +11.8 ps at SS, hold +7.0 ps at FF, +14.6 ps at TT and +15.6 ps at SS with the derived kit's RC, every other check passing and the die area on a pending row; none of 2,541 banned instances left; scan shift 8 of 8, reset-x and SLVT 10.3% on its final database | `signoff run signoff/raq_slice_eco.toml --record`, `make banned-cells-slice-eco own-checks-slice-eco` |
| kit-update ECO of the top | not run on the top of row top-67 (open); on earlier tops of the RTL of `c3bb7a4`: row top-56's route of every net read -460.0 ps, and row top-57's route of the changed nets did not finish | run record "First run of the top's ECO" |
| trial ECO setup loss | 55 ps of worst slack, 94 ps at the worst endpoint (slice tree database); estimates | run record "Trial ECO of the kit update" |
| idle standard-cell power at most 15% of full load | 9.3% (top of row top-67 with the tenth slice, flat: 4.020 of 43.204 mW) | `make idle-power CHECK_STAGE=final` |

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

- The tile is not signed off as a whole: the top of row top-67 read
  SIGNOFF FAIL only on a pending row that its own run made stale (removed
  since), with four checks open on pending rows; the slice's ECO fails its
  `rtl` check (below); the top's kit-update ECO, its hand-off views after
  the ECO and `make signoff` end to end were not run on the present RTL.
  The top's port-skew, clock-slew and flat-timing misses have had at most
  one attempt each on this layout, not three.
- Top of row top-67, clocks (pending list): the port registers lie up to
  91.6 ps from their mean arrival at SS (260 of 2,500 over 55.6 ps), 81.3
  ps at TT and 80.1 ps at FF. The spill engine's 864 beat registers (381 to
  448 ps at SS) sit ahead of a mean that the ingress, egress slot and slice
  pin registers (499 to 557 ps) pull late; the threshold-voltage stage's
  rules that slow the beat gates' leaves were taken back for hold (1.6 and
  4.1 ps under its 5.0 ps floor), where on row top-57 they left 52.8 ps.
  One register clock pin reads 63.5 ps of slew at TT. Moving those clocks
  needs hold buffers and a new route or a tree built to the beat gates'
  latency, and was not run on this layout.
- Top of row top-67, clock slew (the project's own check, pending list):
  77 clock-network pins over the SDC's 60 ps at SS (worst 173.5 ps at the
  input of `clkbuf_leaf_0_clk_core`, then the egress slot gates' leaf
  inputs at 118 to 122 ps), 27 at TT and 19 at FF: the top's flow does not
  run the clock-net slew repair that the slice runs from its global route
  on.
- Top of row top-67, electrical (pending list): 18 pins over the 320 ps
  slew limit at SS (worst 384.3 ps at two egress slot registers behind one
  AO221x2 with 33.7 fF of wire; the rest ingress nets into the same pin of
  all four slices), none at TT or FF; the repair mends slew on placement
  estimates, and these routes run longer.
- Top of row top-67, flat timing (the project's own check, `make
  flat-timing CHECK_STAGE=final`): fails at -9.5 ps of setup at SS in func
  (TNS -20.7 ps) on `in_data[158]` into `u_ingress.entry[158]_reg/D`, where
  sign-off, which times the slices by their views, reads the top +10.9 ps;
  hold passes (+5.3 ps at FF). The port budgets count from the registers'
  mean clock arrival, and read flat that mean takes in the slices'
  registers, which the slice trunk leaves about 22 ps behind the top's (run
  record "Top on the tenth slice"); that this is the whole difference was
  not checked.
- Top outline and utilization: 92,743 um² against 83,000 and 42.2% at
  placement against 54% (48.3% routed). The channels are 11.88 um, the
  widest allowed, because at 5.40 um the slices' line data overflowed at
  the centre (trials T12 to T15), and smaller outlines without rows near
  the edge pins made the placer diverge in five trials.
- Slice die area: 18,764 um² against 17,800 (pending list, for the slice
  and its ECO, which keeps its outline).
- Slice kit-update ECO, `rtl` check: two whole sign-off runs of the
  tenth slice's ECO (`signoff run signoff/raq_slice_eco.toml`, beside the
  top's sign-off and own checks) read "980 of 7,735 registers' next
  states differ from the RTL", every difference coming through the RTL
  register `u_index.freed`, for which the check found no partner in the
  netlist; the run before them, on the same netlist, RTL and
  configuration, proved every register and passed that check. Neither the
  frozen slice's netlist nor the ECO's holds a register of that name, and
  the frozen slice's sign-off proves all its registers. The cause was not
  found. Run alone on the same files (`signoff run
  signoff/raq_slice_eco.toml --only rtl` with its own `--out`) the check
  passed 6 of 6 items in 189 s, so the command's verdict on these files
  follows how it was run; the ECO is not signed off while its whole run
  fails, and no `tool:` row or stand-in check was written for it yet. The slice ECO's
  clock-network slew was not checked by the own clock slew check, which
  reads the frozen slice.
- Arrival ranks cost the slice 7,818 cells at synthesis (41,733 against
  33,915 with 8-bit stamps); each entry compares its rank with the
  released entry's. The synthesized slice is 17.5% SLVT. Every slice
  queues 16 drain jobs, which takes its flops from 7,537 to 7,996 against
  the plan's 7,600.
- Reserve: with spilling on, out-of-order segments that arrive faster than
  the spills free pairs are dropped (`CNT_DROP_FULL`). The bench sends a
  dropped head again after 300 quiet cycles, and a copy judged late or
  duplicate while its segment had not left may trade one count between the
  late, duplicate and full drops, since the ports do not show which copy
  the slice kept.
- Throughput: 230.4 Gb/s in and 230.2 out over 40,000 cycles with random
  flows, with the lines in flight growing by 24 to 80 over the window, so a
  longer run would settle at the egress figure (230.0 to 230.3); 256-byte
  segments read 230.1 out.
- The top's RTL as Yosys reads it (the mutant check's model) sends the
  first segment of random seed 2 one cycle earlier than Verilator's reading
  of the RTL (cycle 282 against 283); the cause was not found, and both
  pass every run.
- Clock insertion in the slice is 381 ps at SS (the port registers' mean,
  seventh pass) against an aim of about 250 ps (specification, section Clock
  trees).
- Mutants that survive the bench on the present RTL (`signoff run --only
  bench,mutants` in the CI run on commit `7e3a293`): slice 3 and 20 (all)
  and 104 and 109 (control), top 9 and 93, in `u_slice2`. The specification (section
  Surviving mutants) discusses each.
- Kit-update ECO: its `[frozen]` tables keep ports, pins, pin order,
  outline, placement and the clock tree with no exceptions. Its route
  repair holds the nets whose routes run well over their placement
  estimate out of setup repair, since a touched net's estimate does not see
  the route round a data macro, and the slice's ECO repeats the repair once
  on the extracted repaired database (a closure round). The slices' ECO
  sessions read the SDC before their parasitics, so they count the port
  budgets from another reference register than sign-off: on the tenth
  slice's ECO the finishing stage read +2.4 ps where sign-off read -3.45 ps
  on the same path. The slice's ECO now ends with threshold-voltage swaps
  on the closure round's database with the SDC read after its parasitics,
  as sign-off reads it (five swaps, +11.8 ps). The top's ECO has not run on
  the top of row top-67; on earlier tops of the RTL of `c3bb7a4` its route
  of every net read -460.0 ps (row top-56) and its route of the changed
  nets did not finish (row top-57), so its `[frozen]` table and its own
  checks (`make own-checks-top-eco`) are untried.
- Not run: `make signoff` from a clean checkout end to end; the top's
  kit-update ECO, its hand-off views, sign-off and own checks. The hand-off views of the tenth slice before and after its ECO and of the top of row top-67 before the ECO were written (`make handoff-raq_slice handoff-raq_slice_eco handoff-raq_top`, outside CI); `make handoff`, which adds the top's after the ECO and the manifest, was not run.
  The integration notes give row top-57's outline, pins, clocks, power,
  scan chains and views (RTL of `c3bb7a4`), and are not yet taken again
  from row top-67.
- Flow weaknesses seen and left: the route repair's marker and open-net
  sessions log the repaired database's timing with the SDC read before any
  parasitics; the project's own scan shift and idle power checks failed
  once beside a sign-off run, with their compiled benches missing, and
  passed when run again alone; the top's slice trunk keeps a chain stage
  whose measured delay is negative (on the tenth slice's views one stage of
  -7.5 ps, which leaves the slices' registers 22.0 ps behind the top's where
  no stage would leave 15.7 ps, run record "Top on the tenth slice").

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
