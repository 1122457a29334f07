# INPUTS SWITCHING TOGETHER
# laypnr times the inputs of a gate that one signal drives as switching
# together (set_joint_inputs 1, its default), which read the de-precoder's
# AO and OA gates up to half again slower than sign-off's timer, which takes
# one input at a time. The flow times each input alone, as sign-off does.
set_joint_inputs 0
