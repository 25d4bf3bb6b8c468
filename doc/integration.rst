Integration
===========

The slice ``acl_slice`` is delivered as a hard macro that contains its four rule banks (``acl_bank``, instances ``u_bank0`` to ``u_bank3``). The chip places one slice, connects one clock, a reset, the key and result buses and the test ports, feeds its supply through bumps on the slice's own M9 mesh, and tests it through 36 scan chains. The function, ports and beat formats are in *Interface* and *Specification*, and are not repeated here.

Figures that may still change during closure are listed under `Figures`_, each with its run. Runs are listed in ``runs/index.rst`` and recorded in ``runs/<run>.rst``. Every figure that depends on the SRAM macros' timing or power rests on their typical-only views and is an estimate.

Hand-off views
--------------

``make handoff RUN_acl_bank=<run> RUN_acl_slice=<run>`` writes the views of both levels under ``build/handoff/<level>/``, and ``build/handoff/manifest.tsv`` last. The target takes each level's final database as it stands, and the views that ``make views`` wrote from it, and never rebuilds them. It fails when a file is missing or empty, when the views, the chain definitions or the physical netlist were made from another database than the current ``6_final.odb``, when sign-off's reports judged another database or layout, or when a run has no record under ``runs/``. A failed hand-off is left in ``build/handoff.partial`` without a manifest. The manifest names each file with its level, the run, ``git describe`` and the commit of the checkout, its SHA-256 and the build file it was copied from.

=============================== ============================================================================
File                            Contents
=============================== ============================================================================
``<level>.gds``                 layout, in which the slice holds the banks' layouts and the SRAMs are empty cells
``<level>.lef``                 abstract, with every used layer obstructed over the outline (the slice's L)
``<level>_<corner>.lib``        timing model at ``slow`` (SS), ``typical`` (TT) and ``fast`` (FF)
``<level>_<corner>.insertion``  mean, least and greatest register clock insertion of the timing model
``<level>.v``                   netlist without taps, fill and decap, as the netlist benches simulate it
``<level>_physical.v``          netlist of every instance with its supply pins, as LVS reads the layout
``<level>_<corner>.spef``       parasitics that sign-off timed at each corner
``<level>_<mode>.sdc``          constraints of ``func``, ``shift`` and ``capture``, written flat
``<level>_scan_chains.txt``     scan chain definitions (see `Scan chains`_)
``signoff/func/``               sign-off report at the functional workload, the timing reports of every mode
                                and corner, and the drop reports of VDD and VSS
``signoff/shift/``              sign-off report and drop reports at the shift workload
=============================== ============================================================================

The platform has one set of extraction rules, so sign-off extracts each level once and gives the same parasitics to all three corners. The three SPEF files of a level are therefore one extraction. The hand-off takes sign-off's files rather than the one that ``make views`` extracts from the same database, because they are the ones sign-off timed, and its report records the database they came from. The two extractions differ only in the date line.

A slice-level netlist instantiates ``acl_bank``, whose netlist, Liberty and LEF are those of the bank's folder. The slice's GDS and its timing models already contain the banks.

Outline and pins
----------------

The slice is an L in a square of 761.4 um. The notch, the region x ≥ 507.6 um and y ≥ 380.7 um, is not part of the slice (*Specification*, Floorplan). From slice-final-4 on, the banks stand at x = 8.208, 91.152, 174.096 and 257.040 um, y = 24.030 um, each 71.820 x 713.340 um (bank-final-5 and bank-final-6), and the pins below are placed as those runs give them. Every signal pin is on M4 or M5.

=============================================== ======= ==================================================================
Pins                                            Layer   Place (um, from the slice's lower-left corner)
=============================================== ======= ==================================================================
key_valid, key_data[63:0]                       M4      notch's vertical inner edge x = 507.6, y from 381.2 to 402.7
key_data[127:64]                                M5      notch's horizontal inner edge y = 380.7, x from 508.1 to 529.3
result_valid, result_read, result_hit,          M5      bottom edge, x from 465.6 to 498.4
result_rule, result_data
clk, rst_n, test_mode, scan_en, scan_phase      M5      bottom edge, x = 332.9, 333.9, 334.9, 335.9 and 336.9
scan_in, scan_out[8 k + 7 : 8 k]                M5      bottom edge below bank k, x from 32.3 + 82.944 k to 36.6 + 82.944 k
scan_in, scan_out[35:32]                        M5      bottom edge beside the result pins, x from 459.6 to 462.6
VDD, VSS                                        M9      mesh straps over the whole L
=============================================== ======= ==================================================================

The slice routes signals on M2 to M7, the banks on M2 to M6. M8 and M9 carry the supply mesh alone. The LEF obstructs M1 to M9 and the base layers over the L alone, as two rectangles (0, 0) to (761.4, 380.7) and (0, 380.7) to (507.6, 761.4) um, so the chip routes nothing over the slice and reaches the key pins on the notch's inner edges from the notch. The flow writes the abstract over the bounding square and cuts each obstruction to the outline afterwards (``flow/abstract.tcl``). The abstract's SIZE is still the bounding square, since a LEF macro's size is a rectangle: a placer that keeps cells out of a macro's whole size needs the notch opened to it by the chip's own floorplan.

Power
-----

The slice has one supply, VDD at 0.7 V, and VSS. Its LEF supply pins are the M9 straps, each 1.6 um wide, those of one net 6.25 um apart with VDD and VSS alternating, crossed by M8 straps of the same pitch (12.5 um up to slice-final-3). The banks' supply pins are their M6 straps, on which the slice's M7 straps land.

The bump map is part of the slice's grid. From slice-final-3 on it has 175 sites on a 50 um pitch, the first at (32.6, 55.7) um, VDD where the column and row numbers add up to an even number and VSS elsewhere, with no site whose 16 um pad would reach into the notch. Each site lies over two M9 straps of each net. The chip's bumps must be placed on these sites, because sign-off computes the drop with ideal supplies at the points on the straps under them, which ``flow/acl_slice/bumps.toml`` lists (528 for VDD and 522 for VSS; 264 and 261 up to slice-final-3). Drop in the package and the bumps comes on top of the slice's figures.

The drop budget is 3% of the supply at 1.25 times workload power, of which the slice's top grid takes 1.8% and each bank 0.6% at workload power (*Specification*, Power and IR drop). The measured drops are in `Figures`_.

Clocks and modes
----------------

``clk`` is the only clock pin. In functional mode it carries the core clock of 941 ps, and in the test modes a test clock of 1.0 ns, which a ring of five flops inside the slice divides into the five phases below. The modes and the ring are given in *Specification* (Clocks, modes and test) and *Interface* (Test modes).

=============== ============ =========== ========== ========================================
Phase           Ring flop    Rises (ns)  Falls (ns) Clocks
=============== ============ =========== ========== ========================================
shift_top       0            0           1          the top's registers, ``scan_phase``
shift_bank<k>   k + 1        k + 1       k + 2      every register of bank k
=============== ============ =========== ========== ========================================

The mean, least and greatest register clock insertion of the slice's timing model are in ``acl_slice_<corner>.insertion``. The chip's tree should bring its registers that talk to the slice to that mean, because the port budgets below count from it. The banks' registers are not at the same arrival as the top's. In rebuild-2 at SS the slice has 1,934 top registers at a mean clock arrival of 814.6 ps and 23,340 bank registers at 834.2 ps (the flat timing's func report at SS), and single top registers lie well off the top's mean, such as the key path's capture register in `Open items`_ at 726.7 ps.

Port budgets
------------

Each budget counts from the mean clock arrival at the slice's own registers, the banks' left out as in the slice's sign-off run, at every corner, with a BUFx4_ASAP7_75t_R driving each input and 10 fF on each output. An input's budget gives the latest and the earliest arrival at the pin, counted from the clock edge at the slice's registers, and the chip must deliver the input within it. An output's budget is the time that the chip's path from the pin to its register may take, setup included, and its minimum of 0 means that the chip must not need the output held past the edge. Budgets are in ps.

================================== =============== ======================== ========== ==========
Ports                              Modes           Reference                Max        Min
================================== =============== ======================== ========== ==========
key_* (input)                      func            clk                      330        0
result_* (output)                  func            clk                      470        0
scan_in* (input)                   func            clk                      300        0
scan_out* (output)                 func            clk                      150        0
key_*, scan_in*, scan_en (input)   shift, capture  shift_top                300        0
result_*, scan_out* (output)       shift, capture  shift_top                150        0
scan_phase (output)                shift, capture  test_clk, ring flops     150        0
rst_n (input)                      every mode      none, wire bound         941        no hold
================================== =============== ======================== ========== ==========

``test_mode`` is static in every mode and has no budget. ``scan_phase`` counts from the mean clock arrival at the ring flops, which is about 600 ps earlier than the top's registers (slice-final-1). The reasons for each figure are in ``constraints/acl_slice_func.sdc`` and ``constraints/acl_slice_test_ports.tcl``. Inside the slice, the bank boundary has budgets of its own (``constraints/acl_bank_ports.tcl``), which the chip does not see.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-flop synchronizer, is registered once more before it fans out to the top's registers, and once more at each bank's head. With a the first edge of ``clk`` at which the synchronizer samples ``rst_n`` low and j the first at which it samples it high again, the top is in reset at edges a + 3 to j + 2 and the banks at a + 4 to j + 3. ``rst_n`` must stay low for at least 8 rising edges of ``clk`` at the pin.

In reset the top discards every beat without counting it, clears the valid bits, the discard count and the round-robin pointers, and drains the begin-value write queues into every copy. The banks clear their valid bits and rule enables. No table keeps a partial write (*Specification*, Reset). On its first edge after reset the top judges the beat sampled at j + 3 as usual. That beat reaches the banks' input registers at j + 15, well after their reset ends, so the banks take no slot in their first edges. ``rst_n`` is held high in the test modes. The shift ring does not depend on reset, and is held clear while ``test_mode`` is low.

Test
----

The tester changes the test ports in this order:

#. In functional mode, with ``test_mode`` and ``scan_en`` low, give ``clk`` at least one rising edge after power-up, which clears the ring. Hold ``key_valid`` low from here until the test ends.
#. Stop ``clk`` low, raise ``test_mode`` with ``rst_n`` high, and start the test clock at 1.0 ns. ``scan_en`` stays low while ``test_mode`` changes, so the first edge of every domain captures.
#. Find the top's edge: ``scan_phase`` is high for one test clock period from each rising edge of ``shift_top``, and is sampled at the next edge of the test clock.
#. Raise ``scan_en`` after a top edge. Sampled at top edge T, it takes effect in the top from T + 5 ns and in bank k from T + k + 6 ns, so every domain makes the same number of shifts.
#. Shift: drive every ``scan_in`` after each top edge and read every ``scan_out`` before the next, within the budgets above. Each chain moves one flop per 5 ns.
#. Capture: lower ``scan_en`` after a top edge in the same way, and raise it again to unload.
#. Leave the test: stop ``clk``, lower ``scan_en`` and then ``test_mode``, restart ``clk`` at 941 ps, reset the slice and rewrite every table, since the edges after a scan test may write any table (*Interface*, Test modes).

The SRAMs are idle while the sampled scan enable of their domain is high. The ring flops and the scan enable samplers are not scanned.

Scan chains
~~~~~~~~~~~

The slice has 36 chains, one on each ``scan_in``/``scan_out`` pair. Chains 0 to 31 run through the banks, chain 8 k + c being chain c of bank k, and chains 32 to 35 through the top. No chain leaves its domain. The flops are SDFH scan flops, which invert the shift data because their only output is QN.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Domain and phase
     - Flops in each chain
     - Run
   * - ``scan_in[8 k + 7 : 8 k]``
     - 8 in bank k
     - ``shift_bank<k>``, k + 1
     - 728 (chains 0 to 2 of a bank), 727 (chains 3 to 7)
     - bank-final-6, rebuild-2
   * - ``scan_in[35:32]``
     - 4 in the top
     - ``shift_top``, 0
     - 479
     - rebuild-2

The longest chain has 728 flops, so one load takes 728 shifts, 3.64 us at the 5 ns phase period.

``make chains LEVEL=<level>`` writes ``build/<level>/6_final_chains.txt`` by tracing every chain through the final database from its ``scan_in`` port, through buffers and inverters, to its ``scan_out`` port. The slice's file takes each bank chain from the bank's own file and checks that the slice connects it to the right ports. The trace fails when a chain forks, ends elsewhere, crosses a clock domain, or when a scan flop is on no chain. The scan shift test (``tests/scan_shift/run.sh``) simulates the final netlist with this same file, and ``make handoff`` copies it, so the definition handed over is the one that was simulated.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``design <level>``
     - the first line
   * - ``chain N scan_in[N] scan_out[N] domain D phase P length L``
     - a chain, its ports, its shift clock, the ns after ``shift_top`` at which that clock rises, and its number of flops
   * - ``<position> <flop> <parity>``
     - a flop in shift order, from position 0 next to ``scan_in``, with a bank's flop named ``u_bank<k>/<flop>``, and the number of inversions between ``scan_in`` and the flop's SI pin, modulo 2
   * - ``scan_out[N] <parity>``
     - the number of inversions between ``scan_in`` and ``scan_out``, modulo 2

A flop holds the bit that entered ``scan_in`` position + 1 shifts earlier, XOR its parity. In the bank's own file the domain is the bank's ``clk`` at phase 0.

Timing the banks and the slice together
---------------------------------------

Sign-off times the slice with each bank as its timing model (``acl_bank_<corner>.lib``), the slice's SPEF and the mode's SDC, and the chip can do the same. The flat alternative links the slice's netlist with the bank's netlist for each of ``u_bank0`` to ``u_bank3`` and reads each level's SPEF, the bank's once for each instance:

::

    bash tests/flat_timing/run.sh --out build/flat_timing \
      --top build/handoff/acl_slice/acl_slice.v --bank build/handoff/acl_bank/acl_bank.v \
      build/handoff/acl_slice/acl_slice_slow.spef build/handoff/acl_slice/acl_slice_fast.spef \
      build/handoff/acl_bank/acl_bank_slow.spef build/handoff/acl_bank/acl_bank_fast.spef

It times each mode at SS and FF in a session of its own and prints the worst slack across the bank boundary and inside the banks (*Verification*, Flat timing). In rebuild-2 the two ways agree within 3 ps across the boundary: the path ``u_broadcast.repeater_data_q[43]`` to ``u_bank0`` reads +6.5 ps of setup at SS in func in the slice's sign-off run and +4.0 ps flat, and +30.8 and +27.9 ps in shift and capture. Every path across the boundary meets hold (+11.2 ps at SS and +26.1 ps at FF in func), and hold inside a bank reads +5.4 ps at FF flat, as in the bank's own run.

The two ways differ at the slice's own ports. The port budgets count from the mean clock arrival at the registers, which the slice's sign-off run takes over the top's registers alone and the flat run over every register, the banks' included. At SS the banks' registers' mean lies 19.6 ps after the top's (834.2 against 814.6 ps in rebuild-2), so the flat count leaves the input paths into the top that much less time and the output paths that much more. In rebuild-2 this gives the one flat miss, -4.1 ps of setup at SS in func from ``key_data[114]`` to ``u_ingress.discarded_q`` (see `Open items`_). The budgets in `Port budgets`_ count from the top's registers, as sign-off counts them. A chip that times the slice with its Liberty view meets each port against that port's own clock path inside the slice, whichever mean its tree is balanced to.

Figures
-------

Figures marked (estimate) rest on the SRAM macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - acl_bank
     - acl_slice
     - Limit
   * - Run
     - bank-final-6, rebuild-2
     - rebuild-2
     -
   * - Sign-off verdict
     - PASS, also with the release bars
     - PASS, 29 checks; 30 with the release bars
     - PASS
   * - Setup slack, func, SS
     - +18.1 ps
     - +3.5 ps (estimate, at an SRAM pin); +6.5 ps into ``u_bank0``
     - 0
   * - Setup slack, shift and capture, SS
     - +18.1 ps
     - +30.8 ps (into ``u_bank0``)
     - 0
   * - Hold slack, every mode, FF / SS
     - +5.4 ps at FF
     - +3.2 ps / +3.6 ps (estimate, at an SRAM output)
     - 0
   * - Slew, SS, and clock slew, TT
     - met
     - met
     - 0.32 ns, 60 ps
   * - DRC, LVS, routing check
     - clean
     - clean (DRC on 1,186 of 5,929 windows, as the deck draws them)
     - clean
   * - Register clock insertion, mean, SS / TT / FF
     - 498.1 / 393.1 / 288.0 ps
     - 762.9 / 578.6 / 416.6 ps
     -
   * - Flat timing, setup across the bank boundary, SS, func / shift and capture
     -
     - +4.0 ps / +27.9 ps (sign-off: +6.5 / +30.8 ps)
     - 0
   * - Flat timing, worst setup, SS, func
     -
     - -4.1 ps, ``key_data[114]`` to ``u_ingress.discarded_q`` (see `Open items`_); +3.5 ps in slice-final-8, after release 1.0
     - 0
   * - Flat timing, hold, FF / SS
     -
     - +3.2 ps / +3.6 ps, every mode
     - 0
   * - Power at the functional workload, TT
     - 70.2 mW (estimate)
     - 336.7 mW with the four banks (estimate)
     -
   * - Drop, functional workload, VDD / VSS
     - 0.292% / 0.318% (estimate)
     - 0.90% / 0.84% (estimate)
     - 0.6% / 1.8%
   * - Drop, shift workload, VDD / VSS
     - 0.108% / 0.101% (estimate)
     - 0.218% / 0.276% (estimate)
     - 0.6% / 1.8%
   * - Drop of both levels at 1.25 times workload power, functional / shift
     -
     - 1.52% / 0.48% (estimate)
     - 3%
   * - Scan chains, and mismatches in the shift simulation
     - 8, 0
     - 36, 0
     - 0 mismatches

Open items
----------

These items reach the chip:

- Flat timing (``flat-timing``) misses one path in rebuild-2: ``key_data[114]`` to ``u_ingress.discarded_q``, -4.1 ps of setup at SS in func, which the slice's sign-off run reads at +12.2 ps. The flat run counts the key bus's budget from the mean clock arrival over every register, which the banks' registers dominate (reference ``u_bank3/line[7].key.stage[3]/CLK``, 833.4 ps at SS; the banks' mean is 19.6 ps after the top's), and this capture register's clock arrives early, at 726.7 ps. The path runs through four hold buffers at the port (149.3 ps at SS), which the route stage's repair put there for the minimum input delay of 0. A chip whose key registers arrive later than the top's mean, toward the banks' registers, has that much less of the 330 ps budget on this path. Every other flat path meets in every mode at SS and FF, and across the bank boundary the flat and sign-off slacks agree within 3 ps. In slice-final-8, made after release 1.0 and not part of its hand-off, the slice's ECO stage holds the input port paths to the banks' registers' lag as well (one cell swapped on this path), and the flat timing passes in every mode and corner (+3.5 ps at SS in func, at an SRAM pin; the slice's sign-off run reads the key path at +31.6 ps).
- The SRAM clock branches of the slice reach x = 228.3 ps at FF, inside the 250 ps budget of *Specification* (SRAM clock offset), with 0 of 1,640 pairs over (rebuild-2). Sign-off's setup and hold at the SRAM pins meet, and they rest on the typical-only SRAM views (estimates).

Every SRAM figure is an estimate until the macros have corner views.
