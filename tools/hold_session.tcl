# Hold session settings

# Time the inputs of a gate one at a time, as sign-off does. By default the
# router's timer lets two inputs that carry one signal switch together and
# takes that off the gate's early delay, which read one path 15.9 ps shorter
# than sign-off in run 26 (an FAx1 fed by two registers whose D is
# tied low).
set_joint_inputs 0
