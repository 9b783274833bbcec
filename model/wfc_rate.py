#!/usr/bin/env python3
# ------------------------------------------------------------------
# wfc_rate.py    Cycle estimate of event spacing and queue fill
# ------------------------------------------------------------------

import argparse
import collections
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import wfc_model as wm

# Latencies of the RTL at commit 828a3d4 from a trace of run late_pulse,
# in cycles after the event control takes a start (cycle T + 1)
SAMPLE_PIN  = 1
PACK_DELAY  = 9
FIT_FIRST   = 2
FIT_SPACING = 4
FIT_DELAY   = 8
GUARD       = 13
BUSY_DELAY  = 5
LOW_DELAY   = 5
FREE_DELAY  = 3
HEADER      = 19
REGISTERS   = 3

WORD, FEATURE = 0, 1


# ------------------------------------------------------------------
# Word times of one event
# ------------------------------------------------------------------

def channel_times(codes):
    """Push cycles of a channel's data words and its close cycle, after
    the start, with one sample on the pins in every cycle."""
    pushes = []
    bits = 0
    for i, (_, length) in enumerate(codes):
        bits += length
        if bits >= 64:
            bits -= 64
            if len(pushes) + 1 > wm.allowed_words(i):
                return pushes, SAMPLE_PIN + PACK_DELAY + len(codes)
            pushes.append(SAMPLE_PIN + PACK_DELAY + i)
    close = SAMPLE_PIN + PACK_DELAY + len(codes)
    if bits and len(pushes) + 1 <= wm.allowed_words(len(codes) - 1):
        pushes.append(close)
    return pushes, close


def early_codes(words=6, samples=64):
    """Five words as early as the credit allows, a sixth padded at the close."""
    lengths = [14] + [46] * 6
    lengths[-1] -= sum(lengths) - 64 * (words - 1)
    lengths += [1] * (samples - len(lengths))
    return [(0, n) for n in lengths]


def credit_codes(samples=64):
    """Every word as early as the credit allows."""
    lengths = [14] + [46] * 6
    lengths += [46 if (i + 1) % 16 == 0 else 1 for i in range(7, samples)]
    return [(0, n) for n in lengths]


def late_codes(first, samples=64):
    """Codes at exactly 2:1 whose first word completes with sample first."""
    lengths = [14] + [1] * (first - 1)
    if 64 - sum(lengths) > 46:
        lengths = [14] + [46] * first
        lengths[-1] -= sum(lengths) - 64
    else:
        lengths.append(64 - sum(lengths))
    rest = samples - len(lengths)
    total = 383 - sum(lengths)
    spread = [total // rest + (1 if i < total % rest else 0) for i in range(rest)]
    return [(0, max(1, min(46, n))) for n in lengths + spread]


def case_events(name):
    """Word times of the events in the figure window of a committed run."""
    import gen_cases
    for case_name, seed, build in gen_cases.RUNS:
        if case_name != name:
            continue
        case = gen_cases.Case(case_name, seed)
        build(case)
        first = next(i for i, c in enumerate(case.commands) if c.name == "FIGSTART")
        last = next(i for i, c in enumerate(case.commands) if c.name == "FIGSTOP")
        count = sum(1 for c in case.commands[first:last] if c.name == "EVT")
        return [[channel_times(ch.codes) for ch in e["channels"]]
                for e in case.system.events[:count]]
    raise KeyError(name)


# ------------------------------------------------------------------
# Organization
# ------------------------------------------------------------------

class Organization:

    def __init__(self, **options):
        # a start waits until every channel queue holds at most this
        self.queue_low = 1
        # banks taken in turn, bank b on SRAM b mod 2
        self.banks = 2
        # a bank is free once its last read is issued, or with `unread`
        # data words still to read (no protection of those words)
        self.unread = 0
        # feature words are written into the bank, not into registers
        self.features_in_bank = False
        # two feature register sets, one for each SRAM, and a partition
        # holds a feature word until its set has been read
        self.feature_hold = False
        # posted writes for each SRAM; a read wins until the buffer holds
        # this many words (0: a write always wins and the stream waits)
        self.write_buffer = 0
        for key, value in options.items():
            assert hasattr(self, key), key
            setattr(self, key, value)


# ------------------------------------------------------------------
# Cycle model
# ------------------------------------------------------------------

class Estimate:

    def __init__(self, org, events, ready=None, limit=400000):
        self.org = org
        self.events = events
        self.ready = ready or (lambda cycle: True)
        self.limit = limit
        self.bank_of = []
        self.counts = {}
        self.read_done = {}
        self.read_issue = {}
        self.close_at = {}
        self.queue_trace = []

    def unread(self, owner, chan, index, cycle):
        """True when an earlier event of the bank still holds an unread
        word at the address of word index of chan."""
        for e in range(owner):
            if self.bank_of[e] != self.bank_of[owner] or e in self.read_done:
                continue
            if index >= self.counts[e][chan]:
                continue
            if self.read_issue.get((e, chan, index), cycle + 1) < cycle:
                continue
            return True
        return False

    def run(self):
        org = self.org
        queues = [[collections.deque() for _ in range(4)] for _ in range(4)]
        credit = [4] * 4
        last_channel = [3] * 4
        slices = [collections.deque() for _ in range(4)]
        grant_log = collections.defaultdict(set)
        last_grant = 3
        pushes = collections.defaultdict(list)
        fit_request = [[] for _ in range(4)]
        fit_spacing = [0] * 4
        stage = collections.defaultdict(list)
        fill_log = {}
        taken = []
        queued_features = collections.Counter()
        taken_features = collections.Counter()
        closed = collections.deque()
        bank_owner = [None] * org.banks
        bank_free_at = [0] * org.banks
        next_bank = 0
        busy_end = 0
        reading = None
        header_read = {}
        read_list = []
        read_pos = 0
        issued = collections.deque()
        pipe = collections.deque()
        fifo = collections.deque()
        out_valid = False
        posted = [collections.deque(), collections.deque()]
        posted_of = collections.Counter()
        stats = collections.Counter()

        for cycle in range(self.limit):

            # ---- event control
            e = len(taken)
            if e < len(self.events):
                low = fill_log.get(cycle - LOW_DELAY, 0) <= org.queue_low
                guard = not taken or cycle >= taken[-1] + GUARD
                free = bank_free_at[next_bank] is not None and cycle >= bank_free_at[next_bank]
                if low and guard and free and cycle >= busy_end:
                    taken.append(cycle)
                    self.bank_of.append(next_bank)
                    bank_owner[next_bank] = e
                    bank_free_at[next_bank] = None
                    next_bank = (next_bank + 1) % org.banks
                    self.counts[e] = [0] * 16
                    busy_end = 10 ** 9
                    for chan, (times, close) in enumerate(self.events[e]):
                        for j, t in enumerate(times):
                            pushes[cycle + t].append((chan, (e, WORD, j)))
                        pushes[cycle + close + FIT_FIRST].append((chan, (e, None, 0)))

            # ---- packers and fit
            for chan, entry in pushes.pop(cycle, []):
                q, c = divmod(chan, 4)
                if entry[1] is None:
                    fit_request[q].append((c, entry[0]))
                    continue
                queues[q][c].append((cycle + 1,) + entry)
                if entry[1] == FEATURE:
                    queued_features[entry[0]] += 1
                    if queued_features[entry[0]] == 16:
                        busy_end = cycle + BUSY_DELAY
            for q in range(4):
                if fit_spacing[q]:
                    fit_spacing[q] -= 1
                elif fit_request[q]:
                    c, owner = min(fit_request[q])
                    fit_request[q].remove((c, owner))
                    fit_spacing[q] = FIT_SPACING - 1
                    pushes[cycle + FIT_DELAY].append((4 * q + c, (owner, FEATURE, 0)))

            # ---- partition word ports
            for q in range(4):
                returned = q in grant_log.get(cycle - 3, ())
                send = False
                if credit[q] or returned:
                    for k in range(1, 5):
                        c = (last_channel[q] + k) % 4
                        if not queues[q][c] or queues[q][c][0][0] > cycle:
                            continue
                        head = queues[q][c][0]
                        if org.feature_hold and head[2] == FEATURE and head[1] >= 2:
                            seen = header_read.get(head[1] - 2)
                            if seen is None or cycle < seen + FREE_DELAY + 2:
                                continue
                        queues[q][c].popleft()
                        slices[q].append((cycle + 2, 4 * q + c) + head[1:])
                        last_channel[q] = c
                        send = True
                        break
                credit[q] += int(returned) - int(send)
                assert 0 <= credit[q] <= 4
            deepest = max(len(queue) for quad in queues for queue in quad)
            fill_log[cycle] = deepest
            self.queue_trace.append(deepest)
            stats["queue"] = max(stats["queue"], deepest)

            # ---- assembler, one word a cycle in turn over the slices
            for k in range(1, 5):
                s = (last_grant + k) % 4
                if slices[s] and slices[s][0][0] <= cycle:
                    stage[cycle + 2].append(slices[s].popleft())
                    grant_log[cycle].add(s)
                    last_grant = s
                    break
            write_sram = None
            for _, chan, owner, kind, j in stage.pop(cycle, []):
                bank = self.bank_of[owner]
                to_bank = kind == WORD or org.features_in_bank
                if kind == WORD:
                    self.counts[owner][chan] += 1
                    if self.unread(owner, chan, j, cycle + 2):
                        stats["overwrite"] += 1
                else:
                    taken_features[owner] += 1
                    if taken_features[owner] == 16:
                        closed.append((cycle + 1, owner))
                        self.close_at[owner] = cycle + 1
                if to_bank and org.write_buffer:
                    posted[bank % 2].append(owner)
                    posted_of[owner] += 1
                    stats["posted"] = max(stats["posted"], len(posted[bank % 2]))
                elif to_bank:
                    write_sram = bank % 2

            # ---- stream reads
            in_flight = sum(1 for t in issued if t >= cycle - 3)
            read_sram = None
            if reading is None and closed and closed[0][0] <= cycle \
                    and posted_of[closed[0][1]] == 0:
                _, reading = closed.popleft()
                read_list = [("h", i) for i in range(HEADER)]
                for chan in range(16):
                    read_list += [(chan, j) for j in range(self.counts[reading][chan])]
                read_pos = 0
            if reading is not None and in_flight + len(fifo) < 4:
                item = read_list[read_pos]
                sram = self.bank_of[reading] % 2
                uses_sram = item[0] != "h" or (org.features_in_bank and item[1] >= REGISTERS)
                full = org.write_buffer and len(posted[sram]) >= org.write_buffer
                if uses_sram and (write_sram == sram or full):
                    stats["lost"] += 1
                else:
                    issued.append(cycle)
                    pipe.append(cycle + 3)
                    if uses_sram:
                        read_sram = sram
                    if item[0] != "h":
                        self.read_issue[(reading, item[0], item[1])] = cycle
                    read_pos += 1
                    if read_pos == HEADER:
                        header_read[reading] = cycle
                    bank = self.bank_of[reading]
                    if read_pos == len(read_list):
                        self.read_done[reading] = cycle
                        if bank_owner[bank] == reading and bank_free_at[bank] is None:
                            bank_free_at[bank] = cycle + FREE_DELAY
                        reading = None
            if reading is not None and org.unread:
                bank = self.bank_of[reading]
                if bank_owner[bank] == reading and bank_free_at[bank] is None \
                        and len(read_list) - read_pos <= org.unread and read_pos >= HEADER:
                    bank_free_at[bank] = cycle + FREE_DELAY
            for sram in (0, 1):
                if posted[sram] and read_sram != sram:
                    posted_of[posted[sram].popleft()] -= 1
            while issued and issued[0] < cycle - 3:
                issued.popleft()

            # ---- stream output
            arriving = pipe and pipe[0] == cycle
            if arriving:
                pipe.popleft()
            if out_valid and self.ready(cycle):
                out_valid = False
            if not out_valid:
                if fifo:
                    fifo.popleft()
                    out_valid = True
                    if arriving:
                        fifo.append(cycle)
                elif arriving:
                    out_valid = True
            elif arriving:
                fifo.append(cycle)

            if len(self.read_done) == len(self.events):
                break

        return taken, stats


def spacing(taken):
    return (taken[-1] - taken[0]) / (len(taken) - 1)


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

ORGANIZATIONS = [
    ("first design", dict()),
    ("queue rule off", dict(queue_low=99)),
    ("queue rule off, free at 40 unread", dict(queue_low=99, unread=40)),
    ("four banks, features in registers", dict(queue_low=3, banks=4)),
    ("four banks, features held in queue", dict(queue_low=3, banks=4, feature_hold=True)),
    ("four banks, features in bank", dict(queue_low=3, banks=4, features_in_bank=True)),
    # a 16-word buffer, and a read waits at 15 so that the word arriving in
    # the read's own cycle still has room
    ("as above, 16 posted writes", dict(queue_low=3, banks=4, features_in_bank=True,
                                        write_buffer=15)),
]

READY = [
    ("ready", None),
    ("ready 4 in 7", lambda cycle: (cycle * 2654435761) % 7 < 4),
    ("stalls", lambda cycle: (cycle // 400) % 3 != 2),
]


def sequences():
    late_pulse = case_events("late_pulse")
    late = late_pulse[0]
    early = [channel_times(early_codes())] * 16
    credit = [channel_times(credit_codes())] * 16
    return [
        ("late_pulse", late_pulse),
        ("workload", case_events("workload")),
        ("late, early", [late, early] * 20),
        ("late, early, early", [late, early, early] * 13),
        ("late, at credit", [late, credit] * 10),
    ]


def random_runs(org, count, seed=11):
    """Worst spacing over sequences of 30 events at 2:1 whose channels
    complete their first words with random samples."""
    import random
    rng = random.Random(seed)
    kinds = [channel_times(late_codes(first)) for first in range(2, 51, 4)]
    kinds.append(channel_times(early_codes()))
    worst = (0.0, 0)
    for _ in range(count):
        events = []
        for _ in range(30):
            if rng.random() < 0.5:
                events.append([rng.choice(kinds)] * 16)
            else:
                events.append([rng.choice(kinds) for _ in range(16)])
        taken, stats = Estimate(org, events, limit=3000000).run()
        worst = max(worst, (spacing(taken), stats["queue"]))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Estimate event spacing and queue fill.")
    parser.add_argument("--stream", action="store_true",
                        help="also run every sequence under stream back-pressure")
    parser.add_argument("--random", type=int, default=0, metavar="N",
                        help="worst of N random sequences for the last organization")
    options = parser.parse_args()
    if options.random:
        org = Organization(**ORGANIZATIONS[-1][1])
        cycles, queue = random_runs(org, options.random)
        print("worst of %d random sequences: %.2f cycles per event, queue %d words"
              % (options.random, cycles, queue))
        return 0
    runs = sequences()
    ready = READY if options.stream else READY[:1]
    row = "%-36s %-13s %-19s %8s %6s %7s %6s %10s"
    print(row % ("organization", "stream", "sequence", "cycles", "queue", "posted", "lost",
                 "overwrites"))
    for name, settings in ORGANIZATIONS:
        org = Organization(**settings)
        for ready_name, pattern in ready:
            for sequence_name, events in runs:
                taken, stats = Estimate(org, events, ready=pattern, limit=3000000).run()
                cycles = "%.2f" % spacing(taken) if len(taken) == len(events) else "stuck"
                print(row % (name, ready_name, sequence_name, cycles, stats["queue"],
                             stats["posted"], stats["lost"], stats["overwrite"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
