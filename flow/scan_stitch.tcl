# ----------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placed location
# ----------------------------------------------------------------

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Input pin that a buffer, inverter or clock gate passes on, else empty
proc through_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return CLK
  }
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return A
  }
  return ""
}

# Port that clocks a flip-flop, through buffers and clock gates. The
# answer is kept for each clock net, since every flip-flop asks.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  set key [$net getName]
  if {[info exists ::clock_of_net($key)]} {
    return $::clock_of_net($key)
  }
  set port ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[string match *dbBTerm* $driver]} {
      set port [$driver getName]
      break
    }
    set pin [through_pin [$driver getInst]]
    if {$pin eq ""} break
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  set ::clock_of_net($key) $port
  return $port
}

# A synchroniser's first stage takes D from an asynchronous input or
# from a flip-flop of the other clock, through buffers and inverters.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {[$driver getName] in $::async_inputs}]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [expr {[clock_port $inst] ne $clock}]
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [[$iterm getInst] getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cell and buffers that drove a scan output in the RTL
proc remove_dangling {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} return
      set driver $iterm
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Bus bits are escaped (scan_in\[0\]) when synthesis split the ports
proc scan_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "scan_stitch: no port $name"
}

# Down the west half of a region and up the east half, so that both
# ends of the chain lie at the north edge beside the scan pins
proc snake {flops} {
  set centres [lsort -real [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set middle  [lindex $centres [expr {[llength $centres] / 2}]]
  set down {}
  set up   {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $middle} {
      lappend down [list $y $flop]
    } else {
      lappend up [list $y $flop]
    }
  }
  concat \
    [lmap entry [lsort -real -decreasing -index 0 $down] {lindex $entry 1}] \
    [lmap entry [lsort -real -increasing -index 0 $up] {lindex $entry 1}]
}

# Flip-flops on one clock net stay together. A shift path from one
# branch of the tree to another sees the skew between them and would
# need hold buffers.
proc chain_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  foreach net [lsort [dict keys $groups]] {
    lappend order {*}[snake [dict get $groups $net]]
  }
  return $order
}

# ----------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------

set core_flops   {}
set fabric_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port $inst]
  switch -- $clock {
    clk_core   { lappend core_flops $inst }
    clk_fabric { lappend fabric_flops $inst }
    default    { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
  }
  if {[first_stage $inst $clock]} {
    lappend first_stages $inst
  }
}

# ----------------------------------------------------------------
# Chain membership and order
# ----------------------------------------------------------------

# The core flip-flops are cut into vertical strips of equal count, one
# for each core chain.
set core_chains [expr {$scan_chain_count - 1}]
set by_x [lmap entry [lsort -real -index 0 [lmap flop $core_flops {
  list [lindex [$flop getLocation] 0] $flop
}]] {lindex $entry 1}]
set chains {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  if {$k == $fabric_chain} {
    dict set chains $k [chain_order $fabric_flops]
    continue
  }
  set strip [expr {$k < $fabric_chain ? $k : $k - 1}]
  set first [expr {$strip * [llength $by_x] / $core_chains}]
  set last  [expr {($strip + 1) * [llength $by_x] / $core_chains - 1}]
  dict set chains $k [chain_order [lrange $by_x $first $last]]
}

# No chain may end on a synchroniser's first stage, whose output would
# then also drive a port. The last other flip-flop is moved to the end.
dict for {k order} $chains {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {[lindex $order $i] ni $first_stages} break
  }
  if {$i < 0} {
    error "scan_stitch: chain $k holds only synchroniser first stages"
  }
  set tail [lindex $order $i]
  dict set chains $k [concat [lreplace $order $i $i] [list $tail]]
}

# ----------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------

file mkdir $pnr_dir/scan
set chain_file [open $pnr_dir/scan/chains.txt w]
puts $chain_file "# iguana_sre scan chains, written by flow/scan_stitch.tcl"
puts $chain_file "# chain CHAIN CLOCK LENGTH, then CHAIN POSITION INSTANCE from scan_in to scan_out"

dict for {k order} $chains {
  set scan_in [scan_port scan_in\[$k\]]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$k]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN]]
  }

  set scan_out [scan_port scan_out\[$k\]]
  set old_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL"} {
    remove_dangling $old_net
  }

  set clock [expr {$k == $fabric_chain ? "clk_fabric" : "clk_core"}]
  puts $chain_file "chain $k $clock [llength $order]"
  set position 0
  foreach flop $order {
    puts $chain_file "$k $position [$flop getName]"
    incr position
  }
  puts "scan_stitch: chain $k, $clock, [llength $order] flip-flops"
}
close $chain_file
puts "scan_stitch: [llength $first_stages] synchroniser first stages kept off the chain ends"
