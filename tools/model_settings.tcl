# The router times the inputs of one gate that carry the same signal as
# switching together (set_joint_inputs 1, its default), which OpenSTA does not.
# Models written that way read up to 38 ps more hold slack in OpenSTA than
# flat timing at inputs such as fft_bin[9], so they are written without it.
set_joint_inputs 0
