slice-final-5: test-mode port margin, phase buffer halfway, launching flops in the ECO
====================================================================================

The slice was built from placement by ``make finish views LEVEL=acl_slice THREADS=8`` against bank-final-6's views, with the scripts of commit 86a15e3. The first attempt of the route stage was stopped by the kernel's out-of-memory killer in detailed routing, while a routing check of slice-final-4 ran beside it, and the stage was run again alone. The ECO stage ran twice on the same routed database: the first run left func hold at -1.1 ps, and the stage was changed (below) and run again before fill.

Changes from slice-final-4
--------------------------

- Test-mode hold at the input ports. Sign-off read the key and scan input paths 6.5 ps worse in shift and capture than in func at FF, while the top's internal paths read the same in every mode. The route stage repairs with the functional constraints alone, so at global route the 127 registers that capture a key or scan input take 8 ps more hold uncertainty at their clock pins (16 ps in all).
- Phase delay buffers. The first delay buffer on a phase net that runs over 100 um from the ring stands halfway along it rather than beside the bank's clock mux. Bank 0's phase net runs 167 um and gave slice-final-4's one slew miss (0.323 ns at ``clock_phase_6800/A``).
- ECO stage. A hold miss may take the launching flop's slower flavor, tried after every other cell of the path and under the same setup floor. A flavor swap keeps the flop's outline and pins.

Clock tree, route and ECO
-------------------------

::

    [INFO FLW-0084] phase after clk at the muxes after 40 buffers: 570.4, 578.9, 571.2, 581.9, 564.0 ps
    [INFO FLW-0092] bank scan inputs: hold from 5.2 ps, 114 delay buffers for 40 ps
    [INFO FLW-0089] 127 registers capturing input ports take 8 ps more hold uncertainty
    [INFO FLW-0097] 63 bank inputs over 120 ps of slew buffered at their pins
    [INFO FLW-0071] at global route: setup WNS -23.9 ps, TNS -45.6 ps, hold WNS 0.0 ps
    [WARNING FLW-0075] detailed routing left 1 violations, listed in build/acl_slice/reports/5_route_drc.rpt
    acl_slice ECO, extracted: setup -15.1 -> 3.3 ps, hold -1.1 -> 0.1 ps, 16 swaps

The tree and its balance are as in slice-final-4 (691.6 to 847.4 ps at SS). Global route read the top-to-bank setup at -23.9 ps, 8.8 ps worse than extraction (-15.1 ps), on two paths from ``u_broadcast.repeater_data_q`` to ``u_bank0/slot_data``. The router left one marker, a metal spacing on M2 at (507.59, 388.44) against the obstructions at the notch's inner edge. The ECO stage's first run left func hold at -1.1 ps at FF on a scan path between two of the broadcast registers (``repeater_data_q[81]`` to ``repeater_valid_q[3]/SI``), whose clocks leave the tree 108 ps apart and whose three hold buffers were already the slowest flavor. The second run made 5 hold swaps to RVT (two of them launching flops, ``repeater_data_q[81]`` and ``u_ingress.word_q[80]``), 8 setup swaps and 3 slew swaps, and reads +0.1 ps.

Stage times at 8 threads: placement 3 minutes, tree 6 minutes, routing 51 minutes (32.0 GB), ECO 36 s, fill with the GDS 15 minutes (14.7 GB).

Sign-off
--------

``signoff run signoff/acl_slice.toml -j 12 --record``, the whole run, started alone on the machine (the shift-workload run and the project's scripts ran beside its routing check in its last hour):

::

    SIGNOFF FAIL acl_slice-func (not signed off): 26 passed; failed: routing, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  routing      5 of 6 items passed, 7845 s
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: net7156 and obstruction: ...

The run took 2 hours 12 minutes at ``-j 12``.

Its timing and electrical items::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row acl_slice:electrical: remove the row
    OPEN  slack        52 of 54 items passed
            fail hold/shift/FF: -0.003361 ns (at least 0), key_data[18] to u_ingress.word_q[18]$_DFF_P_/D; 14 of 6692 endpoints miss, by 0.01793 ns in all
            fail hold/capture/FF: -0.003361 ns (at least 0), key_data[18] to u_ingress.word_q[18]$_DFF_P_/D; 14 of 6692 endpoints miss, by 0.01793 ns in all

The one slew miss of slice-final-4 is gone: the worst slew at SS is 0.304 ns at the top's clock mux input. The electrical check fails only on its pending row, which had nothing left under it and is removed. Func mode meets setup (+3.3 ps at SS, at ``u_enc_dport.engine[3].u_engine.u_ram.u_macro/ce_in``, an estimate on the typical SRAM views) and hold (+0.1 ps at FF) at every corner. Shift and capture meet hold at SS (+2.7 ps) and TT (+2.1 ps), where slice-final-4 missed, and miss it at FF by -3.4 ps on 14 endpoints, all input port paths: ``key_data`` and ``key_valid`` into ``u_ingress`` (worst ``key_data[18]``) and ``scan_in[32]`` to ``scan_in[34]`` into merge capture scan inputs. The same paths read +3.1 to +5.3 ps in func at FF, 6.4 ps better. The 8 ps of extra uncertainty at global route did not carry through extraction, and the ECO stage, which times func alone, leaves paths above its 3 ps margin. In shift the launch reference and the capture clock both pass the ring flop, its inverter, the phase buffer and the mux's B1 input, whose early and late arrivals differ by about 30 ps at FF; how the timer's pessimism removal treats that stretch for a port's reference pin was not traced.

DRC passed on the deck's 1,186 sampled windows of 5,929 in 55 minutes, and LVS passed in 21 minutes. The routing check took 2 hours 11 minutes, most of it in readings of the strips again at tiles of 21.3 and 13.1 um, and fails on one marker: a metal spacing on M2 at (507.587, 388.440) between ``net7156`` and the die's edge at the notch's inner edge, beside the key pins. It is the marker that the detailed router left after its seventh pass. Three more sets of markers in the first readings (minimum width and end-of-line keep-out on M3, at router patches) did not recur at the other tile sizes. The fix belongs to the route stage, for example a keep-out along the notch's inner edge for the cells and wires that are not the key pins' own. The drop is 0.90% (VDD, 6.3 mV) and 0.84% (VSS) at the functional workload, as in slice-final-4, and ``make signoff-ir_total-func`` gives 1.52% for both levels at 1.25 times that power.

At the shift workload (``signoff run signoff/acl_slice.toml -D workload=shift --only power,ir -j 4 --out build/signoff/acl_slice-shift --record``) the drop is 0.22% (VDD) and 0.28% (VSS) at 13.99 mW, and ``make signoff-ir_total-shift`` gives 0.49% for both levels at 1.25 times that power (limit 3%).

============================= =============== ===============
Figure                        slice-final-4   slice-final-5
============================= =============== ===============
setup, func (SS)              +3.8 ps         +3.3 ps
hold, func (FF)               +0.1 ps         +0.1 ps
hold, shift and capture (FF)  -4.5 ps, 14     -3.4 ps, 14
hold, shift and capture (SS)  -3.2 ps, 1      +2.7 ps
slew misses (SS)              1 pin, 0.323    none
routing check                 not judged      1 marker (M2)
DRC, LVS                      LVS pass        pass
drop, functional (VDD / VSS)  0.90% / 0.84%   0.90% / 0.84%
SLVT share                    4.58%           4.57%
hold buffers                  5.58%           5.60%
SRAM clock branch x (FF)      228.3 ps        228.3 ps
============================= =============== ===============

Hand-off
--------

``make handoff RUN_acl_bank=bank-final-6 RUN_acl_slice=slice-final-5`` at commit 913a339 wrote 154 files of both levels under ``build/handoff`` with their manifest, from these databases and their sign-off runs.

The project's own checks
------------------------

``make -k signoff-floorplan-acl_slice signoff-targets-acl_slice signoff-scan-acl_slice signoff-four_state-acl_slice``: the floorplan items all pass (channels 7.7 and 11.1 um). SLVT 4.57%, hold buffers 5.60%, and no shape over a bank besides vertical M7 wires and 756 of pin access. The SRAM clock branches fail as in slice-final-4: x reaches 228.3 ps at FF on 168 of 1,640 pairs against 200 ps, worst at ``u_enc_dport.engine[3].u_engine.u_ram.u_macro``. Scan shift through the 36 chains: 0 mismatches. Four-state run: 0 unknown.

Flat timing (``build/signoff/own/flat_timing/summary.txt``)::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow       3.3      5.0     78.1      2.7      8.6     18.5  pass
    shift    slow       5.1      5.1   3798.1      2.7   1065.4     18.5  pass
    capture  slow       5.1      5.1   3798.1      2.7   1065.4     18.5  pass
    func     fast     266.0    362.9    360.0      0.1     24.5      5.4  pass
    shift    fast     349.6    349.6   4246.4     -3.8   1020.4      5.4  fail
    capture  fast     349.6    349.6   4246.4     -3.8   1020.4      5.4  fail

Func mode passes at both corners and equals sign-off's figures (setup +3.3 ps at SS, hold +0.1 ps at FF), with +5.0 ps of setup across the bank boundary. Shift and capture now pass at SS, and miss at FF on the top's own input port paths by -3.8 ps (``key_data[18]``), against sign-off's -3.4 ps. Hold inside the banks is +5.4 ps at FF, as in the bank's own run.
