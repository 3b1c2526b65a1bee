import functools
import random
import sys
from pathlib import Path

import casefile
import join
import perf
import refill_walk

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
PIPES = casefile.PIPES
KEY_MAX = join.KEY_LIMIT - 1

WORKLOAD_KEYS = 4096
WORKLOAD_MATCH_FRACTION = 0.15
WORKLOAD_MULTIPLICITY = (2, 5)
WORKLOAD_LEAD_KEYS = 256
WORKLOAD_WINDOW_MARGIN = 64

LONG_SIDE_KEYS = 70000
LONG_COLUMN_KEYS = 16500
LONG_SHORT_FRACTION = 0.8
LONG_SHORT_KEYS = 24
LONG_MEDIUM_KEYS = 1100

ENABLE_JOBS = 400
ENABLE_JOB_KEYS = 40


def balanced_job(rng, keys_per_side, match_fraction, multiplicity, base, lead):
    # A opens with keys of its own, so that B runs ahead in key space and keeps a steady backlog in its banks
    a_keys = []
    b_keys = []
    key = base
    while len(a_keys) < lead:
        key += rng.randint(1, 64)
        a_keys.extend([key] * rng.randint(*multiplicity))
    lead = len(a_keys)

    # then each value is shared or goes to the side that is behind, so both sides keep the same pace
    while len(a_keys) - lead < keys_per_side or len(b_keys) < keys_per_side:
        key += rng.randint(1, 64)
        if rng.random() < match_fraction:
            a_keys.extend([key] * rng.randint(*multiplicity))
            b_keys.extend([key] * rng.randint(*multiplicity))
        elif len(a_keys) - lead < len(b_keys) or (len(a_keys) - lead == len(b_keys) and rng.random() < 0.5):
            a_keys.extend([key] * rng.randint(*multiplicity))
        else:
            b_keys.extend([key] * rng.randint(*multiplicity))
    return a_keys, b_keys


def sorted_sample(rng, count, low, high):
    return sorted(rng.sample(range(low, high), count))


def with_duplicates(rng, values, low, high):
    keys = []
    for value in values:
        keys.extend([value] * rng.randint(low, high))
    return keys


def workload_case():
    jobs = []
    for pipe in range(PIPES):
        rng = random.Random(1000 + pipe)
        jobs.append([balanced_job(rng, WORKLOAD_KEYS, WORKLOAD_MATCH_FRACTION, WORKLOAD_MULTIPLICITY, rng.randrange(1 << 28), WORKLOAD_LEAD_KEYS)])
    return jobs


def mixed_jobs(rng):
    values = sorted_sample(rng, 60, 1, 400)
    a_values = [value for value in values if rng.random() < 0.7]
    b_values = [value for value in values if rng.random() < 0.7]
    heavy = (with_duplicates(rng, a_values, 1, 9), with_duplicates(rng, b_values, 1, 9))

    values = sorted_sample(rng, 70, 1000, 1300)
    distinct = ([value for value in values if rng.random() < 0.6], [value for value in values if rng.random() < 0.6])

    equal = ([7] * 30, [7] * 13)
    extremes = ([0, 0, 5, KEY_MAX, KEY_MAX], [0, KEY_MAX])
    empty_a = ([], [1, 2, 3])
    empty_b = ([4, 5, 5], [])
    both_empty = ([], [])
    one_key_match = ([9], [9])
    one_key_miss = ([9], [10])
    full_beats = ([20, 21, 22, 23, 24, 25, 26, 27], [21, 23, 25, 27])
    ranges_one_and_three = ([30, 31, 31, 32, 33, 34], [30, 31, 32, 32, 32, 40, 41])
    ranges_two_and_one = ([50, 51, 51, 51, 51], [51])
    column_boundary = ([51, 51, 60], [51, 60, 60])

    jobs = [heavy, distinct, equal, extremes, empty_a, empty_b, both_empty, one_key_match, one_key_miss,
            full_beats, ranges_one_and_three, ranges_two_and_one, column_boundary]
    rng.shuffle(jobs)
    return jobs


def mixed_case():
    return [mixed_jobs(random.Random(2000 + pipe)) for pipe in range(PIPES)]


def matchall_jobs(pipe):
    base = 1 + 1000 * pipe
    pairs = [value for value in range(base, base + 150) for _ in range(2)]
    distinct = list(range(base, base + 300))
    triples = [value for value in range(base, base + 60) for _ in range(3)]
    return [(pairs, list(pairs)), (distinct, list(distinct)), (triples, list(triples))]


def matchall_case():
    return [matchall_jobs(pipe) for pipe in range(PIPES)]


def onepipe_case():
    jobs = []
    for pipe in range(PIPES):
        if pipe == 2:
            distinct = list(range(100, 700))
            pairs = [value for value in range(100, 300) for _ in range(2)]
            jobs.append([(distinct, list(distinct)), (pairs, list(pairs))])
        else:
            evens = list(range(100, 1300, 2))
            odds = list(range(101, 1301, 2))
            jobs.append([(evens, odds), (odds[:200], evens[:200])])
    return jobs


def oneside_jobs(rng):
    jobs = []
    for index in range(96):
        base = 10 * index
        if index % 3 == 0:
            a_keys = [base]
        elif index % 3 == 1:
            a_keys = [base, base + 1, base + 2, base + 3, base + 4]
        else:
            a_keys = [base, base + 1, base + 2, base + 3, base + 4, base + 5, base + 6, base + 7]
        b_keys = [base if rng.random() < 0.5 else base + 9]
        jobs.append((a_keys, b_keys))
    return jobs


def oneside_case():
    return [oneside_jobs(random.Random(3000 + pipe)) for pipe in range(PIPES)]


def short_jobs(rng):
    jobs = []
    for _ in range(6):
        a_keys = sorted(rng.randrange(40) for _ in range(rng.randint(1, 24)))
        b_keys = sorted(rng.randrange(40) for _ in range(rng.randint(1, 24)))
        jobs.append((a_keys, b_keys))
    return jobs


def short_case():
    return [short_jobs(random.Random(4000 + pipe)) for pipe in range(PIPES)]


def out_of_order(rng, keys):
    # one key repeated further on, so that it is smaller than its left neighbour
    position = rng.randrange(4, len(keys) - 4)
    return keys[:position] + [keys[rng.randrange(position - 1)]] + keys[position:]


def unsorted_case():
    jobs = []
    for pipe in range(PIPES):
        rng = random.Random(5000 + pipe)
        normal = (with_duplicates(rng, sorted_sample(rng, 40, 0, 200), 1, 3), with_duplicates(rng, sorted_sample(rng, 40, 0, 200), 1, 3))
        # disjoint sides, so an unsorted job gives no tuple whatever the merge order
        odd = list(range(101 + 2 * pipe, 161 + 2 * pipe, 2))
        even = list(range(100 + 2 * pipe, 160 + 2 * pipe, 2))
        a_unsorted = (out_of_order(rng, odd), even)
        b_unsorted = (odd, out_of_order(rng, even))
        swapped = (list(normal[1]), list(normal[0]))
        if pipe % 2 == 0:
            jobs.append([a_unsorted, normal, b_unsorted, swapped])
        else:
            jobs.append([normal, b_unsorted, swapped, a_unsorted])
    return jobs


def varied_job(rng, longest):
    # sorted columns with repeats over a narrow key range, so that the sides share keys
    base = rng.randrange(1 << 31)
    span = max(4, 2 * longest)
    a_keys = sorted(base + rng.randrange(span) for _ in range(rng.randint(0, longest)))
    b_keys = sorted(base + rng.randrange(span) for _ in range(rng.randint(0, longest)))
    return a_keys, b_keys


def medium_column(rng, length, base):
    # a length that is a multiple of four ends with five distinct keys, so the last beat closes five ranges
    tail = 5 if length % 4 == 0 and length >= 8 else 0
    keys = []
    key = base
    while len(keys) < length - tail:
        key += rng.randint(1, 5)
        keys.extend([key] * min(rng.randint(1, 3), length - tail - len(keys)))
    keys.extend(key + step for step in range(1, tail + 1))
    return keys


def long_jobs(rng):
    jobs = []
    a_total = 0
    b_total = 0
    while a_total < LONG_SIDE_KEYS - LONG_COLUMN_KEYS or b_total < LONG_SIDE_KEYS - LONG_COLUMN_KEYS:
        if rng.random() < LONG_SHORT_FRACTION:
            job = varied_job(rng, LONG_SHORT_KEYS)
        else:
            base = rng.randrange(1 << 31)
            job = (medium_column(rng, rng.randint(1, LONG_MEDIUM_KEYS), base), medium_column(rng, rng.randint(1, LONG_MEDIUM_KEYS), base))
        jobs.append(job)
        a_total += len(job[0])
        b_total += len(job[1])
    # one job with more than 16,384 distinct keys a side
    big = balanced_job(rng, LONG_COLUMN_KEYS, 0.1, (1, 1), rng.randrange(1 << 28), 0)
    jobs.insert(rng.randrange(len(jobs) // 4, len(jobs) // 2), big)
    return jobs


def long_case():
    return [long_jobs(random.Random(6000 + pipe)) for pipe in range(PIPES)]


def enable_case():
    return [[varied_job(random.Random(7000 + 1000 * pipe + job), ENABLE_JOB_KEYS) for job in range(ENABLE_JOBS)] for pipe in range(PIPES)]


def review_jobs(pipe):
    # directed jobs for the cases of the plan's second review (design review, findings R10 to R12), at least ten
    # a pipe, so that the bench can stop the senders at a job boundary four times before the fifth round
    if pipe == 0:
        # R10: a job whose entry total is not a multiple of four, then one whose four keys all match
        return [([5], []), ([10, 20, 30, 40], [10, 20, 30, 40]), ([1, 2, 3], [2]), ([7, 8, 9, 10, 11], [7, 9, 11]),
                ([], [3]), ([100, 101, 102, 103, 104, 105], [100, 102, 104, 106, 108]), ([50, 60], [50, 60]),
                ([5, 6, 7], []), ([10, 20, 30, 40], [10, 20, 30, 40]), ([1], [1, 1, 1]), ([2, 4, 6, 8, 10], [4, 8])]
    if pipe == 1:
        # R12: jobs that end without a tuple, among others that give some
        return [([1], [2]), ([3], [3]), ([], []), ([4, 5], [6]), ([7], [7, 7]), ([9], [8]), ([], [10]),
                ([11, 12], [13, 14]), ([15], [15]), ([16], []), ([17, 19], [18])]
    if pipe == 3:
        # R12: a run of jobs without a tuple before one with four
        return [([2 * k], [2 * k + 1]) for k in range(6)] + [([20, 21], [20, 20, 21])] + \
               [([2 * k], [2 * k + 1]) for k in range(30, 33)] + [([70, 71, 72], [71])]
    # R10: every remainder of the entry total in turn, with keys shared between the sides
    rng = random.Random(8000)
    jobs = []
    for _ in range(24):
        base = rng.randrange(1000)
        a_keys = sorted(base + rng.randrange(8) for _ in range(rng.randint(0, 9)))
        b_keys = sorted(base + rng.randrange(8) for _ in range(rng.randint(0, 9)))
        jobs.append((a_keys, b_keys))
    return jobs


# the fifth round of the review run (design review, finding R11): the pipe is disabled while idle and its lane holds
# 16 credits a side. In the first job one side sends a single beat and keeps 15 credits, the other sends sixteen full
# beats and spends all 16; after an idle spell the side that kept credits sends the next job's single beat while the
# pipe is still disabled, and the other side sends its beat once the pipe is enabled. The side that keeps credits is A
# on even pipes and B on odd ones
SPENT_SIDE_KEYS = 16 * 4


def held_credit_side(pipe):
    return pipe % 2


def held_credit_jobs(pipe):
    base = 1000 * (pipe + 1)
    spent = [base + key // (1 + pipe % 2) for key in range(SPENT_SIDE_KEYS)]
    held = [spent[3], spent[17], spent[40], base + 500]
    first = (held, spent) if held_credit_side(pipe) == 0 else (spent, held)
    second = ([base + 5, base + 6, base + 7, base + 8], [base + 4, base + 6, base + 8, base + 8])
    return [first, second]


def review_case():
    return [review_jobs(pipe) + held_credit_jobs(pipe) for pipe in range(PIPES)]


CASES = {
    "workload": workload_case,
    "mixed": mixed_case,
    "matchall": matchall_case,
    "onepipe": onepipe_case,
    "oneside": oneside_case,
    "short": short_case,
    "unsorted": unsorted_case,
    "long": long_case,
    "enable": enable_case,
    "review": review_case,
}

# the refill walk: one case a step, each with the only counted refill of every pipe in a chosen slot
WALK_STEPS = {refill_walk.step_name(step): step for step in range(refill_walk.STEPS)}
CASES.update({name: functools.partial(refill_walk.step_jobs, step) for name, step in WALK_STEPS.items()})


def expected_entries(jobs):
    entries = []
    for a_keys, b_keys in jobs:
        if join.column_errors(a_keys) or join.column_errors(b_keys):
            if set(a_keys) & set(b_keys):
                raise ValueError("a job with a column out of order must have sides without a common key")
            entries.append(join.JOB_END)
        else:
            entries.extend(join.pipe_entries([(a_keys, b_keys)]))
    return entries


def figures_for(name, run):
    if name == "workload":
        start = WORKLOAD_WINDOW_MARGIN
        end = min(min(beats) for beats in run.side_beats) - WORKLOAD_WINDOW_MARGIN
    else:
        start = 0
        end = run.last_accept_cycle
    rate = run.keys_per_pipe_per_cycle_x1000(start, end)
    return [rate, run.refill_latency_max, start, end] + run.pipe_refill_latency_max


def write_case(name, jobs):
    folder = CASES_FOLDER / name
    folder.mkdir(parents=True, exist_ok=True)
    run = perf.simulate(jobs)
    walk_comments = []
    if name in WALK_STEPS:
        # the case must prove what it claims: exactly one counted refill a pipe, in the pipe's target slot
        targets = refill_walk.step_targets(WALK_STEPS[name])
        refill_walk.check_step(jobs, targets)
        refill_walk.write_targets(folder / refill_walk.TARGETS_FILE, targets)
        walk_comments = [f"pipe {pipe}: the only counted refill is in {refill_walk.label(*want)}" for pipe, want in enumerate(targets)]
    for pipe in range(PIPES):
        casefile.write_beats(folder / f"a_p{pipe}.hex", [a_keys for a_keys, _ in jobs[pipe]])
        casefile.write_beats(folder / f"b_p{pipe}.hex", [b_keys for _, b_keys in jobs[pipe]])
        comments = []
        for number, (a_keys, b_keys) in enumerate(jobs[pipe]):
            if join.column_errors(a_keys) or join.column_errors(b_keys):
                comments.append(f"job {number} has a column out of order and sides without a common key: only its job-end marker")
        casefile.write_results(folder / f"r_p{pipe}.hex", expected_entries(jobs[pipe]), comments)
    figures = figures_for(name, run)
    comments = ["keys per pipe per cycle x 1000, refill latency, first and last cycle of the window, refill latency of pipes 0 to 3",
                "for a run that sends every beat a credit allows and holds res_tready high"] + walk_comments
    casefile.write_figures(folder / "figures.hex", figures, comments)
    return run, figures


def main():
    # a folder name stands for the cases below it: refill_walk for every step of the walk
    names = []
    for wanted in sys.argv[1:] or list(CASES):
        matched = [name for name in CASES if name == wanted or name.startswith(wanted + "/")]
        if not matched:
            raise SystemExit(f"gen_cases.py: no case {wanted}")
        names.extend(matched)
    for name in names:
        jobs = CASES[name]()
        run, figures = write_case(name, jobs)
        beats = sum(sum(beats) for beats in run.side_beats)
        entries = sum(len(expected_entries(pipe_jobs)) for pipe_jobs in jobs)
        print(f"{name}: beats {beats}, entries {entries}, cycles {run.last_result_cycle}, figures {figures[:4]}")


if __name__ == "__main__":
    main()
