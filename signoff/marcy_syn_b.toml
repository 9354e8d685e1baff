# ==============================================================================
# marcy_syn_b.toml - sign-off configuration of revision B
# ==============================================================================

include = "signoff/marcy_syn_b.limits.toml"
name    = "marcy_syn-b"
design  = "design.json"

# The netlist is the base synthesis, since the ECO changes no function.
[files]
synth = "build/marcy_syn/1_synth.v"
def   = "build/marcy_syn/eco_b/12_final.def"
gds   = "build/marcy_syn/eco_b/12_final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------
[frozen]
start  = "build/marcy_syn/12_final.def"
keep   = ["ports", "outline", "clock_tree", "logic", "placement"]
reason = "revision B is an ECO on the routed base that moves the syndrome pins and may only size and buffer the stream and ciphertext paths"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/marcy_syn_b_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marcy_syn_b_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every register's reset pin from the port while the clocks are stopped"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizer of their own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*_sync.req_q", "*_sync.ack_q"]
reason = "request and acknowledge of the four-phase handshakes between core_clk and ring_clk, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["*_sync.hold_q"]
reason = "handshake data, loaded before the request rises and held until the acknowledge returns, captured when the synchronized request is seen"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock to the other"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Share of the base cells that the ECO added, resized or moved, in percent
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 4.0

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
# As for the base: the kit's extra rules run on one core for over an hour on
# this die, and a release run of over 10,000 cells leaves them out.
[decks]
extra_rules = false
