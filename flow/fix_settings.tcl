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
# Hold buffers come from the approved list: BUFx2 (RVT) adds about 17
# to 20 ps at FF and 30 to 35 ps at SS into a flip-flop pin, less the
# few ps of hold time that its sharper edge costs. An endpoint gets one
# buffer for each fix_hold_step of slack that it lacks, at most
# fix_hold_most, and needs fix_setup_room of setup slack at SS for each.
set fix_hold_buffer         BUFx2_ASAP7_75t_R
set fix_hold_step           8.0
set fix_hold_most           3
set fix_setup_room          45.0
# Slew: the kit's input limit (the Liberty max_transition, in ps), and
# the percent of it kept free. Sign-off extracts the wires with its own
# rules, so a pin just under the limit here can be over it there.
set fix_slew_limit          320.0
set fix_slew_margin         8.0
set fix_repeater            BUFx4f_ASAP7_75t_L
# Clock-pin slew: the specification's limit at TT and the margin kept
# under it. The clock pins over the bound on one net get a leaf buffer
# of their own at their centre, which splits the net.
set fix_clock_slew_limit    60.0
set fix_clock_slew_margin   10.0
set fix_clock_buffer        BUFx4_ASAP7_75t_R
# Route sessions at most, counting those that DRT-1231 stops
set fix_route_attempts      3
