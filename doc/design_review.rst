Design review
=============

The plan of the slice was reviewed before design work by working concrete cases through it and recomputing its budgets. Each row gives a fault found that way, with its failing case, its severity, the fix now in the specification and in *Interface*, and the testbench run or sign-off run that checks it, with its result where a layout run made one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - R1
     - Configuration beats reached all four banks. A row write meant for row 17 of stage 3 in bank 2 went into every bank, so the slice held 256 distinct rules instead of 1,024, and a row read returned bank 0's word. An action write of 74 bits did not fit the 73 bits of ``win_*``.
     - high
     - One ``slot_valid`` per bank. Searches are valid at all four banks and configuration beats only at the bank they address. Action beats cross the bank whose number is the table's, with the row in ``win_index`` and the data in ``win_data``.
     - tables run (different rules in each bank, every row read back from each bank, action writes and reads in all four tables)
   * - R2
     - No beat wrote the rule enables, so every search missed after reset. An enable covers a rule, not a row, so a rule enabled before all 960 of its row bits were written could hit on a random bit. Rule 0, written only at row 9 of stage 2, hit on chunk 2 = 5.
     - medium
     - Enables are written and read 64 bits per beat and cleared by reset. A rule's enable is set only after all 64 rows of all 15 stages hold its bits, and cleared before the rule is rewritten.
     - tables run (enables read back, a search before and after enabling, a rule rewritten while its enable is clear)
   * - R3
     - The root register was reset while the SRAM copies kept entry 128. With begin values of 256 i, port 80 after a reset was coded as interval 128 (Gray 0xC0) instead of 0, while a read of entry 128 still gave 0x8000.
     - high
     - The root registers have no reset, like the copies they mirror.
     - reset run (tables loaded, reset pulsed, a port below entry 128 searched in the first cycle after reset ends)
   * - R4
     - Reset cleared the begin-value write queue before engines 1 to 3 had applied a write to entry 37. After the reset port 0x1F50 gave interval 36 on engine 0 and 37 on the others.
     - high
     - Reset drains the queue into every copy and never discards it. The minimum reset length of 8 clock edges at the pin is derived in the specification.
     - reset run (reset two cycles after a begin-value write under full-rate searches, then all four engines agree)
   * - R5
     - The key rate limit did not cover a configuration beat one cycle after a key, and such a beat was dropped without a trace. A burst of one beat per cycle lost every second staging lane.
     - medium
     - Every beat must come at least two cycles after the last accepted one, and the parser keeps this for configuration beats too. A beat that breaks it, and a reserved beat, is discarded and counted in a saturating 16-bit counter that a table read returns.
     - discard run (back-to-back and reserved beats, count read back)
   * - R6
     - The SRAM chip and write enables came from scan flops, so in shift the SRAMs were read and written on about half the shift edges, at about 0.34 mW each (estimate) against the 0.1 mW idle figure of the shift workload.
     - medium
     - The SRAM wrappers hold chip enable and write enable low while the scan enable of their domain is high.
     - shift run (table contents unchanged by a scan load), stage-enable unit bench (every stage macro idle in shift), sign-off IR drop with the shift workload (0.108% in the bank, bank-final-6, and 0.28% in the slice, slice-final-4, both met)
   * - R7
     - ``key_*`` and ``result_*`` were constrained on ``clk`` in the test modes, where their registers run on ``shift_top``. With 290 to 341 ps of launch latency the result path passed in func and failed in capture.
     - low
     - In shift and capture these ports are timed against ``shift_top`` at the mean clock arrival of the top's registers (R12).
     - sign-off timing of ``acl_slice`` in capture (the result path and test-mode hold at the input ports are met on slice-final-7, and wait for a whole sign-off run)
   * - R8
     - The 50 ps SRAM clock offset left out the 8 ps hold uncertainty and the 5% derate on the clock branches that are not shared. With a separate SRAM clock subtree (x about 330 ps at FF) all 3,960 SRAM inputs of a bank missed hold by 12 to 22 ps (estimate, typical SRAM views). The setup cost of the offset, about 90 ps at SS, was not budgeted.
     - medium
     - Each SRAM clock branches from the leaf driver of the registers beside it, with the delay on the register side. The offset is at least (50 + 8 - 0.95 c + 0.1 x) / 0.95 ps at FF, the budget for x is derived in *Specification*, and 90 ps are charged to register-to-SRAM setup at SS.
     - sign-off hold at FF on the routed bank (+5.4 ps, bank-final-6), the project's target script (hold buffers 3.19% of cell area in the bank and 5.89% in the slice, x within its 250 ps budget in both, 167.1 ps in the bank and 228.3 ps in the slice)
   * - R9
     - The first encoder step ran from the ingress register at the elbow, 333 um up the column, through the compare and select to the farthest engine's SRAM. It took 883 ps in RVT, and 949 to 970 ps with the default wire RC. The plan's gate delays were SLVT figures.
     - medium
     - An encoder port register beside the engines, budgets restated in RVT, and a two-cycle priority encoder, which together set L at 33.
     - placed timing at SS (runs slice-place-1, encoder loop +6.0 ps, and bank-place-1, priority encoder +207 ps), sign-off setup at SS (+18.1 ps in bank-final-6, +3.8 ps in slice-final-4)
   * - R10
     - A 69 x 712 um bank came to 54.6 to 55.0% utilization with taps, not 54%. The top's macro area was 5,618 um2 rather than 5,560, and the power density 0.32 W/mm2 at workload power and 0.40 W/mm2 at 1.25 times.
     - low
     - The bank's width is set from the cell area (71.82 x 713.34 um), and the figures are corrected.
     - the project's floorplan check on the placed bank in CI, and on the final bank (53.91% in bank-final-6)
   * - R11
     - One ``scan_en`` pin fed all five shift domains without a register, so it had no safe moment to change across the staggered phases. A change at 2.5 ns gave banks 2 and 3 one shift fewer than the top. Inside a bank ``scan_en`` travelled about 650 ps, plus buffering, to 5,700 flops.
     - high
     - ``scan_en`` is sampled on ``shift_top`` by an unscanned flop and again in each bank on its own phase, and the internal enable is ANDed with ``test_mode``. These paths are timed in the test modes.
     - scan-enable unit bench (shift edges counted in each domain while ``scan_en`` changes at random points; the unsampled pin of the plan fails it), sign-off timing in shift and capture (met in the bank and in the slice's slack check, rebuild-5), flat timing of shift and capture at SS and FF (met, rebuild-5). The port path from ``scan_en`` into ``u_scan_enable_sample`` is timed in shift and capture at SS and FF, and the flow repairs its hold; sign-off's endpoint table of the slice reads hold +22.1 ps at FF and +96.4 ps at SS, and setup +4,332.7 ps at SS (rebuild-5, ``runs/rebuild-5.rst``)
   * - R12
     - Ports timed by the divided shift clocks received neither the clock nor its phase at the boundary, and the ring's first edge after ``test_mode`` rose was not defined, so a scan controller had to guess the alignment.
     - medium
     - The output ``scan_phase`` forwards ``shift_top``. The ring is clear while ``test_mode`` is low and starts by itself, so ``shift_top`` first rises at the first ``clk`` edge after ``test_mode`` rises and bank k's phase at edge k + 2. The test-mode ports are timed against ``shift_top`` at the mean clock arrival of the top's registers, and ``scan_phase`` is data on ``test_clk``.
     - shift run (checks ``scan_phase``), test-clock unit bench (each domain clock against its phase), sign-off timing in the test modes. In slice-final-1 the ports timed from ``scan_phase`` missed hold by up to 596 ps, because the phase leaves the ring about 600 ps ahead of the top's registers.

No fault was found in the 90-bit key and its fifteen chunks, the latency table, the binary search with entry 0, entry 128 and the Gray code, the queue depth of four, clean-copy reads, the row write cycle on single-port SRAMs, rule numbering, the setup and hold between neighbouring shift phases, the chains kept within their domains, the IR split of 1.8% and 0.6%, pin counts, channel widths, SRAM power near 90 mW, flop counts, or the SLVT need near 5% of cells.
