# barbel-acl

An SRAM-based ingress ACL classifier slice in ASAP7 at 1.0625 GHz (941 ps). The slice takes one IPv4 search key every two cycles from a 128-bit key bus, encodes both L4 ports by binary search over begin-value tables ("LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A), matches the 90-bit key against 1,024 rules held as fifteen 6-bit stride stages in four identical hardened rule banks, and returns the 64-bit action of the lowest-numbered matching rule 33 cycles later. Configuration beats on the same bus write and read every table. The top level is `acl_slice`, the banks are `acl_bank` (`u_bank0` to `u_bank3`), with 72 SRAM macros in all. Scan shifts on five staggered 200 MHz phases.

![routed slice](runs/acl_slice_final.png)

The routed slice of rebuild-5 before fill, an L in a square of 761.4 um: the four banks on the left, the encoder SRAMs in a column 50 um left of the notch's inner edge, and the action SRAMs under the notch. Cells are coloured by unit, with the clock wires drawn over them. The routed bank of rebuild-3 (71.8 x 713.3 um) is drawn the same way in `runs/acl_bank_final.png`, and the slice's static drop of rebuild-2 in `runs/acl_slice_drop.png`.

## Targets and results

Each figure names the run that made it (see `runs/index.rst`). SRAM timing and power, and the drop that follows from them, rest on typical-only views and are estimates. `make check` passed 7 of 7 through `.ci/run` with an empty HOME on clean clones of 913a339 (359 s), 53a69df (343 s), c51a50d, 96d69b8 (754 s), c902447 (712 s), 059768a (728 s), 0ab108e (738 s), 73033a7 (597 s), 7d7671a (620 s), 0f8e738 (549 s), 8cae5a9 (795 s), 7a224ea and dcb2d28 (422 s), 0da02ba (397 s), 80c58e0 (about 340 s, beside rebuild-4's last scripts) 3f340c3 (374 s, beside rebuild-5's bank flow), 7c4f5ba (357 s, beside rebuild-5's routing check), 6b3a9a5 (381 s) and 9866e6d (349 s, with the system's own python first on PATH), those from 96d69b8 on, apart from 7d7671a, beside flow runs.

The constraints of both levels changed at 250f6d4: the SRAMs' setup and hold times take the 10% derate of their typical-only views (55 ps in place of the library's 50 ps), and `scan_en` is free in shift and capture, so that its port budget times its path into `u_scan_enable_sample`. rebuild-4 (`runs/rebuild-4.rst`) was `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of 38ad79f with an empty build folder, on those constraints. rebuild-5 (`runs/rebuild-5.rst`) built both levels again from an empty build folder at 3f340c3, whose slice route keeps M5 and M4 off the die's edges beside the M2 and M3 strips and whose slice ECO holds the input ports in hold against an earlier flat reference, and ran the targets of `make signoff` one by one, the slice's sign-off twice on the same build, since its first run was stopped before its end; the table gives its figures. Every figure measured before rebuild-3 was checked against 50 ps and without that path.

The bank's figures come from rebuild-5's `signoff run signoff/acl_bank.toml --record`, which gave SIGNOFF PASS with 27 checks and every figure of rebuild-3 and rebuild-4 again, and the slice's from its `signoff run signoff/acl_slice.toml --record`, which gave SIGNOFF PASS with 29 checks, and from the project's scripts on the same databases. `runs/signoff.csv` holds the figures of both `--record` runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 531 Mpps | 531.35 Mpps | bench workload run |
| Key-to-result latency | at most 36 cycles | 33 cycles | bench, all twelve runs |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | rebuild-5, sign-off |
| Bank setup, every mode, SS | not negative | +19.7 ps | rebuild-5, sign-off |
| Bank hold, every mode, FF | not negative | +5.7 ps | rebuild-5, sign-off |
| SRAM setup and hold times in sign-off | 10% over the typical 50 ps | 55.0 ps: the slice's sign-off report at its worst func path (SS, an encoder SRAM pin), and OpenSTA on the slice's sign-off inputs at FF (hold into the same SRAM); the bank at `stride[0]` `addr_in[0]`, SS and FF (rebuild-3) | rebuild-5, sign-off; OpenSTA on sign-off's inputs |
| Bank slew, capacitance | 0.32 ns | met | rebuild-5, sign-off |
| Bank DRC, LVS, equivalence, routing | clean | clean | rebuild-5, sign-off |
| Bank static drop, functional / shift workload | 0.6% | 0.270% / 0.106% (estimates) | rebuild-5, sign-off |
| Bank utilization | 54% | 53.93% (54 +- 1) | rebuild-5, project script |
| Hold buffers | under 10% of cell area | 3.43% (bank), 5.49% (slice) | rebuild-5, project script |
| SLVT share | at most 32% of cells | 0.70% (bank), 3.65% (slice) | rebuild-5, project script |
| SRAM clock branch x at FF | at most 250 ps | 168.2 ps (bank); 124.8 ps (slice, 0 of 1,640 pairs over) | rebuild-5, project script |
| Scan chains | flush through every chain | 8 chains (bank), 36 chains (slice with banks), 0 mismatches | rebuild-5, project script |
| Four-state run | no unknown control output after reset | 0 unknown (bank, slice with banks) | rebuild-5, project script |
| Bank cells | about 21,000 | 17,088 synthesized, 24,270 final | rebuild-5, sign-off |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 27/30, 17/20 (slice); 29/30, 19/20 (bank) | `make check`; rebuild-5, bank sign-off |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | `make check` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | rebuild-5, sign-off (second run on the build) |
| Slice crossings | pass | pass: no scan chain ends on a synchronizer's first stage | rebuild-5, sign-off |
| Slice setup, SS | not negative | +5.1 ps in func (at an SRAM pin, estimate); +145.9 ps in shift and capture | rebuild-5, sign-off slack check |
| Slice hold, every mode, FF and SS | not negative | +1.3 ps at FF and +16.2 ps at SS in every mode | rebuild-5, sign-off slack check |
| Slice `scan_en` to `u_scan_enable_sample`, shift and capture | not negative | hold +22.1 ps at FF, +96.4 ps at SS; setup +4,332.7 ps at SS, +4,498.8 ps at FF | rebuild-5, sign-off's endpoint table |
| Slice floorplan: L, channels, SRAM columns, pin sides; wiring over banks | as specified | every item met; channels 7.7 and 11.1 um; none over banks besides 756 shapes of pin access | rebuild-5, project script |
| Slice DRC, LVS | clean | DRC clean on the 1,186 of 5,929 windows that the deck draws; LVS clean | rebuild-5, sign-off |
| Slice routing check | clean | clean: 0 violations, 0 shorts, 0 of 13,683 nets open; no marker at the key pins at any strip width (rebuild-4 had three) | rebuild-5, sign-off |
| Slice static drop, functional / shift workload | 1.8% | 0.899% / 0.288% (estimates) | rebuild-5, sign-off |
| Drop of both levels at 1.25 times workload power, shift | 3% | 0.49% (estimate) | rebuild-5, project script |
| Drop of both levels at 1.25 times workload power, functional | 3% | 1.46% (estimate) | rebuild-5, project script |
| Flat timing, both netlists with their SPEFs | not negative | met in every mode and corner: func setup +5.1 ps at SS (at an SRAM pin), hold +15.9 ps at SS and +1.3 ps at FF; `scan_in[32]` into `u_merge.gen_capture[0].captured_index_q[0]`, rebuild-4's miss, now has a hold buffer | rebuild-5, project script |

## Status

Closed: the specification and interface, the reference model, the full RTL (frozen at commit 0af9d8b, with one change since, listed in the specification), the testbench (twelve runs, all passing at both levels), mutants and coverage at both levels and in CI, the encoder write-queue proofs (sby), constraints for both levels in all three modes, and both levels from RTL to GDS through `make` with their views.

The design at 3f340c3 is signed off on the current constraints. rebuild-5 (`runs/rebuild-5.rst`) built both levels from an empty build folder at that commit, and every step of `make signoff` passed on that build: SIGNOFF PASS for the bank (27 checks) and the slice (29 checks), both workloads' drop and power runs, and the eleven project scripts, the flat timing among them (func setup +5.1 ps at SS, hold +1.3 ps at FF). Its SRAM timing and power rest on the macros' typical-only views and are estimates. The steps were run target by target rather than as one `make signoff`, and the slice's sign-off ran twice on the unchanged build, since the first run was stopped during its routing check. The slice's routing check is clean, with no marker at the key pins, where rebuild-4 had three. Sign-off times `scan_en` into `u_scan_enable_sample` in shift and capture at SS and FF, and its endpoint table gives hold +22.1 ps at FF and +96.4 ps at SS.

Open:
- `doc/integration.rst` describes release 1.0 (rebuild-2), whose constraints held the SRAM checks to 50 ps and did not time `scan_en` in the test modes. No release or hand-off has been made from rebuild-5.

The ECO stage on the routed database (`flow/eco.tcl`) balances the banks' phases on extraction and inserts hold buffers with an incremental route. It extracts the parasitics in a separate OpenROAD run and swaps threshold-voltage flavors for the hold, setup and slew misses it finds, and on the slice it also times shift and capture at SS and FF, each in a separate run. It holds the slice's input port paths at SS to the setup margin plus the amount by which the banks' registers trail the top's reference pin, the count that the flat run makes (`flow/acl_slice/eco.tcl`). In hold it gives the top's registers that capture an input port 5.0 ps more uncertainty in its test-mode swaps and its choice of hold buffers, so that those paths hold against a flat reference that arrives up to 2.9 ps earlier than the top's. The slice's route stage keeps M2 and M3 out of 0.2 um strips along every die edge, M5 out of 0.1 um along the vertical edges and M4 along the horizontal ones, so that no via lands a wire end closer to the edge than the router's spacing (`flow/acl_slice/route.tcl`). Its scripts and the route stage's all run in every build; no earlier ECO or metal change stands outside the flow. The project's scripts for scan shift, four-state simulation, flat timing, the targets that sign-off does not measure, and the drop at 1.25 times workload power are written and were seen to fail on bad inputs.

## Releases

Release 1.0 is commit d554322, made from rebuild-2 (`runs/rebuild-2.rst`), whose `make signoff` built both levels from an empty build folder. Both levels give SIGNOFF PASS with the release bars: the bank in 28 checks and the slice in 30, and each record check finds every figure of `runs/signoff.csv` again (20 of 20 and 21 of 21). That design was not signed off, because its flat timing misses one path by -4.1 ps of setup at SS in func (`key_data[114]` to `u_ingress.discarded_q`, `doc/integration.rst`), which sign-off reads at +12.2 ps. Every other one of the project's scripts passes. Its hand-off is what `make handoff RUN_acl_bank=rebuild-2 RUN_acl_slice=rebuild-2` wrote at d554322: 154 files with their manifest, the slice's abstract cut to its L among them. The SRAM figures are estimates, since the macros have typical views alone. Its constraints held every SRAM setup and hold check to the library's 50 ps and did not time `scan_en` into `u_scan_enable_sample` in shift and capture, which the current constraints do (250f6d4).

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
