import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bop_model as model  # noqa: E402


def loaded_engine():
    engine = model.Engine()
    engine.take(model.encode_table_beat(model.TableEntry(model.LITERAL_TABLE, 0x41, 16, done=True)), table=True)
    return engine


def table_beat(engine):
    engine.take(model.encode_table_beat(model.TableEntry(model.LITERAL_TABLE, 0x41, 20)), table=True)


def test_beat_in_mid_segment_cuts_it():
    engine = loaded_engine()
    for _ in range(100):
        engine.take(model.encode_record(model.Record(0x41)))
    table_beat(engine)
    assert engine.table_cut == 1
    assert engine.segments[-1].frame_end is False
    assert len(engine.segments[-1].records) == 100


def test_beat_on_a_segment_end_cuts_nothing():
    for records, expected in ((model.SEGMENT_LENGTH - 1, 1), (model.SEGMENT_LENGTH, 0), (model.SEGMENT_LENGTH + 1, 1)):
        engine = loaded_engine()
        for _ in range(records):
            engine.take(model.encode_record(model.Record(0x41)))
        table_beat(engine)
        assert engine.table_cut == expected, records


def test_beat_after_a_frame_end_and_second_beat_of_a_load():
    engine = loaded_engine()
    engine.take(model.encode_record(model.Record(0x41)), last=True)
    table_beat(engine)
    assert engine.table_cut == 0
    engine.take(model.encode_record(model.Record(0x41)))
    table_beat(engine)
    table_beat(engine)
    assert engine.table_cut == 1
