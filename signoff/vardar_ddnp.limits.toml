# Vardar-DDNP sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned 51,000 placed cells; this is a ceiling at twice that
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power for static IR drop
[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeregfile_32x46 = 0.5

# compute clock, 900 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# fabric clock, 600 MHz, pass-through only
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.050]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# equalizer samples
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.444]

# channel sequencer packets and responses
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

# LDPC decision write-back
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# LDPC soft decisions
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# buffer-manager bus on the fabric clock
[[timing.port]]
name = ["bm_*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

# scan ports while functional
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads, every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# retry of a 37,000-bit sector with two lanes
[[goal]]
figure = "bench_retry_cycles"
max = 56500

# outline at RTL freeze: 52% starting utilization, width 1.3 times height
# (283.28 x 217.89 um die)
[[goal]]
figure = "die_area_um2"
max = 61800
