# Daugava-VTX top (vtx_top): implementation
include = "signoff/vtx_top.limits.toml"
design = "designs/vtx_top.json"

# The routed partition's views; CI passes those of the placed partition
[vars]
part_views = "build/vtx_part/views"

[files]
synth = "build/vtx_top/results/asap7/vtx_top/base/1_2_yosys.v"
odb = "build/vtx_top/results/asap7/vtx_top/base/6_final.odb"
gds = "build/vtx_top/results/asap7/vtx_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_top_shift.sdc"]

# The partition is hardened once and placed eight times
[[macro]]
name = "vtx_part"
lef = "$part_views/vtx_part.lef"
gds = "build/vtx_part/6_final.gds"
lib = { SS = "$part_views/vtx_part_SS.lib", TT = "$part_views/vtx_part_TT.lib", FF = "$part_views/vtx_part_FF.lib" }

# Each partition holds four banks
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# Scan ports carry nothing in functional mode and take the budgets of the
# candidate and result ports beside them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.360]

# The tester takes half the scan period on each side in shift mode
[[timing.port]]
name = ["cand_*", "ring_in", "ring_shift", "ring_capture", "ring_update", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["res_*", "ring_out", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Resets enter through their synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous by the specification"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "outside pins; scan_clk clocks both synchronisers in shift mode"

# Handshake between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.xfer_req", "u_ring_core.xfer_ack", "u_reset_pipe.ready"]
reason = "request, acknowledge and ready status, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_data"]
reason = "the ring holds the transfer register while the request is high, and the core copies it behind the synchronised request"

# Scan flops replace the plain flops after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the chains in layout"

# Bump feed points on the M9 straps, one bump every 50 um for each rail, written
# by scripts/bump_sources.tcl from the top's power grid
[power]
sources.VDD = [["M9", 20.184, 25.000], ["M9", 20.184, 75.000], ["M9", 20.184, 125.000], ["M9", 20.184, 175.000], ["M9", 20.184, 225.000], ["M9", 20.184, 275.000], ["M9", 80.184, 25.000], ["M9", 80.184, 75.000], ["M9", 80.184, 125.000], ["M9", 80.184, 175.000], ["M9", 80.184, 225.000], ["M9", 80.184, 275.000], ["M9", 120.184, 25.000], ["M9", 120.184, 75.000], ["M9", 120.184, 125.000], ["M9", 120.184, 175.000], ["M9", 120.184, 225.000], ["M9", 120.184, 275.000], ["M9", 180.184, 25.000], ["M9", 180.184, 75.000], ["M9", 180.184, 125.000], ["M9", 180.184, 175.000], ["M9", 180.184, 225.000], ["M9", 180.184, 275.000], ["M9", 220.184, 25.000], ["M9", 220.184, 75.000], ["M9", 220.184, 125.000], ["M9", 220.184, 175.000], ["M9", 220.184, 225.000], ["M9", 220.184, 275.000], ["M9", 280.184, 25.000], ["M9", 280.184, 75.000], ["M9", 280.184, 125.000], ["M9", 280.184, 175.000], ["M9", 280.184, 225.000], ["M9", 280.184, 275.000], ["M9", 320.184, 25.000], ["M9", 320.184, 75.000], ["M9", 320.184, 125.000], ["M9", 320.184, 175.000], ["M9", 320.184, 225.000], ["M9", 320.184, 275.000], ["M9", 380.184, 25.000], ["M9", 380.184, 75.000], ["M9", 380.184, 125.000], ["M9", 380.184, 175.000], ["M9", 380.184, 225.000], ["M9", 380.184, 275.000], ["M9", 420.184, 25.000], ["M9", 420.184, 75.000], ["M9", 420.184, 125.000], ["M9", 420.184, 175.000], ["M9", 420.184, 225.000], ["M9", 420.184, 275.000], ["M9", 480.184, 25.000], ["M9", 480.184, 75.000], ["M9", 480.184, 125.000], ["M9", 480.184, 175.000], ["M9", 480.184, 225.000], ["M9", 480.184, 275.000], ["M9", 520.184, 25.000], ["M9", 520.184, 75.000], ["M9", 520.184, 125.000], ["M9", 520.184, 175.000], ["M9", 520.184, 225.000], ["M9", 520.184, 275.000]]
sources.VSS = [["M9", 50.184, 25.000], ["M9", 50.184, 75.000], ["M9", 50.184, 125.000], ["M9", 50.184, 175.000], ["M9", 50.184, 225.000], ["M9", 50.184, 275.000], ["M9", 90.184, 25.000], ["M9", 90.184, 75.000], ["M9", 90.184, 125.000], ["M9", 90.184, 175.000], ["M9", 90.184, 225.000], ["M9", 90.184, 275.000], ["M9", 150.184, 25.000], ["M9", 150.184, 75.000], ["M9", 150.184, 125.000], ["M9", 150.184, 175.000], ["M9", 150.184, 225.000], ["M9", 150.184, 275.000], ["M9", 190.184, 25.000], ["M9", 190.184, 75.000], ["M9", 190.184, 125.000], ["M9", 190.184, 175.000], ["M9", 190.184, 225.000], ["M9", 190.184, 275.000], ["M9", 250.184, 25.000], ["M9", 250.184, 75.000], ["M9", 250.184, 125.000], ["M9", 250.184, 175.000], ["M9", 250.184, 225.000], ["M9", 250.184, 275.000], ["M9", 290.184, 25.000], ["M9", 290.184, 75.000], ["M9", 290.184, 125.000], ["M9", 290.184, 175.000], ["M9", 290.184, 225.000], ["M9", 290.184, 275.000], ["M9", 350.184, 25.000], ["M9", 350.184, 75.000], ["M9", 350.184, 125.000], ["M9", 350.184, 175.000], ["M9", 350.184, 225.000], ["M9", 350.184, 275.000], ["M9", 390.184, 25.000], ["M9", 390.184, 75.000], ["M9", 390.184, 125.000], ["M9", 390.184, 175.000], ["M9", 390.184, 225.000], ["M9", 390.184, 275.000], ["M9", 450.184, 25.000], ["M9", 450.184, 75.000], ["M9", 450.184, 125.000], ["M9", 450.184, 175.000], ["M9", 450.184, 225.000], ["M9", 450.184, 275.000], ["M9", 490.184, 25.000], ["M9", 490.184, 75.000], ["M9", 490.184, 125.000], ["M9", 490.184, 175.000], ["M9", 490.184, 225.000], ["M9", 490.184, 275.000]]
