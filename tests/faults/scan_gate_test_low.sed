# ==============================================================================
# scan_gate_test_low.sed
# Deliberate test bug: gate test enable tied low
# ==============================================================================

# The chains stay whole, so only the shift simulation can see that the
# accumulators stop whenever the gate's functional enable is low.
/^ *ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\accumulator_gate\/icg /,/;/s/\.SE([^)]*)/.SE(1'b0)/
