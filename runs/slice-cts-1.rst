slice-cts-1: first clock trees of the slice, stopped at global route
====================================================================

The slice was taken through stitching, its clock tree and global routing several times, first with trial bank views written from the bank's clock-tree database and then with the final bank's views. Each run stopped before detailed routing, and each showed a fault of the clock plan.

Stitching gave four top chains of 479 flops, shorter than the banks' 727 and 728, all on the top's domain, with the ring left out because it makes the shift clocks.

Run 1 had the bank clock pins in the middle of the banks' left edges, as bank-route-1 drew them. The placer put the ring and the bank clock muxes in the channels at mid height, beside those pins. From there no wire can reach another bank's pin, because the top routes only vertically over a bank, and global routing overflowed on 1,096 edges with 1.6% of the resources in use.

::

    violation type: Horizontal congestion
        srcs: net:clock_bank_drive_net_6799
        comment: capacity:0 usage:1 overflow:1
    Total          41329383        679003            1.64%             3 /  0 / 1097

The specification puts the bank clock pins on the banks' bottom edges and the slice's clock port on the bottom edge between the banks and the result pins, and the floorplans had drifted from both. Run 2 had both moved back. The clock tree script now moves the ring, its clock buffers and the bank muxes to the band below the banks, each mux under its bank's pin, and feeds them from one BUFx16f in the band. It also removes the repair buffers that placement had put on those nets as if they were data.

In run 2 the top's registers spread from 432 to 1,128 ps at SS, because the tree's root sat by the port at the bottom edge while the top's registers spread up the L to the top of the encoder column. Run 3 moves the top's mux to the centre of its 879 sinks (471, 448 um) and carries the clock to it with two BUFx16f. The spread fell to 564 to 1,000 ps before balancing.

::

    [INFO FLW-0057] top clock root at (470.9, 448.4) um, the centre of 879 sinks
    [INFO FLW-0069] bank registers at 952.0 ps at SS (insertion 602.1), top at 1000.0 after 0 root buffers
    [INFO FLW-0061] balanced: 129 groups from 985.9 to 1088.7 ps at SS, 679 delay buffers

Run 3 then stopped at the timing gate before detailed routing, with -113.2 ps at SS on ``u_bank1/win_kind[0]`` to ``u_merge.write_q[1]``. Placement's timing repair had cloned the top's clock mux, and six registers on the copy were clocked 382 ps after the edge, outside the tree and 600 ps before the rest. The clock tree script now merges such a copy back before it builds the tree, and marks the muxes and clock buffers as not to be touched. The same clone broke the test-mode constraints, which name the mux.

====================================== ========== ========== ==========
Figure                                 run 1      run 2      run 3
====================================== ========== ========== ==========
bank pin arrival SS (latest)           471 ps     358 ps     412 ps
top registers before balance SS        225-927    432-1128   564-1000
delay buffers                          705        1,144      679
hold buffers, share of cell area       8.94%      n/a        8.85%
worst slack after the tree SS          -8.7 ps    n/a        -66.1 ps
global route                           overflow   not run    gate, -113.2 ps
====================================== ========== ========== ==========

A centred root cost 460 ps of feed at SS over the 600 um from the port (``u_clock_mux_top.u_select/A1`` at 462 ps), and in a rerun after the slice was placed again the top's groups spread from 832 to 1,478 ps. The root went back beside the port.

With the final bank's views, the bank's insertion was first given to the tree step as estimated with placement parasitics (564 ps at SS), while its timing model carries the extracted latency (286 ps). The repairs then saw the banks launch about 280 ps before the top's capture registers, and hold repair at global route started from -337.7 ps on 480 endpoints (``u_merge.gen_capture[3].captured_data_q[63]``). The insertion file now comes from the timing model's own parasitics.

The delay buffers that balance the top's groups overshoot: in the last run the groups went from 442 to 966 ps before balancing and ended from 695 to 1,153 ps, with 794 delay buffers, and the hold buffers after the tree reached 18.9% of the slice's cell area in the run before. The top's tree needs its groups balanced by the tree builder or a trunk of its own, as the bank's are, before its routing can be judged.

The last run, with the bank's extracted insertion, left the tree at -47.9 ps at SS and hold buffers at 15.0% of the cell area. At global route, setup repair ended at -129.9 ps (``u_reset_sync.synchronizer_q[1]`` to ``top_reset_n_q``) and hold repair started from -294.7 ps at FF on scan paths (``u_enc_sport.queue_tail[1]``). Its legalization moved 16,058 cells, and the incremental global route that followed had not finished after 30 minutes on one thread, so the run was stopped.

::

    final |       7 |     238 |       24 |      1 |    44 |    +0.0% | -129.898 |   -10289.2 |     -156.4 |      7 | top_reset_n_q$_DFF_P_/D
    [INFO RSZ-0046] Found 316 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -294.738 | -16699.150 | u_enc_sport.queue_tail[1]$_SDFFE_PP0P_/SI
    Total cells:                   16058

The insertion of about 1 ns at SS on both sides of the bank boundary leaves about 90 ps of on-chip variation on every path between the top and a bank. It is open with the rest. Not run: detailed routing, fill, GDS and every sign-off check of the slice.
