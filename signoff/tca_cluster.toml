include = "signoff/tca_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/tca_cluster/synth/1_synth.v"
odb = "build/tca_cluster/final/6_final.odb"
gds = "build/tca_cluster/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
