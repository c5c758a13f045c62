include = "signoff/gerda_imd.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final/gerda_imd.def"

[files]
synth = "build/flow/synth/gerda_imd.v"
def = "$layout"
gds = "build/flow/final/gerda_imd.gds"

[[mode]]
name = "func"
sdc = ["constraints/gerda_imd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gerda_imd.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; functional mode holds both test controls low"
