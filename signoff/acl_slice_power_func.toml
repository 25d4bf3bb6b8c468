# functional workload: the top's srams at the measured search rate (doc/specification.rst, SRAM power
# for IR), and each bank at the power of its own run
[power]
mode = "func"
macro_mw.fakeram7_256x32 = 1.325
macro_mw.fakeram_256x64 = 0.275
