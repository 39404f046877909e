# Zabrze-SCD ECO 1 sign-off configuration
include = ["signoff/zabrze_scd_eco1.limits.toml", "signoff/zabrze_scd_block.toml"]
design = "build/eco1/src/design.json"

# ECO results on the release 1.1 database
[files]
synth = "build/eco1/synth/zabrze_scd.v"
odb = "build/flow/eco1/zabrze_scd.odb"
gds = "build/flow/eco1/zabrze_scd.gds"

# Release 1.1 layout kept under the ECO
[frozen]
start = "build/flow/final/zabrze_scd.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds the DROPPED saturation gates to the signed-off 1.1 layout and changes nothing else that was placed"

# ECO size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 600
