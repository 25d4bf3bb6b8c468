slice-final-8: the input port round on rebuild-2's routed slice
===============================================================

The ECO stage's input port round (commit 0f8e738, ``flow/acl_slice/eco.tcl``) holds the slice's input port paths at SS to the setup margin plus the amount by which the banks' registers trail the top's reference pin, the count that the flat timing makes. This run carries it from rebuild-2's routed database to a final database, its views, the project's scripts and a sign-off run. It was made in a second checkout of 120d5c9 whose build folder is a copy of rebuild-2's, so the release's databases stay as they were. Every stage up to routing was up to date by its stamps; ``make finish views LEVEL=acl_slice THREADS=8`` ran the ECO stage (its stamp had changed with the round), fill and GDS, and each view in a session of its own. The bank's databases and its sign-off runs are rebuild-2's, copied unchanged.

ECO stage
~~~~~~~~~

The ECO stage took 4213 s (32.5 GB). Its lines match rebuild-2's apart from the port round and its one swap::

    [INFO FLW-0103] extracted, before the ECO: setup -21.0 ps (10 endpoints under 3 ps), hold -0.4 ps (3 under 3 ps)
    [INFO FLW-0154] input port paths at SS: the banks' registers trail the reference pin u_merge.merge_rule[7]$_SDFF_PN0_/CLK by 25.0 ps; worst 16.9 -> 36.4 ps (-8.0 -> 11.4 counted from the banks), 1 -> 0 endpoints under 28.0 ps, 1 swaps
    [INFO FLW-0140] ECO buffers: 1 inserted (1 on phase nets), 0 router violations after the ECO's detailed routing
    [INFO FLW-0104] acl_slice ECO, extracted: setup -21.0 -> 3.5 ps, hold -0.4 -> 3.2 ps, 19 swaps
    [INFO FLW-0104] endpoints left under the margins: setup 0 (3 ps), hold 0 (3 ps); pins within 5% of the slew limit: 3 before, 0 after
    [INFO FLW-0104] port _12174_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L

The swap count is rebuild-2's 18 plus the port swap. The stage's log gives the port round's line twice, once as FLW-0154 and once as FLW-0116, with the same text; that is left as it is, since a change to the stage's script would run the ECO stage again. Its detailed routing after the one phase buffer ended with 0 violations. Fill and GDS then took 2097 s (14.7 GB, 840,048 filler instances), and the views 5 to 62 s each.

Project scripts
~~~~~~~~~~~~~~~

The slice's own scripts on the new final database, by their targets (``make -k signoff-floorplan-acl_slice signoff-targets-acl_slice signoff-scan-acl_slice signoff-four_state-acl_slice``), all passed with rebuild-2's figures::

    floorplan-acl_slice   floorplan targets met (channels 7.668 um left of u_bank0, 11.124 um between banks)
    targets-acl_slice     targets: all met (hold buffers 1510, 5.89% of cell area; wiring over banks clean)
    scan-acl_slice        scan shift: 36 chains, 768 shifts, 2492 port bits and 151152 flops checked, 0 mismatches
    four_state-acl_slice  four state: 146 edges, 5 of 5 replies seen, 0 unknown

The bank's four scripts (``make -k signoff-floorplan-acl_bank signoff-targets-acl_bank signoff-scan-acl_bank signoff-four_state-acl_bank``) passed again in the same build folder on rebuild-2's bank databases, so that one folder holds every script's result.

Shift workload
~~~~~~~~~~~~~~

``make signoff-acl_slice-shift SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran the ir check (5842 s) and then the power check alone with ``--record``, which wrote the one figure again unchanged (14.02 mW)::

    PASS  ir           2 of 2 items passed, 5842 s
    drop/VDD  0.218 % (at most 1.8), 1.53 mV at _07149_ (331.155, 685.53)
    drop/VSS  0.27629 % (at most 1.8), 1.93 mV at clock_feed_6329 (194.022, 17.82)

and ``make signoff-ir_total-shift`` on it and rebuild-2's bank run::

    PASS  drop at 1.25 times workload power: 0.48% (acl_slice-shift 0.28% + acl_bank-shift 0.11%, limit 3.0%)

Flat timing
~~~~~~~~~~~

``make signoff-flat_timing`` ran on the netlist and SPEFs that the slice's sign-off run wrote for the new database (``layout/final.v``, ``parasitics/{SS,FF}.spef``) and on rebuild-2's bank files, and passed in every mode and corner (about 25 minutes)::

    mode     corner    setup   across   inside     hold   across   inside  result
    func     slow       3.5      4.0     78.1      3.6     11.2     18.5  pass
    shift    slow      27.9     27.9   3798.1      3.6   1051.9     18.5  pass
    capture  slow      27.9     27.9   3798.1      3.6   1051.9     18.5  pass
    func     fast     259.6    367.8    360.0      3.2     26.1      5.4  pass
    shift    fast     374.0    374.0   4246.4      3.2    997.2      5.4  pass
    capture  fast     374.0    374.0   4246.4      3.2    997.2      5.4  pass
    PASS: flat timing, every mode and corner

The func worst at SS is now the same path as sign-off's worst, ``u_enc_sport.engine[1].u_engine.node[0]`` into ``u_enc_sport.engine[1].u_engine.u_ram.u_macro/addr_in[4]``, at +3.5 ps (an SRAM input pin, so an estimate). The key port path ``key_data[114]`` to ``u_ingress.discarded_q``, -4.1 ps in rebuild-2, no longer leads the table, so it stands at +3.5 ps or better; its own figure was not printed, since the report gives each group's worst path. The slice's sign-off run reads it at +31.6 ps at SS (``timing/func/SS``; +12.2 ps in rebuild-2), and the ECO stage counted it at +11.4 ps from the banks' registers. The register means are rebuild-2's (1,934 top registers at 814.6 ps and 23,340 bank registers at 834.2 ps at SS), since the round swapped a data cell. Across the bank boundary the flat and sign-off slacks are as in rebuild-2 (+4.0 against +6.5 ps in func, +27.9 against +30.8 ps in shift and capture). The func setup at FF moved from +252.7 to +259.6 ps.

Sign-off
~~~~~~~~

``make signoff-acl_slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran the slice's whole functional run on the new databases from 18:16, at ``-j 12`` rather than the Makefile's 8, since nothing else of size ran beside it after the shift run's ir check. The checkout's first start of this run read no locked limits (``N/A lock: there is no ../shared/lock``), because that checkout lay in another folder; it was stopped a minute in and started again where the locked limits are found, and its lock check then passed (2 of 2). Each check's slack figures equal rebuild-2's at every corner and mode (worst setup +3.5 ps at SS in func and +30.8 ps in shift and capture, worst hold +3.2 ps at FF and +3.6 ps at SS), apart from the func setup at FF (+301.0 against +294.2 ps) and at TT (+209.1 against +197.7 ps). The key port path reads +31.6 ps at SS (+12.2 ps in rebuild-2). The drop at the functional workload is 0.90% on VDD (6.29 mV) and 0.84% on VSS (5.91 mV), as in rebuild-2.

The run's lines up to the routing check, as the Makefile target's log holds them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 663 s
    PASS  grid         7 of 7 items passed, 1353 s
    PASS  power        3 of 3 items passed, 1893 s
    PASS  electrical   19 of 19 items passed, 1992 s
    PASS  slack        54 of 54 items passed, 1993 s
    PASS  clocks       15 of 15 items passed, 2358 s
    PASS  sdc          29 of 29 items passed, 2359 s
    PASS  ir           2 of 2 items passed, 5362 s
    PASS  lvs          7 of 7 items passed, 6082 s
    PASS  drc          3 of 3 items passed, 7538 s

with lock, size, structure, design, equiv, coverage, bench, rtl, gatesim, placement, crossings, parasitics, corners, macros, constrained and exceptions passed too (28 checks in all). The routing check read the die's 16 strips at a 17 um tile (three of them gave 4, 22 and 5 markers, the counts of rebuild-2: end-of-line keep-out and spacing, metal and corner spacing and one minimum width, on M2 to M4) and was reading them again at a 21 um tile at 21:32, about 3 h 16 min into the run, with 9 of the 16 strips read. Eight of them gave no marker; strip 8 gave two on M3 at (446.9, 493.8) um, a minimum width on net ``_04017_`` and an end-of-line keep-out between it and ``clock_balance_net_6705``. In rebuild-2 every strip of this second read was clean, so the ECO stage's incremental detailed route, which ran again here, may have drawn that corner differently; whether the check passes with it is the run's to say. The run had given no verdict and had recorded no figure when this record was committed, so ``runs/signoff.csv`` is unchanged and the drop total at the functional workload (``make signoff-ir_total-func``, which reads the run's report) was not run on it.

Open after this run: the verdict of a whole sign-off run of this database (its routing check's second read had 7 strips left), and the two markers above if the routing check fails on them (an ECO on the routed database at that net); then the row ``flat-timing`` of ``signoff/pending`` can go, and a release can be made from this database with the release bars and a hand-off.

Memory
~~~~~~

The slice's functional run was started first beside the shift-workload run, the project's slice scripts and the flat timing. The kernel's OOM killer stopped its Python process (15.2 GB resident) about 12 minutes into the run, a minute after the flat timing's STA had started beside it, the project's gate-level scripts and the shift run's drop analysis (11 GB). It was started again alone beside the shift run. The slice's sign-off run does not fit beside the flat timing and another large job in 47 GB.
