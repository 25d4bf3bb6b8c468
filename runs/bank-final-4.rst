bank-final-4: the bank rebuilt with the ECO stage
=================================================

The bank was built again from synthesis by ``make finish views LEVEL=acl_bank THREADS=8`` with the scripts of commit e9e4789. The change to ``flow/common.tcl`` (a clock wire estimate chosen by level, which keeps the bank's M5 figures) reran every stage, and every stage up to detailed routing came out as in bank-final-3: the same global-route figures and no router violations. The new ECO stage follows detailed routing. It extracts the routed database in a session of its own, times it at SS and FF with the functional constraints, and swaps threshold-voltage flavors on the cells of the misses. A swap keeps the cell's outline, pins and wires, so nothing is placed or routed again.

ECO stage
---------

From ``build/acl_bank/reports/5_eco.rpt``::

    acl_bank ECO, extracted: setup 20.0 -> 20.0 ps, hold -1.7 -> 0.2 ps, 1 swaps
    endpoints left under the margins: setup 0 (3 ps), hold 1 (3 ps); pins within 5% of the slew limit: 0 before, 0 after
    hold scan_in_buffer_68507 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R

The one hold miss, ``scan_in[6]`` to the first flop of its chain, runs through four RVT hold buffers and one LVT port buffer. The swap of the port buffer to RVT is the only one on that path, so the 3 ps margin is not reached. The stage took 60 s.

The stage was first run on a copy of bank-final-3's routed database. A trial with the slew limit lowered to half showed two faults of the first version, both fixed before the stage went into the flow. The timer's own worst slack read -638 ps after a few swaps while every reported path met (+20.0 ps), so the stage now takes its worst slacks from the paths. Slew swaps also now keep the worst setup slack and skip clock network cells.

Sign-off
--------

``signoff run signoff/acl_bank.toml -j 4 --record``, first run::

    FAIL  slack        54 of 55 items passed, 592 s
            fail pending/*: nothing fails under the pending row acl_bank:slack: remove the row
    PASS  drc          3 of 3 items passed, 1705 s
    SIGNOFF FAIL acl_bank-func (not signed off): 26 passed; failed: slack

Every timing item passed, and the only failure was the pending row that no longer had a miss under it. The row was removed and the same command was run again on the same database::

    PASS  slack        54 of 54 items passed, 492 s
    PASS  ir           2 of 2 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 1632 s
    SIGNOFF PASS acl_bank-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    hold/func/FF 0.000436 ns (at least 0), scan_in[6] to stride[14].u_stage.vector_out[78]$_DFF_P_/SI
    setup/func/SS 0.019192 ns (at least 0), scan_in[4] to stride[14].u_stage.vector_out[40]$_DFF_P_/SI
    drop/VSS 0.24314 % (at most 0.6), 1.7 mV at max_length8511 (18.9, 356.94)

This is the first sign-off pass of the bank. Its hold margin is 0.4 ps on the one port path, where flat timing across the hierarchy can read a few picoseconds worse than the block alone. DRC ran the kit's deck on 101 of the die's 504 windows, as the command draws them.

============================= =============== ===============
Figure                        bank-final-3    bank-final-4
============================= =============== ===============
setup (SS)                    +19.2 ps        +19.2 ps
hold (FF)                     -1.5 ps         +0.4 ps
slew misses (SS)              0               0
utilization                   55.39%          55.39%
hold buffers                  3.86%           3.86%
drop, functional workload     0.243%          0.243%
============================= =============== ===============

The project's own checks
------------------------

``make signoff-targets-acl_bank signoff-scan-acl_bank signoff-four_state-acl_bank signoff-floorplan-acl_bank``: utilization 55.39% (FAIL against 54 +- 1%), SLVT 0.78%, hold buffers 3.86%, insertion 486.0 ps mean at SS and 297.7 ps at FF, SRAM clock branches x up to 160.4 ps on 112 of 3,960 pairs at FF (FAIL). Scan shift through the 8 chains of the final netlist: 0 mismatches. Four-state run: 0 unknown. Floorplan checks on the final database: every item passes but utilization.

``signoff run signoff/acl_bank.toml -D workload=shift --only power,ir -j 4 --out build/signoff/acl_bank-shift``: drop 0.098% (VDD) and 0.101% (VSS), as in bank-final-3.

Views: mean register insertion 480.1 ps at SS (estimate 564.0 ps) and 273.5 ps at FF (328.2 ps), as in bank-final-3.

The route and ECO scripts changed after e9e4789 for the slice (its estimates at global route and a fix in the ECO stage's path walk). The bank takes the same commands from them, but its stamps no longer match, so a fresh ``make`` builds the bank again from global route; that rerun was not made.
