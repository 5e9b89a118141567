include = ["signoff/mcl_top.limits.toml", "signoff/mcl_top.sources.toml", "signoff/mcl_top.grade.toml", "signoff/mcl_top.common.toml"]

[files]
synth = "build/mcl_top/synth/mcl_top.v"
def = "build/mcl_top/final/mcl_top.def"
gds = "build/mcl_top/final/mcl_top.gds"

[[macro]]
name = "mcl_slice"
lef = "build/mcl_slice/views/mcl_slice.lef"
gds = "build/mcl_slice/final/mcl_slice.gds"
lib = { slow = "build/mcl_slice/views/mcl_slice_SS.lib", typical = "build/mcl_slice/views/mcl_slice_TT.lib", fast = "build/mcl_slice/views/mcl_slice_FF.lib" }
