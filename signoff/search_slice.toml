include = "signoff/search_slice.limits.toml"
design = "designs/search_slice.json"

[files]
synth = "build/flow/search_slice/results/ihp-sg13g2/search_slice/base/1_2_yosys.v"
odb = "build/flow/search_slice/results/ihp-sg13g2/search_slice/base/6_final.odb"
gds = "build/flow/search_slice/results/ihp-sg13g2/search_slice/base/6_final_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/search_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/search_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/search_slice_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the rest of the chip's macros and pads, for the top's bench that tests the slice in place
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The slice's ports are registered on both sides, so each side gets 40% of the period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan is stitched after placement, so the netlist has wiring that the RTL lacks. The chains'
# ports are rewired, and in operation scan_en and test_mode are low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's clock muxes take test_mode; the slice has one clock and no mux, so nothing inside reads its copy"
