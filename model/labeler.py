from dataclasses import dataclass

from scene import X_LAST, LINE_SAMPLES

LABELS = 256
RUNS_PER_LINE = 256
AREA_MAX = 16383


@dataclass
class Run:
    start: int
    end: int
    area: int
    cls: int
    score: int


@dataclass
class Blob:
    x_min: int
    x_max: int
    area: int
    cls: int
    score: int

    def add(self, other):
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)
        self.area = min(AREA_MAX, self.area + other.area)
        if (other.score, -other.cls) > (self.score, -self.cls):
            self.cls = other.cls
            self.score = other.score


@dataclass
class ClosedObject:
    view: str
    x_min: int          # front coordinates
    x_max: int
    end_line: int
    area: int
    cls: int
    score: int
    pe_max: int         # own coordinates, sets the closing order and time

    def record(self):
        area = self.area
        return (self.x_min | (self.x_max << 11) | ((self.end_line & 0xFFF) << 22)
                | (area << 34) | (self.cls << 48) | (self.score << 56))


@dataclass
class LabelerCounters:
    run_overflow: int = 0
    label_exhausted: int = 0
    label_waits: int = 0        # not a status counter
    x_overrun: int = 0
    short_line: int = 0
    small: int = 0
    objects: int = 0


def better(cls_a, score_a, cls_b, score_b):
    return (score_b, -cls_b) > (score_a, -cls_a)


def extract_runs(segments, settings_mask, conf_min, samples):
    runs = []
    last_x = min(samples, LINE_SAMPLES) - 1
    for seg in segments:
        if not (settings_mask >> seg.cls) & 1 or seg.conf < conf_min:
            continue
        start = seg.x_start
        end = min(seg.x_end, last_x)
        if start > end:
            continue
        if runs and runs[-1].end + 1 == start:
            run = runs[-1]
            run.end = end
            run.area += end - start + 1
            if better(run.cls, run.score, seg.cls, seg.conf):
                run.cls, run.score = seg.cls, seg.conf
        else:
            runs.append(Run(start, end, end - start + 1, seg.cls, seg.conf))
    return runs


def widen_runs(runs):
    """Fold every run past the 256th into the 256th, which ends at the line's last reject sample."""
    # The widened run is [s256, e_last] for the merge and for the next line
    # too, not [s256, 2047], so it touches nothing beyond its own samples.
    if len(runs) <= RUNS_PER_LINE:
        return runs, 0
    widened = Run(runs[RUNS_PER_LINE - 1].start, runs[-1].end, 0, 0, 0)
    first = True
    for run in runs[RUNS_PER_LINE - 1:]:
        widened.area += run.area
        if first or better(widened.cls, widened.score, run.cls, run.score):
            widened.cls, widened.score = run.cls, run.score
        first = False
    return runs[:RUNS_PER_LINE - 1] + [widened], len(runs) - RUNS_PER_LINE


class Labeler:
    def __init__(self, view, mirror):
        self.view = view
        self.mirror = mirror
        self.counters = LabelerCounters()
        self.previous_runs = []      # (start, end, blob id) of the line before
        self.parent = {}             # blob id -> surviving blob id within a line
        self.blobs = {}              # surviving blob id -> Blob
        self.next_id = 0
        self.merged_before = 0       # labels merged away in the line before, freed at this line's end
        self.line = 0
        self.events = []             # (counter, line of the scan, pe_max or None)

    def find(self, blob_id):
        while self.parent[blob_id] != blob_id:
            blob_id = self.parent[blob_id]
        return blob_id

    def new_blob(self, run):
        blob_id = self.next_id
        self.next_id += 1
        self.parent[blob_id] = blob_id
        self.blobs[blob_id] = Blob(run.start, run.end, run.area, run.cls, run.score)
        return blob_id

    def close(self, blob_id, pe_max, area_min, out):
        blob = self.blobs.pop(blob_id)
        if blob.area < area_min:
            self.counters.small += 1
            self.events.append(("SMALL", self.line, pe_max))
            return
        self.counters.objects += 1
        x_min, x_max = blob.x_min, blob.x_max
        if self.mirror:
            x_min, x_max = X_LAST - blob.x_max, X_LAST - blob.x_min
        out.append(ClosedObject(self.view, x_min, x_max, self.line - 1, blob.area,
                                blob.cls, blob.score, pe_max))

    def scan_line(self, segments, settings, samples):
        """Scan one line. Returns the blobs of the line before that close in it, in closing order."""
        if self.view == "front":
            mask, conf_min, area_min = settings.front_class_mask, settings.front_conf_min, settings.front_area_min
        else:
            mask, conf_min, area_min = settings.rear_class_mask, settings.rear_conf_min, settings.rear_area_min

        if samples > LINE_SAMPLES:
            self.counters.x_overrun += 1
            self.events.append(("X_OVERRUN", self.line, None))
        runs = extract_runs(segments, mask, conf_min, samples)
        runs, folded = widen_runs(runs)
        self.counters.run_overflow += folded
        self.events.extend([("RUN_OVERFLOW", self.line, None)] * folded)

        # Right end of each open blob's rightmost run on the line before
        pe_max = {}
        for start, end, blob_id in self.previous_runs:
            pe_max[blob_id] = max(pe_max.get(blob_id, -1), end)
        closing = sorted(pe_max, key=lambda blob_id: pe_max[blob_id])
        continued = set()
        labels_used = len(self.blobs) + self.merged_before
        merged_now = 0
        closed = []
        current_runs = []
        waiting = []                 # entries of current_runs, oldest first
        pointer = 0
        previous = self.previous_runs

        def close_passed(limit):
            nonlocal labels_used
            while closing and pe_max[closing[0]] + 2 <= limit:
                blob_id = closing.pop(0)
                root = self.find(blob_id)
                if root != blob_id or root in continued:
                    continue
                labels_used -= 1
                self.close(root, pe_max[blob_id], area_min, closed)

        def take_label(entry):
            nonlocal labels_used
            labels_used += 1
            entry[2] = self.new_blob(entry[3])

        def drop(entry):
            self.counters.label_exhausted += 1
            self.events.append(("LABEL_EXHAUSTED", self.line, None))
            entry[2] = None

        for run in runs:
            close_passed(run.start)

            while pointer < len(previous) and previous[pointer][1] < run.start - 1:
                pointer += 1
            roots = []
            index = pointer
            while index < len(previous) and previous[index][0] <= run.end + 1:
                root = self.find(previous[index][2])
                if root not in roots:
                    roots.append(root)
                index += 1

            entry = [run.start, run.end, None, run]
            current_runs.append(entry)
            if not roots:
                # Exhaustion: at most two runs wait for a freed label, a third is dropped
                free = LABELS - labels_used
                if not waiting and free > 0:
                    take_label(entry)
                elif waiting and free > 0:
                    take_label(waiting.pop(0))
                    waiting.append(entry)
                    self.counters.label_waits += 1
                elif len(waiting) < 2:
                    waiting.append(entry)
                    self.counters.label_waits += 1
                else:
                    drop(entry)
                continue

            blob_id = min(roots)
            for other in roots:
                if other != blob_id:
                    self.blobs[blob_id].add(self.blobs.pop(other))
                    self.parent[other] = blob_id
            # A merged-away label stays in use through the next line, whose
            # lookups still name it.
            merged_now += len(roots) - 1
            self.blobs[blob_id].add(Blob(run.start, run.end, run.area, run.cls, run.score))
            continued.add(blob_id)
            entry[2] = blob_id

        # Line end: last closes, labels merged away in the line before, then the waiting runs
        close_passed(1 << 30)
        labels_used -= self.merged_before
        for entry in waiting:
            if labels_used < LABELS:
                take_label(entry)
            else:
                drop(entry)
        closed.sort(key=lambda obj: obj.pe_max)
        assert labels_used == len(self.blobs) + merged_now
        self.merged_before = merged_now

        # Survivors start the next line with flat ids, dropped runs are no runs
        self.previous_runs = [(start, end, self.find(blob_id))
                              for start, end, blob_id, _ in current_runs if blob_id is not None]
        self.parent = {blob_id: blob_id for blob_id in self.blobs}
        self.line += 1
        return closed


def label_view(view, lines, settings_by_line, samples):
    """Label a whole stream. Returns (objects in closing order, counters).

    samples is the number of valid samples of every line, or a list with one
    number a line.
    """
    if isinstance(samples, int):
        samples = [samples] * len(lines)
    labeler = Labeler(view, mirror=(view == "rear"))
    objects = []
    for number, segments in enumerate(lines):
        objects.extend(labeler.scan_line(segments, settings_by_line[number], samples[number]))
    # A short line is counted at the next line start
    short = [number for number in range(len(lines) - 1) if samples[number] < LINE_SAMPLES]
    labeler.counters.short_line = len(short)
    labeler.events.extend(("SHORT_LINE", number + 1, None) for number in short)
    return objects, labeler.counters, labeler
