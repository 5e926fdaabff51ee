# ----------------------------------------------------------------
# iguana_sre.limits.toml    Specification limits for sign-off
# ----------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 3.0

[timing]
max_delay_ns = 1.176               # crossings and asynchronous inputs

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_save_latency_cycles"
max = 10

[[goal]]
figure = "bench_restore_latency_cycles"
max = 10

[[goal]]
figure = "east_utilisation"
value = "bench_save_east_words / bench_save_cycles"
min = 0.95

[[goal]]
figure = "compactor_intake"
value = "bench_intake_images * 16 / (bench_intake_cycles * bench_lanes)"
min = 0.9
