include = "signoff/tca_tile.limits.toml"
design = "designs/tca_tile.json"

[files]
synth = "build/tca_tile/synth/1_synth.v"
odb = "build/tca_tile/final/6_final.odb"
gds = "build/tca_tile/final/6_final.gds"
