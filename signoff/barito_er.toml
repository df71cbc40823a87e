include = "signoff/barito_er.limits.toml"
design = "designs/barito_er.json"

[files]
synth = "build/barito_er/1_synth.v"
def = "build/barito_er/final.def"
gds = "build/barito_er/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/barito_sram_model.v", "tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/barito_sram_model.v", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "barito_link"
lef = "build/barito_link/barito_link.lef"
gds = "build/barito_link/final.gds"
lib = { slow = "build/barito_link/barito_link_slow.lib", typical = "build/barito_link/barito_link_typ.lib", fast = "build/barito_link/barito_link_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/barito_er_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/barito_er_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barito_er_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, released through a two-stage synchronizer"

# The kit's extra rules run on one core for over an hour at this size; the release leaves them out
# above 10,000 cells too.
[decks]
extra_rules = false
