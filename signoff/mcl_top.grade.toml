design = "designs/mcl_top.json"

[[mode]]
name = "func"
sdc = ["constraints/mcl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcl_top.shift.sdc"]
