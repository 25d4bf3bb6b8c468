Interface
=========

The slice ``acl_slice`` takes beats on a 128-bit key bus and returns result beats on a 64-bit result bus. Search beats are classified against the rules of four rule banks (``acl_bank``, instances ``u_bank0`` to ``u_bank3``). Configuration beats on the same bus write and read every table.

Slice ports
-----------

=============== ========= ======= =====================================================================
Port            Direction Width   Description
=============== ========= ======= =====================================================================
clk             in        1       core clock (941 ps) in functional mode, test clock (1.0 ns) in test modes
rst_n           in        1       reset, active low, synchronized inside
key_valid       in        1       beat valid
key_data        in        128     beat
result_valid    out       1       result beat valid
result_read     out       1       result beat answers a table read
result_hit      out       1       search matched a rule
result_rule     out       10      number of the matching rule
result_data     out       64      action of the matching rule, or read data
test_mode       in        1       selects the test clocks (changed only while clk is stopped)
scan_en         in        1       scan shift enable, sampled on the top's shift phase
scan_in         in        36      scan chain inputs
scan_out        out       36      scan chain outputs
scan_phase      out       1       the top's shift phase, forwarded for the scan controller
=============== ========= ======= =====================================================================

In functional mode every input and output except ``rst_n``, ``test_mode`` and the scan ports is timed by ``clk``. Inputs are sampled on the rising edge. There is no back-pressure in either direction.

Beats
-----

A beat is presented for one cycle with ``key_valid`` high. Its kind is in ``key_data[127:126]``.

===== ============ ================================================
Kind  Name         Effect
===== ============ ================================================
0     search       classifies a key and returns one result beat
1     table write  writes one table entry and returns nothing
2     table read   reads one table entry and returns one result beat
3     reserved     discarded and counted
===== ============ ================================================

Search beat
~~~~~~~~~~~

============== ===========================
Bits           Field
============== ===========================
31:0           source IPv4 address
63:32          destination IPv4 address
71:64          protocol
87:72          source port
103:88         destination port
105:104        port tag
125:106        ignored
============== ===========================

Configuration beat
~~~~~~~~~~~~~~~~~~

============== ======================================================
Bits           Field
============== ======================================================
63:0           write data (ignored in a read)
103:96         index (row of a stage table in bits 101:96)
109:108        lane (64-bit lane of a 256-bit word)
115:112        stage (0 to 14)
117:116        bank
123:120        table
============== ======================================================

Every other bit is ignored. Fields that a table does not use are ignored too.

Tables
------

===== ======================== ======= ======================= ===================================================
Table Name                     Access  Address fields          Contents
===== ======================== ======= ======================= ===================================================
0     stage row                write,  bank, stage, row;       256-bit match word of one row of one stage SRAM.
                               read    lane for a read         A write copies the bank's staging register into
                                                               the row. A read returns bits 64 lane + 63 to
                                                               64 lane of the row.
1     staging register         write   bank, lane              bits 64 lane + 63 to 64 lane of the bank's 256-bit
                                                               staging register
2     rule enable              write,  bank, lane              bits 64 lane + 63 to 64 lane of the bank's 256-bit
                               read                            rule-enable register
3     action                   write,  bank, index             64-bit action of rule (bank, index)
                               read
4     source-port begin values write,  index                   16-bit begin value of entry index, in bits 15:0
                               read
5     destination-port begin   write,  index                   as table 4, for the destination port
      values                   read
6     discard count            read                            saturating 16-bit count, in bits 15:0
===== ======================== ======= ======================= ===================================================

Read data is returned in ``result_data``, zero-extended. A read of the discard count returns the count of beats discarded before the read beat was sampled. Rule bits at or above RULES (the rules per bank, 256 in this build) read as zero.

The stage tables, the staging registers, the action tables, the begin-value tables and the begin-value root registers are not reset, and power up unknown. Software must write every entry it relies on. Reset clears the rule enables and the discard count.

Discarded beats
---------------

A beat is discarded, and the discard count is incremented (saturating at 65,535), when it is:

- sampled one rising edge after an accepted beat,
- of the reserved kind,
- a configuration beat to tables 7 to 15,
- a read of table 1 or a write of table 6,
- a beat to table 0 with stage 15.

A beat that is not discarded is accepted. A beat sampled one edge after a discarded beat is judged only against the last accepted beat. Beats sampled while the slice is in reset are discarded and not counted.

Search
------

The 90-bit search key K is formed from the search beat:

============== ==============================
Bits of K      Field
============== ==============================
31:0           source IPv4 address
63:32          destination IPv4 address
71:64          protocol
79:72          source-port code
87:80          destination-port code
89:88          port tag
============== ==============================

A port code is found in the port's begin-value table (B) by an eight-step binary search. Step one compares the port with B[128]. Each later step compares the port with the entry whose upper bits are the compare results so far, followed by a one and then zeros. A compare result is one when the port is greater than or equal to the begin value (unsigned). The eight results, first step in bit 7, give the interval index i, and the code is i XOR (i >> 1). Entry 0 is never compared. With begin values in ascending order and B[0] taken as 0, i is the largest index whose begin value is at most the port ("LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A).

Chunk s of the key (s from 0 to 14) is K[6 s + 5 : 6 s]. Rule r of bank b matches when its enable bit is set and, for every stage s, bit r of row chunk s of stage table s of bank b is one. The winner is the match with the lowest rule number 256 b + r.

=============== ======================== =========
Output          Hit                      Miss
=============== ======================== =========
result_read     0                        0
result_hit      1                        0
result_rule     256 b + r                0
result_data     action of rule (b, r)    0
=============== ======================== =========

A read returns ``result_read`` high, ``result_hit`` low, ``result_rule`` zero and the data in ``result_data``. While ``result_valid`` is low, every other result output is zero.

Latency and order
-----------------

Every accepted search or read returns exactly one result beat, in beat order, L = 33 cycles after it. A beat sampled at rising edge n gives a result beat that is driven from just after rising edge n + 33 until rising edge n + 34, so the receiver samples it at edge n + 34.

Because each table is accessed when the beat's slot reaches it, a search or read sees every write accepted before it and none accepted after it. No other ordering rule exists, and no two accesses can meet on one entry in one cycle.

========================================= =========================
Event                                     Rising edge
========================================= =========================
beat sampled, discard decision            n
begin-value write enters the write queue  n + 2
root register written, begin value read   n + 2
staging or enable register written        n + 13
stage s table written or read             n + 14 + s (write), n + 13 + s (read)
action table written or read              n + 32
result beat driven                        n + 33
========================================= =========================

Every accepted beat must come at least two cycles after the previous accepted beat. The parser keeps this for configuration beats as well as keys.

Reset
-----

``rst_n`` passes a two-flop synchronizer, and the synchronized reset is then registered once more near each group of registers that it resets, so that no reset net has to cross the die in one cycle. Because the slice has one functional clock domain, this reset covers the whole slice. Let a be the first rising edge at which ``rst_n`` is sampled low. The top's registers are reset at every edge from a + 3. The banks' registers are reset from a + 4, one edge later, because each bank registers its reset port once more at its head. Let j be the first rising edge at which ``rst_n`` is sampled high again. Beats sampled at edges a + 3 to j + 2 are discarded without being counted, and the beat sampled at edge j + 3 is judged as usual.

``rst_n`` must stay low for at least 8 rising edges of ``clk``. In that time the begin-value write queues are drained into every copy.

Reset removes every slot in flight. A table access is driven by registers that were loaded at the edge before it, so an access of a removed slot takes place if it falls at or before the first reset edge of its level, a + 3 for the top's tables and a + 4 for the banks' tables, and not after it. A result beat driven after an edge up to a + 2 is delivered, and none after it until new beats return. A begin-value write that enters its write queue at or before edge a + 3 (sampled at or before edge a + 1) reaches all four copies, because the queue is drained before its pointers are cleared. A later one reaches none. Each table write is atomic.

Reset clears the rule enables, the discard count and every pipeline valid bit. It keeps the stage tables, the staging registers, the action tables, the begin-value tables and the root registers.

Test modes
----------

================ ========== ======== ============================================================
Mode             test_mode  scan_en  Clock on clk
================ ========== ======== ============================================================
func             0          0        clk, 941 ps
shift            1          1        test_clk, 1.0 ns
capture          1          0        test_clk, 1.0 ns
================ ========== ======== ============================================================

In the test modes a ring of five flops divides the test clock by five into five phases of 5.0 ns. The top shifts on ``shift_top``, and bank k shifts on ``shift_bank<k>``, k + 1 ns after ``shift_top``. Each phase is high for 1 ns. The ring is held clear while ``test_mode`` is low, which needs at least one rising edge of ``clk`` in functional mode after power-up. ``shift_top`` first rises at the first rising edge of ``clk`` after ``test_mode`` rises, and bank k's phase first rises at edge k + 2. ``scan_phase`` carries ``shift_top`` as it leaves the ring. It is high for one period of the test clock from each rising edge of ``shift_top`` and low in functional mode. It is data on the test clock, launched at the ring flops' mean clock arrival and due 150 ps before the next edge, and marks the top's edge for the scan controller. Scan inputs, ``scan_en`` and ``key_*`` are timed against ``shift_top`` at the mean clock arrival of the top's registers in the test modes, as ``result_*`` and ``scan_out`` are, in the same way as the functional ports are against ``clk``.

``key_valid`` must be low in the test modes, and the result outputs are undefined there. The SRAMs keep their contents through the shift itself, because their enables are held low while the sampled scan enable is high. The edges after a scan test, before a reset takes hold, run from scan data and may write any table. Software therefore resets the slice and rewrites all tables after a scan test. ``scan_en`` must be low while ``test_mode`` changes, so the first edge of each domain after ``test_mode`` rises captures. ``scan_en`` is sampled at each rising edge of ``shift_top``. ``rst_n`` is held high in the test modes, and the synchronizer flops take their state from the scan patterns. A change sampled at top edge T takes effect in the top from its next edge (T + 5 ns) and in bank k from its edge at T + k + 6 ns, so all domains make the same number of shift cycles. While the sampled scan enable is high, the chip enable and write enable of all SRAMs are held low.

======================= ====================================
Scan port bits          Chains
======================= ====================================
scan_in[8 k + 7 : 8 k]  bank k, chains 0 to 7 (k from 0 to 3)
scan_in[35:32]          top, chains 0 to 3
======================= ====================================

``scan_out`` is arranged alike. In the RTL the chains are not yet stitched and ``scan_out`` is low.

Bank ports
----------

The bank is internal to the slice. Its ports are given here for the hardened block.

=============== ========= ======= ==========================================================
Port            Direction Width   Description
=============== ========= ======= ==========================================================
clk             in        1       clk in functional mode, the bank's shift phase in test modes
rst_n           in        1       synchronous reset, active low, registered at the top
slot_valid      in        1       slot valid for this bank
slot_kind       in        2       0 search, 1 bank write, 2 bank read, 3 pass
slot_data       in        90      search key K, or configuration fields
win_valid       out       1       output slot valid
win_kind        out       2       0 search, 1 read data, 2 action write, 3 action read
win_hit         out       1       a rule matched
win_index       out       8       lowest matching rule, or action table row
win_data        out       64      read data or action write data
test_mode       in        1       test mode, static
scan_en         in        1       scan enable, registered on shift_top at the top
scan_in         in        8       scan chain inputs
scan_out        out       8       scan chain outputs
=============== ========= ======= ==========================================================

``slot_*`` are driven by the top's repeater register, and ``win_*`` by the bank's output register. A slot sampled by the bank's input register at edge t leaves on ``win_*`` from edge t + 18. A search is valid at all four banks. A configuration beat is valid only at the bank it addresses. A read of a begin-value table or of the discard count crosses bank 0 as a pass slot. Action beats cross the bank whose number is the table's. Begin-value writes cross no bank.

Configuration fields of ``slot_data``:

============== =============================================================
Bits           Field
============== =============================================================
63:0           data
71:64          index (row in bits 69:64)
73:72          lane
77:74          stage
79:78          operation
89:80          zero
============== =============================================================

================ ================= =========================================================
slot_kind        operation         Meaning
================ ================= =========================================================
1 bank write     0                 copy the staging register into row index of stage
1 bank write     1                 write data into lane of the staging register
1 bank write     2                 write data into lane of the rule-enable register
2 bank read      0                 read lane of row index of stage
2 bank read      2                 read lane of the rule-enable register
3 pass           win_kind to give  carry index and data to win_index and win_data
================ ================= =========================================================

Fields that an operation does not use are ignored.

``win_valid`` is high for searches, reads and passes, and low for bank writes. For a search ``win_data`` is zero, and ``win_index`` is zero when ``win_hit`` is low. For reads and passes ``win_hit`` is low, and for bank reads ``win_index`` is zero.
