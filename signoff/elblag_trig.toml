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
