# Release 1.1, the ECO on release 1.0's final layout
include = "signoff/hdbtrx_common.toml"
name = "hdbtrx-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[frozen]
start = "build/hdbtrx/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop*"]
reason = "the clock_tree item counts the 110 spare flops as added flops, though their clock pins are tied low and off the tree"
