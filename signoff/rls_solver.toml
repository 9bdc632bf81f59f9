include = ["signoff/rls_solver.limits.toml", "signoff/rls_solver.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/rls_solver/synth/rls_solver.v"
def = "build/rls_solver/final.def"
gds = "build/rls_solver/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rls_solver_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rls_solver_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rls_solver_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "rls_tile"
lef = "build/rls_solver/tile/rls_tile.lef"
gds = "build/rls_solver/tile/rls_tile.gds"
lib = { slow = "build/rls_solver/tile/rls_tile_slow.lib", typical = "build/rls_solver/tile/rls_tile_typical.lib", fast = "build/rls_solver/tile/rls_tile_fast.lib" }

# both resets are asynchronous at the pins and enter plain flop chains in their own domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
stages = 3
reason = "outside reset pins, synchronized on both edges by the reset synchronizer of their domain"

# in the test modes the synchronizers are bypassed and the tester drives the resets from the pins
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["capture", "shift"]
reason = "scan_mode selects the reset pin past the synchronizer, so the tester controls reset directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four scan chains are stitched by location after the first global placement"

# the slave takes word addresses only
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1:0 are ignored, as the interface specification states under AXI4-Lite slave"

# release 1.1 power goal for the block, tiles included, at the workload, TT
[[goal]]
figure = "power_mw"
max = 211
