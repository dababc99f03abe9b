import math
from dataclasses import dataclass, field

from labeler import label_view, ClosedObject
from scene import by_line, LINE_SAMPLES, X_LAST

WINDOW_MAX = 64
QUEUE_DEPTH = 256
WHEEL_SLOTS = 256
VALVES = 128
COUNTER_MAX = 65535
INF = float("inf")

STATUS_NAMES = [
    "F_RUN_OVERFLOW", "R_RUN_OVERFLOW", "F_LABEL_EXHAUSTED", "R_LABEL_EXHAUSTED",
    "F_X_OVERRUN", "R_X_OVERRUN", "F_SHORT_LINE", "R_SHORT_LINE",
    "F_EARLY_START", "R_EARLY_START", "FT_OVERRUN", "RQ_FULL", "WIN_OVERFLOW",
    "LATE_REJECT", "F_SMALL", "R_SMALL", "F_OBJECTS", "R_OBJECTS", "PAIRS",
    "FRONT_ONLY", "REAR_ONLY", "REJECTS", "FRONT_LINE", "REAR_LINE", "APPLY_LINE",
    "RQ_PEAK",
]
UNKNOWN = 0xFFFFFFFF

# Clock bounds used to prove that a capacity or late outcome cannot depend on
# service timing. They are deliberately loose.
CLOSE_SLACK = 64          # labeler output after the blanking of the next line
RELEASE_START = 8         # head eligible to release
STALL_FACTOR = 2176 / (2176 - 128)
DECIDE_LATENCY = 36 + 64  # release to wheel write, with stalls
RETIRE_STEP = 4
READOUT_OFFSET = 6        # line start to the wheel readout


@dataclass
class Decision:
    kind: str                 # pair, front_only, rear_only, front_bypass, rear_bypass, window_overflow
    front: ClosedObject = None
    rear: ClosedObject = None
    reject: bool = False
    target: int = 0
    mask: int = 0
    outcome: str = "none"     # none, written, late
    t_lo: float = 0
    t_hi: float = 0

    def counter(self):
        return {"pair": "PAIRS", "front_only": "FRONT_ONLY", "front_bypass": "FRONT_ONLY"}.get(self.kind, "REAR_ONLY")


@dataclass
class Result:
    valves: list
    status: list
    decisions: list
    front_objects: list
    rear_objects: list
    doubts: list
    events: list = field(default_factory=list)   # (t_lo, t_hi, counter name)

    def count(self, name):
        return self.status[STATUS_NAMES.index(name)]


def valve_mask(x_min, x_max, margin):
    low = max(0, x_min - margin)
    high = min(X_LAST, x_max + margin)
    mask = 0
    for valve in range(low >> 4, (high >> 4) + 1):
        mask |= 1 << valve
    return mask


def centre_distance(front, rear):
    return abs((front.x_min + front.x_max) - (rear.x_min + rear.x_max))


def fuse(kind, front, rear, settings):
    """Reject flag, box and target line of one decision."""
    if kind == "pair":
        reject = settings.front_weight * front.score + settings.rear_weight * rear.score >= settings.pair_min
        box = (min(front.x_min, rear.x_min), max(front.x_max, rear.x_max))
        target = front.end_line + settings.valve_delay
    elif kind in ("front_only", "front_bypass"):
        reject = bool(settings.front_only_en) and front.score >= settings.front_only_min
        box = (front.x_min, front.x_max)
        target = front.end_line + settings.valve_delay
    else:
        reject = bool(settings.rear_only_en) and rear.score >= settings.rear_only_min
        box = (rear.x_min, rear.x_max)
        target = rear.end_line + settings.skew_nom + settings.valve_delay
    return reject, box, target


class Model:
    def __init__(self, scene, phases, lanes=4, rear_full_either=False):
        """phases: list of (first front line, Settings), the first at line 0.

        rear_full_either: a rear object that may or may not find the queue
        full is queued and listed in rear_either, not doubted. The caller
        must then show that the outcome does not depend on it.
        """
        self.scene = scene
        self.phases = sorted(phases, key=lambda phase: phase[0])
        self.lanes = lanes
        self.timing = scene.timing
        self.line = scene.timing.line_clocks
        self.offset = scene.timing.rear_offset
        self.front_lines = scene.timing.front_lines
        self.rear_lines = scene.timing.rear_lines
        self.table_size = 256 * lanes
        self.service = math.ceil(WINDOW_MAX / lanes) * STALL_FACTOR + 2
        self.doubts = []
        self.rear_full_either = rear_full_either
        self.rear_either = []

    # SETTINGS BY LINE AND TIME

    def settings_at_line(self, line):
        active = self.phases[0][1]
        for first, settings in self.phases:
            if line >= first:
                active = settings
        return active

    def settings_between(self, t_lo, t_hi, what):
        first = self.settings_at_line(max(0, int(t_lo // self.line)))
        last = self.settings_at_line(max(0, int(min(t_hi, 1e12) // self.line)))
        if first != last:
            self.doubts.append(f"{what} straddles a settings change")
        return last

    # TIME BOUNDS

    def front_close(self, obj):
        start = (obj.end_line + 1) * self.line
        return start + min(obj.pe_max + 1, LINE_SAMPLES - 1) + 1, start + self.line + CLOSE_SLACK

    def rear_close(self, obj):
        low, high = self.front_close(obj)
        return low + self.offset, high + self.offset

    def front_complete(self, line):
        if line < 0:
            return 0, 0
        if line > self.front_lines - 2:
            return INF, INF
        return (line + 1) * self.line + LINE_SAMPLES, (line + 2) * self.line + CLOSE_SLACK

    def rear_complete(self, line):
        if line < 0:
            return 0, 0
        if line > self.rear_lines - 2:
            return INF, INF
        return (line + 1) * self.line + self.offset + LINE_SAMPLES, (line + 2) * self.line + self.offset + CLOSE_SLACK

    def readout_line(self, t):
        if t == INF:
            return self.front_lines - 1
        if t < READOUT_OFFSET:
            return -1
        return min(self.front_lines - 1, int((t - READOUT_OFFSET) // self.line))

    # RUN

    def run(self):
        timing = self.timing
        front_settings = [self.settings_at_line(n) for n in range(self.front_lines)]
        rear_settings = [self.settings_at_line(n) for n in range(self.rear_lines)]
        front_objects, front_counters, self.front_labeler = label_view(
            "front", by_line(self.scene.front, self.front_lines), front_settings,
            self.scene.line_samples("front", self.front_lines))
        rear_objects, rear_counters, self.rear_labeler = label_view(
            "rear", by_line(self.scene.rear, self.rear_lines), rear_settings,
            self.scene.line_samples("rear", self.rear_lines))
        self.front_objects = front_objects
        self.rear_objects = rear_objects

        front_admit = [True] * len(front_objects)
        rear_admit = [True] * len(rear_objects)
        for _ in range(8):
            self.doubts = []
            self.rear_either = []
            state = self.correlate(front_admit, rear_admit)
            new_front, new_rear = self.admissions(state, front_admit, rear_admit)
            if new_front == front_admit and new_rear == rear_admit:
                break
            front_admit, rear_admit = new_front, new_rear
        else:
            self.doubts.append("admission did not settle")

        decisions = state["decisions"]
        self.place(decisions)
        return self.summarize(decisions, front_counters, rear_counters, state)

    def correlate(self, front_admit, rear_admit):
        entries = [obj for obj, admitted in zip(self.front_objects, front_admit) if admitted]
        decisions = []

        # Front bypass decisions
        for obj, admitted in zip(self.front_objects, front_admit):
            if not admitted:
                low, high = self.front_close(obj)
                decisions.append(Decision("front_bypass", front=obj, t_lo=low, t_hi=high + DECIDE_LATENCY))

        # Line ring: F(L) is the number of entries with end line up to L
        def ring(line):
            count = 0
            for entry in entries:
                if entry.end_line <= line:
                    count += 1
                else:
                    break
            return count

        # Rear queue in order, served one at a time
        claimed = [False] * len(entries)
        queue = []
        release_lo = release_hi = -INF
        eligible_last = -INF
        blocked = False
        for obj, admitted in zip(self.rear_objects, rear_admit):
            close_lo, close_hi = self.rear_close(obj)
            if not admitted:
                decisions.append(Decision("rear_bypass", rear=obj, t_lo=close_lo, t_hi=close_hi + DECIDE_LATENCY))
                continue
            settings = self.settings_at_line(obj.end_line + 1)
            eligible_lo, eligible_hi = self.front_complete(obj.end_line + settings.skew_max)
            if blocked or eligible_lo == INF:
                blocked = True
                queue.append((obj, INF, INF, INF, INF))
                continue
            release_lo = max(close_lo, eligible_lo, release_lo + 1)
            release_hi = max(close_hi + RELEASE_START, eligible_hi + RELEASE_START, release_hi + self.service)
            # Fewer than QUEUE_DEPTH objects wait ahead of a queued one
            eligible_last = max(eligible_last, eligible_hi)
            release_hi = min(release_hi, max(close_hi, eligible_last) + RELEASE_START + QUEUE_DEPTH * self.service)
            settle_lo, settle_hi = release_lo + 1, release_hi + DECIDE_LATENCY
            queue.append((obj, release_lo, release_hi, settle_lo, settle_hi))

            settings = self.settings_between(release_lo, settle_hi, "rear object")
            start = ring(obj.end_line + settings.skew_min - 1)
            end = ring(obj.end_line + settings.skew_max)
            if end - start > WINDOW_MAX:
                decisions.append(Decision("window_overflow", rear=obj, t_lo=settle_lo, t_hi=settle_hi))
                continue
            best = None
            for index in range(start, end):
                if claimed[index]:
                    continue
                distance = centre_distance(entries[index], obj)
                if distance <= settings.match_dist and (best is None or distance < best[0]):
                    best = (distance, index)
            if best is None:
                decisions.append(Decision("rear_only", rear=obj, t_lo=settle_lo, t_hi=settle_hi))
            else:
                claimed[best[1]] = True
                decisions.append(Decision("pair", front=entries[best[1]], rear=obj, t_lo=settle_lo, t_hi=settle_hi))

        # Retirement in write order
        retire = []
        previous_lo = previous_hi = -INF
        stopped = False
        for index, entry in enumerate(entries):
            close_lo, close_hi = self.front_close(entry)
            settings = self.settings_at_line(entry.end_line + 1)
            reach = entry.end_line - settings.skew_min
            cond_lo, cond_hi = self.rear_complete(reach)
            for obj, _, _, settle_lo, settle_hi in queue:
                if obj.end_line > reach:
                    break
                cond_lo = max(cond_lo, settle_lo)
                cond_hi = max(cond_hi, settle_hi)
            if stopped or cond_lo == INF:
                stopped = True
                retire.append((INF, INF))
                continue
            retire_lo = max(close_lo, cond_lo, previous_lo + 1)
            retire_hi = max(close_hi, cond_hi, previous_hi + 1) + RETIRE_STEP
            previous_lo, previous_hi = retire_lo, retire_hi
            retire.append((retire_lo, retire_hi))
            if not claimed[index]:
                decisions.append(Decision("front_only", front=entry, t_lo=retire_lo + 1,
                                          t_hi=retire_hi + DECIDE_LATENCY))

        return {"entries": entries, "queue": queue, "retire": retire, "decisions": decisions}

    def admissions(self, state, front_admit, rear_admit):
        # Front table: an entry holds its slot until it retires
        new_front = []
        admitted = []           # retire bounds of admitted entries so far
        retire = iter(state["retire"])
        for obj, was in zip(self.front_objects, front_admit):
            close_lo, close_hi = self.front_close(obj)
            possible = sum(1 for low, high in admitted if high >= close_lo)
            certain = sum(1 for low, high in admitted if low > close_hi)
            if possible < self.table_size:
                admit = True
            elif certain >= self.table_size:
                admit = False
            else:
                self.doubts.append(f"front table occupancy uncertain at front object line {obj.end_line}")
                admit = was
            new_front.append(admit)
            if admit:
                admitted.append(next(retire) if was else (INF, INF))
            elif was:
                next(retire)

        # Rear queue: an object holds its place until it is released
        new_rear = []
        queued = []
        queue = iter(state["queue"])
        for obj, was in zip(self.rear_objects, rear_admit):
            close_lo, close_hi = self.rear_close(obj)
            possible = sum(1 for low, high in queued if high >= close_lo)
            certain = sum(1 for low, high in queued if low > close_hi)
            if possible < QUEUE_DEPTH:
                admit = True
            elif certain >= QUEUE_DEPTH:
                admit = False
            elif self.rear_full_either:
                self.rear_either.append(obj)
                admit = was
            else:
                self.doubts.append(f"rear queue occupancy uncertain at rear object line {obj.end_line}")
                admit = was
            new_rear.append(admit)
            if admit:
                if was:
                    item = next(queue)
                    queued.append((item[1], item[2]))
                else:
                    queued.append((INF, INF))
        return new_front, new_rear

    def place(self, decisions):
        for decision in decisions:
            settings = self.settings_between(decision.t_lo, decision.t_hi, f"{decision.kind} decision")
            reject, box, target = fuse(decision.kind, decision.front, decision.rear, settings)
            decision.reject = reject
            if not reject:
                continue
            decision.target = target
            decision.mask = valve_mask(box[0], box[1], settings.margin)
            early = self.readout_line(decision.t_lo)
            late = self.readout_line(decision.t_hi)
            if target - late >= 1 and target - early <= 255:
                decision.outcome = "written"
            elif target - early <= 0 or target - late >= 256:
                decision.outcome = "late"
            else:
                decision.outcome = "late?"
                self.doubts.append(f"late-reject outcome depends on timing: {decision.kind} target {target}")

    def summarize(self, decisions, front_counters, rear_counters, state):
        valves = [0] * self.front_lines
        events = []
        for decision in decisions:
            span = (decision.t_lo, decision.t_hi)
            events.append((*span, decision.counter()))
            if decision.kind == "front_bypass":
                events.append((*span, "FT_OVERRUN"))
            elif decision.kind == "rear_bypass":
                events.append((*span, "RQ_FULL"))
            elif decision.kind == "window_overflow":
                events.append((*span, "WIN_OVERFLOW"))
            if decision.outcome == "written":
                events.append((*span, "REJECTS"))
                if decision.target < self.front_lines:
                    valves[decision.target] |= decision.mask
            elif decision.outcome == "late":
                events.append((*span, "LATE_REJECT"))

        for obj in self.front_objects:
            events.append((*self.front_close(obj), "F_OBJECTS"))
        for obj in self.rear_objects:
            events.append((*self.rear_close(obj), "R_OBJECTS"))
        for prefix, labeler, offset in (("F_", self.front_labeler, 0), ("R_", self.rear_labeler, self.offset)):
            for name, line, pe_max in labeler.events:
                start = line * self.line + offset
                if pe_max is None:
                    span = (start, start + self.line + CLOSE_SLACK)
                else:
                    span = (start + min(pe_max + 1, LINE_SAMPLES - 1) + 1, start + self.line + CLOSE_SLACK)
                events.append((*span, prefix + name))

        decisions.sort(key=lambda decision: (decision.t_lo, decision.t_hi))
        result = Result(valves, [], decisions, self.front_objects, self.rear_objects, self.doubts, events)
        result.status = self.status(events)
        result.status[STATUS_NAMES.index("APPLY_LINE")] = 0 if len(self.phases) == 1 else UNKNOWN
        return result

    def status(self, events, clear_time=None, margin=0):
        """Counters at the end, or counted from a snapshot with clear at clear_time."""
        counts = dict.fromkeys(STATUS_NAMES, 0)
        for low, high, name in events:
            if clear_time is not None:
                if high < clear_time - margin:
                    continue
                if low <= clear_time + margin:
                    self.doubts.append(f"{name} event near the counter clear")
                    continue
            counts[name] += 1
        counts["FRONT_LINE"] = (self.front_lines - 1) & 0xFFFF
        counts["REAR_LINE"] = (self.rear_lines - 1) & 0xFFFF
        status = [min(counts[name], COUNTER_MAX) for name in STATUS_NAMES]
        status[STATUS_NAMES.index("RQ_PEAK")] = UNKNOWN
        return status


def run_model(scene, phases, lanes=4):
    return Model(scene, phases, lanes).run()
