include = "signoff/boxfish_dof.limits.toml"
design = "designs/boxfish_dof.json"

[vars]
tile = "build/dof_tile"

[files]
synth = "build/boxfish_dof/1_synth.v"
odb = "build/boxfish_dof/12_final.odb"
gds = "build/boxfish_dof/boxfish_dof.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/boxfish_dof_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/boxfish_dof_shift.sdc"]

[[timing.port]]
name = "l*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "o_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "dof_tile"
lef = "$tile/dof_tile.lef"
gds = "$tile/dof_tile.gds"
lib = { slow = "$tile/dof_tile_slow.lib", typical = "$tile/dof_tile_typ.lib", fast = "$tile/dof_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains; the RTL declares the scan ports and ties the top's own scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside asynchronous reset, taken only by the two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test pins that change only between test patterns; each sign-off mode holds them by case analysis"
