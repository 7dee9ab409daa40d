# the modes of the 1.2 GHz revisions; the 1.4 GHz grade names its own
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
