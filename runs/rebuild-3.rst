rebuild-3: SRAM check derate and the scan enable's port path, from an empty build folder
========================================================================================

Two constraints checked less than the specification says sign-off checks, and this run builds both levels anew with them mended:

- The SRAMs' setup and hold times now take the 10% derate of their typical-only views (``constraints/environment.tcl``). A ``-cell_delay`` derate reaches the delay arcs alone, so every SRAM setup and hold check had been held to the library's 50 ps. With ``set_timing_derate -late -cell_check 1.10`` and ``-early -cell_check 1.10`` on the ``fakeram*`` cells both read 55 ps, at both levels and in every mode.
- ``scan_en`` is no longer held by case analysis in shift and capture (``constraints/acl_slice_shift.sdc``, ``constraints/acl_slice_capture.sdc``). A constant on the port removed its one path, into ``u_scan_enable_sample``, so its 300/0 ps budget never bound. The route and ECO stages of the slice time the path in func with the same budget from clk's mean arrival (``flow/acl_slice/route.tcl``, ``flow/acl_slice/eco.tcl``), since func holds ``scan_en`` low and their hold repairs see func alone. The sampler's clock pin takes the 16 ps of extra hold uncertainty that the key and scan input registers take.

The other case values were read in every mode of both levels: ``test_mode`` is static in every mode, ``scan_en`` is low throughout func, and the phase buffers that func holds at 0 are internal pins whose ring is held clear while ``test_mode`` is low. None is an input that changes within its mode.

The tree step's SRAM clock offset target stays at 42 ps; its reckoning now uses the derated hold (37 ps needed, 5 ps in hand).

The machine had been replaced, and the build folder was empty. The flow ran stage by stage at 8 threads, the bank first (``make views LEVEL=acl_bank``) with the slice's synthesis beside it, then the slice. This machine ran the flow's stages about twice as fast as rebuild-2's.

Bank
----

Stage times at 8 threads: synthesis 17 s, scan 8 s, floorplan 6 s, grid 59 s, placement 67 s, stitching 7 s, tree 109 s, routing 1757 s (17.7 GB), ECO 54 s, fill and GDS 125 s, 7 to 38 s for each view.

::

    [INFO FLW-0071] at global route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    [INFO FLW-0074] no router violations after detailed routing
    [INFO FLW-0103] extracted, before the ECO: setup 20.4 ps (0 endpoints under 3 ps), hold 5.7 ps (0 under 3 ps)
    [INFO FLW-0104] acl_bank ECO, extracted: setup 20.4 -> 20.4 ps, hold 5.7 -> 5.7 ps, 0 swaps

The bank's own scripts on its final database (``make -k signoff-floorplan-acl_bank signoff-targets-acl_bank signoff-scan-acl_bank signoff-four_state-acl_bank``) passed::

    PASS  utilization: 53.93% of 50385 um2 (target 54.0% +- 1.0)
    PASS  slvt share: 170 of 24270 cells, 0.70% (at most 32.0%)
    PASS  hold buffers: 1710 instances named hold*, 124.7 of 3637.8 um2, 3.43% of cell area (under 10.0%)
    PASS  sram clock branches at FF: x up to 168.2 ps, 0 of 3960 register-to-sram pairs above 250 ps, ...
    INFO  sram clock offset at FF: d from 20.7 ps, least at stride[11].u_stage.u_ram.u_macro from stride[11].u_stage.write_enable$_SDFF_PN0_/CLK
    scan shift: 8 chains, 768 shifts, 333 port bits and 34914 flops checked, 0 mismatches
    four state: 138 edges, 4 of 4 replies seen, 0 unknown

The hold buffers grew from 1,587 (3.19% of cell area, rebuild-2) to 1,710 (3.43%) with the SRAMs' 55 ps hold.

``signoff run signoff/acl_bank.toml --record -j 5`` (``make signoff-acl_bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``) took 27 minutes beside the slice's grid stage::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed, 809 s
    PASS  drc          3 of 3 items passed, 1359 s
    PASS  routing      6 of 6 items passed, 812 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acl_bank-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +19.7 ps at SS (``scan_in[1]`` to ``u_tail.group_index[7]/SI``, every mode; +18.1 ps in rebuild-2) and hold +5.7 ps at FF (``stride[11].u_stage.vector_out[234]`` to ``line[12].lane[1]/SI``, every mode; +5.4 ps). The drop is 0.270% (VDD) and 0.267% (VSS) at the functional workload, 0.318% in rebuild-2. ``make signoff-acl_bank-shift SIGNOFF_FLAGS=--record`` gave the shift workload's drop (0.106% VDD, 0.098% VSS, 544 s) and its power, 20.37 mW (20.31 mW in rebuild-2).

The sign-off constraints carry the new derates: the effective SDC of each mode and corner holds ``set_timing_derate -cell_check -early 1.100000`` and ``-late 1.100000`` for each of the three SRAM cells. Sign-off's setup and hold reports list the five worst paths of each mode and corner, and in the bank none of them ends at an SRAM. One path into an SRAM pin was therefore reported with OpenSTA in OpenROAD on the sign-off run's own inputs (the final database, ``parasitics/SS.spef`` or ``FF.spef``, the Liberty files that its ``timing/func/SS/sta.tcl`` and ``FF/sta.tcl`` list, and ``constraints/acl_bank_func.sdc``), ``report_checks -to stride[0].u_stage.u_ram.u_macro/addr_in[0]``::

    SS, max:   -55.0 1325.1   library setup time      647.2 slack (MET)    from head_address[0]
    FF, min:    55.0  345.6   library hold time        12.4 slack (MET)    from head_address[0]

Before the mend both checks read 50.0 ps.

Slice
-----

Stage times at 8 threads: synthesis 16 s, scan 6 s, floorplan 8 s, grid 1042 s (11.8 GB), placement 186 s, stitching 14 s, tree 255 s, routing 6815 s (32.4 GB).

The tree step balanced 114 groups from 748.5 to 817.3 ps at SS with 372 delay buffers and put the phases 593.3, 599.6, 598.6, 605.6 and 586.7 ps after clk at the muxes (top, bank 0 to bank 3), after 38 buffers.

The scan enable's port path was timed on the tree step's database with placement estimates, in an OpenROAD session of its own for each case (not a flow stage):

- func as signed off, ``scan_en`` held low: ``report_checks -from scan_en`` finds no path;
- shift, with the new constraints (``scan_en`` free), at FF: hold -57.1 ps at ``u_scan_enable_sample.scan_enable_sample_q/D``, setup met, since the sampler's clock arrives about 54 ps after the top's mean and only the port's input buffer lies on the path;
- func with the route stage's setting (``scan_en`` free, 300/0 ps from clk's mean arrival), at FF: hold -60.7 ps on the same path.

So the path that the shift and capture constraints had removed would have missed hold by about 57 ps before hold repair, and the func setting of the route stage puts the same miss, 3.6 ps larger, before its hold repair.

The route stage::

    [INFO FLW-0092] bank scan inputs: hold from 5.4 ps, 112 delay buffers for 40 ps
    [INFO FLW-0089] 128 registers capturing input ports take 16 ps more hold uncertainty
    [INFO FLW-0097] 40 bank inputs over 120 ps of slew buffered at their pins
    [INFO FLW-0093] setup at global route: 0.0 ps at the top's own endpoints, 0.0 ps at bank pins
    [INFO FLW-0071] at global route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    [INFO FLW-0074] no router violations after detailed routing

The ECO stage (2857 s, 32.0 GB)::

    [INFO FLW-0103] extracted, before the ECO: setup -6.7 ps (4 endpoints under 3 ps), hold -20.8 ps (3 under 3 ps)
    [INFO FLW-0154] input port paths at SS: the banks' registers trail the reference pin u_enc_dport.root[7]$_DFFE_PP_/CLK by 16.7 ps; worst 13.3 -> 33.3 ps (-3.5 -> 16.5 counted from the banks), 1 -> 0 endpoints under 19.7 ps, 1 swaps
    [INFO FLW-0116] test-mode hold: 1 registers took up to 0.0 ps of extra hold uncertainty, 0 swaps, 1 endpoints left under 3 ps with it
    [INFO FLW-0116] shift at fast: hold -10.5 -> -10.5 ps, 1 -> 1 endpoints under 0 ps
    [INFO FLW-0140] hold buffer: u_broadcast.repeater_valid_q[3]$_SDFF_PN0_/SI, func hold -10.5 -> -0.2 ps, setup 758.5 -> 737.3 ps (estimate on the new nets)
    [INFO FLW-0140] ECO buffers: 1 inserted (0 on phase nets), 0 router violations after the ECO's detailed routing
    [INFO FLW-0140] after the hold buffers, shift at fast: hold 2.7 ps, 0 endpoints under 0 ps
    [INFO FLW-0104] acl_slice ECO, extracted: setup -6.7 -> 5.4 ps, hold -20.8 -> 2.7 ps, 18 swaps

No phase took a delay buffer (setup into ``u_bank0`` at SS 144.2 ps in the test modes). The one endpoint under 0 ps in every mode was a scan path between two broadcast registers, which took a BUFx2 at its pin. The ``scan_en`` path did not appear among the test-mode endpoints under the 3 ps margin. Fill and GDS took 916 s (14.7 GB), and the views were written after it.

The slice's own scripts on its final database (``make -k signoff-floorplan-acl_slice signoff-targets-acl_slice signoff-scan-acl_slice signoff-four_state-acl_slice``) passed::

    PASS  bank channels: 7.668 um left of u_bank0, 11.124, 11.124, 11.124 um between banks (at most 12.0)
    PASS  slvt share: 469 of 12834 cells, 3.65% (at most 32.0%)
    PASS  hold buffers: 1395 instances named hold*, 101.7 of 1855.9 um2, 5.48% of cell area (under 10.0%)
    PASS  wiring over banks: 0 shapes over a bank that are not vertical M7 wires or pin access (756 shapes reach a bank pin)
    PASS  sram clock branches at FF: x up to 124.8 ps, 0 of 1640 register-to-sram pairs above 250 ps, ...
    INFO  sram clock offset at FF: d from 58.0 ps, least at u_enc_dport.engine[0].u_engine.u_ram.u_macro from u_enc_dport.queue_value[6]$_DFFE_PP_/CLK
    scan shift: 36 chains, 768 shifts, 2492 port bits and 151152 flops checked, 0 mismatches
    four state: 146 edges, 5 of 5 replies seen, 0 unknown

The flat timing (``make signoff-flat_timing``) on both final netlists with the sign-off run's SPEFs passed in every mode and corner::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow       5.4     34.4     28.1      8.3     28.9     15.9  pass
    shift    slow     123.8    123.8   3844.8      7.7    939.9     15.9  pass
    capture  slow     123.8    123.8   3844.8      7.7    939.9     15.9  pass
    func     fast     263.7    365.9    398.1      2.7     38.1      5.7  pass
    shift    fast     450.1    450.1   4260.1      2.7    941.5      5.7  pass
    capture  fast     450.1    450.1   4260.1      2.7    941.5      5.7  pass

Slice sign-off
~~~~~~~~~~~~~~

``make signoff-acl_slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` started at 08:01. Its timing checks passed (slack 54 of 54, electrical, clocks, sdc, constrained, exceptions, corners), and its reports read setup +5.4 ps at SS in func, at ``u_enc_sport.engine[1].u_engine.u_ram.u_macro`` (an SRAM input pin, whose report reads ``-0.0550 library setup time``), and +121.4 ps at SS in shift and capture; hold +2.7 ps at FF in every mode. The crossings check failed::

    FAIL  crossings    7 of 8 items passed, 83 s
            fail reset/rst_n: rst_n to u_reset_sync.synchronizer_q[0]: stage 1 of 2 (u_reset_sync.synchronizer_q[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[32], u_reset_sync.synchronizer_q[1]

The stitching stage had put the reset synchronizer's first stage last in the top's chain 32 (position 478 of 479), so its output drives ``scan_out[32]``. The stage has a guard that moves a first stage off a chain's end, but it matched the names with a pattern that the database's escaped brackets (``synchronizer_q\[0\]``) never meet, so it had never moved anything: in rebuild-2 and earlier the first stage lay inside a chain by the order of the flops. The guard now matches the names with the escapes taken out and stops the stage if a chain still ends on a first stage (38ad79f). On a copy of this run's placed database the mended stage reports ``1 synchronizer first stages kept off the chain ends`` and puts the stage at position 477 of 479. With the move taken out of a copy of the script, the stage stops with ``FLW-0050 a chain ends on the synchronizer first stage``.

Sign-off's setup and hold reports list the five worst paths of each mode and corner, and the ``scan_en`` path is not among them in shift or capture. It was reported with OpenSTA in OpenROAD on the sign-off run's own inputs for each mode and corner (the final database, the run's ``parasitics/SS.spef`` or ``FF.spef``, the Liberty files that its ``timing/MODE/CORNER/sta.tcl`` lists, and ``constraints/acl_slice_MODE.sdc``), ``report_checks -from scan_en``, endpoint ``u_scan_enable_sample.scan_enable_sample_q/D`` in every case::

    shift    SS  setup +4328.6 ps   hold +91.9 ps (library hold 18.3 ps)
    shift    FF  setup +4500.3 ps   hold +23.6 ps (library hold 11.4 ps)
    capture  SS  setup +4328.6 ps   hold +91.9 ps
    capture  FF  setup +4500.3 ps   hold +23.6 ps

Before the mend both modes reported no path from ``scan_en`` (tree stage, above). The same way, an SRAM hold path at FF in func reads ``55.0 library hold time`` (``u_enc_sport.engine[1].u_engine.node[4]`` into its SRAM, +118.0 ps).

This layout therefore cannot pass sign-off. The run was left to go on at a lower priority for what its other checks show, and the slice's shift workload run was stopped. It was stopped at 09:09, beside rebuild-4's bank routing, when the machine had 8 GB of memory left, with only its routing check unfinished. By then it had passed::

    PASS  lvs          7 of 7 items passed, 1862 s
    PASS  ir           2 of 2 items passed, 2494 s
    PASS  drc          3 of 3 items passed, 4041 s
            note: the deck ran on 1186 of the die's 5929 windows; --seed draws others

The drop at the functional workload was 0.90% (VDD, 5.91 mV) and 0.84% (VSS), as in rebuild-2. It recorded no figure. Both levels were started again from an empty build folder at 38ad79f (rebuild-4, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``). By 09:41 rebuild-4's bank had reached its views with rebuild-3's route and ECO lines (setup 20.4 ps, hold 5.7 ps after extraction, 0 swaps), and the slice was in its grid stage.
