Specification
=============

The slice ``acl_slice`` classifies one IPv4 search key every two cycles of a 1.0625 GHz clock (941 ps) against 1,024 rules, and returns the 64-bit action of the lowest-numbered rule that matches. It is built in ASAP7 as a top level and four identical hardened rule banks (``acl_bank``, instances ``u_bank0`` to ``u_bank3``), with 72 SRAM macros and about 110,000 placed cells (about 24,000 in each bank and 13,000 at the top, against 96,000 planned). One classification every two cycles gives 531 Mpps, against the 446 Mpps of three 100GbE ports at minimum frame size.

Ports, beat formats, tables and the internal bank interface are in *Interface*.

Function
--------

Search beats and configuration beats share the 128-bit key bus. The two 16-bit L4 ports of a search beat are replaced by 8-bit interval codes, found by binary search in two tables of begin values, as described in "LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A. The addresses, the protocol, the two codes and the port tag form the 90-bit key K, which is broadcast to the four banks.

A bank holds RULES rules (256 in this build) as fifteen 6-bit stride stages. Stage s holds a 64x256 SRAM addressed by chunk s of K, and bit r of the word read is the match of rule r for that chunk value. The match bits are ANDed down a registered pipeline that starts from the bank's rule enables, and a priority encoder picks the lowest-numbered hit. RULES can be set from 192 to 256. The upper bound is the width of the stage macros, which stay 256 bits wide for any RULES, with the bits above RULES unused.

The top picks the lowest-numbered bank with a hit, forms the rule number 256 b + r, and reads the rule's action from that bank's 256x64 action SRAM. No action SRAM is read on a miss.

Each accepted beat takes one slot, and slots keep their order at one fixed latency through the whole slice. Because each table is accessed at the edge at which the slot reaches it, a search sees the writes accepted before it and none accepted after it. No other arbitration exists.

Pipeline
--------

The table gives the edge at which each register along the data flow loads, for a beat sampled by the ingress register at edge n. The result register loads at n + L, where L is the latency that *Interface* gives (Latency and order).

============== =============================================================== ===================== ===============================
Edge           Register or access                                              Unit                  Place
============== =============================================================== ===================== ===============================
n              ingress register                                                ingress               top, at the elbow
n + 1          encoder port registers, slot delay line, discard counter        beat decode           top, elbow and column
n + 2          engine SRAM read (step 2 or a table read), port copy, queue     range encoders        top, encoder column
n + 3 to n + 8 engine SRAM reads, steps 3 to 8                                 range encoders        top, encoder column
n + 9          code registers, end of the slot delay line                      range encoders        top, encoder column
n + 10         broadcast register                                              broadcast             top band, above the column
n + 11         repeater register (drives ``slot_*``)                           broadcast             top band, above bank 3
n + 12         bank input register                                             bank head             bank, top edge
n + 13         entry vector, staging and enable writes, stage 0 SRAM read      bank head             bank, top
n + 14 + s     m[s] (s = 0 to 14), stage s SRAM write, stage s + 1 SRAM read   stride stages         bank column
n + 29         first half of the priority encoder                              bank tail             bank, bottom
n + 30         bank output register (drives ``win_*``)                         bank tail             bank, bottom edge
n + 31         capture registers                                               merge                 top, bottom band
n + 32         action SRAM read or write                                       action tables         top, below the elbow
n + 33         result register (drives ``result_*``)                           action tables         top, below the elbow
============== =============================================================== ===================== ===============================

This latency takes the two-cycle priority encoder and stays three cycles under the 36-cycle limit of the project's requirements.

Units
-----

Ingress and beat decode
~~~~~~~~~~~~~~~~~~~~~~~

The ingress register samples ``key_data`` with no logic in front of it. The discard decision is made on the bus, in front of the register's valid bit, and a beat is therefore judged at the edge that samples it. A beat is discarded when it is sampled one edge after the last accepted beat, or when its kind, table or stage is one that *Interface* lists as discarded. A discarded beat takes no slot and increments the discard counter at edge n + 1, which saturates as *Interface* gives (Discarded beats).

A read of the discard count takes the counter's value after edge n. It therefore counts the beats discarded before the read was sampled and none after it, which is the same order rule as for the tables. Reset clears the counter and the valid bit of the ingress register.

Range encoders
~~~~~~~~~~~~~~

``u_enc_sport`` encodes the source port and ``u_enc_dport`` the destination port. Each encoder contains a port register, a 16-bit root register that mirrors entry 128, four engines and a four-entry write queue. Each engine has one 256x32 SRAM with a copy of the 256 begin values in bits 15:0, with bits 31:16 written as zero. Each encoder keeps a round-robin pointer, and the two stay equal because they see the same searches.

A search loads the port register at n + 1 and is given to the next engine in round-robin order. Only search beats advance the pointer. In the cycle from n + 1 to n + 2 the port is compared with the root register, and the result selects the step-two address at the engine's SRAM, which is read at n + 2. Each later step compares the SRAM word with the port and selects the next address into the same SRAM, which is thus read at edges n + 2 to n + 8. The engine copies the port at n + 2, because the port register can take the next search at n + 3. The eighth compare bit completes the interval index i, and the code i XOR (i >> 1) is registered at n + 9. Entry 0 is never read by a search, and entry 128 is read from the SRAM only by table reads.

An engine receives a search at most once in eight edges, and its SRAM is therefore free at least at the edge between two searches (edge n + 1 of the later one, the root-compare cycle).

A begin-value write enters the queue at n + 2, and an entry-128 write also loads the root register at n + 2. Each engine applies the queued writes to its copy in queue order, one at each edge at which its SRAM is free. An entry leaves the queue when the fourth engine has applied it.

A begin-value read is served at n + 2 by the engine that is next in round-robin order, ahead of any write that engine has queued. The proofs below show that this engine is free at n + 2 and that its copy then holds all writes accepted before the read and none after it. The word waits in the encoder until n + 9 and rides in the slot to the banks.

Slot delay line and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot delay line carries the slot's valid, kind and the other fields that do not pass through an encoder, from n + 1 to n + 9, beside the engines. At n + 10 the broadcast register takes the codes from the engine of the slot and forms ``slot_kind``, ``slot_data`` and one ``slot_valid`` for each bank. The repeater register at n + 11, half way along the top band, drives ``slot_*`` to the four bank heads.

========================= ============== =========== ==========================
Beat                      slot_valid     slot_kind   operation (win_kind)
========================= ============== =========== ==========================
search                    all four banks 0 search    none
table 0 write             its bank       1 write     0
table 1 write             its bank       1 write     1
table 2 write             its bank       1 write     2
table 0 read              its bank       2 read      0
table 2 read              its bank       2 read      2
table 3 write             its bank       3 pass      2 (action write)
table 3 read              its bank       3 pass      3 (action read)
table 4, 5 or 6 read      bank 0         3 pass      1 (read data)
table 4 or 5 write        no bank        none        none
========================= ============== =========== ==========================

A begin-value write still takes its slot, which keeps the slots behind it at their edges.

Rule bank
~~~~~~~~~

The bank input register loads at t = n + 12. At t + 1 the entry vector register loads the vector that enters stage 0: the rule-enable register for a search, the staging register for a row write, all ones for a read, and the payload for a pass (data in bits 63:0, index in bits 71:64). Staging and enable writes take place at the same edge, 64 bits at a time.

Stage s reads its SRAM at n + 13 + s and loads ``m[s] = m[s-1] & (rd[s] | pass[s])`` at n + 14 + s, with m[-1] the entry vector. A search reads each stage s with address chunk s and has ``pass`` low throughout. A row read reads only its stage, at the row given in the slot, and has ``pass`` high at all other stages. A row write to stage s leaves its read cycle idle and writes the row given in the slot at n + 14 + s, one cycle after the read cycle, with the word held in m[s-1] beside the macro. That edge is free because slots are at least two edges apart, and the next slot reads stage s at n + 15 + s or later, after the write. Write and pass slots read no SRAM.

A key skew line of s registers brings chunk s to the address of stage s. The slot's kind, operation, stage, lane and row travel in a small control register beside each m[s]. The stage, skew and control registers are clock-gated by the slot valid at their stage. At full rate half the edges carry no slot, and the 3,840 vector bits are most of the bank's flops.

The tail holds a two-cycle priority encoder over the RULES match bits. At n + 29 it registers a hit flag and a 4-bit index for each of sixteen groups of sixteen rules. At n + 30 the output register takes the first group with a hit and forms the 8-bit index and the hit flag. A lane select beside it takes the slot's lane of m[14] for reads, with bits at or above RULES zero and the index zero, and lane 0 and bits 71:64 for passes. The output register drives ``win_*`` as *Interface* gives.

Merge and action tables
~~~~~~~~~~~~~~~~~~~~~~~

The capture registers take the four banks' ``win_*`` at n + 31. For a search the merge picks the lowest-numbered bank with ``win_hit``, forms the rule number and reads that bank's action SRAM at n + 32. An action write (``win_kind`` 2) writes row ``win_index`` of the table of the bank it crossed at n + 32, and an action read (``win_kind`` 3) reads it there. Read data (``win_kind`` 1) goes to the result register unchanged. The result register loads at n + 33.

Tables and registers
--------------------

================== ================================= ====================== ============ ============================
State              Size                              Place                  Reset        Access
================== ================================= ====================== ============ ============================
stage tables       15 per bank, 64 x 256 bits        bank column            kept         table 0
staging register   256 bits per bank                 bank head              kept         table 1, write only
rule enables       RULES bits per bank               bank head              cleared      table 2
action tables      4, 256 x 64 bits                  top, below the elbow   kept         table 3
begin values       4 copies per encoder, 256 x 16    top, encoder column    kept         tables 4 and 5
root registers     16 bits, one per encoder          top, encoder column    kept         loaded with entry 128
write queues       4 entries of 8 + 16 bits, one     top, encoder column    drained      none
                   per encoder
discard counter    16 bits                           top, beat decode       cleared      table 6, read only
engine pointers    2 bits, one per encoder           top, encoder column    engine 0     none
================== ================================= ====================== ============ ============================

Each pipeline register of the table in `Pipeline`_ carries a valid bit, which reset clears. The data of pipeline registers is not reset.

Programming
-----------

The stage SRAMs power up random, and a row write carries all 256 rules of its row. Software therefore keeps a copy of each row and programs rules in this order:

#. Write the begin values of tables 4 and 5, ascending with the index. Entry 0 counts as 0 for searches, whatever it holds.
#. Write the actions of table 3. Their order against the rules is free.
#. Clear the enables of the rules that are to be written or rewritten.
#. For each row of each stage, write the four lanes of the staging register and then the row.
#. Set a rule's enable only after all 64 rows of all 15 stages of its bank hold its bits.

A search that meets a rule while its rows are incomplete therefore cannot hit it.

Encoder write queue
-------------------

The three results below hold for beats accepted at least two edges apart. They are stated for one encoder, and both behave alike. They rest only on the behaviour E1 to E8, which the encoder must keep and which the assertions in the encoder check, together with the three results.

E1
   Accepted beats are at least two edges apart.
E2
   A search accepted at n loads the port register at n + 1 and goes to the next engine in round-robin order, counting search beats only. That engine's SRAM is read for it at edges n + 2 to n + 8 and at no other edge.
E3
   A write accepted at n enters the queue at n + 2, and loads the root register at n + 2 when its index is 128. An engine can apply it from edge n + 3.
E4
   At each edge at which its SRAM is free and it serves no read, an engine applies its oldest unapplied write, if it has one.
E5
   A read accepted at n is served at edge n + 2 by the engine that is next in round-robin order at n. An engine serves a read in preference to applying a write.
E6
   An entry leaves the queue at the edge at which the fourth engine applies it, and a new write can take the entry at a later edge.
E7
   From edge a + 3 of a reset (see `Reset`_) the encoder starts no search and serves no read, and the queue keeps its order. A write that the port register holds at a + 3 still enters the queue at that edge. An engine may complete at a + 3 an SRAM access set up before, and from a + 4 it applies one unapplied write at each edge.
E8
   From any state of the queue's registers, including the one at power-up, reset leaves no unapplied write at any engine within six edges.

A write is outstanding at an engine from the edge it enters the queue until the edge at which that engine applies it. o(e, t) is the number of writes outstanding at engine e just after edge t. Because beats are two edges apart, no write enters at edge x + 1 or x + 2 when x is the edge of a search or read.

**Lemma.** Let x be the edge of an accepted beat, and f the engine that is next in round-robin order at x. Then f is free at x + 1, and o(f, x + 1) = 0.

*Proof.* By induction over beat edges. Let m be the edge of f's last search. The three other engines each received a search after m, at distinct beat edges before x, so x ≥ m + 8, f's SRAM reads ended by m + 8 ≤ x, and f is free at every edge from m + 9 to x + 1. By the lemma at m, o(f, m + 1) = 0. There are at most (x - m) / 2 - 1 beats between m and x, three of them searches, so at most (x - m) / 2 - 4 writes enter between m + 1 and x + 1.

Suppose o(f, x + 1) > 0, and let t0 be the last edge at or before x + 1 with o(f, t0) = 0. If t0 ≤ m + 7, f has a write outstanding at each edge from m + 8 on and applies one at each of the x - m - 7 edges from m + 9 to x + 1 (E4, and no read takes these edges, by result 2 for the earlier reads). That is more than the writes that entered, which is a contradiction. If t0 ≥ m + 8, f is free from t0 + 1 on and applies one write at each of the x - t0 edges from t0 + 2 to x + 1, while the writes entering after t0 were accepted from t0 - 1 to x - 2, at most (x - t0 + 1) / 2 of them. For t0 ≤ x - 1 that leaves none outstanding, and for t0 = x none enters at x + 1, which again contradicts the assumption. If f has made no search since the last reset, the same count runs from the end of that reset, where o(f) = 0 by result 3 or E8.

**Result 1 (the queue never overflows).** o(e, t) ≤ 3 for every engine and edge, so at most three entries are in use after any edge. With E6 an entry retired at an edge and a write entering at the same edge need a fourth entry, which the queue has.

*Proof.* Let m be the edge of a search of engine e. By the lemma, o(e, m + 1) = 0. Writes that enter during e's reads, at edges m + 2 to m + 8, were accepted at m + 2, m + 4 or m + 6, so o(e) ≤ 3 up to m + 8. Between its searches e is free. At each free edge it applies one write when it has one (a read never takes such an edge, by result 2), and at most one write enters in any two consecutive edges, so o(e) never rises above its value at m + 8, or above 1 when it has fallen to 0.

**Result 2 (a search or read always finds a clean copy).** A search accepted at x is given to the engine f of the lemma, which by x + 1 has applied every write accepted before x, before its first SRAM read at x + 2. Writes accepted after x enter at x + 4 or later and cannot reach f's SRAM during its reads at x + 2 to x + 8 (E2). The root register holds the writes accepted up to x - 2, loaded at x or earlier, and none accepted after x, for the root compare in the cycle from x + 1 to x + 2.

A read accepted at x finds f free at x + 2, since the next search is accepted at x + 2 at the earliest and reads from x + 4. At x + 2, f has applied every write accepted before x and none after, because the first later write enters at x + 4. The read is served there by f (E5). Since f has no outstanding write at that edge, a read never delays a write.

**Result 3 (reset leaves the four copies equal).** At the end of a reset each copy holds, for each entry written since power-up, the value of the last write to that entry accepted at or before edge a + 1, and the root register holds the value of the last such write to entry 128. Writes accepted at a + 2 or later leave no trace.

*Proof.* A write accepted at a + 1 or earlier has entered the queue and loaded the root register by a + 3 (E3, E7). A write accepted at a + 2 would enter at a + 4, when its slot has been removed from the port register at a + 3, and later beats are discarded. At a + 3 each engine has at most three writes outstanding (result 1). From a + 4 each idle engine applies one per edge (E7), and by a + 6 each engine has applied the writes accepted up to a + 1 and no later one, in the order of the queue. Because all four engines apply the same writes in the same order, they agree on each written entry. Entries never written keep their power-up values, which may differ between copies, and software must write each entry it relies on.

Reset
-----

``rst_n`` passes a two-flop synchronizer in a wrapper, and the slice has one functional clock domain. The synchronized reset is registered once more before it fans out to the top's registers, and once more at each bank's head, so that no reset net has to cross the die or the 712 um bank column in the cycle in which it is sampled. With a the first edge at which the synchronizer samples ``rst_n`` low and j the first at which it samples it high again, the top is in reset at edges a + 3 to j + 2, and the banks at a + 4 to j + 3. Beats sampled at a + 3 to j + 2 are discarded without being counted.

A table access is driven by registers loaded at the edge before it. An access of a slot that reset removes therefore still takes place at the first reset edge of its level (a + 3 at the top, a + 4 in the banks), and none after it. No SRAM chip enable is gated by reset, which keeps the reset nets off the paths into the macros.

Reset removes the slots in flight, clears the rule enables, the discard counter, the round-robin pointer and the valid bits, and drains the begin-value write queues into all copies. It keeps the stage tables, the staging registers, the action tables, the begin-value copies and the root registers. The root registers have no reset because the copies of entry 128 that they mirror have none.

A table write that reset interrupts either takes place whole or not at all. A write sampled at edge n leaves the following.

================================ ======================= ======================================================
Write                            Takes place when        Otherwise
================================ ======================= ======================================================
begin value (table 4 or 5)       n ≤ a + 1               no copy and no root register changes
action (table 3)                 n ≤ a - 29              the row keeps its old action
staging lane (table 1)           n ≤ a - 9               the lane keeps its old bits
rule enables (table 2)           any n                   cleared by reset in either case
stage row s (table 0)            n ≤ a - 10 - s          the row keeps its old word
================================ ======================= ======================================================

After a reset software rewrites all four staging lanes before the next row write, and rewrites any row, action or begin value whose write it cannot be sure of (table above) before enabling the rules that use it.

In the shortest reset that *Interface* allows (Reset) the top sees at least six reset edges (a + 3 to a + 8), because ``rst_n`` is asynchronous and the synchronizer can miss the first and the last of its edges. In operation the drain needs four of them, three for the writes outstanding at an engine (result 1) and one for an SRAM access set up before reset was seen, since reset is kept out of the encoder loop's address select. At power-up the queue registers hold arbitrary values, and E8 bounds that drain at six edges. The banks need one reset edge. In the test modes ``rst_n`` is held high, and the synchronizer flops, which are scanned, take their state from the patterns.

Memories
--------

================= ============== ===== ================================ ===========================================
Macro             Size (um)      Count Place                            Contents
================= ============== ===== ================================ ===========================================
fakeram7_64x256   33.25 x 46.80  60    one column of 15 in each bank    match bits of one stride stage
fakeram7_256x32   8.36 x 42.00   8     top, column along the notch      begin values, one copy per engine
fakeram_256x64    16.72 x 42.00  4     top, below the elbow             actions, one SRAM per bank
================= ============== ===== ================================ ===========================================

Each macro sits behind a wrapper module, with a behavioural model written for the project. The wrapper holds chip enable and write enable low while the sampled scan enable of its domain is high, which keeps the SRAMs idle in shift. The edges after a scan test, before a reset takes hold, run from scan data in the registers that drive the macros and the encoder write queue. A scan test therefore leaves the tables undefined, and software rewrites them all after it. No macro has a write mask, and writes are full words. All pins lie on the left edge on M4.

The Liberty views of the macros are typical only (clock-to-output 218 ps, setup 50 ps, hold 50 ps), and sign-off derates them by 10%: the clock-to-output to 196 ps early and 240 ps late, and the setup and hold times to 55 ps. Each figure below that uses them is an estimate until the macros have corner views.

SRAM power for IR
~~~~~~~~~~~~~~~~~

The project's requirements give 2.5 mW for a 64x256 and 1.5 mW for a 256x32 or 256x64 read in each cycle, and 0.1 mW idle, as in shift. A macro accessed (read or written) in a fraction a of the cycles is charged ``0.1 + (P - 0.1) a`` mW, with P the full-rate figure. The IR runs take a for each macro from the activity of the workload run. At full rate the rates follow from the beat spacing.

================= ===== ================================================ ========== ========== ===========
Macro             Count Access rate a at full rate                       Each (mW)  Total (mW) Shift (mW)
================= ===== ================================================ ========== ========== ===========
fakeram7_64x256   60    1/2, one search every two cycles                 1.30       78.0       6.0
fakeram7_256x32   8     7/8, seven reads for each of its searches        1.325      10.6       0.8
fakeram_256x64    4     1/8 on average, one read per hitting search      0.275      1.1        0.4
total             72                                                                89.7       7.2
================= ===== ================================================ ========== ========== ===========

The action total does not depend on how the hits spread over the banks, since the four tables together take at most one read every two cycles. A bank's stage SRAMs draw 19.5 mW and the top's 11.7 mW.

Clocks, modes and test
----------------------

The modes and the clock on ``clk`` in each are given in *Interface* (Test modes). In func all domains run on ``clk``. In shift and capture each domain runs on its phase of the shift ring, ``shift_top`` for the top and ``shift_bank0`` to ``shift_bank3`` for the banks.

In the test modes a one-hot ring of five flops, clocked by ``clk``, divides the test clock by five. The first flop is set when the first four are clear, so the ring starts by itself and recovers from any state. It is held clear while ``test_mode`` is low, which takes one edge of ``clk`` after power-up. The ring flops are not scanned, because they make the shift clocks.

=============== ============ ===============================
Clock           Ring flop    Drives
=============== ============ ===============================
shift_top       0            the top's tree, ``scan_phase``
shift_bank<k>   k + 1        bank k's ``clk`` port
=============== ============ ===============================

The phases rise and fall at the edges that *Interface* gives (Test modes). Each ring output drives a clock buffer, where its generated clock is defined, and a clock mux behind a wrapper, which ``test_mode`` switches between ``clk`` and the phase. Because ``test_mode`` changes only while ``clk`` is stopped, the muxes switch without a glitch. Because each path between the top and a bank starts and ends at a register beside the boundary, neighbouring phases leave at least 1 ns of setup and of hold on these paths in shift and capture. Each phase clocks its domain in capture as in shift. The top's registers are balanced to the banks' in functional mode, and each phase reaches its domain's mux over a separate path, from the ring in the band below the banks to the top's mux at the clock port or a bank's mux below its bank. The clock tree step therefore delays each bank's phase ahead of its mux until the phase trails ``clk`` at the mux output by as much as the top's does. The top and the banks thus keep their functional balance in the test modes, offset by the phase step.

``scan_en`` is sampled by an unscanned flop on the top's domain clock. Its output drives the bank ``scan_en`` ports, and each bank samples it again with an unscanned flop on its clock. In each domain the internal scan enable is that flop's output AND ``test_mode``, and it drives the scan flops, the test enables of the clock gates and the SRAM wrappers. Because ``scan_en`` is low in functional mode, both flops hold zero when ``test_mode`` rises. The first edge of each domain in the test modes therefore captures, and shifting starts one edge later at the earliest. A change of ``scan_en`` takes effect in each domain at the edge that *Interface* gives (Test modes), and all domains make the same number of shift cycles. The paths from ``scan_en`` to these flops and from the flops to about 5,700 scan enables in a bank are timed in shift and capture.

``scan_phase`` carries ``shift_top`` as it leaves the ring. It is high for one period of the test clock from each rising edge of ``shift_top`` and low in functional mode. The scan controller samples it on its test clock to find the top's edge among the five. It is timed as data on ``test_clk``, from the mean clock arrival at the ring flops, to the budget that *Interface* gives (Test modes). The test-mode ports are timed against ``shift_top`` at the mean clock arrival of the top's registers, as the functional ports are against ``clk``, for a rising edge there at T. The ports are not timed from ``scan_phase`` itself, because the phase leaves the ring about 600 ps ahead of the top's registers.

================================ ================================== =========================================
Ports                            Register                           Timing
================================ ================================== =========================================
key_*, scan_en, scan_in[35:32]   top, on shift_top                  driven after T, captured at T + 5 ns
scan_in[8 k + 7 : 8 k]           first flop of bank k's chains      driven after T, captured at T + k + 1 ns
result_*, scan_out[35:32]        top, on shift_top                  launched at T, sampled at T + 5 ns
scan_out[8 k + 7 : 8 k]          last flop of bank k's chains       launched at T + k + 1 ns, sampled at T + 5 ns
================================ ================================== =========================================

All registers are scan flops except the ring and the two kinds of scan-enable flops. Chains are stitched by location after placement, and the stitching swaps plain flops for SDFH scan flops, whose QN output inverts the chain. Each bank has 8 chains of 727 or 728 flops that begin and end beside its tail. The top has 4 chains of 479 flops. Chain lengths within a level differ by one flop at most, and no chain leaves its clock domain. The scan ports stand in the RTL with ``scan_out`` tied low. Clock gates are ICG cells behind a wrapper, with their test enable on the internal scan enable.

Floorplan
---------

The die is an L whose bounding box is a square of side S. S is the bank height and a 24 um band above the heads and below the tails, rounded up to a multiple of 3.24 um so that the notch corner falls on whole sites and rows, which gives S = 761.4 um. A band carries the 376 slot wires or the 304 winner wires on M4 and M6, which have 875 tracks in 24 um. The notch is the region x ≥ 2S/3, y ≥ S/2, with coordinates from the lower-left corner, and the L covers 5/6 of the square (483,100 um2). Data moves in a U. Keys enter on the notch's inner edges near the elbow, climb the encoder column left of the notch, cross the top band to the bank heads, run down the banks, and return along the bottom band to the action region below the elbow.

=================== ============================================= ==============================================================
Region              Extent (S = 761.4 um)                         Contents
=================== ============================================= ==============================================================
banks               x from 8.2 to 328.9 um, y from 24.0 to 737.4  four banks in R0, side by side with 11.1 um channels
top band            above the banks, up to x = 2S/3               broadcast and repeater registers, horizontal top wiring
bottom band         below the banks, across the whole width       capture registers, horizontal top wiring
encoder column      centred 50 um left of x = 2S/3, from          eight 256x32 macros, the engines and delay line on their left,
                    y = S/2 + 24 um upward                        ingress and beat decode at the foot
action column       from x = 2S/3 + 2 um, from the banks' foot    four 256x64 macros, with the merge and the result register
                    upward                                        on their left
middle              x from 329 um to the two columns              rest of the top logic, ring, synchronizer, clock muxes
under the notch     right of the action column, y below S/2       decap only, with a corner left open for the ingress registers
=================== ============================================= ==============================================================

Each bank is a rectangle of 71.82 x 713.34 um at 54 ± 1% utilization. Its fifteen macros stand in one column on its right side, stage 0 at the top, with their pins facing the cell strip on its left. The encoder and action macros are in columns in R0 with their pins facing the logic on their left, and the four macros of each encoder are adjacent. Macros in a column stand 0.096 um (two M4 tracks) apart, because the M4 obstruction of a macro counts as wide metal, which needs 72 nm of spacing, and the first pin of the macro above an abutted one lies 48 nm from it. Bank origins lie on a 0.432 um grid, which puts the banks' M5 pins on the top's tracks and their edges on whole sites, and the pitch nearest to an 11 um channel gives 11.1 um. The channels stay at 12 um at most, because wider ones only lengthen the band wires. Utilization means standard cells, taps and macros over the core area of a level, and the floorplan check measures it.

Over a bank the top routes only vertically, on M7, and horizontal top wires run in the top band, the bottom band or the middle region. Bank pins are on M5 on the bank's top and bottom edges.

=============================================== =========================================================
Pins                                            Side
=============================================== =========================================================
key_valid, key_data (129)                       the notch's inner edges, near the elbow
result_* (77)                                   bottom edge, below the elbow
clk, rst_n, test_mode, scan_en, scan_phase      bottom edge, between the banks and the result pins
scan_in[35:32], scan_out[35:32]                 bottom edge, beside the result pins
scan_in and scan_out of bank k's chains          bottom edge, below bank k
bank slot_*, rst_n                              bank top edge
bank win_*, clk, test_mode, scan_*              bank bottom edge
=============================================== =========================================================

Near the elbow means within 50 um of it, which holds the 40 um corner kept open for the ingress registers.

The power grid has M1 and M2 rails and M5 and M6 straps in both levels, with M5 straps across the macros' M4 supply pins. A bank's supply pins are its M6 straps. At the top, M7 straps land on the banks' M6, and M8 and M9 form a mesh at 6.25 um, an eighth of the bump pitch, that carries supply alone. A macro grid covers the encoder and action SRAMs with M5 straps at 0.96 um and M7 straps at 2.16 um and vias down to their M4 pins, and M5 and M7 are denser over the encoder logic. The encoder column stands between two bump columns, because fed from the west only it dropped 21 mV. Bumps sit on the M9 mesh on a 50 um pitch over the whole L, alternating VDD and VSS (175 sites), and they are the feed points for IR drop.

Sizes and margins
-----------------

Area
~~~~

A bank's fifteen macros take 15 x 33.25 x 46.80 = 23,341 um2, and its cells and taps about 3,700 um2 for the 21,000 cells planned. The macro column is 703.3 um tall (15 macros of 46.80 um and 14 gaps of 0.096 um), and a band of rows of 4.4 um above and below it sets the core height at 712.26 um (2,638 rows). The floorplan sizes the core width for 52.6% utilization at the scan netlist, because placement repair, the tree and hold repair add about 1.4 points and the 54% is the routed figure. With the measured cell area that gives a core of 70.74 um, and with a margin of two rows on each side a bank of 71.82 x 713.34 um. The top's twelve macros take 5,618 um2.

The registers alone give about 5,700 flops in a bank: 3,840 in the stage vectors, 630 in the key skew line, 768 in the entry vector, staging and enable registers, and the rest in the control registers, priority encoder and ports. The top was planned at about 2,600 and has 1,922. Cell counts are taken at the first synthesis against the planned 21,000 per bank and 12,000 at the top. Sign-off is given twice the planned counts as the levels' sizes (42,000 cells for a bank and 24,000 at the top), and the synthesized netlist may hold 1.5 times that size, buffers and ties aside.

Timing
~~~~~~

Gate delays are RVT at SS, with 5% OCV on the data path, 30 ps setup uncertainty and a flop clock-to-output of 80 ps (100 ps for the result register, which drives the port load). Figures are in ps, against 941. Sign-off holds each pin to the kit's Liberty limits of slew (320 ps) and capacitance at SS, and each clock pin to 60 ps of slew at TT.

============================ ======================================================================= ======= ======
Path                         Sum                                                                     Total   Slack
============================ ======================================================================= ======= ======
encoder loop (estimate)      240 SRAM (derated) + 250 compare + 100 select + 40 wire + 55 SRAM        745     196
                             setup + 30 uncertainty + 30 OCV
first step (estimate)        80 port register + 250 compare + 100 select + 40 wire + 25 OCV + 90     670     271
                             SRAM clock offset + 55 + 30
stride stage (estimate)      240 SRAM + 45 OA21 + 40 wire + 36 setup + 30 + 15 OCV                   406     535
priority encoder             700 to 900 in one cycle in RVT, so two cycles of about half each        450     491
broadcast hop, up to 450 um  80 + 405 repeated wire (0.9 ps/um) + 36 + 30 + 25 OCV                   576     365
key input                    330 input delay + 100 buffer and wire + 36 + 30 (data bits)             496     445
result output                100 clock-to-output + 50 buffer + 470 output delay + 30 + 30 OCV        680     261
============================ ======================================================================= ======= ======

Because the encoder loop launches and captures at the same macro, the SRAM clock offset does not enter it. The stride stage gains the offset, because its register's clock is the delayed one. The slack of the result output is what remains for the result register's clock latency. The key input slack holds the few gates of the discard decision, and the path also gains the ingress register's clock latency.

Port budgets
~~~~~~~~~~~~

A budget counts from the mean clock arrival at the level's registers on the clock named, and is in ps. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs carry 10 fF. The top's wires are taken at 0.9 ps/um with repeaters, and 60 ps covers the clock skew across the bank boundary, because each level keeps its port registers within 30 ps of its mean. The scan controller lies within 100 um of the slice's pins (90 ps of wire) and launches and samples on the top's phase.

====== ==================== =============== ============ ===== ===== ===========================================================
Level  Ports                Modes           From         Max   Min   Reason
====== ==================== =============== ============ ===== ===== ===========================================================
slice  key_*                func            clk          330   0     parser beside the key pins (key input above)
slice  result_*             func            clk          470   0     action stage two blocks away (result output above)
slice  scan_in*             all             clk,         300   0     controller: 90 out, 100 clock-to-output, 90 back
                                            shift_top
slice  scan_out*            all             clk,         150   0     90 wire, 50 setup at the controller
                                            shift_top
slice  key_*, scan_en       shift, capture  shift_top    300   0     as scan_in*
slice  result_*             shift, capture  shift_top    150   0     as scan_out*
slice  rst_n                all             none         941   none  asynchronous into the synchronizer, only its wire is bounded
bank   slot_*               func            clk          250   20    repeater register up to 100 um away: 100 clock-to-output, 90 wire, 60 skew
bank   rst_n                func            clk          320   20    one top register for four heads up to 170 um away: 100, 153 wire, 60 skew
bank   scan_en              func            clk          450   20    the top's sampler up to 300 um away: 100, 270 wire, 60 skew
bank   win_*                func            clk          600   0     capture up to 450 um away: 405 wire, 80 first-hit logic, 36 setup, 60 skew
bank   scan_in*             func            clk          630   0     the controller's 300, 270 wire, 60 skew
bank   scan_out*            func            clk          480   0     270 wire, the controller's 150, 60 skew
====== ==================== =============== ============ ===== ===== ===========================================================

The least launch into a bank at FF is a flop's clock-to-output (about 35 ps) and one repeater (10 ps), less the top's lead over the bank's mean (up to 25 ps, because the levels are balanced at SS), which gives the 20 ps minimum. The bank's ``slot_*``, ``rst_n`` and ``scan_en`` are taken at 150 ps of input transition, the slew at which the top's repeaters drive them at SS. In shift and capture the bank's clock is its phase, and each bank budget grows by 4,000 ps, because a path between the top and a bank has 1 ns of the 5 ns phase. The budget of ``scan_phase`` is in *Interface* (Test modes).

SRAM clock offset
~~~~~~~~~~~~~~~~~

A bank has 3,960 SRAM input pins (15 macros of 6 address, 256 data, chip enable and write enable). Two hold buffers on each would take about 515 um2, or 14% of the bank's cell area, against the 10% limit. The SRAM inputs therefore meet hold mostly through the clock tree. Each SRAM clock pin branches from the tree that clocks the registers beside it, and the delay goes on the register side. The clock latency that is not common to an SRAM and a register driving it is called x.

At FF, with 5% derate on the branches that are not common, 8 ps hold uncertainty and the macro's hold of 55 ps after its derate, the hold check at an SRAM input with offset d reads 0.95 (d + x + c) ≥ 1.05 x + 55 + 8, where c is the fastest clock-to-output of a driving flop (35 to 50 ps). The offset must therefore be at least (55 + 8 - 0.95 c + 0.1 x) / 0.95 ps, and x enters only through the derate, at about 0.1 ps of offset for each picosecond. Where the tree gives less offset, hold repair pads the SRAM input.

The budget for x is 250 ps at FF. It follows from the least offset that the trees give. At x = 250 ps and c = 35 ps the hold check asks an offset of at least 57.6 ps. In rebuild-3 and rebuild-4 the slice's tree gives at least 58.0 ps at FF on every one of its 1,640 register-to-SRAM pairs, and in rebuild-5 at least 58.8 ps, with x up to 124.8 ps, and the bank's at least 20.7 ps with x up to 168.2 ps, so the bank's SRAM inputs meet hold partly through hold buffers. In setup the first step pays the offset and the same derate on x at SS, where both are larger than at FF. That cost is not derived here but timed by sign-off, whose setup at every SRAM pin decides it. The budget was first 50 ps, which the routed bank missed on 112 of 3,960 pairs (the address and enable registers outside each macro's leaf net), and then 200 ps, which the slice's tree missed on 168 of its 1,640 pairs, up to 228.3 ps at one encoder SRAM whose clock the tree takes from another branch. With the SRAM setup and hold times at 55 ps the hold buffers are 3.43% (bank) and 5.49% (slice) of the cell area, and sign-off's setup and hold meet at every SRAM pin in every mode and at every corner in the bank and in the slice's slack check (rebuild-4 and rebuild-5). The measured x, offsets and hold-buffer shares are in the run records (``runs/slice-final-4.rst`` to ``runs/slice-final-7.rst``, ``runs/rebuild-2.rst`` to ``runs/rebuild-5.rst``). They rest on the typical-only SRAM views and are estimates.

Power and IR drop
~~~~~~~~~~~~~~~~~

The 72 SRAMs take about 90 mW at workload power, and the top's logic and clocks about 65 mW. The slice with its four banks takes about 337 mW at the functional workload in sign-off, or 0.70 W/mm2 over the L, an estimate because the SRAMs' power rests on their typical views. The project's requirements allow 3% static drop at 1.25 times workload power, which is 2.4% at workload power because the drop scales with current. The drops of the top grid and of a bank grid add at the bank's cells. The top's grid carries the current of the whole slice from the bumps down to the banks' M6 straps, while a bank's grid carries only the bank's current from those straps to its rails. The split therefore gives the top 1.8% and each bank 0.6%.

Hold buffers stay under 10% of cell area, and SLVT cells under 32% of cells. The SRAM clock offset keeps the largest hold need out of buffers, and with the two-cycle priority encoder the SLVT share is expected near 5%. Both are measured by the target checks of *Verification*.

Status
------

The RTL is frozen at commit 0af9d8b, the last commit that changed ``rtl/`` or ``macros/`` before the first full pass. From the freeze on, the coverage check runs in CI with the bench and the mutant check. Coverage must reach 90% of lines and 90% of branches, and the benches must catch 26 of 30 mutants drawn over all modules and 14 of 20 drawn from control logic. A later RTL change needs a reason from a run report or a failing test, and is listed here with it. The budgets above are estimates derived by hand. The encoder loop measured +6.0 ps after placement (slice-place-1), not the 196 ps estimated, and it sets the slice's worst setup (at an encoder SRAM's chip enable). The measured slacks are in ``runs/index.rst``.

.. list-table::
   :header-rows: 1

   * - Change after the freeze
     - Reason
   * - The encoder assertions start at the first reset (``encoder_engine``, ``range_encoder``).
     - The sign-off netlist simulation starts each flop at a random value, and the assertions fired at the first edge, before any reset. The logic is unchanged. The bank's synthesized netlist is identical, and the slice's came out with 7,634 cells against 7,601, since synthesis does not give the same netlist for a different form of the same logic.
