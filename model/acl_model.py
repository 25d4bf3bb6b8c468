"""Beat-level reference model of acl_slice with exact edges.

The model is stepped once per rising edge of clk. It keeps the tables with
known-bit masks, so that a result that would depend on a value never written
raises UnknownValue instead of returning a guess.
"""

import dataclasses

LATENCY = 33
RULES = 256
BANKS = 4
STAGES = 15
ROWS = 64
LANES = 4
ENTRIES = 256

KIND_SEARCH, KIND_WRITE, KIND_READ, KIND_RESERVED = 0, 1, 2, 3
TABLE_ROW, TABLE_STAGING, TABLE_ENABLE, TABLE_ACTION = 0, 1, 2, 3
TABLE_BEGIN_SPORT, TABLE_BEGIN_DPORT, TABLE_DISCARD = 4, 5, 6

ALL_ONES = (1 << 256) - 1
LANE_MASK = (1 << 64) - 1
RULE_MASK = (1 << RULES) - 1


class UnknownValue(Exception):
    """A result would depend on a table value that was never written."""


@dataclasses.dataclass
class Word:
    value: int = 0
    known: int = 0

    def full(self, width):
        return self.known == (1 << width) - 1


@dataclasses.dataclass
class Result:
    edge: int
    read: int
    hit: int
    rule: int
    data: int


def gray(index):
    return index ^ (index >> 1)


def binary_search(table, port):
    """Interval index of port in a 256-entry begin-value table.

    Step one compares with entry 128; each later step compares with the entry
    whose upper bits are the results so far, then a one, then zeros
    ("LOP_RE: Range Encoding for Low Power Packet Classification", Section III.A).
    """
    bits = 0
    for step in range(8):
        address = (bits << (8 - step)) | (1 << (7 - step))
        begin = table[address]
        if begin is None:
            raise UnknownValue(f"begin value {address} is unknown")
        bits = (bits << 1) | int(port >= begin)
    return bits


def search_fields(key_data):
    return {
        "source": key_data & 0xFFFFFFFF,
        "destination": (key_data >> 32) & 0xFFFFFFFF,
        "protocol": (key_data >> 64) & 0xFF,
        "source_port": (key_data >> 72) & 0xFFFF,
        "destination_port": (key_data >> 88) & 0xFFFF,
        "tag": (key_data >> 104) & 0x3,
    }


def config_fields(key_data):
    return {
        "data": key_data & LANE_MASK,
        "index": (key_data >> 96) & 0xFF,
        "lane": (key_data >> 108) & 0x3,
        "stage": (key_data >> 112) & 0xF,
        "bank": (key_data >> 116) & 0x3,
        "table": (key_data >> 120) & 0xF,
    }


def search_beat(source=0, destination=0, protocol=0, source_port=0, destination_port=0, tag=0):
    return (KIND_SEARCH << 126) | (tag << 104) | (destination_port << 88) | (source_port << 72) \
        | (protocol << 64) | (destination << 32) | source


def config_beat(kind, table, bank=0, stage=0, lane=0, index=0, data=0):
    return (kind << 126) | (table << 120) | (bank << 116) | (stage << 112) | (lane << 108) \
        | (index << 96) | (data & LANE_MASK)


def search_key(fields, source_code, destination_code):
    return fields["source"] | (fields["destination"] << 32) | (fields["protocol"] << 64) \
        | (source_code << 72) | (destination_code << 80) | (fields["tag"] << 88)


def chunk(key, stage):
    return (key >> (6 * stage)) & 0x3F


@dataclasses.dataclass
class Slot:
    edge: int
    kind: int
    fields: dict
    alive: bool = True
    key: int = 0
    vector: Word = None
    discard_count: int = 0


class AclSlice:
    """Call step() once per rising edge with the inputs sampled there."""

    def __init__(self, rules=RULES):
        self.rules = rules
        self.rule_mask = (1 << rules) - 1
        self.edge = -1
        # synchronizer, distribution registers and the bank's head register start unknown: treat as in reset
        self.sync_first = 0
        self.sync_second = 0
        self.top_reset_n = 0
        self.bank_port_reset_n = 0
        self.bank_reset_n = 0
        self.rows = [[[Word() for _ in range(ROWS)] for _ in range(STAGES)] for _ in range(BANKS)]
        self.staging = [Word() for _ in range(BANKS)]
        self.enable = [Word() for _ in range(BANKS)]
        self.action = [[None] * ENTRIES for _ in range(BANKS)]
        self.begin = [[None] * ENTRIES for _ in range(2)]
        self.discard_count = 0
        self.last_accepted = None
        self.slots = []
        self.results = []

    # reset state seen by the registers at this edge
    def top_in_reset(self):
        return self.top_reset_n == 0

    def bank_in_reset(self):
        return self.bank_reset_n == 0

    def step(self, key_valid=0, key_data=0, rst_n=1):
        """Advance one rising edge. Returns the result beat driven after this edge, or None."""
        self.edge += 1
        edge = self.edge
        top_reset = self.top_in_reset()
        bank_reset = self.bank_in_reset()

        # accesses driven by registers loaded before this edge still take place at a reset edge
        result = self._run_slots(edge)
        if top_reset:
            result = None
        self._kill_slots(edge, top_reset, bank_reset)
        if bank_reset:
            for bank in range(BANKS):
                self.enable[bank] = Word(0, ALL_ONES)
        self._sample_beat(edge, key_valid, key_data, top_reset)
        if top_reset:
            self.discard_count = 0
            self.last_accepted = None

        # reset pipeline: two-flop synchronizer, distribution registers, the bank's head register
        self.bank_reset_n = self.bank_port_reset_n
        self.bank_port_reset_n = self.sync_second
        self.top_reset_n = self.sync_second
        self.sync_second = self.sync_first
        self.sync_first = 1 if rst_n else 0
        if result is not None:
            self.results.append(result)
        return result

    def _location_is_bank(self, age):
        return 12 <= age <= 30

    def _kill_slots(self, edge, top_reset, bank_reset):
        for slot in self.slots:
            age = edge - slot.edge
            in_bank = self._location_is_bank(age)
            if (in_bank and bank_reset) or (not in_bank and top_reset):
                slot.alive = False
        self.slots = [slot for slot in self.slots if slot.alive]

    def _sample_beat(self, edge, key_valid, key_data, top_reset):
        if not key_valid or top_reset:
            return
        kind = key_data >> 126
        fields = config_fields(key_data) if kind in (KIND_WRITE, KIND_READ) else search_fields(key_data)
        if self._discarded(edge, kind, fields):
            self.discard_count = min(self.discard_count + 1, 0xFFFF)
            return
        self.last_accepted = edge
        slot = Slot(edge, kind, fields, discard_count=self.discard_count)
        self.slots.append(slot)

    def _discarded(self, edge, kind, fields):
        if self.last_accepted is not None and edge == self.last_accepted + 1:
            return True
        if kind == KIND_RESERVED:
            return True
        if kind == KIND_SEARCH:
            return False
        table = fields["table"]
        if table > TABLE_DISCARD:
            return True
        if kind == KIND_READ and table == TABLE_STAGING:
            return True
        if kind == KIND_WRITE and table == TABLE_DISCARD:
            return True
        return table == TABLE_ROW and fields["stage"] == 15

    def _run_slots(self, edge):
        result = None
        for slot in self.slots:
            age = edge - slot.edge
            if slot.kind == KIND_SEARCH:
                result = self._search(slot, age) or result
            elif slot.kind == KIND_WRITE:
                self._write(slot, age)
            else:
                result = self._read(slot, age) or result
        self.slots = [slot for slot in self.slots if edge - slot.edge < LATENCY]
        return result

    def _search(self, slot, age):
        fields = slot.fields
        if age == 1:
            source_code = gray(binary_search(self.begin[0], fields["source_port"]))
            destination_code = gray(binary_search(self.begin[1], fields["destination_port"]))
            slot.key = search_key(fields, source_code, destination_code)
            slot.vector = [None] * BANKS
        if age == 13:
            slot.vector = [Word(word.value, word.known) for word in self.enable]
        if 13 <= age <= 13 + STAGES - 1:
            stage = age - 13
            for bank in range(BANKS):
                vector = slot.vector[bank]
                row = self.rows[bank][stage][chunk(slot.key, stage)]
                live = vector.value & vector.known & self.rule_mask
                unknown_vector = ~vector.known & self.rule_mask
                if unknown_vector or (live & ~row.known):
                    raise UnknownValue(f"search at edge {slot.edge}: bank {bank} stage {stage} depends on unknown bits")
                slot.vector[bank] = Word(live & row.value, self.rule_mask)
        if age == 32:
            for bank in range(BANKS):
                hits = slot.vector[bank].value
                if hits:
                    index = (hits & -hits).bit_length() - 1
                    action = self.action[bank][index]
                    if action is None:
                        raise UnknownValue(f"action {bank}/{index} is unknown")
                    slot.winner = (1, bank * 256 + index, action)
                    break
            else:
                slot.winner = (0, 0, 0)
        if age == LATENCY:
            hit, rule, data = slot.winner
            return Result(slot.edge + LATENCY, 0, hit, rule, data)
        return None

    def _write(self, slot, age):
        fields = slot.fields
        table = fields["table"]
        bank = fields["bank"]
        lane_shift = 64 * fields["lane"]
        if table in (TABLE_BEGIN_SPORT, TABLE_BEGIN_DPORT) and age == 2:
            self.begin[table - TABLE_BEGIN_SPORT][fields["index"]] = fields["data"] & 0xFFFF
        elif table == TABLE_STAGING and age == 13:
            word = self.staging[bank]
            keep = ALL_ONES ^ (LANE_MASK << lane_shift)
            self.staging[bank] = Word((word.value & keep) | (fields["data"] << lane_shift),
                                      word.known | (LANE_MASK << lane_shift))
        elif table == TABLE_ENABLE and age == 13:
            word = self.enable[bank]
            keep = ALL_ONES ^ (LANE_MASK << lane_shift)
            data = (fields["data"] << lane_shift) & self.rule_mask
            self.enable[bank] = Word((word.value & keep) | data, word.known | (LANE_MASK << lane_shift))
        elif table == TABLE_ROW and age == 13:
            slot.vector = Word(self.staging[bank].value, self.staging[bank].known)
        elif table == TABLE_ROW and age == 14 + fields["stage"]:
            self.rows[bank][fields["stage"]][fields["index"] & 0x3F] = Word(slot.vector.value, slot.vector.known)
        elif table == TABLE_ACTION and age == 32:
            self.action[bank][fields["index"]] = fields["data"]

    def _read(self, slot, age):
        fields = slot.fields
        table = fields["table"]
        bank = fields["bank"]
        lane_shift = 64 * fields["lane"]
        if table in (TABLE_BEGIN_SPORT, TABLE_BEGIN_DPORT) and age == 2:
            slot.data = self.begin[table - TABLE_BEGIN_SPORT][fields["index"]]
        elif table == TABLE_DISCARD and age == 1:
            slot.data = slot.discard_count
        elif table == TABLE_ENABLE and age == 13:
            word = self.enable[bank]
            slot.data = self._lane(word, lane_shift)
        elif table == TABLE_ROW and age == 13 + fields["stage"]:
            word = self.rows[bank][fields["stage"]][fields["index"] & 0x3F]
            slot.data = self._lane(Word(word.value & self.rule_mask, word.known | ~self.rule_mask & ALL_ONES), lane_shift)
        elif table == TABLE_ACTION and age == 32:
            slot.data = self.action[bank][fields["index"]]
        if age == LATENCY:
            if slot.data is None:
                raise UnknownValue(f"read at edge {slot.edge} returns an unknown value")
            return Result(slot.edge + LATENCY, 1, 0, 0, slot.data)
        return None

    @staticmethod
    def _lane(word, shift):
        if (word.known >> shift) & LANE_MASK != LANE_MASK:
            return None
        return (word.value >> shift) & LANE_MASK


def rule_rows(chunk_sets):
    """Per-stage 64-bit row masks for one rule: bit v of stage s is set when chunk s may be v.

    chunk_sets holds fifteen sets of allowed chunk values; None allows any value.
    """
    rows = []
    for allowed in chunk_sets:
        mask = (1 << ROWS) - 1 if allowed is None else sum(1 << value for value in allowed)
        rows.append(mask)
    return rows


def program_bank(rules):
    """Configuration beats that write all 64 rows of all 15 stages of one bank.

    rules maps a bank to {rule: per-stage row masks from rule_rows()}. Returns
    the beats (key_data values) in order, enables last.
    """
    beats = []
    for bank, bank_rules in rules.items():
        for stage in range(STAGES):
            for row in range(ROWS):
                word = 0
                for rule, masks in bank_rules.items():
                    if (masks[stage] >> row) & 1:
                        word |= 1 << rule
                for lane in range(LANES):
                    beats.append(config_beat(KIND_WRITE, TABLE_STAGING, bank=bank, lane=lane,
                                             data=(word >> (64 * lane)) & LANE_MASK))
                beats.append(config_beat(KIND_WRITE, TABLE_ROW, bank=bank, stage=stage, index=row))
    return beats


def enable_beats(bank, enable):
    return [config_beat(KIND_WRITE, TABLE_ENABLE, bank=bank, lane=lane, data=(enable >> (64 * lane)) & LANE_MASK)
            for lane in range(LANES)]


def run(beats, reset_edges=8, spacing=2, model=None):
    """Drive beats at the given spacing after a reset; returns the model and its results."""
    model = model or AclSlice()
    for _ in range(reset_edges):
        model.step(rst_n=0)
    for _ in range(3):
        model.step()
    for beat in beats:
        model.step(1, beat)
        for _ in range(spacing - 1):
            model.step()
    for _ in range(LATENCY + 2):
        model.step()
    return model, model.results
