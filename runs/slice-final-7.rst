slice-final-7: the top's phase net as a clock, ECO phase balance and hold buffers
==================================================================================

The slice was built from slice-final-6's placement by ``make finish views LEVEL=acl_slice THREADS=8`` against bank-final-6's views, with the scripts of commit 2fd8b91 (tree, routing, ECO, fill, views). The machine that held the databases and logs was replaced before this record was written, so the figures below are those read from the stage logs and the sign-off run while they existed; no excerpt beyond them survives, and the build is redone from an empty build folder in the next run.

Changes from slice-final-6
--------------------------

- The top's phase net. In slice-final-6 the net from the shift ring's clock buffer to the top's clock mux (``scan_phase``) ran 131 um on M2, gave 0.371 ns of slew at the mux and made the top's test-mode clock late against the banks'. The tree step now puts a BUFx4 (LVT, ``clock_phase_top``) halfway on that net when the buffer lies more than 100 um from the mux, and marks every net from a ring buffer to a clock mux as a clock net, so that global route takes them to M4 and up and estimates them as clocks.
- Phase balance on extraction. The ECO stage times shift and capture at SS and FF, each in an OpenROAD run of its own on the extracted database, reads each bank's worst setup into it and out of it in its shift phase, and puts BUFx4 delay buffers ahead of a bank's clock mux phase input where the setup into the bank is under 10 ps (22 ps a buffer at SS, 16 ps at FF, taken against the hold of the paths that the bank's phase captures).
- Hold buffers. An endpoint that still misses hold after the swaps, in func or in a test mode at either corner, takes an RVT BUFx2 beside its pin. The other cells stay locked through legalization, the changed nets are routed again globally and in detail, and the database is extracted again and the modes timed again.

Tree, route and ECO
-------------------

The tree step read the top's phase 551.9 ps after the clock at its mux (570.4 ps in slice-final-6), with the phase net spanning 147.8 um, balanced the banks to it with 37 buffers, and marked 43 phase nets as clock nets. Global route read setup -23.8 ps (TNS -45.5 ps) and hold 0 ps; the detailed router ended with no violation.

The ECO stage, on extraction:

============================== =============== ===============
Figure                         before the ECO  after the ECO
============================== =============== ===============
func setup (worst, ps)         -21.0           +3.5
func hold (worst, ps)          -0.4            +3.2
test-mode hold at FF (ps)      +0.2            over +3
u_bank0 setup in, SS (ps)      +8.3            +30.8
flavor swaps                                   18
delay buffers (phase)                          1 (ahead of u_bank0's mux)
hold buffers                                   0
slew misses                                    0
router violations after ECO                    0
============================== =============== ===============

Banks 1 to 3 read 1068, 2194 and 3265 ps of setup into them in their phases, and bank 3 286 ps out of it, so only bank 0 took a buffer. After the ECO every shift and capture hold endpoint read over 3 ps.

Stage times at 8 threads: tree 284 s, routing 6746 s (32.6 GB), ECO 2426 s (32.5 GB; its detailed routing of the one buffer took 33.6 minutes, since the router's first pass visits the whole die), fill with the GDS 945 s.

Sign-off
--------

``signoff run signoff/acl_slice.toml -j 12 --record`` was started on the final database and stopped after about 30 minutes, when electrical and slack had ended, to remove two pending rows that covered nothing any more. Electrical passed 19 of 20 items and slack 54 of 55; each failed only on its pending row (``acl_slice:electrical`` and ``acl_slice:slack``), which are removed. Of the other checks, size, structure, design, coverage, bench, equiv, gatesim, placement, rtl, mutants, crossings, parasitics, corners, power, grid, clocks and constrained had passed. DRC, LVS and routing had not ended and are not judged on this database.

The project's own scripts on this database: the scan shift simulation passed; the targets script failed only on the SRAM clock branch, x up to 228.3 ps at FF on 168 of 1640 pairs against 200 ps, as in slice-final-6. The flat timing, the shift workload's drop and the floorplan and four-state scripts were not run to an end on it.

Open after this run: a complete sign-off run (DRC, LVS and routing), the flat timing, the SRAM clock branch target.
