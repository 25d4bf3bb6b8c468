slice-final-4: encoder grid, split leaves, global-route estimates and the rebuilt bank's views
============================================================================================

The slice was built from synthesis into an empty build folder by ``make route LEVEL=acl_slice THREADS=8``, then ``make eco`` and ``make finish views``, against the views of the rebuilt bank-final-5. Its stages ran with the scripts of commit 4c71113. The ECO stage's order fix of d3799b1 (parasitics read before the constraints) came after this build and is not in it.

Changes from slice-final-3
--------------------------

- Grid for the encoder load. The encoder column stands midway between the first two bump columns inside the notch, so that bumps stand on both of its sides. A macro grid covers the encoder and action SRAMs (M5 straps at 0.96 um pitch, M7 at 2.16 um, vias down to the M4 pins), M5 and M7 are denser over the encoder logic, and the M8 and M9 mesh runs at an eighth of the bump pitch (6.25 um). In a grid-only study with the functional workload's currents the worst drop fell from 20.35 to 5.80 mV (VDD) and from 18.98 to 5.81 mV (VSS). The bump list is written in the build folder, and the grid stage stops when it differs from the committed ``flow/acl_slice/bumps.toml``.
- Clock leaves. A leaf net whose registers lie on both sides of a bank or SRAM, or span over 60 um, is split, with a copy of its leaf buffer on each side (7 nets).
- Route-stage estimates. After the repairs on placement estimates, the route stage repairs once more on global-route estimates, with the clock nets re-estimated at half their layers' capacitance. On slice-final-3's routes that put the bank clock pins at 260.3 ps against 258.6 ps extracted and the path through ``u_bank0/slot_kind[0]`` at -82.0 ps against -85.6 ps (SS). Bank inputs whose slew exceeds 120 ps get a buffer at the pin (63 here).
- Bank views. The bank is wider (utilization 53.91%), its abstract blocks its whole outline on M1 to M6 apart from pin access, and its inputs from the top have a 20 ps minimum input delay and a 150 ps transition.
- ECO stage. The slew pass finds a port's net through the database. Its first run on this database stopped with STA-0100 on a port among the slew pins.

Clock tree, route and ECO
-------------------------

::

    [INFO FLW-0085] 7 leaf clock nets split round macros or over 60 um, 7 leaf buffers added
    [INFO FLW-0069] bank registers at 783.6 ps at SS (extracted insertion 498.1), top at 788.8 after 2 root buffers on 1 muxes
    [INFO FLW-0061] balanced: 115 groups from 691.6 to 847.4 ps at SS, 428 delay buffers
    [INFO FLW-0084] phase after clk at the muxes after 39 buffers: 570.4, 580.3, 571.2, 581.9, 564.0 ps
    [INFO FLW-0092] bank scan inputs: hold from 5.2 ps, 116 delay buffers for 40 ps
    [INFO FLW-0097] 63 bank inputs over 120 ps of slew buffered at their pins
    [INFO FLW-0071] at global route: setup WNS -13.7 ps, TNS -18.1 ps, hold WNS 0.0 ps
    acl_slice ECO, extracted: setup -17.5 -> 3.8 ps, hold 0.1 -> 0.1 ps, 10 swaps

The route stage's figures on global-route estimates now lie within 4 ps of extraction (setup -13.7 against -17.5 ps, hold 0.0 against +0.1 ps), where slice-final-3's placement estimates read the top-to-bank paths 85.6 ps better than extraction. The ECO stage made 9 setup swaps and one hold swap. The balance spread is wider than in slice-final-3 (691.6 to 847.4 ps against 739.1 to 795.4 ps), and its cause was not looked into.

Stage times at 8 threads: grid 21 minutes (most of it in the supply check), placement 4 minutes, tree 6 minutes, routing 70 minutes (32.6 GB), ECO 52 s, fill with the GDS 30 minutes (14.7 GB), views under a minute each.

Sign-off
--------

``signoff run signoff/acl_slice.toml -j 8 --record``, the whole run with routing and DRC, was started on the final database. After 65 minutes, with LVS passed (7 of 7 items), the DRC deck through 608 of its 1,186 windows and the routing check in its fifth strip, the kernel's out-of-memory killer stopped it (its Python process held 12.4 GB while a clean-clone CI run, the rebuilt bank's sign-off and this slice's shift-workload drop ran beside it). It wrote no report and recorded nothing, so routing and DRC are not judged on this database. The routing check's second strip had already reported two markers on M3::

    violation type: Min Width
            srcs: net:bank_output_net_8747
            bbox = (110.1960, 20.9920) - (110.2140, 21.0010) on Layer M3
    violation type: Lef58EolKeepOut
            srcs: net:bank_output_net_8747 net:bank_output_net_8765
            bbox = (110.1780, 20.9930) - (110.1960, 20.9930) on Layer M3

Both nets are outputs of a bank that the route stage buffers at the pin, and the router's own final check on this database had reported none. The strips of that run took one to two minutes each once started, but waited behind the DRC windows for the run's job slots.

A later run of the routing check alone on this database (``signoff run signoff/acl_slice.toml --only routing -j 4`` with its own ``--out``) showed that these markers are not a verdict: the check reads every strip with 17 um tiles and reads again, with 21.3 um tiles, each strip that gave markers, and that second reading of the strip above gave none. In the first reading four strips gave markers (2, 1, 15 and 4, on M2 and M3), and the second readings of the first six strips gave none. That run was stopped in its seventh second reading, so it gave no verdict either, and routing stays not judged on slice-final-4.

A second run, ``signoff run signoff/acl_slice.toml -j 8 --record --only`` with every check but routing, DRC and LVS, gave the recorded figures (about 45 minutes)::

    SIGNOFF PARTIAL acl_slice-func (not signed off): 24 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, record; not run: routing, drc, lvs, faults

Its timing items, which the stopped run had read the same::

    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 1 pins over; worst clock_phase_6800/A 0.3231 ns (at most 0.32)
    OPEN  slack        48 of 54 items passed
            fail hold/shift/SS: -0.003248 ns (at least 0), scan_in[32] to u_merge.gen_capture[0].captured_index_q[4]$_DFF_P_/SI; 1 of 6692 endpoints miss
            fail hold/shift/FF: -0.004522 ns (at least 0), scan_in[32] to u_merge.gen_capture[0].captured_index_q[4]$_DFF_P_/SI; 14 of 6692 endpoints miss

Capture mode reads as shift mode. Func mode meets setup (+3.8 ps at SS, at ``u_enc_dport.engine[3].u_engine.u_ram.u_macro/ce_in``) and hold (+0.1 ps at FF) at every corner. All 14 hold misses are input port paths in the test modes: ``scan_in[32]`` and ``scan_in[33]`` into merge capture scan inputs, and ``key_data`` and ``key_valid`` into ``u_ingress`` (``key_data[21]`` -3.9 ps). The one slew miss is the input of a phase delay buffer ahead of a bank's clock mux, which the ECO stage's swaps leave alone as a clock cell. The clock slew and the drop now pass (in the stopped run the clocks and ir checks failed only on their pending rows, which had nothing left under them and are removed), as do levels, placement (utilization 36.98% of the core) and the die-area goal.

The drop is 0.90% (VDD, 6.3 mV) and 0.84% (VSS, 5.9 mV) at the functional workload, worst at the bank supply pins rather than at the encoder SRAMs (``runs/acl_slice_drop.png``). At the shift workload (``signoff run signoff/acl_slice.toml -D workload=shift --only power,ir -j 2 --out build/signoff/acl_slice-shift --record``) it is 0.229% (VDD) and 0.281% (VSS) at 13.99 mW, where slice-final-3 read 0.61%, and ``make signoff-ir_total-shift`` gives 0.49% for both levels at 1.25 times that power (limit 3%). At the functional workload ``make signoff-ir_total-func`` gives 1.52% (0.90% + 0.32%), where slice-final-3 gave 4.06%.

============================= =============== ===============
Figure                        slice-final-3   slice-final-4
============================= =============== ===============
setup, func (SS)              met             +3.8 ps
hold, func (FF)               -11.5 ps        +0.1 ps
hold, shift and capture (FF)  -16.2 ps        -4.5 ps
slew misses (SS)              149 pins, 0.649 1 pin, 0.323
clock slew misses (TT)        5 pins, 116.3   none
drop, functional (VDD / VSS)  3.00% / 2.76%   0.90% / 0.84%
SLVT share                    4.28%           4.58%
hold buffers                  4.87%           5.58%
wiring over banks             243 shapes      none
SRAM clock branch x (FF)      135.7 ps        228.3 ps
============================= =============== ===============

The project's own checks
------------------------

``make -k signoff-floorplan-acl_slice signoff-targets-acl_slice signoff-scan-acl_slice signoff-four_state-acl_slice``: the floorplan items all pass (channels 7.7 and 11.1 um). SLVT 4.58%, hold buffers 5.58%, and no shape over a bank besides vertical M7 wires and 756 of pin access. The SRAM clock branches fail: x reaches 228.3 ps at FF on 168 of 1,640 register-to-SRAM pairs against 200 ps, worst at ``u_enc_dport.engine[3].u_engine.u_ram.u_macro``, whose clock the tree step takes from another branch (net6330, an offset of 35.5 ps at FF at the tree stage). The least offset is 57.4 ps at FF, and sign-off's setup and hold pass at every SRAM pin. Scan shift through the 36 chains: 0 mismatches. Four-state run: 0 unknown.

Flat timing (``build/signoff/own/flat_timing/summary.txt``)::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow       3.8     26.0     78.1      4.4      7.1     18.5  pass
    shift    slow      74.4     74.4   3798.1     -7.8   1067.2     18.5  fail
    capture  slow      74.4     74.4   3798.1     -7.8   1067.2     18.5  fail
    func     fast     269.8    363.1    360.0      0.1     23.1      5.4  pass
    shift    fast     412.8    412.8   4246.4     -4.1   1025.6      5.4  fail
    capture  fast     412.8    412.8   4246.4     -4.1   1025.6      5.4  fail

Func mode passes at both corners. The top-to-bank setup now reads +26.0 ps flat, where slice-final-3 read -56.7 ps, and func setup (+3.8 ps at SS) and hold (+0.1 ps at FF) equal sign-off's. The shift and capture misses lie on the top's own input port paths: -4.1 ps at FF against sign-off's -4.5 ps, and -7.8 ps at SS against -3.2 ps. Hold inside the banks is +5.4 ps at FF, as in the bank's own run.

A buffer ECO on the routed database
-----------------------------------

A hold ECO with delay buffers was tried on a copy of this database, outside the flow: six timing sessions (each mode at each corner on the extracted parasitics, 94 s in all), 54 BUFx2 buffers planned for 54 endpoints under the 3 ps margin, legalized with at most 0.5 um of movement, and 108 nets rerouted. The detailed router's first pass visits every tile of the die whatever is left to route (35 to 40 minutes at 4 threads, 29.5 GB), and the run was stopped at 80% of that pass for memory, with 74 violations so far. On a copy of the bank at a raised margin the first pass stopped with DRT-1231 on a pin of a net that no buffer touched. The ECO stage therefore still only swaps flavors.
