# ----------------------------------------------------------------
# iguana_sre_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------
# Derates
# ----------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros ship a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]

set_load 5  [get_ports west_*  -filter "direction == output"]
set_load 10 [get_ports east_*  -filter "direction == output"]
set_load 10 [get_ports ahb_*   -filter "direction == output"]
set_load 10 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# The functional ports keep their budgets, because their paths still
# end on flops during shift.

# ----------------------------------------------------------------
# West array port and side band (clk_core)
# ----------------------------------------------------------------

set west_inputs  [get_ports west_* -filter "direction == input"]
set west_outputs [get_ports west_* -filter "direction == output"]

set_input_delay  {*}$core_outside -max 470 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 470 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# ----------------------------------------------------------------
# East stream (clk_core)
# ----------------------------------------------------------------

set east_inputs  [get_ports east_* -filter "direction == input"]
set east_outputs [get_ports east_* -filter "direction == output"]

set_input_delay  {*}$core_outside -max 590 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 590 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# ----------------------------------------------------------------
# AHB-Lite (clk_fabric)
# ----------------------------------------------------------------

set ahb_inputs  [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]

# HRESETn belongs to the AHB-Lite port and takes its budget.
set_input_delay  {*}$fabric_outside -max 1000 [concat $ahb_inputs [get_ports rst_fabric_n]]
set_input_delay  {*}$fabric_outside -min 0    [concat $ahb_inputs [get_ports rst_fabric_n]]
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------

# The tester takes a fifth of the 10,000 ps shift period outside the
# block at each chain end. Chains 0 to 6 are clk_core flops and chain 7
# is clk_fabric flops.
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$core_outside   -max 2000 $core_scan_in
set_input_delay  {*}$core_outside   -min 0    $core_scan_in
set_output_delay {*}$core_outside   -max 2000 $core_scan_out
set_output_delay {*}$core_outside   -min 0    $core_scan_out
set_input_delay  {*}$fabric_outside -max 2000 $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0    $fabric_scan_in
set_output_delay {*}$fabric_outside -max 2000 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0    $fabric_scan_out

# ----------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------

# rst_core_n has no budget of its own. A zero delay against clk_core
# launches its paths, so that the bound below applies to them.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]

# rst_core_n is asserted asynchronously and reaches only synchroniser
# chains, so its delay is bounded to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_core_n]
# The synchronisers take rst_core_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# rst_fabric_n is timed as HRESETn in clk_fabric and reaches clk_core
# only through a synchroniser, so that path is bounded to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_fabric_n] -to [get_clocks clk_core]
# The clk_core synchroniser takes rst_fabric_n at any time, so that path
# has no hold check.
set_false_path -hold -from [get_ports rst_fabric_n] -to [get_clocks clk_core]

# The clocks are asynchronous. Every path from clk_core to clk_fabric
# ends on a synchroniser or on status data held stable until its request
# has been synchronised, so it is bounded to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Those paths are sampled at an unrelated edge, so they have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Every path from clk_fabric to clk_core ends on a synchroniser or on
# command data held stable until its request has been synchronised, so
# it is bounded to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Those paths are sampled at an unrelated edge, so they have no hold check.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
