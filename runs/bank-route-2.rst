bank-route-2: bank routed with the clock pin on the bottom edge, 14 markers at the macro joins
================================================================================================

The bank was rebuilt through ``make route LEVEL=acl_bank THREADS=8`` after its clock pin moved from the middle of the left edge to the bottom edge, where the specification places it, and the stitching, clock tree and routing scripts became make stages. The clock now enters below the middle of the cell strip, and two BUFx16f carry it about 240 um up the strip to the trunk's root at mid height.

::

    [INFO FLW-0063] clock tree of acl_bank:
    slow: insertion 615.6 to 679.7 ps, mean 645.7 ps, skew 64.2 ps
    fast: insertion 352.2 to 380.4 ps, mean 365.0 ps, skew 28.2 ps
    hold buffers: 1745, 127.2 um2, 3.57% of cell area

The entry added about 210 ps of insertion at SS against bank-route-1 (mean 434.5 ps). Global routing had no overflow (14.9% of the resources), and worst slack at SS was +2.7 ps after repair, with hold met at FF after 48 more hold buffers. Detailed routing took 36 minutes and ended its seven passes at 14 markers, down from 33 after the first.

::

    violation type: Metal Spacing
        srcs: inst:stride\[12\].u_stage.u_ram.u_macro net:stride\[11\].u_stage.read_data\[0\]
        bbox = (36.1940, 146.0640) - (36.2300, 146.1120) on Layer M4

There is one marker at each of the 14 joins of the 15 abutted stage macros, always between the lower macro and the wire on the upper macro's ``rd_out[0]``. That pin lies 48 nm above the join, and the lower macro's M4 obstruction covers the whole macro, so the router reads it as wide metal, which needs 72 nm of spacing. No routing of the net can meet that, so the markers could not be cleared by more passes or by rerouting.

The fix is in the floorplan. The macros now stand 0.096 um (two M4 tracks) apart, and the bands above and below the column shrink from 5.0 to 4.4 um, which keeps the core at 2,638 rows and the bank's outline unchanged. The slice's encoder and action columns take the same gap. The floorplan check holds the new spacing, and the specification gives the reason.

========================= ============== ==============
Figure                    bank-route-1   bank-route-2
========================= ============== ==============
clock pin                 left, mid      bottom edge
insertion SS, mean        434.5 ps       645.7 ps
skew SS / FF              50.3 / 22.0    64.2 / 28.2 ps
hold buffers              3.36%          3.57%
worst slack, global route +42.1 ps       +2.7 ps
router markers            14 (stopped)   14 (7 passes)
========================= ============== ==============

Not run on this database: fill, GDS and every sign-off check.
