design = "designs/write_buffer.json"

# A second build folder can be judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/write_buffer/synth/write_buffer.v"
def = "$build/write_buffer/final/write_buffer.def"
gds = "$build/write_buffer/final/write_buffer.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/write_buffer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/write_buffer/shift.sdc"]

# PARTITION PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Entry numbers on the ports carry six bits for depths up to 48, and a depth of 32 reads
# only five.
[[allow]]
what = "unread_input"
names = ["fill_entry[5]", "gnt_entry[5]"]
reason = "entry ports are six bits wide for depths up to 48, and the chosen depth of 32 reads the low five"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the RTL ties the scan outputs low"
