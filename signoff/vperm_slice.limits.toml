# vperm_slice: the gather slice, hardened once and placed eight times in vperm
kind = "block"
kit = "asap7"

# ceiling: twice the slice estimate of 22,000 cells
cells = 44000

[limits]
# the 3% static drop of the specification, shared with vperm (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
