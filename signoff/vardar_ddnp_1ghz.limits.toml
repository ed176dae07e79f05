# Vardar-DDNP, 1.0 GHz speed grade, sign-off limits from the specification
# The compute clock is a quarter of a 4.0 Gb/s channel rate. The fabric
# clock, scan shift, outline, size and throughput are those of the 900 MHz
# design; the compute-side port budgets keep their share of the period.

kind = "block"
kit = "asap7"

# planned 51,000 placed cells; this is a ceiling at twice that
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power for static IR drop: the 900 MHz figures scaled to 1.0 GHz
[power]
macro_mw.fakeram7_2048x39 = 3.34
macro_mw.fakeregfile_32x46 = 0.56

# compute clock, 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# equalizer samples: 40% of the period
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# channel sequencer packets and responses: 50% of the period
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# LDPC decision write-back: 45% of the period
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# LDPC soft decisions: 45% of the period
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# buffer-manager bus on the fabric clock, unchanged
[[timing.port]]
name = ["bm_*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

# scan ports while functional: 50% of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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

# retry of a 37,000-bit sector with two lanes, 56.5 us at 1.0 GHz
[[goal]]
figure = "bench_retry_cycles"
max = 56500

# the outline of the 900 MHz design: 283.28 x 217.89 um die
[[goal]]
figure = "die_area_um2"
max = 61800
