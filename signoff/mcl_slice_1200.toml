include = ["signoff/mcl_slice_1200.limits.toml", "signoff/mcl_slice_1200.grade.toml", "signoff/mcl_slice.common.toml"]

[files]
synth = "build/1200/mcl_slice/synth/mcl_slice.v"
def = "build/1200/mcl_slice/final/mcl_slice.def"
gds = "build/1200/mcl_slice/final/mcl_slice.gds"
