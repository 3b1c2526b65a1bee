from typing import NamedTuple

KEY_BITS = 32
INDEX_BITS = 24
LANE_KEYS = 4
KEY_LIMIT = 1 << KEY_BITS
INDEX_LIMIT = 1 << INDEX_BITS
MAX_COLUMN_KEYS = INDEX_LIMIT


class ColumnError(ValueError):
    pass


class OrderError(ColumnError):
    pass


class IndexOverflowError(ColumnError):
    pass


class Range(NamedTuple):
    key: int
    start: int
    end: int


class Entry(NamedTuple):
    end: bool
    key: int
    a_start: int
    a_end: int
    b_start: int
    b_end: int


class Beat(NamedTuple):
    last: bool
    keys: tuple


JOB_END = Entry(True, 0, 0, 0, 0, 0)


def column_errors(keys):
    errors = set()
    if len(keys) > MAX_COLUMN_KEYS:
        errors.add("index")
    for left, key in zip(keys, keys[1:]):
        if key < left:
            errors.add("order")
            break
    return errors


def check_column(keys):
    for key in keys:
        if not 0 <= key < KEY_LIMIT:
            raise ValueError(f"key {key:#x} does not fit in {KEY_BITS} bits")
    errors = column_errors(keys)
    if "order" in errors:
        raise OrderError("key smaller than its predecessor")
    if "index" in errors:
        raise IndexOverflowError(f"column of {len(keys)} keys exceeds {MAX_COLUMN_KEYS}")


def cogroup(keys, check=True):
    # without the check, ranges split wherever the key changes and indices wrap, as the front end does
    if check:
        check_column(keys)
    ranges = []
    for index, key in enumerate(keys):
        if index == 0 or key != keys[index - 1]:
            ranges.append([key, index, index])
        else:
            ranges[-1][2] = index
    return [Range(key, start % INDEX_LIMIT, end % INDEX_LIMIT) for key, start, end in ranges]


def join(a_keys, b_keys):
    a_ranges = {r.key: r for r in cogroup(a_keys)}
    b_ranges = {r.key: r for r in cogroup(b_keys)}
    tuples = []
    for key in sorted(a_ranges.keys() & b_ranges.keys()):
        a = a_ranges[key]
        b = b_ranges[key]
        tuples.append(Entry(False, key, a.start, a.end, b.start, b.end))
    return tuples


def pipe_entries(jobs):
    entries = []
    for a_keys, b_keys in jobs:
        entries.extend(join(a_keys, b_keys))
        entries.append(JOB_END)
    return entries


def column_beats(keys):
    if not keys:
        return [Beat(True, ())]
    beats = []
    for first in range(0, len(keys), LANE_KEYS):
        chunk = tuple(keys[first:first + LANE_KEYS])
        beats.append(Beat(first + LANE_KEYS >= len(keys), chunk))
    return beats


def beats_to_columns(beats):
    columns = []
    keys = []
    for position, beat in enumerate(beats):
        if len(beat.keys) > LANE_KEYS:
            raise ValueError(f"beat {position} holds {len(beat.keys)} keys")
        if not beat.last and len(beat.keys) < LANE_KEYS:
            raise ValueError(f"beat {position} holds {len(beat.keys)} keys but is not a last beat")
        if beat.last and not beat.keys and keys:
            raise ValueError(f"beat {position} is an empty last beat after keys of the same column")
        keys.extend(beat.keys)
        if beat.last:
            columns.append(keys)
            keys = []
    if keys:
        raise ValueError("the beats end inside a column")
    return columns


def beat_word(beat):
    data = 0
    for slot, key in enumerate(beat.keys):
        data |= key << (KEY_BITS * slot)
    return (int(beat.last) << 131) | (len(beat.keys) << 128) | data


def word_beat(word):
    if word >> 132:
        raise ValueError(f"beat word {word:#x} is wider than 132 bits")
    last = bool(word >> 131 & 1)
    count = word >> 128 & 7
    if count > LANE_KEYS:
        raise ValueError(f"beat count {count} is more than {LANE_KEYS}")
    keys = tuple(word >> (KEY_BITS * slot) & (KEY_LIMIT - 1) for slot in range(count))
    if (word & ((1 << 128) - 1)) >> (KEY_BITS * count):
        raise ValueError(f"beat word {word:#x} has data beyond its {count} keys")
    return Beat(last, keys)


def entry_word(entry):
    tuple_bits = (entry.key << 96) | (entry.a_start << 72) | (entry.a_end << 48) | (entry.b_start << 24) | entry.b_end
    return (int(entry.end) << 128) | tuple_bits


def word_entry(word):
    if word >> 129:
        raise ValueError(f"result word {word:#x} is wider than 129 bits")
    mask = INDEX_LIMIT - 1
    entry = Entry(bool(word >> 128), word >> 96 & (KEY_LIMIT - 1), word >> 72 & mask, word >> 48 & mask, word >> 24 & mask, word & mask)
    if entry.end and entry != JOB_END:
        raise ValueError(f"job-end marker {word:#x} carries data")
    return entry
