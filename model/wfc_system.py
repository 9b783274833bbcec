# ------------------------------------------------------------------
# wfc_system.py    Register, reset and stream model of wfc_top
# ------------------------------------------------------------------

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wfc_model as wm

# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

ID_VALUE     = 0x5746_4302
ADDR_ID      = 0x000
ADDR_CTRL    = 0x004
ADDR_STATUS  = 0x008
ADDR_CODER   = 0x00C
ADDR_EVENTS  = 0x010
ADDR_TRUNC   = 0x014
ADDR_DROP    = 0x020
ADDR_CALADDR = 0x030
ADDR_CALDATA = 0x034
ADDR_TAP_A   = 0x100
ADDR_TAP_B   = 0x140

# Margins of the timing rules that the model refuses to decide on
TIMEOUT_SAFE = wm.ROI_TIMEOUT - 26
TIMEOUT_SURE = wm.ROI_TIMEOUT + 34
VISIBLE_CLK  = 48
ACCESS_CLK   = 8
QUIET_CYCLES = 256
QUIET_SAFE   = 240
PCLK_NS      = 40
CLK_ALIGN_NS = 10
CUT_FIRST_NS = 40
CUT_LAST_NS  = 90
SCHEDULE_LAG = 4
SCAN_SETTLE  = 8


def register_at(addr, taps=wm.FIT_TAPS):
    """(name, read_only, domain) of a mapped address, else None."""
    fixed = {
        ADDR_ID:      ("ID", True, "pclk"),
        ADDR_CTRL:    ("CTRL", False, "clk"),
        ADDR_STATUS:  ("STATUS", True, "clk"),
        ADDR_CODER:   ("CODER", False, "clk"),
        ADDR_EVENTS:  ("EVT_COUNT", True, "clk"),
        ADDR_TRUNC:   ("TRUNC_COUNT", True, "clk"),
        ADDR_CALADDR: ("CAL_ADDR", False, "pclk"),
        ADDR_CALDATA: ("CAL_DATA", False, "clk"),
    }
    for q in range(4):
        fixed[ADDR_DROP + 4 * q] = ("DROP_Q%d" % q, True, "clk")
    for k in range(taps):
        fixed[ADDR_TAP_A + 4 * k] = ("TAP_A", False, "clk")
        fixed[ADDR_TAP_B + 4 * k] = ("TAP_B", False, "clk")
    return fixed.get(addr)


class Undetermined(Exception):
    """The command list asks for an outcome that the specification leaves to timing."""


class Mismatch(Exception):
    pass


# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

class Command:

    def __init__(self, name, *args, schedules=None):
        self.name = name
        self.args = list(args)
        self.schedules = schedules

    def lines(self):
        if self.name == "WR" or self.name == "APBBG":
            addr, data, err = self.args
            yield "%s %03x %08x %d" % (self.name, addr, data, err)
        elif self.name == "RD":
            yield "RD %03x %08x %08x %d" % tuple(self.args)
        elif self.name == "POLL":
            yield "POLL %03x %08x %08x" % tuple(self.args)
        elif self.name == "EVT":
            yield "EVT %03x %03x" % tuple(self.args)
            for channel in sorted(self.schedules):
                entries = self.schedules[channel]
                yield "CH %x %x" % (channel, len(entries))
                for valid, cell, raw in entries:
                    yield "%x %03x %03x" % (valid, cell, raw)
            yield "GO"
        elif self.name == "MARK":
            yield "MARK %s" % self.args[0]
        elif self.args:
            yield "%s %s" % (self.name, " ".join("%x" % a for a in self.args))
        else:
            yield self.name


def format_commands(commands):
    return "".join(line + "\n" for c in commands for line in c.lines()) + "END\n"


def format_expected(events):
    lines = []
    for event in events:
        lines.append("E %x %d" % (len(event["words"]), event["flag"]))
        lines += ["%016x" % w for w in event["words"]]
    return "".join(line + "\n" for line in lines) + "END\n"


def parse_commands(text):
    tokens = [line.split() for line in text.splitlines() if line.strip()]
    commands = []
    i = 0
    while i < len(tokens):
        name, args = tokens[i][0], tokens[i][1:]
        i += 1
        if name == "END":
            return commands
        if name == "MARK":
            commands.append(Command(name, args[0]))
            continue
        values = [int(a, 16) for a in args]
        if name != "EVT":
            commands.append(Command(name, *values))
            continue
        schedules = {}
        while tokens[i][0] != "GO":
            channel, count = int(tokens[i][1], 16), int(tokens[i][2], 16)
            schedules[channel] = [tuple(int(v, 16) for v in tokens[i + 1 + j])
                                  for j in range(count)]
            i += 1 + count
        i += 1
        commands.append(Command(name, *values, schedules=schedules))
    raise ValueError("command file has no END")


# ------------------------------------------------------------------
# Input stage
# ------------------------------------------------------------------

def input_stage(schedule, roi_start, roi_length):
    """Taken (cell, raw) samples, drop count, earliest close (cycles after
    the start was taken) and whether the schedule may outlast the close."""
    length = wm.roi_taken(roi_length)
    taken = []
    dropped = 0
    is_open = length > 0
    previous = -2
    close_at = -3
    timed_out = False

    for i, (valid, cell, raw) in enumerate(schedule):
        if not valid:
            continue
        expected = (roi_start + len(taken)) % wm.CELLS
        if is_open and cell == expected:
            gap = i - previous
            if gap >= TIMEOUT_SURE:
                is_open = False
                timed_out = True
                close_at = previous + TIMEOUT_SAFE
            elif gap > TIMEOUT_SAFE:
                raise Undetermined("sample %d comes %d cycles after the last one taken, "
                                   "too near the timeout" % (i, gap))
        if is_open and cell == expected:
            taken.append((cell, raw))
            previous = i
            if len(taken) == length:
                is_open = False
                close_at = i
        else:
            dropped += 1

    if is_open:
        close_at = previous + TIMEOUT_SAFE
        trailing = len(schedule) - 1 > previous + TIMEOUT_SAFE - 30
    else:
        trailing = timed_out or (len(schedule) > 0 and len(schedule) - 1 > close_at)
    return taken, dropped, close_at + 3, trailing


def quiet_run(schedules, first):
    """Longest run of cycles from index first, before the end of the longest
    schedule, in which no channel has adc_valid high."""
    end = max((len(entries) for entries in schedules.values()), default=0)
    longest = 0
    run = 0
    for i in range(first, end):
        if any(i < len(entries) and entries[i][0] for entries in schedules.values()):
            run = 0
        else:
            run += 1
            longest = max(longest, run)
    return longest, end


def guarded_tails(schedules, tails, timed_out):
    """Whether every partition whose schedule outlasts its close stays busy
    until that schedule has ended. A partition with a channel closed by
    timeout is busy until its four channels have been quiet for 256 cycles,
    so this holds when none of its quiet stretches reaches that length."""
    for q in tails:
        if q not in timed_out:
            return False
        own = {c: entries for c, entries in schedules.items() if c // 4 == q}
        last = max((i for entries in own.values() for i, entry in enumerate(entries)
                    if entry[0]), default=-1)
        own = {c: entries[:last + 1] for c, entries in own.items()}
        longest, _ = quiet_run(own, 0)
        if longest >= QUIET_SAFE:
            return False
    return True


# ------------------------------------------------------------------
# System
# ------------------------------------------------------------------

class System:

    def __init__(self, taps=wm.FIT_TAPS):
        self.taps = taps
        self.cal = [[None] * wm.CELLS for _ in range(wm.CHANNELS)]
        self.cal_addr = 0
        self.events = []
        self.background = None
        self.view = "start"
        self.view_elapsed = 0
        self.align = None
        self.last_event = None
        self.playing = None
        self.scan_mode = 0
        self.reset_age = math.inf
        self.reset_clk_domain()

    # Load mode is on after rst_n. The block is idle at once, so LOAD_ACTIVE is
    # high before the pclk side can see the clk domain out of reset.
    def reset_clk_domain(self, drops_known=True):
        self.load_mode = 1
        self.load_active = True
        self.coder = wm.CODER_RESET
        self.taps_a = [0] * self.taps
        self.taps_b = [0] * self.taps
        self.event_count = 0
        self.trunc_count = 0
        self.drops = [0] * 4
        self.drops_known = drops_known
        self.in_flight = 0
        self.adc_trailing = False
        self.adc_guarded = False
        self.adc_settled = True
        self.trunc_settled = True

    # --------------------------------------------------------------
    # Time
    # --------------------------------------------------------------

    def advance(self, lower, upper):
        self.view_elapsed += lower
        self.reset_age += lower
        if self.background is not None:
            self.background["elapsed"] += lower
        if self.last_event is not None:
            self.last_event["upper"] += upper
        if self.playing is not None:
            self.playing["lower"] += lower

    def clk_visible(self):
        if self.view == "seen":
            return True
        if self.view == "clk_reset" and self.view_elapsed == 0:
            return False
        if self.view != "start" and self.view_elapsed >= VISIBLE_CLK:
            self.view = "seen"
            return True
        raise Undetermined("clk-domain access %d clk cycles after a reset (view %s)"
                           % (self.view_elapsed, self.view))

    # --------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------

    def status(self):
        known = 0
        value = 0
        if self.load_mode == 0 or self.load_active:
            known |= 1
            value |= int(self.load_mode == 1 and self.load_active)
        if self.load_mode == 1:
            known |= 2
        elif self.in_flight == 0:
            known |= 2
            value |= 2
        return value, known

    def read_value(self, name, addr):
        """(value, known bits) of a register read that ends without an error."""
        if name == "ID":
            return ID_VALUE, 0xFFFFFFFF
        if name == "CTRL":
            return self.load_mode, 0xFFFFFFFF
        if name == "STATUS":
            value, known = self.status()
            return value, known | 0xFFFFFFFC
        if name == "CODER":
            return self.coder.register(), 0xFFFFFFFF
        if name == "EVT_COUNT":
            return self.event_count, 0xFFFFFFFF
        if name == "TRUNC_COUNT":
            return self.trunc_count & 0xFFFF, 0xFFFFFFFF if self.trunc_settled else 0
        if name.startswith("DROP_Q"):
            value = self.drops[int(name[-1])] & 0xFFFF
            return value, 0xFFFFFFFF if self.adc_settled and self.drops_known else 0
        if name == "CAL_ADDR":
            return self.cal_addr, 0xFFFFFFFF
        if name == "CAL_DATA":
            word = self.cal[self.cal_addr >> 10][self.cal_addr & 0x3FF]
            if word is None:
                raise Undetermined("read of calibration word %04x never written" % self.cal_addr)
            return word, 0xFFFFFFFF
        if name == "TAP_A":
            return self.taps_a[(addr - ADDR_TAP_A) >> 2] & 0xFFF, 0xFFFFFFFF
        if name == "TAP_B":
            return self.taps_b[(addr - ADDR_TAP_B) >> 2] & 0xFFF, 0xFFFFFFFF
        raise AssertionError(name)

    def needs_load(self, name, write):
        return (write and name in ("CODER", "TAP_A", "TAP_B", "CAL_DATA")) or name == "CAL_DATA"

    def load_allowed(self):
        if self.load_mode == 0:
            return False
        if self.load_active:
            return True
        raise Undetermined("load access before LOAD_ACTIVE was seen")

    def access(self, write, addr, data):
        """(pslverr, value, known bits) of one APB access; applies its effect."""
        register = register_at(addr, self.taps)
        if register is None:
            return 1, 0, 0
        name, read_only, domain = register
        if write and read_only:
            return 1, 0, 0
        if domain == "clk" and not self.clk_visible():
            return 1, 0, 0
        if self.needs_load(name, write) and not self.load_allowed():
            return 1, 0, 0

        if not write:
            value, known = self.read_value(name, addr)
            if name == "CAL_DATA":
                self.cal_addr = (self.cal_addr + 1) & 0x3FFF
            return 0, value, known

        if name == "CTRL":
            if not (data & 1 and self.load_mode):
                self.load_active = False
            self.load_mode = data & 1
        elif name == "CODER":
            params = wm.CoderParams.from_register(data)
            if not params.valid():
                return 1, 0, 0
            self.coder = params
        elif name in ("TAP_A", "TAP_B"):
            value = data & 0xFFF
            if value & 0x800:
                value -= 0x1000
            taps = self.taps_a if name == "TAP_A" else self.taps_b
            taps[(addr & 0x3F) >> 2] = value
        elif name == "CAL_ADDR":
            self.cal_addr = data & 0x3FFF
        elif name == "CAL_DATA":
            self.cal[self.cal_addr >> 10][self.cal_addr & 0x3FF] = data
            self.cal_addr = (self.cal_addr + 1) & 0x3FFF
        return 0, 0, 0

    # --------------------------------------------------------------
    # Commands
    # --------------------------------------------------------------

    def check(self, command, index, value):
        if command.args[index] is None:
            command.args[index] = value
        elif command.args[index] != value:
            raise Mismatch("%s expects %x at field %d, the model gives %x"
                           % (command.name, command.args[index], index, value))

    ALIGN_PCLK = ("WR", "RD", "POLL", "PIDLE", "RSTP")
    ALIGN_CLK  = ("IDLE", "EVT", "WAITADC", "DRAIN", "RSTC", "SCANMODE")

    def apply(self, command):
        name = command.name
        if self.background is not None:
            if name not in ("IDLE", "PIDLE", "WAITADC", "DRAIN", "STALL", "MARK",
                            "FIGSTART", "FIGSTOP", "RSTC", "RSTCNS", "RSTP", "APBWAIT"):
                raise Undetermined("%s while a background access runs" % name)
            if name in ("IDLE", "WAITADC", "DRAIN"):
                self.background["other"] = True
        getattr(self, "do_" + name.lower())(command)

        # The testbench waits for a clock edge of its own kind before most commands
        if name in self.ALIGN_PCLK:
            self.align = "pclk"
        elif name in self.ALIGN_CLK:
            self.align = "clk"
        elif name == "RSTCNS" or (name == "APBWAIT" and self.align != "pclk"):
            self.align = None
        return command

    def do_wr(self, command):
        addr, data = command.args[0], command.args[1]
        err, _, _ = self.access(True, addr, data)
        self.check(command, 2, err)
        self.advance(ACCESS_CLK, math.inf)

    def do_rd(self, command):
        addr, mask = command.args[0], command.args[2]
        err, value, known = self.access(False, addr, 0)
        self.check(command, 3, err)
        if err:
            if mask is None:
                command.args[2] = mask = 0
            self.check(command, 1, 0)
            if mask:
                raise Undetermined("read data checked on an access that fails")
        else:
            if mask is None:
                command.args[2] = mask = 0xFFFFFFFF
            if mask & ~known:
                raise Undetermined("read of %03x checks bits %08x that timing decides"
                                   % (addr, mask & ~known))
            self.check(command, 1, value & mask)
        self.advance(ACCESS_CLK, math.inf)

    def do_poll(self, command):
        addr, data, mask = command.args
        register = register_at(addr, self.taps)
        if register is None:
            raise Undetermined("poll of an unmapped address never ends")
        name, _, domain = register
        if name == "STATUS":
            if mask & 1:
                if (data & 1) != self.load_mode:
                    raise Undetermined("LOAD_ACTIVE never reaches %d" % (data & 1))
                if self.load_mode:
                    self.load_active = True
                    self.trunc_settled = True
            if mask & 2 and (data >> 1 & 1) == self.load_mode:
                raise Undetermined("EVT_READY never reaches %d" % (data >> 1 & 1))
            if mask & ~3 & 0xFFFFFFFF and data & mask & ~3:
                raise Undetermined("unused STATUS bits never set")
        else:
            value, known = self.read_value(name, addr)
            if mask & ~known or (value & mask) != data:
                raise Undetermined("poll of %s never ends" % name)
        if domain == "clk":
            self.view = "seen"
        self.advance(ACCESS_CLK, math.inf)

    def do_idle(self, command):
        self.advance(command.args[0], command.args[0])

    def do_pidle(self, command):
        if self.background is not None:
            self.background["pclk"] += command.args[0]
        self.advance(4 * command.args[0], 5 * command.args[0] + 1)

    def do_stall(self, command):
        pass

    def do_scanmode(self, command):
        # scan_mode moves only the release of the resets, on which no expected
        # value depends. A change just after a clk reset would decide when the
        # domain leaves it.
        if self.reset_age < SCAN_SETTLE:
            raise Undetermined("scan_mode changed %d clk cycles after a clk reset"
                               % self.reset_age)
        self.scan_mode = command.args[0] & 1

    def do_mark(self, command):
        pass

    def do_figstart(self, command):
        pass

    def do_figstop(self, command):
        pass

    def do_waitadc(self, command):
        self.adc_trailing = False
        self.adc_guarded = False
        self.adc_settled = True
        self.playing = None
        self.advance(0, math.inf)

    def do_drain(self, command):
        for event in self.events:
            event["drained"] = True
        self.in_flight = 0
        self.trunc_settled = True
        if not self.adc_trailing:
            self.adc_settled = True
            self.playing = None
        self.advance(0, math.inf)

    def do_apbbg(self, command):
        addr, data = command.args[0], command.args[1]
        register = register_at(addr, self.taps)
        before = self.snapshot()
        cal_addr = self.cal_addr
        cal_word = self.cal[cal_addr >> 10][cal_addr & 0x3FF]
        err, _, _ = self.access(True, addr, data)
        written = register is not None and register[0] == "CAL_DATA" and not err
        self.background = {"command": command, "err": err, "elapsed": 0, "pclk": 0,
                           "other": False, "align": self.align,
                           "domain": register[2] if register else None,
                           "harmless": self.snapshot() == before,
                           "cal": (cal_addr, cal_word) if written else None}

    def do_apbwait(self, command):
        if self.background is None:
            raise Undetermined("APBWAIT without a background access")
        background = self.background
        self.check(background["command"], 2, background["err"])
        self.background = None
        self.advance(1, math.inf)

    def snapshot(self):
        return (self.load_mode, self.coder, tuple(self.taps_a), tuple(self.taps_b))

    def forget_cal_write(self, restore_addr):
        """A cut CAL_DATA write may or may not have reached its cell."""
        cal_addr, word = self.background["cal"]
        if self.cal[cal_addr >> 10][cal_addr & 0x3FF] != word:
            self.cal[cal_addr >> 10][cal_addr & 0x3FF] = None
        if restore_addr:
            self.cal_addr = cal_addr

    def do_evt(self, command):
        roi_start, roi_length = command.args
        if self.load_mode:
            raise Undetermined("event start offered in load mode is never taken")
        if self.adc_trailing and not self.adc_guarded:
            raise Undetermined("the previous schedule may still play: WAITADC first")

        number = self.event_count
        self.event_count = (self.event_count + 1) & 0xFFFF
        samples, widths = [], []
        close_lower = 0
        trailing = False
        tails = set()
        timed_out = set()
        for c in range(wm.CHANNELS):
            schedule = command.schedules.get(c, [])
            taken, dropped, close, tail = input_stage(schedule, roi_start, roi_length)
            self.drops[c // 4] += dropped
            trailing = trailing or tail
            if tail:
                tails.add(c // 4)
            if len(taken) < wm.roi_taken(roi_length):
                timed_out.add(c // 4)
            if wm.roi_taken(roi_length):
                close_lower = max(close_lower, close)
            ys, ws = [], []
            for cell, raw in taken:
                word = self.cal[c][cell]
                if word is None:
                    raise Undetermined("channel %d cell %d has no calibration" % (c, cell))
                y, w = wm.calibrate(raw, word)
                ys.append(y)
                ws.append(w)
            samples.append(ys)
            widths.append(ws)

        words, channels = wm.code_event(number, roi_start, roi_length, samples, widths,
                                        self.coder, self.taps_a, self.taps_b)
        self.trunc_count += sum(ch.truncated for ch in channels)
        event = {"words": words, "flag": 0, "drained": False, "number": number,
                 "channels": channels, "samples": samples, "close": close_lower,
                 "upper": 1}
        self.events.append(event)
        self.last_event = event
        self.playing = {"schedules": command.schedules, "lower": 0} if command.schedules else None
        self.in_flight += 1
        self.adc_trailing = trailing
        self.adc_guarded = trailing and guarded_tails(command.schedules, tails, timed_out)
        self.adc_settled = False
        self.trunc_settled = False
        self.advance(1, 0)

    def cut_background(self, delay=None):
        """A clk reset while a background clk-domain access waits ends it with
        apb_pslverr. Times count from the falling pclk edge that begins the
        access's setup cycle. The answer crosses two synchronizers and cannot
        come before 100 ns, and a short pulse must fall into the access cycle,
        which begins at 40 ns."""
        background = self.background
        if background is None:
            return
        if background["domain"] != "clk" or background["other"]:
            raise Undetermined("background access and clk reset race")
        earliest = PCLK_NS * (background["pclk"] - 1)
        latest = earliest + (0 if background["align"] == "pclk" else PCLK_NS)
        if delay is None:
            late = latest + CLK_ALIGN_NS > CUT_LAST_NS
        else:
            late = latest + delay > CUT_LAST_NS or earliest + delay < CUT_FIRST_NS
        if late:
            raise Undetermined("background access may end before the clk reset, "
                               "or begin after it")
        if background["err"] == 0 and background["cal"] is not None:
            self.forget_cal_write(True)
        background["err"] = 1

    def do_rstc(self, command, delay=None):
        self.cut_background(delay)

        # The ADC is not reset, so a schedule plays on. No start is taken before
        # it ends, as long as it holds no quiet stretch near the guard's length.
        # Its entry at the reset is at least SCHEDULE_LAG behind the time counted.
        playing = self.playing
        if playing is not None:
            first = max(0, playing["lower"] - SCHEDULE_LAG)
            longest, end = quiet_run(playing["schedules"], first)
            if first >= end:
                playing = self.playing = None
            elif longest >= QUIET_SAFE:
                raise Undetermined("the schedule playing across rst_n holds %d quiet cycles"
                                   % longest)

        for event in self.events:
            if event["drained"]:
                continue
            if event is self.last_event and event["upper"] + 4 < event["close"]:
                event["lost"] = True
            else:
                event["flag"] = 1
            event["drained"] = True
        self.events = [e for e in self.events if not e.get("lost")]
        self.reset_clk_domain(drops_known=playing is None)
        self.last_event = None
        self.view = "clk_reset"
        self.view_elapsed = 0 if delay is None else 1
        self.reset_age = 0

    def do_rstcns(self, command):
        self.do_rstc(command, delay=command.args[0])

    def do_rstp(self, command):
        background = self.background
        if background is not None:
            if background["domain"] != "clk":
                raise Undetermined("a pclk reset cuts a pclk-domain access")
            if background["elapsed"] < ACCESS_CLK:
                raise Undetermined("pclk reset may come before the access starts")
            if background["cal"] is not None:
                self.forget_cal_write(False)
            elif not background["harmless"]:
                raise Undetermined("a pclk reset cuts an access whose effect matters")
        self.cal_addr = 0
        self.advance(4 * command.args[0], 5 * command.args[0] + 1)

    # --------------------------------------------------------------
    # Run
    # --------------------------------------------------------------

    def run(self, commands):
        for command in commands:
            self.apply(command)
        if self.background is not None:
            raise Undetermined("background access never waited for")
        self.do_drain(None)
        return commands, self.events


def check_case(cmd_path, exp_path):
    """Re-derives the expectations of a case pair and compares them."""
    with open(cmd_path) as source:
        commands = parse_commands(source.read())
    system = System()
    system.run(commands)
    with open(exp_path) as source:
        expected = source.read()
    if format_expected(system.events) != expected:
        raise Mismatch("%s differs from the model's stream" % exp_path)
    for event in system.events:
        decoded = wm.decode_event(event["words"])
        for c in range(wm.CHANNELS):
            full = event["samples"][c]
            if decoded.samples[c] != full[:len(decoded.samples[c])]:
                raise Mismatch("event %d channel %d decodes wrongly" % (event["number"], c))
    return len(commands), len(system.events)


if __name__ == "__main__":
    failed = False
    for path in sys.argv[1:]:
        stem = path[:-4] if path.endswith(".cmd") else path
        try:
            count, events = check_case(stem + ".cmd", stem + ".exp")
            print("%s: %d commands, %d events, consistent" % (stem, count, events))
        except (Mismatch, Undetermined, wm.DecodeError) as error:
            print("%s: %s" % (stem, error))
            failed = True
    sys.exit(1 if failed else 0)
