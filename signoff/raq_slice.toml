# raq_slice, one of the four reassembly slices, hardened on its own
include = "signoff/raq_slice.limits.toml"
design = "designs/raq_slice.json"
patience = 2

[files]
synth = "build/raq_slice/synth.v"
odb = "build/raq_slice/final.odb"
gds = "build/raq_slice/final.gds"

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

# Registers that synthesis merges
[[retimed]]
registers = ["u_index.freed"]
reason = "synthesis merges it with u_drain.entry_freed_before: both take free_valid & free_grant each cycle and are cleared by rst_n, so the netlist keeps one flop for the two"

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
