# ----------------------------------------------------------------
# pdn.tcl    Power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 2.7   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8  -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4   -offset 2.0   -spacing 0.128
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 21.6  -offset 4.0   -spacing 0.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 21.6  -offset 4.0   -spacing 0.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart and the deck wants 45, and its V8
# array breaks the GDS wire rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------

# M5 straps cross each macro's M4 supply bars. A few M6 straps carry
# them up to the core M7 straps, and the rest of M6 over the macros is
# left for signals.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid macros -layer M5 -width 0.12  -pitch 2.7  -offset 1.0 -spacing 0.072
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 10.8 -offset 3.0 -spacing 0.096

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen
