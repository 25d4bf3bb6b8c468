rebuild-4: both levels from an empty build folder with the mended scan stitching
===============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 38ad79f with an empty build folder. The constraints are rebuild-3's (SRAM setup and hold times at 55 ps, ``scan_en`` free in shift and capture); the one change since is the scan stitching's guard, which now keeps the reset synchronizer's first stage off the chain ends (``runs/rebuild-3.rst``). The run started at 08:46, was cut off by a machine stop in the slice's tree stage, and went on from the stamps of its finished stages at 10:21 with the same command in the same checkout.

Bank
----

Stage times at 8 threads: synthesis 17 s, scan 8 s, floorplan 6 s, grid 56 s, placement 89 s, stitching 6 s, tree 96 s, routing 2140 s (18.1 GB), ECO 58 s, fill and GDS 165 s, 12 to 57 s for each view. The route and ECO lines are rebuild-3's (setup 20.4 ps and hold 5.7 ps after extraction, 0 swaps, no router violation), and the stitching stage reports ``0 synchronizer first stages kept off the chain ends``.

``signoff run signoff/acl_bank.toml --record -j 8``::

    SIGNOFF PASS acl_bank-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals rebuild-3's: setup +19.7 ps at SS, hold +5.7 ps at FF in every mode, drop 0.270% (VDD) and 0.267% (VSS), 70.23 mW at the functional workload (estimate), 24,270 cells. DRC ran on 116 of the die's 576 windows. The shift workload gave 0.106% (VDD) and 0.098% (VSS) and 20.37 mW (estimates).

Slice
-----

Stage times at 8 threads: synthesis 16 s, scan 7 s, floorplan 11 s, grid 1066 s (11.8 GB), placement 171 s, stitching 14 s, tree 231 s, routing 5600 s (32.0 GB), ECO 2454 s (31.5 GB), fill and GDS 931 s (14.7 GB), 3 to 33 s for each view.

The stitching stage::

    [INFO FLW-0049] 1 synchronizer first stages kept off the chain ends

It put ``u_reset_sync.synchronizer_q[0]`` at position 477 of the top's chain 32 (479 flops), so that the chain's last flop lies after it.

The route stage::

    [INFO FLW-0093] setup at global route: 0.0 ps at the top's own endpoints, 0.0 ps at bank pins
    [INFO FLW-0071] at global route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    [WARNING FLW-0075] detailed routing left 3 violations, listed in build/acl_slice/reports/5_route_drc.rpt

The detailed router's passes left 949, 715, 28, 3, 3, 3 and 3 violations. All three are M4 metal spacing between a wire and the edge of the die at the notch's vertical inner edge, where the key pins stand: ``key_data[11]`` at (507.539, 385.440) and (507.539, 391.824) um, and ``key_data[67]`` at (507.539, 384.720) um, each a wire end 61 nm inside the L's edge. rebuild-3's route had none.

The ECO stage::

    [INFO FLW-0103] extracted, before the ECO: setup -3.9 ps (3 endpoints under 3 ps), hold -21.4 ps (3 under 3 ps)
    [INFO FLW-0154] input port paths at SS: the banks' registers trail the reference pin u_enc_dport.root[7]$_DFFE_PP_/CLK by 9.7 ps; worst 14.0 -> 14.0 ps (4.3 -> 4.3 counted from the banks), 0 -> 0 endpoints under 12.7 ps, 0 swaps
    [INFO FLW-0116] shift at fast: hold -11.1 -> -11.1 ps, 1 -> 1 endpoints under 0 ps
    [INFO FLW-0140] hold buffer: u_broadcast.repeater_valid_q[3]$_SDFF_PN0_/SI, func hold -11.1 -> -0.8 ps, setup 729.2 -> 708.0 ps (estimate on the new nets)
    [INFO FLW-0140] ECO buffers: 1 inserted (0 on phase nets), 3 router violations after the ECO's detailed routing
    [INFO FLW-0140] after the hold buffers, shift at fast: hold 2.1 ps, 0 endpoints under 0 ps
    [INFO FLW-0104] acl_slice ECO, extracted: setup -3.9 -> 5.3 ps, hold -21.4 -> 2.1 ps, 15 swaps

The ECO's detailed routing kept the route stage's wires on the two key nets, which it had not touched, and so kept their three violations.

Slice sign-off
~~~~~~~~~~~~~~

``signoff run signoff/acl_slice.toml --record -j 8`` started at 13:06 and ran beside the shift workload's runs. Its checks passed up to the routing check:

::

    PASS  crossings    8 of 8 items passed, 581 s
    PASS  slack        54 of 54 items passed, 718 s
    PASS  lvs          7 of 7 items passed, 1486 s
    PASS  ir           2 of 2 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 4750 s
            note: the deck ran on 1186 of the die's 5929 windows; --seed draws others

Crossings passes now that no chain ends on the synchronizer's first stage. Worst slack in sign-off's reports, in ps:

=========== ============= ============= =============
Mode        setup, SS     hold, FF      hold, SS
=========== ============= ============= =============
func        +5.3          +1.0          +0.8
shift       +142.6        +2.1          +4.9
capture     +142.6        +2.1          +4.9
=========== ============= ============= =============

The func setup path ends at an SRAM pin (``u_enc_sport.engine[0].u_engine.search_port[0]`` into its SRAM, ``-0.0550 library setup time``; estimate). The worst hold, +0.8 ps at SS and +1.0 ps at FF in func, is ``scan_in[32]`` into ``u_merge.gen_capture[0].captured_index_q[0]``; in the test modes it is ``u_broadcast.repeater_data_q[86]`` into ``u_broadcast.repeater_valid_q[3]``, the path that the ECO buffered.

The drop at the functional workload is 0.899% (VDD, 6.29 mV) and 0.845% (VSS), from ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv`` of the run (estimates). The shift workload gave 0.286% (VDD) and 0.230% (VSS) and 13.94 mW (estimates).

The scan enable's port path was reported as in rebuild-3, with OpenSTA in OpenROAD on the sign-off run's inputs for each mode and corner (the final database, the run's ``parasitics/SS.spef`` or ``FF.spef``, the Liberty files and the constraints that its ``timing/MODE/CORNER/sta.tcl`` lists), ``report_checks -from scan_en``, endpoint ``u_scan_enable_sample.scan_enable_sample_q/D``::

    shift    SS  setup +4330.0 ps   hold +93.1 ps (library hold 18.1 ps)
    shift    FF  setup +4500.6 ps   hold +23.2 ps (library hold 11.2 ps)
    capture  SS  setup +4330.0 ps   hold +93.1 ps
    capture  FF  setup +4500.6 ps   hold +23.2 ps

An SRAM hold path at FF in func reads ``55.0 library hold time`` the same way (``u_enc_sport.engine[1].u_engine.node[4]`` into its SRAM, +118.7 ps).

The routing check failed, and with it the run::

    FAIL  routing      5 of 6 items passed, 7316 s
            fail rules/Metal_Spacing/M4: 3 in .../acl_slice-func/routing/violations.txt: key_data[11] and obstruction: ...
    SIGNOFF FAIL acl_slice-func (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The check reads the routed nets back and runs the router's own rule check in strips of three widths; the three violations at the key pins appeared in the strips of 17 and 21 um alike, and are the route stage's three. The other markers of single strips (on ``net8473``, ``_00430_`` and a clock net, on M2 and M3) did not stand. The run wrote its 19 figures to ``runs/signoff.csv``: the slice's rows there are now rebuild-4's, from a run that failed its routing check alone.

The key pins stand on M4 along the notch's vertical inner edge at a pitch of 0.336 um (``key_data[11]`` at y = 385.248 to 385.272 um, x = 507.516 to 507.600 um). Each violation is an M4 wire end on a neighbouring track (``key_data[11]`` 0.144 um above its own pin, and 6.6 um further up; ``key_data[67]``, whose pin is on M5 on the horizontal inner edge, at y = 384.672 um), 61 nm from the edge, which the router holds to M4's spacing as an obstruction.

The final DEF shows the cause. Both nets climb to M5 on the vertical track at x = 507.516 um, the inner end of the key pins, 84 nm inside the edge: ``key_data[11]`` leaves its pin on M4, steps one track up on M3 and M4, and runs on that M5 track from y = 385.404 to 391.164 um; ``key_data[67]`` comes down from its M5 pin, runs on M4 to the same track and on it from y = 379.788 to 384.684 um. Each VIA45 on that track lands an M4 end 61 nm from the edge, one of them at each marker. A route that keeps M5 off the outermost track along the notch's vertical inner edge, and M4 off the outermost track along its horizontal inner edge, removes that case; it has not been run.

On a copy of the ECO stage's database, in an OpenROAD session of its own at 4 threads (not a flow stage), both nets were taken off their wires between ``global_route -start_incremental`` and ``-end_incremental`` and routed again with ``detailed_route -droute_end_iter 7``. The router's first pass reached 10% with 2 violations in 55 s and then stood there for 12 minutes while the session grew to 21.8 GB, and it was stopped. That way does not mend it as it stands.

The project's scripts ran on the final databases, in ``make signoff`` and beside it with the same targets (``make -k signoff-flat_timing signoff-ir_total-shift signoff-floorplan-... OWN_DIR=...``), and ``tests/ir_total/check_ir.py`` once the slice's run had ended::

    PASS  slvt share: 467 of 12836 cells, 3.64% (at most 32.0%)
    PASS  hold buffers: 1397 instances named hold*, 101.8 of 1856.4 um2, 5.49% of cell area (under 10.0%)
    PASS  wiring over banks: 0 shapes over a bank that are not vertical M7 wires or pin access (756 shapes reach a bank pin)
    PASS  sram clock branches at FF: x up to 124.8 ps, 0 of 1640 register-to-sram pairs above 250 ps, ...
    INFO  sram clock offset at FF: d from 58.0 ps, least at u_enc_dport.engine[0].u_engine.u_ram.u_macro from u_enc_dport.queue_value[6]$_DFFE_PP_/CLK
    PASS  drop at 1.25 times workload power: 1.46% (acl_slice-func 0.90% + acl_bank-func 0.27%, limit 3.0%)
    PASS  drop at 1.25 times workload power: 0.49% (acl_slice-shift 0.29% + acl_bank-shift 0.11%, limit 3.0%)

The floorplan, scan shift and four-state scripts passed at both levels, and the bank's targets gave rebuild-3's lines. The flat timing failed in func at SS::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow       5.3     29.3     28.1     -2.1     19.1     15.9  fail
    shift    slow     137.8    137.8   3844.8      3.6    941.2     15.9  pass
    capture  slow     137.8    137.8   3844.8      3.6    941.2     15.9  pass
    func     fast     262.2    363.7    398.1      2.1     31.2      5.7  pass
    shift    fast     451.1    451.1   4260.1      2.1    943.7      5.7  pass
    capture  fast     451.1    451.1   4260.1      2.1    943.7      5.7  pass
    PROBLEM hold slack -2.1 ps (scan_in[32] -> u_merge.gen_capture[0].captured_index_q[0]$_DFF_P_/SI)

The path runs from ``scan_in[32]`` through its port buffer and two repeaters into the scan input of a top register. Sign-off reads it at +0.8 ps at SS and +1.0 ps at FF, counted from ``u_slot_delay.gen_entry[4].record_q[17]/CLK``; the flat run counts the minimum input delay from ``u_bank2/lane_write[3].used.staging_lane[9]/CLK``, whose early arrival at SS is 711.1 ps. The path lies in the top, so the 2.9 ps between the two figures is the difference between the references' early arrivals. The ECO stage holds the input port paths to the banks' lag in setup (``FLW-0154``) and not in hold.

``make signoff`` ended at 15:20 with ``signoff: 13 passed, 2 failed or open``: the slice's sign-off run and the flat timing. ``.ci/run`` passed 7 of 7 on a clean clone of 80c58e0, the record's first commit, with an empty HOME.
