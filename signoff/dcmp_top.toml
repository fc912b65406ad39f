include = "signoff/dcmp_top.limits.toml"
design = "designs/dcmp_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
