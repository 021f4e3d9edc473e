# Timer settings of the timing views

# Time the inputs of a gate one by one, as the sign-off timer does. By default laypnr times inputs
# that carry one signal as switching together, which on run 37 put 8.1 ps (SS) and 5.3 ps (TT) on
# an OA33x2 whose A2 and A3 share a net, behind snpreq_ready, so that view read setup 5 ps early.
set_joint_inputs 0
