Reference model
===============

``model/acl_model.py`` models ``acl_slice`` at the beat level, edge by edge. It is stepped once for each rising edge of ``clk`` with the inputs sampled at that edge, and returns the result beat that the slice drives after the edge. It follows the interface document in every rule that is visible at the ports: the discard rules and the counter, the two-flop reset synchronizer and the registered bank reset, the edge at which each table is accessed, and the fixed latency of 33 cycles.

Use
---

.. code-block:: python

   from acl_model import AclSlice, search_beat, config_beat, KIND_WRITE, TABLE_ACTION

   model = AclSlice()
   for _ in range(8):
       model.step(rst_n=0)
   for _ in range(3):
       model.step()
   model.step(1, config_beat(KIND_WRITE, TABLE_ACTION, bank=2, index=7, data=0x77))

Beats are taken from the third edge after the first one at which ``rst_n`` is high (edge j + 3 in *Interface*, Reset), so the example steps three idle edges first.

``step(key_valid, key_data, rst_n)`` returns a ``Result`` (edge, read, hit, rule, data) or ``None``. ``model.results`` keeps every result beat. ``rule_rows`` and ``program_bank`` build the configuration beats that write a rule set into all 64 rows of the fifteen stages, and ``enable_beats`` the beats that set the rule enables. ``run`` drives a list of beats after a reset at a given spacing.

Unknown values
--------------

The stage tables, staging registers, action tables and begin-value tables power up unknown. The model tracks which bits have been written, and raises ``UnknownValue`` when a result would depend on a bit that was never written, for example a search whose enabled rule reads an unwritten row, or a hit on a rule whose action was never written. A stage row that is read by a search with no enabled rule does not raise, because its bits cannot reach the result.

Tests
-----

``python3 -m pytest model`` runs the model's own tests in a few seconds. They cover the example of "LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A (port 17 in an eight-region table gives Gray code 111), the binary search against the largest begin value at most the port, a port equal to a begin value, rule priority inside and across banks, the discard cases, reset edges and the survival of a queued begin-value write, and the order of writes and searches. Each test was seen to fail on a changed copy of the model (Gray code left out, compare made strict, priority reversed, discard spacing changed).
