include = "signoff/tcm_top.limits.toml"
design = "designs/tcm_top.json"
patience = 4

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.v"]
