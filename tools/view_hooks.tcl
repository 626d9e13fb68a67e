# Router options for the hand-off views, read by flow/write_liberty.tcl

# Inputs of a gate that carry one signal are timed one at a time, as sign-off's timer does
set_joint_inputs 0
