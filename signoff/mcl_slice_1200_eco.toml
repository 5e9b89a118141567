include = ["signoff/mcl_slice_1200.limits.toml", "signoff/mcl_slice_1200.grade.toml", "signoff/mcl_slice.common.toml"]

[files]
synth = "build/1200/mcl_slice/synth/mcl_slice.v"
def = "build/1200/mcl_slice/eco/mcl_slice.def"
gds = "build/1200/mcl_slice/eco/mcl_slice.gds"

# The IR ECO moves the three SRAM clock drivers onto strap pairs and routes
# their nets again; every other cell is locked while the rows are legalized.
[frozen]
start = "build/1200/mcl_slice/final/mcl_slice.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_field_ram.u_macro_clock", "u_cross_ram.u_macro_clock", "u_over_ram.u_macro_clock"]
reason = "the IR ECO moves each SRAM's clock driver out of the short row beside the macro's corner onto the nearest M5 strap pair; the drivers' moves are the change itself"

# The ECO's own targets: a drop of at most 0.30%, and no more than 10 ps of
# the closed route's setup slack (+96.5 ps) and 3 ps of its hold slack
# (+8.3 ps) given away
[[goal]]
figure = "ir_drop_pct"
max = 0.30

[[goal]]
figure = "setup_slack_ns"
min = 0.086

[[goal]]
figure = "hold_slack_ns"
min = 0.005
