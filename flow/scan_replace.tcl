# ----------------------------------------------------------------
# scan_replace.tcl    Swap every flip-flop for its scan twin
# ----------------------------------------------------------------

# scan_replace crashes on ASAP7, so the swap is done in the database.
# SDFHxN keeps the pins of DFFHQNxN (D, CLK, QN) and adds SI and SE.
# SI stays open until the chains are stitched after global placement.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The kit has no scan flip-flop with an asynchronous set or reset, so the
# flip-flops listed in non_scan_flops stay plain and off the chains.
set replaced 0
set kept     {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst getName] in $non_scan_flops && [string match DFFASRHQN* $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} continue

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  set name        [$inst getName]
  set nets        {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    incr left
  }
}
if {$left > 0} {
  error "scan_replace: $left flip-flops have no scan twin"
}
if {[llength $kept] != [llength $non_scan_flops]} {
  error "scan_replace: of the non-scan flip-flops $non_scan_flops only [llength $kept] found"
}
puts "scan_replace: $replaced flip-flops replaced, [llength $kept] kept without scan ($kept)"
