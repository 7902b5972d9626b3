# ------------------------------------------------------------------
# pnr_hooks.tcl   Router commands beyond OpenROAD's, for the flow
# ------------------------------------------------------------------

# Repairs buffer resets, memory inputs and wires over the memories
# against crosstalk unless this part is off, which no limit asks for
# and which crowds the routes. laypnr keeps it in the database.
proc quiet_repairs {} {
  set_signoff_parts -noise_cures 0
}

# Nets that the routers keep to a range of layers, such as the clock
# trunk on Metal5 and TopMetal1.
proc keep_to_layers {nets range} {
  set_net_routing -layers $range $nets
}

# Setup, hold and limits repaired on extracted wires after detailed
# routing, with the touched nets routed and extracted again.
proc repair_routed {setup_margin hold_margin limit_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -cap_margin $limit_margin -slew_margin $limit_margin]
}

# Port buffers stay through every later repair, which would otherwise
# take out those that gain no time. Kept in the database.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Inputs of a gate that carry one signal are timed one by one, as the
# block's own timing reports and sign-off's slack time them. The
# router's model writer otherwise times them as switching together,
# which only the timing model would then hold.
proc inputs_one_by_one {} {
  set_joint_inputs 0
}
