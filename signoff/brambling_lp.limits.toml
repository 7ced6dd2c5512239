# Brambling-EHP power recovery revision limits: the base revision's, with a power goal
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk"                   # core clock, 1.19 GHz at SS 0.63 V 100 C
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "scan_clk"              # scan clock, 250 MHz, own pin: shift, and capture with scan_en low
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.025]

# ---------------------------------------------------------------- ports
[[timing.port]]
name = "in_*"                  # head-in; the L2 parser abuts
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"                 # head-out; match-action is one channel away
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- layout
[routing]
top_layer = "M7"               # M1 to M7 for signals
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeram_256x64 = 3.0      # each 256x64 table
macro_mw.fakeregfile_64x64 = 2.5   # each two-port head buffer macro

# ---------------------------------------------------------------- throughput and latency
[[goal]]
figure = "bench_head_rate_mpps"    # one head per two cycles: 595 Mpps at 1.19 GHz
min = 595

[[goal]]
figure = "bench_beat_rate_gbps"    # one 64-byte beat per cycle: 609 Gb/s at 1.19 GHz
min = 609

[[goal]]
figure = "bench_verdict_latency_cycles"   # last head beat in to verdict out
max = 14

# ---------------------------------------------------------------- outline
[[goal]]
figure = "die_area_um2"            # the base revision's outline, so that the revision drops into the chip: 259.74 x 129.87 um
min = 33395
max = 34070

# ---------------------------------------------------------------- power
[[goal]]
figure = "power_mw"                # at the workload, TT: at least 10% below the base revision's 176.64 mW
max = 158.9
