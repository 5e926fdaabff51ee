# ----------------------------------------------------------------
# eco_settings.tcl    Settings of the routed ECO
# ----------------------------------------------------------------

# The routed ECO reads these and no earlier stage does, so a change
# here reruns the ECO and the stages after it only.

# Margins of the repair on extracted parasitics. The sign-off timing of
# route-1 read setup 15 ps worse than the flow's own extraction on the
# same paths (the east_tx_ready enable tree), and hold 7 ps worse on the
# scan-input links of the west read queue, so the margins cover both.
set eco_setup_margin        20
set eco_hold_margin         10
# Percent of the limit kept free of slew and capacitance misses
set eco_slew_margin         10
set eco_cap_margin          10
# Rounds of repair, reroute and extraction at most. The router's run
# after a round takes about an hour here, so one round is the default.
set eco_rounds              1
