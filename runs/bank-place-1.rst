bank-place-1: first placement of the rule bank
==============================================

The bank was taken through synthesis, scan-flop swap, floorplan, power grid and timing-driven placement with ``make place LEVEL=acl_bank`` (four threads). The run decided the bank's RULES and confirmed that the reset needed its own register at the bank head.

Synthesis gave 17,088 cells and 5,820 flops at RULES = 256, against the plan's 21,000 cells per bank. RULES is the maximum that the 256-bit stage macros allow, so it stays at 256, and the bank is 3,900 cells under the plan with no padding added. The Vt split at synthesis was 34.2% LVT, 62.5% RVT and 3.3% SLVT (limit 32% SLVT).

::

    acl_bank 4_place
    cells 20929, flops 5820, clock gates 27, taps 6610, macros 15
    core 68.904 x 712.260 um, 49077.6 um2, utilization 54.58%
    worst slack 80.5 ps, total negative slack 0.0 ps
         202.6  10  reset_n$_DFF_P_/QN -> line[13].key.read_next$_SDFF_PN0_/D
         207.2  14  u_tail.group_hit[14]$_DFF_P_/QN -> u_tail.win_index[2]$_DFF_P_/D
          80.5   4  u_tail.win_valid$_SDFF_PN0_/QN -> win_valid

Before this run the bank took its reset straight from the ``rst_n`` port into the stage registers and the SRAM chip enables down the 712 um column. With the port's 320 ps budget and about 0.9 ps/um of repeated wire, the far stages came to about 1,190 ps against 941 ps. The reset is now registered at the bank head, the SRAM enables are no longer gated by reset, and the contract moved the bank's first reset edge from a + 3 to a + 4. The reset paths now have 203 ps of slack. The worst path is the ``win_valid`` output against its 600 ps budget.

======================= ============== ==============
Figure                  Before          After
======================= ============== ==============
reset to far stage      about -250 ps   +202.6 ps
                        (estimate)
worst slack             not placed      +80.5 ps
utilization             54% planned     54.58%
======================= ============== ==============

Not checked in this run: hold, the clock tree, routing and the SRAM clock offset, which come with the later stages.
