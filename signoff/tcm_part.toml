include = "signoff/tcm_part.limits.toml"
design = "designs/tcm_part.json"
patience = 2

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.v"]
