include = "signoff/elblag_trig.limits.toml"
design = "build/eco1/design.json"

# Time-outs of the tools, for a 2.95 x 1.48 mm die with twelve SRAMs
patience = 4

# The base whose final database ECO 1 starts from (make ECO_BASE_FLOW)
[vars]
base = "build/flow"

[files]
synth = "build/eco1/flow/synth/elblag_trig.synth.v"
odb = "build/eco1/flow/final/elblag_trig.odb"
gds = "build/eco1/flow/final/elblag_trig.gds"

# ECO 1 only adds the rounding logic beside the carrier loop's term
# registers and reconnects their data inputs. The patch reuses the base's
# shifter outputs, so no start cell moves, and on the base of release 1.3
# it removes none.
[frozen]
start = "$base/final/elblag_trig.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "ECO 1 on the routed base keeps its ports, pins and outline, its clock tree and every placed cell, SRAMs included, and only adds cells"

# An ECO adds or moves at most 150 cells
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 150

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports and functional ports in the modes the locked budgets leave open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_iq_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "m_cap_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and ring_clk trees"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_request", "u_config_cdc.config_acknowledge", "u_config_cdc.load_request", "u_config_cdc.main_seen", "u_config_cdc.config_load", "u_config_cdc.main_ready", "u_config_cdc.status_request", "u_config_cdc.status_acknowledge"]
reason = "handshake requests and acknowledges between clk and ring_clk, each through a two-flop sync_cell (stage1, q)"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_transfer"]
reason = "the ring side holds config_transfer from request to acknowledge, and the main side copies it into config_active through u_config_active_gate, enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_transfer"]
reason = "the main side holds status_transfer from request to acknowledge, and the ring side copies it into status_copy through u_status_copy_gate, enabled by the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync (u_main_reset, u_ring_reset)"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the reset pins reach the flip-flops directly, and the tester holds them still while it shifts"

# The extra rules of the kit's deck take over an hour on this die, so they
# run apart from sign-off in a copy of this file that turns them on (make
# extra-drc and its ECO forms), as the density rules do (make density-drc).
[decks]
extra_rules = false
