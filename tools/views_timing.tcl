# Timer settings of the timing views

# Time the inputs of a gate one by one, as the sign-off timer does. By default laypnr times inputs
# that carry one signal as switching together. On run 37 that gave an OA33x2 behind snpreq_ready,
# whose A2 and A3 share a net, 8.1 ps more delay at SS and 5.3 ps at TT, and the views read that
# port's setup 5 ps early.
set_joint_inputs 0
