# =============================================================================
# bfe_tile.toml : sign-off configuration of the SVD tile
# =============================================================================
include = "signoff/bfe_tile.limits.toml"
design  = "designs/bfe_tile.json"

[[macro]]
name  = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
