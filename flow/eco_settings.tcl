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
# Rounds of repair, reroute and extraction at most.
set eco_rounds              2
# Repair of each round, by round number; the last entry serves the
# rounds after it.
#   full      slew, setup and hold repair; new and resized cells are
#             legalised and their nets routed again, which takes the
#             router over an hour here, since each of its passes visits
#             the whole block
#   vt_swap   setup repair by threshold-voltage swaps alone. The kit's
#             flavours of a cell share its footprint and pins, so no cell
#             moves and no wire changes.
# Run eco-1 was one full round and left setup 7.6 ps short in the flow's
# timing; a second full round was stopped by the router (DRT-1231 on an
# untouched pin), while swaps of eight cells met the setup margin.
set eco_round_repair        {full vt_swap}
# Route sessions of a round at most, counting those that DRT-1231 stops
set eco_route_attempts      2
# Cells that lose their wires with their row neighbours from round 0's
# first route attempt on. In run clean-3 that attempt stopped after
# 4,287 s with DRT-1231 on this flip-flop's scan input, which the repair
# had not touched, and the second attempt with it unrouted passed. A
# name that the database lacks stops the route session.
set eco_access_cells        {{u_compactor.u_queue.g_entry\[3\].value\[15\]$_SDFF_PN0_}}
