# portumna-raq

portumna-raq is the packet reassembly queue of a SmartNIC receive tile. Segments
of 64 to 256 bytes arrive out of order per flow on a 256-bit stream, four slice
partitions put each flow back in sequence, and a spill engine parks overflow in
host memory over an AXI4 master and reads it back in turn. Registers sit behind
an AHB-Lite slave on a separate fabric clock. The design is closed on ASAP7 at
900 MHz with our own Yosys and OpenROAD Tcl flow, driven by make.

![Routed top level with the four slices drawn from their own database](doc/layout_top.png)

*Routed top (338.6 x 260.8 um) with the four mirrored slices, from `make picture PICTURE_STAGE=final`:
SRAMs in grey, cells coloured by unit where synthesis kept their names.*

## Status

The design is **not signed off**. The RTL is **frozen** at commit `8c11745`
(specification, section RTL freeze); later RTL changes need a reason from a
report, a review finding or a failing test.

Both levels have been taken through clock tree, global and detailed routing,
fill and GDS twice, the second time with the RTL and flow changes that the
first routed pass asked for. On the second pass, the slice's whole `signoff
run` first ended SIGNOFF FAIL on the `rtl` comparison alone, and the top's on
`rtl` and `macros`, which passed under pending rows that were then removed,
and on the static IR drop, which counts the
slices' own power for the first time. With the pending list brought up to
date, whole runs of both levels read **SIGNOFF OPEN**: slice 20 checks passed,
open rtl, routing, drc, lvs, slack, clocks, electrical and record; top 21
passed, open routing, ir, drc, lvs, slack, clocks, electrical, levels and
record.

The figures below come from commit `fa6c4e2` and the runs named beside
them. Timing rests on typical-only SRAM views.

| target (the specification's) | measured | run |
|---|---|---|
| throughput in and out, at least 230 Gb/s | 230.4 in, 230.2 out | bench run `test=workload` |
| first line latency, at most 13 cycles | 13 | bench run `test=latency` |
| bench runs pass | 12 of 12, about 9 s together (with the victim search fix) | `make bench` |
| bench on the synthesized and final netlists | slice 24 of 24; top 24 of 24 (second pass) | `signoff run --only gatesim` |
| mutants, 26 of 30 and 14 of 20 | slice 28 and 17, top 30 and 19 (with the victim search fix) | `signoff run --only mutants` |
| coverage, 90% of lines and branches | slice 100% and 99.2%, top 99.9% and 99.0% | `signoff run --only coverage` (in CI) |
| `clk_core` 900 MHz at SS, 5% OCV, setup | slice -131.4 ps (691 endpoints); top -60.6 ps (12 endpoints) (open) | whole `signoff run` of each level |
| hold at every corner | slice -27.1 ps (FF); top -81.8 ps (SS, one scan path) (open) | whole `signoff run` of each level |
| clock-pin slew at most 60 ps | slice 46.6 ps at TT (sign-off); 349 pins over at SS in the flat check, worst 195.1 ps on a slice tree wire (open) | whole `signoff run`, `make clock-slew CHECK_STAGE=final` |
| flat timing across the hierarchy | setup -131.4 ps; hold -104.7 ps at SS and -66.9 ps at FF on input budgets, -81.8 ps in shift (open) | `make flat-timing CHECK_STAGE=final` |
| routed DRC-clean | slice 315 router markers (236 shorts over the data macros and at the port corner), 8 DRC markers; top 151 router markers, 1,008 DRC markers (open) | run record "Second routed slice", run table |
| utilization | slice 55.9% of the core; top 46.4% of column and channels (open) | `make utilization CHECK_STAGE=final` |
| channels at most 12 um | 10.78 um | `make utilization CHECK_STAGE=final` |
| SLVT at most 28% of cells | slice 9.0%; top 4.6% | `make slvt-share CHECK_STAGE=final` |
| static IR drop 1% slice, 2% top | slice 0.24%; top 5.02% with each slice's own 19.3 mW, at 15 + 15 bump feed points (open) | whole `signoff run` |
| power at full load (TT) | slice 19.3 mW; top 94.6 mW with the four slices (its own standard cells 11.9 mW) | whole `signoff run` of each level |
| no control output unknown after reset | slice passes on the final netlist; top passes | `make reset-x CHECK_STAGE=final` |
| scan shift through every chain | slice 8 of 8 chains on the final netlist; top 40 of 40 chains (its 8 and the slices' 32) | `make scan-shift CHECK_STAGE=final` |
| trial ECO setup loss | 55 ps of worst slack, 94 ps at the worst endpoint (slice tree database); on the first routed databases 19.0 and 65.9 ps (slice), 7.0 and 59.0 ps (top); estimates | run record "Trial ECO of the kit update" |
| idle standard-cell power at most 15% of full load | 13.6% (4.685 mW idle against 34.536 mW at full load, both levels flat) | `make idle-power CHECK_STAGE=final` |

## Open items

Each miss stands in `signoff/pending` with its figure and cause. In short:

- Routing and layout (slice): shorts over the data macros, where the global
  route still crosses them (1,543 overflows), and at the port corner, where
  the control pins stand one M4 track apart; LVS shorts and DRC markers follow
  from them. Fences and other macro places were tried at placement and none
  helped (run record "Slice crossings over the data macros: fences").
- Timing (slice): setup from the write-through select into the output
  register's input multiplexers (-131.4 ps), hold on scan paths (-27.1 ps),
  port registers on the register tree up to 95 ps after the mean arrival;
  no repair after global route yet. Repair on the routed database was tried
  and dropped.
- The slice's RTL comparison: registers that lost their names in synthesis
  (the line buffer and some index rows); equivalence to the synthesized
  netlist and gate-level simulation pass.
- Electrical: slew over 320 ps on detoured nets and the scan enable's tree.
- Top: setup from `m_axi_wready` into the spill engine's clock gate
  enables (-60.6 ps), one scan hold path (-81.8 ps) and port registers up to
  108 ps from the mean arrival, because the gated branches do not follow the
  register tree's delay chain; 151 router markers and 1,008 DRC markers at
  the north and east pins and an undiagnosed M6 width rule over the middle
  column; static IR 5.0% once the slices' own power counts; utilization 46%
  against 54%. Flat timing adds hold misses on the SDC's input budgets.
- Mutants that survive the bench: slice 2 and 15 (all), 102, 105 and 109
  (control); top 109 (control, the drain's look-ahead wait held low), listed
  by `signoff run --only mutants`. The specification (section Surviving
  mutants) argues that four of the slice's change no port of the tile, and
  gives the cases no bench run reaches for slice 15 and top 109.
- Not run: `make signoff` from a clean checkout end to end; `runs/signoff.csv`
  has no recorded row, since the figures are not settled.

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
    make model         # Murphi protocol models, outside CI (about 3 minutes)
    make own-checks-final                 # the project's own checks on the routed layout

Make runs each flow stage again when its scripts' content or the thread
count changes (the count is part of each stage's fingerprint, since results
repeat only at a fixed one): run the own checks and `make signoff` with the
flow's `THREADS=8`.

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the slice
from synthesis through placement with the floorplan and scan check (and that
check's faulted case), and `signoff run --early` on the placed slice and the
top's synthesized netlist. `build/` is a link to a cache folder outside the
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
