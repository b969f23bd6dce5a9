# raq_top, the reassembly queue tile, holding four hardened raq_slice partitions
include = "signoff/raq_top.limits.toml"
design = "design.json"
patience = 4

# Where the slice's views come from; -D slice_views=... points an early run elsewhere
[vars]
slice_views = "build/raq_slice"

[files]
synth = "build/raq_top/synth.v"
odb = "build/raq_top/final.odb"
gds = "build/raq_top/final.gds"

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

# Slice partition, from its own build
[[macro]]
name = "raq_slice"
lef = "$slice_views/raq_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/raq_slice.slow.lib", typical = "$slice_views/raq_slice.typical.lib", fast = "$slice_views/raq_slice.fast.lib" }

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
reason = "read data and error of an access, loaded in clk_core at the edge that raises the acknowledge and never while the core is in reset, so they hold from before the acknowledge crosses until the next access reaches the core"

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

# Bumps on a 50 um grid over the tile, VDD and VSS alternating, each a 16 um pad that feeds the
# M9 straps of its net under it at 2 um steps; written by
# "openroad -python scripts/bump_sources.py build/raq_top/pdn.odb 50 16" from the power grid's
# database, and written again whenever the outline or the mesh changes
sources.VDD = [["M9", 35.77, 20.845], ["M9", 35.77, 22.845], ["M9", 35.77, 24.845], ["M9", 35.77, 26.845], ["M9", 35.77, 28.845], ["M9", 35.77, 30.845], ["M9", 35.77, 32.845], ["M9", 35.77, 34.845], ["M9", 45.77, 20.845], ["M9", 45.77, 22.845], ["M9", 45.77, 24.845], ["M9", 45.77, 26.845], ["M9", 45.77, 28.845], ["M9", 45.77, 30.845], ["M9", 45.77, 32.845], ["M9", 45.77, 34.845], ["M9", 135.77, 20.845], ["M9", 135.77, 22.845], ["M9", 135.77, 24.845], ["M9", 135.77, 26.845], ["M9", 135.77, 28.845], ["M9", 135.77, 30.845], ["M9", 135.77, 32.845], ["M9", 135.77, 34.845], ["M9", 145.77, 20.845], ["M9", 145.77, 22.845], ["M9", 145.77, 24.845], ["M9", 145.77, 26.845], ["M9", 145.77, 28.845], ["M9", 145.77, 30.845], ["M9", 145.77, 32.845], ["M9", 145.77, 34.845], ["M9", 235.77, 20.845], ["M9", 235.77, 22.845], ["M9", 235.77, 24.845], ["M9", 235.77, 26.845], ["M9", 235.77, 28.845], ["M9", 235.77, 30.845], ["M9", 235.77, 32.845], ["M9", 235.77, 34.845], ["M9", 245.77, 20.845], ["M9", 245.77, 22.845], ["M9", 245.77, 24.845], ["M9", 245.77, 26.845], ["M9", 245.77, 28.845], ["M9", 245.77, 30.845], ["M9", 245.77, 32.845], ["M9", 245.77, 34.845], ["M9", 85.77, 70.845], ["M9", 85.77, 72.845], ["M9", 85.77, 74.845], ["M9", 85.77, 76.845], ["M9", 85.77, 78.845], ["M9", 85.77, 80.845], ["M9", 85.77, 82.845], ["M9", 85.77, 84.845], ["M9", 95.77, 70.845], ["M9", 95.77, 72.845], ["M9", 95.77, 74.845], ["M9", 95.77, 76.845], ["M9", 95.77, 78.845], ["M9", 95.77, 80.845], ["M9", 95.77, 82.845], ["M9", 95.77, 84.845], ["M9", 185.77, 70.845], ["M9", 185.77, 72.845], ["M9", 185.77, 74.845], ["M9", 185.77, 76.845], ["M9", 185.77, 78.845], ["M9", 185.77, 80.845], ["M9", 185.77, 82.845], ["M9", 185.77, 84.845], ["M9", 195.77, 70.845], ["M9", 195.77, 72.845], ["M9", 195.77, 74.845], ["M9", 195.77, 76.845], ["M9", 195.77, 78.845], ["M9", 195.77, 80.845], ["M9", 195.77, 82.845], ["M9", 195.77, 84.845], ["M9", 285.77, 70.845], ["M9", 285.77, 72.845], ["M9", 285.77, 74.845], ["M9", 285.77, 76.845], ["M9", 285.77, 78.845], ["M9", 285.77, 80.845], ["M9", 285.77, 82.845], ["M9", 285.77, 84.845], ["M9", 295.77, 70.845], ["M9", 295.77, 72.845], ["M9", 295.77, 74.845], ["M9", 295.77, 76.845], ["M9", 295.77, 78.845], ["M9", 295.77, 80.845], ["M9", 295.77, 82.845], ["M9", 295.77, 84.845], ["M9", 35.77, 120.845], ["M9", 35.77, 122.845], ["M9", 35.77, 124.845], ["M9", 35.77, 126.845], ["M9", 35.77, 128.845], ["M9", 35.77, 130.845], ["M9", 35.77, 132.845], ["M9", 35.77, 134.845], ["M9", 45.77, 120.845], ["M9", 45.77, 122.845], ["M9", 45.77, 124.845], ["M9", 45.77, 126.845], ["M9", 45.77, 128.845], ["M9", 45.77, 130.845], ["M9", 45.77, 132.845], ["M9", 45.77, 134.845], ["M9", 135.77, 120.845], ["M9", 135.77, 122.845], ["M9", 135.77, 124.845], ["M9", 135.77, 126.845], ["M9", 135.77, 128.845], ["M9", 135.77, 130.845], ["M9", 135.77, 132.845], ["M9", 135.77, 134.845], ["M9", 145.77, 120.845], ["M9", 145.77, 122.845], ["M9", 145.77, 124.845], ["M9", 145.77, 126.845], ["M9", 145.77, 128.845], ["M9", 145.77, 130.845], ["M9", 145.77, 132.845], ["M9", 145.77, 134.845], ["M9", 235.77, 120.845], ["M9", 235.77, 122.845], ["M9", 235.77, 124.845], ["M9", 235.77, 126.845], ["M9", 235.77, 128.845], ["M9", 235.77, 130.845], ["M9", 235.77, 132.845], ["M9", 235.77, 134.845], ["M9", 245.77, 120.845], ["M9", 245.77, 122.845], ["M9", 245.77, 124.845], ["M9", 245.77, 126.845], ["M9", 245.77, 128.845], ["M9", 245.77, 130.845], ["M9", 245.77, 132.845], ["M9", 245.77, 134.845], ["M9", 85.77, 170.845], ["M9", 85.77, 172.845], ["M9", 85.77, 174.845], ["M9", 85.77, 176.845], ["M9", 85.77, 178.845], ["M9", 85.77, 180.845], ["M9", 85.77, 182.845], ["M9", 85.77, 184.845], ["M9", 95.77, 170.845], ["M9", 95.77, 172.845], ["M9", 95.77, 174.845], ["M9", 95.77, 176.845], ["M9", 95.77, 178.845], ["M9", 95.77, 180.845], ["M9", 95.77, 182.845], ["M9", 95.77, 184.845], ["M9", 185.77, 170.845], ["M9", 185.77, 172.845], ["M9", 185.77, 174.845], ["M9", 185.77, 176.845], ["M9", 185.77, 178.845], ["M9", 185.77, 180.845], ["M9", 185.77, 182.845], ["M9", 185.77, 184.845], ["M9", 195.77, 170.845], ["M9", 195.77, 172.845], ["M9", 195.77, 174.845], ["M9", 195.77, 176.845], ["M9", 195.77, 178.845], ["M9", 195.77, 180.845], ["M9", 195.77, 182.845], ["M9", 195.77, 184.845], ["M9", 285.77, 170.845], ["M9", 285.77, 172.845], ["M9", 285.77, 174.845], ["M9", 285.77, 176.845], ["M9", 285.77, 178.845], ["M9", 285.77, 180.845], ["M9", 285.77, 182.845], ["M9", 285.77, 184.845], ["M9", 295.77, 170.845], ["M9", 295.77, 172.845], ["M9", 295.77, 174.845], ["M9", 295.77, 176.845], ["M9", 295.77, 178.845], ["M9", 295.77, 180.845], ["M9", 295.77, 182.845], ["M9", 295.77, 184.845], ["M9", 35.77, 220.845], ["M9", 35.77, 222.845], ["M9", 35.77, 224.845], ["M9", 35.77, 226.845], ["M9", 35.77, 228.845], ["M9", 35.77, 230.845], ["M9", 35.77, 232.845], ["M9", 35.77, 234.845], ["M9", 45.77, 220.845], ["M9", 45.77, 222.845], ["M9", 45.77, 224.845], ["M9", 45.77, 226.845], ["M9", 45.77, 228.845], ["M9", 45.77, 230.845], ["M9", 45.77, 232.845], ["M9", 45.77, 234.845], ["M9", 135.77, 220.845], ["M9", 135.77, 222.845], ["M9", 135.77, 224.845], ["M9", 135.77, 226.845], ["M9", 135.77, 228.845], ["M9", 135.77, 230.845], ["M9", 135.77, 232.845], ["M9", 135.77, 234.845], ["M9", 145.77, 220.845], ["M9", 145.77, 222.845], ["M9", 145.77, 224.845], ["M9", 145.77, 226.845], ["M9", 145.77, 228.845], ["M9", 145.77, 230.845], ["M9", 145.77, 232.845], ["M9", 145.77, 234.845], ["M9", 235.77, 220.845], ["M9", 235.77, 222.845], ["M9", 235.77, 224.845], ["M9", 235.77, 226.845], ["M9", 235.77, 228.845], ["M9", 235.77, 230.845], ["M9", 235.77, 232.845], ["M9", 235.77, 234.845], ["M9", 245.77, 220.845], ["M9", 245.77, 222.845], ["M9", 245.77, 224.845], ["M9", 245.77, 226.845], ["M9", 245.77, 228.845], ["M9", 245.77, 230.845], ["M9", 245.77, 232.845], ["M9", 245.77, 234.845]]
sources.VSS = [["M9", 92.77, 20.845], ["M9", 92.77, 22.845], ["M9", 92.77, 24.845], ["M9", 92.77, 26.845], ["M9", 92.77, 28.845], ["M9", 92.77, 30.845], ["M9", 92.77, 32.845], ["M9", 92.77, 34.845], ["M9", 192.77, 20.845], ["M9", 192.77, 22.845], ["M9", 192.77, 24.845], ["M9", 192.77, 26.845], ["M9", 192.77, 28.845], ["M9", 192.77, 30.845], ["M9", 192.77, 32.845], ["M9", 192.77, 34.845], ["M9", 292.77, 20.845], ["M9", 292.77, 22.845], ["M9", 292.77, 24.845], ["M9", 292.77, 26.845], ["M9", 292.77, 28.845], ["M9", 292.77, 30.845], ["M9", 292.77, 32.845], ["M9", 292.77, 34.845], ["M9", 42.77, 70.845], ["M9", 42.77, 72.845], ["M9", 42.77, 74.845], ["M9", 42.77, 76.845], ["M9", 42.77, 78.845], ["M9", 42.77, 80.845], ["M9", 42.77, 82.845], ["M9", 42.77, 84.845], ["M9", 142.77, 70.845], ["M9", 142.77, 72.845], ["M9", 142.77, 74.845], ["M9", 142.77, 76.845], ["M9", 142.77, 78.845], ["M9", 142.77, 80.845], ["M9", 142.77, 82.845], ["M9", 142.77, 84.845], ["M9", 242.77, 70.845], ["M9", 242.77, 72.845], ["M9", 242.77, 74.845], ["M9", 242.77, 76.845], ["M9", 242.77, 78.845], ["M9", 242.77, 80.845], ["M9", 242.77, 82.845], ["M9", 242.77, 84.845], ["M9", 92.77, 120.845], ["M9", 92.77, 122.845], ["M9", 92.77, 124.845], ["M9", 92.77, 126.845], ["M9", 92.77, 128.845], ["M9", 92.77, 130.845], ["M9", 92.77, 132.845], ["M9", 92.77, 134.845], ["M9", 192.77, 120.845], ["M9", 192.77, 122.845], ["M9", 192.77, 124.845], ["M9", 192.77, 126.845], ["M9", 192.77, 128.845], ["M9", 192.77, 130.845], ["M9", 192.77, 132.845], ["M9", 192.77, 134.845], ["M9", 292.77, 120.845], ["M9", 292.77, 122.845], ["M9", 292.77, 124.845], ["M9", 292.77, 126.845], ["M9", 292.77, 128.845], ["M9", 292.77, 130.845], ["M9", 292.77, 132.845], ["M9", 292.77, 134.845], ["M9", 42.77, 170.845], ["M9", 42.77, 172.845], ["M9", 42.77, 174.845], ["M9", 42.77, 176.845], ["M9", 42.77, 178.845], ["M9", 42.77, 180.845], ["M9", 42.77, 182.845], ["M9", 42.77, 184.845], ["M9", 142.77, 170.845], ["M9", 142.77, 172.845], ["M9", 142.77, 174.845], ["M9", 142.77, 176.845], ["M9", 142.77, 178.845], ["M9", 142.77, 180.845], ["M9", 142.77, 182.845], ["M9", 142.77, 184.845], ["M9", 242.77, 170.845], ["M9", 242.77, 172.845], ["M9", 242.77, 174.845], ["M9", 242.77, 176.845], ["M9", 242.77, 178.845], ["M9", 242.77, 180.845], ["M9", 242.77, 182.845], ["M9", 242.77, 184.845], ["M9", 92.77, 220.845], ["M9", 92.77, 222.845], ["M9", 92.77, 224.845], ["M9", 92.77, 226.845], ["M9", 92.77, 228.845], ["M9", 92.77, 230.845], ["M9", 92.77, 232.845], ["M9", 92.77, 234.845], ["M9", 192.77, 220.845], ["M9", 192.77, 222.845], ["M9", 192.77, 224.845], ["M9", 192.77, 226.845], ["M9", 192.77, 228.845], ["M9", 192.77, 230.845], ["M9", 192.77, 232.845], ["M9", 192.77, 234.845], ["M9", 292.77, 220.845], ["M9", 292.77, 222.845], ["M9", 292.77, 224.845], ["M9", 292.77, 226.845], ["M9", 292.77, 228.845], ["M9", 292.77, 230.845], ["M9", 292.77, 232.845], ["M9", 292.77, 234.845]]
