# ----------------------------------------------------------------
# floorplan.tcl    Core size, macros, rows, pins, grid, scan cells
# ----------------------------------------------------------------

set stage_input netlist
source [file join [file dirname [info script]] setup.tcl]

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# ----------------------------------------------------------------
# Core size
# ----------------------------------------------------------------

# Flip-flops are counted at the size of their scan twin, since every one
# is replaced at the end of this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width      [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
    set height     [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_area   [expr {$cell_area / $core_utilisation + $macro_area}]
set core_width  [snap_up [expr {sqrt($core_area / $core_aspect)}] $site_width]
set core_height [snap_up [expr {$core_width * $core_aspect}] $row_height]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $core_margin}]
set die_y1      [expr {$core_y1 + $core_margin}]

puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Kept for the floorplan check, which has no other record of the
# netlist before placement added buffers.
odb::dbDoubleProperty_create $block start_cell_area $cell_area

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set ring_master  [$db findMaster fakeram_256x64]
set line_master  [$db findMaster fakeram7_64x256]
set ring_width   [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height  [expr {[$ring_master getHeight] / double($dbu)}]
set line_width   [expr {[$line_master getWidth] / double($dbu)}]
set line_height  [expr {[$line_master getHeight] / double($dbu)}]

# Macro pins sit on M4 tracks only if the macro origin is on the 48 nm
# track pitch, so every y below is snapped to it.
set track_pitch  0.048

# Ring cluster: two back-to-back pairs stacked at the north edge, outer
# pins facing the west zone and the corridor to the east. Abutted, the
# lowest pin of an upper macro sits too close to the M4 blockage of the
# macro below it (M4 spacing markers at the seam), so the pairs are
# kept apart by a few M4 tracks.
set west_zone    [snap_up [expr {$core_x0 + $west_zone_share * $core_width}] $site_width]
set ring_x0      [snap_up [expr {$west_zone + $macro_halo}] $site_width]
set ring_x1      [expr {$ring_x0 + $ring_width}]
set ring_top_y   [snap_down [expr {$core_y1 - $ring_height}] $track_pitch]
set ring_low_y   [expr {$ring_top_y - $ring_height - $ring_stack_gap}]

put_macro [find_macro fakeram_256x64 *u_ring*u_ram_0*u_macro] $ring_x0 $ring_top_y R0
put_macro [find_macro fakeram_256x64 *u_ring*u_ram_1*u_macro] $ring_x1 $ring_top_y MY
put_macro [find_macro fakeram_256x64 *u_ring*u_ram_2*u_macro] $ring_x0 $ring_low_y R0
put_macro [find_macro fakeram_256x64 *u_ring*u_ram_3*u_macro] $ring_x1 $ring_low_y MY

# Refill table: north edge beyond a channel wide enough for tapped rows,
# pins facing the ring's east pins
set refill_x     [snap_up [expr {$ring_x1 + $ring_width + 2 * $macro_halo + $refill_channel}] $site_width]
put_macro [find_macro fakeram_256x64 *u_refill*u_ram*u_macro] $refill_x $ring_top_y R0

# Line buffer: back-to-back pair at the south edge under the ring cluster
set line_x0      $ring_x0
set line_x1      [expr {$line_x0 + $line_width}]
put_macro [find_macro fakeram7_64x256 *u_line_buffer*u_ram_low*u_macro] $line_x0 $core_y0 R0
put_macro [find_macro fakeram7_64x256 *u_line_buffer*u_ram_high*u_macro] $line_x1 $core_y0 MY

set east_zone    [expr {max($refill_x + $ring_width, $line_x1 + $line_width) + $macro_halo}]
set corridor     [expr {$ring_low_y - $core_y0 - $line_height - 2 * $macro_halo}]
puts [format "floorplan: west zone to %.2f um, east zone from %.2f um, corridor %.2f um" \
  $west_zone $east_zone $corridor]
if {$core_x1 - $east_zone < $min_row_width} {
  error "floorplan: east zone narrower than $min_row_width um"
}

# ----------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------

# Stretches of row between macro halos, or between a halo and the core
# edge, that are shorter than a tapped row get a hard blockage.
set halo_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend halo_boxes [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
set short_rows {}
for {set y $core_y0} {$y < $core_y1 - 1e-6} {set y [expr {$y + $row_height}]} {
  set cuts {}
  foreach box $halo_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y1 > $y} {
      lappend cuts [list $x0 $x1]
    }
  }
  set start $core_x0
  foreach cut [concat [lsort -real -index 0 $cuts] [list [list $core_x1 $core_x1]]] {
    lassign $cut x0 x1
    if {$x0 > $start && $x0 - $start < $min_row_width} {
      dict lappend short_rows [list $start [expr {min($x0, $core_x1)}]] $y
    }
    set start [expr {max($start, $x1)}]
  }
}
dict for {span rows} $short_rows {
  lassign $span x0 x1
  set y0 [tcl::mathfunc::min {*}$rows]
  set y1 [expr {[tcl::mathfunc::max {*}$rows] + $row_height}]
  odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "floorplan: blockage over short rows x %.2f to %.2f, y %.2f to %.2f" $x0 $x1 $y0 $y1]
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $min_row_width

# ----------------------------------------------------------------
# Scan cells, pins and power grid
# ----------------------------------------------------------------

source $flow_dir/scan_replace.tcl
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

write_db $pnr_dir/1_floorplan.odb
