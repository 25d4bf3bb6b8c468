# shift workload: every sram idle, since the sampled scan enable holds its enables low
[power]
mode = "shift"
workload = "+test=shift +seed=10 +test_clk_ns=1.0"
macro_mw.fakeram7_64x256 = 0.1
