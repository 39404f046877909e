# Zabrze-SCD ECO 2 sign-off configuration
include = ["signoff/zabrze_scd_eco2.limits.toml", "signoff/zabrze_scd_block.toml"]
design = "build/eco2/src/design.json"

# ECO results on the release 1.2 database
[files]
synth = "build/eco2/synth/zabrze_scd.v"
odb = "build/flow/handshake_eco/zabrze_scd.odb"
gds = "build/flow/handshake_eco/zabrze_scd.gds"

# Release 1.2 layout kept under the ECO
[frozen]
start = "build/flow/eco1/zabrze_scd.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ahb.u_sync_fabric_echo.q$_DFF_PN0_", "u_ahb.u_sync_fabric_echo.stage1$_DFF_PN0_"]
reason = "ECO 2 adds the fabric reset echo to the signed-off 1.2 layout and changes nothing else that was placed. The two echo flops are new sinks on an existing hclk leaf, the only change to the clock tree"

# Fabric reset echoed back to the fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_sync_fabric_alive.q"]
reason = "the core's copy of the fabric-alive level returns through u_sync_fabric_echo; the fabric holds fabric_alive low until the echo reads low and the channel busy until it reads high again"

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
