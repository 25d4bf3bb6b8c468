rebuild-5: both levels from an empty build folder with the slice's edge keep-outs and input-port hold allowance
==============================================================================================================

Both levels built from an empty build folder at 3f340c3 with ``make finish views THREADS=8``, the bank first and then the slice, and the sign-off targets of ``make signoff`` run one by one, so that the bank's sign-off ran beside the slice's flow. The constraints are rebuild-4's. The changes since rebuild-4 are in the slice's route and ECO stages alone (``flow/acl_slice/route.tcl``, ``eco.tcl``, ``eco_buffers.tcl``):

- the route stage keeps M5 out of a 0.1 um strip along the L's vertical die edges and M4 out of one along its horizontal edges, beside the M2 and M3 strips of 0.2 um on every edge, so that no VIA45 on the M5 track at the key pins' inner end lands an M4 end 61 nm from the notch's edge (rebuild-4's three routing-check violations), and it stops if a keep-out would cover a pin of its layer;
- the ECO stage gives the top's registers that capture an input port 5.0 ps more hold uncertainty through its test-mode hold swaps and its choice of hold buffers, so that the input ports hold against a flat reference up to 2.9 ps earlier than the top's (rebuild-4's flat timing: -2.1 ps of hold at ``scan_in[32]``, which sign-off read at +0.8 ps).

Bank
----

Stage times at 8 threads: synthesis 16 s, scan 8 s, floorplan 8 s, grid 59 s, placement 82 s, stitching 10 s, tree 104 s, routing 1713 s (18.3 GB), ECO 46 s, fill and GDS 129 s, 9 to 41 s for each view. The route and ECO lines are rebuild-4's::

    [INFO FLW-0074] no router violations after detailed routing
    [INFO FLW-0103] extracted, before the ECO: setup 20.4 ps (0 endpoints under 3 ps), hold 5.7 ps (0 under 3 ps)
    [INFO FLW-0104] acl_bank ECO, extracted: setup 20.4 -> 20.4 ps, hold 5.7 -> 5.7 ps, 0 swaps

``make signoff-acl_bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` (``signoff run signoff/acl_bank.toml --record -j 5``), 27 minutes::

    SIGNOFF PASS acl_bank-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals rebuild-4's, and the run left ``runs/signoff.csv`` as it was: setup +19.7 ps at SS, hold +5.7 ps at FF in every mode, drop 0.270% (VDD), 70.23 mW at the functional workload (estimate), 24,270 cells. DRC ran on 116 of the die's 576 windows. ``make signoff-acl_bank-shift SIGNOFF_JOBS=2`` gave 0.106% and 20.37 mW at the shift workload (estimates). The floorplan, targets, scan shift and four-state scripts passed (``make -k -j 2 signoff-floorplan-acl_bank signoff-targets-acl_bank signoff-scan-acl_bank signoff-four_state-acl_bank``).

Slice
-----

Stage times at 8 threads: synthesis 13 s, scan 8 s, floorplan 8 s, grid 969 s (11.8 GB), placement 174 s, stitching 11 s, tree 224 s, routing 6070 s (31.7 GB), ECO 2966 s (32.0 GB), fill and GDS 1173 s (14.7 GB), 4 to 41 s for each view. The stitching stage kept ``u_reset_sync.synchronizer_q[0]`` off the chain ends as in rebuild-4 (``FLW-0049``, 1 first stage).

The route stage::

    [INFO FLW-0118] 6 die edges, 12 routing keep-outs of 0.2 um on M2 and M3, 6 of 0.1 um on M5 (vertical edges) and M4 (horizontal edges)
    [INFO FLW-0094] 97 bank outputs over 100 um buffered at their pins
    [INFO FLW-0092] bank scan inputs: hold from 5.4 ps, 112 delay buffers for 40 ps
    [INFO FLW-0089] 128 registers capturing input ports take 16 ps more hold uncertainty
    [INFO FLW-0097] 40 bank inputs over 120 ps of slew buffered at their pins
    [INFO FLW-0093] setup at global route: 0.0 ps at the top's own endpoints, 0.0 ps at bank pins
    [INFO FLW-0071] at global route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    [INFO FLW-0074] no router violations after detailed routing

Global routing and the stage's repairs took 58 minutes and detailed routing 42. The detailed router's passes left 4509, 882, 674, 19, 1, 1 and 0 violations, where rebuild-4's stood at 3 for its last four passes.

The ECO stage::

    [INFO FLW-0103] extracted, before the ECO: setup -10.0 ps (3 endpoints under 3 ps), hold -22.0 ps (4 under 3 ps)
    [INFO FLW-0154] input port paths at SS: the banks' registers trail the reference pin u_enc_dport.result[10]$_DFFE_PP_/CLK by 7.8 ps; worst 17.9 -> 17.9 ps (10.1 -> 10.1 counted from the banks), 0 -> 0 endpoints under 10.8 ps, 0 swaps
    [INFO FLW-0116] test-mode hold: 0 registers took up to 0.0 ps of extra hold uncertainty, 128 registers capturing input ports at least 5.0 ps, 0 swaps, 2 endpoints left under 3 ps with it
    [INFO FLW-0116] shift at fast: hold -11.8 -> -11.8 ps, 1 -> 1 endpoints under 0 ps
    [INFO FLW-0140] hold buffer: u_broadcast.repeater_valid_q[3]$_SDFF_PN0_/SI, func hold -11.8 -> -1.5 ps, setup 729.6 -> 708.4 ps (estimate on the new nets)
    [INFO FLW-0140] hold buffer: u_merge.gen_capture[0].captured_index_q[0]$_DFF_P_/SI, func hold 4.2 -> 8.1 ps, setup 385.4 -> 369.2 ps (estimate on the new nets)
    [INFO FLW-0140] ECO buffers: 2 inserted (0 on phase nets), 0 router violations after the ECO's detailed routing
    [INFO FLW-0140] after the hold buffers, shift at fast: hold 1.3 ps, 0 endpoints under 0 ps
    [INFO FLW-0104] acl_slice ECO, extracted: setup -10.0 -> 5.1 ps, hold -22.0 -> 1.3 ps, 18 swaps
    [INFO FLW-0104] endpoints left under the margins: setup 0 (3 ps), hold 1 (3 ps); pins within 5% of the slew limit: 8 before, 0 after

The second hold buffer is the input port allowance at work. The ECO's hold buffers are chosen from the endpoints under 0 ps, with the 5.0 ps allowance at the registers that capture an input port (``flow/acl_slice/eco_buffers.tcl``), and its line gives the slack without it: the path from ``scan_in[32]`` into ``u_merge.gen_capture[0].captured_index_q[0]``, rebuild-4's flat timing miss, reads 4.2 ps, which is -0.8 ps with the allowance, and 8.1 ps after the buffer (estimate on the new nets). The 18 swaps are 4 for hold, 3 for setup and 11 for slew.

Slice sign-off
~~~~~~~~~~~~~~

The slice's sign-off ran twice on the same build. The first run (``make signoff-acl_slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, started at 22:01 once the slice's views were written, beside the shift workload's runs and the project's scripts) was ended with its session during its routing check and gave no verdict. The second run, the same command on the unchanged build folder two hours later (every stage stamp still matched, so ``make finish views`` rebuilt nothing), ran alone and ended in 2 h 3 min::

    PASS  crossings    8 of 8 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 472 s
    PASS  power        3 of 3 items passed, 715 s
    PASS  parasitics   3 of 3 items passed, 776 s
    PASS  electrical   19 of 19 items passed, 776 s
    PASS  slack        54 of 54 items passed, 777 s
    PASS  corners      14 of 14 items passed, 780 s
    PASS  grid         7 of 7 items passed, 1082 s
    PASS  clocks       15 of 15 items passed, 1121 s
    PASS  constrained  26 of 26 items passed, 1121 s
    PASS  exceptions   3 of 3 items passed, 1121 s
    PASS  sdc          29 of 29 items passed, 1121 s
    PASS  macros       15 of 15 items passed, 1156 s
    PASS  lvs          7 of 7 items passed, 2479 s
    PASS  ir           2 of 2 items passed, 3236 s
    PASS  drc          3 of 3 items passed, 3619 s
            note: the deck ran on 1186 of the die's 5929 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 7405 s
    SIGNOFF PASS acl_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routing check's items read "0 of 13683 signal nets open", "0 violations" and "0 shorts". The check reads the routed nets back into the final database and runs the router's rule check on vertical strips of several widths, and it judges a strip's markers against the strips of the other widths. Its strip reports (``routing/tile*.rpt``) held markers in four strips, none of which stood:

=================== ========== ==========================================================================
Strip               Markers    Nets, layer
=================== ========== ==========================================================================
17 um, 303 to 351   4          ``net5490``, M2, spacing and end-of-line keep-out at (331.26, 666.85)
17 um, 425 to 445   10         ``_00239_`` M3 at (428.90, 538.01), ``_00540_`` M2 at (439.69, 513.88)
21 um, 7th and 8th  5          ``_06440_``, ``net4320``, ``net4573``, M3 min width at x = 432.8 to 447.1
=================== ========== ==========================================================================

The strip of the notch's vertical inner edge and the key pins (506 to 560 um), where rebuild-4's three M4 spacing violations at ``key_data[11]`` and ``key_data[67]`` stood at every width, has none at any width.

The run wrote its figures to ``runs/signoff.csv``, which changed from rebuild-4's in the slice's slack and area rows alone:

======================== ============ ============
Figure                   rebuild-4    rebuild-5
======================== ============ ============
``setup_slack_ns``       0.005295     0.005115
``hold_slack_ns``        0.000798     0.001332
``cell_area_um2``        1856.4       1856.49
``wire_length_um``       381997       381940
``power_mw``             336.221      336.219
======================== ============ ============

Worst slack of each mode and corner, from the ``worst`` lines of the run's ``timing/MODE/CORNER/sta.tsv``, in ps:

=========== ============= ============= =============
Mode        setup, SS     hold, FF      hold, SS
=========== ============= ============= =============
func        +5.1          +1.3          +16.2
shift       +145.9        +1.3          +16.2
capture     +145.9        +1.3          +16.2
=========== ============= ============= =============

The func setup path ends at an SRAM pin (``u_enc_sport.engine[1].u_engine.node[1]`` into ``addr_in[7]`` of its SRAM, ``-0.0550 library setup time`` in ``timing/func/SS/setup.rpt``; estimate). The worst hold at FF, in every mode, is ``u_broadcast.repeater_data_q[86]`` into ``u_broadcast.repeater_valid_q[3]``, the path that the ECO buffered, as in rebuild-4; at SS it is ``u_merge.valid_q[2]`` into ``u_merge.gen_capture[0].captured_data_q[12]``. The path from ``scan_in[32]`` into ``u_merge.gen_capture[0].captured_index_q[0]`` reads +32.6 ps at SS and +17.9 ps at FF in func (rebuild-4: +0.8 and +1.0 ps).

The scan enable's port path is one of the endpoint slacks that sign-off's timing writes to ``timing/MODE/CORNER/sta.tsv``. Its lines in shift (capture gives the same figures), and the port's line, which shows no case value in the test modes and a held one in func::

    shift/SS  slack  max  setup  0  4.332724  u_scan_enable_sample.scan_enable_sample_q$_DFF_P_/D  scan_en
    shift/SS  slack  min  hold   0  0.096448  u_scan_enable_sample.scan_enable_sample_q$_DFF_P_/D  scan_en
    shift/FF  slack  max  setup  0  4.498756  u_scan_enable_sample.scan_enable_sample_q$_DFF_P_/D  scan_en
    shift/FF  slack  min  hold   0  0.022145  u_scan_enable_sample.scan_enable_sample_q$_DFF_P_/D  scan_en
    shift/SS  port   scan_en  input  0  0  0  buffer hold8942/A
    func/SS   port   scan_en  input  0  1  0  buffer hold8942/A

In func the tables hold no slack from ``scan_en``, which is low there. The same figures came from OpenSTA in OpenROAD on the first run's inputs (``report_checks -from scan_en`` with the run's final database, SPEF, Liberty files and constraints, ``library hold`` 18.1 ps at SS and 11.2 ps at FF). In the bank's sign-off run of this rebuild, ``scan_en`` into ``scan_enable_sample`` is timed in every mode: hold +52.0 ps at SS and +22.3 ps at FF, setup +307.4 ps at SS in shift and capture and +248.4 ps in func.

An SRAM hold path at FF in func reads ``55.0 library hold time`` with OpenSTA on the first run's inputs (``u_enc_sport.engine[1].u_engine.node[7]`` into ``addr_in[7]`` of its SRAM, +86.6 ps), and the setup check at that pin ``-55.0 library setup time``.

The drop at the functional workload is 0.899% (VDD, 6.29 mV) and 0.845% (VSS), as in rebuild-4 (estimates). ``make signoff-acl_slice-shift SIGNOFF_JOBS=2`` gave 0.288% (VDD) and 0.232% (VSS) and 13.94 mW at the shift workload (estimates).

Project scripts
~~~~~~~~~~~~~~~

The project's scripts ran on the slice's final database and netlists beside its sign-off run, with the targets of ``make signoff`` (``make -k -j 2 signoff-floorplan-acl_slice signoff-targets-acl_slice signoff-scan-acl_slice signoff-four_state-acl_slice``, then ``make signoff-flat_timing`` once the sign-off run had written its parasitics). Floorplan, scan shift (36 chains, 0 mismatches) and four-state (0 unknown) passed, and the targets script gave::

    PASS  slvt share: 469 of 12838 cells, 3.65% (at most 32.0%)
    PASS  hold buffers: 1399 instances named hold*, 102.0 of 1856.5 um2, 5.49% of cell area (under 10.0%)
    PASS  wiring over banks: 0 shapes over a bank that are not vertical M7 wires or pin access (756 shapes reach a bank pin)
    PASS  sram clock branches at FF: x up to 124.8 ps, 0 of 1640 register-to-sram pairs above 250 ps, ...
    INFO  sram clock offset at FF: d from 58.8 ps, least at u_enc_dport.engine[0].u_engine.u_ram.u_macro from u_enc_dport.queue_value[6]$_DFFE_PP_/CLK

The flat timing passed in every mode and corner::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow       5.1     21.6     28.1     15.9     18.6     15.9  pass
    shift    slow     133.6    133.6   3844.8     15.9    943.1     15.9  pass
    capture  slow     133.6    133.6   3844.8     15.9    943.1     15.9  pass
    func     fast     265.4    364.3    398.1      1.3     30.8      5.7  pass
    shift    fast     448.7    448.7   4260.1      1.3    943.6      5.7  pass
    capture  fast     448.7    448.7   4260.1      1.3    943.6      5.7  pass
    PASS: flat timing, every mode and corner

``make signoff-ir_total-shift`` passed::

    PASS  drop at 1.25 times workload power: 0.49% (acl_slice-shift 0.29% + acl_bank-shift 0.11%, limit 3.0%)

``make signoff-ir_total-func``, which reads the slice run's ``report.json``, passed after the second run::

    PASS  drop at 1.25 times workload power: 1.46% (acl_slice-func 0.90% + acl_bank-func 0.27%, limit 3.0%)

``make signoff-flat_timing`` ran again on the second run's parasitics and printed the table above line for line.

With these, every step of ``make signoff`` has passed on this build: the four sign-off runs and the eleven scripts, which leave their ``.pass`` files in ``build/signoff/own``.

The picture ``runs/acl_slice_final.png`` is ``make picture LEVEL=acl_slice`` on this run's ECO database.

``.ci/run`` passed 7 of 7 on clean clones of 3f340c3 (374 s, beside the bank's routing) and 7c4f5ba, this record's first commit (357 s, beside the routing check), with an empty HOME, on 6b3a9a5 (381 s), and on 9866e6d, the commit after the second sign-off run's record, with only the system's directories on PATH (349 s).
