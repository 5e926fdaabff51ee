# ----------------------------------------------------------------
# cell_report.tcl    Cells outside the approved list and SLVT share
# ----------------------------------------------------------------

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh cell_report.tcl NETLIST APPROVED_LIST ?MACRO ...?"
    exit 2
}
lassign $argv netlist approved_list
set macros [lrange $argv 2 end]
set slvt_limit_pct 25.0

foreach path [list $netlist $approved_list] {
    if {![file readable $path]} {
        puts stderr "cell_report: cannot read $path"
        exit 2
    }
}

# ----------------------------------------------------------------
# Approved list
# ----------------------------------------------------------------

set approved [dict create]
set channel [open $approved_list r]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    dict set approved $line 1
}
close $channel
if {[dict size $approved] == 0} {
    puts stderr "cell_report: $approved_list holds no cell"
    exit 2
}

# ----------------------------------------------------------------
# Netlist instances
# ----------------------------------------------------------------

set channel [open $netlist r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text " " text

set keywords {module endmodule input output inout wire reg logic assign supply0 supply1 tri
              parameter localparam defparam specify endspecify timescale genvar generate endgenerate}
set defined [dict create]
foreach {match name} [regexp -all -inline {\mmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text] {
    dict set defined $name 1
}
if {[dict size $defined] == 0} {
    puts stderr "cell_report: no module in $netlist"
    exit 2
}

set counts [dict create]
set statements [split $text ";"]
foreach statement $statements {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^`} $statement]} {
        continue
    }
    # A statement may start with endmodule before the next declaration.
    regsub {^(endmodule\s+)+} $statement "" statement
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} $statement -> cell]} {
        set first [lindex [regexp -inline {^\S+} $statement] 0]
        if {$first ni $keywords && ![string match "endmodule*" $statement]} {
            puts stderr "cell_report: unparsed statement in $netlist: [string range $statement 0 80]"
            exit 2
        }
        continue
    }
    if {$cell in $keywords} {
        continue
    }
    dict incr counts $cell
}

# ----------------------------------------------------------------
# Figures
# ----------------------------------------------------------------

set outside {}
set outside_count 0
set macro_count 0
set physical_count 0
set logic_count 0
set slvt_count 0
dict for {cell count} $counts {
    if {[dict exists $defined $cell]} {
        continue
    }
    if {$cell in $macros} {
        incr macro_count $count
        continue
    }
    if {![dict exists $approved $cell]} {
        lappend outside [list $cell $count]
        incr outside_count $count
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical_count $count
        continue
    }
    incr logic_count $count
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr slvt_count $count
    }
}

if {$logic_count == 0} {
    puts stderr "cell_report: no standard-cell instance in $netlist"
    exit 2
}
set slvt_pct [expr {100.0 * $slvt_count / $logic_count}]

puts "cell_report: $netlist"
puts [format "  %-34s %8d" "standard cells" $logic_count]
puts [format "  %-34s %8d" "tap, filler and decap cells" $physical_count]
puts [format "  %-34s %8d" "macros" $macro_count]
puts [format "  %-34s %8d" "outside the approved list" $outside_count]
puts [format "  %-34s %8d" "SLVT cells" $slvt_count]
puts [format "  %-34s %7.1f%%  (limit %.0f%%)" "SLVT share" $slvt_pct $slvt_limit_pct]
foreach entry [lsort -index 0 $outside] {
    puts [format "    %-32s %8d  outside the approved list" {*}$entry]
}

set failed 0
if {$outside_count > 0} {
    puts "cell_report: FAIL, $outside_count instances outside the approved list"
    set failed 1
}
if {$slvt_pct > $slvt_limit_pct} {
    puts [format "cell_report: FAIL, SLVT share of %.1f%% is over the %.0f%% limit" $slvt_pct $slvt_limit_pct]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "cell_report: PASS"
