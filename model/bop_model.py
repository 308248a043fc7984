from dataclasses import dataclass, field

LANES = 5
SLOTS = 5
SEGMENT_LENGTH = 512
MIN_MATCH = 3
COST_BITS = 24
BIT_PRICE = 16
LITERALS_PER_BEAT = 7

LITERAL_TABLE = 0
LENGTH_TABLE = 1
OFFSET_TABLE = 2
REPEAT_TABLE = 3

LENGTH_CODES = 19
OFFSET_CODES = 16


# RECORDS AND TABLE BEATS

@dataclass(frozen=True)
class Slot:
    length: int = 0
    offset_minus_one: int = 0
    hint: int = 0


EMPTY_SLOT = Slot()


@dataclass(frozen=True)
class Record:
    literal: int
    slots: tuple[Slot, ...] = (EMPTY_SLOT,) * SLOTS
    last: bool = False


@dataclass(frozen=True)
class TableEntry:
    table: int
    index: int
    price: int
    done: bool = False


def decode_record(data: int, last: bool = False) -> Record:
    slots = []
    for k in range(SLOTS):
        field_bits = (data >> (8 + 24 * k)) & 0xFFFFFF
        slots.append(Slot(length=field_bits & 0x7F,
                          offset_minus_one=(field_bits >> 7) & 0x7FFF,
                          hint=(field_bits >> 22) & 0x3))
    return Record(literal=data & 0xFF, slots=tuple(slots), last=last)


def encode_record(record: Record) -> int:
    data = record.literal & 0xFF
    for k, slot in enumerate(record.slots):
        field_bits = (slot.length & 0x7F) | ((slot.offset_minus_one & 0x7FFF) << 7) | ((slot.hint & 0x3) << 22)
        data |= field_bits << (8 + 24 * k)
    return data


def decode_table_beat(data: int) -> TableEntry:
    table = data & 0x3
    price = (data >> 16) & 0xFFFF
    if table != LITERAL_TABLE:
        price &= 0xFFF
    return TableEntry(table=table, index=(data >> 8) & 0xFF, price=price, done=bool((data >> 2) & 1))


def encode_table_beat(entry: TableEntry) -> int:
    return (entry.table & 0x3) | (int(entry.done) << 2) | ((entry.index & 0xFF) << 8) | ((entry.price & 0xFFFF) << 16)


# PRICE TABLES

@dataclass
class PriceTables:
    literal: list[int] = field(default_factory=lambda: [0] * 256)
    length: list[int] = field(default_factory=lambda: [0] * LENGTH_CODES)
    offset: list[int] = field(default_factory=lambda: [0] * OFFSET_CODES)
    repeat: list[int] = field(default_factory=lambda: [0] * 4)

    def write(self, entry: TableEntry) -> bool:
        if entry.table == LITERAL_TABLE:
            self.literal[entry.index] = entry.price
        elif entry.table == LENGTH_TABLE and entry.index < LENGTH_CODES:
            self.length[entry.index] = entry.price
        elif entry.table == OFFSET_TABLE and entry.index < OFFSET_CODES:
            self.offset[entry.index] = entry.price
        elif entry.table == REPEAT_TABLE and 1 <= entry.index <= 3:
            self.repeat[entry.index] = entry.price
        else:
            return False
        return True

    def entries(self) -> list[TableEntry]:
        listed = [TableEntry(LITERAL_TABLE, index, price) for index, price in enumerate(self.literal)]
        listed += [TableEntry(LENGTH_TABLE, index, price) for index, price in enumerate(self.length)]
        listed += [TableEntry(OFFSET_TABLE, index, price) for index, price in enumerate(self.offset)]
        listed += [TableEntry(REPEAT_TABLE, index, self.repeat[index]) for index in (1, 2, 3)]
        return listed


# PRICING

def length_code(length: int) -> tuple[int, int]:
    step = length - MIN_MATCH
    if step < 16:
        return step, 0
    if step < 32:
        return 16, 4
    if step < 64:
        return 17, 5
    return 18, 6


def offset_code(offset_minus_one: int) -> tuple[int, int]:
    code = (offset_minus_one + 1).bit_length() - 1
    return code, code


def truncated_length(length: int, position: int, count: int) -> int:
    return min(length, count - position)


def match_price(tables: PriceTables, slot: Slot, length: int) -> int:
    code, extra = length_code(length)
    price = tables.length[code] + BIT_PRICE * extra
    if slot.hint:
        return price + tables.repeat[slot.hint]
    code, extra = offset_code(slot.offset_minus_one)
    return price + tables.offset[code] + BIT_PRICE * extra


def saturating_add(first: int, second: int, bits: int = COST_BITS) -> int:
    return min(first + second, (1 << bits) - 1)


# BACKWARD RECURRENCE

@dataclass(frozen=True)
class Choice:
    slot: int | None        # None for a literal
    length: int             # truncated length, 1 for a literal


LITERAL_CHOICE = Choice(None, 1)


def parse_segment(records: list[Record], tables: PriceTables, lanes: int = LANES,
                  lane_enable: int | None = None, cost_bits: int = COST_BITS) -> tuple[list[int], list[Choice]]:
    if lane_enable is None:
        lane_enable = (1 << lanes) - 1
    count = len(records)
    cost = [0] * (count + 1)
    choices = [LITERAL_CHOICE] * count

    for position in range(count - 1, -1, -1):
        record = records[position]
        best = saturating_add(tables.literal[record.literal], cost[position + 1], cost_bits)
        choice = LITERAL_CHOICE

        for lane in range(lanes):
            slot = record.slots[lane]
            if not (lane_enable >> lane) & 1 or slot.length == 0:
                continue
            length = truncated_length(slot.length, position, count)
            if length < MIN_MATCH:
                continue
            total = saturating_add(match_price(tables, slot, length), cost[position + length], cost_bits)

            # Ties keep the literal, then the lower slot.
            if total < best:
                best = total
                choice = Choice(lane, length)

        cost[position] = best
        choices[position] = choice

    return cost, choices


# FORWARD WALK AND SEQUENCE BEATS

def literal_beat(literals: list[int]) -> int:
    data = len(literals) << 56
    for position, literal in enumerate(literals):
        data |= literal << (8 * position)
    return data


def match_beat(length: int, slot: Slot) -> int:
    return (1 << 63) | (slot.hint << 22) | (slot.offset_minus_one << 7) | length


def literal_run_beats(run: list[int]) -> list[int]:
    return [literal_beat(run[start:start + LITERALS_PER_BEAT]) for start in range(0, len(run), LITERALS_PER_BEAT)]


def sequence_beats(records: list[Record], choices: list[Choice], frame_end: bool) -> list[tuple[int, bool]]:
    beats = []
    run = []
    position = 0

    while position < len(records):
        choice = choices[position]
        if choice.slot is None:
            run.append(records[position].literal)
            position += 1
            continue
        beats += literal_run_beats(run)
        run = []
        beats.append(match_beat(choice.length, records[position].slots[choice.slot]))
        position += choice.length

    beats += literal_run_beats(run)
    return [(data, frame_end and index == len(beats) - 1) for index, data in enumerate(beats)]


# STREAM AND SEGMENTS

@dataclass
class Segment:
    records: list[Record]
    frame_end: bool
    beats: list[tuple[int, bool]] = field(default_factory=list)


class Engine:
    def __init__(self, lanes: int = LANES, lane_enable: int | None = None):
        self.lanes = lanes
        self.lane_enable = (1 << lanes) - 1 if lane_enable is None else lane_enable
        self.segments: list[Segment] = []
        self.no_tables = 0
        self.frame_cut = 0
        self.bad_index = 0
        self.table_cut = 0
        self.reset()

    def reset(self) -> None:
        self.tables = PriceTables()
        self.tables_loaded = False
        self.filling: list[Record] = []

    def take(self, data: int, table: bool = False, last: bool = False) -> None:
        if table:
            # A beat that finds records in the open segment cuts it (release 1.4 reports it).
            if self.filling:
                self.table_cut += 1
                self.close(frame_end=False)
            entry = decode_table_beat(data)
            # An entry out of range is not written, but its done bit counts (release 1.1 reports it).
            if not self.tables.write(entry):
                self.bad_index += 1
            if entry.done:
                self.tables_loaded = True
            return

        # Without tables a record is dropped, and its cand_last with it.
        if not self.tables_loaded:
            self.no_tables += 1
            return

        self.filling.append(decode_record(data, last))
        if last:
            self.close(frame_end=True)
        elif len(self.filling) == SEGMENT_LENGTH:
            self.close(frame_end=False)

    def power_off(self) -> None:
        if self.filling:
            self.frame_cut += 1
            self.close(frame_end=False)
        self.reset()

    def bist_start(self) -> None:
        self.tables_loaded = False

    def close(self, frame_end: bool) -> None:
        records = self.filling
        self.filling = []
        _, choices = parse_segment(records, self.tables, self.lanes, self.lane_enable)
        segment = Segment(records, frame_end, sequence_beats(records, choices, frame_end))
        self.segments.append(segment)

    def output(self) -> list[tuple[int, bool]]:
        return [beat for segment in self.segments for beat in segment.beats]


def run_stream(beats: list[tuple[int, bool, bool]], lanes: int = LANES,
               lane_enable: int | None = None) -> list[tuple[int, bool]]:
    engine = Engine(lanes, lane_enable)
    for data, table, last in beats:
        engine.take(data, table, last)
    return engine.output()
