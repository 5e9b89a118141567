[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"

# Clock driver
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Coverage: state codes that no input reaches
[[coverage.exclude]]
module = "mcl_slice_table"
text = ["default: begin"]
reason = "state resets to TABLE_IDLE and is only ever assigned one of the seven named codes of table_state_t, so no input reaches code 7 (the text also names the default arms of the operation and array cases, a clear and array 3, which the bench reaches)"

[[coverage.exclude]]
module = "mcl_slice_walker"
text = ["default: begin"]
reason = "walk_state resets to WALK_IDLE and is only ever assigned one of the three named codes of walk_state_t, so no input reaches code 3"
