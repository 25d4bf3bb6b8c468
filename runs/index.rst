Runs
====

One row for each flow run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs, and 30 ps setup uncertainty, from the flow's own report at the stage reached, or from the sign-off run where one was made. Every SRAM figure rests on the macros' typical-only views and is an estimate. Hold, overflow and DRC are given once the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - bank-place-1
     - acl_bank
     - placement
     - +80.5
     - 0
     - not run
     - not run
     - not run
     - 20,929 (17,088 synthesized)
     - 54.58%
     - `bank-place-1.rst`
   * - slice-place-1
     - acl_slice
     - placement
     - +6.0
     - 0
     - not run
     - not run
     - not run
     - 9,974 (banks as macros)
     - 43% of the L core
     - `slice-place-1.rst`
   * - bank-route-1
     - acl_bank
     - detailed routing, not finished
     - +42.1 (global route)
     - 0
     - met after repair (1,639 buffers)
     - 0
     - 14 router markers when stopped
     - 23,726
     - 55.20%
     - `bank-route-1.rst`
   * - bank-route-2
     - acl_bank
     - detailed routing, 7 passes
     - +2.7 (global route)
     - 0
     - met after repair
     - 0
     - 14 router markers, one at each macro join
     - 23,884
     - 55.22%
     - `bank-route-2.rst`
   * - slice-cts-1
     - acl_slice
     - global routing, several runs, all stopped
     - -129.9 (global route, last run)
     - -10,289
     - -294.7 at FF before repair (last run)
     - 1,097 (run 1), 0 later
     - not run
     - 13,374 (banks as macros)
     - 36.1% of the bounding square
     - `slice-cts-1.rst`
   * - bank-final-1
     - acl_bank
     - GDS and a whole sign-off run
     - +17.5 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 23,984
     - 55.24%
     - `bank-final-1.rst`
   * - slice-cts-2
     - acl_slice
     - clock tree, scratch runs of that stage only
     - +0.3 (after the tree, last run)
     - 0
     - met after repair (hold buffers 5.84% of cell area)
     - not run
     - not run
     - 13,410 (banks as macros, one earlier run)
     - 36.1% of the bounding square
     - `slice-cts-2.rst`
   * - bank-final-2
     - acl_bank
     - GDS and a whole sign-off run
     - +15.8 (sign-off)
     - 0
     - +4.8 at FF (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 24,129
     - 55.26%
     - `bank-final-2.rst`
   * - slice-final-1
     - acl_slice
     - GDS and a sign-off run of every check, stopped before DRC and routing finished
     - -6.6 (sign-off, func); -64.4 (shift)
     - -6.6 (func)
     - -22.6 at FF (func); -596.5 (shift, scan ports)
     - 0
     - 0 router markers; DRC see record
     - 13,293 (banks as macros) and 851,467 fill
     - 36.1% of the bounding square
     - `slice-final-1.rst`
   * - bank-final-3
     - acl_bank
     - GDS and a whole sign-off run
     - +19.2 (sign-off)
     - 0
     - -1.5 at FF (sign-off, one port path)
     - 0
     - 0 router markers, DRC clean
     - 24,454
     - 55.39%
     - `bank-final-3.rst`
   * - bank-final-4
     - acl_bank
     - GDS, ECO stage, SIGNOFF PASS
     - +19.2 (sign-off)
     - 0
     - +0.4 at FF (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 24,454
     - 55.39%
     - `bank-final-4.rst`
   * - slice-final-2
     - acl_slice
     - GDS and a whole sign-off run
     - -15.7 (sign-off, func); met in shift and capture
     - -20.8 (func)
     - -22.9 at FF (func, bank scan inputs); -7.0 (shift and capture)
     - 0
     - 0 router markers, DRC clean on 1,186 windows
     - 13,348 (banks as macros) and 851,710 fill
     - 36.1% of the bounding square
     - `slice-final-2.rst`
   * - slice-final-3
     - acl_slice
     - GDS, ECO stage, sign-off but routing and DRC
     - met in every mode (sign-off); -56.7 across the boundary in flat timing
     - 0 (sign-off)
     - -11.5 at FF (func); -16.2 at FF (shift and capture)
     - 0
     - 0 router markers; DRC not run
     - 12,675 (banks as macros)
     - 36.06% of the bounding square
     - `slice-final-3.rst`
   * - bank-final-5
     - acl_bank
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +18.1 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 24,139
     - 53.91%
     - `bank-final-5.rst`
   * - slice-final-4
     - acl_slice
     - GDS, ECO stage, sign-off but routing and DRC (the whole run was stopped by the kernel's memory limit)
     - +3.8 in func (sign-off); +26.0 across the boundary in flat timing
     - 0 (sign-off)
     - +0.1 at FF (func); -4.5 at FF (shift and capture, input port paths)
     - 0
     - 0 router markers at the route stage; routing check and DRC not judged (the routing check's first reading of a strip gave 2 M3 markers, and its second reading of that strip none)
     - 13,003 (banks as macros)
     - 36.98% of the core (sign-off's placement figure)
     - `slice-final-4.rst`
   * - bank-final-6
     - acl_bank
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +18.1 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 24,139
     - 53.91%
     - `bank-final-6.rst`
   * - slice-final-5
     - acl_slice
     - GDS, ECO stage, a whole sign-off run
     - +3.3 in func (sign-off); +5.0 across the boundary in flat timing
     - 0 (sign-off)
     - +0.1 at FF (func); -3.4 at FF (shift and capture, input port paths)
     - 0
     - 1 router marker at the route stage, which the routing check also reports; DRC clean in sign-off
     - 13,007 (banks as macros)
     - 36.98% of the core (sign-off's placement figure)
     - `slice-final-5.rst`
   * - slice-final-6
     - acl_slice
     - GDS, ECO stage with the test modes, a whole sign-off run
     - +4.8 in func, -21.2 in shift and capture (sign-off); +7.4 and -24.1 across the boundary in flat timing
     - -0.023 in shift and capture (sign-off)
     - +3.1 (func); -1.6 at FF (shift and capture, one input port path)
     - 0
     - 0 router markers, routing check and DRC clean in sign-off
     - 13,087 (banks as macros)
     - 36.98% of the core (sign-off's placement figure)
     - `slice-final-6.rst`
   * - slice-final-7
     - acl_slice
     - GDS, ECO stage with phase balance and hold buffers; sign-off stopped after electrical and slack
     - +3.5 in func (ECO's extraction); +30.8 into u_bank0 in shift and capture (ECO's timing at SS)
     - 0 in func (ECO's extraction)
     - +3.2 (func); over +3 in shift and capture (ECO's timing)
     - 0
     - 0 router violations; DRC and routing check not run to an end
     - not read
     - not read
     - `slice-final-7.rst`
   * - rebuild-1
     - both
     - bank: GDS, views and a whole sign-off run; slice: GDS and views, no sign-off run
     - bank +18.1 (sign-off); slice +3.5 in func (ECO's extraction), as slice-final-7
     - bank 0 (sign-off); slice 0 in func (ECO's extraction)
     - bank +5.4 (sign-off); slice +3.2 (func), over +3 in shift and capture (ECO's timing)
     - 0
     - bank: DRC, LVS and routing check clean in sign-off; slice: 0 router violations
     - bank 24,139
     - bank 53.91%
     - `rebuild-1.rst`
   * - rebuild-2
     - both
     - both levels from an empty build folder to GDS, views and whole sign-off runs (``make signoff``); bank: SIGNOFF PASS, also with the release bars; slice: SIGNOFF PASS, 29 checks, and 30 with the release bars (record 21 of 21); release 1.0
     - bank +18.1; slice +3.5 in func, +30.8 in shift and capture (sign-off)
     - bank 0; slice 0 (sign-off)
     - bank +5.4; slice +3.2 at FF, every mode (sign-off)
     - 0
     - bank: DRC, LVS and routing check clean; slice: DRC (1,186 of 5,929 windows), LVS and routing check clean (sign-off)
     - bank 24,139; slice 13,082 before fill
     - bank 53.91%
     - `rebuild-2.rst`
   * - slice-final-8
     - acl_slice
     - rebuild-2's routed slice through the ECO stage's input port round, fill, views and a whole sign-off run (``--record``), which had passed 28 checks and was in its routing check at the record's commit, so no verdict; flat timing passes in every mode and corner
     - +3.5 in func, +30.8 in shift and capture (sign-off); flat +3.5
     - 0 (sign-off)
     - +3.2 at FF, every mode (sign-off)
     - 0
     - DRC (1,186 of 5,929 windows) and LVS clean (sign-off); routing check not ended
     - 13,082 before fill
     - not read
     - `slice-final-8.rst`
   * - rebuild-3
     - both
     - both levels from an empty build folder on the constraints of 250f6d4 (SRAM setup and hold at 55 ps, ``scan_en`` free in shift and capture), stage by stage; bank: SIGNOFF PASS, 27 checks; slice: timing met in sign-off and flat, every project script passes, but sign-off's crossings check fails (a scan chain ends on the reset synchronizer's first stage)
     - bank +19.7; slice +5.4 in func, +121.4 in shift and capture (sign-off)
     - bank 0; slice 0 (sign-off)
     - bank +5.7; slice +2.7 at FF, every mode (sign-off)
     - 0
     - bank: DRC, LVS and routing check clean (sign-off); slice: router 0 violations, DRC, LVS and routing check not read at the record's commit
     - bank 24,270; slice 12,834 before fill
     - bank 53.93%
     - `rebuild-3.rst`
   * - rebuild-4
     - both
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 38ad79f (stitching keeps the synchronizer's first stage off the chain ends) with an empty build folder; bank: SIGNOFF PASS, 27 checks, rebuild-3's figures; slice: SIGNOFF FAIL, 28 checks passed, crossings among them, and the routing check failed on 3 router violations at the key pins
     - bank +19.7; slice +5.3 in func, +142.6 in shift and capture (sign-off)
     - bank 0; slice 0 (sign-off)
     - bank +5.7; slice +0.8 at SS and +1.0 at FF in func, +2.1 at FF in shift and capture (sign-off)
     - 0
     - bank: DRC, LVS and routing check clean; slice: DRC (1,186 of 5,929 windows) and LVS clean, 3 M4 spacing violations between ``key_data[11]``, ``key_data[67]`` and the die's edge at the notch (router and sign-off)
     - bank 24,270; slice 12,836 before fill
     - bank 53.93%
     - `rebuild-4.rst`
   * - rebuild-5
     - both
     - ``make finish views THREADS=8`` for each level from an empty build folder at 3f340c3 (slice route keeps M5 and M4 off the die's edges, slice ECO holds input ports in hold against an earlier flat reference), then the targets of ``make signoff`` one by one; bank: SIGNOFF PASS, 27 checks, rebuild-4's figures; slice: SIGNOFF PASS, 29 checks, in a second run on the same build (the first was stopped during its routing check), routing check clean at the key pins; every project script passes
     - bank +19.7; slice +5.1 in func, +145.9 in shift and capture (sign-off)
     - bank 0; slice 0 (sign-off)
     - bank +5.7; slice +1.3 at FF and +16.2 at SS in every mode (sign-off)
     - 0
     - bank: DRC, LVS and routing check clean; slice: router 0 violations after the route and ECO stages; DRC (1,186 of 5,929 windows), LVS and routing check clean
     - bank 24,270; slice 12,838 before fill
     - bank 53.93%
     - `rebuild-5.rst`
