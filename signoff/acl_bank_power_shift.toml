# shift workload: every sram idle, since the sampled scan enable holds its enables low
[power]
mode = "shift"
# the bank shifts on its own phase, five test clock periods, which the bench is given as its period
workload = "+test=shift +seed=10 +test_clk_ns=1.0 +period_ns=5.0"
# the shift run starts and ends in functional mode, and its window is the shift itself
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeram7_64x256 = 0.1
