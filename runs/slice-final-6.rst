slice-final-6: edge keep-out, larger port margin, test-mode hold in the ECO
===========================================================================

The slice was built from its tree stage's database by ``make finish views LEVEL=acl_slice THREADS=8`` against bank-final-6's views, with the scripts of commit c9971e1. Placement and the tree are those of slice-final-5. The bank's ECO stage was run again with the new ``flow/eco.tcl`` and wrote a database byte-identical to bank-final-6's.

Changes from slice-final-5
--------------------------

- Keep-out along the die's edges. In slice-final-5 the router took a net round the notch's corner on the M3 track 27 nm inside the notch's inner edge, and the via's M2 landing stood 13 nm from it. The route stage now obstructs M2 and M3 in a strip of 0.2 um inside each edge of the L, in the two-row margin outside the rows.
- Port hold margin. The registers that capture a key or scan input take 16 ps more hold uncertainty at global route, in place of 8 ps, since 8 ps left these paths at -3.4 ps in shift and capture.
- Test-mode hold in the ECO stage. The slice's ECO times shift and capture at SS and FF, each in a separate OpenROAD run on the stage's database and extraction, since the modes' generated clocks take the slow latency at the fast corner when both corners are loaded. Each register with an endpoint under the 3 ps margin there takes, as extra hold uncertainty in the func timing, the most by which that endpoint reads worse than in func, and the hold swap rounds run again. The modes are timed once more for the report.

Route and ECO
-------------

::

    [INFO FLW-0118] 6 die edges, 12 routing keep-outs of 0.2 um on M2 and M3
    [INFO FLW-0089] 127 registers capturing input ports take 16 ps more hold uncertainty
    [INFO FLW-0071] at global route: setup WNS -23.9 ps, TNS -45.6 ps, hold WNS 0.0 ps
    [INFO FLW-0074] no router violations after detailed routing
    [INFO FLW-0103] extracted, before the ECO: setup -23.3 ps (9 endpoints under 3 ps), hold -1.4 ps (3 under 3 ps)
    [INFO FLW-0116] test-mode hold: 5 registers took up to 10.8 ps of extra hold uncertainty, 5 swaps, 1 endpoints left under 3 ps with it
    [INFO FLW-0116] shift at fast: hold -4.5 -> -1.6 ps, 2 -> 1 endpoints under 0 ps
    [INFO FLW-0116] capture at fast: hold -4.5 -> -1.6 ps, 2 -> 1 endpoints under 0 ps
    [INFO FLW-0104] acl_slice ECO, extracted: setup -23.3 -> 4.8 ps, hold -1.4 -> 3.1 ps, 20 swaps

The detailed router ended with no violation after its seventh pass (slice-final-5: one). Global route read setup 0.6 ps worse than extraction (-23.9 against -23.3 ps). The ECO's own timing of the test modes read shift and capture hold at -4.5 ps at FF on two endpoints and -1.0 ps at SS on one before its swaps. The one endpoint left is ``scan_in[33]`` into ``u_merge.gen_capture[3].captured_data_q[20]/SI`` at -1.6 ps, whose four buffers are already RVT, so no swap is left on it. The same path reads +7.0 ps in func, 8.6 ps better.

Stage times at 8 threads: routing 101 minutes (32.2 GB), of which detailed routing took about 35 minutes, ECO 2 minutes 17 s (1.1 GB), fill with the GDS 18 minutes (14.7 GB).

A hold ECO with delay buffers was written into the ECO stage as a trial and run on a copy of this routed database at 4 threads. The buffer on ``scan_in[33]``'s path was placed and legalized, and the detailed router had reported nothing past its set-up after 15 minutes at 29 GB, while the fill stage ran beside it. The route stage's first pass over the die took 14 minutes at 8 threads and 30 GB, so the trial was stopped for memory, and the step is not in the flow.

Sign-off
--------

``signoff run signoff/acl_slice.toml -j 12 --record``, the whole run, started alone on the machine. The project's scripts, the flat timing and the shift-workload run ran beside its routing check. The run took 1 hour 52 minutes::

    SIGNOFF FAIL acl_slice-func (not signed off): 26 passed; failed: routing, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  routing      6 of 7 items passed, 6574 s
            fail pending/*: nothing fails under the pending row acl_slice:routing: remove the row
    FAIL  electrical   10 of 19 items passed, 860 s
            fail slew/capture/SS: 1 pins over; worst u_clock_mux_top.u_select/B1 0.371 ns (at most 0.32)
    OPEN  slack        50 of 54 items passed, 861 s
            fail setup/shift/SS: -0.021232 ns (at least 0), u_broadcast.repeater_data_q[43]$_DFF_P_/QN to u_bank0/slot_data[43]; 2 of 6693 endpoints miss, by 0.02271 ns in all
            fail hold/shift/FF: -0.001563 ns (at least 0), scan_in[33] to u_merge.gen_capture[3].captured_data_q[20]$_DFF_P_/SI; 1 of 6692 endpoints miss, by 0.001563 ns in all

The routing check passes on the layout. It fails only on its pending row, which has nothing left under it and is removed. Its first readings at 17 um tiles gave markers in three strips (M2 spacing and end-of-line keep-out, M3 corner spacing, at router patches near (331.4, 666.8), (428.9, 522.1) and (445.8, 513.9)), and none recurred when the check read those strips again at smaller tiles. DRC had passed an hour into the run, and LVS 43 minutes into it.

Func mode meets setup (+4.8 ps at SS, an estimate where the path ends at an SRAM pin) and hold (+3.1 ps) at every corner, from +3.3 and +0.1 ps. Shift and capture hold at FF went from -3.4 ps on 14 endpoints to -1.6 ps on one, the ``scan_in[33]`` path that the ECO left.

Two misses are new, and both come from one net. The top's phase leaves the shift ring's clock buffer (``u_clock_buffer_top``) on the net ``scan_phase``, which also drives the port of that name, and reaches the top's clock mux at the clock port. The router took it 131 um along M2 at y = 10.7 um (34.9 fF at FF), and it arrives at the mux's B1 input with 0.371 ns of slew at SS, against 0.32. Its wire delay makes the top's clock in shift and capture late, and the top-to-bank paths into ``u_bank0`` (``u_broadcast.repeater_data_q[43]`` to ``slot_data[43]``) miss setup by -21.2 ps at SS at the 1 ns phase step. The tree step balances the banks' phases to the top's on placement estimates, and this net is routed and estimated as a signal. Neither the ECO's slew check nor its swaps see the net, because func holds the phase constant and the ring's clock buffer is a hand-placed cell that the ECO leaves alone.

At the functional workload the drop is 0.90% (VDD, 6.3 mV) and 0.84% (VSS), as in slice-final-5, and ``make signoff-ir_total-func`` gives 1.52% for both levels at 1.25 times that power. Sign-off reads 336.69 mW. The shift-workload run (``signoff run signoff/acl_slice.toml -D workload=shift --only power,ir -j 4 --out build/signoff/acl_slice-shift --record``) gives 0.22% (VDD) and 0.28% (VSS) at 14.02 mW, and ``make signoff-ir_total-shift`` gives 0.49% for both levels at 1.25 times that power (limit 3%).

============================= =============== ===============
Figure                        slice-final-5   slice-final-6
============================= =============== ===============
router violations             1               0
routing check                 1 marker (M2)   clean
DRC, LVS                      pass            pass
setup, func (SS)              +3.3 ps         +4.8 ps
hold, func (FF)               +0.1 ps         +3.1 ps (SS)
setup, shift and capture (SS) met             -21.2 ps, 2
hold, shift and capture (FF)  -3.4 ps, 14     -1.6 ps, 1
worst slew (SS)               0.304 ns        0.371 ns
drop, functional (VDD / VSS)  0.90% / 0.84%   0.90% / 0.84%
SLVT share                    4.57%           4.55%
hold buffers                  5.60%           5.89%
SRAM clock branch x (FF)      228.3 ps        228.3 ps
============================= =============== ===============

The project's own checks
------------------------

``make -k -j 2 signoff-floorplan-acl_slice signoff-targets-acl_slice signoff-scan-acl_slice signoff-four_state-acl_slice``: the floorplan items all pass (channels 7.7 and 11.1 um). SLVT 4.55%, hold buffers 5.89% (1,511 instances), and no shape over a bank besides vertical M7 wires and 756 of pin access. The SRAM clock branches fail as before: x reaches 228.3 ps at FF on 168 of 1,640 pairs against 200 ps, worst at ``u_enc_dport.engine[3].u_engine.u_ram.u_macro``. Scan shift through the 36 chains: 0 mismatches. Four-state run: 0 unknown.

Flat timing (``build/signoff/own/flat_timing/summary.txt``)::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow       4.8      7.4     78.1      3.1      7.6     18.5  pass
    shift    slow     -24.1    -24.1   3798.1      3.1   1061.8     18.5  fail
    capture  slow     -24.1    -24.1   3798.1      3.1   1061.8     18.5  fail
    func     fast     258.9    363.0    360.0      3.2     23.6      5.4  pass
    shift    fast     323.4    323.4   4246.4     -2.1   1008.4      5.4  fail
    capture  fast     323.4    323.4   4246.4     -2.1   1008.4      5.4  fail

Func passes at both corners and equals sign-off's figures. Shift and capture miss setup across the bank boundary at SS by -24.1 ps (sign-off -21.2 ps) and hold at FF by -2.1 ps (sign-off -1.6 ps), the misses above.

Next
----

The top's phase net needs the treatment of the banks' phase nets: routed on the clock layers and estimated as a clock, or buffered halfway, with the tree step's balance taken on the same estimate. The last hold miss needs a delay buffer, which takes a detailed route of the slice in the ECO stage (about 15 minutes and 30 GB at 8 threads). Both need the slice rebuilt from its tree stage.
