# vperm_slice: the gather slice, hardened once and placed eight times in vperm
kind = "block"
kit = "asap7"

# ceiling: twice the planned 16,000 cells of a slice (15,190 synthesized in
# the base, and about 8% more with the final drop); the first estimate of
# 22,000 was corrected once the queue depth was set
cells = 32000

[limits]
# the 3% static drop of the specification, shared with vperm (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The register file's Liberty power at 900 MHz (about 4.8 mW, from its two
# clock pins) is above the specification's 1.5 mW a macro, so the drop is
# judged at that power and nothing is added to it.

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

# frozen outline, 97.848 x 83.160 um, at 51% utilization of the base netlist
[[goal]]
figure = "die_area_um2"
min = 8130
max = 8140
