include = "signoff/cpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/cpr/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/cpr/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cpr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
