# ----------------------------------------------------------------
# setup.tcl    Libraries, corners and wire models
# ----------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pnr_dir      $::env(PNR_DIR)
set report_dir   $pnr_dir/reports
file mkdir $report_dir

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------

# The macros ship a typical view only, so the same file serves both
# corners and the SDC carries its derate. A timing view is written
# with one corner loaded (TIMING_CORNER), since with both the fast view
# takes the slow clock-to-output.
set corners [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : {slow fast}}]
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt $vt_list {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

# A stage names its input database in stage_input, and the floorplan
# starts from the synthesised netlist.
if {$stage_input eq "netlist"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design iguana_sre
} else {
  read_db $stage_input
}
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------

set dont_use_file [open $::env(DONT_USE_FILE)]
set dont_use [lsearch -all -inline -not [split [read $dont_use_file] "\n"] {}]
close $dont_use_file
if {[llength $dont_use] == 0} {
  error "setup: $::env(DONT_USE_FILE) lists no cell"
}
# The list also names cells of the kit's single-corner libraries,
# which are not loaded here.
set_dont_use [get_lib_cells -quiet $dont_use]

# ----------------------------------------------------------------
# Wire models
# ----------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform's clock wire (51 ohm/um) is far above M5, which the tree
# is routed on, and would inflate insertion delay and hold repair.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis (PSM-0021). Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
