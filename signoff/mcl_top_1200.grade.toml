design = "designs/mcl_top_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/mcl_top.func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/mcl_top.shift.sdc"]
vars = { GRADE = "1200" }
