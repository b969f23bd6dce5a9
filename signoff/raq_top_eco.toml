# raq_top after the kit-update ECO, with the ECO'd slices, judged against its frozen final database
include = "signoff/raq_top.limits.toml"
design = "design.json"
patience = 4

# Folders of the frozen top, of its ECO, of the ECO'd slice's views and of the derived kit; -D moves them
[vars]
frozen = "build/raq_top"
eco = "build/raq_top_eco"
slice_views = "build/raq_slice_eco"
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
# the eco_ prefix and are no start cells, and the slices stay where they are. Logic is not kept,
# because a split is more than a resize; function is judged by equiv and rtl. Signal routing
# stops at M7, so V7 to M9 hold only the power mesh and its vias.
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the kit update replaces each banned cell in place: a three-group cell becomes two legal cells, whose second level keeps the start cell's name and place, and an SLVT xp33 cell is resized; repair under the new capacitance resizes start cells in place and adds eco_ buffers. logic is left out because the split changes the start cell's function; equiv and rtl prove the netlist's function"

# Banned cells of the kit update
# Sign-off has no dont-use list, so the project's check holds the final netlist to the derived
# kit's list, and this fault shows that the check sees one banned cell.
[[fault]]
name = "banned_cell"
build = "python3 tests/cases/own_banned_cells_one_cell.py $eco/final.v $eco/final.v"
command = "make banned-cells-top-eco ECO_TOP=$eco KIT_UPDATE=$kit_update"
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
sdc = ["constraints/raq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raq_top.shift.sdc"]

# Port budgets where the specification gives none
# In shift mode the functional ports keep their functional budgets. In
# functional mode the scan ports keep 40% of their chain's clock period, the
# rule of the slice boundary.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# SRAMs, at both levels
# Every macro takes our model, whose write replaces the word.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Slice partition, from its ECO and the ECO's own sign-off run
[[macro]]
name = "raq_slice"
lef = "$slice_views/raq_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/raq_slice.slow.lib", typical = "$slice_views/raq_slice.typical.lib", fast = "$slice_views/raq_slice.fast.lib" }
report = "build/signoff/raq_slice_eco/report.json"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
reason = "asynchronous reset inputs, each released through raq_reset_sync in its own clock domain"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_reg", "u_reg_bridge.ack_reg"]
reason = "the bridge's four-phase request and acknowledge, each through raq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n_reg"]
reason = "the core domain's reset state, through raq_sync into clk_fab, so that an access during core reset ends with an error"

[[crossing]]
scheme = "qualified"
from = ["ahb_access_addr[*]_reg", "ahb_access_wdata[*]_reg", "ahb_access_write_reg"]
reason = "address, data and direction of an access, held by the AHB slave from before the request rises until the acknowledge has returned"

[[crossing]]
scheme = "qualified"
from = ["ahb_access_rdata[*]_reg", "u_reg_bridge.error_q_reg"]
reason = "read data and error of an access, captured in clk_core before the acknowledge rises and held until the next request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched and the test enables of the synthesized clock gates are joined to scan_en after placement; the RTL ties scan_out low"

# Constant AXI fields
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_arsize", "m_axi_arburst", "m_axi_arlen"]
reason = "the master issues only INCR bursts of 32-byte beats, and every refill reads nine beats"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awaddr[8]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]"]
reason = "every burst starts a 512-byte host slot, and SPILL_BASE is 512-byte aligned"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_wstrb[0]", "m_axi_arid[3]"]
reason = "a spill writes at most nine beats, every beat writes its first byte, and read IDs name one of eight staging slots"

# Status bits that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "a transfer is taken on htrans[1] alone, and only the upper response bit tells an error (SLVERR, DECERR) from a success"

# Activity for power: the workload run at full load
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Bumps on a 50 um grid over the tile, VDD and VSS alternating, each feeding its nearest M9
# strap; written by scripts/bump_sources.py from the power grid's database
sources.VDD = [["M9", 34.72, 30.41], ["M9", 134.72, 30.41], ["M9", 234.72, 30.41], ["M9", 84.72, 80.41], ["M9", 184.72, 80.41], ["M9", 284.72, 80.41], ["M9", 34.72, 130.41], ["M9", 134.72, 130.41], ["M9", 234.72, 130.41], ["M9", 84.72, 180.41], ["M9", 184.72, 180.41], ["M9", 284.72, 180.41], ["M9", 34.72, 230.41], ["M9", 134.72, 230.41], ["M9", 234.72, 230.41]]
sources.VSS = [["M9", 106.52, 30.41], ["M9", 206.52, 30.41], ["M9", 306.52, 30.41], ["M9", 56.52, 80.41], ["M9", 156.52, 80.41], ["M9", 256.52, 80.41], ["M9", 106.52, 130.41], ["M9", 206.52, 130.41], ["M9", 306.52, 130.41], ["M9", 56.52, 180.41], ["M9", 156.52, 180.41], ["M9", 256.52, 180.41], ["M9", 106.52, 230.41], ["M9", 206.52, 230.41], ["M9", 306.52, 230.41]]
