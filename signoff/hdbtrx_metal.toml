# Metal-only trial on release 1.1: the IDCODE version field set to 2 by its ties
include = "signoff/hdbtrx_common.toml"
name = "hdbtrx-metal"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
odb = "build/metal_trial/final.odb"
gds = "build/metal_trial/final.gds"

[frozen]
start = "build/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "a metal-only change moves pins between nets and keeps every cell, master and place"
