# ----------------------------------------------------------------
# pins.tcl    Port placement and neighbour pin orders
# ----------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Bus bits are escaped (scan_in\[0\]) when synthesis split the ports
proc port_named {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return [$bterm getName]
    }
  }
  error "pins: no port $name"
}

proc without {names removed} {
  lmap name $names {
    if {$name in $removed} continue
    set name
  }
}

# Nearest free track of a layer to a position along the edge, in DBU
proc track_near {layer_name position taken_name} {
  upvar $taken_name taken
  set tech   [[ord::get_db] getTech]
  set layer  [$tech findLayer $layer_name]
  set grid   [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {max(0, min([llength $tracks] - 1, round(($position - $first) / double($pitch))))}]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$candidate < 0 || $candidate >= [llength $tracks]} continue
      set track [lindex $tracks $candidate]
      if {![info exists taken($layer_name,$track)]} {
        set taken($layer_name,$track) 1
        return $track
      }
    }
  }
  error "pins: no free $layer_name track near $position"
}

# ----------------------------------------------------------------
# Orders along each edge
# ----------------------------------------------------------------

# West: read and write data interleaved by bit, requests and the side
# band at mid-edge. Orders run south to north.
set west_read  [port_names west_rd_data*]
set west_write [port_names west_wr_data*]
if {[llength $west_read] != [llength $west_write]} {
  error "pins: [llength $west_read] read data and [llength $west_write] write data ports"
}
set west_data {}
foreach read $west_read write $west_write {
  lappend west_data $read $write
}
set west_half     [expr {[llength $west_data] / 4 * 2}]
set west_controls [without [port_names west_*] $west_data]
set west_order    [concat \
  [lrange $west_data 0 [expr {$west_half - 1}]] $west_controls [lrange $west_data $west_half end]]

# East: transmit and receive interleaved by save word (64 data and 8
# check bits), controls between save words 1 and 2
set save_word_bits 72
set east_transmit  [port_names east_tx_data*]
set east_receive   [port_names east_rx_data*]
set east_words     {}
for {set k 0} {$k * $save_word_bits < [llength $east_transmit]} {incr k} {
  set first [expr {$k * $save_word_bits}]
  set last  [expr {$first + $save_word_bits - 1}]
  lappend east_words [concat [lrange $east_transmit $first $last] [lrange $east_receive $first $last]]
}
set east_controls [without [port_names east_*] [concat $east_transmit $east_receive]]
set east_half     [expr {[llength $east_words] / 2}]
set east_order    [concat \
  {*}[lrange $east_words 0 [expr {$east_half - 1}]] $east_controls {*}[lrange $east_words $east_half end]]

# North: the fabric group above the AHB registers in the east zone, the
# core clock, reset and scan group above the west zone
set fabric_order [port_names ahb_*]
lappend fabric_order clk_fabric rst_fabric_n \
  [port_named scan_in\[$fabric_chain\]] [port_named scan_out\[$fabric_chain\]]
set core_order {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  if {$k == $fabric_chain} continue
  lappend core_order [port_named scan_in\[$k\]] [port_named scan_out\[$k\]]
}
lappend core_order scan_en rst_core_n clk_core

set ordered [concat $west_order $east_order $fabric_order $core_order]
set missing [without [port_names *] $ordered]
if {[llength $missing] > 0 || [llength $ordered] != [llength [lsort -unique $ordered]]} {
  error "pins: ports without a place or placed twice: $missing"
}

# ----------------------------------------------------------------
# Side edges
# ----------------------------------------------------------------

set side_layer  [$tech findLayer $side_pin_layer]
set side_width  [expr {[$side_layer getWidth] / double($dbu)}]
set pin_orders  {}
array set taken {}

foreach {side order x} [list \
    west $west_order [expr {[$die xMin] / double($dbu) + $pin_length / 2}] \
    east $east_order [expr {[$die xMax] / double($dbu) - $pin_length / 2}]] {
  set span_y0 [$core yMin]
  set step    [expr {([$core yMax] - $span_y0) / double([llength $order])}]
  set index   0
  foreach name $order {
    set y [track_near $side_pin_layer [expr {round($span_y0 + ($index + 0.5) * $step)}] taken]
    place_pin -pin_name $name -layer $side_pin_layer \
      -location [list $x [expr {$y / double($dbu)}]] -pin_size [list $pin_length $side_width] \
      -force_to_die_boundary
    lappend pin_orders [list $side $name $side_pin_layer [expr {($y - [$die yMin]) / double($dbu)}]]
    incr index
  }
}

# ----------------------------------------------------------------
# North edge
# ----------------------------------------------------------------

# Open stretches of the north edge: the core width less every macro
# that reaches the top rows, with its halo
set open_spans  {}
set start       [expr {[$core xMin] / double($dbu)}]
set north_cuts  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] > round(2 * $macro_halo * $dbu)} continue
  lappend north_cuts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
}
foreach cut [concat [lsort -real -index 0 $north_cuts] [list [list [expr {[$core xMax] / double($dbu)}] 0]]] {
  lassign $cut x0 x1
  if {$x0 > $start} {
    lappend open_spans [list $start $x0]
  }
  set start [expr {max($start, $x1)}]
}

set north_layer [$tech findLayer $north_pin_layer]
set north_width [expr {[$north_layer getWidth] / double($dbu)}]
set y           [expr {[$die yMax] / double($dbu) - $pin_length / 2}]
foreach {order span} [list $core_order [lindex $open_spans 0] $fabric_order [lindex $open_spans end]] {
  lassign $span x0 x1
  set pitch [expr {min($north_pin_pitch, ($x1 - $x0) / ([llength $order] + 1))}]
  if {$pitch < 2 * [$north_layer getPitch] / double($dbu)} {
    error "pins: [llength $order] pins do not fit between x $x0 and $x1"
  }
  set first [expr {($x0 + $x1) / 2 - $pitch * ([llength $order] - 1) / 2}]
  set index 0
  foreach name $order {
    set x [track_near $north_pin_layer [expr {round(($first + $index * $pitch) * $dbu)}] taken]
    place_pin -pin_name $name -layer $north_pin_layer \
      -location [list [expr {$x / double($dbu)}] $y] -pin_size [list $north_width $pin_length] \
      -force_to_die_boundary
    lappend pin_orders [list north $name $north_pin_layer [expr {($x - [$die xMin]) / double($dbu)}]]
    incr index
  }
}

# ----------------------------------------------------------------
# Pin order files
# ----------------------------------------------------------------

# One for each neighbour, with the offset of the pin centre from the
# die's south-west corner along the edge
foreach {side neighbour file_name} {west "L2 controller" l2 east "uncore save agent" uncore} {
  foreach folder [list $pnr_dir/pins $pnr_dir/handoff] {
    file mkdir $folder
    set out [open $folder/iguana_sre_${side}_${file_name}.pins w]
    puts $out "# iguana_sre $side edge pins for the $neighbour, written by flow/pins.tcl"
    puts $out "# pin side layer offset_um"
    foreach entry $pin_orders {
      lassign $entry pin_side name layer offset
      if {$pin_side eq $side} {
        puts $out [format "%-26s %-5s %-3s %9.3f" [string map {\\ {}} $name] $side $layer $offset]
      }
    }
    close $out
  }
}
