# ============================================================
#  wdp-q256.limits.toml   Heinola-WDP derivative with a 256-burst
#  write queue: the specification limits of release 2.0 without
#  its outline, which the derivative's plan sizes by the same rule
# ============================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64  = 3.0
macro_mw.phy_dfi_dp         = 12.0

# ------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------
#  Ports
# ------------------------------------------------------------

# North edge, scheduler interface
[[timing.port]]
name      = "ch*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# West edge, register port
[[timing.port]]
name      = "reg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# West edge, scan
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# West edge, reset
[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"

# West edge, clock
[[timing.port]]
name   = "clk"
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# ------------------------------------------------------------
#  Latency and throughput, from the workload run
# ------------------------------------------------------------

[[goal]]
figure = "bench_write_latency_cycles"
max    = 5

[[goal]]
figure = "bench_read_latency_cycles"
max    = 6

[[goal]]
figure = "bench_ingress_bursts_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_drain_bursts_per_cycle"
min    = 0.5
