# ----------------------------------------------------------------
# floorplan_broken.tcl    Placed database that the floorplan check fails
# ----------------------------------------------------------------

# Made from the placed database, then checked:
#   openroad -no_init -exit tests/cases/floorplan_broken.tcl
#   CHECK_DB=build/iguana_sre/cases/floorplan_broken.odb make check-floorplan
# Expected misses: a ring macro whose pins face its partner, a west port
# on the north edge, and chain 3 cut after its first flip-flop.

set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/2_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_ring*u_ram_1*u_macro [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name west_req_valid -layer M5 \
  -location [list 20.0 [expr {[$die yMax] / double($dbu) - 0.12}]] -pin_size {0.024 0.24}

set chains [open $pnr_dir/scan/chains.txt]
foreach line [split [read $chains] "\n"] {
  if {[regexp {^3 0 (\S+)$} $line -> first]} {
    [[$block findInst $first] findITerm QN] disconnect
  }
}
close $chains

file mkdir $pnr_dir/cases
write_db $pnr_dir/cases/floorplan_broken.odb
