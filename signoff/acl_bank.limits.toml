# Rule-bank partition (acl_bank), hardened once and placed four times.
# Times in ns. Slow corner SS 0.63 V 100 C; hold also at FF (kit corners SS, TT, FF).
kind = "block"
kit = "asap7"

# planned size: ceiling at twice the bank's own estimate of 21,000 cells
cells = 42000

# core clock 1.0625 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# in test modes the clk port carries this bank's own 200 MHz shift phase
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]


[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the bank's share of the 2.4% that the slice may drop at workload power
[limits]
ir_drop_pct = 0.6
