"""Counted refills of the cycle model by side, bank and prefetch slot.

A pipe reports only its largest refill latency since reset, so a fault that drops the refills of one prefetch
slot of one bank changes what a pipe reports only in a run whose counted refills all fall into that slot. This
probe lists, for each run of the test cases and each pipe, how many counted refills each (side, bank, slot)
has in the cycle model. It changes nothing in the model: it replaces each bank's queue of head loads with one
that notes the slot of every counted load as the model takes it out.

    python3 model/refill_slots.py short mixed
"""
import collections
import sys

import gen_cases
import perf

SIDES = "AB"


class LoadQueue(collections.deque):
    """A bank's head loads; the n-th load taken out is the one of slot n mod the prefetch depth."""

    def __init__(self, record, tag, depth):
        super().__init__()
        self.record = record
        self.tag = tag
        self.depth = depth
        self.taken = 0

    def popleft(self):
        item = super().popleft()
        slot = self.taken % self.depth
        self.taken += 1
        if item[1]:
            self.record[self.tag[0]][(self.tag[1], self.tag[2], slot)] += 1
        return item


def counted_refills(jobs_per_pipe):
    record = collections.defaultdict(collections.Counter)
    models = []
    original = perf.PipeModel.__init__

    def init(self, jobs, params):
        original(self, jobs, params)
        pipe = len(models)
        models.append(self)
        depth = perf.parameter("prefetch_depth", params)
        for side_index, side in enumerate(self.sides):
            for bank in side.banks:
                bank.loads = LoadQueue(record, (pipe, SIDES[side_index], bank.index), depth)

    perf.PipeModel.__init__ = init
    try:
        run = perf.simulate(jobs_per_pipe)
    finally:
        perf.PipeModel.__init__ = original
    return run, record


def main():
    for name in sys.argv[1:] or list(gen_cases.CASES):
        jobs = gen_cases.CASES[name]()
        run, record = counted_refills(jobs)
        for pipe in range(len(jobs)):
            slots = record[pipe]
            print(f"{name} pipe {pipe}: {sum(slots.values())} counted refills in {len(slots)} slots, "
                  f"largest latency {run.pipe_refill_latency_max[pipe]}")


if __name__ == "__main__":
    main()
