# =============================================================================
# bfe_tile.toml : sign-off configuration of the SVD tile
# =============================================================================
include = "signoff/bfe_tile.limits.toml"
design  = "designs/bfe_tile.json"

# Layout from make tile-gds
[files]
synth = "build/bfe_tile/1_synth.v"
odb   = "build/bfe_tile/8_final.odb"
gds   = "build/bfe_tile/8_final.gds"

# Committed hand-off views (make handoff) against the ones just built
[[rebuilt]]
committed = "views/bfe_tile.lef"
built     = "build/bfe_tile/views/bfe_tile.lef"

[[rebuilt]]
committed = "views/bfe_tile_*.lib"
built     = "build/bfe_tile/views/bfe_tile_*.lib"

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

# Each chain leaves the tile through a latch that is open while clk is
# low, so that the first flop of the next tile's chain, clocked later by
# the top's tree, cannot catch the same edge's data. The chains reordered
# along the tree also take such a latch where a link crosses between
# branches whose arrivals differ widely.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches at the four chain ends and on links between distant clock branches, transparent while clk is low"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bfe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfe_tile.shift.sdc"]

# Tile port budgets, 40% of the period inside the tile
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Cell area after hold-buffer recovery: release 1.0.1's 8,317.2 um2 less
# the area of half of its 2,193 hold buffers (BUFx2, 0.0729 um2 each)
[[goal]]
figure = "cell_area_um2"
max    = 8237
