# ==============================================================================
# marcy_syn_d.toml - sign-off configuration of revision D
# ==============================================================================

include = "signoff/marcy_syn_b.limits.toml"
name    = "marcy_syn-d"
design  = "eco/rev_d/design.json"

# As for the base, the mutant proofs and the decks get twice the stock time-out.
patience = 2

# The netlist is revision D's own synthesis of its patched RTL.
[files]
synth = "build/marcy_syn/eco_c/eco_d/1_synth.v"
def   = "build/marcy_syn/eco_c/eco_d/12_final.def"
gds   = "build/marcy_syn/eco_c/eco_d/12_final.gds"

# ------------------------------------------------------------------------------
# Frozen revision C
# ------------------------------------------------------------------------------
# A metal-only change: every cell of revision C, spares and fill included,
# keeps its master and place, and the wiring above Metal3 is revision C's.
[frozen]
start  = "build/marcy_syn/eco_c/12_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopVia1", "TopMetal1"]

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
reason = "outside pins, asserted asynchronously and released through a reset synchronizer of each clock that they reset: core_rst_n through core_clk's, ring_rst_n through ring_clk's and, for the status handshake's source side, through one of core_clk"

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
# Decks
# ------------------------------------------------------------------------------
# As for the base: the kit's extra rules run on one core for over an hour on
# this die, and a release run of over 10,000 cells leaves them out.
[decks]
extra_rules = false
