# ----------------------------------------------------------------
# floorplan_settings_m9.tcl    Flow settings that route signals on M9
# ----------------------------------------------------------------

# FLOW_SETTINGS=tests/cases/floorplan_settings_m9.tcl make check-floorplan
# must fail on the routing layers and the starting utilisation.
source flow/settings.tcl
set max_routing_layer  M9
set core_utilisation   0.55
