# ----------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------

# The targets below are the specification's and the plan's. The flow's
# own values are read from its settings and held to them.

# Floorplan
set target_utilisation      0.48
set target_aspect           1.30
set min_halo                2.5
set min_row_width           14.0
set max_cluster_share       0.55
set min_corridor            30.0
set min_pin_clearance       10.0

# Legalisation was seen to cost timing from 65% of the free area on,
# so the placed design keeps some distance from it.
set max_placed_utilisation  0.60

# Scan and layers
set chain_count             8
# ahb_hreadyout follows rst_fabric_n asynchronously, and the kit has no
# scan flip-flop with an asynchronous set or reset.
set non_scan_flops          {u_ahb_regs.u_ready}
set fabric_chain            7
set signal_layers           {M1 M2 M3 M4 M5 M6 M7}
set side_layers             {M4 M6}
set north_layers            {M5 M7}

set pnr_dir   $::env(PNR_DIR)
set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$pnr_dir/2_place.odb"}]
set settings  [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set passed    0
set failed    0

proc verdict {ok item {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "PASS  $item"
  } else {
    incr ::failed
    puts "FAIL  $item: $detail"
  }
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# ----------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------

# Read apart from the targets, some of which share their names
interp create flow
flow eval [list source $settings]
proc setting {name} {
  flow eval [list set $name]
}

verdict [expr {[setting core_utilisation] == $target_utilisation}] "settings: starting utilisation" \
  "[setting core_utilisation], target $target_utilisation"
verdict [expr {[setting core_aspect] == $target_aspect}] "settings: aspect ratio" \
  "[setting core_aspect], target $target_aspect"
verdict [expr {[setting macro_halo] >= $min_halo}] "settings: macro halo" \
  "[setting macro_halo] um, at least $min_halo"
verdict [expr {[setting min_row_width] >= $min_row_width}] "settings: shortest row" \
  "[setting min_row_width] um, at least $min_row_width"
verdict [expr {[setting scan_chain_count] == $chain_count && [setting fabric_chain] == $fabric_chain}] \
  "settings: scan chains" "[setting scan_chain_count] chains with clk_fabric on [setting fabric_chain]"
verdict [expr {[setting max_routing_layer] eq [lindex $signal_layers end] && [setting min_routing_layer] in $signal_layers
               && [setting min_clock_layer] in $signal_layers}] \
  "settings: routing layers" "[setting min_routing_layer] to [setting max_routing_layer], clock from [setting min_clock_layer]"
verdict [expr {[setting side_pin_layer] in $side_layers && [setting north_pin_layer] in $north_layers}] \
  "settings: pin layers" "side [setting side_pin_layer], north [setting north_pin_layer]"
verdict [expr {[setting supply_pin_layer] eq "M9"}] "settings: supply pins" "[setting supply_pin_layer]"

# ----------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [box_um [$block getCoreArea]]
set die   [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

foreach {name box} [list core $core die $die] {
  lassign $box x0 y0 x1 y1
  set aspect [expr {($y1 - $y0) / ($x1 - $x0)}]
  verdict [expr {abs($aspect / $target_aspect - 1) <= 0.01}] "outline: $name height over width" \
    [format "%.3f" $aspect]
}

set macros     {}
set macro_free [expr {$core_width * $core_height}]
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    lassign [grow [box_um [$inst getBBox]] $min_halo] x0 y0 x1 y1
    set macro_free [expr {$macro_free - ($x1 - $x0) * ($y1 - $y0)}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set start_property [odb::dbDoubleProperty_find $block start_cell_area]
if {$start_property eq "NULL"} {
  verdict 0 "utilisation: starting" "the floorplan left no start_cell_area record"
} else {
  set start [expr {[$start_property getValue] / $macro_free}]
  verdict [expr {abs($start - $target_utilisation) <= 0.01}] "utilisation: starting" [format "%.3f" $start]
}
set placed [expr {$cell_area / $macro_free}]
verdict [expr {$placed <= $max_placed_utilisation}] "utilisation: placed" [format "%.3f, at most %.2f" $placed $max_placed_utilisation]

# ----------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------

verdict [expr {[llength $macros] == 7}] "macros: count" "[llength $macros], expected 7"

set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
foreach macro $macros {
  set name [$macro getName]
  set box  [box_um [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  lassign [$macro getLocation] x y
  verdict [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1
                 && $x % $grid == 0 && $y % $grid == 0 && [$macro getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "macros: $name inside the core, on grid and fixed" "at $box, [$macro getPlacementStatus]"

  # Pins lie on the macro's west edge in R0 and on its east edge in MY.
  set orient [$macro getOrient]
  set facing [dict get {R0 west MY east} $orient]
  set clear  [expr {$facing eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
  foreach other $macros {
    if {$other eq $macro} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} continue
    if {$facing eq "west" && $ox1 <= $x0} {
      set clear [expr {min($clear, $x0 - $ox1)}]
    } elseif {$facing eq "east" && $ox0 >= $x1} {
      set clear [expr {min($clear, $ox0 - $x1)}]
    }
    verdict [expr {![overlaps $box [box_um [$other getBBox]]]}] "macros: $name clear of [$other getName]" "overlap"
  }
  verdict [expr {$orient in {R0 MY} && $clear >= $min_pin_clearance}] "macros: $name pins face open core" \
    [format "%s, pins facing %s with %.1f um clear" $orient $facing $clear]
}

set halos [lmap macro $macros {grow [box_um [$macro getBBox]] $min_halo}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_um [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "keep-outs: no cell within $min_halo um of a macro" "$intruders cells"

set short_rows 0
set halo_rows  0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 < $min_row_width - 1e-3} {
    incr short_rows
  }
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      incr halo_rows
    }
  }
}
verdict [expr {$short_rows == 0}] "keep-outs: no row shorter than $min_row_width um" "$short_rows rows"
verdict [expr {$halo_rows == 0}] "keep-outs: no row inside a macro halo" "$halo_rows rows"

# Clusters: macros whose halos touch
set clusters {}
foreach macro $macros {
  set joined [list $macro]
  set rest   {}
  foreach cluster $clusters {
    set touching 0
    foreach member $cluster {
      if {[overlaps [grow [box_um [$macro getBBox]] $min_halo] [grow [box_um [$member getBBox]] $min_halo]]} {
        set touching 1
      }
    }
    if {$touching} {
      lappend joined {*}$cluster
    } else {
      lappend rest $cluster
    }
  }
  set clusters [concat $rest [list $joined]]
}
foreach cluster $clusters {
  set low  [tcl::mathfunc::min {*}[lmap m $cluster {lindex [box_um [$m getBBox]] 1}]]
  set high [tcl::mathfunc::max {*}[lmap m $cluster {lindex [box_um [$m getBBox]] 3}]]
  set share [expr {($high - $low + 2 * $min_halo) / $core_height}]
  verdict [expr {$share <= $max_cluster_share}] "keep-outs: cluster of [llength $cluster] macros no wall" \
    [format "%.2f of the core height" $share]
}

# Corridor: the tallest band across the whole core that no macro or
# halo enters
set edges [list $core_y0 $core_y1]
foreach macro $macros {
  lassign [grow [box_um [$macro getBBox]] $min_halo] x0 y0 x1 y1
  lappend edges $y0 $y1
}
set edges    [lsort -real $edges]
set corridor 0.0
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set middle [expr {($low + $high) / 2}]
  set free   1
  foreach macro $macros {
    lassign [grow [box_um [$macro getBBox]] $min_halo] x0 y0 x1 y1
    if {$middle > $y0 && $middle < $y1} {
      set free 0
    }
  }
  if {$free} {
    set corridor [expr {max($corridor, $high - $low)}]
  }
}
verdict [expr {$corridor >= $min_corridor}] "keep-outs: west-to-east corridor" [format "%.1f um" $corridor]

# ----------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
set top_macros [lmap macro $macros {
  if {$core_y1 - [lindex [box_um [$macro getBBox]] 3] > 2 * $min_halo} continue
  grow [box_um [$macro getBBox]] $min_halo
}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    verdict [expr {[llength $pins] > 0 && $layers eq "M9"}] "pins: $name on M9 straps" "on $layers"
    continue
  }
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  if {[string match west_* $name]} {
    set ok [expr {$x0 <= $die_x0 + 1e-3 && $layer in $side_layers}]
  } elseif {[string match east_* $name]} {
    set ok [expr {$x1 >= $die_x1 - 1e-3 && $layer in $side_layers}]
  } else {
    set ok [expr {$y1 >= $die_y1 - 1e-3 && $layer in $north_layers}]
    foreach macro $top_macros {
      lassign $macro mx0 my0 mx1 my1
      if {$x1 > $mx0 && $x0 < $mx1} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    lappend misplaced [format "%s on %s at %.2f %.2f" $name $layer $x0 $y0]
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins: sides, layers and open north edge" \
  "[llength $misplaced] ports, first [lrange $misplaced 0 4]"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $signal_layers} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "layers: signal wires on M1 to M7 only" "$high_wires shapes above M7"

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

# Kept for each net, since every flip-flop on a clock net asks
proc driver_of {net} {
  set key [$net getName]
  if {[info exists ::driver($key)]} {
    return $::driver($key)
  }
  set ::driver($key) ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set ::driver($key) $iterm
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set ::driver($key) $bterm
    }
  }
  return $::driver($key)
}

# Port reached backwards from a pin through buffers, inverters and
# clock gates, or the instance where the trace stops
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [string map {\\ {}} [$driver getName]]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# Scan inputs reached forward from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [[lindex $nets $i] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [string map {\\ {}} [$bterm getName]]
      }
    }
  }
  return $found
}

set scan_flops {}
set plain      0
set non_scan   {}
set bad_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [$inst getName] in $non_scan_flops} {
    lappend non_scan [$inst getName]
  } elseif {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[source_of [$inst findITerm SE]] ne "scan_en"} {
      incr bad_enable
    }
  }
}
verdict [expr {$plain == 0}] "scan: every flip-flop is a scan flip-flop but $non_scan_flops" "$plain without scan"
verdict [expr {[lsort $non_scan] eq [lsort $non_scan_flops]}] "scan: asynchronous-reset flip-flops $non_scan_flops" \
  "found [llength $non_scan]: $non_scan"
verdict [expr {[setting non_scan_flops] eq $non_scan_flops}] "settings: non-scan flip-flops" [setting non_scan_flops]
verdict [expr {$bad_enable == 0}] "scan: every scan enable on scan_en" "$bad_enable flip-flops"

set listed {}
set chain_file $pnr_dir/scan/chains.txt
if {[file exists $chain_file]} {
  set in [open $chain_file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      dict lappend listed $chain $name
    }
  }
  close $in
}
verdict [expr {[dict size $listed] == $chain_count}] "scan: chain order file" "[dict size $listed] chains in $chain_file"

set stitched 0
for {set k 0} {$k < $chain_count} {incr k} {
  set clock [expr {$k == $fabric_chain ? "clk_fabric" : "clk_core"}]
  set port  ""
  foreach bterm [$block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq "scan_in\[$k\]"} {
      set port $bterm
    }
  }
  set order {}
  set error ""
  set loads [expr {$port eq "" || [$port getNet] eq "NULL" ? {} : [scan_loads [$port getNet]]}]
  while {$error eq ""} {
    if {[llength $loads] != 1} {
      set error "[llength $loads] scan loads after [llength $order] flip-flops"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$k\]"} break
    if {![string match *dbInst* $next]} {
      set error "reaches $next after [llength $order] flip-flops"
      break
    }
    if {[source_of [$next findITerm CLK]] ne $clock} {
      set error "[$next getName] is not clocked by $clock"
      break
    }
    lappend order $next
    set output [[$next findITerm QN] getNet]
    if {$output eq "NULL"} {
      set error "[$next getName] has an open output"
      break
    }
    set loads [scan_loads $output]
  }
  if {$error eq "" && [llength $order] > 0} {
    # The last flip-flop must not be a synchroniser's first stage.
    set tail   [lindex $order end]
    set origin [source_of [$tail findITerm D]]
    if {$origin in {rst_core_n rst_fabric_n}
        || ([string match *dbInst* $origin] && [string match SDFH* [[$origin getMaster] getName]]
            && [source_of [$origin findITerm CLK]] ne $clock)} {
      set error "ends on synchroniser stage [$tail getName]"
    }
  }
  set names [lmap flop $order {$flop getName}]
  if {$error eq "" && (![dict exists $listed $k] || [dict get $listed $k] ne $names)} {
    set error "order differs from $chain_file"
  }
  verdict [expr {$error eq "" && [llength $order] > 0}] "scan: chain $k from scan_in to scan_out on $clock" \
    [expr {$error eq "" ? "empty" : $error}]
  incr stitched [llength $order]
}
verdict [expr {$stitched == [llength $scan_flops]}] "scan: every scan flip-flop on a chain" \
  "$stitched of [llength $scan_flops]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
