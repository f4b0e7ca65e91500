# Sign-off's timer takes each input of a gate on its own. laypnr by default takes two inputs that carry one net as
# switching together, which moves the test clock muxes (one clock on two inputs) by 4 to 7 ps at SS.
set_joint_inputs 0
