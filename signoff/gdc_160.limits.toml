# Hawarden-GDC sign-off limits of the 160 MHz speed grade, from the specification
# The same block, outline, pins, ports and budgets as the 133 MHz grade; only the core clock is faster

kind = "block"
kit  = "ihp-sg13g2"
cells = 62000                      # ceiling at twice the estimated 31,000 cells, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times full-load power, so 1.6% at the workload's power

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # the grid uses Metal5 and TopMetal1; TopMetal2 belongs to the chip

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 6.250             # 160 MHz speed grade; memory BIST at the same clock
uncertainty_ns = [0.050, 0.225]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 40.0              # 25 MHz
uncertainty_ns = [0.050, 0.225]

[[timing.clock]]
name           = "tap_tck"
modes          = ["func", "mbist"]
period_ns      = 50.0              # 20 MHz
uncertainty_ns = [0.050, 0.225]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0              # scan shift at 20 MHz on every clock
uncertainty_ns = [0.050, 0.225]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["live_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.1]             # the deserializer sits across the die
output_ns = [0.0, 4.1]

[[timing.port]]
name      = ["gold_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.0]             # the image-store controller is alongside
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["defect_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name       = ["ring_*", "tap_*", "scan_*"]
modes      = ["func", "shift", "mbist"]
input_pct  = [0.0, 40.0]           # 40% of the port's own clock period
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift", "mbist"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_row_cycles"        # FIGURE row_cycles, sustained run: one row every 512 cycles
max    = 512

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles: live pixel to defect record, every run
max    = 11

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 1.5:1 rectangle at 56% utilization, die 2,145.60 x 1,440.18 um
max    = 3090051
