from dataclasses import dataclass, field

LINE_CLOCKS = 2176
LINE_SAMPLES = 2048
X_LAST = 2047
NONE_WORD = 0xFFFFFFFF
SEGMENT_END = (1 << 52) - 1   # thirteen F digits


@dataclass(frozen=True)
class Segment:
    line: int
    x_start: int
    x_end: int
    cls: int
    conf: int

    def pack(self):
        return (self.line << 38) | (self.x_start << 27) | (self.x_end << 16) | (self.cls << 8) | self.conf

    @classmethod
    def unpack(cls, value):
        return cls((value >> 38) & 0xFFF, (value >> 27) & 0x7FF, (value >> 16) & 0x7FF,
                   (value >> 8) & 0xFF, value & 0xFF)


@dataclass
class Timing:
    front_lines: int
    rear_lines: int
    rear_offset: int = 100
    line_clocks: int = LINE_CLOCKS
    front_samples: int = LINE_SAMPLES
    rear_samples: int = LINE_SAMPLES
    event_first: int = NONE_WORD
    event_last: int = NONE_WORD
    resume_line: int = NONE_WORD
    settle_clocks: int = NONE_WORD
    front_gap_at: int = 0       # samples before the gap in valid
    front_gap_clocks: int = 0
    rear_gap_at: int = 0
    rear_gap_clocks: int = 0

    def words(self):
        return [self.front_lines, self.rear_lines, self.rear_offset, self.line_clocks,
                self.front_samples, self.rear_samples, self.event_first, self.event_last,
                self.resume_line, self.settle_clocks, self.front_gap_at, self.front_gap_clocks,
                self.rear_gap_at, self.rear_gap_clocks]

    @classmethod
    def from_words(cls, words):
        return cls(*words[:14])


@dataclass
class Scene:
    timing: Timing
    front: list = field(default_factory=list)
    rear: list = field(default_factory=list)
    front_spans: dict = field(default_factory=dict)   # line -> [(clock, samples)], valid of that line
    rear_spans: dict = field(default_factory=dict)

    def spans(self, view):
        return self.front_spans if view == "front" else self.rear_spans

    def line_samples(self, view, lines):
        """Valid samples of each line of a view."""
        default = self.timing.front_samples if view == "front" else self.timing.rear_samples
        spans = self.spans(view)
        return [sum(count for _, count in spans[line]) if line in spans else default
                for line in range(lines)]


def by_line(segments, lines):
    table = [[] for _ in range(lines)]
    for seg in segments:
        if seg.line < lines:
            table[seg.line].append(seg)
    for row in table:
        row.sort(key=lambda seg: seg.x_start)
    return table


def check_spans(spans, line_clocks):
    for line, row in spans.items():
        if not 0 <= line <= 0xFFF or not row or row[0][0] != 0:
            raise ValueError(f"valid spans of line {line} must start at its first clock")
        end = 0
        for clock, count in row:
            if clock < end or count < 1 or count > 0xFFF:
                raise ValueError(f"valid spans of line {line} overlap or are empty at clock {clock}")
            end = clock + count
        if end > line_clocks:
            raise ValueError(f"valid spans of line {line} end at clock {end}, past the line")


def check_segments(segments):
    previous = None
    for seg in segments:
        if not (0 <= seg.x_start <= seg.x_end <= X_LAST):
            raise ValueError(f"segment out of line: {seg}")
        if not (0 <= seg.cls <= 255 and 0 <= seg.conf <= 255 and 0 <= seg.line <= 0xFFF):
            raise ValueError(f"segment field range: {seg}")
        if previous is not None:
            if (seg.line, seg.x_start) <= (previous.line, previous.x_start):
                raise ValueError(f"segments not sorted at {seg}")
            if seg.line == previous.line and seg.x_start <= previous.x_end:
                raise ValueError(f"segments overlap at {seg}")
        previous = seg


# HEX FILES

def write_words(path, words, digits=8, end=False):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}X}\n")
        if end:
            handle.write("F" * digits + "\n")


def write_segments(path, segments):
    check_segments(segments)
    with open(path, "w") as handle:
        for seg in segments:
            handle.write(f"{seg.pack():013X}\n")
        handle.write(f"{SEGMENT_END:013X}\n")


def write_spans(path, spans):
    with open(path, "w") as handle:
        for line in sorted(spans):
            for clock, count in spans[line]:
                handle.write(f"{(line << 28) | (clock << 12) | count:010X}\n")
        handle.write("F" * 10 + "\n")


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_segments(path):
    segments = []
    for value in read_words(path):
        if value >> 50:
            break
        segments.append(Segment.unpack(value))
    return segments
