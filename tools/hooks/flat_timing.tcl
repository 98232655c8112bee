# Sign-off times each input of a gate alone, as the Liberty tables were made,
# so the flat run does too.
set_joint_inputs 0
puts "flat timing: the inputs of a gate are timed one at a time"
