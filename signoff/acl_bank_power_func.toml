# functional workload: stage srams at the measured search rate (doc/specification.rst, SRAM power for IR)
[power]
mode = "func"
macro_mw.fakeram7_64x256 = 1.30
