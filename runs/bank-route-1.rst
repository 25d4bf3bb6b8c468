bank-route-1: scan stitching, clock tree and routing of the bank
================================================================

The bank from placement was stitched into scan chains, given its clock tree with timing and hold repair, and routed, with the scripts ``flow/scan_stitch.tcl``, ``flow/cts.tcl`` and ``flow/route.tcl`` run by hand (three threads). These stages are not yet make targets. The run showed that the bank closes setup and hold through the clock tree and global route, and that detailed routing stalls on a few markers at the M4 level.

Scan stitching by location gave eight chains of 727 or 728 flops, all in the bank's one domain, with the scan-enable sampling flop left out.

::

    chain 0: 728 flops, 2632 um from flop to flop
    chain 3: 727 flops, 1494 um from flop to flop

The clock tree hangs each SRAM's clock pin on its own buffer off the net above its registers, and balances the 35 clock-gate groups.

::

    [INFO FLW-0061] balanced: 35 groups from 411.2 to 435.0 ps at SS, 99 delay buffers
    [INFO RSZ-0046] Found 1236 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1639 hold buffers.
    slow: insertion 408.3 to 458.6 ps, mean 434.5 ps, skew 50.3 ps
    fast: insertion 221.0 to 243.0 ps, mean 232.7 ps, skew 22.0 ps
    hold buffers: 1639, 119.5 um2, 3.36% of cell area

Global routing had no overflow (14.9% of the M2 to M6 resources), and the worst slack at SS after it was +42.1 ps. Detailed routing came down to 23 markers after its first iterations, held there through six stubborn-tile iterations, and stood at 14 in a later one when the run was stopped.

::

    Viol/Layer          M2     M3     M4
    EOL                  1      0      0
    Metal Spacing        0      1     14
    Short                0      1      0
    eolKeepOut           6      0      0

======================= ============== ==============
Figure                  Placement      Global route
======================= ============== ==============
worst slack (SS)        +80.5 ps       +42.1 ps
cells                   20,929         23,726
utilization             54.58%         55.20%
hold buffers            none           3.36% of cell area
======================= ============== ==============

The markers are to be read against the SRAM pins, whose M4 shapes on the macros' left edge are the likely cause, before the next routing run. Not run: the routed timing, fill, GDS and any sign-off check of this database.
