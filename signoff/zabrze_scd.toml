# Zabrze-SCD sign-off configuration
include = ["signoff/zabrze_scd.limits.toml", "signoff/zabrze_scd_block.toml"]
design = "design.json"

# Flow results
[files]
synth = "build/flow/synth/zabrze_scd.v"
odb = "build/flow/final/zabrze_scd.odb"
gds = "build/flow/final/zabrze_scd.gds"
