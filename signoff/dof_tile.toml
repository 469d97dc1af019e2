include = "signoff/dof_tile.limits.toml"
design = "designs/dof_tile.json"

[vars]
build = "build/dof_tile"

[files]
synth = "$build/1_synth.v"
odb = "$build/12_final.odb"
gds = "$build/dof_tile.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dof_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dof_tile_shift.sdc"]

# The top gets 60% of the period on every tile port path but the reset, where it gets 40%.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_2"
load_ff = 10

# The line buffers of the top's part of the bench
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains; the RTL declares the scan ports and ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile keeps the test_mode pin of the common test port list; it has no reset synchronizer or clock mux of its own, so nothing inside reads it"
