# Keep the declared state codes

# Synthesis otherwise recodes the AHB slave's two state machines to one-hot ("mapping auto encoding to
# `one-hot` for this FSM"), and the netlist then no longer matches the RTL register by register.
setattr -set fsm_encoding "\"none\"" scd_ahb_slave*/w:core_state scd_ahb_slave*/w:phase
