#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import bop_model as model

SEED = 20250
CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_LITERAL_PRICE = 0xFFFF
MAX_CODE_PRICE = 0xFFF
MAX_OFFSET_MINUS_ONE = 0x7FFF


# BEAT LINES

def input_line(data: int, table: bool = False, last: bool = False) -> str:
    return f"{(int(table) << 129) | (int(last) << 128) | data:033x}"


def output_line(data: int, last: bool) -> str:
    return f"{(int(last) << 64) | data:017x}"


INPUT_END = f"{1 << 131:033x}"
OUTPUT_END = f"{1 << 67:017x}"


# TABLE LOADS

def table_load(tables: model.PriceTables) -> list[tuple[int, bool, bool]]:
    entries = tables.entries()
    beats = []
    for index, entry in enumerate(entries):
        done = index == len(entries) - 1
        entry = model.TableEntry(entry.table, entry.index, entry.price, done)
        beats.append((model.encode_table_beat(entry), True, False))
    return beats


def random_tables(rng: random.Random) -> model.PriceTables:
    return model.PriceTables(literal=[rng.randrange(16, 81) for _ in range(256)],
                             length=[rng.randrange(96, 401) for _ in range(model.LENGTH_CODES)],
                             offset=[rng.randrange(96, 401) for _ in range(model.OFFSET_CODES)],
                             repeat=[0] + [rng.randrange(16, 201) for _ in range(3)])


def maximum_tables() -> model.PriceTables:
    return model.PriceTables(literal=[MAX_LITERAL_PRICE] * 256,
                             length=[MAX_CODE_PRICE] * model.LENGTH_CODES,
                             offset=[MAX_CODE_PRICE] * model.OFFSET_CODES,
                             repeat=[0] + [MAX_CODE_PRICE] * 3)


# RECORDS

def random_slot(rng: random.Random) -> model.Slot:
    draw = rng.random()
    if draw < 0.45:
        return model.EMPTY_SLOT
    if draw < 0.55:
        length = rng.randrange(1, 3)
    elif draw < 0.998:
        length = rng.randrange(3, 11)
    else:
        length = rng.randrange(11, 128)
    hint = rng.choice((0, 0, 0, 1, 2, 3))
    offset_minus_one = rng.randrange(0, 1 << rng.randrange(1, 16))
    return model.Slot(length, offset_minus_one, hint)


def random_record(rng: random.Random, last: bool = False) -> model.Record:
    return model.Record(rng.randrange(256), tuple(random_slot(rng) for _ in range(model.SLOTS)), last)


def record_beats(records: list[model.Record]) -> list[tuple[int, bool, bool]]:
    return [(model.encode_record(record), False, record.last) for record in records]


def frame(rng: random.Random, count: int) -> list[model.Record]:
    return [random_record(rng, last=index == count - 1) for index in range(count)]


# CASES

def case_frame_1001(rng):
    return table_load(random_tables(rng)) + record_beats(frame(rng, 1001))


def case_literal_max(rng):
    records = [model.Record(rng.randrange(256), last=index == 511) for index in range(512)]
    return table_load(maximum_tables()) + record_beats(records)


def case_match_max(rng):
    records = []
    for index in range(512):
        slots = []
        for _ in range(model.SLOTS):
            hint = rng.choice((0, 0, 0, 1, 2, 3))
            slots.append(model.Slot(rng.randrange(67, 128), MAX_OFFSET_MINUS_ONE, hint))
        records.append(model.Record(rng.randrange(256), tuple(slots), last=index == 511))
    return table_load(maximum_tables()) + record_beats(records)


def case_table_at_100(rng):
    beats = table_load(random_tables(rng))
    beats += record_beats([random_record(rng) for _ in range(100)])

    # A cheap length code and a dear literal change the parse of the second segment.
    beats.append((model.encode_table_beat(model.TableEntry(model.LENGTH_TABLE, 0, 0)), True, False))
    beats.append((model.encode_table_beat(model.TableEntry(model.LITERAL_TABLE, 0x41, 4000, done=True)), True, False))
    records = frame(rng, 150)
    records = [model.Record(0x41 if index % 3 == 0 else record.literal, record.slots, record.last)
               for index, record in enumerate(records)]
    return beats + record_beats(records)


def case_short_frames(rng):
    tables = random_tables(rng)
    tables.length[0] = 64
    tables.repeat[1] = 16
    beats = table_load(tables)
    beats += record_beats(frame(rng, 1))
    beats += record_beats([model.Record(rng.randrange(256), (model.Slot(5, 9, 0),) + (model.EMPTY_SLOT,) * 4),
                           model.Record(rng.randrange(256), last=True)])

    # Slot 1 wins on the repeat price against dear literals and slot 0.
    dear = max(range(256), key=lambda literal: tables.literal[literal])
    slots = (model.Slot(3, 0, 0), model.Slot(3, 0, 1)) + (model.EMPTY_SLOT,) * 3
    beats += record_beats([model.Record(dear, slots), model.Record(dear), model.Record(dear, last=True)])
    return beats


CASES = {
    "frame_1001": case_frame_1001,
    "literal_max": case_literal_max,
    "match_max": case_match_max,
    "table_at_100": case_table_at_100,
    "short_frames": case_short_frames,
}


# FILES

def write_case(directory: Path, name: str, beats: list[tuple[int, bool, bool]]) -> tuple[int, int]:
    expected = model.run_stream(beats)
    input_lines = [input_line(data, table, last) for data, table, last in beats] + [INPUT_END]
    output_lines = [output_line(data, last) for data, last in expected] + [OUTPUT_END]
    (directory / f"{name}.in.hex").write_text("\n".join(input_lines) + "\n")
    (directory / f"{name}.out.hex").write_text("\n".join(output_lines) + "\n")
    return len(beats), len(expected)


def write_readme(directory: Path, counts: dict[str, tuple[int, int]]) -> None:
    rows = "\n".join(f"{name:<16}{beats_in:>9}{beats_out:>10}" for name, (beats_in, beats_out) in counts.items())
    text = f""".. Generated by model/make_cases.py, do not edit.

Directed cases
==============

Each case is a pair of files written by the reference model from a fixed seed
({SEED}) with ``LANES`` = 5. Every case starts from reset with a full table
load.

``NAME.in.hex`` holds one candidate beat per line as 33 hex digits (132 bits):
bit 131 end marker, bit 130 zero, bit 129 ``cand_table``, bit 128
``cand_last`` and bits 127:0 ``cand_data``. ``NAME.out.hex`` holds one
sequence beat per line as 17 hex digits (68 bits): bit 67 end marker, bits
66:65 zero, bit 64 ``seq_last`` and bits 63:0 ``seq_data``. Each file ends with
a line whose end marker is 1 and whose other bits are 0.

================  ========  ========
case              beats in  beats out
================  ========  ========
{rows}
================  ========  ========

* ``frame_1001``: one frame of 1,001 records with random candidates, so a
  full segment and one of 489 records.
* ``literal_max``: 512 records with empty slots and every price at its
  maximum.
* ``match_max``: 512 records with every slot from 67 to 127 long at the
  largest offset, and every price at its maximum.
* ``table_at_100``: two table beats after record 100 close the first
  segment without a frame end and change the prices of the second.
* ``short_frames``: frames of 1, 2 and 3 records.
"""
    (directory / "README.rst").write_text(text)


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    counts = {}
    for name, build in CASES.items():
        rng = random.Random(f"{SEED}-{name}")
        counts[name] = write_case(arguments.out, name, build(rng))
    write_readme(arguments.out, counts)


if __name__ == "__main__":
    main()
