[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/barito_sram_model.v", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# The routing-table macro of the top appears only in the testbench, which tests the partition where it
# stands.
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/barito_sram_model.v", "tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/barito_link_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/barito_link_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barito_link_shift.sdc"]

# PORT BUDGETS
# Derived from the top floorplan in the specification, section Port budgets.
[[timing.port]]
name = "link_*"
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "in*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "time_next*"
input_ns = [0.0, 2.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "idle"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.6]

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["in0_data[2]", "in0_data[3]", "in0_data[4]", "in0_data[5]", "in0_data[6]", "in1_data[2]", "in1_data[3]", "in1_data[4]", "in1_data[5]", "in1_data[6]", "in2_data[2]", "in2_data[3]", "in2_data[4]", "in2_data[5]", "in2_data[6]", "in3_data[2]", "in3_data[3]", "in3_data[4]", "in3_data[5]", "in3_data[6]"]
reason = "input event bits 6:2 are reserved and not carried, as the interface specification states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow after the floorplan"

