# ----------------------------------------------------------------------------
# handoff_timer.tcl  Layout tool's timer settings for the hand-off views
# ----------------------------------------------------------------------------

# Inputs of a gate that carry one signal are timed one by one, as the
# sign-off timer does. The tool's default, switching together, made the
# clock to output arc of exp_valid 5.5 ps slower than the sign-off timer
# finds it in fast mode at SS.
set_joint_inputs 0

# A sign-off aim kept in the database would scale the figures of the views
set_signoff_aim -off
