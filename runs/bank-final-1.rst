bank-final-1: the bank to GDS and its first whole sign-off run
===============================================================

The bank was routed with its macros two tracks apart (``make route LEVEL=acl_bank THREADS=8``), finished with fill and a GDS (``make finish``), and given its views (``make views``). ``signoff run signoff/acl_bank.toml -j 6 --record`` then ran every check on it.

The gap cleared the 14 markers of bank-route-2. Detailed routing ended at 0 violations after its seventh pass (41 minutes for the whole stage), and the sign-off routing check passed.

::

    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF FAIL acl_bank-func (not signed off): 26 passed; failed: electrical

Setup and hold are met in every mode at every corner: +17.5 ps setup at SS and +5.6 ps hold at FF, both in func. Clock latency at SS is 475 ps with 53.7 ps of skew. The kit's DRC deck found nothing beyond the stock markers, LVS and equivalence passed, and the bench passed on the synthesized and the final netlist from every start, now that the encoder assertions wait for the first reset. Static drop at the functional workload is 0.243%, against the bank's 0.6%. Power is 70.3 mW, of which 64.4 mW is the SRAMs, because the macros' Liberty internal power is counted as well as the specification's 1.30 mW each, so the figure is high and is an estimate.

The one miss is slew on 149 pins at SS (169 at FF), up to 0.378 ns against 0.32 ns. They are the A2 inputs of the OA21 cells of a stage's match vector, on the net that carries the stage's pass signal, 164 loads behind one buffer. Repair judged that net with placement parasitics, and the extracted wire is slower.

An ECO stage was tried on the routed database before the finish: repair of slews (in both settings of ``test_mode``), setup and hold with extracted parasitics, legalization of only the new cells, and rerouting of the touched nets. The incremental global route reported congestion on the guides it restored from the routed wires, and detailed routing then stopped on open nets (``checkConnectivity break, net slot_data[53]``) that the restored guides did not cover. The stage was taken out of the flow, and the slew miss stands in ``signoff/pending``. The fix for the next pass is a slew repair with ``test_mode`` high and a smaller fanout at global route, before detailed routing.

The project's own checks on the final database:

::

    FAIL  utilization: 55.24% of 49078 um2 (target 54.0% +- 1.0)
    PASS  slvt share: 191 of 23984 cells, 0.80% (at most 32.0%)
    PASS  hold buffers: 1935 instances named hold*, 141.1 of 3575.1 um2, 3.95% of cell area (under 10.0%)
    INFO  insertion at SS: 259.0 to 299.1 ps, mean 282.6 ps, over 5820 registers (max arrivals)
    FAIL  sram clock branches at FF: x up to 95.2 ps, 66 of 3960 register-to-sram pairs above 50 ps
    scan shift: 8 chains, 768 shifts, 333 port bits and 34914 flops checked, 0 mismatches
    four state: 138 edges, 4 of 4 replies seen, 0 unknown

The clock tree and hold repair raise utilization from the 54.6% of placement to 55.2%. The branch misses are the registers that drive a macro from outside its own leaf net, the address and enable registers that serve several stages. Both stand in ``signoff/pending``.

The clock figures of the clock tree step (mean 628 ps at SS) are about twice the extracted ones (283 ps with the kit's rules), because the step estimates clock wires on M5. The bank's views give the slice the extracted insertion (286 ps at SS, 145 ps at FF), the same that their timing model carries. Sign-off reads 475 ps of clock latency at SS on the bank, with the port's driving cell in front of the clock pin, which the views leave out.

========================== =============== ===============
Figure                     bank-route-2    bank-final-1
========================== =============== ===============
router markers             14              0
setup / hold (sign-off)    not run         +17.5 / +5.6 ps
slew misses (SS)           not run         149 pins
drop, functional workload  not run         0.243%
utilization                55.22%          55.24%
hold buffers               3.57%           3.95%
========================== =============== ===============

Layout picture: ``acl_bank_final.png``. The numbers come from ``build/signoff/acl_bank-func/report.json``, and ``runs/signoff.csv`` holds the recorded figures.
