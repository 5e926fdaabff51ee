# ----------------------------------------------------------------
# iguana_sre.toml    Sign-off configuration of iguana_sre
# ----------------------------------------------------------------

include = "signoff/iguana_sre.limits.toml"
design  = "design.json"
# The block has about 130,000 cells after routing, over twice the size
# that the tools' default time-outs are set for.
patience = 4

# make passes its own build folder with -D build=...
[vars]
build = "build"

[files]
synth = "$build/iguana_sre/synth/iguana_sre.v"
odb   = "$build/iguana_sre/final.odb"
gds   = "$build/iguana_sre/final.gds"

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macro/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macro/fakeram_256x64.sv"]

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iguana_sre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iguana_sre_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the physical flow"

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "core reset, synchronised into clk_core by u_core_reset and into clk_fabric by u_handshake.u_core_running_sync"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["rst_fabric_n"]
to     = ["u_handshake.u_fabric_running_sync.stage[0]"]
reason = "fabric HRESETn, synchronised into clk_core by u_handshake.u_fabric_running_sync"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_handshake.command_request", "u_handshake.status_acknowledge"]
reason = "four-phase handshake, clk_fabric to clk_core"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_handshake.command_acknowledge", "u_handshake.status_request"]
reason = "four-phase handshake, clk_core to clk_fabric"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_handshake.command_hold"]
reason = "command held while its request is high, loaded in clk_core on the synchronised request"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_handshake.status_hold", "u_handshake.event_hold"]
reason = "status and events held while their request is high, loaded in clk_fabric on the synchronised request"

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]", "ahb_hresp"]
reason = "no register has bits 27, 29 or 31 (ID is 0x5352_4501, STATUS ends at bit 26, reserved bits read as zero), and hresp is always OKAY (interface specification, sections 2.4 and 5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word-addressed, so address bits 1:0 are ignored, and NONSEQ and SEQ both start a transfer, so only htrans bit 1 is read (interface specification, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable registers (COMMAND bits 2:0, IRQ_STATUS and IRQ_ENABLE bits 3:0) use write data bits 3:0 only (interface specification, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["east_rx_address[1]", "east_rx_address[2]", "east_rx_address[3]", "east_rx_address[4]", "east_rx_address[5]", "east_rx_address[6]", "east_rx_address[7]", "east_rx_address[8]", "east_rx_address[9]", "east_rx_address[10]", "east_rx_address[11]", "east_rx_address[12]", "east_rx_address[13]", "east_rx_address[14]", "east_rx_address[15]"]
reason = "of the received address field only bit 0, the half of a REFILL_DATA word, has a use; the refill tag names the line (interface specification, section 3.6)"

# ----------------------------------------------------------------
# Ports outside the locked budgets
# ----------------------------------------------------------------

[[timing.port]]
name     = "clk_*"
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "rst_core_n"
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "rst_fabric_n"
input_ns = [0.0, 1.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "west_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "east_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------

[[fault]]
name    = "banned_cell"
build   = "cp tests/cases/cell_report_banned.v build/iguana_sre/synth/iguana_sre.v"
command = "make check-cells"
says    = "instances outside the approved list"

[[fault]]
name    = "slvt_share"
build   = "cp tests/cases/cell_report_slvt.v build/iguana_sre/synth/iguana_sre.v"
command = "make check-cells"
says    = "over the 25% limit"

# ----------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------

[[fault]]
name    = "broken_scan_chain"
build   = "python3 tests/faults/break_scan_chain.py build/iguana_sre/2_place.v build/iguana_sre/scan/chains.txt"
command = "make scan-sim"
says    = "7 passed, 1 failed"
# The sign-off copy of a project over 3 GB leaves out built files over
# 1 MB; the placed database and netlists are named so that make keeps
# the placement instead of running it again.
needs   = ["build/iguana_sre/synth/iguana_sre.v", "build/iguana_sre/1_floorplan.odb", "build/iguana_sre/2_place.odb", "build/iguana_sre/2_place.def", "build/iguana_sre/2_place.v"]

[[fault]]
name    = "broken_floorplan"
build   = "PNR_DIR=build/iguana_sre openroad -no_init -exit tests/cases/floorplan_broken.tcl && cp build/iguana_sre/cases/floorplan_broken.odb build/iguana_sre/2_place.odb"
command = "make check-floorplan"
says    = "FAIL  "
needs   = ["build/iguana_sre/synth/iguana_sre.v", "build/iguana_sre/1_floorplan.odb", "build/iguana_sre/2_place.odb", "build/iguana_sre/2_place.def", "build/iguana_sre/2_place.v"]
