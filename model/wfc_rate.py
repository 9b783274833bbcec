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
BUSY_DELAY  = 5
LOW_DELAY   = 5
FREE_DELAY  = 3
HEADER      = 19
REGISTERS   = 3

# the assembler sees a partition's q_low through its flop and the slice's
PRIORITY_DELAY = 2

# ready rises START_GUARD + 2 cycles after a taken start, and the start
# pin adds one more
GUARD_EXTRA = 3

FEATURE_AREA = 240

WORD, FEATURE = 0, 1

QUEUE_DEPTH = 8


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


def late_codes(first, samples=64, words=6):
    """Codes whose first word completes with sample first and whose last
    word is padded at the close (6 words: exactly 2:1 at 64 samples)."""
    lengths = [14] + [1] * (first - 1)
    if 64 - sum(lengths) > 46:
        lengths = [14] + [46] * first
        lengths[-1] -= sum(lengths) - 64
    else:
        lengths.append(64 - sum(lengths))
    rest = samples - len(lengths)
    total = 64 * words - 1 - sum(lengths)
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
        # posted writes for each SRAM; the stream issues no read to an SRAM
        # whose buffer holds post_hold words (0: no buffer, a write always
        # wins and the stream waits)
        self.post_hold = 0
        self.post_depth = 0
        # each bank spread over both SRAMs by address bit 0
        self.interleave = False
        # a partition sends its deepest queue first, ties in turn
        self.deepest_first = False
        # the assembler serves slices of partitions with a queue above
        # queue_low first, in turn among equals
        self.priority = False
        # cycles after a taken start in which q_busy is not trusted
        self.start_guard = 10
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
        self.overflow = None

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

    def sram_of(self, owner, address):
        if self.org.interleave:
            return address % 2
        return self.bank_of[owner] % 2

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
        deep_log = {}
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
        port_read = [False, False]
        stats = collections.Counter()

        for cycle in range(self.limit):

            # ---- event control
            e = len(taken)
            if e < len(self.events):
                low = fill_log.get(cycle - LOW_DELAY, 0) <= org.queue_low
                guard = not taken or cycle >= taken[-1] + org.start_guard + GUARD_EXTRA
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
                    fills = [sum(1 for entry in queue if entry[0] <= cycle) for queue in queues[q]]
                    order = [(last_channel[q] + k) % 4 for k in range(1, 5)]
                    if org.deepest_first:
                        order.sort(key=lambda c: -fills[c])
                    for c in order:
                        if not fills[c]:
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
            partition_deepest = [max(len(queue) for queue in quad) for quad in queues]
            deepest = max(partition_deepest)
            if deepest > QUEUE_DEPTH and self.overflow is None:
                q = partition_deepest.index(deepest)
                c = max(range(4), key=lambda c: len(queues[q][c]))
                self.overflow = (cycle, 4 * q + c, list(queues[q][c]), list(taken))
            fill_log[cycle] = deepest
            deep_log[cycle] = [d > org.queue_low for d in partition_deepest]
            self.queue_trace.append(deepest)
            stats["queue"] = max(stats["queue"], deepest)

            # ---- assembler, one word a cycle over the slices
            fill_start = [len(buffer) for buffer in posted]
            candidates = [(last_grant + k) % 4 for k in range(1, 5)]
            candidates = [s for s in candidates if slices[s] and slices[s][0][0] <= cycle]
            if org.priority and candidates:
                seen_deep = deep_log.get(cycle - PRIORITY_DELAY, [False] * 4)
                first = [s for s in candidates if seen_deep[s]]
                candidates = first or candidates
            if candidates:
                s = candidates[0]
                stage[cycle + 2].append(slices[s].popleft())
                grant_log[cycle].add(s)
                last_grant = s
            write_sram = None
            for _, chan, owner, kind, j in stage.pop(cycle, []):
                to_bank = kind == WORD or org.features_in_bank
                if kind == WORD:
                    self.counts[owner][chan] += 1
                    if self.unread(owner, chan, j, cycle + 2):
                        stats["overwrite"] += 1
                    address = 15 * chan + j
                else:
                    taken_features[owner] += 1
                    if taken_features[owner] == 16:
                        closed.append((cycle + 1, owner))
                        self.close_at[owner] = cycle + 1
                    address = FEATURE_AREA + chan
                sram = self.sram_of(owner, address)
                if to_bank and org.post_hold:
                    posted[sram].append(owner)
                    posted_of[owner] += 1
                elif to_bank:
                    write_sram = sram

            # ---- stream reads, on the SRAM port one cycle after issue
            in_flight = sum(1 for t in issued if t >= cycle - 3)
            read_next = [False, False]
            if reading is None and closed and closed[0][0] <= cycle \
                    and posted_of[closed[0][1]] == 0:
                _, reading = closed.popleft()
                read_list = [("h", i) for i in range(HEADER)]
                for chan in range(16):
                    read_list += [(chan, j) for j in range(self.counts[reading][chan])]
                read_pos = 0
            if reading is not None and in_flight + len(fifo) < 4:
                item = read_list[read_pos]
                if item[0] == "h":
                    uses_sram = org.features_in_bank and item[1] >= REGISTERS
                    address = FEATURE_AREA + item[1] - REGISTERS
                else:
                    uses_sram = True
                    address = 15 * item[0] + item[1]
                sram = self.sram_of(reading, address)
                if org.post_hold:
                    held = fill_start[sram] >= org.post_hold
                else:
                    held = write_sram == sram
                if uses_sram and held:
                    stats["lost"] += 1
                else:
                    issued.append(cycle)
                    pipe.append(cycle + 3)
                    if uses_sram:
                        read_next[sram] = True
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
                if posted[sram] and not port_read[sram]:
                    posted_of[posted[sram].popleft()] -= 1
                stats["posted"] = max(stats["posted"], len(posted[sram]))
                if org.post_depth and len(posted[sram]) > org.post_depth:
                    stats["post overflow"] += 1
            port_read = read_next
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


def spacing(taken, first=0, last=None):
    """Mean cycles between starts, over events first to last."""
    last = len(taken) - 1 if last is None else last
    return (taken[last] - taken[first]) / (last - first)


def window(taken):
    """Events 100 to 199 of a long run, or the whole run if shorter."""
    if len(taken) >= 200:
        return spacing(taken, 100, 199)
    return spacing(taken)


# ------------------------------------------------------------------
# Organizations
# ------------------------------------------------------------------

CHOSEN = dict(queue_low=3, banks=4, features_in_bank=True, interleave=True,
              post_hold=7, post_depth=8, deepest_first=True, priority=True,
              start_guard=16)

ORGANIZATIONS = [
    ("first design", dict()),
    ("queue rule off", dict(queue_low=99)),
    ("queue rule off, free at 40 unread", dict(queue_low=99, unread=40)),
    ("four banks, features in registers", dict(queue_low=3, banks=4)),
    ("four banks, features held in queue", dict(queue_low=3, banks=4, feature_hold=True)),
    ("four banks, features in bank", dict(queue_low=3, banks=4, features_in_bank=True)),
    ("as above, 16 posted writes", dict(queue_low=3, banks=4, features_in_bank=True,
                                        post_hold=15, post_depth=16)),
    ("interleaved, 4 posted, deepest first", dict(CHOSEN, post_hold=3, post_depth=4)),
    ("interleaved, 8 posted, deepest first", CHOSEN),
]


# ------------------------------------------------------------------
# Sequences and stream patterns
# ------------------------------------------------------------------

def stall(start, length):
    return lambda cycle: not start <= cycle < start + length


READY = [
    ("ready", None),
    ("ready 4 in 7", lambda cycle: (cycle * 2654435761) % 7 < 4),
    ("stalls", lambda cycle: (cycle // 400) % 3 != 2),
]


def late_event():
    return [channel_times(late_codes(50))] * 16


def early_event():
    return [channel_times(early_codes())] * 16


def busy_event(words):
    """A late event at exactly 2:1 with one busy channel (channel 0) and
    two channels that give up the words it takes."""
    event = late_event()
    event[0] = channel_times(late_codes(50, words=words))
    event[5] = channel_times(late_codes(50, words=5))
    event[9] = channel_times(late_codes(50, words=13 - words))
    return event


def sequences(long=True):
    late, early = late_event(), early_event()
    credit = [channel_times(credit_codes())] * 16
    runs = [
        ("late_pulse", case_events("late_pulse")),
        ("workload", case_events("workload")),
        ("late, early", [late, early] * 20),
        ("late, early, early", [late, early, early] * 13),
        ("late, at credit", [late, credit] * 10),
    ]
    if long:
        runs += [
            ("late x 200", [late] * 200),
            ("late, early x 100", [late, early] * 100),
            ("late, early, early x 70", [late, early, early] * 70),
            ("early x 30, late x 200", [early] * 30 + [late] * 200),
            ("busy 8, late x 100", [busy_event(8), late] * 100),
            ("busy 9, late x 100", [busy_event(9), late] * 100),
        ]
    return runs


def random_events(rng, count, kinds):
    events = []
    for _ in range(count):
        if rng.random() < 0.5:
            events.append([rng.choice(kinds)] * 16)
        else:
            events.append([rng.choice(kinds) for _ in range(16)])
    return events


def random_runs(org, count, seed=11, length=200):
    """Worst spacing over events 100 to 199 of random sequences at 2:1
    whose channels complete their first words with random samples."""
    import random
    rng = random.Random(seed)
    kinds = [channel_times(late_codes(first)) for first in range(2, 51, 4)]
    kinds.append(channel_times(early_codes()))
    worst = (0.0, 0, 0)
    for _ in range(count):
        events = random_events(rng, length, kinds)
        taken, stats = Estimate(org, events, limit=3000000).run()
        worst = max(worst, (window(taken), stats["queue"], stats["posted"]))
    return worst


def bound_runs(org, count, seed=5, length=60, words_max=None):
    """Deepest queue and posted buffer over random waveforms and random
    stream back-pressure, of any ratio or with at most words_max data words
    an event."""
    import random
    rng = random.Random(seed)
    kinds = [channel_times(late_codes(first, words=words))
             for first in range(2, 51, 3) for words in range(1, 10)]
    kinds += [channel_times(early_codes()), channel_times(credit_codes())]
    deepest = collections.Counter()
    for run in range(count):
        events = random_events(rng, length, kinds)
        if words_max:
            events = [e for e in events
                      if sum(len(times) for times, _ in e) <= words_max] or [late_event()]
        if run % 4 == 1 and not words_max:
            events = [late_event(), [channel_times(credit_codes())] * 16] * (length // 2)
            events = [[rng.choice(kinds) if rng.random() < 0.3 else ch for ch in e]
                      for e in events]
        period = rng.randrange(2, 9)
        duty = rng.randrange(1, period + 1)
        stop = rng.randrange(0, 600)
        pattern = rng.choice([
            None,
            lambda cycle, p=period, d=duty: cycle % p < d,
            lambda cycle, p=period, s=stop: (cycle // (s + 50)) % p != 0,
        ])
        taken, stats = Estimate(org, events, ready=pattern, limit=3000000).run()
        assert len(taken) == len(events), "stuck"
        for key in ("queue", "posted", "overwrite", "post overflow"):
            deepest[key] = max(deepest[key], stats[key])
    return deepest


# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

ROW = "%-38s %-13s %-24s %8s %8s %6s %7s %6s %10s"


def report(org_list, runs, ready):
    print(ROW % ("organization", "stream", "sequence", "cycles", "100-199", "queue",
                 "posted", "lost", "overwrites"))
    for name, settings in org_list:
        org = Organization(**settings)
        for ready_name, pattern in ready:
            for sequence_name, events in runs:
                taken, stats = Estimate(org, events, ready=pattern, limit=3000000).run()
                done = len(taken) == len(events)
                cycles = "%.2f" % spacing(taken) if done else "stuck"
                late = "%.2f" % window(taken) if done and len(taken) >= 200 else "-"
                print(ROW % (name, ready_name, sequence_name, cycles, late, stats["queue"],
                             stats["posted"], stats["lost"], stats["overwrite"]))


def stall_report(org, lengths=(24, 28, 32, 40, 48, 60)):
    """Worst spacing over events 100 to 199 after one stream stall, over
    stall lengths and over the phase of the stall within an event."""
    runs = [("late x 200", [late_event()] * 200),
            ("late, early, early x 70", [late_event(), early_event(), early_event()] * 70)]
    for sequence_name, events in runs:
        worst = (0.0, 0, 0)
        for length in lengths:
            for start in range(4000, 4128, 4):
                taken, stats = Estimate(org, events, ready=stall(start, length),
                                        limit=3000000).run()
                worst = max(worst, (window(taken), length, start))
        print("%-24s worst after one stall: %.2f cycles per event (stall of %d at cycle %d)"
              % ((sequence_name,) + worst))


def busy_report(org):
    """Cycles from a busy event's start to the next start, and the deepest
    queue with four busy channels in one partition at 2:1."""
    for words in (6, 8, 9):
        event = late_event() if words == 6 else busy_event(words)
        taken, stats = Estimate(org, [event, late_event()]).run()
        print("late event, channel 0 with %d data words: next start at T + %d, queue %d"
              % (words, taken[1] - taken[0], stats["queue"]))
    for first in (40, 45, 50):
        event = [channel_times(late_codes(first, words=9))] * 4
        event += [channel_times(late_codes(50, words=5))] * 12
        deepest = 0
        for before in ([late_event()], [early_event()], [late_event()] * 2):
            for pattern in (None, lambda cycle: cycle % 3 < 2):
                taken, stats = Estimate(org, before + [event, late_event()],
                                        ready=pattern).run()
                deepest = max(deepest, stats["queue"])
        print("partition 0 with four 9-word channels from sample %d: queue %d"
              % (first, deepest))


def hold_report(holds=(1, 2, 3, 4, 6, 7, 15)):
    """Rate and stream cycles lost against the hold of the posted writes,
    over the sequences at 2:1 with the stream always ready."""
    runs = [run for run in sequences() if run[0] != "late, at credit"]
    for hold in holds:
        org = Organization(**dict(CHOSEN, post_hold=hold, post_depth=hold + 1))
        worst = (0.0, "")
        lost = posted = 0
        late = None
        for sequence_name, events in runs:
            taken, stats = Estimate(org, events, limit=3000000).run()
            assert stats["post overflow"] == 0
            worst = max(worst, (window(taken), sequence_name))
            lost += stats["lost"]
            posted = max(posted, stats["posted"])
            if sequence_name == "late x 200":
                late = window(taken)
        print("hold %2d, depth %2d: late x 200 %.2f, worst %.2f (%s), cycles lost %d, "
              "deepest buffer %d" % (hold, hold + 1, late, worst[0], worst[1], lost, posted))


def main():
    parser = argparse.ArgumentParser(description="Estimate event spacing and queue fill.")
    parser.add_argument("--stream", action="store_true",
                        help="also run every sequence under stream back-pressure")
    parser.add_argument("--short", action="store_true",
                        help="only the sequences of the first comparison")
    parser.add_argument("--chosen", action="store_true",
                        help="only the chosen organization")
    parser.add_argument("--random", type=int, default=0, metavar="N",
                        help="worst of N random sequences of 200 events")
    parser.add_argument("--bound", type=int, default=0, metavar="N",
                        help="deepest queue over N random runs of any ratio")
    parser.add_argument("--at-rate", action="store_true",
                        help="with --bound, only events of at most 96 data words")
    parser.add_argument("--stall", action="store_true",
                        help="worst rate after one stream stall of 24 to 60 cycles")
    parser.add_argument("--busy", action="store_true",
                        help="next start after a late event with one busy channel")
    parser.add_argument("--hold", action="store_true",
                        help="posted-write hold threshold against the rate")
    options = parser.parse_args()
    chosen = Organization(**CHOSEN)
    if options.random:
        cycles, queue, posted = random_runs(chosen, options.random)
        print("worst of %d random sequences, events 100-199: %.2f cycles per event, "
              "queue %d words, posted %d words" % (options.random, cycles, queue, posted))
        return 0
    if options.bound:
        deepest = bound_runs(chosen, options.bound,
                             words_max=96 if options.at_rate else None)
        print("%d random runs %s: queue %d words, posted %d words, "
              "overwrites %d, posted overflows %d"
              % (options.bound, "at 2:1 or better" if options.at_rate else "of any ratio",
                 deepest["queue"], deepest["posted"], deepest["overwrite"],
                 deepest["post overflow"]))
        return 0
    if options.stall:
        stall_report(chosen)
        return 0
    if options.busy:
        busy_report(chosen)
        print("with round-robin in the partition and at the assembler:")
        busy_report(Organization(**dict(CHOSEN, deepest_first=False, priority=False)))
        return 0
    if options.hold:
        hold_report()
        return 0
    org_list = ORGANIZATIONS[-1:] if options.chosen else ORGANIZATIONS
    ready = READY if options.stream else READY[:1]
    report(org_list, sequences(long=not options.short), ready)
    return 0


if __name__ == "__main__":
    sys.exit(main())
