# barbel-acl

An SRAM-based ingress ACL classifier slice in ASAP7 at 1.0625 GHz (941 ps). The slice takes one IPv4 search key every two cycles from a 128-bit key bus, encodes both L4 ports by binary search over begin-value tables ("LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A), matches the 90-bit key against 1,024 rules held as fifteen 6-bit stride stages in four identical hardened rule banks, and returns the 64-bit action of the lowest-numbered matching rule 33 cycles later. Configuration beats on the same bus write and read every table. The top level is `acl_slice`, the banks are `acl_bank` (`u_bank0` to `u_bank3`), with 72 SRAM macros in all. Scan shifts on five staggered 200 MHz phases.

![routed bank](runs/acl_bank_final.png)

The routed bank (70 x 713 um): the cell strip on the left and the fifteen stage SRAMs in one column on the right, two M4 tracks apart. Cell and macro outlines only. The slice's placement is in `runs/acl_slice_place.png`.

## Targets and results

Figures name the run that made them (see `runs/index.rst`). The bench, mutant and coverage figures were made again by `make check` on a clean clone of commit 0d60c4a (7 of 7 checks passed, about 10 minutes), and the bank's sign-off figures by `signoff run signoff/acl_bank.toml` on the database of commit cfa32a1 (run bank-final-1). SRAM timing and power rest on typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 531 Mpps | 531.35 Mpps | bench workload run |
| Key-to-result latency | at most 36 cycles | 33 cycles | bench, all twelve runs |
| Bank setup, every mode, SS | not negative | +17.5 ps | bank-final-1, sign-off |
| Bank hold, every mode, FF | not negative | +5.6 ps | bank-final-1, sign-off |
| Bank slew | 0.32 ns | 0.378 ns on 149 pins (missed) | bank-final-1, sign-off |
| Bank DRC, LVS, equivalence, routing | clean | clean | bank-final-1, sign-off |
| Bank static drop, functional / shift workload | 0.6% | 0.243% / 0.101% | bank-final-1, sign-off |
| Bank utilization | 54% | 55.24% (missed, 54 +- 1) | bank-final-1, own check |
| Hold buffers | under 10% of cell area | 3.95% (bank) | bank-final-1, own check |
| SLVT share | at most 32% of cells | 0.80% (bank) | bank-final-1, own check |
| SRAM clock branch x at FF | at most 50 ps | 95.2 ps on 66 of 3,960 pairs (missed) | bank-final-1, own check |
| Bank scan chains | flush through every chain | 8 chains, 0 mismatches | bank-final-1, own check |
| Bank four-state run | no unknown control output after reset | 0 unknown | bank-final-1, own check |
| Bank cells | about 21,000 | 17,088 synthesized, 23,984 final | bank-final-1 |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | 27/30, 17/20 (slice); 29/30, 19/20 (bank) | `make check` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | `make check` |
| Slice | every sign-off check | not reached: its clock tree is not balanced (slice-cts-1) | |

## Status

Closed: the specification and interface, the reference model, the full RTL (frozen at commit 0af9d8b, with one change since, listed in the specification), the testbench (twelve runs, all passing at both levels), mutants and coverage at both levels and in CI, the encoder write-queue proofs (sby), constraints for both levels in all three modes, and the bank from RTL to GDS through `make`, with its views for the slice and a whole sign-off run in which 26 checks pass. The project's own scripts for scan shift, four-state simulation, flat timing, the targets that sign-off does not measure, and the drop at 1.25 times workload power are written and were seen to fail on bad inputs.

Open:
- The bank misses slew on one stage's pass net, utilization (55.24% against 54 +- 1) and the SRAM clock branch limit on 66 register-to-SRAM pairs. All three stand in `signoff/pending`. An ECO on the routed database was tried and taken out of the flow, because the restored routing guides left open nets (bank-final-1).
- The slice has been stitched and placed, but its clock tree is not yet balanced. The top's registers spread over about 500 ps at SS before balancing, delay and hold buffers run far past the plan, and its routing has not reached detailed routing with timing near met (slice-cts-1). Its GDS, its sign-off run, the flat timing, its scan and four-state runs and the combined drop check are therefore not run.
- The bank's databases come from the scripts of commit cfa32a1 and its views from those of commit 44503e3. The clock tree script changed after the bank's tree was built, in the slice's branch and the slice's balance floor only, and the bank's clock-tree stamp was renewed by hand, so a fresh `make` rebuilds the bank from its clock tree on.
- Nothing is signed off.

## Use

The project needs the machine's `signoff` command (the sign-off, read with `signoff help`), Yosys with read_slang, OpenROAD, Verilator, sby with Yices, KLayout, Python 3 with pytest, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's tests, the unit benches, the encoder proof, the bench, mutants and coverage of both levels through `signoff`, the bank's flow through placement with `signoff run --early` and the floorplan checks, and `signoff run --early` on the slice's netlist.

The flow, one stage at a time, for either level (the slice needs the bank's views):

    make synth|scan|floorplan|pdn|place|stitch|cts|route|finish LEVEL=acl_bank THREADS=8
    make views LEVEL=acl_bank
    make picture LEVEL=acl_bank STAGE=6_final

Every level from the committed files to GDS, then the sign-off command on each level and workload and the project's own scripts, which takes hours:

    make signoff

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification plan, model |
| model/ | Python reference model and its tests |
| rtl/, macros/ | SystemVerilog RTL, behavioural models of the three SRAM macros |
| tb/ | self-checking slice testbench |
| tests/ | unit benches, encoder proof, floorplan and target checks, scan shift, four-state and flat timing scripts |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records, layout pictures |
