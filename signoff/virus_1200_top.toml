include = ["signoff/mcl_top.sources.toml", "signoff/mcl_top_1200.grade.toml", "signoff/mcl_top.common.toml"]
kind = "block"
kit = "asap7"

# The virus run at the grade's period. The locked limits name the bench's
# run test=virus, which keeps the bench's own 888 ps, so the grade's power
# and IR drop are measured here, against the levels' shares as limits.
[power]
corner = "SS"
workload = "test=virus,period_ns=0.833"
macro_mw = { mcl_slice = 11.03 }        # the slice's own virus run at 833 ps (virus_1200_slice_eco)

[limits]
ir_drop_pct = 1.9                   # the top's share at 1.0 x virus power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[files]
synth = "build/1200/mcl_top/synth/mcl_top.v"
def = "build/1200/mcl_top/final/mcl_top.def"
gds = "build/1200/mcl_top/final/mcl_top.gds"

[[macro]]
name = "mcl_slice"
lef = "build/1200/mcl_slice/views/mcl_slice.lef"
gds = "build/1200/mcl_slice/final/mcl_slice.gds"
lib = { slow = "build/1200/mcl_slice/views/mcl_slice_SS.lib", typical = "build/1200/mcl_slice/views/mcl_slice_TT.lib", fast = "build/1200/mcl_slice/views/mcl_slice_FF.lib" }
report = "build/1200/signoff/virus_1200_slice/report.json"
