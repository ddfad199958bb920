include = "signoff/hdbtrx_common.toml"
design = "design.json"

[files]
synth = "build/hdbtrx/synth.v"
odb = "build/hdbtrx/final.odb"
gds = "build/hdbtrx/final.gds"
