import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bop_model as model  # noqa: E402


def flat_tables(literal_price, length_price=0, offset_price=0, repeat_price=0):
    return model.PriceTables(literal=[literal_price] * 256,
                             length=[length_price] * model.LENGTH_CODES,
                             offset=[offset_price] * model.OFFSET_CODES,
                             repeat=[0] + [repeat_price] * 3)


def slots(*given):
    return tuple(given) + (model.EMPTY_SLOT,) * (model.SLOTS - len(given))


def test_match_beats_literals():
    # 4 literals cost 512; a length-4 match at offset 1 costs LEN[1] + OFF[0] = 70.
    tables = flat_tables(128)
    tables.length[1] = 50
    tables.offset[0] = 20
    records = [model.Record(0x10 + index) for index in range(4)]
    records[0] = model.Record(0x10, slots(model.Slot(4, 0, 0)))

    cost, choices = model.parse_segment(records, tables)

    assert cost == [70, 384, 256, 128, 0]
    assert choices[0] == model.Choice(0, 4)
    assert model.sequence_beats(records, choices, True) == [(0x8000000000000004, True)]


def test_tie_goes_to_literal_then_lowest_slot():
    # Three literals at 10 and a length-3 match at LEN[0] + OFF[0] = 30 tie.
    tables = flat_tables(10, length_price=20, offset_price=10)
    match = model.Slot(3, 0, 0)
    records = [model.Record(0x61, slots(match, match)), model.Record(0x62), model.Record(0x63)]

    cost, choices = model.parse_segment(records, tables)

    assert cost[0] == 30
    assert choices[0] == model.LITERAL_CHOICE
    assert model.sequence_beats(records, choices, True) == [(0x0300000000636261, True)]

    tables.literal[0x61] = 11
    _, choices = model.parse_segment(records, tables)
    assert choices[0] == model.Choice(0, 3)


def test_truncation_at_segment_end():
    # At position 3 of 5 only 2 positions remain, so that slot is not priced.
    # At position 1 the length 10 is cut to 4 and priced as length code 1.
    tables = flat_tables(100, length_price=0, offset_price=0)
    tables.length[1] = 5
    long_slot = model.Slot(10, 3, 0)
    records = [model.Record(0x30 + index) for index in range(5)]
    records[1] = model.Record(0x31, slots(long_slot))
    records[3] = model.Record(0x33, slots(long_slot))

    cost, choices = model.parse_segment(records, tables)

    assert choices[3] == model.LITERAL_CHOICE
    assert choices[1] == model.Choice(0, 4)
    assert cost[1] == 5 + 2 * 16
    assert model.sequence_beats(records, choices, False) == [
        (0x0100000000000030, False),
        (0x8000000000000184, False),
    ]


def test_saturation_and_widest_sum():
    # With 8-bit costs the sums stop at 255, and a saturated match ties with the literal.
    tables = flat_tables(100, length_price=255)
    records = [model.Record(0)] * 4
    records[0] = model.Record(0, slots(model.Slot(4, 0, 0)))
    cost, choices = model.parse_segment(records, tables, cost_bits=8)
    assert cost == [255, 255, 200, 100, 0]
    assert choices[0] == model.LITERAL_CHOICE

    # At 24 bits, 256 literals at the largest price stay below the limit, and the 257th reaches it.
    tables = flat_tables(0xFFFF)
    cost, _ = model.parse_segment([model.Record(0)] * 512, tables)
    assert cost[256] == 256 * 0xFFFF < (1 << 24) - 1
    assert cost[255] == (1 << 24) - 1
    assert cost[0] == (1 << 24) - 1


def test_literal_packing_seven_and_rest():
    tables = flat_tables(16)
    records = [model.Record(index + 1) for index in range(10)]
    _, choices = model.parse_segment(records, tables)

    assert model.sequence_beats(records, choices, True) == [
        (0x0707060504030201, False),
        (0x03000000000a0908, True),
    ]


def test_stream_segments_and_missing_tables():
    engine = model.Engine()
    record = model.encode_record(model.Record(0x55))

    engine.take(record, last=True)
    assert engine.no_tables == 1
    assert engine.output() == []

    done = model.TableEntry(model.REPEAT_TABLE, 0, 0, done=True)
    engine.take(model.encode_table_beat(done), table=True)
    for index in range(513):
        engine.take(record, last=index == 512)
    assert [(len(segment.records), segment.frame_end) for segment in engine.segments] == [(512, False), (1, True)]

    for _ in range(3):
        engine.take(record)
    engine.take(model.encode_table_beat(model.TableEntry(model.LITERAL_TABLE, 0x55, 16)), table=True)
    assert engine.segments[-1].frame_end is False
    assert engine.segments[-1].beats == [(0x0300000000555555, False)]


def test_index_range_at_each_end():
    edges = [(model.LENGTH_TABLE, 18, True), (model.LENGTH_TABLE, 19, False),
             (model.OFFSET_TABLE, 15, True), (model.OFFSET_TABLE, 16, False),
             (model.REPEAT_TABLE, 0, False), (model.REPEAT_TABLE, 1, True),
             (model.REPEAT_TABLE, 3, True), (model.REPEAT_TABLE, 4, False),
             (model.LITERAL_TABLE, 0, True), (model.LITERAL_TABLE, 255, True)]
    for table, index, in_range in edges:
        engine = model.Engine()
        engine.take(model.encode_table_beat(model.TableEntry(table, index, 7)), table=True)
        assert engine.bad_index == (0 if in_range else 1), (table, index)
        assert engine.tables_loaded is False


def test_bad_entry_with_done_loads_the_tables():
    engine = model.Engine()
    engine.take(model.encode_table_beat(model.TableEntry(model.LITERAL_TABLE, 0x55, 16)), table=True)
    engine.take(model.encode_table_beat(model.TableEntry(model.LENGTH_TABLE, 200, 9, done=True)), table=True)
    assert engine.bad_index == 1
    assert engine.tables_loaded is True
    assert engine.tables.length == [0] * model.LENGTH_CODES

    engine.take(model.encode_record(model.Record(0x55)), last=True)
    assert engine.no_tables == 0
    assert engine.output() == [(0x0100000000000055, True)]


def test_bad_entry_in_a_load_leaves_the_prices():
    good = model.Engine()
    bad = model.Engine()
    entries = [model.TableEntry(model.LENGTH_TABLE, index, 3 * index + 1) for index in range(model.LENGTH_CODES)]
    for engine, extra in ((good, []), (bad, [model.TableEntry(model.OFFSET_TABLE, 16, 0xFFF)])):
        beats = entries[:9] + extra + entries[9:]
        beats.append(model.TableEntry(model.REPEAT_TABLE, 2, 5, done=True))
        for entry in beats:
            engine.take(model.encode_table_beat(entry), table=True)
    assert bad.bad_index == 1
    assert good.bad_index == 0
    assert bad.tables == good.tables


def test_cases_match_the_model(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)], check=True)
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated == sorted(path.name for path in (ROOT / "tests" / "cases").iterdir())
    for name in generated:
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / name).read_text(), name
