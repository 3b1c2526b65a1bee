import sys
from collections import deque
from dataclasses import dataclass, field

import join

# latencies and sizes, each with its source
PARAMETERS = {
    "beat_forward_cycles": (3, "top port register, input stage register, pipe pin register"),
    "credit_return_cycles": (5, "queue credit register, pipe pin register, two top credit registers, sender"),
    "frontend_latency": (3, "specification: three front end stages after the pin register"),
    "read_issue_cycles": (1, "queue RTL: reserved count register after a head load"),
    "read_latency": (3, "queue RTL: macro read register, read register, head or prefetch write"),
    "prefetch_depth": (4, "specification"),
    "marker_cycles": (2, "queue RTL: column-end FIFO level register, head marker register"),
    "merger_to_fifo_cycles": (5, "specification: three merger cycles, the match register and the FIFO write"),
    "fifo_depth": (24, "specification: output FIFO entries"),
    "out_room_reserve": (10, "specification: two entries for each of the five advances in flight"),
    "avail_cycles": (1, "collector RTL: res_avail register"),
    "grant_to_pop_cycles": (1, "collector RTL: res_pop register"),
    "pop_to_data_cycles": (2, "interface: res_pop to res_data at the pipe pins"),
    "bank_depth": (64, "package"),
    "column_fifo_depth": (16, "specification"),
    "result_rows": (512, "specification"),
}

BANKS = 4
LANE_KEYS = join.LANE_KEYS
SLOTS_PER_POP = 2
AVAIL_CAP = 31
A_SIDE = 0
B_SIDE = 1


def parameter(name, overrides=None):
    if overrides and name in overrides:
        return overrides[name]
    return PARAMETERS[name][0]


@dataclass
class QueueEntry:
    key: int
    start: int
    end: int
    column: int
    side: int
    visible: int = 0
    loaded: bool = False


@dataclass
class SideBeat:
    keys: int
    last: bool
    column: int
    entries: list
    column_count: int


def side_beats(columns, side):
    beats = []
    for column, keys in enumerate(columns):
        ranges = join.cogroup(keys, check=False)
        beat_count = max(1, (len(keys) + LANE_KEYS - 1) // LANE_KEYS)
        per_beat = [[] for _ in range(beat_count)]
        for number, entry in enumerate(ranges):
            # a range is complete in the beat that holds the next range's start
            if number + 1 < len(ranges):
                beat = ranges[number + 1].start // LANE_KEYS
            else:
                beat = beat_count - 1
            bank = number % BANKS
            per_beat[beat].append((bank, QueueEntry(entry.key, entry.start, entry.end, column, side)))
        for beat in range(beat_count):
            key_count = min(LANE_KEYS, len(keys) - beat * LANE_KEYS)
            last = beat == beat_count - 1
            beats.append(SideBeat(key_count, last, column, per_beat[beat], len(ranges) if last else 0))
    return beats


class Bank:
    def __init__(self, index):
        self.index = index
        self.write_buffer = deque()
        self.memory = deque()
        self.window = deque()
        self.releases = deque()
        self.loads = deque()
        self.reads = 0
        self.column = 0
        self.delivered = 0
        self.largest_refill = 0

    def share(self, count):
        return (count + BANKS - 1 - self.index) >> 2

    def occupancy(self):
        return len(self.write_buffer) + len(self.memory)


class Side:
    def __init__(self, beats, params):
        self.beats = beats
        self.params = params
        self.next_beat = 0
        self.sender_credits = 0
        self.credit_arrivals = deque()
        self.beat_arrivals = deque()
        self.frontend = deque()
        self.outstanding = 0
        self.in_frontend = 0
        self.banks = [Bank(index) for index in range(BANKS)]
        self.column_fifo = deque()
        self.keys_accepted = {}

    def credit_room(self):
        bank_room = min((parameter("bank_depth", self.params) - bank.occupancy()) // 2 for bank in self.banks)
        fifo_room = parameter("column_fifo_depth", self.params) - len(self.column_fifo)
        return min(bank_room, fifo_room) - self.outstanding - self.in_frontend

    def head(self, bank, cycle):
        if self.column_fifo:
            visible, column, count = self.column_fifo[0]
            if column == bank.column and visible <= cycle and bank.delivered == bank.share(count):
                return "marker"
        if bank.window and bank.window[0].visible <= cycle and bank.window[0].column == bank.column:
            return bank.window[0]
        return None


class PipeModel:
    def __init__(self, jobs, params):
        self.params = params
        self.jobs = jobs
        self.sides = [Side(side_beats([job[side] for job in jobs], side), params) for side in (A_SIDE, B_SIDE)]
        self.fifo = deque()
        self.fifo_writes = deque()
        self.previous = None
        self.last_merged_key = None
        self.order_violations = 0
        self.stalls = 0
        self.jobs_done = 0
        self.fifo_high = 0
        self.output = []

    def step_credits(self, cycle):
        for side in self.sides:
            if side.credit_room() > 0:
                side.outstanding += 1
                side.credit_arrivals.append(cycle + parameter("credit_return_cycles", self.params))

    def step_sender(self, cycle):
        for side in self.sides:
            while side.credit_arrivals and side.credit_arrivals[0] <= cycle:
                side.credit_arrivals.popleft()
                side.sender_credits += 1
            if side.sender_credits > 0 and side.next_beat < len(side.beats):
                side.sender_credits -= 1
                side.beat_arrivals.append((cycle + parameter("beat_forward_cycles", self.params), side.next_beat))
                side.next_beat += 1

    def step_frontend(self, cycle):
        for side in self.sides:
            if side.beat_arrivals and side.beat_arrivals[0][0] == cycle:
                _, number = side.beat_arrivals.popleft()
                side.outstanding -= 1
                side.in_frontend += 1
                side.keys_accepted[cycle] = side.beats[number].keys
                side.frontend.append((cycle + parameter("frontend_latency", self.params), number))
            if side.frontend and side.frontend[0][0] == cycle:
                _, number = side.frontend.popleft()
                side.in_frontend -= 1
                beat = side.beats[number]
                for bank, entry in beat.entries:
                    side.banks[bank].write_buffer.append(entry)
                if beat.last:
                    if len(side.column_fifo) >= parameter("column_fifo_depth", self.params):
                        raise AssertionError("column-end FIFO overflow")
                    side.column_fifo.append((cycle + parameter("marker_cycles", self.params), beat.column, beat.column_count))

    def step_banks(self, cycle):
        prefetch_depth = parameter("prefetch_depth", self.params)
        read_issue = parameter("read_issue_cycles", self.params)
        read_latency = parameter("read_latency", self.params)
        for side in self.sides:
            for bank in side.banks:
                # two entries wait in the buffer while a third is written
                if len(bank.write_buffer) > 3:
                    raise AssertionError("write buffer overflow")
                if bank.occupancy() > parameter("bank_depth", self.params):
                    raise AssertionError("bank overflow")
                # a head load in the last cycle took its entry out of the prefetch buffer and freed the entry's slot;
                # a head that shows the end marker loads nothing and frees no slot
                load_cycle = cycle - 1
                head = side.head(bank, cycle)
                if isinstance(head, QueueEntry) and not head.loaded:
                    head.loaded = True
                    bank.releases.append(load_cycle + read_issue)
                    bank.loads.append((load_cycle, bool(bank.memory) and bank.memory[0][0] < load_cycle))
                while bank.releases and bank.releases[0] <= cycle:
                    bank.releases.popleft()
                ready = bank.memory and bank.memory[0][0] < cycle
                reserved = sum(1 for entry in bank.window if not entry.loaded) + len(bank.releases)
                if ready and reserved < prefetch_depth:
                    _, entry = bank.memory.popleft()
                    entry.visible = cycle + read_latency
                    bank.window.append(entry)
                    bank.reads += 1
                    # the n-th read refills the slot that the (n - prefetch_depth)-th head load freed
                    if bank.reads > prefetch_depth:
                        load_cycle, counted = bank.loads.popleft()
                        if counted:
                            bank.largest_refill = max(bank.largest_refill, entry.visible - load_cycle)
                if bank.write_buffer:
                    bank.memory.append((cycle, bank.write_buffer.popleft()))

    def out_room(self):
        reserve = parameter("out_room_reserve", self.params)
        return parameter("fifo_depth", self.params) - len(self.fifo) >= reserve

    def step_merger(self, cycle, out_room):
        heads = [[side.head(bank, cycle) for bank in side.banks] for side in self.sides]
        present = all(head is not None for side_heads in heads for head in side_heads)
        if not (present and out_room):
            if any(isinstance(head, QueueEntry) for side_heads in heads for head in side_heads):
                self.stalls += 1
            return
        write_cycle = cycle + parameter("merger_to_fifo_cycles", self.params)
        if all(head == "marker" for side_heads in heads for head in side_heads):
            for side in self.sides:
                side.column_fifo.popleft()
                for bank in side.banks:
                    bank.column += 1
                    bank.delivered = 0
            self.previous = None
            self.last_merged_key = None
            self.jobs_done += 1
            self.fifo_writes.append((write_cycle, [join.JOB_END]))
            return
        slots = []
        for index in range(BANKS):
            a_head = heads[A_SIDE][index]
            b_head = heads[B_SIDE][BANKS - 1 - index]
            if a_head == "marker" and b_head == "marker":
                continue
            if b_head == "marker" or (a_head != "marker" and a_head.key <= b_head.key):
                taken = (A_SIDE, index)
            else:
                taken = (B_SIDE, BANKS - 1 - index)
            side = self.sides[taken[0]]
            bank = side.banks[taken[1]]
            entry = bank.window.popleft()
            bank.delivered += 1
            slots.append(entry)
        slots.sort(key=lambda entry: (entry.key, entry.side))
        if self.last_merged_key is not None and slots[0].key < self.last_merged_key:
            self.order_violations += 1
        self.last_merged_key = slots[-1].key
        sequence = ([self.previous] if self.previous else []) + slots
        tuples = []
        for left, right in zip(sequence, sequence[1:]):
            if left.key == right.key and left.side != right.side:
                a, b = (left, right) if left.side == A_SIDE else (right, left)
                tuples.append(join.Entry(False, a.key, a.start, a.end, b.start, b.end))
        if len(tuples) > SLOTS_PER_POP:
            raise AssertionError("more than two tuples in one cycle")
        self.previous = slots[-1]
        if tuples:
            self.fifo_writes.append((write_cycle, tuples))

    def step_fifo(self, cycle):
        while self.fifo_writes and self.fifo_writes[0][0] == cycle:
            self.fifo.extend(self.fifo_writes.popleft()[1])
        if len(self.fifo) > parameter("fifo_depth", self.params):
            raise AssertionError("output FIFO overflow")
        self.fifo_high = max(self.fifo_high, len(self.fifo))

    def pop(self):
        taken = []
        while self.fifo and len(taken) < SLOTS_PER_POP:
            entry = self.fifo.popleft()
            taken.append(entry)
            if entry.end:
                break
        self.output.extend(taken)
        return taken

    def idle(self):
        queued = any(bank.occupancy() or bank.window for side in self.sides for bank in side.banks)
        moving = any(side.next_beat < len(side.beats) or side.beat_arrivals or side.frontend for side in self.sides)
        return not (queued or moving or self.fifo or self.fifo_writes or self.jobs_done < len(self.jobs))


@dataclass
class Run:
    cycles: int
    keys_accepted: list
    side_beats: list
    refill_latency_max: int
    pipe_refill_latency_max: list
    last_accept_cycle: int
    last_result_cycle: int
    order_violations: list
    stalls: list
    fifo_high: list
    bank_high: list
    output: list = field(repr=False)

    def keys_per_pipe_per_cycle_x1000(self, first, last):
        total = sum(keys for pipe in self.keys_accepted for cycle, keys in pipe.items() if first <= cycle <= last)
        span = len(self.keys_accepted) * (last - first + 1)
        return (total * 1000 + span // 2) // span


def simulate(jobs_per_pipe, overrides=None, cycle_limit=200000):
    pipes = [PipeModel(jobs, overrides) for jobs in jobs_per_pipe]
    pop_to_data = parameter("pop_to_data_cycles", overrides)
    avail_cycles = parameter("avail_cycles", overrides)
    grant_to_pop = parameter("grant_to_pop_cycles", overrides)
    result_rows = parameter("result_rows", overrides)
    occupancy_history = [deque([0] * (avail_cycles + 1), maxlen=avail_cycles + 1) for _ in pipes]
    pop_history = [deque() for _ in pipes]
    removals = deque()
    row_writes = deque()
    rows_stored = 0
    pointer = 0
    last_result_cycle = 0
    bank_high = [0 for _ in pipes]

    for cycle in range(cycle_limit):
        room = [pipe.out_room() for pipe in pipes]
        for number, pipe in enumerate(pipes):
            pipe.step_credits(cycle)
            pipe.step_sender(cycle)
            pipe.step_frontend(cycle)
            pipe.step_banks(cycle)
            pipe.step_merger(cycle, room[number])
            bank_high[number] = max([bank_high[number]] + [bank.occupancy() for side in pipe.sides for bank in side.banks])

        while removals and removals[0][0] == cycle:
            _, number = removals.popleft()
            row_writes.append((cycle + pop_to_data - 1, pipes[number].pop()))
        for number, pipe in enumerate(pipes):
            pipe.step_fifo(cycle)
        while row_writes and row_writes[0][0] == cycle:
            _, entries = row_writes.popleft()
            if entries:
                rows_stored += 1
                last_result_cycle = cycle
        if rows_stored > 0:
            rows_stored -= 1

        # collector: one pop a cycle, round robin, pops in flight counted against res_avail
        in_flight = len(removals) + len(row_writes)
        chosen = None
        for offset in range(len(pipes)):
            number = (pointer + offset) % len(pipes)
            history = pop_history[number]
            while history and history[0] < cycle - avail_cycles - grant_to_pop - 1:
                history.popleft()
            seen = min(AVAIL_CAP, occupancy_history[number][0])
            if seen - SLOTS_PER_POP * len(history) >= 1 and rows_stored + in_flight + 1 <= result_rows:
                chosen = number
                break
        if chosen is not None:
            pop_history[chosen].append(cycle)
            removals.append((cycle + grant_to_pop + 1, chosen))
            pointer = (chosen + 1) % len(pipes)
        for number, pipe in enumerate(pipes):
            occupancy_history[number].append(len(pipe.fifo))

        if all(pipe.idle() for pipe in pipes) and not removals and not row_writes:
            break
    else:
        raise AssertionError(f"no completion within {cycle_limit} cycles")

    start = parameter("credit_return_cycles", overrides)
    keys = []
    for pipe in pipes:
        accepted = {}
        for side in pipe.sides:
            for accept_cycle, count in side.keys_accepted.items():
                accepted[accept_cycle - start] = accepted.get(accept_cycle - start, 0) + count
        keys.append(accepted)
    return Run(
        cycles=cycle - start,
        keys_accepted=keys,
        side_beats=[tuple(len(side.beats) for side in pipe.sides) for pipe in pipes],
        refill_latency_max=max(bank.largest_refill for pipe in pipes for side in pipe.sides for bank in side.banks),
        pipe_refill_latency_max=[max(bank.largest_refill for side in pipe.sides for bank in side.banks) for pipe in pipes],
        last_accept_cycle=max(max(accepted) for accepted in keys if accepted),
        last_result_cycle=last_result_cycle - start,
        order_violations=[pipe.order_violations for pipe in pipes],
        stalls=[pipe.stalls for pipe in pipes],
        fifo_high=[pipe.fifo_high for pipe in pipes],
        bank_high=bank_high,
        output=[pipe.output for pipe in pipes],
    )


def main():
    import gen_cases

    names = sys.argv[1:] or ["workload"]
    for name in names:
        run = simulate(gen_cases.CASES[name]())
        print(f"{name}: cycles {run.cycles}, refill latency {run.refill_latency_max}, stalls {run.stalls}, "
              f"fifo high {run.fifo_high}, bank high {run.bank_high}, order violations {run.order_violations}")


if __name__ == "__main__":
    main()
