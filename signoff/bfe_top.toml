# =============================================================================
# bfe_top.toml : sign-off configuration of the top level
# =============================================================================
include = "signoff/bfe_top.limits.toml"
design  = "designs/bfe_top.json"

[[macro]]
name  = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfe_top.shift.sdc"]

# Hardened tile, views written by make tile-abstract
[[macro]]
name = "bfe_tile"
lef  = "build/bfe_tile/abstract/bfe_tile.lef"
lib  = { slow = "build/bfe_tile/abstract/bfe_tile_ss.lib", typical = "build/bfe_tile/abstract/bfe_tile_tt.lib", fast = "build/bfe_tile/abstract/bfe_tile_ff.lib" }
