# Timer settings of the model sessions, by laypnr's own commands

# laypnr times two inputs of a gate that share a net as switching together,
# which made an early edge through AO332x1 (A2 and A3 on one net, on the
# apb_paddr paths to apb_pslverr) 17 ps faster at SS and the model's hold
# at those inputs that much larger. Sign-off's timer and the model check
# take such inputs one by one.
set_joint_inputs 0
