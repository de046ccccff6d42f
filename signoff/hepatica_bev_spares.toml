# ==============================================================================
# hepatica_bev_spares.toml    Sign-off of release 1.4, the spare-cell base
# ==============================================================================

# Release 1.0's limits under the base's name. The design file is that of the
# base's source copy, which make writes into the base's build folder: release
# 1.1's sources and bench.
include = "signoff/hepatica_bev_spares.limits.toml"
design  = "$build/source/design.json"

# Another build folder can be judged with -D build=FOLDER
[vars]
build = "build/hepatica_bev_spares"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Evidence grid (4) and remap table (3)
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Band partial sums (1)
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# In-flight weights (3)
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches 17 chains by place; the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.x_req", "u_control.x_ack", "u_control.frame_done_toggle", "u_control.error_pending"]
reason = "request and acknowledge of the register handshake, the frame-done toggle and the error level, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.x_addr", "u_ahb.x_write", "u_ahb.x_wdata"]
reason = "held stable with the request; the core loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.x_rdata", "u_control.x_err"]
reason = "held stable with the acknowledge; the fabric side reads them only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.*"]
modes  = ["func"]
reason = "the fabric releases hresetn synchronously to hclk, as AHB-Lite requires, so it resets the slave directly and its release is timed as an hclk input (recovery and removal); a synchronizer would lose the first transfer after reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
modes  = ["func"]
reason = "core_rst_n is released through a reset_sync in each domain, and each domain also takes the other's reset as a level through a sync_2ff, used as data"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses every reset_sync so that the tester drives the resets, and holds them still while shifting"

# ------------------------------------------------------------------------------
# Allowed structures
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "the slave serves 32-bit transfers only, so the byte lanes of the address are not decoded; burst type and protection carry nothing that it uses, and htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which a zero-wait slave answers alike (AHB-Lite allows a slave to ignore them)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.4/hepatica_bev.lef"
built     = "$build/views/hepatica_bev.lef"

[[rebuilt]]
committed = "views/1.4/hepatica_bev_slow.lib"
built     = "$build/views/hepatica_bev_slow.lib"

[[rebuilt]]
committed = "views/1.4/hepatica_bev_fast.lib"
built     = "$build/views/hepatica_bev_fast.lib"

[[rebuilt]]
committed = "views/1.4/hepatica_bev_func.sdc"
built     = "$build/views/hepatica_bev_func.sdc"

[[rebuilt]]
committed = "views/1.4/hepatica_bev_shift.sdc"
built     = "$build/views/hepatica_bev_shift.sdc"

[[rebuilt]]
committed = "views/1.4/hepatica_bev_spares.tsv"
built     = "$build/views/hepatica_bev_spares.tsv"
