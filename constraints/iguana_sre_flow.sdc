# ----------------------------------------------------------------
# iguana_sre_flow.sdc    Physical flow constraints, scan_en free
# ----------------------------------------------------------------

# The flow times the functional constraints with scan_en left free and
# given a delay, so placement and hold repair see the shift paths too.
set ::scan_en_free 1
source [file join [file dirname [file normalize [info script]]] iguana_sre_func.sdc]
