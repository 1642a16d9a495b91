# Fabric router, 1 GHz speed grade: the specification's limits
# Every bar is the 900 MHz block's except the fabric clock's period. The
# port budgets stay in picoseconds: they are the neighbors' and the wires'
# share of the path, which a faster grade of this block does not shorten.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# Fabric clock, functional mode: 1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# Scan shift clock, shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Link-layer ports, neighbor abuts
[[timing.port]]
name = ["ll0_*", "ll1_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Media-controller ports
[[timing.port]]
name = ["mc0_*", "mc1_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Twin-router port, across the die
[[timing.port]]
name = ["tw_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AHB-Lite slave
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Reset, clocks and test pins share the north edge with the AHB-Lite port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every pin in shift mode, against the 10 ns scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained workload, every input saturated
[[goal]]
figure = "bench_port_slots_per_cycle"
min = 1.0

# Zero-load latency, any input to any output
[[goal]]
figure = "bench_latency_cycles"
max = 7

# Outline fixed at RTL freeze: the L's bounding box of 234.01 by 146.26 um,
# which gives the 50% starting utilization with the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 34227
