# raq_slice after the kit-update ECO, judged against its frozen final database
include = "signoff/raq_slice.limits.toml"
design = "designs/raq_slice.json"
patience = 2

# Folders of the frozen level and of its ECO, and the derived kit; -D moves them
[vars]
frozen = "build/raq_slice"
eco = "build/raq_slice_eco"
kit_update = "build/kit_update"

# The ECO changes no function, so the frozen final netlist stands for synthesis
[files]
synth = "$frozen/final.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Corners of the derived kit: the kit's Liberty with the extraction rules whose M1 to M7
# capacitance is 1.1 times the kit's
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit_update/rcx_patterns.rules"

# Frozen against the final database of the signed design
# No start cell moves or goes, so except names none. The second level of a split three-group
# cell takes the banned cell's name and place, and a start cell that repair resizes keeps its
# place, narrower if its gap asks for it; the ECO's report counts any that moved. New cells carry
# the eco_ prefix and are no start cells. Logic is not kept, because a split is more than a
# resize; function is judged by equiv and rtl. The slice's grid shares M1, M2 and M5 with the
# signal wires, so the ECO compares its special wires itself (frozen_views in eco.rpt).
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the kit update replaces each banned cell in place: a three-group cell becomes two legal cells, whose second level keeps the start cell's name and place, and an SLVT xp33 cell is resized; repair under the new capacitance resizes start cells in place and adds eco_ buffers. logic is left out because the split changes the start cell's function; equiv and rtl prove the netlist's function"

# Banned cells of the kit update
# Sign-off has no dont-use list, so the project's check holds the final netlist to the derived
# kit's list, and this fault shows that the check sees one banned cell.
[[fault]]
name = "banned_cell"
build = "python3 tests/cases/own_banned_cells_one_cell.py $eco/final.v $eco/final.v"
command = "make banned-cells-slice-eco ECO_SLICE=$eco KIT_UPDATE=$kit_update"
says = "FAIL banned_cells"
needs = ["$eco/final.v", "$kit_update/banned_cells.txt"]

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/raq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raq_slice.shift.sdc"]

# Port budgets
# Each side of the slice boundary gets 40% of the period outside the pin, 4 ns
# for the scan chains at the shift period. The top's budgets on the same
# wires follow from these.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs
# Every macro takes our model, whose write replaces the word.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched and the test enables of the synthesized clock gates are joined to scan_en after placement; the RTL ties scan_out low"

# Reply bits that the top fills
[[allow]]
what = "constant_output"
names = ["reg_rsp_data[25]", "reg_rsp_data[26]", "reg_rsp_data[27]", "reg_rsp_data[28]", "reg_rsp_data[29]", "reg_rsp_data[30]", "reg_rsp_data[31]"]
reason = "bits 25 to 30 of FLOW_RESULT are reserved, and DONE in bit 31 is set by the top's register"

# Activity for power: the workload run at full load
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
