[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/barito_sram_model.v", "tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/barito_sram_model.v", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/barito_er_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/barito_er_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barito_er_shift.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S MODES
# In func and bist the scan pins are ordinary slow test pins, timed like the event ports. In shift every
# other port keeps a quarter of the 40 ns period, as the scan pins do.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "time_sync"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In shift the reset synchronizers are bypassed, so rst_n is timed as a scan control pin.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[allow]]
what = "unread_input"
names = ["in0_data[2]", "in0_data[3]", "in0_data[4]", "in0_data[5]", "in0_data[6]", "in1_data[2]", "in1_data[3]", "in1_data[4]", "in1_data[5]", "in1_data[6]", "in2_data[2]", "in2_data[3]", "in2_data[4]", "in2_data[5]", "in2_data[6]", "in3_data[2]", "in3_data[3]", "in3_data[4]", "in3_data[5]", "in3_data[6]"]
reason = "input event bits 6:2 are reserved and not carried, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_htrans[0]"]
reason = "AHB-Lite: only word and halfword accesses exist, so address bit 0 is never needed, and NONSEQ and SEQ transfers are served alike"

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

