import random

import pytest

from acl_model import (ALL_ONES, AclSlice, KIND_READ, KIND_RESERVED, KIND_WRITE, LATENCY, TABLE_ACTION,
                       TABLE_BEGIN_DPORT, TABLE_BEGIN_SPORT, TABLE_DISCARD, TABLE_ENABLE, TABLE_ROW, TABLE_STAGING,
                       UnknownValue, binary_search, config_beat, enable_beats, gray, program_bank, rule_rows, run,
                       search_beat)

PAPER_TABLE = [0, 0, 0, 7, 13, 16, 20, 26]


def paper_begin_table():
    return [PAPER_TABLE[index >> 5] for index in range(256)]


def begin_beats(table, values):
    return [config_beat(KIND_WRITE, table, index=index, data=value) for index, value in enumerate(values)]


def test_paper_example_gray_code():
    index = binary_search(paper_begin_table(), 17)
    assert index >> 5 == 0b101
    assert gray(index) >> 5 == 0b111


def test_binary_search_matches_largest_entry_at_most_port():
    generator = random.Random(1)
    for _ in range(50):
        values = sorted(generator.randrange(1 << 16) for _ in range(256))
        values[0] = generator.randrange(1 << 16)
        for port in [0, 65535] + [generator.randrange(1 << 16) for _ in range(40)]:
            expected = max([0] + [index for index in range(1, 256) if values[index] <= port])
            assert binary_search(values, port) == expected


def test_entry_zero_is_never_compared():
    values = list(range(0, 256 * 256, 256))
    values[0] = None
    assert binary_search(values, 80) == 0


def test_gray_code():
    assert [gray(index) for index in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]


def ascending_begin():
    return [256 * index for index in range(256)]


def setup_beats(rules, actions, enables):
    beats = begin_beats(TABLE_BEGIN_SPORT, ascending_begin()) + begin_beats(TABLE_BEGIN_DPORT, ascending_begin())
    beats += program_bank(rules)
    for (bank, rule), action in actions.items():
        beats.append(config_beat(KIND_WRITE, TABLE_ACTION, bank=bank, index=rule, data=action))
    for bank, enable in enables.items():
        beats += enable_beats(bank, enable)
    return beats


def match_protocol(protocol):
    # protocol occupies key bits 71:64, that is chunk 10 bits 11:4 and chunk 11 bits 1:0
    sets = [None] * 15
    sets[10] = {value for value in range(64) if (value >> 4) == (protocol & 0x3)}
    sets[11] = {value for value in range(64) if (value & 0xF) == (protocol >> 2)}
    return rule_rows(sets)


def all_banks_rules():
    rules = {bank: {} for bank in range(4)}
    rules[2][7] = match_protocol(6)
    rules[1][200] = match_protocol(17)
    rules[3][0] = match_protocol(17)
    rules[0][5] = rule_rows([None] * 15)
    return rules


def test_lowest_rule_wins_across_banks():
    rules = all_banks_rules()
    actions = {(2, 7): 0x77, (1, 200): 0x1200, (3, 0): 0x300, (0, 5): 0x5}
    enables = {0: 0, 1: 1 << 200, 2: 1 << 7, 3: 1}
    beats = setup_beats(rules, actions, enables)
    beats += [search_beat(protocol=17), search_beat(protocol=6), search_beat(protocol=1)]
    _, results = run(beats)
    assert [(r.hit, r.rule, r.data) for r in results[-3:]] == [(1, 456, 0x1200), (1, 519, 0x77), (0, 0, 0)]


def test_enable_gates_a_written_rule():
    rules = {0: {5: rule_rows([None] * 15)}, 1: {}, 2: {}, 3: {}}
    beats = setup_beats(rules, {(0, 5): 9}, {0: 0, 1: 0, 2: 0, 3: 0})
    beats.append(search_beat())
    beats += enable_beats(0, 1 << 5)
    beats.append(search_beat())
    _, results = run(beats)
    assert [(r.hit, r.rule) for r in results[-2:]] == [(0, 0), (1, 5)]


def test_fixed_latency():
    model, results = run(begin_beats(TABLE_BEGIN_SPORT, [0]) + [config_beat(KIND_READ, TABLE_DISCARD)])
    read = results[-1]
    assert read.read == 1
    assert (read.edge - model.results[-1].edge) == 0
    sample_edges = [edge for edge in range(model.edge)]
    assert read.edge - LATENCY in sample_edges


def test_discard_rules_and_count():
    model = AclSlice()
    for _ in range(8):
        model.step(rst_n=0)
    for _ in range(3):
        model.step()
    beats = [(1, config_beat(KIND_WRITE, TABLE_ACTION)), (1, search_beat()), (1, 1 << 127 | 1 << 126), (0, 0),
             (1, config_beat(KIND_WRITE, 9)), (0, 0), (1, config_beat(KIND_READ, TABLE_STAGING)), (0, 0),
             (1, config_beat(KIND_WRITE, TABLE_DISCARD)), (0, 0),
             (1, config_beat(KIND_WRITE, TABLE_ROW, stage=15)), (0, 0),
             (1, config_beat(KIND_READ, TABLE_DISCARD)), (1, config_beat(KIND_READ, TABLE_DISCARD))]
    for valid, data in beats:
        model.step(valid, data)
    for _ in range(LATENCY + 2):
        model.step()
    # the action write and the first count read are accepted; the rest are discarded
    read = [result for result in model.results if result.read]
    assert [result.data for result in read] == [6]


def test_reserved_kind_counts():
    model, results = run([KIND_RESERVED << 126, config_beat(KIND_READ, TABLE_DISCARD)])
    assert results[-1].data == 1


def test_beats_in_reset_are_not_counted_and_first_beat_after_reset_is_taken():
    model = AclSlice()
    for _ in range(8):
        model.step(1, KIND_RESERVED << 126, rst_n=0)
    model.step(1, KIND_RESERVED << 126)
    model.step(1, KIND_RESERVED << 126)
    model.step(1, KIND_RESERVED << 126)
    model.step(1, config_beat(KIND_READ, TABLE_DISCARD))
    for _ in range(LATENCY + 1):
        model.step()
    assert [(result.edge, result.data) for result in model.results] == [(11 + LATENCY, 0)]


def test_reset_edges():
    # rst_n sampled low first at edge a = 0 and high again at j = 8: beats at edges 3 to 10 are discarded
    model = AclSlice()
    for _ in range(20):
        model.step()
    for edge in range(30):
        rst_n = 0 if 20 <= edge + 20 < 28 else 1
        model.step(1 if edge % 2 == 1 else 0, config_beat(KIND_READ, TABLE_DISCARD), rst_n=rst_n)
    for _ in range(LATENCY + 2):
        model.step()
    # the read sampled at a + 1 would be driven after a + 34, so reset removes it
    assert [result.edge - LATENCY - 20 for result in model.results] == list(range(11, 30, 2))


def test_reset_removes_slots_and_clears_enables():
    rules = {0: {5: rule_rows([None] * 15)}, 1: {}, 2: {}, 3: {}}
    beats = setup_beats(rules, {(0, 5): 9}, {0: 1 << 5, 1: 0, 2: 0, 3: 0})
    model, results = run(beats + [search_beat()])
    count = len(results)
    model.step(1, search_beat())
    for _ in range(10):
        model.step(rst_n=0)
    for _ in range(3):
        model.step()
    model.step(1, search_beat())
    for _ in range(LATENCY + 1):
        model.step()
    assert len(model.results) == count + 1
    assert model.results[-1].hit == 0


def test_begin_write_survives_reset_once_queued():
    # rst_n is first sampled low at edge a; a write sampled up to a + 1 enters the queue by a + 3 and survives
    for late, survives in [(-1, True), (0, True), (1, True), (2, False)]:
        model, _ = run(begin_beats(TABLE_BEGIN_SPORT, [0] * 256))
        write = config_beat(KIND_WRITE, TABLE_BEGIN_SPORT, index=37, data=0x1F50)
        for edge in range(-1, 10):
            model.step(1 if edge == late else 0, write, rst_n=0 if edge >= 0 else 1)
        assert (model.begin[0][37] == 0x1F50) == survives, late


def test_unknown_action_raises():
    rules = {0: {5: rule_rows([None] * 15)}, 1: {}, 2: {}, 3: {}}
    beats = setup_beats(rules, {}, {0: 1 << 5, 1: 0, 2: 0, 3: 0}) + [search_beat()]
    with pytest.raises(UnknownValue):
        run(beats)


def test_row_read_back_every_lane():
    rules = {1: {3: rule_rows([None] * 15), 130: rule_rows([{1}] + [None] * 14)}, 0: {}, 2: {}, 3: {}}
    beats = setup_beats(rules, {}, {})
    beats += [config_beat(KIND_READ, TABLE_ROW, bank=1, stage=0, index=1, lane=lane) for lane in range(4)]
    beats += [config_beat(KIND_READ, TABLE_ROW, bank=1, stage=0, index=2, lane=lane) for lane in range(4)]
    _, results = run(beats)
    assert [result.data for result in results[-8:]] == [8, 0, 1 << 2, 0, 8, 0, 0, 0]


def test_write_after_search_is_not_seen():
    rules = {0: {5: rule_rows([None] * 15)}, 1: {}, 2: {}, 3: {}}
    beats = setup_beats(rules, {(0, 5): 1}, {0: 1 << 5, 1: 0, 2: 0, 3: 0})
    beats += [search_beat(), config_beat(KIND_WRITE, TABLE_ACTION, bank=0, index=5, data=2), search_beat()]
    _, results = run(beats)
    assert [result.data for result in results[-2:]] == [1, 2]


def test_port_equal_to_begin_value_falls_in_that_interval():
    values = ascending_begin()
    assert binary_search(values, 256 * 77) == 77
    assert binary_search(values, 256 * 77 - 1) == 76


def test_lowest_rule_wins_inside_a_bank():
    rules = {0: {}, 1: {}, 2: {9: rule_rows([None] * 15), 40: rule_rows([None] * 15), 200: rule_rows([None] * 15)},
             3: {}}
    enables = {0: 0, 1: 0, 2: (1 << 9) | (1 << 40) | (1 << 200), 3: 0}
    beats = setup_beats(rules, {(2, 9): 0x99, (2, 40): 0x40}, enables) + [search_beat()]
    beats += [config_beat(KIND_WRITE, TABLE_ENABLE, bank=2, lane=0, data=1 << 40), search_beat()]
    _, results = run(beats)
    assert [(r.rule, r.data) for r in results[-2:]] == [(521, 0x99), (552, 0x40)]
