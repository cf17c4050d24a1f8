# Router settings of the timing model sessions

# Time the inputs of a gate that carry one signal one by one
# This is how the sign-off's timer times every gate. The router's default
# times them as switching together, which its model writer also applies to
# registers that the block's resets change at once.
proc model_inputs_one_by_one {} {
  set_joint_inputs 0
}

# Time them as switching together, the router's default
proc model_inputs_together {} {
  set_joint_inputs 1
}
