#!/usr/bin/env python3
import sys

NCAND = 3
ZONES = 16
BINS = 256
FINE = 32
MAGIC = 0x4E48
VERSION = 0x01
SAT = 0xFFFF
MASK32 = 0xFFFFFFFF

CORE_NS = 8.333
TDC_NS = 10.0

# REGISTER MAP
ID = 0x000
STATUS = 0x004
COMMAND = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
LANE_OFFSET = 0x020
MASK = 0x040
FRAMES = 0x080
FRAMES_LOST = 0x084
SEQ_ERRORS = 0x088
LANDED = 0x08C
DROP_IDLE = 0x090
DROP_RANGE = 0x094
DROP_FULL = 0x098
SHOTS = 0x0A8
READBACK_ADDR = 0x100
READBACK_DATA = 0x104

COUNTERS = {FRAMES: "frames", FRAMES_LOST: "frames_lost", SEQ_ERRORS: "seq_errors",
            LANDED: "landed", DROP_IDLE: "drop_idle", DROP_RANGE: "drop_range",
            DROP_FULL: "drop_full0", DROP_FULL + 4: "drop_full1", DROP_FULL + 8: "drop_full2",
            DROP_FULL + 12: "drop_full3", SHOTS: "shots"}

IRQ_FRAME_DONE = 1
IRQ_FRAME_LOST = 2
IRQ_SEQ_ERROR = 4
IRQ_OVERFLOW = 8
IRQ_READBACK_ERROR = 16

STATE_CLEARING = 0
STATE_IDLE = 1
STATE_OPEN = 2
STATE_DRAINING = 3
STATE_READOUT = 4

# Bounds from the interface specification, in clk_core cycles
CLEAR_CYCLES = 300
DRAIN_CYCLES = 40
READOUT_CYCLES = 600

# Guard windows in clk_tdc cycles (200 ns and 500 ns, plus edge margins)
GUARD_START = 20
GUARD_END = 50
MARKER_GUARD = 8
EDGE_MARGIN = 3


class ModelError(Exception):
    pass


def record_beats(ncand=NCAND):
    return 1 + 6 * ncand + 4 + 512


def core_to_tdc(cycles):
    return cycles * CORE_NS / TDC_NS


def sext14(value):
    value &= 0x3FFF
    return value - 0x4000 if value & 0x2000 else value


def saturate(value):
    return value if value < SAT else SAT


# CANDIDATES AND WINDOWS

def candidate_list(counts, mask, ncand=NCAND):
    low, high, enable = mask
    pool = []
    for index, count in enumerate(counts):
        if count == 0:
            continue
        if enable and low <= index <= high:
            continue
        pool.append((-count, index))
    pool.sort()
    return [(index, -negative) for negative, index in pool[:ncand]]


def window_targets(candidates):
    if not candidates:
        return None, None
    first = min(candidates[0][0], 254)
    for index, _ in candidates[1:]:
        value = min(index, 254)
        if abs(value - first) >= 2:
            return first, value
    return first, None


def assign_slots(bases, first, second):
    new = [None, None]
    taken = [False, False]

    def near(slot, target):
        return bases[slot] is not None and abs(bases[slot] - target) <= 1

    unassigned = []
    if first is not None:
        if near(0, first):
            new[0] = first
            taken[0] = True
        elif near(1, first):
            new[1] = first
            taken[1] = True
        else:
            unassigned.append(first)
    if second is not None:
        # With the first target unplaced both slots remain, and slot 0 is tried first.
        for slot in (0, 1):
            if not taken[slot] and near(slot, second):
                new[slot] = second
                taken[slot] = True
                break
        else:
            unassigned.append(second)
    for target in unassigned:
        for slot in (0, 1):
            if not taken[slot]:
                new[slot] = target
                taken[slot] = True
                break
    return new


def move_slot(old_base, old_data, new_base):
    if new_base is None:
        return None, {}
    if old_base is None:
        return new_base, {}
    if new_base == old_base:
        return new_base, old_data
    if abs(new_base - old_base) == 1:
        common = max(old_base, new_base)
        kept = {}
        if common in old_data:
            kept[common] = old_data[common]
        return new_base, kept
    return new_base, {}


# FRAME RECORD

def pack_record(frame_number, shots, candidates, bases, fine_word, ncand=NCAND):
    beats = [(MAGIC << 48) | (ncand << 40) | ((frame_number & 0xFFFF) << 16) | saturate(shots)]
    string = 0
    for zone in range(ZONES):
        for rank in range(ncand):
            if rank < len(candidates[zone]):
                index, count = candidates[zone][rank]
                entry = (count << 8) | index
            else:
                entry = 0
            string |= entry << (24 * (zone * ncand + rank))
    for beat in range(6 * ncand):
        beats.append((string >> (64 * beat)) & 0xFFFFFFFFFFFFFFFF)
    base_string = 0
    for zone in range(ZONES):
        for slot in range(2):
            base = bases[zone][slot]
            base_string |= (255 if base is None else base) << (8 * (2 * zone + slot))
    for beat in range(4):
        beats.append((base_string >> (64 * beat)) & 0xFFFFFFFFFFFFFFFF)
    for j in range(512):
        bank = j >> 7
        m = j & 127
        beats.append(fine_word(bank, 2 * m) | (fine_word(bank, 2 * m + 1) << 32))
    return beats


def word_location(word, bank):
    zone = (((word >> 6) & 3) << 2) | bank
    slot = (word >> 5) & 1
    parity = (word >> 4) & 1
    fine_pair = word & 15
    return zone, slot, parity, fine_pair


def record_mask(zones_candidates, zones_windows, shots_masked, ncand=NCAND):
    mask = [0xFFFFFFFFFFFFFFFF] * record_beats(ncand)
    if shots_masked:
        mask[0] &= ~0xFFFF & 0xFFFFFFFFFFFFFFFF
    string = (1 << (6 * ncand * 64)) - 1
    for zone in zones_candidates:
        for rank in range(ncand):
            string &= ~(0xFFFFFF << (24 * (zone * ncand + rank)))
    for beat in range(6 * ncand):
        mask[1 + beat] = (string >> (64 * beat)) & 0xFFFFFFFFFFFFFFFF
    base_string = (1 << 256) - 1
    for zone in zones_windows:
        base_string &= ~(0xFFFF << (16 * zone))
    first_base = 1 + 6 * ncand
    for beat in range(4):
        mask[first_base + beat] = (base_string >> (64 * beat)) & 0xFFFFFFFFFFFFFFFF
    first_fine = first_base + 4
    for j in range(512):
        bank = j >> 7
        m = j & 127
        value = 0
        for half, word in enumerate((2 * m, 2 * m + 1)):
            zone = word_location(word, bank)[0]
            if zone not in zones_windows:
                value |= MASK32 << (32 * half)
        mask[first_fine + j] = value
    return mask


class Histogram:
    def __init__(self, ncand=NCAND, journal=None):
        self.ncand = ncand
        self.journal = journal
        self.frame = 0
        self.clear()

    def clear(self):
        self.counts = [[0] * BINS for _ in range(ZONES)]
        self.bases = [[None, None] for _ in range(ZONES)]
        self.fine = [[{}, {}] for _ in range(ZONES)]

    def candidates(self, zone, mask):
        return candidate_list(self.counts[zone], mask, self.ncand)

    def snapshot(self, kind, zone, masks, **more):
        if self.journal is None:
            return
        entry = {"kind": kind, "zone": zone, "frame": self.frame, "candidates": self.candidates(zone, masks[zone]),
                 "bases": list(self.bases[zone]), "bins": [set(data) for data in self.fine[zone]]}
        entry.update(more)
        self.journal.append(entry)

    def retarget(self, masks):
        for zone in range(ZONES):
            first, second = window_targets(self.candidates(zone, masks[zone]))
            new = assign_slots(self.bases[zone], first, second)
            self.snapshot("retarget", zone, masks, first=first, second=second, new=list(new))
            for slot in range(2):
                base, data = move_slot(self.bases[zone][slot], self.fine[zone][slot], new[slot])
                self.bases[zone][slot] = base
                self.fine[zone][slot] = data

    def update(self, zone, corrected):
        coarse = corrected >> 5
        fine = corrected & 31
        self.counts[zone][coarse] = saturate(self.counts[zone][coarse] + 1)
        for slot in range(2):
            base = self.bases[zone][slot]
            if base is not None and base <= coarse <= base + 1:
                data = self.fine[zone][slot].setdefault(coarse, [0] * FINE)
                data[fine] = saturate(data[fine] + 1)

    def fine_word(self, bank, word):
        zone, slot, parity, pair = word_location(word, bank)
        base = self.bases[zone][slot]
        if base is None:
            return 0
        coarse = base if (base & 1) == parity else base + 1
        data = self.fine[zone][slot].get(coarse)
        if data is None:
            return 0
        return data[2 * pair] | (data[2 * pair + 1] << 16)

    def record(self, frame_number, shots, masks):
        candidates = [self.candidates(zone, masks[zone]) for zone in range(ZONES)]
        return pack_record(frame_number, shots, candidates, self.bases, self.fine_word, self.ncand)


# SCENARIO

class Event:
    def __init__(self, time, kind, **args):
        self.time = time
        self.kind = kind
        self.args = args


class Scenario:
    """Stimulus per clk_tdc cycle plus timed bench events; tags mark outcomes that timing leaves open."""

    def __init__(self, name, length):
        self.name = name
        self.length = length
        self.lanes = {}
        self.markers = {}
        self.word_tags = {}
        self.groups = {}
        self.events = []
        self.frame_notes = []

    def word(self, cycle, lane, zone, time, tag=None):
        if not 0 <= cycle < self.length:
            raise ModelError("%s: word at cycle %d outside the stimulus" % (self.name, cycle))
        if not (0 <= zone < ZONES and 0 <= time < 8192 and 0 <= lane < 4):
            raise ModelError("%s: bad word %r" % (self.name, (cycle, lane, zone, time)))
        key = (cycle, lane)
        if key in self.lanes:
            raise ModelError("%s: lane %d already busy in cycle %d" % (self.name, lane, cycle))
        self.lanes[key] = (zone, time)
        if tag is not None:
            self.word_tags[key] = tag

    def busy(self, cycle, lane):
        return (cycle, lane) in self.lanes

    def marker(self, cycle, tag=None):
        if not 0 <= cycle < self.length:
            raise ModelError("%s: marker at cycle %d outside the stimulus" % (self.name, cycle))
        self.markers[cycle] = tag

    def group(self, name, min_drops):
        self.groups[name] = min_drops

    def add(self, time, kind, **args):
        event = Event(time, kind, **args)
        self.events.append(event)
        return event

    def line(self, cycle):
        value = 1 << 72 if cycle in self.markers else 0
        for lane in range(4):
            word = self.lanes.get((cycle, lane))
            if word is not None:
                zone, time = word
                value |= ((1 << 17) | (zone << 13) | time) << (18 * lane)
        return value


# MODEL

class Counters:
    NAMES = ("frames", "frames_lost", "seq_errors", "landed", "drop_idle", "drop_range",
             "drop_full0", "drop_full1", "drop_full2", "drop_full3", "shots")

    def __init__(self):
        self.clear()

    def clear(self):
        self.value = {name: 0 for name in self.NAMES}
        self.maybe_full = [0, 0, 0, 0]
        self.declared_drops = 0

    def add(self, name, amount=1):
        self.value[name] = (self.value[name] + amount) & MASK32


class Model:
    def __init__(self, ncand=NCAND):
        self.ncand = ncand
        self.beats = record_beats(ncand)

    # run state

    def _init(self, scenario, variant):
        self.sc = scenario
        self.variant = variant
        self.journal = []
        self.hist = Histogram(self.ncand, self.journal)
        self.counters = Counters()
        self.regs = self._reg_reset()
        self.irq_status = 0
        self.in_reset = {"cfg": True, "tdc": True, "core": True}
        self.core_reset_time = 0
        self.state = "reset"
        self.held = False
        self.frame_number = 0
        self.active_offsets = [0, 0, 0, 0]
        self.active_masks = [(0, 0, 0)] * ZONES
        self.waiting = True
        self.clear_window = None
        self.readout = None
        self.records = []
        self.record_frames = []
        self.frame_taint = None
        self.readback = {"busy": False, "error": False, "value": 0, "addr": 0, "pending": False}
        self.ready = ("high", 0)
        self.results = []
        self.acc = 0
        self.word_log = []
        self.marker_log = []
        self.last_time = 0
        self.completed = 0
        self.groups_seen = set()
        self._auto_windows()

    def _reg_reset(self):
        regs = {IRQ_ENABLE: 0, READBACK_ADDR: 0}
        for lane in range(4):
            regs[LANE_OFFSET + 4 * lane] = 0
        for zone in range(ZONES):
            regs[MASK + 4 * zone] = 0
        return regs

    def _auto_windows(self):
        # Lane words around resets: in flight (may be flushed), ignored, or at a release edge.
        self.flush_windows = []
        self.ignore_windows = []
        self.maybe_ignore_windows = []
        assert_time = {"tdc": 0, "core": 0}
        for event in self.sc.events:
            if event.kind in ("tdc_assert", "core_assert"):
                domain = event.kind.split("_")[0]
                assert_time[domain] = event.time
                self.flush_windows.append((event.time - 6, event.time - 1))
            elif event.kind == "tdc_release":
                self.ignore_windows.append((assert_time["tdc"], event.time))
                self.maybe_ignore_windows.append((event.time + 1, event.time + 1))
            elif event.kind == "core_release":
                self.ignore_windows.append((assert_time["core"], event.time))
                self.maybe_ignore_windows.append((event.time + 1, event.time + 12))
        self.word_forbidden = []
        self.marker_forbidden = []

    def _in(self, windows, time):
        for window in windows:
            if window[0] <= time <= window[1]:
                return True
        return False

    def _fail(self, text):
        raise ModelError("%s: cycle %d: %s" % (self.sc.name, self.last_time, text))

    # core state timeline

    def _settle(self, time):
        self.last_time = time
        if self.state == "clearing" and self.clear_window is not None:
            low, high = self.clear_window
            if time >= high:
                self.clear_window = None
                self._become_idle((low, high))
        if self.state == "busy" and self.readout is not None:
            if time >= self.readout["high"]:
                self._finish_readout()

    def _uncertain(self, time, kind=None):
        if self.state == "clearing" and self.clear_window is not None:
            if kind == "readout" or (kind == "opening" and not self.held):
                return False
            return self.clear_window[0] <= time < self.clear_window[1]
        if self.state == "busy" and self.readout is not None:
            if kind == "opening" and not self.held:
                return False
            return self.readout["low"] <= time < self.readout["high"]
        return False

    def _need_certain(self, time, what, drain_ok=False, kind=None):
        if self._uncertain(time, kind):
            self._fail("%s while the frame state is not yet certain" % what)
        if not drain_ok and self.state == "busy" and self.readout is not None and time < self.readout["drained"]:
            self._fail("%s while draining" % what)

    def _become_idle(self, window):
        if self.readback["pending"]:
            self.readback.update(pending=False, busy=False, value=0)
        if self.held:
            self.held = False
            self._open_frame(window)
        else:
            self.state = "idle"

    def _open_frame(self, window):
        low, high = window
        self.word_forbidden.append((low - GUARD_START, high + 1, "start guard"))
        self.marker_forbidden.append((low - MARKER_GUARD, high + 4, "start"))
        self.state = "open"
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.counters.value["shots"] = 0
        self.active_offsets = [sext14(self.regs[LANE_OFFSET + 4 * lane]) for lane in range(4)]
        masks = []
        for zone in range(ZONES):
            value = self.regs[MASK + 4 * zone]
            masks.append((value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 1))
        self.active_masks = masks
        self.hist.clear()
        self.hist.frame = self.frame_number
        self.frame_taint = {"candidates": set(), "windows": set(), "shots": False}

    def _close_frame(self, time):
        self.word_forbidden.append((time - GUARD_END, time + EDGE_MARGIN - 1, "end guard"))
        self.marker_forbidden.append((time - MARKER_GUARD, time + EDGE_MARGIN, "end"))
        record = self.hist.record(self.frame_number, self.counters.value["shots"], self.active_masks)
        for zone in range(ZONES):
            self.hist.snapshot("close", zone, self.active_masks, counts=list(self.hist.counts[zone]),
                               mask=self.active_masks[zone])
        self.hist.clear()
        taint = self.frame_taint
        self.frame_taint = None
        self.state = "busy"
        mode = self.ready
        self.readout = {"end": time, "record": record, "taint": taint, "high": None,
                        "drained": time + core_to_tdc(DRAIN_CYCLES) + 6,
                        "low": time + core_to_tdc(self.beats) - 2,
                        "all_high": mode[0] == "high", "taken": 0, "end_event": None}
        self._readout_bound(time)

    def _readout_bound(self, time):
        mode, value = self.ready
        readout = self.readout
        if time > readout["end"] and readout["high"] == float("inf"):
            readout["low"] = max(readout["low"], time + core_to_tdc(self.beats - readout["taken"]) - 2)
        if mode == "high":
            readout["high"] = time + core_to_tdc(READOUT_CYCLES) + 5
        elif mode == "random":
            probability = value / 256.0
            cycles = READOUT_CYCLES + (self.beats / probability - self.beats) * 1.25 + 200
            readout["high"] = time + core_to_tdc(cycles)
        elif mode == "credit" and value >= self.beats:
            readout["high"] = time + core_to_tdc(READOUT_CYCLES) + 5
        else:
            readout["high"] = float("inf")
            if mode == "credit":
                readout["taken"] = value

    def _finish_readout(self):
        readout = self.readout
        self.readout = None
        self.records.append(readout["record"])
        self.record_frames.append(readout)
        self.completed += 1
        self.counters.add("frames")
        self._irq(IRQ_FRAME_DONE)
        if readout["end_event"] is not None:
            readout["end_event"]["measure"] = readout["all_high"]
        if self.ready[0] == "credit":
            self.ready = ("credit", self.ready[1] - self.beats)
        self._become_idle((readout["low"], readout["high"]))

    def _irq(self, bit):
        if self.in_reset["cfg"]:
            self._fail("interrupt source fires during a cfg reset")
        self.irq_status |= bit

    # sequencer

    def _start(self, time, result, window=None):
        if self.in_reset["core"]:
            self._fail("frame start during a core reset")
        self._need_certain(time, "frame start", drain_ok=True)
        if self.state == "idle":
            self._open_frame(window or (time, time + 1))
        elif self.state in ("clearing", "busy"):
            if self.held:
                self._seq_error()
            else:
                self.held = True
        else:
            self._seq_error()

    def _end(self, time, result):
        if self.in_reset["core"]:
            self._fail("frame end during a core reset")
        self._need_certain(time, "frame end", drain_ok=True)
        if self.state == "open":
            self._close_frame(time)
            self.readout["end_event"] = result
        elif self.held:
            self.held = False
            self.counters.add("frames_lost")
            self._irq(IRQ_FRAME_LOST)
        else:
            self._seq_error()

    def _seq_error(self):
        self.counters.add("seq_errors")
        self._irq(IRQ_SEQ_ERROR)

    # lanes

    def _word(self, cycle, lane, zone, time):
        key = (cycle, lane)
        tag = self.sc.word_tags.get(key)
        if self._in(self.ignore_windows, cycle):
            return
        if self._in(self.maybe_ignore_windows, cycle):
            if self.variant == "D":
                return
            tag = ("ignored", "all")
        elif self._in(self.flush_windows, cycle) and tag is None:
            tag = ("flush", "all")
        if tag is not None and tag[0] == "full":
            group = tag[1]
            if group not in self.groups_seen:
                self.groups_seen.add(group)
                self.counters.declared_drops += self.sc.groups[group]
                if self.sc.groups[group] > 0:
                    self._irq(IRQ_OVERFLOW)
            self.counters.maybe_full[lane] += 1
        if tag is not None and self.variant == "D":
            if tag[0] == "full":
                self.counters.add("drop_full%d" % lane)
            return
        if self.waiting:
            self.counters.add("drop_idle")
            return
        if self.state == "open" and not self._uncertain(cycle):
            corrected = time + self.active_offsets[lane]
            if corrected < 0 or corrected > 8191:
                self.counters.add("drop_range")
                return
            self.word_log.append((cycle, lane, "counted"))
            self.counters.add("landed")
            self.hist.update(zone, corrected)
            if tag is not None:
                level = tag[-1]
                self.frame_taint["candidates"].add(zone)
                if level == "all":
                    self.frame_taint["windows"].add(zone)
            return
        if self.held and self.state in ("busy", "clearing"):
            self._fail("word on lane %d while a held start may open the frame" % lane)
        for offsets in (self.active_offsets, [sext14(self.regs[LANE_OFFSET + 4 * n]) for n in range(4)]):
            if not 0 <= time + offsets[lane] <= 8191:
                self._fail("out-of-range word on lane %d while no frame is open" % lane)
        self.word_log.append((cycle, lane, "idle"))
        self.counters.add("drop_idle")

    def _marker(self, cycle):
        tag = self.sc.markers[cycle]
        if self._in(self.ignore_windows, cycle) or self._in(self.maybe_ignore_windows, cycle):
            self._fail("marker during a reset or at its release edge")
        if self._in(self.flush_windows, cycle) and tag is None:
            self._fail("marker just ahead of a reset must be tagged maybe")
        if tag == "maybe":
            if self.frame_taint is not None:
                self.frame_taint["shots"] = True
            if self.variant == "D":
                return
        self.marker_log.append(cycle)
        self.waiting = False
        if self.held and self.state in ("busy", "clearing"):
            self._fail("marker while a held start may open the frame")
        if self.state == "open":
            self.counters.add("shots")
            self.hist.retarget(self.active_masks)

    # registers

    def _status(self):
        code = {"reset": STATE_CLEARING, "clearing": STATE_CLEARING, "idle": STATE_IDLE,
                "open": STATE_OPEN, "busy": STATE_READOUT}[self.state]
        value = code | (self.held << 3) | (self.in_reset["core"] << 4) | (self.readback["busy"] << 5)
        return value

    def _read(self, time, addr, settled=False):
        """Returns (value, mask, kind)."""
        if self.in_reset["cfg"]:
            self._fail("read during a cfg reset")
        if addr == ID:
            return (MAGIC << 16) | (self.ncand << 8) | VERSION, MASK32, "reg"
        if addr == STATUS:
            # Bits 3:0 read clearing and no held start from the first clk_core edge of a core reset. Only
            # reads marked settled check them, so that the cases of the locked bench keep bit 4 alone.
            if self.in_reset["core"] and settled:
                if time < self.core_reset_time + 2:
                    self._fail("settled STATUS read too close to the core reset")
                return self._status(), 0x1F, "reg"
            if self.in_reset["core"]:
                return self._status(), 0x10, "reg"
            self._need_certain(time, "STATUS read")
            return self._status(), MASK32, "reg"
        if addr == IRQ_STATUS:
            self._need_certain(time, "IRQ_STATUS read", drain_ok=True, kind="readout")
            return self.irq_status, MASK32, "reg"
        if addr in COUNTERS:
            if self.in_reset["core"]:
                self._fail("counter read during a core reset")
            name = COUNTERS[addr]
            if name == "frames":
                self._need_certain(time, "FRAMES read", drain_ok=True, kind="readout")
            elif name == "shots":
                self._need_certain(time, "SHOTS read", drain_ok=True, kind="opening")
            return self.counters.value[name], MASK32, "counter:" + name
        if addr == READBACK_DATA:
            rb = self.readback
            if rb["pending"]:
                self._need_certain(time, "READBACK_DATA read")
            value = (rb["error"] << 17) | (rb["busy"] << 16) | (rb["value"] & 0xFFFF)
            mask = 0x30000 if (rb["error"] or rb["busy"]) else MASK32
            return value, mask, "readback"
        if addr in self.regs:
            return self.regs[addr], MASK32, "reg"
        if addr == COMMAND:
            self._fail("COMMAND is write-only and its read value is not specified")
        return 0, MASK32, "reg"

    def _write(self, time, addr, data, strb):
        if self.in_reset["cfg"]:
            self._fail("write during a cfg reset")
        bytemask = 0
        for byte in range(4):
            if strb >> byte & 1:
                bytemask |= 0xFF << (8 * byte)
        if addr == COMMAND:
            if strb & 1 and data & 1:
                if self.in_reset["core"]:
                    return
                self.counters.clear()
            return
        if addr == IRQ_STATUS:
            self.irq_status &= ~(data & bytemask & 0x1F)
            return
        if addr == READBACK_ADDR:
            self._readback_write(time, data, bytemask)
            return
        if addr not in self.regs:
            return
        if addr == IRQ_ENABLE:
            field = 0x1F
        elif LANE_OFFSET <= addr < LANE_OFFSET + 16:
            field = 0x3FFF
        else:
            field = 0x1FFFF
        if self.held and addr != IRQ_ENABLE and self._uncertain(time):
            self._fail("configuration write while a held start may open")
        self.regs[addr] = ((self.regs[addr] & ~bytemask) | (data & bytemask)) & field

    def _readback_write(self, time, data, bytemask):
        rb = self.readback
        if self.in_reset["core"]:
            self.regs[READBACK_ADDR] = ((self.regs[READBACK_ADDR] & ~bytemask) | (data & bytemask)) & 0xFFF
            rb.update(busy=False, error=True, pending=False)
            self._irq(IRQ_READBACK_ERROR)
            return
        if rb["busy"]:
            return
        if bytemask != MASK32:
            self._fail("partial write to READBACK_ADDR")
        self.regs[READBACK_ADDR] = data & 0xFFF
        rb.update(busy=True, error=False)
        self._need_certain(time, "read-back start")
        if self.state in ("idle", "open"):
            zone = (data >> 8) & 15
            index = data & 0xFF
            rb.update(busy=False, value=self.hist.counts[zone][index], pending=False)
        else:
            rb["pending"] = True

    # resets

    def _core_assert(self, time, result):
        result["abandon"] = 0
        result["taken"] = 0
        if self.state == "busy" and self.readout is not None:
            if time < self.readout["drained"]:
                self._fail("core reset while draining")
            mode, value = self.ready
            if mode == "credit" and value < self.beats:
                if time < self.readout["drained"] + core_to_tdc(value) + 10:
                    self._fail("core reset before the credited beats are surely taken")
                result["abandon"] = 1
                result["taken"] = value
                self.ready = ("credit", 0)
            elif mode == "low":
                result["abandon"] = 1
            else:
                self._fail("core reset during a stream that may be running")
            # The cut record stays in the expected stream so that its beats before the reset are compared.
            self.records.append(self.readout["record"])
            self.record_frames.append(self.readout)
        self.in_reset["core"] = True
        self.core_reset_time = time
        self.state = "reset"
        self.readout = None
        self.clear_window = None
        self.held = False
        self.frame_taint = None
        self.frame_number = 0
        self.counters.clear()
        self.hist.clear()
        self.waiting = True
        if self.readback["busy"]:
            self.readback.update(busy=False, error=True, pending=False)
            self._irq(IRQ_READBACK_ERROR)

    def _core_release(self, time, start):
        self.in_reset["core"] = False
        self.state = "clearing"
        self.clear_window = (time, time + core_to_tdc(CLEAR_CYCLES) + 6)
        self.waiting = True
        if start:
            self.held = True

    def _tdc_assert(self, time):
        self.in_reset["tdc"] = True
        self.waiting = True

    def _cfg_assert(self, time):
        if self.readback["busy"]:
            self._fail("cfg reset with a read-back pending")
        self.in_reset["cfg"] = True
        self.regs = self._reg_reset()
        self.irq_status = 0
        self.readback.update(value=0, error=False)

    # events

    def _event(self, event, result):
        kind = event.kind
        time = self.last_time if event.time is None else event.time
        self._settle(time)
        args = event.args
        if kind == "start":
            self._start(time, result)
        elif kind == "end":
            result["measure"] = False
            self._end(time, result)
        elif kind == "both":
            result["measure"] = False
            self._end(time, result)
            self._start(time, result)
        elif kind == "write":
            self._write(time, args["addr"], args["data"], args.get("strb", 0xF))
        elif kind == "read":
            value, mask, what = self._read(time, args["addr"], args.get("settled", False))
            mask &= args.get("mask", MASK32)
            result.update(value=value & mask, mask=mask, what=what)
        elif kind == "readback":
            if self.in_reset["core"] or self.readback["busy"]:
                self._fail("read-back check while busy or in reset")
            self._need_certain(time, "read-back")
            if self.state not in ("idle", "open"):
                self._fail("read-back check while the core would hold it")
            zone, index = args["zone"], args["bin"]
            self.regs[READBACK_ADDR] = (zone << 8) | index
            value = self.hist.counts[zone][index]
            self.readback.update(value=value, error=False, busy=False)
            result["value"] = value
        elif kind == "irq":
            if self.in_reset["cfg"]:
                result["value"] = 0
            else:
                self._need_certain(time, "interrupt check", drain_ok=True, kind="readout")
                result["value"] = int(bool(self.irq_status & self.regs[IRQ_ENABLE]))
        elif kind == "ready":
            self.ready = (args["mode"], args.get("value", 0))
            if self.readout is not None:
                if args["mode"] != "high":
                    self.readout["all_high"] = False
                self._readout_bound(time)
        elif kind == "wait_frames":
            result["count"] = self.completed
        elif kind == "tdc_assert":
            self._tdc_assert(time)
        elif kind == "tdc_release":
            self.in_reset["tdc"] = False
            if args.get("start"):
                self._start(time, result, (time + 1, time + 5))
        elif kind == "core_assert":
            self._core_assert(time, result)
        elif kind == "core_release":
            self._core_release(time, args.get("start"))
        elif kind == "cfg_assert":
            self._cfg_assert(time)
        elif kind == "cfg_release":
            self.in_reset["cfg"] = False
            if args.get("start"):
                self._start(time, result, (time + 1, time + 6))
        elif kind == "axi_idle":
            if not self.in_reset["cfg"]:
                self._fail("AXI idle check outside a cfg reset")
        elif kind == "acc_clear":
            self.acc = 0
        elif kind == "acc_read":
            value, _, _ = self._read(time, args["addr"])
            value &= args.get("field", MASK32)
            self.acc += -value if args.get("negate") else value
        elif kind == "acc_readback":
            if self.state not in ("idle", "open"):
                self._fail("read-back while the core would hold it")
            value = self.hist.counts[args["zone"]][args["bin"]]
            self.readback.update(value=value, error=False, busy=False)
            self.regs[READBACK_ADDR] = (args["zone"] << 8) | args["bin"]
            self.acc += -value if args.get("negate") else value
        elif kind == "acc_check":
            result["value"] = self.acc
            result["declared"] = self.counters.declared_drops
        elif kind == "figures":
            result["landed"] = self.counters.value["landed"]
        else:
            raise ModelError("unknown event kind %s" % kind)

    def run(self, scenario, variant="L"):
        self._init(scenario, variant)
        ordered = list(scenario.events)
        last = -1
        for event in ordered:
            if event.time is not None:
                if event.time < last:
                    raise ModelError("%s: event %s at %d is out of order" % (scenario.name, event.kind, event.time))
                last = event.time
        index = 0
        for cycle in range(scenario.length + 1):
            while index < len(ordered) and (ordered[index].time is None or ordered[index].time <= cycle):
                result = {}
                self._event(ordered[index], result)
                self.results.append(result)
                index += 1
            if cycle == scenario.length:
                break
            self._settle(cycle)
            if cycle in scenario.markers:
                self._marker(cycle)
            for lane in range(4):
                word = scenario.lanes.get((cycle, lane))
                if word is not None:
                    self._word(cycle, lane, word[0], word[1])
        while index < len(ordered):
            result = {}
            self._event(ordered[index], result)
            self.results.append(result)
            index += 1
        self._validate()
        return self

    def _validate(self):
        for cycle, lane, _ in self.word_log:
            for low, high, what in self.word_forbidden:
                if low <= cycle <= high:
                    raise ModelError("%s: word on lane %d at cycle %d inside the %s" % (self.sc.name, lane, cycle, what))
        for cycle in self.marker_log:
            for low, high, what in self.marker_forbidden:
                if low <= cycle <= high:
                    raise ModelError("%s: marker at cycle %d too close to a frame %s" % (self.sc.name, cycle, what))
        markers = sorted(self.sc.markers)
        for first, second in zip(markers, markers[1:]):
            if second - first < 64:
                raise ModelError("%s: markers at %d and %d are closer than 64 cycles" % (self.sc.name, first, second))


# SELF-TEST

def _expect(label, got, expected):
    if got != expected:
        raise AssertionError("%s: expected %r, got %r" % (label, expected, got))


def self_test():
    counts = [0] * BINS
    counts[10] = 5
    counts[20] = 7
    counts[30] = 5
    counts[40] = 1
    counts[50] = 5
    _expect("rank and tie order", candidate_list(counts, (0, 0, 0)), [(20, 7), (10, 5), (30, 5)])
    _expect("mask 15..25", candidate_list(counts, (15, 25, 1)), [(10, 5), (30, 5), (50, 5)])
    _expect("four candidates", candidate_list(counts, (15, 25, 1), 4), [(10, 5), (30, 5), (50, 5), (40, 1)])
    _expect("mask disabled", candidate_list(counts, (15, 25, 0))[0], (20, 7))
    _expect("mask low above high", candidate_list(counts, (25, 15, 1))[0], (20, 7))
    _expect("short list", candidate_list([0] * 255 + [3], (0, 0, 0)), [(255, 3)])

    _expect("targets 255 and 253", window_targets([(255, 9), (253, 8)]), (254, None))
    _expect("targets 255 and 252", window_targets([(255, 9), (252, 8)]), (254, 252))
    _expect("targets neighbours only", window_targets([(80, 9), (81, 8), (79, 7)]), (80, None))
    _expect("targets skip neighbour", window_targets([(80, 9), (81, 8), (83, 7)]), (80, 83))
    _expect("targets empty", window_targets([]), (None, None))
    _expect("targets 247 and 255", window_targets([(247, 9), (255, 8)]), (247, 254))
    _expect("targets 255 at rank 2", window_targets([(100, 9), (101, 8), (255, 6)]), (100, 254))
    _expect("targets 247 at rank 2", window_targets([(100, 9), (99, 8), (247, 7)]), (100, 247))
    _expect("targets rank 1 before rank 2", window_targets([(100, 9), (247, 8), (255, 7)]), (100, 247))

    _expect("first placement", assign_slots([None, None], 40, 90), [40, 90])
    _expect("strongest swapped", assign_slots([40, 90], 90, 40), [40, 90])
    _expect("slide by one", assign_slots([40, 90], 41, 90), [41, 90])
    _expect("second keeps slot 0", assign_slots([100, 150], 200, 100), [100, 200])
    _expect("both far", assign_slots([100, 150], 10, 30), [10, 30])
    _expect("second dropped", assign_slots([40, 90], 40, None), [40, None])
    _expect("first near slot 1", assign_slots([10, 60], 61, None), [None, 61])
    _expect("second free slot", assign_slots([10, 60], 61, 200), [200, 61])
    _expect("empty list", assign_slots([10, 60], None, None), [None, None])
    _expect("second placed in slot 0", assign_slots([40, 90], 90, 200), [200, 90])
    _expect("first placed in slot 1", assign_slots([40, 90], 150, 41), [41, 150])
    _expect("first near both slots", assign_slots([40, 42], 41, 100), [41, 100])

    _expect("slide keeps the common bin", move_slot(40, {40: "a", 41: "b"}, 41), (41, {41: "b"}))
    _expect("slide down keeps the common bin", move_slot(40, {40: "a", 41: "b"}, 39), (39, {40: "a"}))
    _expect("move two clears", move_slot(40, {40: "a", 41: "b"}, 42), (42, {}))

    # A frame by hand: zone 5 gets three hits at coarse 40 fine 3, then a marker, then
    # two hits at coarse 41 fine 30 and one at coarse 40 fine 3. Zone 4 gets two hits at coarse 200 and one at
    # coarse 17 after the marker, so that its rank 1 record straddles two beats.
    hist = Histogram()
    masks = [(0, 0, 0)] * ZONES
    for _ in range(3):
        hist.update(5, 40 * 32 + 3)
    hist.retarget(masks)
    _expect("base after marker", hist.bases[5], [40, None])
    hist.update(5, 41 * 32 + 30)
    hist.update(5, 41 * 32 + 30)
    hist.update(5, 40 * 32 + 3)
    hist.update(4, 200 * 32 + 9)
    hist.update(4, 200 * 32 + 9)
    hist.update(4, 17 * 32 + 1)
    beats = hist.record(7, 2, masks)
    _expect("beat count", len(beats), 535)
    _expect("header", beats[0], 0x4E48_03_00_0007_0002)
    # zone 4 rank 0 is record 12: bits 288..311, beat 4 bits 32..55
    # zone 4 rank 1 is record 13: bits 312..335, beat 4 bits 56..63 and beat 5 bits 0..15
    # zone 5 rank 0 is record 15: bits 360..383, beat 5 bits 40..63
    # zone 5 rank 1 (2 hits in bin 41) is record 16: bits 384..407, beat 6 bits 0..23
    _expect("candidate beat 4", beats[5], (0x11 << 56) | (0x2C8 << 32))
    _expect("candidate beat 5", beats[6], (0x428 << 40) | 0x0001)
    _expect("candidate beat 6", beats[7], 0x229)
    string = 0
    for beat in range(18):
        string |= beats[1 + beat] << (64 * beat)
    _expect("zone 4 rank 1", (string >> (24 * 13)) & 0xFFFFFF, (1 << 8) | 17)
    _expect("zone 5 rank 1", (string >> (24 * 16)) & 0xFFFFFF, (2 << 8) | 41)
    # bases: zone 5 bytes 10 and 11 of the base string -> base beat 1 (beat 20) bits 16..31
    _expect("base beat 20", (beats[20] >> 16) & 0xFFFF, 0xFF28)
    _expect("other bases", beats[19], 0xFFFFFFFFFFFFFFFF)
    # zone 5: bank 1, z[3:2] = 1; coarse 40 -> parity 0, fine 3 -> word {01,0,0,0001} = 0x41
    # word 0x41 is the high half of fine beat 128 + 32 = 160
    _expect("fine 40.3", beats[23 + 160], 1 << 48)
    # coarse 41 fine 30 -> word {01,0,1,1111} = 0x5F, beat 128 + 47, high half, bits 15:0
    _expect("fine 41.30", beats[23 + 175], 2 << 32)
    nonzero = [j for j in range(512) if beats[23 + j]]
    _expect("fine beats in use", nonzero, [160, 175])
    # slide to 41: coarse 40 half clears
    hist.counts[5][41] = 10
    hist.retarget(masks)
    _expect("base after slide", hist.bases[5], [41, None])
    beats = hist.record(7, 3, masks)
    _expect("after slide", [j for j in range(512) if beats[23 + j]], [175])
    mask = record_mask({5}, {5}, True)
    _expect("mask header", mask[0], 0xFFFFFFFFFFFF0000)
    _expect("mask candidates", (mask[6], mask[7], mask[8]),
            (0x000000FFFFFFFFFF, 0xFFFF000000000000, 0xFFFFFFFFFFFFFFFF))
    _expect("mask bases", mask[20], 0xFFFFFFFF0000FFFF)
    _expect("mask fine", mask[23 + 160], 0)
    _expect("mask fine other bank", mask[23], 0xFFFFFFFFFFFFFFFF)
    _expect("sext", (sext14(0x3FFF), sext14(0x2000), sext14(0x1FFF)), (-1, -8192, 8191))
    print("nw_model self-test passed")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] not in ("--self-test",):
        print("usage: nw_model.py [--self-test]")
        sys.exit(2)
    self_test()
