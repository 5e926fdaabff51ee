# ----------------------------------------------------------------
# route.tcl    Detailed route and filler cells
# ----------------------------------------------------------------

set ::clock_tree_built 1
set stage_input $::env(PNR_DIR)/4_groute.odb
source [file join [file dirname [info script]] setup.tcl]

# M1 is reached only for cell pins.
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer
detailed_route \
  -output_drc           $report_dir/4_route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

# Fillers go in after routing. Decap cells are left out because they
# can break spacing to wires that are already there.
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $pnr_dir/4_route.odb
