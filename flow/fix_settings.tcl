# ----------------------------------------------------------------
# fix_settings.tcl    Settings of the fix stage
# ----------------------------------------------------------------

# The fix stage reads these and no earlier stage does, so a change here
# reruns the fix stage and the stages after it only.

# Hold slack kept at each corner, in ps. Sign-off's timing of run eco-2
# read hold at FF 6 ps better than the flow's and at SS within 2 ps of
# it (runs/eco_2.rst, section 5).
set fix_hold_margin         5.0
set fix_hold_corners        {slow fast}
# Setup slack at SS that an endpoint must have for a hold buffer. The
# kit's hold buffer HB2xp67 (RVT) adds about 20 to 30 ps at FF and 38 to
# 53 ps at SS into a flip-flop pin.
set fix_setup_room          60.0
set fix_hold_buffer         HB2xp67_ASAP7_75t_R
# Slew: the kit's input limit (the Liberty max_transition, in ps), and
# the percent of it kept free. Sign-off extracts the wires with its own
# rules, so a pin just under the limit here can be over it there.
set fix_slew_limit          320.0
set fix_slew_margin         8.0
set fix_repeater            BUFx4f_ASAP7_75t_L
# Route sessions at most, counting those that DRT-1231 stops
set fix_route_attempts      3
