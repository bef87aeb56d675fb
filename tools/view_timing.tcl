# The router times the inputs of a gate that share one net as switching
# together, where OpenSTA, which reads the views, times each on its own.
set_joint_inputs 0
