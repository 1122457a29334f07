# Bluebottle-PUCCH: limits from the specification, one flat level on ASAP7
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                    # static drop, per rail

[routing]
top_layer = "M7"                   # M1 to M7 for signal
top_supply_layer = "M9"            # M8 and M9 for power

[power]                            # macro power for the drop analysis
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5

[[corner]]
name = "SS"                        # 0.63 V, 100 C: the clock is closed here
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]                    # west: RE input from the FFT front end
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]                    # south: LLR output to the UCI decoder
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]                    # east, lower half: APB and the slot-done interrupt
name = ["apb_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]                    # test ports, idle in functional mode
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]                    # every port while shifting at 100 MHz
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]                           # sustained rate, as a share of one RE every 4/L cycles
figure = "bench_sustained_rate_pct"
min = 100

[[goal]]                           # outline frozen at the second RTL freeze: 192.24 x 346.68 um box, 54 % starting utilization
figure = "die_area_um2"
max = 66646
