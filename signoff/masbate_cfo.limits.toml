kind = "block"
kit = "asap7"
cells = 100000                 # planned size: about 97,000 synthesized cells at N_ENGINES = 2

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram_256x128 = 3.5 }

[routing]
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 0.941176           # 1.0625 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.882353           # dsp_clk divided by two
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 2.56               # 390.625 MHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.028]

# PORTS
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 4

[[timing.port]]
name = ["mac_grant_*"]
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["s_axil_*", "cfg_clk_out"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

# GOALS
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_first_word_overhead"
max = 64

# Outline of the frozen netlist at 54% starting utilization:
# die 244.350 x 189.000 um (core 240.030 x 184.680 um). It is fixed from here on.
[[goal]]
figure = "die_area_um2"
max = 46183
