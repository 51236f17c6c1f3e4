# Sourced by flow/tile/views.tcl and flow/node/views.tcl before the timing
# model is written (VIEW_SETTINGS_TCL). laypnr's model writer otherwise adds
# a margin for gate inputs that a reset in the parent could switch together
# (STA-3432, "The model lowers the slew limits of the ports before them").
# Neither the blocks' own timing nor sign-off counts that effect, and at the
# node it put the SS view's clk minimum period at 1046.4 ps, its clk slew
# limit at 32 ps and channel_row_valid's hold 3.7 to 6 ps over the netlist's.
set_joint_inputs 0
