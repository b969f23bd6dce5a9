# portumna-raq

portumna-raq is the packet reassembly queue of a SmartNIC receive tile. Segments
of 64 to 256 bytes arrive out of order per flow on a 256-bit stream, four slice
partitions put each flow back in sequence, and a spill engine parks overflow in
host memory over an AXI4 master and reads it back in turn. Registers sit behind
an AHB-Lite slave on a separate fabric clock. The design is closed on ASAP7 at
900 MHz with our own Yosys and OpenROAD Tcl flow, driven by make.

![Placed top level with the four slices drawn from their own database](doc/layout_top.png)

*Placed top (338.6 x 258.7 um) with the four mirrored slices, from `make picture`:
SRAMs in grey, cells coloured by unit where synthesis kept their names.*

## Status

The design is **not signed off**. This is the trial netlist: specification,
protocol models, full-size RTL and testbench, constraints by mode, and the flow
through detailed placement at both levels. Clock tree, routing, GDS and a whole
`signoff run` have not been made yet, so every layout, timing-after-tree, power,
IR, DRC and LVS check is open (rows in `signoff/pending`). The RTL is not frozen.

The figures below come from commit `cb472f5` and the runs named beside them
(bench figures from `make bench`, placement figures from the records in
`runs/`). Timing after placement rests on typical-only SRAM views and
placement parasitics, so it is an estimate.

| target (the specification's) | measured | run |
|---|---|---|
| throughput in and out, at least 230 Gb/s | 230.4 in, 230.2 out | bench run `test=workload` |
| first line latency, at most 13 cycles | 13 (256-byte segment) | bench run `test=latency` |
| bench runs pass | 12 of 12, 11 s together | `make bench` |
| mutants caught, 26 of 30 and 14 of 20 | top 28 and 20; slice 24 and 16 (open) | `signoff run --only mutants` |
| `clk_core` 900 MHz at SS 0.63 V 100 C, 5% OCV | slice WNS +120.9 ps, top -11.8 ps after placement, before the tree (estimates: typical-only SRAM views) | runs/placement_timing.rst |
| cells about 24,000 per slice, 15,000 top | 31,484 per slice (7,459 flops), 20,739 top (4,717 flops), first synthesis at WINDOW 64 | `make synth-slice synth-top` |
| starting utilization 52% slice, 54% top | 51.8% slice, 42.2% top (open) | `make check-floorplan-slice check-floorplan-top` |
| channels at most 12 um | 10.78 um | `make check-floorplan-top` |
| SLVT at most 28% of cells | 9.8% slice, 5.5% top (placed) | `make slvt-share` |
| 8 scan chains per slice and 8 at the top, at most 1,000 flops | 8 x 932 per slice; top 7 x 656 to 660 and 91 on `clk_fab` | `make check-floorplan-slice check-floorplan-top` |
| no control output unknown after reset | slice and top pass | `make reset-x` |
| scan shift through every chain | slice: 8 chains pass (placed database); top not rerun since the stitch fix | `make scan-shift-slice` |
| idle standard-cell power at most 15% of full load | not measured | |
| static IR drop 1% slice, 2% top | not measured | |
| setup, hold, DRC, LVS at sign-off | not run | |

## Open items

The pending list (`signoff/pending`) gives each miss with its figure and cause.
In short: slice mutants at 24 of 30 (bar 26), with their survivors; the
top's starting utilization of 42% against 54%; the M9 feed points for IR
analysis; and every check after placement (clock tree, routing, power, IR,
DRC, LVS, flat timing, idle power), which has not run yet. The bench's
coverage is not measured yet. WINDOW stays at the planned 64: at 32 the slice synthesizes to
29,836 cells, so neither value comes near the estimate of 24,000, and the
specification now plans about 31,500 cells per slice.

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
    make model         # Murphi protocol models, outside CI (about 3 minutes)
    make scan-shift reset-x slvt-share   # the project's own checks

`make ci` runs `signoff run --only lock,design,bench,mutants` on both levels, the slice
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
