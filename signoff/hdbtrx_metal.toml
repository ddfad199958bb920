# Release 1.2, the metal-only change on release 1.1's final layout
include = "signoff/hdbtrx_common.toml"
name = "hdbtrx-metal"
design = "build/metal/design.json"

[files]
synth = "build/metal/synth/synth.v"
odb = "build/metal/final.odb"
gds = "build/metal/final.gds"

[frozen]
start = "build/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
except = ["spare_r1c3_flop0"]
reason = "the clock_tree item counts spare_r1c3_flop0 as a new sink of the link clock, because the fix takes it from its tie cells onto a leaf of the tree; it holds cs_seen_high of the SPI target"
