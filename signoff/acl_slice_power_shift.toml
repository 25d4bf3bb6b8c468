# shift workload: every sram idle, since the sampled scan enable holds its enables low; each bank
# counts at the power of its own run, which is the functional one and the higher
[power]
mode = "shift"
workload = "+test=shift +seed=10 +test_clk_ns=1.0"
macro_mw.fakeram7_256x32 = 0.1
macro_mw.fakeram_256x64 = 0.1
