# barbel-acl

An SRAM-based ingress ACL classifier slice in ASAP7 at 1.0625 GHz (941 ps). The slice takes one IPv4 search key every two cycles from a 128-bit key bus, encodes both L4 ports by binary search over begin-value tables ("LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A), matches the 90-bit key against 1,024 rules held as fifteen 6-bit stride stages in four identical hardened rule banks, and returns the 64-bit action of the lowest-numbered matching rule 33 cycles later. Configuration beats on the same bus write and read every table. The top level is `acl_slice`, the banks are `acl_bank` (`u_bank0` to `u_bank3`), with 72 SRAM macros in all. Scan shifts on five staggered 200 MHz phases.

![placed slice](runs/acl_slice_place.png)

The placed slice (761 um square, with the notch at the upper right): the four banks on the left, the encoder column along the notch, the action SRAMs below the elbow, and the top's logic beside them. Cell and macro outlines only.

## Targets and results

Figures name the run that made them (see `runs/index.rst`). The bench, mutant, coverage and bank placement figures were made again by `make check` on a clean clone of commit 433943a. The RTL is frozen at commit 0af9d8b, its last change. SRAM timing rests on typical-only views, so every slack is an estimate until sign-off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 531 Mpps | 531.35 Mpps | bench workload run, `make check` |
| Key-to-result latency | at most 36 cycles | 33 cycles | bench, all twelve runs |
| Bank placed worst slack at SS | no worse than -47 ps (5% of 941) | +80.5 ps | bank-place-1 |
| Slice placed worst slack at SS | no worse than -47 ps | +6.0 ps | slice-place-1 |
| Bank utilization | 54% | 54.58% placed, 55.20% after the clock tree | bank-place-1, bank-route-1 |
| Hold buffers | under 10% of cell area | 3.36% (bank) | bank-route-1 |
| Bank cells | about 21,000 | 17,088 synthesized, 20,929 placed | bank-place-1 |
| SLVT share | at most 32% of cells | 3.3% at synthesis, 0.4% placed (bank) | bank-place-1 |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | 27/30, 17/20 (slice); 29/30, 19/20 (bank) | `make check` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | `signoff --only coverage` |

## Status

Closed: the specification and interface, the reference model, the full RTL, the testbench (twelve runs, all passing at both levels), mutants at both levels, the encoder write-queue proofs (sby), constraints for both levels in all three modes, the flow through placement at both levels (bank +80.5 ps, slice +6.0 ps at SS), with the bank's early sign-off and floorplan checks in CI, coverage at 100% of lines and branches, and a unit bench for every surviving mutant.

Open: the bank has been stitched (eight chains of 727 or 728 flops), given its clock tree (50 ps skew at SS, hold buffers 3.4% of cell area) and routed globally with no overflow at +42.1 ps, by scripts that are not yet make stages, and its detailed routing was stopped with 14 markers left (bank-route-1). The slice's clock tree and routing, GDS, the full sign-off at both levels and the IR runs are not done. RTL freeze is not declared. Nothing is signed off.

## Use

The project needs the machine's `signoff` command (the sign-off, read with `signoff help`), Yosys with read_slang, OpenROAD, Verilator, sby with Yices, KLayout, Python 3 with pytest, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's tests, the unit benches, the encoder proof, the bench, mutants and coverage of both levels through `signoff`, the bank's flow through placement with `signoff run --early` and the floorplan checks, and `signoff run --early` on the slice's netlist.

The flow, one stage at a time, for either level:

    make synth|scan|floorplan|pdn|place LEVEL=acl_bank THREADS=4
    make picture LEVEL=acl_bank

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification plan, model |
| model/ | Python reference model and its tests |
| rtl/, macros/ | SystemVerilog RTL, behavioural models of the three SRAM macros |
| tb/ | self-checking slice testbench |
| tests/ | unit benches, encoder proof, floorplan checks |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records, layout pictures |
