# ----------------------------------------------------------------
# synth.tcl    Yosys synthesis of iguana_sre at the SS corner
# ----------------------------------------------------------------

yosys -import

set top        $::env(DESIGN_TOP)
set output     $::env(SYNTH_DIR)
set platform   $::env(FLOW_HOME)/platforms/asap7
set vt         $::env(SYNTH_VT)
set period_ps  $::env(SYNTH_PERIOD_PS)
file mkdir $output/lib

source $::env(CELL_LISTS)

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

proc unpacked {path} {
    global output
    set target $output/lib/[file rootname [file tail $path]]
    if {![string match *.gz $path]} {
        set target $output/lib/[file tail $path]
    }
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    set channel [open $target wb]
    puts -nonewline $channel $data
    close $channel
    return $target
}

proc kit_library {group flavour} {
    global platform
    set found [glob -nocomplain -directory $platform/lib/NLDM \
        asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    if {[llength $found] != 1} {
        error "synth: expected one $group $flavour SS library, found [llength $found]"
    }
    return [unpacked [lindex $found 0]]
}

set logic_libraries {}
foreach group {INVBUF SIMPLE AO OA} {
    lappend logic_libraries [kit_library $group $vt]
}

# Yosys merges several Liberty files for ABC wrongly (only the first
# file's cells reach ABC, which then aborts), so ABC gets one library
# built here from the header of the first file and every cell group.
set mapping_library $output/lib/logic_${vt}_SS.lib
set merged [open $mapping_library w]
foreach library $logic_libraries {
    set channel [open $library r]
    set text [read $channel]
    close $channel
    set first_cell [lindex [regexp -inline -indices -line {^\s*cell\s*\(} $text] 0 0]
    set last_brace [string last "\}" $text]
    if {$library eq [lindex $logic_libraries 0]} {
        puts -nonewline $merged [string range $text 0 [expr {$first_cell - 1}]]
    }
    puts -nonewline $merged [string range $text $first_cell [expr {$last_brace - 1}]]
}
puts $merged "\}"
close $merged

set flop_library [kit_library SEQ $vt]
set macro_libraries [list \
    $platform/lib/NLDM/fakeram7_64x256.lib \
    $platform/lib/NLDM/fakeram_256x64.lib]

# Clock gates of every flavour stay available to the wrappers.
set clock_gate_libraries {}
foreach flavour {R L SL} {
    if {$flavour ne $vt} {
        lappend clock_gate_libraries [kit_library SEQ $flavour]
    }
}

foreach library [concat $logic_libraries [list $flop_library] $clock_gate_libraries $macro_libraries] {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}

# ----------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------

read_slang --threads $::env(NUM_THREADS) --top $top --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------

set generic_args {}
if {!$::env(SYNTH_GENERIC_ABC)} {
    lappend generic_args -noabc
}
synth -flatten -top $top -run :fine
synth -top $top -run fine:check {*}$generic_args
chformal -remove
delete t:\$print
opt -purge

# The kit's adder map instantiates HAxp5, which the cell list bars, so
# no extract_fa pass is run and ABC maps the adders from gates.

# ----------------------------------------------------------------
# Register names
# ----------------------------------------------------------------

# Registers are named after the bit they drive, so equivalence and the
# scan stitcher find the RTL names in the netlist.
splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------
# Flip-flop mapping
# ----------------------------------------------------------------

# Plain flops map to DFFHQNx1 to x3 only, because the scan step swaps
# each of them for an SDFH and DFFHQx4 has no scan twin.
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set flop_dont_use_args $dont_use_args
foreach pattern {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG*} {
    lappend flop_dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_library {*}$flop_dont_use_args
opt

# ----------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------

setundef -zero

# Output load of about four BUFx2 inputs
set constraints $output/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $channel "set_load 3.9"
close $channel

# delay_map maps for delay with map -B and sizes against the load above.
switch -- $::env(SYNTH_ABC_SCRIPT) {
    default_delay {
        set script_args [list -D $period_ps]
    }
    delay_map {
        set script_args [list -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"]
    }
    default {
        error "synth: unknown SYNTH_ABC_SCRIPT $::env(SYNTH_ABC_SCRIPT)"
    }
}
abc {*}$script_args -liberty $mapping_library {*}$dont_use_args -constr $constraints

# ----------------------------------------------------------------
# Clean-up and ties
# ----------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
opt_clean -purge

# ----------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------

set stat_args {}
foreach library [concat $logic_libraries [list $flop_library] $clock_gate_libraries $macro_libraries] {
    lappend stat_args -liberty $library
}
tee -o $output/synth_check.rpt check -mapped
tee -o $output/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

# An unchanged netlist keeps its date, so the date-driven physical flow
# does not start again from the floorplan.
set netlist $output/$top.v
write_verilog -noattr -noexpr -nohex -nodec $netlist.new
proc file_text {path} {
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    return $text
}
if {[file exists $netlist] && [file_text $netlist] eq [file_text $netlist.new]} {
    file delete $netlist.new
    puts "synth: netlist unchanged, $netlist kept"
} else {
    file rename -force $netlist.new $netlist
}
