bank-final-6: the ECO stage times extraction as sign-off does
=============================================================

The ECO stage of bank-final-5 read the constraints before the extracted parasitics. The port budgets count from the register arrivals measured when the constraints are read, so those arrivals came from the placement-era estimates, and the stage read the bank at setup 27.2 ps and hold 2.4 ps where sign-off reads 18.1 and 5.4 ps. Its two hold swaps answered misses that sign-off does not see. From commit d3799b1 the stage reads the parasitics first.

The bank was built again from the routed database of the rebuild of bank-final-5 (the same 5_route.odb) by ``make finish views LEVEL=acl_bank THREADS=8`` at d3799b1, in a build folder of its own. The ECO stage's report::

    acl_bank ECO, extracted: setup 18.2 -> 18.2 ps, hold 5.4 -> 5.4 ps, 0 swaps
    endpoints left under the margins: setup 0 (3 ps), hold 0 (3 ps); pins within 5% of the slew limit: 1 before, 1 after

``signoff run signoff/acl_bank.toml -j 4 --record``::

    SIGNOFF PASS acl_bank-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +18.1 ps and hold +5.4 ps, as in bank-final-5, the drop is 0.292% (VDD) and 0.318% (VSS), and the recorded power changed by 0.0001 mW (70.2368 mW). The views give the same insertion (498.1 ps mean at SS, 288.0 ps at FF).

================================ =============== ===============
Figure                           bank-final-5    bank-final-6
================================ =============== ===============
ECO stage's setup (extracted)    27.2 ps         18.2 ps
ECO stage's hold (extracted)     2.4 ps          5.4 ps
swaps                            2               0
sign-off setup (SS)              +18.1 ps        +18.1 ps
sign-off hold (FF)               +5.4 ps         +5.4 ps
================================ =============== ===============

The slice of slice-final-4 was built against bank-final-5's views.

The bank's own checks on this database (``make -k signoff-floorplan-acl_bank signoff-targets-acl_bank signoff-scan-acl_bank signoff-four_state-acl_bank``) all pass, with bank-final-5's figures: utilization 53.91% of the core (54% +- 1), SLVT 0.72% of cells, hold buffers 3.19% of cell area, SRAM clock branch x up to 167.1 ps at FF (0 of 3,960 pairs above 200 ps), scan shift through 8 chains with 0 mismatches, and the four-state run with 0 unknown.

At the shift workload (``-D workload=shift --only power,ir``) the drop is 0.108% (VDD) and 0.101% (VSS) at 20.31 mW, as in bank-final-5.
