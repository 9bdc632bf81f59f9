include = ["signoff/rls_tile.limits.toml", "signoff/rls_tile.sources.toml"]
design = "designs/rls_tile.json"

[files]
synth = "build/rls_tile/synth/rls_tile.v"
def = "build/rls_tile/final.def"
gds = "build/rls_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rls_tile_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rls_tile_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rls_tile_shift.sdc"]

# the top registers every tile port in the band or next to the tile, so the channel crossing gets 60% of the period
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched by location after the first global placement"

# release 1.1 power goal at the workload, TT
[[goal]]
figure = "power_mw"
max = 20.5
