rebuild-2: make signoff from an empty build folder
==================================================

The build folder was empty again on a new machine, so ``make signoff THREADS=8`` was started from it at commit 8e3b980, as the release run asks. The slice's synthesis ran beside the bank's flow (``make synth LEVEL=acl_slice THREADS=4``), since it reads no bank view. The flow's stages on this machine took 2.2 to 2.4 times as long as in rebuild-1 at the same thread count (bank routing 3802 s against 1604 s, the slice's grid 2056 s against about 21 minutes).

The run stopped at the slice's placement::

    [ERROR FLW-0002] 5 objects in constraints/acl_bank_func.sdc match nothing:
    [WARNING STA-0366] port 'slot_*' not found.

``make signoff`` calls a sub-make for each level, and the slice's sub-make inherited the bank's exported ``SDC_FILE``, because the Makefile only defaulted it. Every earlier build had run each level from its own ``make`` command, so the fault was not seen before. The Makefile now sets ``SDC_FILE`` from the level (commit 99b8058). The stages before placement read no constraints, so ``make signoff`` was started again at 99b8058 and went on from the slice's placement, with every earlier stage up to date by its stamps.

Bank
----

The bank's stages reported the figures of bank-final-6 and rebuild-1::

    [INFO FLW-0071] at global route: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    [INFO FLW-0104] acl_bank ECO, extracted: setup 18.2 -> 18.2 ps, hold 5.4 -> 5.4 ps, 0 swaps

Stage times at 8 threads: synthesis 29 s, scan 13 s, floorplan 13 s, grid 125 s, placement 137 s, stitching 11 s, tree 182 s, routing 3802 s (18.0 GB), ECO 84 s, fill and GDS 300 s, 13 to 75 s for each view.

``signoff run signoff/acl_bank.toml --release -j 6 --out build/signoff/acl_bank-release`` ran beside the slice's grid stage and took 1771 s (DRC 1764 s, mutants 1638 s, routing 1136 s)::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=70.237 period_ns=0.941 setup_slack_ns=0.018139 hold_slack_ns=0.005434 ...
    SIGNOFF PASS acl_bank-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The release bars add nothing that fails at this level, and the record check finds every figure of ``runs/signoff.csv`` again. The drop is 0.318% at the functional workload.

The bank's own scripts (``make -k signoff-floorplan-acl_bank signoff-targets-acl_bank signoff-scan-acl_bank signoff-four_state-acl_bank``) passed::

    PASS  utilization: 53.91% of 50385 um2 (target 54.0% +- 1.0)
    PASS  slvt share: 175 of 24139 cells, 0.72% (at most 32.0%)
    PASS  hold buffers: 1587 instances named hold*, 115.7 of 3628.6 um2, 3.19% of cell area (under 10.0%)
    PASS  sram clock branches at FF: x up to 167.1 ps, 0 of 3960 register-to-sram pairs above 250 ps, ...
    scan shift: 8 chains, 768 shifts, 333 port bits and 34914 flops checked, 0 mismatches
    four state: 138 edges, 4 of 4 replies seen, 0 unknown

The shift workload's run through the Makefile's target, with ``--only power,ir``, ran the power check alone (20.3 mW) and listed ir under "not run", so it gave no drop. ``signoff run signoff/acl_bank.toml -D workload=shift --only ir`` gave it (1289 s)::

    PASS  ir           2 of 2 items passed, 1289 s

at 0.108% (0.754 mV), as in bank-final-6. The shift targets now ask for the ir check alone (commit 99b8058).

Slice
-----

The slice's flow went on from placement at 99b8058. Stage times at 8 threads: scan 11 s, floorplan 11 s, grid 2056 s (11.8 GB, most of it in the supply check), placement 353 s, stitching 19 s, tree 579 s. The tree step reads as in slice-final-7::

    [INFO FLW-0133] the top's phase net spans 147.8 um and takes a repeater halfway
    [INFO FLW-0084] phase after clk at the muxes after 37 buffers: 551.9, 553.5, 545.7, 556.4, 564.0 ps
    [INFO FLW-0135] 43 phase nets marked as clock nets

and each SRAM's clock tap is the one of slice-final-4 to slice-final-7 (``u_enc_dport.engine[3].u_engine.u_ram.u_macro`` from ``net6330``, 35.5 ps of offset at FF at this stage). The route stage was stopped unfinished when the first part of this record was written, and ``make signoff THREADS=8`` was started again at bf393b9 on the same build folder, so it went on from the slice's routing, with every earlier stage up to date by its stamps.

The route and ECO stages then reported the figures of slice-final-7 and rebuild-1 line for line::

    [INFO FLW-0071] at global route: setup WNS -23.8 ps, TNS -45.5 ps, hold WNS 0.0 ps
    [INFO FLW-0074] no router violations after detailed routing
    [INFO FLW-0103] extracted, before the ECO: setup -21.0 ps (10 endpoints under 3 ps), hold -0.4 ps (3 under 3 ps)
    [INFO FLW-0116] shift at fast: hold 0.2 -> over 0 ps, 0 -> 0 endpoints under 0 ps
    [INFO FLW-0140] phase before: bank0: setup at SS 8.329 ps into it and 3113.158 ps out of it, hold at FF 4055.919 ps into it; 1 delay buffers
    [INFO FLW-0140] ECO buffers: 1 inserted (1 on phase nets), 0 router violations after the ECO's detailed routing
    [INFO FLW-0140] phase after: bank0: setup at SS 30.756 ps into it and 3087.975 ps out of it, hold at FF 4040.485 ps into it
    [INFO FLW-0140] after the hold buffers, capture at fast: hold over 3.0 ps, 0 endpoints under 0 ps
    [INFO FLW-0104] acl_slice ECO, extracted: setup -21.0 -> 3.5 ps, hold -0.4 -> 3.2 ps, 18 swaps
    [INFO FLW-0104] endpoints left under the margins: setup 0 (3 ps), hold 0 (3 ps); pins within 5% of the slew limit: 3 before, 0 after

Stage times at 8 threads: routing 12481 s (33.0 GB), of which about 2 hours went to repair on global-route estimates, where each hold pass legalizes and reroutes incrementally on one core (about 6 minutes a pass here), and 79 minutes to detailed routing (its first pass 33 minutes, its second 38); ECO 4740 s (32.4 GB), of which the detailed routing of the one phase buffer took about 65 minutes, since the router's first pass again visits the whole die (35 minutes).

The targets script (``tests/targets/run.sh acl_slice DATABASE``) was run on the routed database and on the ECO stage's database, with the extraction from their wires. On both it met every target::

    PASS  slvt share: 597 of 13082 cells, 4.56% (at most 32.0%)
    PASS  hold buffers: 1510 instances named hold*, 110.1 of 1869.5 um2, 5.89% of cell area (under 10.0%)
    PASS  wiring over banks: 0 shapes over a bank that are not vertical M7 wires or pin access (756 shapes reach a bank pin)
    INFO  sram clock branches at SS: x up to 333.2 ps, 336 of 1640 register-to-sram pairs above 250 ps, ... (judged at FF)
    PASS  sram clock branches at FF: x up to 228.3 ps, 0 of 1640 register-to-sram pairs above 250 ps, worst at u_enc_dport.engine[3].u_engine.u_ram.u_macro from u_enc_dport.engine[3].u_engine.node[0]$_SDFF_PN0_/CLK
    INFO  sram clock offset at FF: d from 57.5 ps, least at u_enc_dport.engine[3].u_engine.u_ram.u_macro from u_enc_dport.engine[3].u_engine.queue_head[1]$_SDFFE_PP0P_/CLK
    targets: all met

(the ECO stage's database; every floorplan item passed as well, with the channels at 7.668 and 11.124 um). The routed database before the ECO read the same x and 4.52% of SLVT cells.

The SRAM clock branches are thus judged against the specification's 250 ps budget on a database of the current scripts, and the pending row ``slice-sram-clock-branch`` is removed. The ECO stage's database differs from the final one only by fill.

Fill with the GDS then took 2236 s (14.7 GB, 840,048 filler instances), and the views were written after it (``make views``, one session a view), so the slice stands at its final database of the current scripts, ready for its sign-off run.

Open after this run: the slice's whole sign-off run and its shift-workload drop, the slice's own scripts on the final database, the flat timing and the drop of both levels at 1.25 times workload power. At this machine's pace those take about 5 hours, which did not fit in what was left of the run.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started at 4820483 on the same build folder. Every stamp of both levels was up to date, so it went straight to the sign-off runs, and each run recorded its figures in ``runs/signoff.csv``.

The bank's whole run took 27 minutes (DRC 1562 s, the longest check)::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acl_bank-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It wrote the same 18 figures as bank-final-6's record, digit for digit, so ``runs/signoff.csv`` did not change for the bank.

The first shift-workload run (``--only ir --record``) passed its ir check (1094 s) and then failed on the record (``error run: the checks that ran gave no figure``), since the ir check alone gives no figure. The Makefile now runs the ir check without flags and the power check alone with them (commit 302a2c9), and ``make signoff-workload-shift SIGNOFF_FLAGS=--record`` ran both levels' shift workload again at that commit::

    acl_bank-shift   PASS  ir  drop/VDD 0.10771 % (at most 0.6), drop/VSS 0.10057 % (at most 0.6)
    acl_slice-shift  PASS  ir  drop/VDD 0.218 % (at most 1.8), 1.53 mV at _07149_; drop/VSS 0.27629 % (at most 1.8), 1.93 mV at clock_feed_6329 (5526 s)
    acl_slice-shift  PASS  power, 14.02 mW (281 s)

and ``make signoff-ir_total-shift`` then gave::

    PASS  drop at 1.25 times workload power: 0.48% (acl_slice-shift 0.28% + acl_bank-shift 0.11%, limit 3.0%)

While the shift runs were stopped, the slice's functional run was stopped with them at 04:31, 22 minutes into it, because the process list that was read to find the shift run also held it. With both workloads ended, ``make signoff`` went on to the project's scripts and ended with ``signoff: 9 passed, 6 failed or open``: the bank's run and the eight scripts below passed, and the slice's run, both shift runs, the flat timing and both drop totals had failed or had no report to read. The slice's functional run was started again at 302a2c9 by its own target, ``make signoff-acl_slice SIGNOFF_FLAGS=--record THREADS=8``, on the same databases.

The slice's functional run, started again at 302a2c9, took 3 hours 48 minutes at ``-j 8``::

    PASS  slack        54 of 54 items passed, 1822 s
    PASS  electrical   19 of 19 items passed, 1819 s
    PASS  clocks       15 of 15 items passed, 2409 s
    PASS  lvs          7 of 7 items passed, 4911 s
    PASS  ir           2 of 2 items passed, 7014 s
    PASS  drc          3 of 3 items passed, 10726 s
            note: the deck ran on 1186 of the die's 5929 windows; --seed draws others
            note: 962038 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 13656 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=1869.5 wire_length_um=3.7677e+05 power_mw=336.69 period_ns=0.941 setup_slack_ns=0.00355 hold_slack_ns=0.003234 ...
    SIGNOFF PASS acl_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the slice's first whole sign-off run to pass. Setup at SS is +3.5 ps in func, at ``u_enc_sport.engine[1].u_engine.u_ram.u_macro`` from ``node[0]`` (an SRAM input pin, so an estimate), and +6.5 ps on the path into ``u_bank0``. In shift and capture it is +30.8 ps, into ``u_bank0``. Hold is +3.2 ps at FF in every mode and +3.6 ps at SS, where the func path starts at an SRAM output (an estimate). The drop at the functional workload is 0.90% (VDD, 6.29 mV) and 0.84% (VSS), as in slice-final-6, and ``make signoff-ir_total-func`` gives::

    PASS  drop at 1.25 times workload power: 1.52% (acl_slice-func 0.90% + acl_bank-func 0.32%, limit 3.0%)

The routing check read the die in 16 vertical strips at a 17 um tile (83 minutes). Three strips gave markers (4, 22 and 5), all in x = 303.5 to 467.5 um, of the same kinds as in slice-final-6 (M2 and M3 corner spacing, end-of-line spacing and keep-out). It then read all 16 strips again at a 21 um tile, which gave none (56 minutes). Its first tile read began 87 minutes into the run, its strips ran beside DRC's windows, and it took 13,656 s in all. DRC took 10,726 s for 1,186 windows, with up to seven at a time.

The recorded figures moved from slice-final-6's as the run table expects: setup slack from -21.2 to +3.5 ps, hold slack from -1.6 to +3.2 ps, cell area from 1870.29 to 1869.46 um2, wire length from 376,757 to 376,772 um, and power from 336.688 to 336.689 mW.

The project's scripts on both final databases, as ``make signoff`` ran them::

    floorplan-acl_bank    floorplan targets met (utilization 53.91% of 50385 um2, target 54.0 +- 1.0)
    floorplan-acl_slice   floorplan targets met (channels 7.668 um left of u_bank0, 11.124 um between banks)
    targets-acl_bank      targets: all met (SLVT 0.72%, hold buffers 3.19%, x up to 167.1 ps at FF)
    targets-acl_slice     targets: all met (SLVT 4.56%, hold buffers 5.89%, wiring over banks clean)
    scan-acl_bank         scan shift: 8 chains, 768 shifts, 333 port bits and 34914 flops checked, 0 mismatches
    scan-acl_slice        scan shift: 36 chains, 768 shifts, 2492 port bits and 151152 flops checked, 0 mismatches
    four_state-acl_bank   four state: 138 edges, 4 of 4 replies seen, 0 unknown
    four_state-acl_slice  four state: 146 edges, 5 of 5 replies seen, 0 unknown

Flat timing
~~~~~~~~~~~

``make signoff-flat_timing`` was run on the netlists and SPEFs that the restarted functional runs of both levels wrote (``layout/final.v`` and ``parasitics/{SS,FF}.spef`` under ``build/signoff/<level>-func``), in 21 minutes. The run that ``make signoff`` made at 04:31 on the stopped run's extraction gave the same table::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow      -4.1      4.0     78.1      3.6     11.2     18.5  fail
    shift    slow      27.9     27.9   3798.1      3.6   1051.9     18.5  pass
    capture  slow      27.9     27.9   3798.1      3.6   1051.9     18.5  pass
    func     fast     252.7    367.8    360.0      3.2     26.1      5.4  pass
    shift    fast     374.0    374.0   4246.4      3.2    997.2      5.4  pass
    capture  fast     374.0    374.0   4246.4      3.2    997.2      5.4  pass

Shift and capture now meet setup across the bank boundary (+27.9 ps at SS, from -24.1 ps in slice-final-6) and hold at FF (+3.2 ps, from -2.1 ps), since the ECO stage's phase buffer before ``u_bank0`` holds the top's phase to the banks'. Across the boundary the flat run and the slice's sign-off run agree within 3 ps on the same path, ``u_broadcast.repeater_data_q[43]`` to ``u_bank0`` (``head_data[43]`` inside the bank):

============================== ============ ============
Setup at SS, that path         sign-off     flat
============================== ============ ============
func                           +6.5 ps      +4.0 ps
shift and capture              +30.8 ps     +27.9 ps
============================== ============ ============

The one miss is an input port path inside the top, ``key_data[114]`` to ``u_ingress.discarded_q``, at -4.1 ps in func at SS. The port budgets count from the mean clock arrival at the registers. The flat run takes that mean over every register of the slice, and the banks' registers are most of them, so the reference is ``u_bank3/line[7].key.stage[3]/CLK``, whose clock arrives at 833.4 ps. The slice's sign-off run counts only the top's registers (reference ``u_merge.gen_capture[0].captured_data_q[20]/CLK``). The capture register's clock arrives at 726.7 ps, 106.7 ps before the flat run's reference, so the 611 ps (941 - 330) that the key bus leaves inside the slice shrink by that much under the flat count. The path also runs through four hold buffers at the port (``hold9119``, ``hold7830``, ``hold6987``, ``hold7831``, 149.3 ps at SS), which the route stage's repair put there for the key bus's minimum input delay of 0. The two means differ by much less than that. The flat run's func report at SS, which gives the two means from 0a32085 on (run again on the same files, with the same table), reads 1,934 top registers at a mean clock arrival of 814.6 ps and 23,340 bank registers at 834.2 ps: the flat count gives the input paths 19.6 ps less than sign-off's. This capture register is an early one, 88 ps before the top's mean, and sign-off's func table at SS reads the path at +12.2 ps; with the flat count's 19.6 ps less (and the reference pins' own offsets from their means) it falls to -4.1 ps. The key ports thus meet their budget counted from the top's registers but not this one counted from the whole slice's. The row ``flat-timing`` of ``signoff/pending`` keeps this miss.

Totals
~~~~~~

With the slice's functional run and the shift workloads run again, and the flat timing and both drop totals run after them by their targets, 14 of ``make signoff``'s 15 steps leave ``NAME.pass`` under ``build/signoff/own``: the four sign-off steps, the eight scripts and both drop totals. The flat timing fails on the one key port path above.

============================== =============== ===============
Figure                         slice-final-6   rebuild-2
============================== =============== ===============
sign-off verdict               FAIL (26)       PASS (29)
setup, func (SS)               +4.8 ps         +3.5 ps
setup, shift and capture (SS)  -21.2 ps, 2     +30.8 ps
hold, every mode (FF)          -1.6 ps, 1      +3.2 ps
worst slew (SS)                0.371 ns        met
DRC, LVS, routing check        pass            pass
drop, functional (VDD / VSS)   0.90% / 0.84%   0.90% / 0.84%
drop, shift (VDD / VSS)        0.22% / 0.28%   0.218% / 0.276%
flat timing, worst setup (SS)  -24.1 ps        -4.1 ps
flat timing, worst hold (FF)   -2.1 ps         +3.2 ps
============================== =============== ===============

Release bars on the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/acl_slice.toml --release -j 8 --out build/signoff/acl_slice-release`` was run on the same databases at 394c3fd (the flow scripts of 2fd8b91 built them) and took 3 hours 34 minutes (routing check 12,833 s, DRC 10,067 s, ir 5,267 s, LVS 3,900 s)::

    PASS  drc          3 of 3 items passed, 10067 s
    PASS  routing      6 of 6 items passed, 12833 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=336.69 period_ns=0.941 setup_slack_ns=0.00355 hold_slack_ns=0.003234 ...
    SIGNOFF PASS acl_slice-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the levels and goals checks at this level, and both pass. The record check finds all 21 of the slice's figures in ``runs/signoff.csv`` again, so the release run repeats the closure run at the pinned thread count. Every figure above equals the closure run's.

Hand-off
~~~~~~~~

``make handoff RUN_acl_bank=rebuild-2 RUN_acl_slice=rebuild-2`` wrote 154 files of both levels under ``build/handoff`` from these databases and runs at 09588e6, with the manifest last, and at d554322, with the slice's abstract cut to its L, for release 1.0.

Open after this run: the flat timing's key port path. Release 1.0 is made from this run (README, Releases).
