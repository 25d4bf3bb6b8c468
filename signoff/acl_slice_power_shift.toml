# shift workload: every sram idle, since the sampled scan enable holds its enables low; each bank
# counts at the power of its own run of the same workload
[power]
mode = "shift"
# the slice shifts on the 1.0 ns test clock, which the bench is given as its period
workload = "+test=shift +seed=10 +test_clk_ns=1.0 +period_ns=1.0"
# the shift run starts and ends in functional mode, and its window is the shift itself
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeram7_256x32 = 0.1
macro_mw.fakeram_256x64 = 0.1
