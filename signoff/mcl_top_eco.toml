include = ["signoff/mcl_top.limits.toml", "signoff/mcl_top.sources.toml", "signoff/mcl_top.grade.toml", "signoff/mcl_top.common.toml"]

[files]
synth = "build/mcl_top/synth/mcl_top.v"
def = "build/mcl_top/eco/mcl_top.def"
gds = "build/mcl_top/eco/mcl_top.gds"

[[macro]]
name = "mcl_slice"
lef = "build/mcl_slice/eco_views/mcl_slice.lef"
gds = "build/mcl_slice/eco/mcl_slice.gds"
lib = { slow = "build/mcl_slice/eco_views/mcl_slice_SS.lib", typical = "build/mcl_slice/eco_views/mcl_slice_TT.lib", fast = "build/mcl_slice/eco_views/mcl_slice_FF.lib" }
report = "build/signoff/mcl_slice_eco/report.json"

# The IR ECO adds VSS straps on M9 and vias from M8 to M9 at the north end of
# the west arm. Cells, clock tree and every wire from M1 to M7 stay as the
# closed route left them.
[frozen]
start = "build/mcl_top/final/mcl_top.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"]
reason = "a metal-only ECO on the supply: new M9 stripes and bars and V8 via arrays on VSS"

# The ECO's own targets: the drop within the top's share with room to spare,
# and no more than 5 ps of the closed route's setup slack (+26.3 ps) and 2 ps
# of its hold slack (+10.2 ps) given away
[[goal]]
figure = "ir_drop_pct"
max = 1.8

[[goal]]
figure = "setup_slack_ns"
min = 0.0213

[[goal]]
figure = "hold_slack_ns"
min = 0.0082
