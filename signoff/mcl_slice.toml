include = ["signoff/mcl_slice.limits.toml", "signoff/mcl_slice.grade.toml", "signoff/mcl_slice.common.toml"]

[files]
synth = "build/mcl_slice/synth/mcl_slice.v"
def = "build/mcl_slice/final/mcl_slice.def"
gds = "build/mcl_slice/final/mcl_slice.gds"
