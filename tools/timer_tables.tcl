# table delays alone: the timer adds no delay where it takes two inputs of a gate to switch together
set_joint_inputs 0
