include = "signoff/cpr.limits.toml"
design = "design.json"

# the revision rehearsal's scratch copy, judged by the decks alone (make revision-rehearsal)
[files]
synth = "build/revision/results/ihp-sg13g2/cpr/base/revision.v"
def = "build/revision/results/ihp-sg13g2/cpr/base/6_final.def"
gds = "build/revision/results/ihp-sg13g2/cpr/base/6_final_filled.gds"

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

[decks]
extra_rules = false
