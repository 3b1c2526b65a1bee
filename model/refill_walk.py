"""Refill walk: cases that give each prefetch slot of each bank of each side the only counted refill of a pipe.

A pipe reports only its largest refill latency since reset, and every other run has counted refills in every
slot, so a lost counted flag in one slot changes nothing the bench reads. The walk is a row of small cases, one
step each: the bench resets the core, sends the step's jobs (one a pipe), takes a snapshot and reads each pipe's
REFILL_MAX, which is 4 only if the flag of the step's slot held. Over the STEPS steps every pipe goes through
every (side, bank, slot), pipe p in step n through target index (n + 8 p) mod STEPS, where index 16 side +
4 bank + slot names the slot (side 0 is A).

A job for a target (side, bank, slot), where the fill side is the target side and the stall side the other:

- the fill side has c + 21 ranges of two keys each, with c = 4 ((slot + 3) mod 4) + bank. Two keys a range
  bring the fill side's entries at half the merger's rate, so no bank builds a backlog while the merger runs;
- the stall side has four keys that fall between the fill side's ranges c - 1 and c, then one long range of a
  key above all others, whose column ends several beats after the fill side's last beat.

The merger takes the fill side's first c ranges and the four keys, and then waits: the stall side's bank 0 has
no head until the long range is complete, and its other banks no column count. Meanwhile the rest of the fill
side, ranges c to c + 20, arrives and is stored. When the merger resumes, the fill side's head of bank
c mod 4 loads range c + 4, and its replacement, range c + 20, is already stored: the one counted refill. The
next load's replacement would be range c + 21, which does not exist, and the loads before the stall found
their replacements not yet stored. Range c + 4 is load c // 4 + 1 of its bank since reset, so it takes slot
(c // 4 + 1) mod 4. The cycle model decides, not this reasoning: check_step runs the probe of refill_slots.py
on each step and requires exactly one counted refill in each pipe, in the pipe's target slot.
"""
from pathlib import Path

import casefile
import perf

SIDES = "AB"
BANKS = perf.BANKS
DEPTH = perf.parameter("prefetch_depth")
STEPS = len(SIDES) * BANKS * DEPTH
PIPES = casefile.PIPES
PIPE_STRIDE = STEPS // PIPES
FOLDER = "refill_walk"
TARGETS_FILE = "targets.hex"

FILL_EXTRA = 4 * DEPTH + 5        # ranges c to c + 20: the counted load and its stored replacement
KEYS_PER_RANGE = 2
STALL_MARGIN_BEATS = 8
KEY_STEP = 10


class WalkError(ValueError):
    pass


def step_name(step):
    return f"{FOLDER}/s{step:02d}"


def target(step, pipe):
    index = (step + PIPE_STRIDE * pipe) % STEPS
    return index // (BANKS * DEPTH), index // DEPTH % BANKS, index % DEPTH


def step_targets(step):
    return [target(step, pipe) for pipe in range(PIPES)]


def label(side, bank, slot):
    return f"{SIDES[side]} bank {bank} slot {slot}"


def walk_job(side, bank, slot, base):
    stalled = DEPTH * ((slot + DEPTH - 1) % DEPTH) + bank
    ranges = stalled + FILL_EXTRA
    fill = [base + KEY_STEP * (number + 1) for number in range(ranges) for _ in range(KEYS_PER_RANGE)]
    between = [base + KEY_STEP * stalled + 5 + offset for offset in range(BANKS)]
    fill_beats = (len(fill) + 3) // 4
    stall = between + [base + KEY_STEP * (ranges + 2)] * (4 * (fill_beats + STALL_MARGIN_BEATS))
    return (fill, stall) if side == 0 else (stall, fill)


def step_jobs(step):
    return [[walk_job(*target(step, pipe), base=0x10000 * (step + 1) + 0x1000 * pipe)] for pipe in range(PIPES)]


def counted_slots(jobs_per_pipe, overrides=None):
    """Counted refills by (side, bank, slot) per pipe, from the probe of refill_slots.py."""
    # imported here: refill_slots imports gen_cases, which imports this module
    import refill_slots

    simulate = perf.simulate
    if overrides:
        perf.simulate = lambda jobs: simulate(jobs, overrides)
    try:
        run, record = refill_slots.counted_refills(jobs_per_pipe)
    finally:
        perf.simulate = simulate
    return run, [{(SIDES.index(side), bank, slot): count for (side, bank, slot), count in record[pipe].items()}
                 for pipe in range(len(jobs_per_pipe))]


def check_step(jobs_per_pipe, targets, overrides=None):
    """Raises WalkError unless the model gives each pipe exactly one counted refill, in its target slot."""
    run, slots = counted_slots(jobs_per_pipe, overrides)
    for pipe, (want, seen) in enumerate(zip(targets, slots)):
        if seen != {tuple(want): 1}:
            found = ", ".join(f"{label(*key)}: {count}" for key, count in sorted(seen.items())) or "none"
            raise WalkError(f"pipe {pipe}: counted refills {found}, expected one in {label(*want)}")
        if run.pipe_refill_latency_max[pipe] == 0:
            raise WalkError(f"pipe {pipe}: counted refill without a latency")
    return run


def write_targets(path, targets):
    lines = [casefile.GENERATED_LINE,
             "// the only counted refill of pipes 0 to 3: side (0 A, 1 B), bank and prefetch slot as hex digits 2, 1 and 0"]
    lines.extend(f"{side << 8 | bank << 4 | slot:0{casefile.FIGURE_DIGITS}X}" for side, bank, slot in targets)
    Path(path).write_text("\n".join(lines) + "\n")


def read_targets(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != casefile.GENERATED_LINE:
        raise casefile.CaseFileError(f"{path}: first line is not the generated-file comment")
    targets = []
    for line in lines[1:]:
        if line.startswith("//"):
            continue
        value = int(line, 16)
        targets.append((value >> 8 & 0xF, value >> 4 & 0xF, value & 0xF))
    if len(targets) != PIPES:
        raise casefile.CaseFileError(f"{path}: {len(targets)} targets instead of {PIPES}")
    return targets
