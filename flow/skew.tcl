# ----------------------------------------------------------------
# skew.tcl    Threshold-voltage swaps of clock buffers, routed database
# ----------------------------------------------------------------

# Second session of the skew stage. It reads the database of the ECO
# stage, applies the swaps that skew_time.tcl chose (one instance and
# its new master a line) and writes 5_skew.odb. The kit's flavours of
# a cell share its footprint and pins, so no cell moves and no wire
# changes, and no extraction runs in this session (eco.tcl, header).

set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/5_eco.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set swaps_file [open $pnr_dir/5_skew_swaps.txt r]
set count 0
foreach line [split [read $swaps_file] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} {
    error "skew: cannot read the line '$line' of 5_skew_swaps.txt"
  }
  lassign $line name master_name
  set instance [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$instance eq "NULL" || $master eq "NULL"} {
    error "skew: $name or $master_name is not in the database"
  }
  set old [$instance getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "skew: $master_name does not share the footprint of [$old getName]"
  }
  if {![$instance swapMaster $master]} {
    error "skew: $name could not take $master_name"
  }
  incr count
}
close $swaps_file
puts "skew: $count clock buffers swapped"

write_db $pnr_dir/5_skew.odb
