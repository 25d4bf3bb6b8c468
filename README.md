# barbel-acl

An SRAM-based ingress ACL classifier slice in ASAP7 at 1.0625 GHz (941 ps). The slice takes one IPv4 search key every two cycles from a 128-bit key bus, encodes both L4 ports by binary search over begin-value tables ("LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A), matches the 90-bit key against 1,024 rules held as fifteen 6-bit stride stages in four identical hardened rule banks, and returns the 64-bit action of the lowest-numbered matching rule 33 cycles later. Configuration beats on the same bus write and read every table. The top level is `acl_slice`, the banks are `acl_bank` (`u_bank0` to `u_bank3`), with 72 SRAM macros in all. Scan shifts on five staggered 200 MHz phases.

![routed slice](runs/acl_slice_final.png)

The routed slice of slice-final-7 before fill, an L in a square of 761.4 um: the four banks on the left, the encoder SRAMs in a column 50 um left of the notch's inner edge, and the action SRAMs under the notch. Cells are coloured by unit, with the clock wires drawn over them. The routed bank (71.8 x 713.3 um) is drawn the same way in `runs/acl_bank_final.png`, and the slice's static drop in `runs/acl_slice_drop.png`.

## Targets and results

Each figure names the run that made it (see `runs/index.rst`). SRAM timing and power, and the drop that follows from them, rest on typical-only views and are estimates. `make check` passed 7 of 7 through `.ci/run` with an empty HOME on clean clones of 913a339 (359 s), 53a69df (343 s), c51a50d, 96d69b8 (754 s), c902447 (712 s), 059768a (728 s), 0ab108e (738 s), 73033a7 (597 s), 7d7671a (620 s), 0f8e738 (549 s) and 8cae5a9 (795 s), those from 96d69b8 on, apart from 7d7671a, beside flow runs. `make handoff RUN_acl_bank=rebuild-2 RUN_acl_slice=rebuild-2` wrote the 154 files of rebuild-2's views and sign-off reports at 09588e6, and again at d554322 for release 1.0.

The bank's sign-off figures come from `signoff run signoff/acl_bank.toml --record` on bank-final-6 (scripts of d3799b1, unchanged by every later commit), which gave SIGNOFF PASS. The bank was rebuilt from an empty build folder twice since, in rebuild-1 at 3d00674 and in rebuild-2 by `make signoff` at 8e3b980, and each time sign-off passed with the same recorded figures. In rebuild-2 it also passed with the release bars (`signoff run signoff/acl_bank.toml --release`, 28 checks, record 20 of 20), and `make signoff` then ran it whole again with `--record`, which wrote bank-final-6's 18 figures unchanged.

The slice's figures come from rebuild-2, in which `make signoff` rebuilt both levels from an empty build folder (resumed on the same folder at 99b8058 and bf393b9) and ran the sign-off command whole on each level with `--record` (at 4820483 for the bank; at 302a2c9 for the slice's functional run, which had to be started again, and for both shift workloads). The databases are those of the scripts of 2fd8b91, which slice-final-7 and rebuild-1 built with the same route and ECO figures line for line. `runs/signoff.csv` holds the figures that these runs recorded. The flat-timing figures of slice-final-8 come from `make signoff-flat_timing` at 120d5c9 on that run's final slice and rebuild-2's bank.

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
| Hold buffers | under 10% of cell area | 3.19% (bank), 5.89% (slice) | rebuild-2, project script |
| SLVT share | at most 32% of cells | 0.72% (bank), 4.56% (slice) | rebuild-2, project script |
| SRAM clock branch x at FF | at most 250 ps | 167.1 ps (bank); 228.3 ps (slice, 0 of 1,640 pairs over) | rebuild-2, project script |
| Scan chains | flush through every chain | 8 chains (bank), 36 chains (slice with banks), 0 mismatches | rebuild-2, project script |
| Four-state run | no unknown control output after reset | 0 unknown (bank, slice with banks) | rebuild-2, project script |
| Bank cells | about 21,000 | 17,088 synthesized, 24,139 final | bank-final-6 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 27/30, 17/20 (slice); 29/30, 19/20 (bank) | `make check` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | `make check` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the release bars (record 21 of 21) | rebuild-2, sign-off and sign-off --release |
| Slice setup, func, SS | not negative | +3.5 ps (at an SRAM pin, estimate); +6.5 ps into `u_bank0` | rebuild-2, sign-off |
| Slice setup, shift and capture, SS | not negative | +30.8 ps (into `u_bank0`) | rebuild-2, sign-off |
| Slice hold, every mode, FF | not negative | +3.2 ps; +3.6 ps at SS | rebuild-2, sign-off |
| Slice slew, clock slew | 0.32 ns, 60 ps at TT | met (electrical and clocks checks) | rebuild-2, sign-off |
| Slice DRC, LVS, routing check | clean | clean (DRC on the 1,186 of 5,929 windows that the deck draws; LVS; the routing check over the whole die) | rebuild-2, sign-off |
| Slice static drop, functional / shift workload | 1.8% | 0.90% / 0.28% (estimate) | rebuild-2, sign-off |
| Slice floorplan: L, channels, SRAM columns, pin sides | as specified | every item met; channels 7.7 and 11.1 um | rebuild-2, project script |
| Wiring over banks | vertical M7 only | none besides 756 shapes of pin access | rebuild-2, project script |
| Flat timing, both netlists with their SPEFs | not negative | rebuild-2: func -4.1 ps of setup at SS on the port path `key_data[114]` to `u_ingress.discarded_q` (missed), all else met; slice-final-8: met in every mode at SS and FF, func +3.5 ps at SS (at an SRAM pin, estimate), shift and capture +27.9 ps across the boundary (within 3 ps of sign-off) | rebuild-2; slice-final-8, project script |
| Drop of both levels at 1.25 times workload power | 3% | 1.52% (functional), 0.48% (shift) (estimates) | rebuild-2, project script |

## Status

Closed: the specification and interface, the reference model, the full RTL (frozen at commit 0af9d8b, with one change since, listed in the specification), the testbench (twelve runs, all passing at both levels), mutants and coverage at both levels and in CI, the encoder write-queue proofs (sby), constraints for both levels in all three modes, and both levels from RTL to GDS through `make` with their views. The bank is signed off (bank-final-6, rebuild-1 and rebuild-2).

The slice passes sign-off. In rebuild-2 its whole sign-off run on a database of the current scripts gave SIGNOFF PASS with 29 checks, DRC, LVS and the routing check among them (3 hours 48 minutes at `-j 8` on this machine, with the routing check the longest at 13,656 s and DRC at 10,726 s). Its setup is +3.5 ps at SS in func (at an SRAM pin, an estimate) and +30.8 ps in shift and capture, and its hold +3.2 ps at FF in every mode. The run with the release bars passed too (30 checks, record 21 of 21, 3 hours 34 minutes). The design as a whole is not signed off on one set of databases yet. On rebuild-2's, the flat timing misses one key port path (below). slice-final-8 (`runs/slice-final-8.rst`) took rebuild-2's routed slice through the ECO stage's input port round, fill and views: the flat timing passes there in every mode and corner (func +3.5 ps at SS, at an SRAM pin, an estimate), every project script passes on it, and its shift workload's drop is rebuild-2's. Its whole functional sign-off run (`--record`, `-j 12`) had passed 28 checks, DRC, LVS and ir among them, with rebuild-2's slack figures, and was in its routing check when this was written, so it gave no verdict: the second read of the die's strips at a 21 um tile, which was clean in rebuild-2, had given two markers on M3 in one strip (net `_04017_`) with 7 strips left.

The ECO stage on the routed database (`flow/eco.tcl`) balances the banks' phases on extraction and inserts hold buffers with an incremental route. It extracts the parasitics in a separate OpenROAD run and swaps threshold-voltage flavors for the hold, setup and slew misses it finds, and on the slice it also times shift and capture at SS and FF, each in a separate run. After release 1.0 it also holds the slice's input port paths at SS to the setup margin plus the amount by which the banks' registers trail the top's reference pin, the count that the flat run makes (`flow/acl_slice/eco.tcl`). The project's scripts for scan shift, four-state simulation, flat timing, the targets that sign-off does not measure, and the drop at 1.25 times workload power are written and were seen to fail on bad inputs. In rebuild-2 every one of them passed on both final databases except the flat timing.

Open:
- Flat timing (`signoff/pending`, row `flat-timing`) on the signed-off databases of rebuild-2 misses one path: `key_data[114]` to `u_ingress.discarded_q`, -4.1 ps of setup at SS in func, which the slice's sign-off run reads at +12.2 ps. The port budgets count from the mean clock arrival at the registers: sign-off takes it over the top's registers, since the banks are timing models there, and the flat run over every register. At SS the slice has 1,934 top registers at a mean clock arrival of 814.6 ps and 23,340 bank registers at 834.2 ps, so the flat count gives the input paths 19.6 ps less, and this path's capture register is early (726.7 ps). The ECO stage's input port round (0f8e738) holds the input port paths to that lag; in slice-final-8 it swapped one cell on this path (`_12174_`, AND3x1 from RVT to LVT), sign-off reads the path at +31.6 ps, and the flat timing passes. The row stays until a whole sign-off run of slice-final-8's database gives its verdict; then release 1.0's successor can be made from it (release bars and hand-off).

## Releases

Release 1.0 is commit d554322, made from rebuild-2 (`runs/rebuild-2.rst`), whose `make signoff` built both levels from an empty build folder. Both levels give SIGNOFF PASS with the release bars: the bank in 28 checks and the slice in 30, and each record check finds every figure of `runs/signoff.csv` again (20 of 20 and 21 of 21). The design is not signed off, because the flat timing misses one path by -4.1 ps of setup at SS in func (`key_data[114]` to `u_ingress.discarded_q`, see Status), which sign-off reads at +12.2 ps. Every other one of the project's scripts passes. Its hand-off is what `make handoff RUN_acl_bank=rebuild-2 RUN_acl_slice=rebuild-2` wrote at d554322: 154 files with their manifest, the slice's abstract cut to its L among them. The SRAM figures are estimates, since the macros have typical views alone.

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

`SIGNOFF_FLAGS=--record` makes the sign-off runs write their figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, whose record check compares with that file.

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
