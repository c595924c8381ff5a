# =============================================================================
# bfe_top.toml : sign-off configuration of the top level
# =============================================================================
include = ["signoff/bfe_top.limits.toml", "signoff/bfe_top.sources.toml"]
design  = "designs/bfe_top.json"

[vars]
tile_views = "build/bfe_tile/views"
top_build  = "build/bfe_top"

# Layout from make top-gds
[files]
synth = "build/bfe_top/1_synth.v"
odb   = "$top_build/8_final.odb"
gds   = "$top_build/8_final.gds"

# Committed hand-off views (make handoff) against the ones just built
[[rebuilt]]
committed = "views/bfe_top.lef"
built     = "build/bfe_top/views/bfe_top.lef"

[[rebuilt]]
committed = "views/bfe_top_*.lib"
built     = "build/bfe_top/views/bfe_top_*.lib"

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

# Chains 0 to 3 enter the top's segment from the last tile, and chain 4
# leaves the top, through a latch open while the clock is low.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between the last tile and the top's chain segments, at the end of the pclk chain and on links between distant clock branches, transparent while the clock is low"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the two low address bits are not decoded, and no writable field lies above bit 15"

# Chains 0 to 3 enter the first tile straight from scan_in, as the RTL
# connects them. In func scan_in has a false path, and inside the tile it
# reaches only SI pins of scan flops, which take D while scan_en is held
# at 0.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["g_tile[*].u_tile.scan_in"]
modes  = ["func"]
reason = "scan chain heads: scan_in reaches only the first tile's SI pins, unused while scan_en is 0; shift times them"

# Crossings between clk and pclk (doc/top.rst 5)
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.busy_launch", "u_cdc.read_acknowledge", "u_cdc.read_request", "u_cdc.shadow_valid", "u_cdc.sv_owned_launch",
          "u_cdc.u_cfg.acknowledge", "u_cdc.u_cfg.request", "u_cdc.u_cmd.acknowledge", "u_cdc.u_cmd.request",
          "u_cdc.u_event.acknowledge", "u_cdc.u_event.request", "u_h_in.drop"]
reason = "handshake requests and acknowledges, status bits and the drop flag, each through a bfe_sync2"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_sync.first_stage_n"]
modes  = ["func"]
reason = "core reset pin, synchronized for assertion and release by bfe_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_ctrl.u_apb_sync.first_stage_n", "u_reset_ctrl.u_apb_core_sync.first_stage_n"]
modes  = ["func"]
reason = "APB reset pin, synchronized for assertion and release by a bfe_reset_sync on pclk and one on clk"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.u_apb_sync.second_stage_n", "u_reset_ctrl.u_core_sync.second_stage_n"]
modes  = ["func"]
reason = "each domain's synchronized reset reaches the other domain only through a bfe_sync2 (APB reset indicator, CORE_RESET status)"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.u_cfg.dst_data"]
to     = ["u_cdc.shadow_nb", "u_cdc.shadow_sweeps", "u_cdc.shadow_threshold"]
reason = "CTRL and THRESHOLD held in the pclk domain, loaded into the shadow when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.address_hold"]
to     = ["u_cdc.core_address"]
reason = "core-domain read address held while its synchronized request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.u_cmd.dst_data"]
to     = ["u_cdc.cmd_pulse"]
reason = "CMD bits held in the pclk domain, taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.u_event.dst_data"]
to     = ["u_apb_regs.irq_status"]
reason = "event bits held in the clk domain, taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.error_hold", "u_cdc.read_data"]
to     = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "core-domain read data and error held with the acknowledge, read once the synchronized acknowledge is seen"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfe_top.shift.sdc"]

# Hardened tile, views written by make tile-views from its routed database.
# The early check of the top's netlist reads the placed estimate instead
# (-D tile_views=build/bfe_tile/abstract).
[[macro]]
name = "bfe_tile"
lef  = "$tile_views/bfe_tile.lef"
gds  = "build/bfe_tile/8_final.gds"
lib  = { slow = "$tile_views/bfe_tile_ss.lib", typical = "$tile_views/bfe_tile_tt.lib", fast = "$tile_views/bfe_tile_ff.lib" }

# Cell area after hold-buffer recovery: release 1.0.1's 3,851.8 um2 less
# the area of half of its 7,817 hold buffers (BUFx2, 0.0729 um2 each)
[[goal]]
figure = "cell_area_um2"
max    = 3567
