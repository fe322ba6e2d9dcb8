#!/usr/bin/env python3
import math
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tsa_model as tm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

REGISTERS = {
    "ID": 0x000, "COMMIT": 0x004, "SOF_THRESHOLD": 0x008, "HYP_STEP": 0x00C, "SYNC_CTRL": 0x010,
    "LOOP_KP": 0x014, "LOOP_KF": 0x018, "LOOP_KA": 0x01C, "GAIN_INIT": 0x020, "TARGET": 0x024,
    "LOCK_SHIFT": 0x028, "STATUS": 0x080, "SUPERFRAME": 0x084, "FRAMES_DECODED": 0x088,
    "FRAMES_DELIVERED": 0x08C, "FRAMES_DROPPED": 0x090, "FRAMES_TRUNCATED": 0x094,
    "HEADERS_INVALID": 0x098, "FRAMES_LATE": 0x09C, "LAST_HEADER": 0x0A0, "DECISION_LATENCY": 0x0A4,
    "RELOCK": 0x0A8, "FREQUENCY": 0x0AC, "GAIN": 0x0B0,
}
for word in range(8):
    REGISTERS[f"MASK{word}"] = 0x040 + 4 * word
UNMAPPED = {"UNMAPPED": 0x0FC, "HOLE": 0x030}
REGISTERS.update(UNMAPPED)

# staged register, configuration field, low bit, width
FIELDS = [
    ("SOF_THRESHOLD", "sof_threshold", 0, 21), ("HYP_STEP", "hyp_step", 0, 16),
    ("SYNC_CTRL", "miss_limit", 0, 4), ("SYNC_CTRL", "max_slots", 8, 8),
    ("LOOP_KP", "kp", 0, 16), ("LOOP_KF", "kf", 0, 16), ("LOOP_KA", "ka", 0, 16),
    ("GAIN_INIT", "gain_init", 0, 12), ("TARGET", "target", 0, 12), ("LOCK_SHIFT", "lock_shift", 0, 3),
]
WRITABLE_MASK = {"SOF_THRESHOLD": 0x1FFFFF, "HYP_STEP": 0xFFFF, "SYNC_CTRL": 0xFF0F, "LOOP_KP": 0xFFFF,
                 "LOOP_KF": 0xFFFF, "LOOP_KA": 0xFFFF, "GAIN_INIT": 0xFFF, "TARGET": 0xFFF, "LOCK_SHIFT": 0x7}

OP_WRITE, OP_READ, OP_READ_EITHER, OP_APB_RESET, OP_APB_RELEASE = 1, 2, 3, 4, 5
OP_LATENCY, OP_RELOCK, OP_COUNT, OP_FINISH = 6, 7, 8, 9
COUNT_DELIVERED, COUNT_TRUNCATED, COUNT_DROPPED, COUNT_OVERFLOW = 1, 2, 3, 4

FLAG_FIRST, FLAG_DROPPABLE, FLAG_LATENCY, FLAG_SPAN, FLAG_CUT = 1, 2, 4, 8, 16
FLAG_PSLVERR = 0x10
TRUTH_SELECTED = 1

LOAD_WINDOW = 120
STALE_BEFORE = 150
STALE_AFTER = 30
AMPLITUDE = 1400

# the specification's header decode floor, with Es the square of AMPLITUDE and N0 twice the noise
# variance of I or Q
HEADER_FLOOR_DB = 10.0


def detect_hypotheses():
    path = os.path.join(ROOT, "rtl", "tatoosh_tsa.sv")
    if os.path.exists(path):
        found = re.search(r"\bN_HYP\s*=\s*(\d+)", open(path).read())
        if found:
            return int(found.group(1))
    return 3


def staged_word(config, register):
    if register.startswith("MASK"):
        return (config["mask"] >> (32 * int(register[4:]))) & 0xFFFFFFFF
    word = 0
    for name, field, low, width in FIELDS:
        if name == register:
            word |= (config[field] & ((1 << width) - 1)) << low
    return word


def apply_write(config, register, word):
    if register.startswith("MASK"):
        shift = 32 * int(register[4:])
        config["mask"] = (config["mask"] & ~(0xFFFFFFFF << shift)) | (word << shift)
        return
    for name, field, low, width in FIELDS:
        if name == register:
            config[field] = (word >> low) & ((1 << width) - 1)


class Coverage:
    """Hands out slice identifiers and PLS codes so that the cases together deliver every one."""

    def __init__(self, seed):
        rng = np.random.default_rng(seed)
        self.slices = [int(s) for s in rng.permutation(256)]
        self.next_slice = 0
        self.codes = [(q << 6) | (modulation << 4) | length
                      for length in range(16) for modulation in range(3) for q in range(2)]
        self.slices_seen = set()
        self.codes_seen = set()

    def fresh_slice(self):
        slice_id = self.slices[self.next_slice % 256]
        self.next_slice += 1
        return slice_id

    def record(self, headers):
        for header in headers:
            if not header.get("late") and not header.get("lost"):
                self.slices_seen.add(header["slice"])
                self.codes_seen.add(header["code"])

    def missing_slices(self):
        return [s for s in self.slices if s not in self.slices_seen]

    def missing_codes(self):
        return [c for c in self.codes if c not in self.codes_seen]


def short_code(rng, superframe=None):
    q = int(rng.integers(0, 2)) if superframe is None else superframe
    return (q << 6) | (int(rng.integers(0, 3)) << 4)


def mask_of(slices):
    mask = 0
    for slice_id in slices:
        mask |= 1 << slice_id
    return mask


class CutReceiver(tm.Receiver):
    """The model's receiver, except that a frame admitted to the egress before rst_n is asserted is derotated
    whole and marked, so that Case.cut can keep the beats which leave before the reset."""

    def decide(self, header, i_in, q_in, cycles, end):
        total = len(self.lines["rst_n"])
        start = header["start_cycle"]
        last = header["position"] + tm.frame_length(header["code"]) - 1
        if end >= total or end <= start + 512 - 20:
            super().decide(header, i_in, q_in, cycles, end)
            return
        if last >= len(i_in):
            if start + 532 < end:
                raise tm.Ambiguous(f"frame at cycle {start} leaves the egress before the reset that cuts its input")
            super().decide(header, i_in, q_in, cycles, start + 512 - 20)
            return
        count = len(self.frames)
        super().decide(header, i_in, q_in, cycles, total)
        if len(self.frames) > count:
            self.frames[-1]["cut_by"] = end


class Case:
    def __init__(self, name, seed, n_hyp):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.n_hyp = n_hyp
        self.rows = {key: [] for key in ("rst_n", "tready", "valid", "keep", "i0", "q0", "i1", "q1")}
        self.actions = []
        self.planned = dict(tm.RESET_CONFIG)
        self.resets = []
        self.transmitted = 0
        self.carriers = {}
        self.sent = []
        self.latency_checked = True
        self.droppable = False
        self.span = None
        self.tready = lambda cycle: 1
        self.requirements = []
        self.truth_checked = False

    @property
    def cycle(self):
        return len(self.rows["rst_n"])

    # per-cycle rows

    def row(self, valid=0, keep=0, lanes=None):
        cycle = self.cycle
        if lanes is None:
            lanes = self.rng.integers(-2048, 2048, 4)
        rst_n = 0 if any(start <= cycle < end for start, end in self.resets) else 1
        for key, value in zip(("rst_n", "tready", "valid", "keep", "i0", "q0", "i1", "q1"),
                              (rst_n, self.tready(cycle), valid, keep, *lanes)):
            self.rows[key].append(int(value))

    def idle(self, count):
        for _ in range(count):
            valid = int(self.rng.integers(0, 2))
            self.row(valid=valid, keep=0 if valid else int(self.rng.integers(0, 4)))

    def zeros(self, symbols):
        for _ in range(symbols // 2):
            self.row(valid=1, keep=3, lanes=(0, 0, 0, 0))

    def noise(self, symbols, sigma):
        values = np.clip(np.floor(sigma * self.rng.standard_normal((symbols // 2, 4)) + 0.5), -2048, 2047)
        for lanes in values:
            self.row(valid=1, keep=3, lanes=lanes)
        self.transmitted += symbols

    def qpsk(self, symbols, frequency, phase):
        re_part, im_part = tm.qpsk(self.rng, symbols)
        i_out, q_out = tm.channel(self.rng, re_part, im_part, AMPLITUDE, frequency, phase, start=self.transmitted)
        for n in range(0, symbols, 2):
            self.row(valid=1, keep=3, lanes=(i_out[n], q_out[n], i_out[n + 1], q_out[n + 1]))
        self.transmitted += symbols

    # transmit side

    def carrier(self, slice_id):
        if slice_id not in self.carriers:
            self.carriers[slice_id] = [float(self.rng.uniform(-0.03, 0.03)), float(self.rng.random())]
        return self.carriers[slice_id]

    def send(self, specs, keep_pattern=None):
        """Appends frames back to back. keep_pattern(frame number, m) gives the keep bits of the beat
        that starts at symbol m of that frame."""
        sent = []
        i_parts, q_parts, owners = [], [], []
        for spec in specs:
            spec = dict(spec)
            re_part, im_part = tm.frame_symbols(self.rng, spec["code"], spec["slice"], spec.get("header"))
            if "frequency" in spec:
                frequency = spec["frequency"]
                phase = spec["phase"] - frequency * self.transmitted
            else:
                frequency, phase = self.carrier(spec["slice"])
            i_out, q_out = tm.channel(self.rng, re_part, im_part, spec.get("amplitude", AMPLITUDE), frequency,
                                      phase, spec.get("noise", 4.0), start=self.transmitted)
            self.transmitted += len(i_out)
            spec["length"] = len(i_out)
            spec["number"] = len(self.sent)
            self.sent.append(spec)
            sent.append(spec)
            i_parts.append(i_out)
            q_parts.append(q_out)
        offsets = np.cumsum([0] + [spec["length"] for spec in sent])
        lines = self.pack(np.concatenate(i_parts), np.concatenate(q_parts), keep_pattern, sent, offsets)
        for spec, first, last in zip(sent, offsets[:-1], offsets[1:]):
            spec["lines"] = lines[first:last]
        return sent

    def pack(self, i_out, q_out, keep_pattern, sent, offsets):
        def keep_of(n):
            frame = int(np.searchsorted(offsets, n, side="right")) - 1
            return 3 if keep_pattern is None else keep_pattern(sent[frame]["number"], n - offsets[frame])

        lines = np.zeros(len(i_out), dtype=np.int64)
        for keep, lanes in tm.pack_beats(len(i_out), keep_of):
            if not keep:
                self.idle(1)
                continue
            values = list(self.rng.integers(-2048, 2048, 4))
            for lane, n in enumerate(lanes):
                if n is not None:
                    values[2 * lane], values[2 * lane + 1] = i_out[n], q_out[n]
                    lines[n] = self.cycle
            self.row(valid=1, keep=keep, lanes=values)
        return lines

    # APB side, replayed in time order by finalize()

    def action(self, op, register=None, data=0, mask=0xFFFFFFFF, flags=0, at=None, **extra):
        at = self.cycle if at is None else at
        entry = dict(cycle=int(at), op=op, register=register, address=REGISTERS[register] if register else 0,
                     data=data, mask=mask, flags=flags, order=len(self.actions), **extra)
        self.actions.append(entry)
        return entry

    def write(self, register, word, strobes=0xF, at=None, error=False):
        if register in WRITABLE_MASK or register.startswith("MASK"):
            merged = staged_word(self.planned, register)
            for byte in range(4):
                if strobes >> byte & 1:
                    merged = (merged & ~(0xFF << 8 * byte)) | (word & (0xFF << 8 * byte))
            apply_write(self.planned, register, merged)
        return self.action(OP_WRITE, register, word, flags=strobes | (FLAG_PSLVERR if error else 0), at=at)

    def configure(self, at=None, **fields):
        at = self.cycle if at is None else at
        update = dict(self.planned)
        update.update(fields)
        registers = []
        for name, field, _, _ in FIELDS:
            if field in fields and name not in registers:
                registers.append(name)
        registers += [f"MASK{word}" for word in range(8)] if "mask" in fields else []
        for register in registers:
            self.write(register, staged_word(update, register), at=at)
            at += 10
        return at

    def commit(self, clear_sticky=False, at=None):
        return self.action(OP_WRITE, "COMMIT", 1 | (2 if clear_sticky else 0), flags=0xF, at=at)

    def read(self, register, at=None, either=False):
        return self.action(OP_READ_EITHER if either else OP_READ, register, at=at)

    def core_reset(self, at, length):
        self.resets.append((at, at + length))

    def reset_here(self, length, settle=300):
        """Core reset from this cycle. The input runs on: beats in reset and the two after it carry full-scale
        data that must be ignored, then symbols below the correlator's resolution keep the index counting."""
        start = self.cycle
        self.core_reset(start, length)
        for _ in range(length + 2):
            self.row(valid=1, keep=3)
        for _ in range(settle):
            self.row(valid=1, keep=3, lanes=self.rng.integers(0, 16, 4))
        return start

    def restart(self, length, lead, single=False):
        """Core reset from this cycle, then quiet symbols up to index lead, so that the next frame starts there.
        Holes come first, because the model cannot tell whether the reload blanks the positions that overlap it.
        With single, every beat keeps one symbol, in alternate lanes."""
        start = self.cycle
        self.core_reset(start, length)
        for _ in range(length + 2):
            self.row(valid=1, keep=3)
        self.idle(2 * LOAD_WINDOW)
        for n in range(lead if single else lead // 2):
            self.row(valid=1, keep=1 << (n % 2) if single else 3, lanes=self.rng.integers(0, 16, 4))
        return start

    def truncate(self, cycle):
        for values in self.rows.values():
            del values[cycle:]

    def apb_reset(self, at, length=12):
        self.action(OP_APB_RESET, at=at)
        self.action(OP_APB_RELEASE, at=at + length)
        self.planned = dict(tm.RESET_CONFIG)

    def startup(self, lead=128, **config):
        self.apb_reset(0, 8)
        self.core_reset(0, 40)
        self.idle(200)
        self.read("ID")
        at = self.configure(at=self.cycle + 4, **config)
        self.commit(at=at)
        self.idle(at + LOAD_WINDOW + 100 - self.cycle)
        self.zeros(lead)

    def finish(self, drain=1100):
        self.idle(drain)
        self.read("DECISION_LATENCY", at=self.cycle - 400)["op"] = OP_LATENCY
        for register in ("FRAMES_DECODED", "FRAMES_DELIVERED", "FRAMES_DROPPED", "FRAMES_TRUNCATED",
                         "HEADERS_INVALID", "FRAMES_LATE", "LAST_HEADER", "SUPERFRAME", "STATUS",
                         "FREQUENCY", "GAIN", "RELOCK"):
            self.read(register, at=self.cycle - 390)
        self.action(OP_FINISH, at=self.cycle - 1)

    # replay of the configuration path

    def in_core_reset(self, first, last):
        return any(start <= last and first < end for start, end in self.resets)

    def schedule(self):
        self.actions.sort(key=lambda entry: (entry["cycle"], entry["order"]))
        free = 0
        commit_done = 0
        for entry in self.actions:
            start = max(entry["cycle"], free)
            configuration = entry["op"] == OP_WRITE and entry["register"] != "ID"
            if configuration:
                start = max(start, commit_done)
            if start > entry["cycle"] + 200:
                raise tm.Ambiguous(f"{self.name}: action at {entry['cycle']} ({entry['register']}) "
                                   f"cannot start before {start}")
            entry["cycle"] = start
            free = start + (2 if entry["op"] in (OP_APB_RESET, OP_APB_RELEASE) else 8)
            if entry["register"] == "COMMIT" and entry["op"] == OP_WRITE:
                commit_done = start + (8 if self.in_core_reset(start, start + 8) else 60)

    def replay(self, interrupted_loads=True):
        staged = dict(tm.RESET_CONFIG)
        dirty = False
        pending = False
        loads = []
        self.sticky_clears = []
        marks = sorted([(start, 0) for start, _ in self.resets] + [(end, 1) for _, end in self.resets])
        timeline = [(entry["cycle"], 2, entry) for entry in self.actions] + [(c, k, None) for c, k in marks]
        releases = []
        for cycle, kind, entry in sorted(timeline, key=lambda item: (item[0], item[1])):
            if kind == 0:
                loads.append((cycle, cycle, dict(tm.RESET_CONFIG, loaded=0)))
                continue
            if kind == 1:
                releases.append(cycle)
                if dirty:
                    pending = True
                else:
                    loads.append((cycle, cycle + LOAD_WINDOW, dict(staged, loaded=1)))
                continue
            op, register = entry["op"], entry["register"]
            in_reset = self.in_core_reset(cycle - 2, cycle + 12)
            if op == OP_APB_RESET:
                staged = dict(tm.RESET_CONFIG)
                dirty = False
            elif op == OP_WRITE and register == "COMMIT":
                if entry["data"] & 2:
                    self.sticky_clears.append(cycle)
                if not in_reset and (interrupted_loads or not entry.get("interrupted")):
                    loads.append((cycle, cycle + LOAD_WINDOW, dict(staged, loaded=1)))
                dirty = False
                pending = False
            elif op == OP_WRITE and (register in WRITABLE_MASK or register.startswith("MASK")):
                word = staged_word(staged, register)
                for byte in range(4):
                    if entry["flags"] >> byte & 1:
                        word = (word & ~(0xFF << 8 * byte)) | (entry["data"] & (0xFF << 8 * byte))
                apply_write(staged, register, word)
                dirty = True
            elif op == OP_READ and (register in WRITABLE_MASK or register.startswith("MASK")):
                entry["data"] = staged_word(staged, register)
                entry["mask"] = WRITABLE_MASK.get(register, 0xFFFFFFFF)
            elif op == OP_READ and register == "COMMIT":
                recent = in_reset or any(release <= cycle <= release + 200 for release in releases)
                entry["data"] = (2 if dirty else 0) | (4 if pending else 0)
                entry["mask"] = (2 if recent else 6) | (1 if entry.get("idle") else 0)
            elif op == OP_READ and register == "ID":
                entry["data"] = 0x54534131
            if register in UNMAPPED:
                entry.update(data=0, mask=0xFFFFFFFF, flags=entry["flags"] | FLAG_PSLVERR, fixed=(0, 0xFFFFFFFF))
            elif op in (OP_READ, OP_LATENCY, OP_RELOCK, OP_COUNT) and REGISTERS[register] >= 0x80:
                # the APB side learns of a core reset, and of its end, through synchronizers
                if any(start - 4 <= cycle < start + 20 or end - 16 <= cycle < end for start, end in self.resets
                       if start > 0):
                    raise tm.Ambiguous(f"{self.name}: status read at {cycle} too close to a core reset edge")
                entry["core_reset"] = in_reset
                if in_reset:
                    entry.update(op=OP_READ, data=0, mask=0xFFFFFFFF, flags=FLAG_PSLVERR)
        return loads

    def lines(self):
        return {key: np.array(values, dtype=np.int64) for key, values in self.rows.items()}

    # status expectations

    def status_expect(self, register, cycle, events):
        releases = [e["first"] for e in events if e["kind"] == "epoch" and e["first"] <= cycle]
        epoch_start = max(releases) if releases else 0
        window = (cycle - STALE_BEFORE, cycle + STALE_AFTER)
        current = [e for e in events if e["first"] >= epoch_start and e["kind"] != "epoch"]

        def settle(kinds, where=lambda e: True):
            chosen = [e for e in current if e["kind"] in kinds and where(e)]
            applied = [e for e in chosen if e["last"] < window[0]]
            unsure = any(e["first"] <= window[1] and e["last"] >= window[0] for e in chosen)
            return applied, unsure

        decisions, decisions_unsure = settle(("decision",))
        invalid, invalid_unsure = settle(("invalid",))
        value, mask = 0, 0xFFFFFFFF
        if register == "FRAMES_DECODED":
            value = len(decisions)
            if decisions_unsure:
                mask = 0
        elif register == "HEADERS_INVALID":
            value = len(invalid)
            if invalid_unsure:
                mask = 0
        elif register in ("SUPERFRAME", "LAST_HEADER"):
            if register == "SUPERFRAME":
                starts = [i for i, e in enumerate(decisions) if e["code"] >> 6 & 1]
                count = len(starts)
                within = len(decisions) - (starts[-1] + 1 if starts else 0)
                value = (count & 0xFFFF) | ((within & 0xFFFF) << 16)
            elif decisions:
                last = decisions[-1]
                value = last["code"] | (last["slice"] << 8) | (int(last["selected"]) << 16)
            if decisions_unsure:
                mask = 0
        elif register == "FRAMES_LATE":
            late, unsure = settle(("late",))
            value, mask = len(late), 0 if unsure else mask
        elif register in ("FRAMES_DELIVERED", "FRAMES_DROPPED", "FRAMES_TRUNCATED"):
            delivered, unsure = settle(("admission",))
            value = len(delivered) if register == "FRAMES_DELIVERED" else 0
            if unsure or self.droppable:
                mask = 0
        elif register in ("RELOCK", "FREQUENCY", "GAIN"):
            relevant = (lambda e: e["relock"] is not None) if register == "RELOCK" else (lambda e: True)
            ends, unsure = settle(("frame_end",), relevant)
            if ends:
                last = ends[-1]
                if register == "RELOCK":
                    value = last["relock"]["symbols"] | (last["relock"]["phase_error"] << 16)
                elif register == "FREQUENCY":
                    value = last["frequency"]
                else:
                    value = last["gain"] | (last["age"] << 12)
            if register == "GAIN":
                mask = 0xFFF
            if unsure or self.droppable:
                mask = 0
        elif register == "STATUS":
            syncs, sync_unsure = settle(("sync",))
            state = syncs[-1]["state"] if syncs else tm.SEARCH
            seen = any(e["code"] >> 6 & 1 for e in decisions)
            try:
                loaded = self.shadow.value("loaded", *window)
                loaded_known = True
            except tm.Ambiguous:
                loaded, loaded_known = 0, False
            value = state | (int(seen) << 2) | (int(loaded) << 5)
            mask = 0x27 if not self.droppable else 0x23
            if sync_unsure:
                mask &= ~0x3
            if decisions_unsure:
                mask &= ~0x4
            if not loaded_known:
                mask &= ~0x20
            if not self.droppable:
                mask |= 0x10
        elif register == "DECISION_LATENCY":
            mask = 0
        return value, mask

    # output

    def evaluate(self, interrupted_loads):
        loads = self.replay(interrupted_loads)
        shadow = tm.Shadow(loads)
        receiver = CutReceiver(self.lines(), loads, self.n_hyp).run()
        delivered = self.cut(receiver, tm.deliver(receiver))
        return shadow, receiver, delivered

    def finalize(self, coverage=None):
        self.schedule()
        self.outcomes = [self.evaluate(True)]
        if any(entry.get("interrupted") for entry in self.actions):
            self.outcomes.append(self.evaluate(False))
        self.shadow, receiver, delivered = self.outcomes[0]
        self.receiver = receiver
        self.delivered = delivered
        for _, other, _ in self.outcomes[1:]:
            self.check_decoding(other)
        self.check_decoding(receiver)

        # a status field that the two outcomes of an interrupted commit set differently is not compared
        for entry in self.actions:
            if entry["op"] in (OP_READ, OP_READ_EITHER, OP_RELOCK) and REGISTERS[entry["register"]] >= 0x80 \
                    and not entry.get("core_reset"):
                if entry.get("fixed"):
                    entry["data"], entry["mask"] = entry["fixed"]
                    continue
                readings = []
                for shadow, other, _ in self.outcomes:
                    self.shadow = shadow
                    readings.append(self.status_expect(entry["register"], entry["cycle"], other.events))
                self.shadow = self.outcomes[0][0]
                value, mask = readings[0]
                for other_value, other_mask in readings[1:]:
                    mask &= other_mask & ~(value ^ other_value)
                entry["data"], entry["mask"] = value, mask
        if not self.droppable and not self.latency_checked:
            self.check_backlog(delivered)

        # the beats of the other outcome of an interrupted commit, from the first beat where the two differ
        self.expected = self.beat_lines(delivered)
        alternative = self.beat_lines(self.outcomes[1][2]) if len(self.outcomes) > 1 else []
        self.split = 0
        while self.split < min(len(self.expected), len(alternative)) \
                and self.expected[self.split] == alternative[self.split]:
            self.split += 1
        if alternative and self.split == len(alternative):
            raise tm.Ambiguous(f"{self.name}: the interrupted commit changes nothing at the port")
        self.alternative = alternative[self.split:]
        for requirement, reason in self.requirements:
            if not requirement(receiver):
                raise tm.Ambiguous(f"{self.name}: {reason}")
        if coverage is not None:
            coverage.record([spec["decoded"] for spec in self.sent if "decoded" in spec
                             and (spec["decoded"]["selected"] or spec.get("header_read"))])
        return self

    def check_decoding(self, receiver):
        """Ties every decoded header to the frame sent there. Where the transmitted truth is checked by the
        bench, a wrong or missing decode is listed rather than rejected, so that the case keeps it."""
        starts = {}
        for spec in self.sent:
            starts[int(spec["lines"][0])] = spec
        self.decode_errors = []
        found = set()
        for header in receiver.headers:
            spec = starts.get(header["start_cycle"])
            if spec is None:
                if self.truth_checked:
                    self.decode_errors.append(f"header found at cycle {header['start_cycle']} where no frame starts, "
                                              f"decoded as {header['code']:#04x}/{header['slice']}")
                continue
            if spec.get("garbage"):
                continue
            found.add(header["start_cycle"])
            if (header["code"], header["slice"]) != (spec["code"], spec["slice"]):
                problem = (f"frame at cycle {header['start_cycle']} decodes as {header['code']:#04x}/{header['slice']} "
                           f"instead of {spec['code']:#04x}/{spec['slice']}")
                if not self.truth_checked:
                    raise tm.Ambiguous(f"{self.name}: {problem}")
                self.decode_errors.append(problem)
                continue
            spec["decoded"] = header
        if self.truth_checked:
            for start, spec in starts.items():
                if start not in found and start < self.cycle:
                    self.decode_errors.append(f"frame at cycle {start} ({spec['code']:#04x}/{spec['slice']}) "
                                              f"is not found")
        for spec in self.sent:
            if spec.get("expect_selected") and not spec.get("decoded", {}).get("selected"):
                raise tm.Ambiguous(f"{self.name}: frame at cycle {spec['lines'][0]} was meant to be selected")

    def check_backlog(self, delivered):
        """Replays the egress as a queue of rows that leave one a cycle while TREADY is high."""
        arrivals = np.sort(np.concatenate([np.asarray(frame["later"]) + 532 for frame in delivered]))
        owner = np.concatenate([np.full(len(frame["later"]), number) for number, frame in enumerate(delivered)])
        owner = owner[np.argsort(np.concatenate([np.asarray(frame["later"]) for frame in delivered]),
                                 kind="stable")]
        done = np.zeros(len(arrivals), dtype=np.int64)
        ready = self.rows["tready"]
        sent = 0
        worst = 0
        cycle = int(arrivals[0])
        while sent < len(arrivals):
            waiting = int(np.searchsorted(arrivals, cycle, side="right")) - sent
            worst = max(worst, waiting)
            if waiting and (cycle >= len(ready) or ready[cycle]):
                done[sent] = cycle
                sent += 1
            cycle += 1
        if worst > 513:
            raise tm.Ambiguous(f"{self.name}: egress backlog reaches {worst} rows")
        spans = [(int(delivered[n]["cycles"][0]) + 528, int(done[owner == n].max())) for n in range(len(delivered))]
        for start, _ in spans:
            busy = sum(1 for first, last in spans if first <= start + 16 and last >= start - 16)
            if busy > 3:
                raise tm.Ambiguous(f"{self.name}: {busy} frames wait in the egress at cycle {start}")

    def cut(self, receiver, delivered):
        """Replays the egress one beat a cycle while TREADY is high and keeps, of a frame that rst_n cuts, the
        beats that transfer before it. A beat transfers at the edge that samples the stimulus line in leave."""
        ready = self.rows["tready"]
        kept = []
        epoch = None
        previous = -1
        for frame in delivered:
            if frame["epoch"] != epoch:
                epoch, previous = frame["epoch"], -1
            leave = []
            for later in frame["later"]:
                edge = max(int(later) + 533, previous + 1)
                while edge < len(ready) and not ready[edge]:
                    edge += 1
                leave.append(edge)
                previous = edge
            frame["leave"] = leave
            cut_by = frame.get("cut_by")
            if cut_by is None:
                kept.append(frame)
                continue
            owned = {("admission", int(frame["cycles"][0]) + 520), ("frame_end", int(frame["cycles"][-1]) + 512)}
            receiver.events = [event for event in receiver.events
                               if (event["kind"], event["first"]) not in owned or event["first"] < cut_by]
            count = sum(1 for edge in leave if edge < cut_by)
            if count == len(leave):
                kept.append(frame)
            elif count:
                kept.append(dict(frame, beats=frame["beats"][:count], later=frame["later"][:count],
                                 leave=leave[:count], cut=True))
        return kept

    def beat_lines(self, delivered):
        span = self.span or ()
        lines = []
        for number, frame in enumerate(delivered):
            for index, (last, keep, user, data) in enumerate(frame["beats"]):
                flags = (FLAG_FIRST if index == 0 else 0) | (FLAG_DROPPABLE if self.droppable else 0)
                if self.latency_checked and frame["leave"][index] == int(frame["later"][index]) + 533:
                    flags |= FLAG_LATENCY
                flags |= FLAG_SPAN if number in span else 0
                flags |= FLAG_CUT if frame.get("cut") and index == len(frame["beats"]) - 1 else 0
                lines.append(f"{flags:02x}{int(frame['later'][index]):06x}{(last << 2 | keep):08x}{user:04x}"
                             f"{data:012x}\n")
        return lines

    def truth_lines(self):
        lines = []
        mask = self.shadow.value("mask", self.cycle, self.cycle)
        for spec in self.sent:
            if len(spec["lines"]) < 2 or spec["lines"][1] >= self.cycle:
                continue
            selected = tm.code_valid(spec["code"], self.shadow.value("max_slots", self.cycle, self.cycle)) \
                and mask >> spec["slice"] & 1
            lines.append(f"{TRUTH_SELECTED if selected else 0:02x}{int(spec['lines'][1]):06x}"
                         f"{spec['code']:02x}{spec['slice']:02x}\n")
        return lines

    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        lines = self.lines()
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            for n in range(self.cycle):
                control = (lines["rst_n"][n] << 2) | (lines["tready"][n] << 1) | lines["valid"][n]
                data = 0
                for lane, key in enumerate(("i0", "q0", "i1", "q1")):
                    data |= (int(lines[key][n]) & 0xFFF) << (12 * lane)
                handle.write(f"{control:x}{lines['keep'][n]:x}{data:012x}\n")
        with open(os.path.join(folder, "actions.hex"), "w") as handle:
            for entry in self.actions:
                handle.write(f"{entry['cycle']:08x}{entry['op']:02x}{entry['flags']:02x}{entry['address']:04x}"
                             f"{entry['data'] & 0xFFFFFFFF:08x}{entry['mask'] & 0xFFFFFFFF:08x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.writelines(self.expected)
        self.write_optional(folder, "expect_alt.hex", self.alternative)
        truth = self.truth_lines() if self.truth_checked else []
        self.write_optional(folder, "truth.hex", truth)

        selected = sum(1 for h in self.receiver.headers if h["selected"] and not h["late"])
        with open(os.path.join(folder, "sizes.hex"), "w") as handle:
            for value in (self.cycle, len(self.actions), len(self.expected), len(self.delivered), selected,
                          len(truth), self.split if self.alternative else 0, len(self.alternative)):
                handle.write(f"{value:08x}\n")
        return len(self.expected)

    @staticmethod
    def write_optional(folder, name, lines):
        path = os.path.join(folder, name)
        if lines:
            with open(path, "w") as handle:
                handle.writelines(lines)
        elif os.path.exists(path):
            os.remove(path)


# cases

BASE = dict(sof_threshold=3600)
ALL = (1 << 256) - 1


SHORTEST, LONGEST = 0, 15


def checkpoint(case, frame, offset=340):
    """Status reads in the quiet part of a full-density frame."""
    at = int(frame["lines"][0]) + offset
    for register in ("STATUS", "FRAMES_DECODED", "FRAMES_DELIVERED", "LAST_HEADER", "SUPERFRAME",
                     "HEADERS_INVALID", "FRAMES_LATE", "FREQUENCY", "GAIN", "RELOCK"):
        case.read(register, at=at)
        at += 8


def relock_symbols(sums, lock_shift, flip=0):
    """RELOCK symbols of a frame from its block sums, with the bits in flip inverted in every |S.im|."""
    relock, lock = None, False
    for start, real, imag in sums:
        lock = real > 0 and ((abs(imag) ^ flip) << lock_shift) <= real
        if lock and relock is None:
            relock = start + tm.PILOT_LENGTH
    return relock if lock else 0xFFFF


def relock_read(case, frame):
    case.read("RELOCK", at=int(frame["lines"][-1]) + 800)["op"] = OP_RELOCK


def case_workload(case, coverage):
    slices = [coverage.fresh_slice() for _ in range(8)]
    case.startup(mask=mask_of(slices[:6]), **BASE)
    order = [0, 1, 2, 3, 4, 5, 0, 6, 1, 1, 7, 2, 3, 6, 4, 5, 5, 0, 7, 2, 3, 4]
    sent = case.send([dict(code=short_code(case.rng), slice=slices[k]) for k in order])
    case.span = range(6)
    for frame in sent[3::4]:
        checkpoint(case, frame)
    case.finish()


def case_relock(case, coverage):
    a, b, c, d = (coverage.fresh_slice() for _ in range(4))
    others = [coverage.fresh_slice() for _ in range(5)]
    case.carriers.update({a: [0.021, 0.1], b: [-0.017, 0.6], c: [0.0043, 0.35], d: [-0.028, 0.8]})

    # The one-pilot slices are taken from those that earlier cases deliver, so that later cases keep their
    # slices. At these carriers the first visits of e and f end unlocked at their pilot block with S.re > 0,
    # so their words carry the frequency flag without the lock flag.
    e, f, g, h = sorted(coverage.slices_seen)[:4]
    case.carriers.update({e: [-0.00077, 0.1], f: [-0.01, 0.6], g: [0.027, 0.85], h: [-0.024, 0.3]})
    one_pilot_shortest, one_pilot_longest = 2, 5
    selected = [a, b, c, d, e, f, g, h] + others[:2]

    # the reset configuration throughout, with no warm-up visits
    case.startup(mask=mask_of(selected))
    rng = case.rng
    visited = set()

    def visit(*plan):
        sent = case.send([dict(code=short_code(rng) | length, slice=slice_id) for slice_id, length in plan])
        for frame in sent:
            if frame["slice"] in visited:
                relock_read(case, frame)
            if frame["slice"] in selected:
                visited.add(frame["slice"])
        return sent

    def turn(*slices):
        for slice_id in slices:
            case.carriers[slice_id][1] += 0.5

    # revisits across one shortest and one longest frame, then across several
    visit((a, SHORTEST), (b, SHORTEST), (a, SHORTEST), (b, SHORTEST))
    visit((c, LONGEST), (d, LONGEST), (c, LONGEST), (d, SHORTEST))
    visit((a, LONGEST), (b, SHORTEST))

    # 180 degrees of restored phase error, back to back and across one frame
    turn(a)
    visit((a, SHORTEST))
    turn(c)
    visit((c, SHORTEST))
    turn(b)
    visit((a, SHORTEST), (b, SHORTEST))

    # long absence, with two other selected slices revisited in it
    visit(*[(others[k % 5], SHORTEST) for k in range(36)])
    visit((a, SHORTEST), (b, SHORTEST), (c, LONGEST), (d, SHORTEST))

    # one-pilot frames after shortest, longest and one-pilot frames, and revisits after one-pilot frames
    visit((e, one_pilot_shortest), (f, one_pilot_longest), (g, one_pilot_shortest), (h, one_pilot_longest))
    visit((a, one_pilot_shortest), (b, one_pilot_longest), (c, one_pilot_longest), (d, one_pilot_shortest),
          (e, SHORTEST), (f, one_pilot_shortest), (g, SHORTEST), (h, one_pilot_shortest))
    turn(f, h)
    visit((a, SHORTEST), (b, one_pilot_shortest), (c, SHORTEST), (d, one_pilot_longest),
          (e, one_pilot_longest), (f, SHORTEST), (g, one_pilot_shortest), (h, SHORTEST))

    # The carriers of four slices drift between visits. Their revisits start from the stored frequency and
    # reach the header block about 6.7 degrees off, inside the 7.1-degree lock window by less than 1024 in
    # |S.im|, so bit 10 of |S.im| decides whether RELOCK reads 218 or 0xFFFF.
    drift = 9.3e-5
    for slice_id, sign in ((a, 1), (b, -1), (c, 1), (d, -1)):
        case.carriers[slice_id][0] += sign * drift
    visit((a, SHORTEST), (b, SHORTEST), (c, SHORTEST), (d, SHORTEST))

    # Reject the case when no restored word has its two flags apart, because the run could then not tell
    # the frequency flag from the lock flag.
    case.requirements.append((lambda receiver: any(
        frame["restored"] and frame["restored"]["frequency_flag"] != (frame["restored"]["age"] > 0)
        for frame in case.delivered), "no restored word has a frequency flag apart from its lock flag"))
    shift = tm.RESET_CONFIG["lock_shift"]
    case.requirements.append((lambda receiver: any(
        frame["relock"] and relock_symbols(frame["record"]["sums"], shift, 1 << 10) != frame["relock"]["symbols"]
        for frame in case.delivered), "no RELOCK reading depends on bit 10 of |S.im|"))
    case.finish()


def case_reset_core(case, coverage):
    slices = [coverage.fresh_slice() for _ in range(6)]
    case.startup(mask=mask_of(slices[:4]), **BASE)
    rng = case.rng
    frames = lambda picks: case.send([dict(code=short_code(rng), slice=slices[k]) for k in picks])

    # odd commit count and a staged mask left uncommitted, then rst_n while frame 4 waits in the replay buffer
    sent = frames([0, 1, 2, 4, 3])
    case.configure(at=int(sent[2]["lines"][0]) + 200, mask=mask_of(slices[1:5]))
    checkpoint(case, sent[3])
    case.truncate(int(sent[4]["lines"][0]) + 300)
    start = case.reset_here(60)
    case.read("FRAMES_DELIVERED", at=start + 20)
    case.read("MASK1", at=start + 30)
    case.read("COMMIT", at=start + 40)
    case.read("FRAMES_DELIVERED", at=start + 60, either=True)
    case.read("COMMIT", at=start + 200)
    sent = frames([0, 1, 2, 3, 5, 0])
    case.read("STATUS", at=int(sent[0]["lines"][0]) + 340)
    case.commit(at=int(sent[0]["lines"][0]) + 400)
    case.read("STATUS", at=int(sent[2]["lines"][0]) + 340)

    # even commit count, then rst_n with a commit while the core is in reset
    sent = frames([1, 4, 2, 5, 3])
    checkpoint(case, sent[1])
    case.truncate(int(sent[4]["lines"][0]) + 300)
    start = case.reset_here(160)
    case.read("STATUS", at=start + 20)
    at = case.configure(at=start + 30, mask=mask_of(slices[2:6]))
    case.commit(at=at)
    case.read("MASK2", at=at + 10)
    case.read("COMMIT", at=at + 20)
    case.read("STATUS", at=start + 160, either=True)
    sent = frames([0, 2, 3, 5, 4, 1])
    checkpoint(case, sent[2])

    # rst_n in mid-frame, then a header at index 25 in single-symbol beats. Positions below 26 are not
    # evaluated after a reset, so frame sync must skip that header and find the next one.
    sent = frames([2, 0, 3])
    case.truncate(int(sent[2]["lines"][0]) + 300)
    case.restart(50, 25, single=True)
    base = len(case.sent)
    sent = case.send([dict(code=short_code(rng), slice=slices[k]) for k in (3, 4, 2, 0, 5)],
                     lambda number, m: 1 << ((25 + m) % 2) if number == base and m < tm.HEADER_LENGTH else 3)
    sent[1]["expect_selected"] = True
    blanked = int(sent[0]["lines"][0])
    case.requirements.append((lambda receiver: all(h["start_cycle"] != blanked for h in receiver.headers),
                              "the header at index 25 after the reset is decoded"))
    checkpoint(case, sent[2])

    # rst_n in mid-frame, then a header at index 26, the first position evaluated after a reset
    case.truncate(int(sent[4]["lines"][0]) + 300)
    case.restart(50, 26)
    sent = frames([3, 4, 2, 5])
    sent[0]["expect_selected"] = True
    checkpoint(case, sent[2])

    # rst_n while a frame leaves on m_axis with TREADY high, 300 beats in. The first frame after the reset is
    # of a slice with a stored context, which the reset must have cleared.
    sent = frames([2, 3, 4])
    start = int(sent[0]["lines"][1]) + 533 + 300
    case.truncate(start)
    case.reset_here(60)
    case.read("FRAMES_DELIVERED", at=start + 20)
    case.read("FRAMES_DELIVERED", at=start + 60, either=True)
    sent = frames([3, 2, 5, 4])
    checkpoint(case, sent[2])

    # TREADY low for 450 cycles, so that when rst_n cuts the next frame at the port, the frame after it has
    # begun to wait in the FIFOs
    sent = frames([5, 2, 3, 4, 5])
    hold = int(sent[1]["lines"][1]) + 523
    case.rows["tready"][hold:hold + 450] = [0] * 450
    start = int(sent[2]["lines"][-1]) + 32
    case.truncate(start)
    case.reset_here(60)
    case.read("STATUS", at=start + 20)
    case.read("STATUS", at=start + 60, either=True)
    sent = frames([2, 4, 3, 5])
    checkpoint(case, sent[2])
    case.finish()


def case_reset_apb(case, coverage):
    slices = [coverage.fresh_slice() for _ in range(6)]
    case.startup(mask=mask_of(slices[:4]), **BASE)
    rng = case.rng
    frames = lambda picks: case.send([dict(code=short_code(rng), slice=slices[k]) for k in picks])

    # presetn after one commit
    sent = frames([0, 1, 2, 3, 4, 0, 5])
    release = int(sent[2]["lines"][0]) + 250
    case.apb_reset(release - 12)
    case.read("MASK0", at=release)
    case.read("SOF_THRESHOLD", at=release + 8)
    case.read("COMMIT", at=release + 16)
    case.read("FRAMES_DELIVERED", at=release + 24)
    checkpoint(case, sent[4])

    # two commits, then presetn again
    at = case.configure(at=int(sent[5]["lines"][0]) + 200, mask=mask_of(slices[1:5]), **BASE)
    case.commit(at=at)
    sent = frames([1, 2, 4, 3, 0, 5, 1, 4])
    case.configure(at=int(sent[1]["lines"][0]) + 200, lock_shift=2)
    case.commit(at=int(sent[1]["lines"][0]) + 300)
    release = int(sent[3]["lines"][0]) + 260
    case.apb_reset(release - 12)
    case.read("LOOP_KP", at=release)
    case.read("MASK1", at=release + 8)
    case.read("FRAMES_DELIVERED", at=release + 16)
    checkpoint(case, sent[5])

    # presetn right after a COMMIT that changes the mask and the loop gains. The core must keep either
    # configuration whole and load the cleared staged registers only at the next COMMIT.
    sent = frames([2, 0, 5, 1, 3, 0, 5, 2, 4, 1])
    at = case.configure(at=int(sent[0]["lines"][0]) + 190, mask=mask_of([slices[k] for k in (0, 1, 2, 5)]),
                        kp=3000, kf=120, ka=1500, gain_init=900, target=900)
    case.commit(at=at)["interrupted"] = True
    case.apb_reset(at + 8)
    release = at + 20
    case.read("COMMIT", at=release)["idle"] = True
    case.read("MASK0", at=release + 8)
    case.read("LOOP_KP", at=release + 16)
    case.read("GAIN_INIT", at=release + 24)
    case.read("FRAMES_DELIVERED", at=release + 32)
    checkpoint(case, sent[3])
    at = case.configure(at=int(sent[5]["lines"][0]) + 190, mask=mask_of(slices[2:6]), kp=2500, gain_init=1100)
    case.commit(at=at)
    checkpoint(case, sent[8])
    case.finish()


def case_backpressure(case, coverage):
    slices = [coverage.fresh_slice() for _ in range(6)]
    case.startup(mask=mask_of(slices[:3]), **BASE)
    case.latency_checked = False
    rng = case.rng
    picks = [0, 3, 1, 4, 2, 5, 0, 1, 2, 3, 0, 4, 1, 5, 2]
    base = len(case.sent)

    # a one-symbol beat in frame 5 puts the held frames 6 to 8 in lane 1
    def pattern(number, m):
        return 1 if number == base + 5 and m == 700 else 3

    sent = case.send([dict(code=short_code(rng), slice=slices[k]) for k in picks], pattern)
    ready = case.rows["tready"]

    def drop(first, last, low, period):
        for begin in range(first, last, period):
            ready[begin:begin + low] = [0] * low

    out = lambda n: int(sent[n]["lines"][0]) + 532
    drop(out(0), out(2), 1, 7)
    drop(out(2), out(4), 2, 9)
    drop(out(6) + 100, out(6) + 101, 512, 512)
    drop(out(9), out(10), 1, 3)
    for cycle in range(out(10), out(13)):
        ready[cycle] = int(rng.random() > 0.3)
    checkpoint(case, sent[5])
    case.finish(1400)


def case_overflow(case, coverage):
    slices = [coverage.fresh_slice() for _ in range(18)]
    case.startup(mask=mask_of(slices), **BASE)
    case.latency_checked = False
    case.droppable = True
    rng = case.rng
    first = case.cycle + 600
    ready = np.ones(60000, dtype=np.int64)
    ready[first:first + 6 * 649] = 0
    ready[first + 100:first + 6 * 649:649] = 1
    hold = first + 9 * 649
    ready[hold:hold + 1500] = 0
    case.tready = lambda cycle: int(ready[cycle]) if cycle < len(ready) else 1
    starts = {}
    base = len(case.sent)
    for k in range(len(slices)):
        if k % 3 == 1:
            starts[base + k] = {int(rng.integers(30, 600)): 1}

    def pattern(number, m):
        return starts.get(number, {}).get(m, 3)

    sent = case.send([dict(code=short_code(rng), slice=s) for s in slices], pattern)
    end = case.cycle + 1400
    case.idle(1400)
    for register, which in (("FRAMES_DELIVERED", COUNT_DELIVERED), ("FRAMES_TRUNCATED", COUNT_TRUNCATED),
                            ("FRAMES_DROPPED", COUNT_DROPPED), ("STATUS", COUNT_OVERFLOW)):
        case.read(register, at=end)["op"] = OP_COUNT
        case.actions[-1]["flags"] = which
    case.commit(clear_sticky=True, at=end + 40)
    entry = case.read("STATUS", at=end + 400)
    entry["fixed"] = (0, 0x10)
    case.finish(600)


def case_lane1(case, coverage):
    case.startup(mask=ALL, **BASE)
    rng = case.rng
    singles = {}

    def pattern(number, m):
        return singles.get(number, {}).get(m, 3)

    specs = []
    for k in range(12):
        slice_id = coverage.fresh_slice()
        specs.append(dict(code=short_code(rng), slice=slice_id))
        if k in (3, 7):
            specs.append(dict(code=short_code(rng), slice=slice_id))
    base = len(case.sent)
    for k in range(len(specs)):
        places = {}
        if k % 2 == 0:
            for m in (int(rng.integers(1, 24)), int(rng.integers(30, 210)), int(rng.integers(300, 1200))):
                places[m] = 1 if rng.random() < 0.5 else 2
        if k % 4 == 1:
            places[int(rng.integers(2, 22))] = 2
        singles[base + k] = places
    sent = case.send(specs, pattern)
    checkpoint(case, sent[5], 360)
    case.finish()


def case_carrier(case, coverage, codes):
    rng = case.rng
    step = tm.signed(tm.RESET_CONFIG["hyp_step"], 16)
    middles = [(2 * k + 1 - (case.n_hyp - 1)) * step / 65536 for k in range(case.n_hyp - 1)]
    offsets = middles + [0.0, middles[0] * 1.6, middles[-1] * 1.6]
    slices = coverage.missing_slices()
    specs = []
    for k, code in enumerate(codes):
        slice_id = slices[k] if k < len(slices) else coverage.fresh_slice()
        length = code & 15
        delivered = length == 0 or (code >> 6 == 0 and (code >> 4) & 3 == length % 3)
        specs.append(dict(code=code, slice=slice_id, frequency=offsets[k % len(offsets)],
                          phase=[0.0, 0.25, 0.5][k % 3], delivered=delivered))
    for k in range(len(codes), len(slices)):
        specs.append(dict(code=short_code(rng), slice=slices[k], frequency=offsets[k % len(offsets)],
                          phase=[0.0, 0.25, 0.5][k % 3], delivered=True))

    # long frames that are not delivered still have their header checked through LAST_HEADER
    case.startup(mask=mask_of(spec["slice"] for spec in specs if spec["delivered"]), **BASE)
    sent = case.send(specs)
    for frame in sent:
        if not frame["delivered"]:
            case.read("LAST_HEADER", at=int(frame["lines"][0]) + 400)
            frame["header_read"] = True
    for frame in sent[10::25]:
        if frame["length"] == tm.frame_length(0):
            checkpoint(case, frame)
    case.finish()


def case_header_noise(case, coverage):
    step = tm.signed(tm.RESET_CONFIG["hyp_step"], 16) / 65536
    hypotheses = [(2 * k - (case.n_hyp - 1)) * step for k in range(case.n_hyp)]
    middles = [(low + high) / 2 for low, high in zip(hypotheses, hypotheses[1:])]

    # the range ends half a spacing beyond the outer hypotheses; the edge cases sit 1/64 of a spacing inside
    edge = hypotheses[-1] + step - 2 * step / 64
    offsets = hypotheses + middles + [-edge, edge]
    phases = [0.0, 0.25, 0.5, 0.75, 0.1372]
    sigma = AMPLITUDE / math.sqrt(2 * 10 ** (HEADER_FLOOR_DB / 10))
    rng = case.rng
    slices = [int(s) for s in rng.permutation(256)]
    specs = []
    for _ in range(2):
        for frequency in offsets:
            for phase in phases:
                specs.append(dict(code=short_code(rng), slice=slices[len(specs)], frequency=frequency, phase=phase,
                                  noise=sigma))
    case.truth_checked = True
    case.startup(mask=mask_of(spec["slice"] for spec in specs))
    case.send(specs)
    case.finish()


def case_configuration(case, coverage):
    slices = [coverage.fresh_slice() for _ in range(6)]
    quiet = coverage.fresh_slice()
    case.startup(mask=mask_of(slices[:3]), **BASE)
    rng = case.rng
    frames = lambda picks: case.send([dict(code=short_code(rng), slice=slices[k] if k >= 0 else quiet)
                                      for k in picks])

    # mask change between two decisions, loop settings at a frame start at the derotator
    sent = frames([0, 1, 2, 3, 4, 0, 5, 3, 1])
    at = case.configure(at=int(sent[2]["lines"][0]) + 200, mask=mask_of(slices[2:6]))
    case.commit(at=at)
    at = case.configure(at=int(sent[5]["lines"][0]) + 190, kp=3000, kf=200, ka=2000, target=800,
                        gain_init=700, lock_shift=2)
    case.commit(at=at)
    checkpoint(case, sent[7])

    # threshold too high while locked, then corrected while searching
    sent = frames([2, 3, 4, -1, 5, 2, 3, 4, 5, 2])
    at = case.configure(at=int(sent[0]["lines"][0]) + 200, sof_threshold=60000)
    case.commit(at=at)
    case.read("STATUS", at=int(sent[5]["lines"][0]) + 350)
    at = case.configure(at=int(sent[5]["lines"][0]) + 200, sof_threshold=3600, miss_limit=2)
    case.commit(at=at)
    case.read("STATUS", at=int(sent[9]["lines"][0]) + 350)
    checkpoint(case, sent[8])

    # error responses and byte strobes, left uncommitted
    at = int(sent[9]["lines"][0]) + 500
    case.write("STATUS", 0xFFFFFFFF, at=at, error=True)
    case.write("UNMAPPED", 0x12345678, at=at + 10, error=True)
    case.read("HOLE", at=at + 20)
    case.write("SOF_THRESHOLD", 0x00ABCDEF, strobes=0b0010, at=at + 30)
    case.read("SOF_THRESHOLD", at=at + 40)
    case.write("MASK3", 0xA5A5A5A5, strobes=0b1001, at=at + 50)
    case.read("MASK3", at=at + 60)
    case.read("COMMIT", at=at + 70)
    case.read("STATUS", at=at + 80)
    case.finish()


def case_gaps(case, coverage):
    slices = [coverage.fresh_slice() for _ in range(8)]
    low = slices[7] & 0xBF
    high = low | 0x40
    case.startup(mask=mask_of(slices + [low, high]), **BASE)
    rng = case.rng
    shapes = {}

    def pattern(number, m):
        shape = shapes.get(number)
        if shape == "sparse" or (shape == "sparse payload" and m >= tm.HEADER_LENGTH):
            pattern.phase = (pattern.phase + 1) % 3
            return (1 if rng.random() < 0.5 else 2) if pattern.phase == 0 else 0
        if shape == "gap" and m in pattern.gaps.get(number, {}):
            pattern.gaps[number][m] -= 1
            return 0 if pattern.gaps[number][m] >= 0 else 3
        return 3

    pattern.phase = 0
    pattern.gaps = {}
    base = len(case.sent)
    plan = [(0, None), (1, None), (2, "sparse"), (3, None), (4, "gap", 120, 520), (5, None),
            (6, "sparse payload"), (0, "gap", 60, 240), (7, None), (1, None)]
    specs = []
    for k, entry in enumerate(plan):
        specs.append(dict(code=short_code(rng), slice=slices[entry[0]]))
        shapes[base + k] = entry[1]
        if entry[1] == "gap":
            pattern.gaps[base + k] = {entry[2]: entry[3]}
    sent = case.send(specs, pattern)
    checkpoint(case, sent[5])
    checkpoint(case, sent[9])

    # a few holes before a frame, so that it starts while the write-back of the frame before is still
    # pending. The pairs are two slices that differ only in bit 6, then one slice twice.
    order = [(low, 0), (high, 1), (slices[3], 0), (high, 0), (high, 12), (slices[5], 0)]
    base = len(case.sent)
    holes = {base + k: count for k, (_, count) in enumerate(order)}

    def lead(number, m):
        if m == 0 and holes.get(number, 0) > 0:
            holes[number] -= 1
            return 0
        return 3

    sent = case.send([dict(code=short_code(rng), slice=slice_id) for slice_id, _ in order], lead)
    for k, (_, count) in enumerate(order[1:], 1):
        if sent[k]["lines"][0] - sent[k - 1]["lines"][-1] != count + 1:
            raise tm.Ambiguous(f"{case.name}: frame {k} of the hole pairs does not follow {count} holes")
    checkpoint(case, sent[5])
    case.finish()


def case_invalid(case, coverage):
    slices = [coverage.fresh_slice() for _ in range(5)]
    case.startup(mask=mask_of(slices), max_slots=24, miss_limit=2, **BASE)
    rng = case.rng
    frames = lambda items: case.send([dict(code=code, slice=slices[k]) for k, code in items])
    sent = frames([(0, short_code(rng)), (1, short_code(rng)), (2, 0x30 | int(rng.integers(0, 4))),
                   (3, short_code(rng)), (4, short_code(rng)), (0, short_code(rng) | 5),
                   (1, short_code(rng)), (2, short_code(rng) | 3), (3, short_code(rng))])
    checkpoint(case, sent[4])
    at = case.configure(at=int(sent[7]["lines"][0]) + 200, max_slots=72)
    case.commit(at=at)
    checkpoint(case, sent[8])

    # a noise burst from a predicted position on: two misses that decode as valid codes end the lock
    case.noise(7600, 250)
    case.requirements.append((lambda receiver: any(h["limit"] and h["valid"] for h in receiver.headers),
                              "the noise does not break lock at the miss limit"))
    sent = frames([(4, short_code(rng)), (0, short_code(rng)), (1, short_code(rng)), (2, short_code(rng))])
    checkpoint(case, sent[3])
    case.finish()


def case_miss_limit(case, coverage):
    rng = case.rng
    slices = [int(s) for s in rng.permutation(256) if s not in (0, 0x21)][:13]
    carrier = [-0.0166, float(rng.random())]
    case.carriers.update({slice_id: carrier for slice_id in slices + [0x21]})
    frames = lambda items: case.send([dict(code=code, slice=slice_id, noise=0.0) for code, slice_id in items])
    taken = []

    def lose_signal(symbols, misses):
        start = case.cycle
        case.zeros(symbols)
        case.transmitted += symbols
        taken.extend(start + tm.frame_length(0) // 2 * miss for miss in range(misses))

    def read_inside(frame):
        at = int(frame["lines"][0]) + 340
        for register in ("FRAMES_DECODED", "LAST_HEADER", "STATUS", "FRAMES_DELIVERED"):
            case.read(register, at=at)
            at += 8

    def count_at_port(*which):
        for register, flag in which:
            entry = case.read(register)
            entry["op"] = OP_COUNT
            entry["flags"] = flag

    # at MISS_LIMIT 1 the header at the first miss is decoded over the zeros, and the first header of the new
    # timing lies inside that header's frame
    case.startup(lead=0, miss_limit=1, mask=ALL)
    case.qpsk(60, *carrier)
    sent = frames([(0x40, slices[0]), (0x11, slices[1]), (0x00, slices[2]), (0x21, slices[3])])
    taken.extend(int(frame["lines"][0]) for frame in sent)
    lose_signal(746, 1)
    sent = frames([(0x21, 0x21)] + [(short_code(rng), slice_id) for slice_id in slices[4:7]])
    taken.extend(int(frame["lines"][0]) for frame in sent[1:])
    read_inside(sent[0])
    case.idle(1100)
    for register in ("FRAMES_DECODED", "FRAMES_DELIVERED", "FRAMES_DROPPED", "FRAMES_LATE", "FRAMES_TRUNCATED",
                     "HEADERS_INVALID", "LAST_HEADER", "STATUS"):
        case.read(register)
    count_at_port(("FRAMES_DELIVERED", COUNT_DELIVERED), ("FRAMES_TRUNCATED", COUNT_TRUNCATED))

    # MISS_LIMIT 2, in force from the next predicted position, and a second miss one shortest frame after the first
    at = case.configure(at=case.cycle + 100, miss_limit=2)
    case.commit(at=at)
    case.idle(at + LOAD_WINDOW + 100 - case.cycle)
    sent = frames([(short_code(rng), slices[7]), (short_code(rng), slices[8])])
    taken.extend(int(frame["lines"][0]) for frame in sent)
    lose_signal(tm.frame_length(0) + 746, 2)
    sent = frames([(0x21, slices[9])] + [(short_code(rng), slice_id) for slice_id in slices[10:13]])
    taken.extend(int(frame["lines"][0]) for frame in sent[1:])
    read_inside(sent[0])
    case.idle(1100)
    count_at_port(("FRAMES_DELIVERED", COUNT_DELIVERED), ("FRAMES_TRUNCATED", COUNT_TRUNCATED),
                  ("FRAMES_DROPPED", COUNT_DROPPED))
    case.requirements.append((lambda receiver: [h["start_cycle"] for h in receiver.headers] == taken,
                              "frame sync does not take exactly the planned headers"))
    case.finish(600)


CASE_LIST = [
    ("workload", case_workload),
    ("relock", case_relock),
    ("reset_core", case_reset_core),
    ("reset_apb", case_reset_apb),
    ("backpressure", case_backpressure),
    ("overflow", case_overflow),
    ("lane1", case_lane1),
    ("config", case_configuration),
    ("gaps", case_gaps),
    ("invalid", case_invalid),
]


def build(name, function, n_hyp, coverage, seed, *arguments, attempts=8):
    for attempt in range(attempts):
        state = (coverage.next_slice, set(coverage.slices_seen), set(coverage.codes_seen))
        case = Case(name, seed + 1000 * attempt, n_hyp)
        try:
            function(case, coverage, *arguments)
            return case.finalize(coverage)
        except tm.Ambiguous as problem:
            print(f"  {name}: seed {case.seed} rejected: {problem}")
            coverage.next_slice, coverage.slices_seen, coverage.codes_seen = state
    raise SystemExit(f"{name}: no usable seed")


README = """Bench cases
===========

Every file under this folder is generated by ``model/gen_cases.py`` for ``N_HYP`` = {n_hyp}.
Run ``python3 model/gen_cases.py`` from the repository root to regenerate them, and edit the
generator rather than the files.

Each folder holds one bench run, selected with ``+test=NAME``. The run ``miss_limit`` is not
among the sign-off runs of ``design.json`` and is run by ``make check-miss-limit``. The files
are hexadecimal, one value a line, and are read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - one line is
     - fields
   * - ``sizes.hex``
     - a count
     - stimulus lines, actions, expected beats, expected frames, selected frames on time,
       transmitted frames in ``truth.hex``, first beat of ``expect_alt.hex`` in ``expect.hex``,
       lines of ``expect_alt.hex``
   * - ``stimulus.hex``
     - a ``clk`` cycle
     - [54] ``rst_n``, [53] ``m_axis_tready``, [52] ``s_axis_tvalid``, [49:48] ``s_axis_tkeep``,
       [47:0] ``s_axis_tdata``
   * - ``actions.hex``
     - an APB action
     - [127:96] cycle, [95:88] operation, [87:80] flags, [75:64] address, [63:32] data or
       expected value, [31:0] compare mask
   * - ``expect.hex``
     - an egress beat
     - [127:120] flags, [119:96] stimulus line of the later symbol, [66] ``tlast``, [65:64]
       ``tkeep``, [62:48] ``tuser``, [47:0] ``tdata``
   * - ``expect_alt.hex``
     - an egress beat
     - as ``expect.hex``, the beats from the first difference on if an interrupted commit was
       not loaded (only where a case has one)
   * - ``truth.hex``
     - a transmitted frame
     - [40] the mask selects it, [39:16] stimulus line of frame symbol 1, [14:8] PLS code,
       [7:0] slice identifier, as sent rather than as the model decodes them (only where the
       bench checks them)

Line ``n`` of ``stimulus.hex`` is driven after the falling edge of ``clk`` and sampled at the
next rising edge, which is rising edge ``n``. An action starts at the first ``pclk`` cycle after
its cycle is reached. Beats are listed frame by frame in delivery order.

.. list-table::
   :header-rows: 1

   * - operation
     - action
   * - 1
     - write; flags [3:0] are the strobes, flag [4] the expected ``apb_pslverr``
   * - 2
     - read and compare under the mask; flag [4] is the expected ``apb_pslverr``
   * - 3
     - first status read after a core reset: either refused with ``apb_pslverr``, or answered
       with the value after the reset
   * - 4, 5
     - assert and release ``presetn``; the next action starts in the first ``pclk`` cycle after
       the release
   * - 6
     - read ``DECISION_LATENCY`` for its figure
   * - 7
     - read ``RELOCK``, compare it, and keep the largest for its figure
   * - 8
     - compare a counter with the frames seen at the port (flags: 1 delivered, 2 truncated,
       3 dropped, 4 the sticky overflow)
   * - 9
     - end of the case

.. list-table::
   :header-rows: 1

   * - beat flag
     - meaning
   * - 0
     - first beat of a frame
   * - 1
     - the frame may be dropped whole or truncated
   * - 2
     - the beat must leave exactly 532 cycles after its later symbol
   * - 3
     - the frame belongs to the span that gives the throughput figure
   * - 4
     - last beat of a frame before ``rst_n`` cuts it; the reset must come before any other beat
"""


def summary(case):
    print(f"{case.name}:")
    for header in case.receiver.headers:
        flags = [name for name in ("selected", "late", "lost", "limit") if header.get(name)]
        print(f"  cycle {header['start_cycle']:6d} state {header['state']} metric {header['metric']:5d} "
              f"code {header['code']:02x} slice {header['slice']:3d} {'valid' if header['valid'] else 'INVALID'} "
              f"{' '.join(flags)}")
    for frame in case.delivered:
        if frame["relock"]:
            print(f"  restored slice {frame['slice']:3d} at {frame['start_cycle']:6d}: relock "
                  f"{frame['relock']['symbols']}, phase error {frame['relock']['phase_error']}")


def main():
    started = time.time()
    n_hyp = detect_hypotheses()
    verbose = "-v" in sys.argv
    only = [name for name in sys.argv[1:] if name != "-v"]
    coverage = Coverage(2024)
    cases = []
    for number, (name, function) in enumerate(CASE_LIST):
        cases.append(build(name, function, n_hyp, coverage, 11 + number))
    codes = coverage.missing_codes()
    cases.append(build("carrier", case_carrier, n_hyp, coverage, 99, codes))
    missing_slices = coverage.missing_slices()
    missing_codes = coverage.missing_codes()
    if missing_slices or missing_codes:
        raise SystemExit(f"not delivered: slices {missing_slices}, codes {[hex(c) for c in missing_codes]}")

    # one seed only, so that no decode error of the model is traded for another noise draw
    cases.append(build("header_noise", case_header_noise, n_hyp, coverage, 123, attempts=1))
    cases.append(build("miss_limit", case_miss_limit, n_hyp, coverage, 131))
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for case in cases:
        if only and case.name not in only:
            continue
        beats = case.write_files()
        if verbose:
            summary(case)
        total += case.cycle
        print(f"{case.name:14s} {case.cycle:7d} cycles {len(case.delivered):4d} frames {beats:7d} beats "
              f"{len(case.actions):4d} actions")
        if case.truth_checked:
            print(f"  the model decodes {len(case.decode_errors)} of {len(case.sent)} headers wrong or not at all, "
                  f"which the bench reports against the transmitted code and slice")
            for problem in case.decode_errors:
                print(f"  {problem}")
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(README.format(n_hyp=n_hyp))
    print(f"{total} cycles in all, N_HYP = {n_hyp}, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
