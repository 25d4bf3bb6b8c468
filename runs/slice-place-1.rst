slice-place-1: first placement of the slice top level
=====================================================

The slice was synthesized with the four banks as black boxes, given SDFH scan flops, floorplanned as the L, given its grid up to M9, and placed with ``make place LEVEL=acl_slice`` (four threads). The banks are hard macros from views written by ``make views LEVEL=acl_bank`` from the bank's stitched, placed database. The run decided that the reset distribution needed one kept register for each region.

The L sits in a 761.4 um square with the notch at x ≥ 507.6 um, y ≥ 380.7 um. OpenROAD takes the polygon as die and core, so rows, taps, the grid, pins and placement follow the notch without blockages. The banks stand at x = 8.2, 89.0, 169.8 and 250.6 um with 10.8 um channels. The eight begin-value SRAMs stack along the notch's left edge and the four action SRAMs stand below the elbow. The top holds 9,974 cells, against the plan's 12,000.

::

    acl_slice 4_place
    cells 9974, flops 1922, clock gates 12, taps 45217, macros 16
    worst slack 6.0 ps, total negative slack 0.0 ps
       6.0  13  u_enc_sport.engine[0].u_engine.u_ram.u_macro/rd_out[1] -> u_enc_sport.engine[0].u_engine.u_ram.u_macro/addr_in[7]
      12.0  12  u_enc_dport.engine[2].u_engine.u_ram.u_macro/rd_out[0] -> u_enc_dport.engine[2].u_engine.u_ram.u_macro/addr_in[7]
     181.6   8  key_data[127] -> u_ingress.discarded_q$_SDFF_PN0_/D
     202.2   4  u_action_stage.result_valid$_SDFF_PN0_/QN -> result_valid

An earlier placement of the same floorplan had its worst path at +10.0 ps from the one reset register that fed the top, the four bank heads and the merge in the bottom band, which synthesis had made of two equal registers. It sat at (458, 406) um, with 560 ps of buffering to the merge. The top now has a kept reset register for the encoders and ingress, one for the merge and action stage, and one for each bank head. The reset paths left the list of worst paths, and the worst path is the encoder loop, SRAM data to the same macro's address pins, at +6.0 ps. The loop starts and ends at one macro, so the clock tree cannot move it.

======================= ================= ================
Figure                  Before            After
======================= ================= ================
worst slack             +10.0 ps (reset)  +6.0 ps (loop)
encoder loop            +24 ps            +6.0 ps
result outputs          +189.0 ps         +202.2 ps
======================= ================= ================

The encoder loop varies by about 20 ps between placements, so its margin at this stage is thin, and it is the path to watch through the clock tree and routing. The report's utilization (36.0%) is over the bounding square, and 43% over the L core. The bank views came from a bank without a clock tree, so the paths across the bank ports use the bank's ideal clock. Not checked in this run: hold, the clock tree, routing, IR drop.
