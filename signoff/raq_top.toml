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

# Bumps on a 50 um grid over the tile, VDD and VSS alternating, each a 16 um pad that feeds the
# M9 straps of its net under it at 2 um steps; written by
# "openroad -python scripts/bump_sources.py build/raq_top/pdn.odb 50 16" from the power grid's
# database, and written again whenever the outline or the mesh changes
sources.VDD = [["M9", 45.77, 23.41], ["M9", 45.77, 25.41], ["M9", 45.77, 27.41], ["M9", 45.77, 29.41], ["M9", 45.77, 31.41], ["M9", 45.77, 33.41], ["M9", 45.77, 35.41], ["M9", 45.77, 37.41], ["M9", 145.77, 23.41], ["M9", 145.77, 25.41], ["M9", 145.77, 27.41], ["M9", 145.77, 29.41], ["M9", 145.77, 31.41], ["M9", 145.77, 33.41], ["M9", 145.77, 35.41], ["M9", 145.77, 37.41], ["M9", 245.77, 23.41], ["M9", 245.77, 25.41], ["M9", 245.77, 27.41], ["M9", 245.77, 29.41], ["M9", 245.77, 31.41], ["M9", 245.77, 33.41], ["M9", 245.77, 35.41], ["M9", 245.77, 37.41], ["M9", 95.77, 73.41], ["M9", 95.77, 75.41], ["M9", 95.77, 77.41], ["M9", 95.77, 79.41], ["M9", 95.77, 81.41], ["M9", 95.77, 83.41], ["M9", 95.77, 85.41], ["M9", 95.77, 87.41], ["M9", 195.77, 73.41], ["M9", 195.77, 75.41], ["M9", 195.77, 77.41], ["M9", 195.77, 79.41], ["M9", 195.77, 81.41], ["M9", 195.77, 83.41], ["M9", 195.77, 85.41], ["M9", 195.77, 87.41], ["M9", 295.77, 73.41], ["M9", 295.77, 75.41], ["M9", 295.77, 77.41], ["M9", 295.77, 79.41], ["M9", 295.77, 81.41], ["M9", 295.77, 83.41], ["M9", 295.77, 85.41], ["M9", 295.77, 87.41], ["M9", 45.77, 123.41], ["M9", 45.77, 125.41], ["M9", 45.77, 127.41], ["M9", 45.77, 129.41], ["M9", 45.77, 131.41], ["M9", 45.77, 133.41], ["M9", 45.77, 135.41], ["M9", 45.77, 137.41], ["M9", 145.77, 123.41], ["M9", 145.77, 125.41], ["M9", 145.77, 127.41], ["M9", 145.77, 129.41], ["M9", 145.77, 131.41], ["M9", 145.77, 133.41], ["M9", 145.77, 135.41], ["M9", 145.77, 137.41], ["M9", 245.77, 123.41], ["M9", 245.77, 125.41], ["M9", 245.77, 127.41], ["M9", 245.77, 129.41], ["M9", 245.77, 131.41], ["M9", 245.77, 133.41], ["M9", 245.77, 135.41], ["M9", 245.77, 137.41], ["M9", 95.77, 173.41], ["M9", 95.77, 175.41], ["M9", 95.77, 177.41], ["M9", 95.77, 179.41], ["M9", 95.77, 181.41], ["M9", 95.77, 183.41], ["M9", 95.77, 185.41], ["M9", 95.77, 187.41], ["M9", 195.77, 173.41], ["M9", 195.77, 175.41], ["M9", 195.77, 177.41], ["M9", 195.77, 179.41], ["M9", 195.77, 181.41], ["M9", 195.77, 183.41], ["M9", 195.77, 185.41], ["M9", 195.77, 187.41], ["M9", 295.77, 173.41], ["M9", 295.77, 175.41], ["M9", 295.77, 177.41], ["M9", 295.77, 179.41], ["M9", 295.77, 181.41], ["M9", 295.77, 183.41], ["M9", 295.77, 185.41], ["M9", 295.77, 187.41], ["M9", 45.77, 223.41], ["M9", 45.77, 225.41], ["M9", 45.77, 227.41], ["M9", 45.77, 229.41], ["M9", 45.77, 231.41], ["M9", 45.77, 233.41], ["M9", 45.77, 235.41], ["M9", 45.77, 237.41], ["M9", 145.77, 223.41], ["M9", 145.77, 225.41], ["M9", 145.77, 227.41], ["M9", 145.77, 229.41], ["M9", 145.77, 231.41], ["M9", 145.77, 233.41], ["M9", 145.77, 235.41], ["M9", 145.77, 237.41], ["M9", 245.77, 223.41], ["M9", 245.77, 225.41], ["M9", 245.77, 227.41], ["M9", 245.77, 229.41], ["M9", 245.77, 231.41], ["M9", 245.77, 233.41], ["M9", 245.77, 235.41], ["M9", 245.77, 237.41]]
sources.VSS = [["M9", 92.77, 23.41], ["M9", 92.77, 25.41], ["M9", 92.77, 27.41], ["M9", 92.77, 29.41], ["M9", 92.77, 31.41], ["M9", 92.77, 33.41], ["M9", 92.77, 35.41], ["M9", 92.77, 37.41], ["M9", 192.77, 23.41], ["M9", 192.77, 25.41], ["M9", 192.77, 27.41], ["M9", 192.77, 29.41], ["M9", 192.77, 31.41], ["M9", 192.77, 33.41], ["M9", 192.77, 35.41], ["M9", 192.77, 37.41], ["M9", 292.77, 23.41], ["M9", 292.77, 25.41], ["M9", 292.77, 27.41], ["M9", 292.77, 29.41], ["M9", 292.77, 31.41], ["M9", 292.77, 33.41], ["M9", 292.77, 35.41], ["M9", 292.77, 37.41], ["M9", 42.77, 73.41], ["M9", 42.77, 75.41], ["M9", 42.77, 77.41], ["M9", 42.77, 79.41], ["M9", 42.77, 81.41], ["M9", 42.77, 83.41], ["M9", 42.77, 85.41], ["M9", 42.77, 87.41], ["M9", 142.77, 73.41], ["M9", 142.77, 75.41], ["M9", 142.77, 77.41], ["M9", 142.77, 79.41], ["M9", 142.77, 81.41], ["M9", 142.77, 83.41], ["M9", 142.77, 85.41], ["M9", 142.77, 87.41], ["M9", 242.77, 73.41], ["M9", 242.77, 75.41], ["M9", 242.77, 77.41], ["M9", 242.77, 79.41], ["M9", 242.77, 81.41], ["M9", 242.77, 83.41], ["M9", 242.77, 85.41], ["M9", 242.77, 87.41], ["M9", 92.77, 123.41], ["M9", 92.77, 125.41], ["M9", 92.77, 127.41], ["M9", 92.77, 129.41], ["M9", 92.77, 131.41], ["M9", 92.77, 133.41], ["M9", 92.77, 135.41], ["M9", 92.77, 137.41], ["M9", 192.77, 123.41], ["M9", 192.77, 125.41], ["M9", 192.77, 127.41], ["M9", 192.77, 129.41], ["M9", 192.77, 131.41], ["M9", 192.77, 133.41], ["M9", 192.77, 135.41], ["M9", 192.77, 137.41], ["M9", 292.77, 123.41], ["M9", 292.77, 125.41], ["M9", 292.77, 127.41], ["M9", 292.77, 129.41], ["M9", 292.77, 131.41], ["M9", 292.77, 133.41], ["M9", 292.77, 135.41], ["M9", 292.77, 137.41], ["M9", 42.77, 173.41], ["M9", 42.77, 175.41], ["M9", 42.77, 177.41], ["M9", 42.77, 179.41], ["M9", 42.77, 181.41], ["M9", 42.77, 183.41], ["M9", 42.77, 185.41], ["M9", 42.77, 187.41], ["M9", 142.77, 173.41], ["M9", 142.77, 175.41], ["M9", 142.77, 177.41], ["M9", 142.77, 179.41], ["M9", 142.77, 181.41], ["M9", 142.77, 183.41], ["M9", 142.77, 185.41], ["M9", 142.77, 187.41], ["M9", 242.77, 173.41], ["M9", 242.77, 175.41], ["M9", 242.77, 177.41], ["M9", 242.77, 179.41], ["M9", 242.77, 181.41], ["M9", 242.77, 183.41], ["M9", 242.77, 185.41], ["M9", 242.77, 187.41], ["M9", 92.77, 223.41], ["M9", 92.77, 225.41], ["M9", 92.77, 227.41], ["M9", 92.77, 229.41], ["M9", 92.77, 231.41], ["M9", 92.77, 233.41], ["M9", 92.77, 235.41], ["M9", 92.77, 237.41], ["M9", 192.77, 223.41], ["M9", 192.77, 225.41], ["M9", 192.77, 227.41], ["M9", 192.77, 229.41], ["M9", 192.77, 231.41], ["M9", 192.77, 233.41], ["M9", 192.77, 235.41], ["M9", 192.77, 237.41], ["M9", 292.77, 223.41], ["M9", 292.77, 225.41], ["M9", 292.77, 227.41], ["M9", 292.77, 229.41], ["M9", 292.77, 231.41], ["M9", 292.77, 233.41], ["M9", 292.77, 235.41], ["M9", 292.77, 237.41]]
