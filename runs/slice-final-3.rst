slice-final-3: extraction-like clock estimates, leaf buffers at their registers, buffered bank outputs and the ECO stage
======================================================================================================================

The slice was built again from synthesis by ``make finish views LEVEL=acl_slice THREADS=8`` against the views of bank-final-4. Each stage ran with the scripts of commit 1218e74 for the files it reads (the build's script copies were compared with them). The route stage ran three times, as described below.

Changes from slice-final-2
--------------------------

- The slice's clock wires are estimated at 0.020 ohm/um and 0.085 fF/um (``flow/common.tcl``). A study of slice-final-2 found its long clock nets at 0.08 to 0.10 fF/um in extraction, against the 0.1716 of M5 that the flow used, and with those figures its register arrivals read 891.7 ps at placement against 730.8 ps extracted (SS). The tree step now adds its estimates to the bank's extracted insertion (480.1 ps) in place of the bank's own estimate (564.0 ps).
- A leaf clock buffer whose registers all lie more than 20 um from it moves to the middle of their box. Six moved, the farthest 133.8 um away. In slice-final-2 such a buffer drove seven merge capture registers across the bottom of ``u_bank3`` and their clock pins read 186.3 ps of slew at TT.
- Bank outputs whose nets span over 100 um get a buffer beside the bank pin at global route (5 nets). Two such nets of bank 0 read 0.341 and 0.329 ns of slew in slice-final-2.
- The route stage keeps placement estimates for the slice. A first run on global-route estimates found 285 hold misses of up to 107 ps after the timing repairs, worst on a top scan path (``u_broadcast.repeater_valid_q[0]/SI``) that reads +23.3 ps at FF on placement estimates, since global-route estimates give the sparse clock nets their layers' full capacitance. That run was stopped in hold repair after an hour. A second run on placement estimates crashed in legalization after the repairs (signal 11 in ``GlobalRouter::addDirtyNet``), since the incremental global route no longer matched the netlist, so on placement estimates the design is now routed globally again in full after each legalization.
- The bank ``scan_in`` pins take delay buffers until their hold slack at global route is 40 ps. The slice's gate is -20 ps at the top's own endpoints and -40 ps at bank pins.
- The ECO stage (extraction in a session of its own, threshold-voltage swaps for hold, setup and slew) runs after detailed routing.

Clock tree and route
--------------------

::

    [INFO FLW-0081] 6 leaf clock buffers moved to their registers, the farthest 133.8 um away
    [INFO FLW-0069] bank registers at 740.4 ps at SS (extracted insertion 480.1), top at 744.0 after 1 root buffers on 1 muxes
    [INFO FLW-0061] balanced: 108 groups from 739.1 to 795.4 ps at SS, 445 delay buffers
    [INFO FLW-0084] phase after clk at the muxes after 32 buffers: 524.3, 518.9, 518.3, 529.7, 523.5 ps
    [INFO FLW-0094] 5 bank outputs over 100 um buffered at their pins
    [INFO FLW-0092] bank scan inputs: hold from 7.4 ps, 102 delay buffers for 40 ps
    [INFO FLW-0071] at global route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

The first ECO run on this database stopped with an abort in the timer (``PathExpanded``): it read each path's points after an earlier swap had left the found paths invalid. The stage now collects every path's candidate cells before it swaps, and the second run completed. Its report (``build/acl_slice/reports/5_eco.rpt``)::

    acl_slice ECO, extracted: setup -85.6 -> 3.3 ps, hold -19.0 -> -11.5 ps, 133 swaps
    endpoints left under the margins: setup 0 (3 ps), hold 36 (3 ps); pins within 5% of the slew limit: 177 before, 169 after

Of the 133 swaps, 91 were for setup, mostly the large repeaters on the broadcast paths into the banks from RVT to LVT or SLVT, 40 for slew and 2 for hold. The top-to-bank paths, which read 0.0 ps at the route stage's gate, read -85.6 ps after extraction. Their first stage is a BUFx2 placement repeater driving 45 fF over about 250 um (0.300 ns of slew at its load), which the route stage's repairs, on placement estimates, did not upsize. The remaining hold misses are short paths into scan inputs whose one hold buffer is RVT already, so no swap helps them.

The route stage took 46 minutes at 8 threads and 30.1 GB, the ECO stage 60 s, and fill with the GDS about 20 minutes.

Sign-off
--------

``signoff run signoff/acl_slice.toml -j 8 --record --only`` with every check but ``routing`` and ``drc`` (a PARTIAL run), and ``--only routing,drc --out build/signoff/acl_slice-layout -j 5`` beside it. Every setup item passes, in every mode and corner::

    OPEN  slack        45 of 54 items passed
            fail hold/func/FF: -0.011452 ns (at least 0), u_ingress.word_q[63]$_DFF_P_/QN to u_enc_sport.stage_value[10]$_DFF_P_/SI; 16 of 4759 endpoints miss
            fail hold/shift/FF: -0.01618 ns (at least 0), scan_in[32] to u_merge.gen_capture[2].captured_kind_q[0]$_DFF_P_/SI; 19 of 6692 endpoints miss
            fail hold/shift/SS: -0.013965 ns (at least 0), scan_in[32] to u_merge.gen_capture[2].captured_kind_q[0]$_DFF_P_/SI; 1 of 6692 endpoints miss
    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 149 pins over; worst u_broadcast.repeater_valid_q[0]$_SDFF_PN0_/SI 0.6487 ns (at most 0.32), place5578/A 0.6451 ns (at most 0.32)
    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 116.28 ps (at most 60), u_merge.gen_capture[1].captured_kind_q[1]$_DFF_P_/CLK; 5 of 1922 pins over
    PASS  lvs          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.0041 % (at most 1.8), 21 mV at u_enc_sport.engine[3].u_engine.u_ram.u_macro (502.88, 552.192)
            fail drop/VSS: 2.7577 % (at most 1.8), 19.3 mV at u_enc_dport.engine[3].u_engine.u_ram.u_macro (502.88, 720.192)
    PASS  levels       1 of 1 items passed
    SIGNOFF PARTIAL acl_slice-func (not signed off): 23 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: routing, drc

The run of ``routing`` and ``drc`` alone was stopped after two hours, still in the routing check, with no result, so neither is judged on this database. Both passed on slice-final-2 (DRC on the deck's 1,186 sampled windows of 5,929).

============================= =============== ===============
Figure                        slice-final-2   slice-final-3
============================= =============== ===============
setup, func (SS)              -15.7 ps        met
hold, func (FF)               -22.9 ps        -11.5 ps
hold, shift and capture (FF)  -7.0 ps         -16.2 ps
slew misses (SS)              2 pins, 0.341   149 pins, 0.649
clock slew misses (TT)        15 pins, 186.3  5 pins, 116.3
top register insertion (SS)   696 ps          715.7 ps
bank clock pins (SS)          286 to 293 ps   246.2 to 270.3 ps
SLVT share                    3.84%           4.28%
hold buffers                  5.58%           4.87%
============================= =============== ===============

The levels check passes now that the bank's report passes. The drop is as in slice-final-2, since the grid did not change. A study on a scratch copy of the floorplan, with only the eight encoder SRAMs loaded at 2.5 mW each and its own scripts, read 10.6 mV at the macros from the grid alone. Setting one layer group at a time to almost no resistance, M6 gave 2.0 mV, M5 3.1 mV, M7 5.8 mV, and M8 with M9 10.3 mV, so the macros' share sits in the thin M5 to M7 straps between their M4 pins and the M8 mesh. A macro grid with its own M5 straps at 1.44 um and an M7 pair read 7.6 mV there. That is not enough alone, and the change is not in the flow. The study also found the encoder macros to be fakeram7_256x32, 8.36 um wide, fed from the west only, since their column ends 0.5 um short of the notch's edge.

With the bank's extracted insertion of 480.1 ps, the banks' registers come at 726 to 750 ps at SS against the top's mean of 715.7 ps, where slice-final-2 had the top about 70 ps ahead. The slew misses are the cost of the placement estimates at the route stage: the stage's slew repair read the long nets short.

The project's own checks
------------------------

``make signoff-floorplan-acl_slice signoff-targets-acl_slice signoff-scan-acl_slice signoff-four_state-acl_slice signoff-flat_timing``: floorplan items all pass (channels 7.7 and 10.8 um). SLVT 4.28%, hold buffers 4.87%, SRAM clock branches x up to 135.7 ps on all 1,640 pairs at FF (FAIL, 197.9 ps before), wiring over banks 243 shapes besides 756 of pin access (FAIL). Scan shift through the 36 chains: 0 mismatches. Four-state run: 0 unknown. ``make signoff-ir_total-func``: 4.06% at 1.25 times the functional workload power (acl_slice-func 3.00% + acl_bank-func 0.24%), FAIL against 3%. The shift workload (``signoff run signoff/acl_slice.toml -D workload=shift --only power,ir -j 2 --out build/signoff/acl_slice-shift``) passes at 0.61% (VSS), and both levels together at 1.25 times its power come to 0.89% (``make signoff-ir_total-shift``).

Flat timing (``build/signoff/own/flat_timing/summary.txt``)::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow     -56.7    -56.7     73.1    -13.6      4.5     10.3  fail
    shift    slow      19.5     19.5   3785.5    -15.1   1061.0     10.3  fail
    func     fast     309.7    314.9    356.7    -11.5      1.0      4.9  fail
    shift    fast     365.7    365.7   4219.7    -17.1   1020.8      4.9  fail

The flat run reads -56.7 ps of setup from ``u_broadcast.repeater_kind_q[0]`` through ``u_bank0/slot_kind[0]`` to ``u_bank0/head_address[1]``, a pin that sign-off's run with the bank's timing model reads met. The pin's slew is 176 ps there, and inside the bank its first hold buffer takes 122.8 ps. The model and the flat netlist therefore disagree by about 60 ps on this input, which was not looked into further.
