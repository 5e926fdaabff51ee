# ----------------------------------------------------------------
# iguana_sre_flow.sdc    Physical flow constraints, scan_en free
# ----------------------------------------------------------------

# The flow times the functional constraints with scan_en left free and
# given a delay, so placement and hold repair see the shift paths too.
set ::scan_en_free 1
source [file join [file dirname [file normalize [info script]]] iguana_sre_func.sdc]

# ----------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------

# scan_en changes only between shift and capture, at the 10 ns shift
# period that the shift mode signs off, so its fan-out tree is given that
# period here in place of a core cycle. Hold stays timed.
set_max_delay 10000 -from [get_ports scan_en]
