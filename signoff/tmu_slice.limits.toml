# Oropesa-TMU slice partition: limits from the specification

kind = "block"
kit = "asap7"

# Planned size: twice the 24,000-cell estimate as a ceiling
cells = 48000

[limits]
# Static drop share of the slice; the top takes the other 2.0 of 3%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Sampler clock, functional mode
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# SRAM power assumed by the specification, in mW per instance
[power.macro_mw]
fakeram_256x128 = 1.8
fakeram7_64x28 = 0.4
