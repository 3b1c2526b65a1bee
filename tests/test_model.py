import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import casefile  # noqa: E402
import gen_cases  # noqa: E402
import join  # noqa: E402
import perf  # noqa: E402
import refill_walk  # noqa: E402

CASES = ROOT / "tests" / "cases"
KEY_MAX = 0xFFFFFFFF


def tuple_entry(key, a_start, a_end, b_start, b_end):
    return join.Entry(False, key, a_start, a_end, b_start, b_end)


# reference on hand-worked cases

def test_cogroup_ranges():
    assert join.cogroup([3, 3, 3, 5, 8, 8]) == [(3, 0, 2), (5, 3, 3), (8, 4, 5)]
    assert join.cogroup([7]) == [(7, 0, 0)]
    assert join.cogroup([]) == []


def test_join_tuples():
    a_keys = [1, 1, 2, 5, 5, 5]
    b_keys = [0, 1, 5, 5, 9]
    assert join.join(a_keys, b_keys) == [tuple_entry(1, 0, 1, 1, 1), tuple_entry(5, 3, 5, 2, 3)]


def test_job_end_markers_and_index_restart():
    jobs = [([], [1]), ([4, 7, 7], [7]), ([7], [7, 7, 7]), ([], [])]
    assert join.pipe_entries(jobs) == [
        join.JOB_END,
        tuple_entry(7, 1, 2, 0, 0),
        join.JOB_END,
        tuple_entry(7, 0, 0, 0, 2),
        join.JOB_END,
        join.JOB_END,
    ]


def test_extreme_keys():
    a_keys = [0, 0, 5, KEY_MAX, KEY_MAX]
    b_keys = [0, KEY_MAX]
    assert join.join(a_keys, b_keys) == [tuple_entry(0, 0, 1, 0, 0), tuple_entry(KEY_MAX, 3, 4, 1, 1)]


def test_column_beats():
    assert join.column_beats([]) == [join.Beat(True, ())]
    assert join.column_beats([1, 2, 3, 4, 5]) == [join.Beat(False, (1, 2, 3, 4)), join.Beat(True, (5,))]
    assert join.column_beats(list(range(8))) == [join.Beat(False, (0, 1, 2, 3)), join.Beat(True, (4, 5, 6, 7))]


def test_word_layouts():
    beat = join.Beat(True, (1, 2))
    assert f"{join.beat_word(beat):033X}" == "A" + "00000000" * 2 + "00000002" + "00000001"
    assert f"{join.beat_word(join.Beat(True, ())):033X}" == "8" + "0" * 32
    entry = tuple_entry(0x12345678, 1, 2, 3, 4)
    assert f"{join.entry_word(entry):033X}" == "0" + "12345678" + "000001" + "000002" + "000003" + "000004"
    assert f"{join.entry_word(join.JOB_END):033X}" == "1" + "0" * 32
    assert join.word_beat(join.beat_word(beat)) == beat
    assert join.word_entry(join.entry_word(entry)) == entry


def test_order_error():
    with pytest.raises(join.OrderError):
        join.cogroup([1, 3, 2])
    with pytest.raises(join.OrderError):
        join.join([5, 6], [9, 9, 8])
    assert join.column_errors([1, 3, 2]) == {"order"}
    assert join.column_errors([9, 1]) == {"order"}
    assert join.column_errors([1, 1, 3]) == set()


def test_unchecked_cogroup_splits_at_every_key_change():
    assert join.cogroup([4, 4, 2, 4], check=False) == [(4, 0, 1), (2, 2, 2), (4, 3, 3)]


def test_index_overflow(monkeypatch):
    assert join.MAX_COLUMN_KEYS == 1 << 24
    monkeypatch.setattr(join, "MAX_COLUMN_KEYS", 8)
    assert join.column_errors(list(range(8))) == set()
    assert join.column_errors(list(range(9))) == {"index"}
    with pytest.raises(join.IndexOverflowError):
        join.cogroup(list(range(9)))


def test_key_width():
    with pytest.raises(ValueError):
        join.cogroup([1, 1 << 32])


# case files

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_round_trip(name):
    jobs = gen_cases.CASES[name]()
    read_jobs, read_results, figures = casefile.read_case(CASES / name)
    assert read_jobs == [[(list(a), list(b)) for a, b in pipe_jobs] for pipe_jobs in jobs]
    for pipe, pipe_jobs in enumerate(jobs):
        assert read_results[pipe] == gen_cases.expected_entries(pipe_jobs)
        assert read_results[pipe].count(join.JOB_END) == len(pipe_jobs)
    assert len(figures) == casefile.FIGURE_LINES
    for path in (CASES / name).iterdir():
        assert path.read_text().splitlines()[0] == casefile.GENERATED_LINE


def test_regeneration_is_identical(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES_FOLDER", tmp_path)
    monkeypatch.setattr(sys, "argv", ["gen_cases.py"])
    gen_cases.main()
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.hex"))
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    assert committed == written
    for relative in committed:
        assert (tmp_path / relative).read_bytes() == (CASES / relative).read_bytes(), relative


def test_workload_shape():
    jobs = gen_cases.workload_case()
    for (a_keys, b_keys), in jobs:
        assert len(a_keys) >= 4096 and len(b_keys) >= 4096
        assert len(a_keys) / len(set(a_keys)) >= 3
        assert len(b_keys) / len(set(b_keys)) >= 3
        # both sides run at one beat a cycle, so the shorter side's beats bound the run
        cycles = min(len(a_keys), len(b_keys)) / 4
        assert len(join.join(a_keys, b_keys)) / cycles <= 0.5


def test_mixed_coverage():
    for pipe_jobs in gen_cases.mixed_case():
        pairs = [(len(a), len(b)) for a, b in pipe_jobs]
        assert any(a == 0 and b > 0 for a, b in pairs)
        assert any(b == 0 and a > 0 for a, b in pairs)
        assert (0, 0) in pairs
        assert (1, 1) in pairs
        keys = {key for a, b in pipe_jobs for key in a + b}
        assert 0 in keys and KEY_MAX in keys
        assert any(len(a) == len(set(a)) > 20 for a, _ in pipe_jobs)
        assert any(len(set(a)) == 1 and len(a) > 10 for a, _ in pipe_jobs)
        assert any(len(a) > 2 * len(set(a)) > 0 for a, _ in pipe_jobs)
        for side in (0, 1):
            counts = {len(join.cogroup(job[side])) % 4 for job in pipe_jobs}
            assert counts >= {1, 2, 3}


def test_special_cases():
    for pipe_jobs in gen_cases.matchall_case():
        for a_keys, b_keys in pipe_jobs:
            assert set(a_keys) == set(b_keys)
    for pipe, pipe_jobs in enumerate(gen_cases.onepipe_case()):
        tuples = sum(len(join.join(a, b)) for a, b in pipe_jobs)
        assert (tuples > 0) == (pipe == 2)
    for pipe_jobs in gen_cases.unsorted_case():
        a_errors = [join.column_errors(a) for a, _ in pipe_jobs]
        b_errors = [join.column_errors(b) for _, b in pipe_jobs]
        assert a_errors.count({"order"}) == 1 and b_errors.count({"order"}) == 1
        assert a_errors.index({"order"}) != b_errors.index({"order"})
        assert any(join.join(a, b) for a, b in pipe_jobs if not join.column_errors(a) | join.column_errors(b))
    oneside = gen_cases.oneside_case()[0]
    assert {len(join.cogroup(a)) for a, _ in oneside} == {1, 5, 8}


def test_long_shape():
    for pipe_jobs in gen_cases.long_case():
        assert sum(len(a) for a, _ in pipe_jobs) > 65536 and sum(len(b) for _, b in pipe_jobs) > 65536
        assert any(len(set(a)) > 16400 and len(set(b)) > 16400 for a, b in pipe_jobs)
        assert len(pipe_jobs) > 300
        # last beats that close five ranges, with the last start index at 256 or above modulo 512
        five = [keys for job in pipe_jobs for keys in job
                if len(keys) >= 8 and len(keys) % 4 == 0 and len(set(keys[-5:])) == 5 and keys[-6] != keys[-5]]
        assert sum(1 for keys in five if (len(keys) - 1) & 256) >= 8
        for side in (0, 1):
            assert {len(join.cogroup(job[side])) % 4 for job in pipe_jobs} == {0, 1, 2, 3}


def test_enable_shape():
    for pipe_jobs in gen_cases.enable_case():
        assert len(pipe_jobs) == gen_cases.ENABLE_JOBS
        assert any(join.join(a, b) for a, b in pipe_jobs)
        assert any(not a for a, _ in pipe_jobs) and any(not b for _, b in pipe_jobs)


def test_review_held_credit_round():
    # the last two jobs of each pipe: one beat on the side that keeps credits against sixteen full beats, each job
    # with tuples, then one beat a side; the side that keeps credits is A on some pipes and B on the others
    held_sides = set()
    for pipe, pipe_jobs in enumerate(gen_cases.review_case()):
        assert pipe_jobs[:-2] == gen_cases.review_jobs(pipe)
        first, second = pipe_jobs[-2:]
        held = gen_cases.held_credit_side(pipe)
        held_sides.add(held)
        assert len(join.column_beats(first[held])) == 1
        assert len(join.column_beats(first[1 - held])) == 16
        assert all(len(beat.keys) == 4 for beat in join.column_beats(first[1 - held]))
        assert [len(join.column_beats(keys)) for keys in second] == [1, 1]
        assert join.join(*first) and join.join(*second)
    assert held_sides == {0, 1}


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_refill_figures_follow_the_specification(name):
    # the dequeue-to-refill path is four cycles; a pipe without a counted replacement reports 0
    figures = casefile.read_figures(CASES / name / "figures.hex")
    assert all(figure in (0, 4) for figure in figures[4:])
    assert figures[1] == max(figures[4:])


def test_reader_rejects_corrupt_files(tmp_path):
    good = [join.beat_word(beat) for beat in join.column_beats([1, 2, 3, 4, 5])]
    path = tmp_path / "a_p0.hex"
    casefile.write_words(path, good)
    assert casefile.read_beats(path) == [[1, 2, 3, 4, 5]]

    lines = path.read_text().splitlines()
    broken = {
        "short line": [lines[0], lines[1][1:], lines[2], lines[3]],
        "no end line": lines[:3],
        "not hex": [lines[0], "G" + lines[1][1:], lines[2], lines[3]],
        "five keys": [lines[0], "5" + lines[1][1:], lines[2], lines[3]],
        "short beat not last": [lines[0], "1" + lines[1][1:], lines[2], lines[3]],
        "column left open": [lines[0], lines[1], casefile.END_LINE],
        "no generated line": lines[1:],
    }
    for reason, text in broken.items():
        path.write_text("\n".join(text) + "\n")
        with pytest.raises(casefile.CaseFileError):
            casefile.read_beats(path)

    results = tmp_path / "r_p0.hex"
    casefile.write_words(results, [(1 << 128) | 5])
    with pytest.raises(casefile.CaseFileError):
        casefile.read_results(results)


# performance model

def test_workload_figures():
    figures = casefile.read_figures(CASES / "workload" / "figures.hex")
    run = perf.simulate(gen_cases.workload_case())
    rate, refill, start, end = figures[:4]
    assert rate == run.keys_per_pipe_per_cycle_x1000(start, end)
    assert rate >= 7600
    assert refill == run.refill_latency_max == 4
    assert end - start > 800
    assert max(run.bank_high) < perf.PARAMETERS["bank_depth"][0] // 2


def test_distinct_keys_are_limited_by_the_merger():
    evens = list(range(0, 8192, 2))
    odds = list(range(1, 8193, 2))
    run = perf.simulate([[(evens, odds)]] * 4)
    rate = run.keys_per_pipe_per_cycle_x1000(400, 1900)
    # accepted keys differ from merged keys by the change of queue content over the window
    assert 3950 <= rate <= 4050
    assert run.keys_per_pipe_per_cycle_x1000(0, 100) > 7000


def test_refill_latency_follows_the_read_path():
    jobs = gen_cases.workload_case()
    assert perf.simulate(jobs, {"read_latency": 5}).refill_latency_max == 6
    assert perf.simulate(jobs, {"read_issue_cycles": 2}).refill_latency_max == 5


def test_refill_latency_needs_a_backlog():
    a_keys, b_keys = gen_cases.balanced_job(random.Random(1), 2048, 0.15, (2, 5), 1000, 0)
    run = perf.simulate([[(a_keys, b_keys)]] * 4)
    assert run.refill_latency_max == 0


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_performance_model_merges_like_the_reference(name):
    jobs = gen_cases.CASES[name]()
    run = perf.simulate(jobs)
    for pipe, pipe_jobs in enumerate(jobs):
        assert run.output[pipe] == gen_cases.expected_entries(pipe_jobs)
        sorted_jobs = not any(join.column_errors(a) or join.column_errors(b) for a, b in pipe_jobs)
        assert (run.order_violations[pipe] == 0) == sorted_jobs


def test_performance_model_catches_a_small_fifo():
    with pytest.raises(AssertionError, match="FIFO overflow"):
        perf.simulate(gen_cases.matchall_case(), {"out_room_reserve": 4})


def test_review_cases_merge_correctly():
    # bank rotation after a one-entry job, and a one-key side against a long one with the next job waiting
    jobs = [([5], [6]), ([1, 2, 100, 101], [3, 4, 102, 103]), ([10], list(range(10, 51))), ([20, 30], [30])]
    run = perf.simulate([jobs] * 4)
    expected = [join.JOB_END, join.JOB_END, tuple_entry(10, 0, 0, 0, 0), join.JOB_END, tuple_entry(30, 1, 1, 0, 0), join.JOB_END]
    assert join.pipe_entries(jobs) == expected
    for pipe in range(4):
        assert run.output[pipe] == expected
        assert run.order_violations[pipe] == 0


# refill walk

EVERY_SLOT = {(side, bank, slot) for side in range(2) for bank in range(perf.BANKS)
              for slot in range(perf.PARAMETERS["prefetch_depth"][0])}


def test_refill_walk_takes_every_pipe_through_every_slot():
    assert refill_walk.STEPS == len(EVERY_SLOT)
    for pipe in range(casefile.PIPES):
        assert {refill_walk.target(step, pipe) for step in range(refill_walk.STEPS)} == EVERY_SLOT
    committed = sorted(path.name for path in (CASES / refill_walk.FOLDER).iterdir())
    assert committed == [refill_walk.step_name(step).split("/")[1] for step in range(refill_walk.STEPS)]


@pytest.mark.parametrize("step", range(refill_walk.STEPS))
def test_refill_walk_case_has_one_counted_refill_in_its_slot(step):
    # from the committed files: each pipe's only counted refill, by the probe of refill_slots.py, is in its target
    folder = CASES / refill_walk.step_name(step)
    jobs, results, figures = casefile.read_case(folder)
    targets = refill_walk.read_targets(folder / refill_walk.TARGETS_FILE)
    assert targets == refill_walk.step_targets(step)
    run = refill_walk.check_step(jobs, targets)
    assert figures[4:] == run.pipe_refill_latency_max == [4] * casefile.PIPES
    assert all(pipe_results == [join.JOB_END] for pipe_results in results)


@pytest.mark.parametrize("name", ["beat_forward_cycles", "credit_return_cycles", "frontend_latency", "read_issue_cycles",
                                  "read_latency", "marker_cycles", "merger_to_fifo_cycles"])
def test_refill_walk_holds_a_cycle_either_way(name):
    # the one counted refill does not hang on a single cycle of the model: one cycle more or less on any of its
    # paths moves neither the counted load nor any other across the line
    for step in range(refill_walk.STEPS):
        for change in (-1, 1):
            overrides = {name: perf.PARAMETERS[name][0] + change}
            refill_walk.check_step(refill_walk.step_jobs(step), refill_walk.step_targets(step), overrides)


def test_refill_walk_check_rejects_a_wrong_claim():
    jobs = refill_walk.step_jobs(0)
    targets = refill_walk.step_targets(0)
    for wrong in (refill_walk.step_targets(1), refill_walk.step_targets(8)):
        with pytest.raises(refill_walk.WalkError):
            refill_walk.check_step(jobs, wrong)
    # a case with counted refills in many slots proves nothing about one slot
    with pytest.raises(refill_walk.WalkError):
        refill_walk.check_step(gen_cases.mixed_case(), targets)
