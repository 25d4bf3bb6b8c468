Verification
============

The slice is checked by one self-checking testbench, ``acl_slice_tb`` in ``tb/acl_slice_tb.sv``, with its reference model in ``tb/acl_slice_model.sv``. Both are written from *Interface* alone. The bench drives ``acl_slice`` (instance ``dut``) as the parser and the scan controller would, keeps a copy of the tables, and compares the result outputs with the model in each cycle. Unit benches under ``tests/`` check what the ports cannot show.

Testbench
---------

The model holds the stage rows, the staging registers, the rule enables, the action tables, both begin-value tables with their root registers, and the discard count. It judges each beat at the edge that samples it and applies an accepted write at once. A search or read is thus answered from the tables as they stand after all earlier accepted beats. Each write is also logged with the edge of its table access. When a reset starts, the writes whose access falls after edge a + 3 (top tables) or a + 4 (bank tables) are undone, and result beats driven after edge a + 2 are dropped. The model tracks which entries have been written since power-up, and a search or read whose answer would depend on an unwritten entry stops the run as a bench error.

The scoreboard expects the result of a beat sampled at edge n to be driven just after edge n + 33, and checks the outputs at each falling edge of ``clk``. A missing, early, late or wrong result beat is an error, and so is any result output that is not zero while ``result_valid`` is low. An early or late beat is reported with the latency it had. ``scan_phase`` is checked low in functional mode from the first edge, and in the test modes against its five-edge pattern.

Inputs change only at falling edges. Bits that a beat does not use are filled at random, as is ``key_data`` between beats (except during the workload stream), to exercise the fields that the contract calls ignored.

Searches use a rule set of 1,024 ternary rules, different in each bank. The rules of each 64-rule lane match on many bits of every fourth stage chunk and on the top bits of the others, so that all 960 rows of a bank are written with few staging writes. Begin values are ascending with random gaps, or 256 i where a run needs known intervals. Each run programs the entries that its searches reach. Search keys are aimed at a random enabled rule (half or 60% of them) or fully random, which gives about 70% hits spread over the four banks.

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and its first error. It stops early after 20 errors, or at a watchdog of 500 us of simulated time. Each run prints ``FIGURE latency_cycles`` with the largest latency of the result beats it saw, and 0 if it saw none.

Runs
----

The bench's ``plusargs`` list in ``design.json`` gives the twelve runs, one entry of plusargs for each: the six tests below with one to three seeds each. ``+period_ns`` sets the ``clk`` period (0.941 ns by default) and is added by the sign-off tool. ``+seed`` seeds ``$urandom``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12

   * - Run
     - What it checks
     - Review rows
   * - workload
     - Rule set in all four banks, actions and begin values, then a stream of 2,000 search keys (``+keys`` changes it), one every two cycles. Prints the sustained rate and the window of full-rate operation for power.
     - 
   * - tables
     - Four rows of each stage in each bank written through the staging registers with different contents, each lane read back, and a staging register reused after one lane is rewritten. Rule enables, all 1,024 actions and all 512 begin values written and read back, and the discard count read. Searches in one bank with unordered and then ascending begin values. A rule searched before and after its enable is set, then rewritten with its enable clear and searched again.
     - R1, R2
   * - interleave
     - Writes between searches of the same key two cycles apart: a stage row (its staging lanes too), an enable lane, the winning rule's action, and a begin value on the key's search path (entry 128 in over a third of the cases), each with a read back. A begin-value change is made visible through a probe rule that matches on the single code bit that changes. Ends with 400 beats of mixed traffic.
     - R2
   * - reset
     - Power-up reset, then a reset alone (tables and staging registers kept, enables and count cleared). Begin values of 256 i, a reset, and ports of 80 searched from the first cycle after reset. Trials in which a write, search or read is sampled on either side of the edge where reset cuts it, for each kind of table access, with searches at full rate around begin-value writes and after the reset on all four engines. Each trial drives beats during reset and at j + 3 and j + 4.
     - R3, R4
   * - discard
     - Beats one edge after an accepted beat, reserved kinds, tables 7 to 15, stage 15 of table 0, a write of table 6 and a read of table 1, each followed by reads that show discarded writes had no effect. Count reads just after a discard and just before one, fields that a table ignores (stage 15 of tables 1 to 6 among them), random beats one to three cycles apart, and beats during reset.
     - R5
   * - shift
     - ``test_mode`` and ``scan_en`` high with ``clk`` at 1.0 ns (``+test_clk_ns``) for 300 shift cycles, with half of ``scan_in`` toggling once per shift cycle. ``scan_phase`` first rises at the first edge, then every five edges for one edge. No result beat appears in the first 150 shift cycles. In the second half a row write and an action write to each bank are presented, each held for one shift cycle, and none of them may reach its table. Back in functional mode after a reset, those entries, a sample of the stage rows, all begin values and 64 actions are read back, and searches run on all engines.
     - R6

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Run
     - Meaning
   * - ``mpps``
     - workload
     - result beats per microsecond over the stream, from the times of its first and last result beats
   * - ``latency_cycles``
     - every run
     - largest latency seen, counted as L is (edge of the driven result minus edge of the sampled beat)
   * - ``stream_from_ns``, ``stream_to_ns``
     - workload
     - window from the first result beat of the stream to its last key, in which the slice runs at full rate
   * - ``shift_from_ns``, ``shift_to_ns``
     - shift
     - window in which ``scan_en`` is high and ``scan_in`` toggles

Scan chains
-----------

Because the chains are not stitched in the RTL and ``scan_out`` is low, the shift run requires the result outputs to stay zero until the first beat of the shift and the tables to be unchanged afterwards. The result outputs are not judged after that beat, because the contract defines no result for a beat in the test modes. When ``scan_out`` is seen high in the shift run, the chains are taken as stitched. The result outputs in the test modes then carry chain data and are not judged, and after the reset the bench writes all tables again before it searches, because scan data may have reached the pipeline. The root registers are written again in both cases, since scan leaves the contents of flops undefined.

Unit benches
------------

A unit bench drives one unit and may look inside it. Each is built and run by its ``run.sh``, whose exit status is the result, and its flops power up at random values. The benches below check behaviour that the slice's ports do not show, or check a level alone.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Bench
     - Unit
     - What it checks
   * - ``tests/bank``
     - ``acl_bank``
     - The bank alone against a reference state of its tables: all rows of all stages written, searches before and after rules are enabled, a rule rewrite followed at once by a search that needs it, row reads, and resets sampled at each edge after the last slot, with slots offered in reset that the bank must drop. Keys and fields of slots that are not valid are random and must be ignored.
   * - ``tests/top``
     - ``acl_slice``
     - A short search run through the whole slice: one rule in each bank, with each bank the lowest hit for one key and one key that matches no rule, begin values of 256 i in both encoders, and the tables read back.
   * - ``tests/scan_enable``
     - ``acl_slice``
     - 40 trials in which ``scan_en`` rises and falls at random 0.1 ns steps of the 5 ns phase cycle. Each shift domain must see its scan enable high at as many of its edges as the top.
   * - ``tests/encoder_reset``
     - ``range_encoder``
     - 400 resets of 8 to 12 edges at random distances from the last beat, half of them within eight edges of a begin-value read. The output register (code and read data) holds from the second reset edge to the end of reset, and a search or read that reset removes therefore never reaches it. The write-queue tail and the heads of all engines are zero from the fifth reset edge on.
   * - ``tests/stage_enables``
     - ``acl_bank``
     - Chip enable and write enable of all 15 stage macros at each edge, against the slots in flight. With t the edge at which the input register takes a slot, stage s reads at t + s + 1 for a search or a row read of stage s, and writes at t + s + 2 for a row write of stage s. Resets in traffic remove slots, and all macros must be idle while the sampled scan enable is high.
   * - ``tests/test_clocks``
     - ``acl_slice``
     - Rising edges of the top's clock and of each bank's clock over twelve entries to the test modes, with ``clk`` stopped around each change of ``test_mode``. Each domain follows ``clk`` in functional mode. In the test modes the top rises at test edge 1 and every fifth edge after it, bank k at edge k + 2 and every fifth edge after it, and each stays high for one test period. No domain rises at a change of ``test_mode``, and the phases are low in functional mode.

Coverage
--------

``signoff run signoff/acl_slice.toml --only coverage -j 4`` measures the twelve runs of ``design.json`` on the RTL with separate reset registers for the merge and each bank.

========== =====================
Measure    Covered
========== =====================
lines      100% (339 of 339)
branches   100% (133 of 133)
========== =====================

The bars of coverage and of the mutant check are given under *Status* in *Specification*.

Nothing is listed as uncovered, and no exclusion is used. The mutants below and the list under *Not covered* give what remains.

Mutants
-------

The sign-off mutant check runs the twelve runs against single-bit mutants of the RTL. At the slice level the mutants are drawn from the whole slice. At the bank level the same bench runs, with the mutants in ``acl_bank`` (instance ``dut.u_bank0``). The figures come from ``signoff run signoff/acl_slice.toml --only bench,mutants -j 4`` and ``signoff run signoff/acl_bank.toml --only bench,mutants -j 4`` on the same RTL as the coverage.

======= ========================= ========================= =========
Level   All modules               Control logic             Set aside
======= ========================= ========================= =========
slice   27 of 30 caught           17 of 20 caught           2
bank    29 of 30 caught           19 of 20 caught           3
======= ========================= ========================= =========

Sign-off sets a survivor aside, and replaces it with another draw, when all it changes is a RAM's pins while idle, reads that no output uses, or one address bit inverted at every access. Four of the five set aside (slice 29, bank 11, 27 and 30) invert a bit of a bank's key skew line, and slice 20 holds a bit of the group select in a bank's priority encoder at 1.

Each surviving mutant is invisible at the slice's ports for any input sequence that *Interface* allows, and a unit bench catches it.

.. list-table::
   :header-rows: 1
   :widths: 14 28 40 18

   * - Mutant
     - Change
     - Why the ports cannot show it
     - Caught by
   * - slice 3
     - ``reset_history[1]`` of the destination-port encoder stuck at 0, which leaves its write-queue pointers uncleared.
     - The shortest reset that *Interface* allows drains the queue into all copies before the pointers would be cleared, and each head already equals the tail.
     - ``tests/encoder_reset``
   * - slice 15
     - Bank 2's shift phase inverted at its clock buffer.
     - Bank 2's clock rises when ``test_mode`` rises and then one test edge late, which gives bank 2 one more capture edge at each entry. The result outputs are undefined in the test modes, and *Interface* defines no access in flight across an entry.
     - ``tests/test_clocks``
   * - slice 23, bank 31, bank 94
     - Chip enable of one stage macro stuck at 1 (stage 3 of bank 1, and stages 1 and 12 of the bank).
     - The macro reads at each edge, but the match vector takes its output only at the edge after a real access, so only the power changes.
     - ``tests/stage_enables``
   * - slice 97, slice 108
     - The read line of the source-port (97) or destination-port (108) encoder not cleared by reset.
     - A begin-value read that reset cuts still loads the encoder's output register during reset. Its slot has been removed, the line is empty before reset ends, and each later search or read loads the register again before it is used.
     - ``tests/encoder_reset``
   * - slice 104
     - Output valid of bank 1 not reset.
     - The bank can give one more winner at its first reset edge (a + 4), when the merge is already in reset.
     - ``tests/bank`` (5 errors over 12 resets in traffic)

Before the merge and the banks had separate reset registers, the draw also left slice mutant 17, which takes the encoders' queue clear from the inverted reset. It clears the pointers at the first edge after reset instead of from the fifth reset edge, when the queue is empty as well, and ``tests/encoder_reset`` catches it.

Each answer was checked with the mutant applied by hand to a copy of ``rtl/``. A hand mutant changes all instances of its module, where the sign-off mutant sits in one. All twelve runs of the slice bench pass on each hand mutant below, and all unit benches pass on the RTL.

============================================================ ========================
Hand mutant                                                  Unit bench result
============================================================ ========================
``reset_history[1]`` stuck at 0                              ``encoder_reset`` fails
bank 2's phase inverted at its clock buffer                  ``test_clocks`` fails
queue clear from the inverted reset                          ``encoder_reset`` fails
stage 3, stage 1 or stage 12 chip enable stuck at 1          ``stage_enables`` fails
read line not cleared by reset                               ``encoder_reset`` fails
bank output valid not reset                                  ``bank`` fails
stage chip enable not held in shift                          ``stage_enables`` fails
stage write enable not reset                                 ``stage_enables`` fails
ring not cleared in functional mode                          ``test_clocks`` fails
============================================================ ========================

Netlist benches
---------------

Two benches run on gate-level netlists in Icarus Verilog with the kit's cell models. Because Icarus stops on an internal assertion while reading ``rtl/acl_bank.sv``, neither bench runs on the RTL. The kit has RVT models only, and ``tests/scan_shift/kit_cells.sh`` writes copies of them for the ``_L`` and ``_SL`` cells into the build folder. In these copies each flop and latch output has a delay of 10 ps, so that no flop can take its neighbour's new state in the time step of the clock edge, whatever order the simulator gives the zero-delay clock buffers. Combinational cells and the SRAM models in ``macros/`` have no delay.

Each bench is run as ``run.sh LEVEL NETLIST [BANK_NETLIST]``. Because the slice's netlist holds the banks as black boxes, the bank's netlist is read beside it (``build/acl_bank/6_final.v`` unless one is given). The exit status is 1 on any mismatch, and also when the bench cannot be generated, built or run.

Scan shift
~~~~~~~~~~

``tests/scan_shift/run.sh`` shifts a pattern through each chain of a level and works in ``build/scan_shift/<level>``. ``make_bench.py`` first reads the level's chain definitions, ``6_final_chains.txt`` beside the netlist, which ``make chains-<level>`` traces from the final database and the hand-off carries (``CHAINS`` overrides the path). The slice's file lists the banks' chains too. It stops the run when a line cannot be read, when the chains do not take the level's scan ports and no others, or when an SDFH flop of the netlist is in no chain or a chain flop is not in the netlist. It then writes each chain's port, length and port parity, and a probe on the ``QN`` pin of each chain flop by its instance name.

The bench gives ``clk`` four functional edges at 941 ps with ``test_mode`` and ``scan_en`` low, which clears the shift ring and the scan enable samples. It then stops ``clk``, raises ``test_mode`` with ``scan_en`` still low, and starts the test clock. At the bank level ``clk`` is the bank's phase, high for 1 ns in every 5 ns. At the slice level ``clk`` runs at 1.0 ns and each step is timed from ``scan_phase``. The first edge captures, ``scan_en`` is raised 0.25 ns after it and is sampled at the second edge, and all domains shift from the third.

Each chain has a separate pseudo-random sequence, made from a hash of the chain and bit index, and all chains shift at once for the longest chain's length plus 40 cycles. Inputs change 0.25 ns after each ``shift_top`` edge (the bank's edge at the bank level). Bank k therefore takes a new bit at its edge k + 1 ns later in the same period, and the top takes it at the next period. Outputs are read 0.25 ns before the next edge, when all domains have made the same number of shifts.

=============================== ===================================================================================
Check                           Rule
=============================== ===================================================================================
``scan_out`` of a chain         After n shifts, with n at least the chain length L, equals bit n - L of the chain's
                                sequence, inverted when the port parity in the chain definitions is 1
``QN`` of each chain flop       After n shifts, the flop at position p holds bit n - 1 - p, inverted when its input
                                parity is 0, read at six loads (n = longest length plus 0, 8, ... 40)
=============================== ===================================================================================

A flush at the ports alone cannot see two flops of one chain swapped, because the chain keeps its length and parity, and each flop is therefore also read at its listed position. One load tells a swapped pair apart only where their bits differ, hence the six loads.

Four state
~~~~~~~~~~

``tests/four_state/run.sh`` runs a short functional sequence in which every flop, latch and SRAM word starts unknown, and works in ``build/four_state/<level>``. ``test_mode`` and ``scan_en`` are low and ``clk`` runs at 941 ps. ``rst_n`` is high for two edges and then low for the shortest reset that *Interface* allows. The run continues with 40 idle cycles, a few beats three cycles apart, and 60 idle cycles. The outputs are sampled at each falling edge, from the first edge at which reset has taken hold (a + 3 at the slice, a + 1 at the bank, with a the first edge that samples ``rst_n`` low).

======= ===================================================== ==================================================
Level   Never unknown                                         Never unknown while the valid output is high
======= ===================================================== ==================================================
slice   ``result_valid``, ``result_read``, ``result_hit``,    (all result outputs are checked in each cycle)
        ``result_rule``, ``result_data``, and ``scan_phase``
        from the first edge
bank    ``win_valid``                                         ``win_kind``, ``win_hit``, ``win_index``,
                                                              ``win_data``
======= ===================================================== ==================================================

Because the bank's ``win_kind``, ``win_hit``, ``win_index`` and ``win_data`` are loaded only with a reply, they stay unknown from power-up until the first one.

The beats are chosen so that each reply is defined although the tables start unknown. At the slice they are a search with all rule enables clear, a read of the discard count, a write and a read of a rule-enable lane, of a begin value and of an action, and a reserved beat, which give five result beats. At the bank they are a search with all enables clear, a write and a read of an enable lane, a staging write copied into a stage row and read back, and a pass, which give four replies. The run also fails when the number of replies differs from this. Their values are written to ``run.log`` and are not compared.

Flat timing
~~~~~~~~~~~

Because sign-off times each level alone, with the banks as their Liberty abstracts at the top, no sign-off check times a path across a bank boundary through the bank's cells. ``tests/flat_timing/run.sh`` times the whole slice flat in OpenSTA. It links the top's final netlist with the bank's final netlist for each of ``u_bank0`` to ``u_bank3``, reads the top's SPEF and then the bank's SPEF once for each instance, and reads each mode's constraints after ``/opt/signoff/sdc.tcl`` as the flow does, with clocks propagated. Each mode and corner (SS and FF) is timed in a separate OpenSTA run. The SPEFs are the ones that sign-off extracts for each level (``parasitics/SS.spef`` and ``parasitics/FF.spef`` under the ``--out`` folder of ``signoff run signoff/<level>.toml --only parasitics``). The flat run and the levels' sign-off runs thus see the same parasitics. The script prints the worst setup and hold slack of each mode and corner, the worst across a bank boundary and the worst inside each bank, and writes the paths to ``<mode>_<corner>.rpt``. It fails on negative slack, a missing input, a cell with no Liberty view, a loaded net without parasitics, an unconstrained endpoint, or a constraint that matches nothing.

Flat figures can differ from those of the levels' sign-off runs for two reasons. A bank's clock pin is driven by the top's clock tree rather than by the driving cell of the bank's constraints. The port budgets count from the mean clock arrival over all registers of the slice, the banks' included, while the top's sign-off run counts only the top's registers, and the pin that was used is printed in each report. ``--no-spef`` times the netlists without parasitics during development, and its figures are not sign-off figures.

Target checks
~~~~~~~~~~~~~

The targets that sign-off does not measure are checked by project scripts. ``tests/floorplan/check_floorplan.py`` holds a placed or final database to its level's floorplan in *Specification* (Floorplan). For the bank this means the utilization, the stage SRAM column with its keep-out and the gap between macros, and the pin sides. For the slice it means the L outline of die and core, the four banks in R0 in one row within the channel limit, the top SRAM columns, and the pin sides, with "near the elbow" as *Specification* defines it. ``tests/targets/run.sh LEVEL [DATABASE [SPEF]]`` runs this check on the final database and two more. ``check_targets.py`` holds the SLVT share and the buffers that repair_timing names ``hold<N>`` to the limits of *Specification* (Power and IR drop), and at the slice it allows only vertical M7 wires over a bank. ``clock_tree.tcl`` times the database at SS and FF with the functional constraints and propagated clocks, and reports insertion delay and skew over the registers on ``clk``, for which *Specification* gives no limit. For each register that drives an SRAM input it measures the clock latency x from the last point shared with the SRAM to the SRAM's clock pin, and holds it to the budget of *Specification* (SRAM clock offset) at FF. ``tests/ir_total/check_ir.py`` adds the worst static drop of the slice's sign-off run to that of the bank's, on the same workload, and holds 1.25 times the sum to the limit of *Specification* (Power and IR drop). Each script prints one PASS or FAIL line for each target and exits with 1 when a target is missed or cannot be judged.

Limits of the netlist benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither bench has timing. The scan shift bench checks the chains' connections and order, the test clocks and the scan enable path at zero delay, and leaves setup and hold on the chains to STA. It makes no capture, and the shift ring and the scan enable samples, which are not scanned, are checked only through their effect on the shift. The four-state bench runs one reset and a handful of beats, does not enter the test modes, and compares no result value. Because the SRAM models take an unknown chip enable as low, an unknown enable does not make their contents or outputs unknown.

Not covered
-----------

- Saturation of the discard count needs 65,536 discarded beats, which is beyond the run-time budget of the bench. The count is checked up to a few hundred.
- RULES below 256, since the bench overrides no parameter.
- Capture mode beyond the capture edges at each change of mode, and the contents of the scan chains. The scan shift simulation checks the chains' connections and order at zero delay, and sign-off's timing checks their timing.
- Row read-back is a sample (four rows per stage and bank in the tables run, four more in the shift run). All rows are written, and searches reach the rest.
- R7 to R10 concern timing, clock trees and area, and sign-off and the target scripts judge them. R9 and R10 are met. R7 and R8 are met at both levels. In rebuild-5 the bank and the slice give SIGNOFF PASS, the flat timing passes in every mode and corner, and the targets script puts x inside the 250 ps budget (124.8 ps at FF).
- The unit benches are outside the sign-off mutant check, which counts only benches that stay at the slice's ports. The survivors above therefore stay on its list.
- Accesses in flight when ``clk`` stops for a change of ``test_mode``. *Interface* does not define them, so no run starts a test mode with slots in flight.
- Scan data in the macro enable flops and in the encoders' write queues after a shift. With the chains unstitched the RTL flops keep functional values in shift, so no run shows the writes that scan data in those flops would make between the end of the shift and the reset.
