# the views time a gate's inputs one by one, as sign-off's timer does: laypnr's default, inputs that switch
# together, puts some hold times of the models up to 38 ps above the block's as sign-off times it
set_joint_inputs 0

source [file join [file dirname [info script]] stage_checks.tcl]
