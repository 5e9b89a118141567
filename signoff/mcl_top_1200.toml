include = ["signoff/mcl_top_1200.limits.toml", "signoff/mcl_top.sources.toml", "signoff/mcl_top_1200.grade.toml", "signoff/mcl_top.common.toml"]

[files]
synth = "build/1200/mcl_top/synth/mcl_top.v"
def = "build/1200/mcl_top/final/mcl_top.def"
gds = "build/1200/mcl_top/final/mcl_top.gds"

[[macro]]
name = "mcl_slice"
lef = "build/1200/mcl_slice/views/mcl_slice.lef"
gds = "build/1200/mcl_slice/final/mcl_slice.gds"
lib = { slow = "build/1200/mcl_slice/views/mcl_slice_SS.lib", typical = "build/1200/mcl_slice/views/mcl_slice_TT.lib", fast = "build/1200/mcl_slice/views/mcl_slice_FF.lib" }
report = "build/1200/signoff/mcl_slice_1200/report.json"
