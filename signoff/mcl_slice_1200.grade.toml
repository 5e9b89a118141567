design = "designs/mcl_slice_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/mcl_slice.func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/mcl_slice.shift.sdc"]
vars = { GRADE = "1200" }

# Slice pins: the wire from the corner takes 60% of the core period in both modes, as derived in the flow's port constraints
[[timing.port]]
name = ["fq_*", "xq_*", "fr_*", "xr_*", "rst_n", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
