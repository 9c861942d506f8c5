design = "design.json"

# A second build folder can be judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/markab/synth/markab.v"
def = "$build/markab/final/markab.def"
gds = "$build/markab/final/markab.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "write_buffer"
lef = "$build/write_buffer/views/write_buffer.lef"
gds = "$build/write_buffer/final/write_buffer.gds"
lib = { slow = "$build/write_buffer/views/write_buffer_slow.lib", typical = "$build/write_buffer/views/write_buffer_typical.lib", fast = "$build/write_buffer/views/write_buffer_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/markab/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/markab/shift.sdc"]

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]"]
reason = "the byte enables select bytes within a beat and configuration registers are indexed by addr[7:2], so the two lowest address bits are never read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the RTL ties the scan outputs low"
