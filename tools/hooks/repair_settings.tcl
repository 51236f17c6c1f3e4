# Sourced by every layout stage after its constraints (REPAIR_SETTINGS_TCL).
# laypnr's repairs otherwise also buffer against crosstalk on resets, on nets
# into the hardened blocks and on wires over them (RSZ-9972, "nets into or
# over blocks that need sharper edges"). No limit of the specification or
# check of sign-off asks for that: the slew, capacitance and fanout limits of
# the libraries and constraints still bind every repair.
set_signoff_parts -noise_cures 0
