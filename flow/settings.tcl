# ----------------------------------------------------------------
# settings.tcl    Physical flow settings by stage
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

# Repair may use any of these threshold voltages.
set vt_list                 {R L SL}
set site_name               asap7sc7p5t
set macro_masters           {fakeram_256x64 fakeram7_64x256}
set tap_master              TAPCELL_ASAP7_75t_R
# Each threshold voltage needs fillers of its own implant.
set filler_masters          [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

set core_utilisation        0.48
set core_aspect             1.30
# A multiple of both the row height and the M4 pitch, so that macros
# placed at the core edge keep their pins on M4 tracks
set core_margin             2.16
set macro_halo              2.5
set min_row_width           14.0
set tap_distance            25
# The west zone takes 46 of the first estimate's 144 um core width.
set west_zone_share         0.32
set refill_channel          14.0
set ring_stack_gap          0.96

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

set side_pin_layer          M4
set north_pin_layer         M5
set pin_length              0.24
set north_pin_pitch         0.288

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------

set supply_pin_layer        M9
set macro_power             {fakeram7_64x256 4.0e-3 fakeram_256x64 3.0e-3}

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

set scan_chain_count        8
# Asynchronous-reset flip-flops, which have no scan twin in the kit
set non_scan_flops          {u_ahb_regs.u_ready}
set fabric_chain            7
set async_inputs            {rst_core_n rst_fabric_n}

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

set place_density           0.62
set max_fanout              24
set slew_margin             20
set cap_margin              20

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

set clock_buffers           {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer       BUFx12f_ASAP7_75t_R
set clock_cluster_size      16
set clock_cluster_diameter  25
set macro_clock_lead        50
set macro_tap_buffer        BUFx4_ASAP7_75t_R
set macro_pad_buffer        BUFx2_ASAP7_75t_R
# Tap buffer and its wire into a 25 fF macro clock pin, at SS
set macro_tap_delay         60
set setup_margin            10
# Most shift paths run straight from QN to the next SI, about 30 ps at
# FF, so a larger margin puts a hold buffer on nearly every chain link.
set hold_margin             5

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_layer         M4
set routing_adjustment      0.25
