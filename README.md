# barbel-acl

An SRAM-based ingress ACL classifier slice in ASAP7 at 1.0625 GHz (941 ps). The slice takes one IPv4 search key every two cycles from a 128-bit key bus, encodes both L4 ports by binary search over begin-value tables ("LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A), matches the 90-bit key against 1,024 rules held as fifteen 6-bit stride stages in four identical hardened rule banks, and returns the 64-bit action of the lowest-numbered matching rule 33 cycles later. Configuration beats on the same bus write and read every table. The top level is `acl_slice`, the banks are `acl_bank` (`u_bank0` to `u_bank3`), with 72 SRAM macros in all. Scan shifts on five staggered 200 MHz phases.

![routed slice](runs/acl_slice_final.png)

The routed slice of slice-final-7 before fill, an L in a square of 761.4 um: the four banks on the left, the encoder SRAMs in a column 50 um left of the notch's inner edge, and the action SRAMs under the notch. Cells are coloured by unit, with the clock wires drawn over them. The routed bank (71.8 x 713.3 um) is drawn the same way in `runs/acl_bank_final.png`, and the slice's static drop in `runs/acl_slice_drop.png`.

## Targets and results

Each figure names the run that made it (see `runs/index.rst`). SRAM timing and power, and the drop that follows from them, rest on typical-only views and are estimates. `make check` passed 7 of 7 through `.ci/run` with an empty HOME on clean clones of 913a339 (359 s), 53a69df (343 s), c51a50d, 96d69b8, c902447, 059768a and 0ab108e (754, 712, 728 and 738 s, beside flow runs). `make handoff` wrote the views of bank-final-6 and slice-final-5 at 913a339 (154 files), and the hand-off has not been renewed since.

The bank's sign-off figures come from `signoff run signoff/acl_bank.toml --record` on bank-final-6 (scripts of d3799b1, unchanged by every later commit), which gave SIGNOFF PASS. The bank was rebuilt from an empty build folder twice since, in rebuild-1 at 3d00674 and in rebuild-2 by `make signoff` at 8e3b980, and each time sign-off passed with the same recorded figures. In rebuild-2 it also passed with the release bars (`signoff run signoff/acl_bank.toml --release`, 28 checks, record 20 of 20).

The slice's figures come from `signoff run signoff/acl_slice.toml -j 12 --record`, the whole run, on slice-final-6 (scripts of c9971e1, against bank-final-6's views). Where a row names slice-final-7, the figure comes from the ECO stage or from the part of a sign-off run that ended on that database (scripts of 2fd8b91). Electrical and slack passed every item there, while DRC, LVS and the routing check did not end. rebuild-1 and rebuild-2 reproduced slice-final-7's route and ECO figures line for line, and no sign-off run has yet ended on a database of the current scripts. `runs/signoff.csv` holds the recorded figures of both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 531 Mpps | 531.35 Mpps | bench workload run |
| Key-to-result latency | at most 36 cycles | 33 cycles | bench, all twelve runs |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 28 with the release bars | bank-final-6; rebuild-2, sign-off --release |
| Bank setup, every mode, SS | not negative | +18.1 ps | bank-final-6, sign-off |
| Bank hold, every mode, FF | not negative | +5.4 ps | bank-final-6, sign-off |
| Bank slew, capacitance | 0.32 ns | met | bank-final-6, sign-off |
| Bank DRC, LVS, equivalence, routing | clean | clean | bank-final-6, sign-off |
| Bank static drop, functional / shift workload | 0.6% | 0.318% / 0.108% | bank-final-6, sign-off |
| Bank utilization | 54% | 53.91% (54 +- 1) | bank-final-6, project script |
| Hold buffers | under 10% of cell area | 3.19% (bank), 5.89% (slice) | bank-final-6, slice-final-6, project script |
| SLVT share | at most 32% of cells | 0.72% (bank), 4.55% (slice) | bank-final-6, slice-final-6, project script |
| SRAM clock branch x at FF | at most 250 ps | 167.1 ps (bank); 228.3 ps (slice, 0 of 1,640 pairs over) | rebuild-2 (bank final, slice ECO database), project script |
| Scan chains | flush through every chain | 8 chains (bank), 36 chains (slice with banks), 0 mismatches | bank-final-6, slice-final-6, project script |
| Four-state run | no unknown control output after reset | 0 unknown (bank, slice with banks) | bank-final-6, slice-final-6, project script |
| Bank cells | about 21,000 | 17,088 synthesized, 24,139 final | bank-final-6 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 27/30, 17/20 (slice); 29/30, 19/20 (bank) | `make check` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | `make check` |
| Slice setup, func, SS | not negative | +4.8 ps (at an SRAM pin, estimate) in sign-off; +3.5 ps on the ECO's extraction in slice-final-7, whose sign-off slack items all passed | slice-final-6, slice-final-7 |
| Slice setup, shift and capture, SS | not negative | met in sign-off's slack items; +30.8 ps into `u_bank0` in the ECO's timing (from -21.2 ps in slice-final-6) | slice-final-7, sign-off (slack and electrical only) |
| Slice hold, func, FF | not negative | +3.1 ps (slice-final-6); +3.2 ps on the ECO's extraction (slice-final-7) | slice-final-6, slice-final-7 |
| Slice hold, shift and capture | not negative | met in sign-off's slack items; over +3 ps in the ECO's timing at SS and FF | slice-final-7, sign-off (slack and electrical only) |
| Slice slew, clock slew | 0.32 ns, 60 ps at TT | met (electrical and clocks checks) | slice-final-7, sign-off (part) |
| Slice DRC, LVS | clean | clean in slice-final-6; not run to an end on slice-final-7 | slice-final-6, sign-off |
| Slice routing check | clean | clean in slice-final-6; 0 router violations in slice-final-7 and rebuild-1, the check not run to an end on them | slice-final-6, sign-off |
| Slice static drop, functional / shift workload | 1.8% | 0.90% / 0.28% | slice-final-6, sign-off |
| Slice floorplan: L, channels, SRAM columns, pin sides | as specified | every item met; channels 7.7 and 11.1 um | slice-final-6, project script |
| Wiring over banks | vertical M7 only | none besides 756 shapes of pin access | slice-final-6, project script |
| Flat timing, both netlists with their SPEFs | not negative | func met at both corners (+7.4 ps of setup across the boundary); shift and capture -24.1 ps of setup at SS across the boundary and -2.1 ps of hold at FF (missed) | slice-final-6, project script |
| Drop of both levels at 1.25 times workload power | 3% | 1.52% (functional), 0.49% (shift) | slice-final-6, bank-final-6, project script |

## Status

Closed: the specification and interface, the reference model, the full RTL (frozen at commit 0af9d8b, with one change since, listed in the specification), the testbench (twelve runs, all passing at both levels), mutants and coverage at both levels and in CI, the encoder write-queue proofs (sby), constraints for both levels in all three modes, and both levels from RTL to GDS through `make` with their views. The bank is signed off (bank-final-6, rebuild-1 and rebuild-2).

The slice is not signed off. Its whole sign-off run in slice-final-6 gave SIGNOFF FAIL with 26 checks passed, DRC, LVS and the layout's routing among them. Its slew and test-mode misses came from the top's phase net, which slice-final-7 buffers and routes as a clock. The ECO stage on the routed database (`flow/eco.tcl`) now balances the banks' phases on extraction and inserts hold buffers with an incremental route. It extracts the parasitics in a separate OpenROAD run and swaps threshold-voltage flavors for the hold, setup and slew misses it finds, and on the slice it also times shift and capture at SS and FF, each in a separate run. On slice-final-7 sign-off's electrical and slack checks passed every item before the run was stopped and the database was lost with the machine. The project's scripts for scan shift, four-state simulation, flat timing, the targets that sign-off does not measure, and the drop at 1.25 times workload power are written and were seen to fail on bad inputs.

Open:
- A whole sign-off run of the slice on a database of the current scripts. DRC, LVS and the routing check have not ended on slice-final-7 or its rebuild.
- Flat timing failed in shift and capture in slice-final-6 (-24.1 ps of setup at SS across the boundary, the paths of the top's phase net, and -2.1 ps of hold at FF), and passed in func; it has not been run on slice-final-7.
- The slice's part of rebuild-2. The first `make signoff` from an empty build folder stopped at the slice's placement, because the slice's sub-make read the bank's constraints. The Makefile now sets each level's constraints. The run went on from the slice's placement at 99b8058 and, started again on the same build folder at bf393b9, through routing and the ECO stage, whose figures match slice-final-7's line for line (ECO setup -21.0 to +3.5 ps, hold -0.4 to +3.2 ps, one phase buffer, no router violation). Fill, the GDS and the views followed, so the slice stands at a final database of the current scripts, but its sign-off run has not started. The machine of rebuild-2 runs the flow 2.2 to 2.4 times slower than rebuild-1's: the slice's routing took 3.5 hours and its ECO stage 1.3 hours, and its sign-off run needs over 4 hours. `make signoff` now runs the two workloads' sign-off runs side by side, the bank's before the slice's in each.
- The hand-off views are those of slice-final-5, and release 1.0 is not made (see Releases).

## Releases

No release has been made. Release 1.0 waits for one `make signoff` from a clean checkout, run to its end. The first attempt (rebuild-2) found the Makefile's constraint fault above, and its bank passed sign-off with the release bars.

## Use

The project needs the machine's `signoff` command (the sign-off, read with `signoff help`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, OpenSTA (`sta`), sby with Yices, KLayout, Python 3 with pytest, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's tests, the unit benches, the encoder proof, the bench, mutants and coverage of both levels through `signoff`, the bank's flow through placement with `signoff run --early` and the floorplan checks, and `signoff run --early` on the slice's netlist.

The flow, one stage at a time, for either level (the slice needs the bank's views):

    make synth|scan|floorplan|pdn|place|stitch|cts|route|eco|finish LEVEL=acl_bank THREADS=8
    make views LEVEL=acl_bank
    make picture LEVEL=acl_bank

The picture is drawn from the ECO stage's database, before fill. `make drop-map` draws the slice's static drop from its sign-off run.

Every level from the committed files to GDS, then the sign-off command on each level and workload and the project's own scripts, which takes hours:

    make signoff

The views that the chip receives (GDS, LEF, Liberty at three corners, netlists, SPEF, the SDC of each mode, the scan chain definitions and the final sign-off reports) are copied from the final databases and sign-off runs into the build folder, with a manifest of checksums, by:

    make handoff

`doc/integration.rst` describes the slice for the engineer who places it in a chip.

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification plan, model, integration notes |
| model/ | Python reference model and its tests |
| rtl/, macros/ | SystemVerilog RTL, behavioural models of the three SRAM macros |
| tb/ | self-checking slice testbench |
| tests/ | unit benches, encoder proof, floorplan and target checks, scan shift, four-state and flat timing scripts |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records, layout pictures |
