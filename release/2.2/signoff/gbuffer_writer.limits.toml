# G-buffer packing writer, from the specification
kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times the workload's power; static drop is linear in current

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift, 100 MHz, test mode only
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "dcc_off"]
period_ns = 0.943                   # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "exp_*"                      # export port from the shader arrays, 65% outside the block
modes = ["func", "dcc_off"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2w_*"                      # write port to L2
modes = ["func", "dcc_off"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"                          # power handshake, reset, error and test pins; every port in scan shift
modes = ["func", "dcc_off", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER
[power]
macro_mw.fakeregfile_128x64 = 3.0   # tile bank at full rate
macro_mw.fakeram7_256x32 = 2.5      # metadata tag and state
macro_mw.fakeram7_64x256 = 5.0      # burst data queue
macro_mw.fakeram7_64x28 = 1.0       # burst address queue

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_export_rate_pct"    # quad-targets accepted per cycle in the workload run, in percent
min = 49.5                          # W/32 of full rate at ENCODER_BYTES = 16, the width the size rule sets

[[goal]]
figure = "bench_raw_rate_pct"       # quad-targets accepted per cycle in the raw fill run, compression off, in percent
min = 99.0

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 3:2 at 54% utilization, derived from the routed cell area; 1.x was 225.99 x 150.66 um
max = 34200.0

# POWER TARGET
[[goal]]
figure = "power_mw"                 # compressed-fill workload at the typical corner; release 2.0, 24% under release 1.1 (131.8 mW)
max = 100.0
