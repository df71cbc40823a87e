include = "signoff/barito_link.limits.toml"
design = "designs/barito_link.json"

[files]
synth = "build/barito_link/1_synth.v"
def = "build/barito_link/final.def"
gds = "build/barito_link/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/barito_sram_model.v", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/barito_link_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/barito_link_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barito_link_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow after the floorplan"
