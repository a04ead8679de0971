# Timing view settings of laypnr

# Time inputs of a gate that share a net one by one
# laypnr times them as switching together by default, which the sign-off
# timer and the model comparison do not. That added 7.6 ps at SS on an
# OA332 with three inputs on one net in the install_cmd_valid setup arc.
set_joint_inputs 0
