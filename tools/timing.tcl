# Turn off the router's extra delay for gate inputs that switch together in the timing sessions that stand
# beside sign-off, because the kit's Liberty holds no such term and sign-off counts none.
set_joint_inputs 0
