include = ["signoff/mcl_slice_1200.grade.toml", "signoff/mcl_slice.common.toml"]
kind = "block"
kit = "asap7"

# The virus run at the grade's period. The locked limits name the bench's
# run test=virus, which keeps the bench's own 888 ps, so the grade's power
# and IR drop are measured here, against the levels' shares as limits.
[power]
corner = "SS"
workload = "test=virus,period_ns=0.833"

[limits]
ir_drop_pct = 0.5                   # the slice's share at 1.0 x virus power

[files]
synth = "build/1200/mcl_slice/synth/mcl_slice.v"
def = "build/1200/mcl_slice/eco/mcl_slice.def"
gds = "build/1200/mcl_slice/eco/mcl_slice.gds"

# The ECO's own target: a drop below the closed route's drop, with room to spare
[[goal]]
figure = "ir_drop_pct"
max = 0.30
