# ----------------------------------------------------------------
# wire_check.tcl    Every signal net with two or more pins has wires
# ----------------------------------------------------------------

# Sourced by eco_route.tcl before it writes 5_eco.odb, and run alone on
# any database as
#   WIRE_CHECK_ODB=db.odb openroad -no_init -exit flow/wire_check.tcl
# A run of the ECO stage once ended its incremental global route after
# threshold-voltage swaps, which took the wires off the swapped cells'
# 25 nets; the flow's timing did not see it, and sign-off's lvs found
# the opens. This check stops such a database here.

proc check_wires {block} {
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    puts "wire_check: FAIL [llength $missing] signal nets without wires: [lrange $missing 0 9]"
    return 0
  }
  puts "wire_check: PASS every signal net with two or more pins has wires"
  return 1
}

if {[info exists ::env(WIRE_CHECK_ODB)]} {
  read_db $::env(WIRE_CHECK_ODB)
  if {![check_wires [ord::get_db_block]]} {
    exit 1
  }
}
