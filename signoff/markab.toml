include = "signoff/markab.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/markab/synth/markab.v"
def = "build/markab/final/markab.def"
gds = "build/markab/final/markab.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "write_buffer"
lef = "build/write_buffer/views/write_buffer.lef"
gds = "build/write_buffer/final/write_buffer.gds"
lib = { slow = "build/write_buffer/views/write_buffer_slow.lib", typical = "build/write_buffer/views/write_buffer_typ.lib", fast = "build/write_buffer/views/write_buffer_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/markab/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/markab/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the RTL ties the scan outputs low"
