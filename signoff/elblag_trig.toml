include = "signoff/elblag_trig.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/elblag_trig.synth.v"
odb = "build/flow/final/elblag_trig.odb"
gds = "build/flow/final/elblag_trig.gds"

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
