# Cobourg-LDPC specification limits, 1.15 GHz speed grade of the single flat level

kind = "block"
kit = "asap7"
cells = 290000                 # ceiling: twice the planned 145,000 cells of the frozen RTL

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.869           # crossings and asynchronous inputs: one core clock period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869              # 1.15 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["s_llr_*", "desc_*", "m_dec_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw.fakeram_256x128 = 3.26     # 3 mW at 1.06 GHz, scaled with the clock
macro_mw.fakeram_256x64 = 2.17      # 2 mW at 1.06 GHz, scaled with the clock

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]                       # BG2, lifting 192, all 42 rows, 64 lanes
figure = "bench_bg2_z192_iteration_cycles"
max = 2000

[[goal]]                       # outline at 46% starting utilization, frozen RTL
figure = "die_area_um2"
min = 112500
max = 115000

[[goal]]                       # 1.6:1, long edge south
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
