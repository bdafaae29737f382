kind = "block"
kit = "asap7"
cells = 50000                      # twice the estimate of 25,000 cells at four lanes

[limits]
ir_drop_pct = 0.5                  # of the 2.5% per rail; the top holds the other 2.0%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# The outline that the frozen netlist gives at 54% starting utilization, 107.1 x 140.4 um.
[[goal]]
figure = "die_area_um2"
max = 15050
