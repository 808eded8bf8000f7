kind = "block"
kit = "asap7"

# ceiling at twice the requirements' estimate of 50,000 cells
cells = 100000

[limits]
derate_percent = 5
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed sram power
[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram7_128x64 = 0.8, fakeregfile_64x64 = 0.8 }

# clk in each mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0172
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west and east stream
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# north edge
[[timing.port]]
name = ["grant_*", "slot_strobe", "carrier_id*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# slot scheduled within 2,000 cycles of the strobe
[[goal]]
figure = "bench_max_slot_cycles"
max = 2000
