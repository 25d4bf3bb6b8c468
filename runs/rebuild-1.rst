rebuild-1: both levels from an empty build folder on a new machine
==================================================================

The machine that held the build folder was replaced, and both levels were built again from the committed files (commit 3d00674, whose flow scripts are those of 2fd8b91) into an empty build folder: ``make finish views LEVEL=acl_bank THREADS=8``, then ``make finish views LEVEL=acl_slice THREADS=8`` (the slice's synthesis had run beside the bank's flow, since it reads no bank view). This is a rebuild check of bank-final-6 and slice-final-7 at the pinned thread count. It is not the release run: the stages were started by hand, level by level, rather than by one ``make signoff``.

The bank
--------

Stage times at 8 threads on this machine: synthesis 13 s, scan 6 s, floorplan 6 s, grid 54 s, placement 62 s, stitching 6 s, tree 82 s, routing 1604 s (18.2 GB), ECO 40 s, fill and GDS 113 s, and 7 to 36 s for each view. The route and ECO stages report as in bank-final-6::

    [INFO FLW-0071] at global route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    [INFO FLW-0074] no router violations after detailed routing
    [INFO FLW-0104] acl_bank ECO, extracted: setup 18.2 -> 18.2 ps, hold 5.4 -> 5.4 ps, 0 swaps

``signoff run signoff/acl_bank.toml -j 6 --record`` took 15 minutes (DRC 867 s, mutants 802 s, routing 521 s) beside the slice's early stages::

    SIGNOFF PASS acl_bank-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its 18 recorded figures are those of bank-final-6, and ``runs/signoff.csv`` did not change (setup +18.1 ps, hold +5.4 ps, 70.2368 mW, 24,139 cells). The bank's own scripts (``make -k signoff-floorplan-acl_bank signoff-targets-acl_bank signoff-scan-acl_bank signoff-four_state-acl_bank``) all passed with bank-final-6's figures: utilization 53.91%, SLVT 0.72% of cells, hold buffers 3.19% of cell area, SRAM clock branch x up to 167.1 ps at FF, 8 chains with 0 mismatches, 0 unknown in the four-state run.

The slice
---------

Stage times at 8 threads: tree 203 s, routing 5815 s (32.5 GB), ECO 2461 s (32.1 GB, most of it the detailed routing of the ECO's one buffer). The route stage and the ECO stage reported the figures of slice-final-7 line for line: global route setup -23.8 ps (TNS -45.5 ps) and hold 0 ps, no router violations; extracted setup -21.0 -> +3.5 ps and hold -0.4 -> +3.2 ps with 18 swaps, test-mode hold at FF 0.2 ps before the swaps and over 3 ps after, one delay buffer ahead of ``u_bank0``'s clock mux (setup into it at SS +30.8 ps), no router violations after the ECO's detailed routing, no pin left within 5% of the slew limit::

    [INFO FLW-0140] ECO buffers: 1 inserted (1 on phase nets), 0 router violations after the ECO's detailed routing
    [INFO FLW-0140] phase after: bank0: setup at SS 30.756 ps into it and 3087.975 ps out of it, hold at FF 4040.485 ps into it
    [INFO FLW-0104] acl_slice ECO, extracted: setup -21.0 -> 3.5 ps, hold -0.4 -> 3.2 ps, 18 swaps
    [INFO FLW-0104] endpoints left under the margins: setup 0 (3 ps), hold 0 (3 ps); pins within 5% of the slew limit: 3 before, 0 after

The slice's sign-off run (about two hours with DRC and the routing check) was not started in this session, so the slice is not judged on this database.

Fill with the GDS then took 958 s (14.7 GB), and the slice's views were written, so the rebuilt slice stands at its final database, ready for its sign-off run.
