#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dvm import Model, STATUS_NAMES, UNKNOWN, DECIDE_LATENCY, centre_distance, fuse, valve_mask
from scene import (Scene, Segment, Timing, X_LAST, LINE_CLOCKS, NONE_WORD, write_words,
                   write_segments, check_segments, write_spans, check_spans)
from settings import Settings, class_mask
from bypass_scene import rq_bypass
from front_bypass_scene import front_bypass
from both_bypass_scene import both_bypass
from both_short_scene import both_short
from dense_bypass_scene import dense_bypass
from table_ring_scene import table_ring

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLEAR_MARGIN = 400     # clocks between a snapshot with clear and any counted event

KIND_CODES = {"pair": 0, "front_only": 1, "rear_only": 2, "front_bypass": 3,
              "rear_bypass": 4, "window_overflow": 5}
OUTCOME_CODES = {"none": 0, "written": 1, "late": 2}

FRONT_CLASSES = list(range(1, 64)) + [200]
REAR_CLASSES = list(range(1, 64)) + [201]

BASE = Settings(
    front_class_mask=class_mask(FRONT_CLASSES),
    rear_class_mask=class_mask(REAR_CLASSES),
    front_conf_min=40, rear_conf_min=50,
    front_area_min=1, rear_area_min=1,
    skew_min=0, skew_nom=1, skew_max=2,
    match_dist=16,
    front_weight=2, rear_weight=1, pair_min=300,
    front_only_min=180, rear_only_min=180, front_only_en=1, rear_only_en=1,
    valve_delay=7, margin=0,
)


class Builder:
    def __init__(self):
        self.front = []
        self.rear = []

    def front_run(self, line, x_start, x_end, cls=5, conf=120):
        self.front.append(Segment(line, x_start, x_end, cls, conf))

    def rear_run(self, line, x_start, x_end, cls=5, conf=120):
        """Rear segment given in the rear camera's own x."""
        self.rear.append(Segment(line, x_start, x_end, cls, conf))

    def rear_at_front(self, line, x_start, x_end, cls=5, conf=120):
        """Rear segment placed by its front coordinates."""
        self.rear.append(Segment(line, X_LAST - x_end, X_LAST - x_start, cls, conf))

    def box(self, view, first_line, lines, x_start, x_end, cls=5, conf=120):
        add = self.front_run if view == "front" else self.rear_at_front
        for line in range(first_line, first_line + lines):
            add(line, x_start, x_end, cls, conf)

    def scene(self, timing):
        front = sorted(self.front, key=lambda seg: (seg.line, seg.x_start))
        rear = sorted(self.rear, key=lambda seg: (seg.line, seg.x_start))
        check_segments(front)
        check_segments(rear)
        return Scene(timing, front, rear)


# SCENARIOS

def workload():
    # Densest scene: column i holds objects three samples wide and four lines
    # tall, phase i mod 4, so 64 objects of each view end on every line. The
    # rear view is the mirror of the front view one line ahead, so each rear
    # object pairs with the front object of the same box one line later and
    # the queue holds about two lines of objects.
    #
    # Columns 0 and 1 stay put and are joined on line 1 into one tall blob.
    # Once the label merged away is freed at the end of line 2, that leaves
    # one label spare at every line start, which the lowest
    # column of the closing phase needs when its new run moves left: the blob
    # it replaces still holds its label until the scan is past it.
    rng = random.Random(11)
    dense = 8
    builder = Builder()
    conf = {}
    for line in range(dense):
        for column in range(256):
            if column < 2:
                if line == 1 and column == 0:
                    builder.front_run(line, 0, 10, cls=2, conf=80)
                    builder.rear_at_front(line - 1, 0, 10, cls=2, conf=80)
                elif line != 1:
                    builder.front_run(line, 8 * column, 8 * column + 2, cls=2, conf=80)
                    if line >= 1:
                        builder.rear_at_front(line - 1, 8 * column, 8 * column + 2, cls=2, conf=80)
                continue
            phase = column % 4
            block = (line + phase) // 4
            if 4 * block + 3 - phase >= dense:
                continue            # only whole objects at the end
            x = 8 * column + 4 * (block % 2)
            key = (column, block)
            if key not in conf:
                conf[key] = rng.choice([60, 90, 120, 150, 200, 250])
            builder.front_run(line, x, x + 2, cls=1 + column % 63, conf=conf[key])
            if line >= 1:
                builder.rear_at_front(line - 1, x, x + 2, cls=1 + (column * 7) % 63, conf=conf[key])

    # Full lanes on front lines 9 to 15: the same front columns, cut at line
    # 9, and rear objects one line tall, 256 of them ending on each rear line
    # from 8 to 12. Every window holds the 64 front objects of one line, and
    # the rear queue fills in line 10 and never runs empty before line 14, so
    # the lanes never wait for an object over line 12, where the testbench
    # takes power. Which rear objects find the queue full depends on service
    # timing, and the scores keep every valve word independent of it. An
    # object rejects alone at a score of 240 or more, and a pair, which
    # MATCH_DIST 4 keeps to two objects of one box, rejects when either of
    # them does.
    first, power_line, last = 9, 12, 15
    full_conf = {}
    for line in range(first, last + 1):
        for column in range(256):
            phase = column % 4
            block = (line + phase) // 4
            if 4 * block + 3 - phase > last:
                continue
            x = 8 * column + 4 * (block % 2)
            key = (column, block)
            if key not in full_conf:
                full_conf[key] = rng.choice([60, 90, 120, 240, 250])
            builder.front_run(line, x, x + 2, cls=1 + column % 63, conf=full_conf[key])
    for line in range(first - 1, power_line + 1):
        for column in range(256):
            x = 8 * column + 4 * (line % 2)
            builder.rear_at_front(line, x, x + 2, cls=1 + (column * 5) % 63,
                                  conf=rng.choice([60, 90, 120, 240, 250]))

    settings = BASE.with_(skew_min=1, skew_nom=1, skew_max=1, match_dist=4, valve_delay=5,
                          pair_min=600, front_weight=2, rear_weight=2,
                          front_only_min=240, rear_only_min=240)
    timing = Timing(front_lines=last + 2, rear_lines=last + 1, rear_offset=700,
                    event_first=4, event_last=dense)
    return builder.scene(timing), [(0, settings)], {"rear_full_either": True}


def throughput():
    # 64 front objects on line 0, 256 rear objects on rear line 0 and no front
    # object after them, so the lanes read full windows with no front write
    # while the queue drains (front lines 2 and 3).
    rng = random.Random(12)
    builder = Builder()
    for k in range(64):
        x = 32 * k + 4
        builder.front_run(0, x, x + 5, cls=7, conf=rng.randrange(60, 256))
    for k in range(256):
        x = 8 * k + 1
        builder.rear_at_front(0, x, x + 2, cls=9, conf=rng.randrange(60, 256))
    settings = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, match_dist=8, valve_delay=6,
                          pair_min=500, rear_only_min=250, front_only_min=250)
    timing = Timing(front_lines=7, rear_lines=7, rear_offset=50, event_first=2, event_last=3)
    return builder.scene(timing), [(0, settings)], {}


def match():
    builder = Builder()
    # Pairs at both ends of the line, one shifted across the valve border
    builder.box("front", 3, 2, 0, 9, cls=3, conf=200)
    builder.box("rear", 0, 1, 2, 12, cls=4, conf=150)
    builder.box("front", 3, 2, 2030, 2047, cls=5, conf=160)
    builder.box("rear", 0, 1, 2036, 2047, cls=6, conf=190)
    # Front-only at both ends and a rear object outside its position bound
    builder.box("front", 0, 2, 0, 3, cls=7, conf=230)
    builder.box("front", 0, 1, 2040, 2047, cls=8, conf=220)
    builder.box("rear", 0, 2, 1980, 2000, cls=9, conf=120)
    # Rear-only at both ends: the review's defect at rear x 1,917 to 1,947
    # must fire valves 6 to 8 with no margin and 5 to 8 here.
    builder.rear_run(1, 1917, 1947, cls=10, conf=210)
    builder.rear_run(2, 1917, 1947, cls=10, conf=200)
    builder.rear_run(2, 0, 6, cls=11, conf=250)
    builder.rear_run(2, 2043, 2047, cls=12, conf=240)
    # Pair that does not reject, front-only under its minimum, masked classes
    builder.box("front", 4, 2, 1000, 1020, cls=13, conf=70)
    builder.box("rear", 0, 2, 1004, 1022, cls=14, conf=60)
    builder.box("front", 5, 1, 1500, 1510, cls=15, conf=170)
    builder.box("front", 5, 1, 600, 640, cls=100, conf=250)
    builder.box("rear", 1, 1, 600, 640, cls=200, conf=250)
    builder.box("front", 5, 1, 300, 340, cls=20, conf=39)
    builder.box("rear", 1, 1, 300, 340, cls=20, conf=49)
    # Blobs under AREA_MIN in each view
    builder.front_run(5, 800, 801, cls=21, conf=250)
    builder.rear_at_front(1, 900, 900, cls=21, conf=250)
    # Two candidates at equal distance: the older entry wins
    builder.box("front", 5, 1, 1200, 1210, cls=22, conf=200)
    builder.box("front", 6, 1, 1220, 1230, cls=23, conf=200)
    builder.box("rear", 1, 1, 1210, 1220, cls=24, conf=200)
    # Pair just at PAIR_MIN, where the rear score's low product carries 512
    builder.box("front", 6, 1, 1600, 1610, cls=25, conf=100)
    builder.box("rear", 2, 1, 1602, 1612, cls=26, conf=125)
    # Rear class 151 is outside the rear mask
    builder.box("rear", 0, 2, 200, 230, cls=151, conf=250)
    settings = BASE.with_(skew_min=4, skew_nom=4, skew_max=5, valve_delay=6, margin=5,
                          match_dist=24, front_area_min=3, rear_area_min=2,
                          front_weight=2, rear_weight=40, pair_min=5000,
                          front_only_min=200, rear_only_min=200)
    timing = Timing(front_lines=13, rear_lines=13, rear_offset=2175)
    return builder.scene(timing), [(0, settings)], {}


def delay():
    # 256 rear objects on rear line 0 at the shortest valve delay. Each rear
    # object sits alone in its valve for its slot, so a late one shows as a
    # missing bit. Front writes on lines 3 and 4 land while the queue drains.
    rng = random.Random(14)
    builder = Builder()
    settings = BASE.with_(skew_min=0, skew_nom=1, skew_max=2, match_dist=2, margin=0,
                          pair_min=250, front_weight=1, rear_weight=1,
                          rear_only_min=128, front_only_min=128)
    settings = settings.with_(valve_delay=settings.valve_delay_min())
    for k in range(256):
        x = 8 * k + 2
        # One of the two objects in each valve rejects as rear-only. Valve 85
        # is left out so that the slot's word is not all ones, which would
        # read as an end record.
        conf = 200 if k % 2 == 0 and k != 170 else 100
        builder.rear_at_front(0, x, x + 2, cls=9, conf=conf)
    # partners on the first and last window line, so slots 7 and 9 hold the
    # pairs and slot 8 holds one rear-only object a valve
    for index, valve in enumerate(range(1, 128, 3)):
        line = 2 * (index % 2)
        x = 16 * valve + 10
        builder.front_run(line, x, x + 2, cls=3, conf=200)
    for line in (3, 4):
        for k in range(40):
            x = 50 * k + 7 * line
            builder.front_run(line, x, x + 3, cls=4, conf=rng.choice([100, 140]))
    # Line ring at age 63. The rear stream stops after rear line 1, so the
    # completed rear line stays 0 and, with SKEW_MIN 0, only front entries
    # of line 0 may retire. The front view runs on to line 65, whose scan
    # completes front line 64 and overwrites ring entry 0 while the limit of
    # line 0 is 63 lines old. The 80 entries of lines 3 and 4 and the one of
    # line 60 (a front-only reject for line 67, beyond the case) must never
    # retire, so FRONT_ONLY, REJECTS and LATE_REJECT count no decision for
    # them. The snapshot waits for the completion of line 64.
    builder.front_run(60, 1000, 1002, cls=3, conf=200)
    timing = Timing(front_lines=66, rear_lines=2, rear_offset=2000)
    return builder.scene(timing), [(0, settings)], {"settle_through": 64}


def sparse():
    builder = Builder()
    # Rear objects before any front entry: the window is empty
    builder.rear_at_front(0, 100, 120, cls=2, conf=200)
    builder.rear_at_front(0, 1800, 1830, cls=2, conf=200)
    # Far apart but within MATCH_DIST 4095: pairs only with written entries
    builder.front_run(1, 50, 60, cls=3, conf=200)
    builder.rear_at_front(1, 1900, 1950, cls=4, conf=200)
    builder.rear_at_front(1, 1000, 1010, cls=4, conf=200)
    builder.front_run(2, 700, 720, cls=3, conf=200)
    builder.rear_at_front(3, 705, 725, cls=4, conf=200)
    builder.rear_at_front(4, 400, 410, cls=4, conf=200)
    # Three rear objects that reach an empty queue already eligible
    for x in (2034, 2036, 2038):
        builder.rear_run(6, x, x, cls=5, conf=60)
    settings = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, match_dist=4095, valve_delay=6,
                          pair_min=100, front_only_min=100, rear_only_min=100)
    timing = Timing(front_lines=11, rear_lines=11, rear_offset=10)
    scene = builder.scene(timing)
    # Rear line 7 pauses 120 clocks before sample 2,030, so the three close
    # two clocks apart after front line 6 is complete. Release 1.2 holds two
    # of them at once, as many as rear line 0 holds while it waits for front
    # line 0. An object that took the SRAM pass into an empty queue instead
    # of going straight to the head would make it three.
    scene.rear_spans[7] = [(0, 2030), (2150, 18)]
    return scene, [(0, settings)], {"rq_peak": 2}


def merge():
    builder = Builder()
    # U shape closing at the bottom, and an inverted U splitting at the top
    for line in range(0, 4):
        builder.front_run(line, 100, 103, cls=5, conf=130)
        builder.front_run(line, 120, 123, cls=6, conf=140)
    builder.front_run(4, 100, 123, cls=7, conf=140)
    builder.front_run(0, 300, 340, cls=8, conf=90)
    for line in range(1, 5):
        builder.front_run(line, 300, 305, cls=8, conf=90)
        builder.front_run(line, 335, 340, cls=9, conf=95)
    # Comb: twenty teeth joined by one run, a chain of twenty merges in a line
    for line in range(0, 3):
        for tooth in range(20):
            builder.front_run(line, 500 + 10 * tooth, 502 + 10 * tooth, cls=10 + tooth, conf=100 + tooth)
    builder.front_run(3, 500, 692, cls=10, conf=60)
    # Staircase touching only at the corners
    for step in range(5):
        builder.front_run(step, 900 + 6 * step, 905 + 6 * step, cls=31, conf=150)
    # Mirrored copies in the rear view
    for seg in list(builder.front):
        builder.rear_at_front(seg.line, seg.x_start, seg.x_end, seg.cls, seg.conf)

    # AREA_MIN 3: a two-sample blob that would reject is discarded, a
    # three-sample one is kept. Every blob of two samples below is discarded
    # too and frees its label when it closes.
    builder.front_run(2, 1500, 1501, cls=50, conf=250)
    builder.front_run(2, 1600, 1602, cls=50, conf=250)
    builder.rear_at_front(2, 1000, 1001, cls=51, conf=250)
    builder.rear_at_front(2, 1100, 1102, cls=51, conf=250)

    # Disjoint 256-run lines: the first run of the second line starts left
    # of the first open blob, waits for its close and takes its label.
    for line, offset in ((6, 4), (7, 0)):
        for k in range(256):
            builder.front_run(line, 8 * k + offset, 8 * k + offset + 1, cls=42, conf=60 if k else 250)
    # Three new runs before the first close: two wait and take the labels
    # of the blobs that close at the line end, the third is dropped and
    # must not join the run after it.
    for k in range(256):
        builder.front_run(9, 7 * k + 13, 7 * k + 14, cls=43, conf=60)
    builder.front_run(10, 0, 2, cls=44, conf=230)
    builder.front_run(10, 4, 6, cls=44, conf=230)
    builder.front_run(10, 8, 10, cls=44, conf=255)
    for k in range(253):
        builder.front_run(10, 7 * k + 13, 7 * k + 14, cls=43, conf=60)
    # Disjoint lines of 256 and 255 runs: labels are recycled within the line
    # and none runs out.
    for k in range(256):
        builder.front_run(12, 8 * k, 8 * k + 1, cls=40, conf=60)
    for k in range(255):
        builder.front_run(13, 8 * k + 4, 8 * k + 5, cls=41, conf=60)
    # Runs of one sample a clock apart, each under one run of the line
    # before, faster than the merge engine takes them, past the run table.
    for line, offset in ((15, 0), (16, 1)):
        for k in range(300):
            builder.front_run(line, 2 * k + offset, 2 * k + offset, cls=45, conf=60)

    # 251 blobs, then two runs that join blobs 36 to 41 and 100 to 102.
    # The run after the second join names label 102, which it must look up
    # as the merged blob. Blob 9, whose label differs from 41 in one bit,
    # stays apart and rejects on line 8.
    # That run comes well after the join, past the pipeline's own correction
    # of fresh merges, so the lookup reads the table.
    joined = set(range(36, 42)) | set(range(100, 103))
    for k in range(256):
        if k in range(103, 108):
            continue
        builder.rear_run(6, 8 * k, 8 * k + (45 if k == 102 else 1), cls=52, conf=60)
        if k not in joined:
            builder.rear_run(7, 8 * k, 8 * k + 1, cls=52, conf=60)
    builder.rear_run(7, 288, 329, cls=52, conf=60)
    builder.rear_run(7, 800, 817, cls=52, conf=60)
    builder.rear_run(7, 858, 859, cls=53, conf=250)
    builder.rear_run(8, 72, 73, cls=53, conf=250)
    # 256 open blobs followed by 256 disjoint runs shifted right (the
    # review's case), then one run joining them.
    for k in range(256):
        builder.rear_run(10, 8 * k, 8 * k, cls=46, conf=60)
        builder.rear_run(11, 8 * k + 2, 8 * k + 2, cls=46, conf=60)
    builder.rear_run(12, 0, 2047, cls=47, conf=60)
    # A label merged away in line 15 is held through line 16, so of three new
    # runs there the third is dropped. The two blobs left open at the end of
    # line 16 free the labels for the waiting two.
    for k in range(256):
        builder.rear_run(14, 8 * k + 6, 8 * k + 6, cls=48, conf=60)
    for line in (15, 16):
        if line == 16:
            builder.rear_run(line, 0, 0, cls=49, conf=60)
            builder.rear_run(line, 2, 2, cls=49, conf=60)
            builder.rear_run(line, 4, 4, cls=49, conf=250)
        builder.rear_run(line, 6, 14, cls=48, conf=60)
        for k in range(2, 256 if line == 15 else 254):
            builder.rear_run(line, 8 * k + 6, 8 * k + 6, cls=48, conf=60)

    # Every line has a gap of 127 clocks in valid before its last sample, so
    # the line end comes one clock before the next line start. Lines 18 and
    # 19 of both views hold 450 one-sample runs a clock apart, the last 200
    # just before the gap, which keeps the run queue full at that line end
    # while the next line's first runs arrive.
    for line, offset in ((18, 0), (19, 1)):
        for x in list(range(0, 500, 2)) + list(range(1647, 2047, 2)):
            builder.front_run(line, x + offset, x + offset, cls=45, conf=60)
            builder.rear_run(line, x + offset, x + offset, cls=46, conf=60)

    # Overload of both labelers. The 256 blobs of line 21 take every label
    # and line 22 has 256 runs left of them, so all but the first two are
    # dropped. The runs of line 23 come one every two clocks from the line
    # start while the engine still ends line 22 (gap), so the run queue
    # passes 20 entries and the reader skips the 254 dropped rows. Reading
    # them one a clock instead fills the queue. In line 25 each run continues
    # one run of line 24, and its write meets the read for the next one. A
    # lost write leaves a blob of two samples, which AREA_MIN discards.
    for k in range(256):
        for add in (builder.front_run, builder.rear_run):
            add(21, 2 * k + 512, 2 * k + 512, cls=54, conf=60)
            add(22, 2 * k, 2 * k, cls=54, conf=60)
            add(23, 2 * k + 1, 2 * k + 1, cls=54, conf=60)
            add(24, 5 * k + 600, 5 * k + 601, cls=55, conf=60)
            add(25, 5 * k + 601, 5 * k + 601, cls=55, conf=60)

    settings = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, match_dist=4, valve_delay=6,
                          pair_min=250, front_only_min=200, rear_only_min=200, margin=2,
                          front_area_min=3, rear_area_min=3)
    timing = Timing(front_lines=27, rear_lines=27, rear_offset=1000,
                    front_gap_at=X_LAST, front_gap_clocks=127, rear_gap_at=X_LAST, rear_gap_clocks=127)
    return builder.scene(timing), [(0, settings)], {}


def overflow():
    rng = random.Random(16)
    builder = Builder()

    # Late rejects at VALVE_DELAY 1
    late = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, match_dist=8, valve_delay=1,
                      pair_min=400, front_only_min=200, rear_only_min=200)
    builder.box("front", 0, 1, 400, 420, cls=3, conf=220)
    builder.box("rear", 0, 1, 402, 418, cls=4, conf=220)
    builder.box("front", 0, 1, 1500, 1520, cls=3, conf=220)
    builder.box("rear", 0, 1, 100, 120, cls=4, conf=220)

    # The rest runs at SKEW_MIN 5 and SKEW_MAX 6, so that a rear object's
    # window holds front lines r + 5 and r + 6 and it waits for them.
    main = late.with_(skew_min=5, skew_nom=5, skew_max=6, valve_delay=6)

    # Run table: 300 front runs and 270 rear runs in one line. The widened
    # 256th run ends at the last reject sample, so the run at 1,800 on the
    # next line does not touch it.
    for k in range(300):
        builder.front_run(6, 6 * k, 6 * k + 1, cls=50, conf=100 if k != 280 else 230)
    builder.front_run(7, 0, 1490, cls=50, conf=60)
    builder.front_run(7, 1800, 1805, cls=51, conf=220)
    for k in range(270):
        builder.rear_run(6, 7 * k, 7 * k + 2, cls=52, conf=100 if k != 262 else 230)
    builder.rear_run(7, 0, 1780, cls=52, conf=60)
    builder.rear_run(7, 1888, 1890, cls=52, conf=220)

    # Labels: 256 open blobs, then three new runs before the first close.
    # The first two wait for the two blobs that close at the line end, the
    # third is dropped, in each view. The long run joins the other 254 blobs.
    for k in range(256):
        builder.front_run(9, 8 * k + 6, 8 * k + 7, cls=53, conf=60)
        builder.rear_run(9, 8 * k + 6, 8 * k + 6, cls=54, conf=60)
    for view, cls in ((builder.front_run, 55), (builder.rear_run, 56)):
        view(10, 0, 0, cls=cls, conf=60)
        view(10, 2, 2, cls=cls, conf=60)
        view(10, 4, 4, cls=cls, conf=250)
    builder.front_run(10, 6, 8 * 253 + 7, cls=53, conf=60)
    builder.rear_run(10, 6, 8 * 253 + 6, cls=54, conf=60)

    # Window, queue and table. A rear object on line 11 sees 70 front
    # entries. Rear lines 13 and 14 close 512 objects while the head waits
    # for front line 19, so 257 of them find the queue full. The rear stream
    # stops after line 15, so front entries from line 20 on never retire and
    # the 1,024 front objects of lines 20 to 23 fill the table.
    #
    # The 255 objects of line 24 then find it full. They are front-only
    # rejects for one wheel slot two samples apart, right of line 23, so they
    # close one every two clocks, faster than u_valve writes one slot outside
    # overload. The front table's bypass buffer reaches three and u_valve
    # joins the rest of the burst.
    for k in range(70):
        builder.front_run(17, 29 * k + 10, 29 * k + 12, cls=57, conf=100)
    builder.rear_at_front(11, 5, 7, cls=58, conf=210)
    for k in range(256):
        builder.rear_run(13, 8 * k, 8 * k, cls=59, conf=230 if k % 37 == 5 else 100)
        builder.rear_run(14, 8 * k + 2, 8 * k + 2, cls=59, conf=230 if k % 41 == 7 else 100)
    for k in range(4):
        x = X_LAST - (8 * (10 + 60 * k) + 2)
        builder.front_run(18, x, x, cls=60, conf=200)
    for line in range(20, 24):
        shift = 2 * (line - 20)
        for k in range(256):
            conf = 230 if rng.random() < 0.01 else 100
            builder.front_run(line, 6 * k + shift, 6 * k + shift, cls=61, conf=conf)
    for k in range(255):
        builder.front_run(24, 2 * k + 1538, 2 * k + 1538, cls=61, conf=230)

    timing = Timing(front_lines=31, rear_lines=16, rear_offset=300, front_samples=2050)
    phases = [(0, late), (4, main)]
    return builder.scene(timing), phases, {"commits": [3]}


def probe():
    # Five front objects of one line each on every line, alternating between
    # two groups of valves so that consecutive lines never touch. Settings A
    # and B differ only in the front labeler's class mask, CONF_MIN and
    # AREA_MIN, and each object is rejected under another combination of
    # them, so a line's valve word shows which set it used. A rear object
    # on rear lines 25 and 57 lies exactly on object 4 of the next front line
    # and pairs with it without a reject. Its window starts at line ring entry
    # 25 or 57.
    #
    # On lines 1 to 64, sixteen more front objects a line, in valves of their
    # own, pass under both sets and pair with a rear object on the line before
    # without a reject. They bring the front table past its last entry near
    # line 50, and the run goes past line 64, so that the ring count saturates.
    builder = Builder()
    lines = 66
    shapes = [(1, 200, 10), (2, 200, 10), (3, 120, 10), (3, 200, 6), (3, 200, 12)]
    fillers = [list(range(0, 8)) + list(range(112, 120)), list(range(52, 60)) + list(range(120, 128))]
    for line in range(lines):
        for index, (cls, conf, width) in enumerate(shapes):
            x = 16 * ((10 if line % 2 == 0 else 70) + 10 * index) + 2
            builder.front_run(line, x, x + width - 1, cls=cls, conf=conf)
            if index == 4 and line in (26, 58):
                builder.rear_at_front(line - 1, x, x + width - 1, cls=cls, conf=255)
        if 0 < line < lines - 1:
            for valve in fillers[line % 2]:
                builder.front_run(line, 16 * valve + 4, 16 * valve + 11, cls=3, conf=255)
                builder.rear_at_front(line - 1, 16 * valve + 4, 16 * valve + 11, cls=3, conf=255)
    first = Settings(front_class_mask=class_mask([1, 3]), rear_class_mask=class_mask([3]),
                     front_conf_min=100, rear_conf_min=255, front_area_min=4,
                     skew_min=1, skew_nom=1, skew_max=1, pair_min=130050,
                     front_only_en=1, valve_delay=5)
    second = first.with_(front_class_mask=class_mask([2, 3]), front_conf_min=150, front_area_min=8)
    timing = Timing(front_lines=lines, rear_lines=lines, rear_offset=300, event_first=0)
    return builder.scene(timing), [(0, first)], {"alternate": second}


def traffic_group(builder, rng, line, settings):
    """A pair, a front-only and a rear-only object, each one line tall, on one line."""
    x = rng.randrange(500, 1000)
    width = rng.randrange(3, 40)
    builder.front_run(line + settings.skew_min, x, x + width, cls=rng.randrange(1, 64), conf=rng.randrange(120, 256))
    builder.rear_at_front(line, x + 2, x + width - 1, cls=rng.randrange(1, 64), conf=rng.randrange(120, 256))
    x = rng.randrange(1100, 1500)
    builder.front_run(line, x, x + rng.randrange(0, 30), cls=rng.randrange(1, 64), conf=rng.randrange(150, 256))
    x = rng.randrange(1600, 1990)
    builder.rear_at_front(line, x, x + rng.randrange(0, 30), cls=rng.randrange(1, 64), conf=rng.randrange(150, 256))


def event_run(seed, event=(1, 3), resume=3, traffic=(0, 3), lines=10, restart_changes=None):
    """Traffic on line 0 before the event window and again on the resume line.

    restart_changes gives a second set, committed in the event window while
    the streams are stopped and used from the restart at the resume line.
    """
    settings = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, match_dist=12, valve_delay=6,
                          pair_min=200, front_only_min=160, rear_only_min=160, margin=3)
    rng = random.Random(seed)
    builder = Builder()
    for line in traffic:
        traffic_group(builder, rng, line, settings)
    timing = Timing(front_lines=lines, rear_lines=lines, rear_offset=400,
                    event_first=event[0], event_last=event[1], resume_line=resume)
    extra = {"resume": resume}
    if restart_changes:
        extra["restart"] = settings.with_(**restart_changes)
    return builder.scene(timing), [(0, settings)], extra


RUNS = {
    "workload": workload,
    "throughput": throughput,
    "match": match,
    "overflow": overflow,
    "delay": delay,
    "sparse": sparse,
    "merge": merge,
    "ahb": lambda: event_run(21, event=(0, 3), resume=3, traffic=(0, 2), lines=9),
    "bist": lambda: event_run(22, event=(1, 7), resume=7, traffic=(0, 7), lines=15,
                              restart_changes={"valve_delay": 7, "margin": 12, "pair_min": 60000}),
    "core_reset": lambda: event_run(23),
    "host_reset": probe,
    "both_resets": lambda: event_run(25),
}
RESTARTS = {"bist", "core_reset", "both_resets"}


def run_queue():
    # Not one of the twelve runs: the labeler's run queue at a line end with
    # two waiting runs (verification plan, Mutation survivors, mutant 0).
    # Front line 0 holds 256 one-sample blobs from x = 6 on. Line 1 starts
    # with three new runs before any close: two wait, the third is dropped,
    # and the two wait for the three blobs that close at the line end. Line 1
    # ends one clock before line 2 starts (gap in valid before its last
    # sample), so the two label grants of its end meet the first runs of
    # line 2: one-sample runs on every odd x up to 71, each touching two runs
    # of line 1, then a lone run at x = 73 over a hole in line 1. The lone
    # run is a blob of its own and a front-only reject (valve 4 on line 8);
    # the blob of the odd runs does not reject.
    builder = Builder()
    xs = list(range(6, 71, 2)) + list(range(200, 200 + 2 * (256 - 33), 2))
    for x in xs:
        builder.front_run(0, x, x, cls=45, conf=60)
    for x in (0, 2, 4):
        builder.front_run(1, x, x, cls=46, conf=60)
    for x in xs[:253]:
        builder.front_run(1, x, x, cls=45, conf=60)
    for x in range(1, 72, 2):
        builder.front_run(2, x, x, cls=45, conf=60)
    builder.front_run(2, 73, 73, cls=47, conf=250)
    settings = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, match_dist=4, valve_delay=6,
                          pair_min=250, front_only_min=200, rear_only_min=200, margin=2)
    timing = Timing(front_lines=10, rear_lines=10, rear_offset=1000,
                    front_gap_at=X_LAST, front_gap_clocks=127, rear_gap_at=X_LAST, rear_gap_clocks=127)
    return builder.scene(timing), [(0, settings)], {}


def run_queue_end():
    # Not one of the twelve runs: the scene run_queue with a dense end to
    # front line 1 (verification plan, Attempts on the survivors, attempt 2).
    # Front line 0 holds 256 one-sample blobs: 33 from x = 6, 145 from
    # x = 200, three at x = 1,000 to 1,004 that line 1 leaves to close, and
    # 74 on the even x from 1,900. Line 1 starts with three new runs (two
    # wait, the third is dropped), continues every blob but the three, and
    # ends with one-sample runs on the odd x from 1,901 to 2,047, each
    # touching two runs of line 0. A gap of 128 clocks in valid after
    # sample 1,898 puts those 149 samples in the last clocks of the line, so
    # the last sample comes the clock before line 2 starts and the engine
    # meets the two label grants with the queue as full as the dense end
    # leaves it. Line 2 starts with one-sample runs on every odd x up to 71
    # and a lone front-only reject at x = 73, as in run_queue.
    builder = Builder()
    head = list(range(6, 71, 2))
    middle = list(range(200, 200 + 2 * 145, 2))
    closing = [1000, 1002, 1004]
    tail = list(range(1900, 2047, 2))
    for x in head + middle + closing + tail:
        builder.front_run(0, x, x, cls=45, conf=60)
    for x in (0, 2, 4):
        builder.front_run(1, x, x, cls=46, conf=60)
    for x in head + middle:
        builder.front_run(1, x, x, cls=45, conf=60)
    for x in range(1901, 2048, 2):
        builder.front_run(1, x, x, cls=45, conf=60)
    for x in range(1, 72, 2):
        builder.front_run(2, x, x, cls=45, conf=60)
    builder.front_run(2, 73, 73, cls=47, conf=250)
    settings = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, match_dist=4, valve_delay=6,
                          pair_min=250, front_only_min=200, rear_only_min=200, margin=2)
    timing = Timing(front_lines=10, rear_lines=10, rear_offset=1000,
                    front_gap_at=1899, front_gap_clocks=128, rear_gap_at=X_LAST, rear_gap_clocks=127)
    return builder.scene(timing), [(0, settings)], {}


def rq_peak():
    # Not one of the twelve runs: RQ_PEAK of two rear objects that reach an
    # empty rear queue three clocks apart, both eligible, with free lanes.
    # Rear line 0 holds one-sample blobs at rear x = 100 and 103, which close
    # in the scan of rear line 1, and rear line 1 starts 2,100 clocks after
    # front line 1, when front line 0 is complete. Each object goes straight
    # to the head and leaves it before the next arrives, so release 1.2 reads
    # RQ_PEAK 1, which release 2.0 must keep (verification plan, Mutation
    # survivors of release 2.0).
    builder = Builder()
    builder.rear_run(0, 100, 100, cls=5, conf=200)
    builder.rear_run(0, 103, 103, cls=5, conf=200)
    settings = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, valve_delay=6)
    timing = Timing(front_lines=6, rear_lines=6, rear_offset=2100)
    return builder.scene(timing), [(0, settings)], {"rq_peak": 1}


# REPLAYED LINES
# Lines of the comparison with release 1.2 in which a labeler's run queue
# filled up, as scripts/run_queue_patterns.py extracts them from the run
# dump of tests/compare/release_compare_tb.sv. Every reject sample of a line
# becomes class 5 at conf 200, every other sample class 0, and each line
# keeps its valid spans. The other view is blank.
PATTERNS = os.path.join(ROOT, "tests", "run_queue", "patterns")
REPLAYS = ["seed2_front_295", "seed2_rear_87", "seed5_rear_287", "seed5_rear_494", "seed5_rear_601"]
REPLAY_TAIL = 4          # blank lines after the replayed ones


def read_pattern(name):
    path = os.path.join(PATTERNS, name + ".txt")
    view = None
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, start=1):
            key, _, rest = text.strip().partition(" ")
            if key == "view":
                view = rest
            elif key == "line":
                lines.append({"source": int(rest)})
            elif key == "valid" and lines:
                lines[-1]["spans"] = [tuple(int(part) for part in item.split(":")) for item in rest.split()]
            elif key == "reject" and lines:
                lines[-1]["runs"] = [tuple(int(part) for part in (item.split("-") * 2)[:2])
                                     for item in rest.split()] if rest else []
            elif key == "widened" and lines:
                lines[-1]["widened"] = int(rest)
            elif key not in ("seed", "start"):
                raise SystemExit(f"{path}:{number}: unknown record {text.strip()!r}")
    if view not in ("front", "rear") or not lines or any(len(line) != 4 for line in lines):
        raise SystemExit(f"{path}: incomplete pattern")
    return view, lines


def replay(name):
    view, lines = read_pattern(name)
    builder = Builder()
    add = builder.front_run if view == "front" else builder.rear_run
    for number, line in enumerate(lines):
        for start, end in line["runs"]:
            add(number, start, end, cls=5, conf=200)
    # No object rejects, so the valve words stay zero and a run widened
    # in the RTL shows in the counts alone
    settings = BASE.with_(skew_min=0, skew_nom=0, skew_max=0, match_dist=4, valve_delay=6,
                          front_only_min=255, rear_only_min=255)
    count = len(lines) + REPLAY_TAIL
    timing = Timing(front_lines=count, rear_lines=count, rear_offset=1000)
    scene = builder.scene(timing)
    scene.spans(view).update({number: line["spans"] for number, line in enumerate(lines)})
    return scene, [(0, settings)], {}


# Scenes outside the twelve runs, written on request into the folder of the
# data run named here, for +test=NAME +case_root=DIR
SCRATCH = {"run_queue": ("sparse", run_queue), "run_queue_end": ("sparse", run_queue_end),
           "rq_peak": ("sparse", rq_peak), "rq_bypass": ("sparse", rq_bypass),
           "front_bypass": ("sparse", front_bypass), "both_bypass": ("sparse", both_bypass),
           "both_short": ("sparse", both_short), "dense_bypass": ("sparse", dense_bypass),
           "table_ring_4": ("sparse", lambda: table_ring(4)), "table_ring_6": ("sparse", lambda: table_ring(6))}
SCRATCH.update({name: ("sparse", lambda name=name: replay(name)) for name in REPLAYS})


# CHECKS AND OUTPUT

def check_commits(name, scene, phases, commits, result):
    """A commit line and its neighbours must be blank and every earlier object decided."""
    for commit in commits:
        for seg in scene.front + scene.rear:
            if commit - 1 <= seg.line <= commit + 2:
                result.doubts.append(f"segment on line {seg.line} next to the commit at {commit}")
                break
        for decision in result.decisions:
            if decision.t_lo < commit * LINE_CLOCKS <= decision.t_hi:
                result.doubts.append(f"{decision.kind} decision in flight at the commit on line {commit}")


def check_resume(scene, phases, result, model, window, resume, restart, restart_settings=None):
    """Counts from the snapshot with clear at the resume line, and the valve words a restart leaves.

    A restart clears the wheel and drops every object in flight, so from the
    resume line on the words and counts are those of the objects after the
    window alone, under the restart's own settings where the run gives them.
    """
    if not restart:
        return model.status(result.events, clear_time=resume * LINE_CLOCKS, margin=CLEAR_MARGIN)
    for seg in scene.front + scene.rear:
        if window[0] <= seg.line < resume:
            result.doubts.append(f"segment on line {seg.line} inside the event window")
    after = Scene(scene.timing, [seg for seg in scene.front if seg.line >= resume],
                  [seg for seg in scene.rear if seg.line >= resume])
    after_model = Model(after, [(0, restart_settings)] if restart_settings else phases)
    after_result = after_model.run()
    result.doubts.extend(after_result.doubts)
    for line in range(resume, len(result.valves)):
        result.valves[line] = after_result.valves[line]
    result.events = after_result.events
    return after_model.status(after_result.events, clear_time=resume * LINE_CLOCKS, margin=CLEAR_MARGIN)


def decision_word(decision):
    front = decision.front.record() if decision.front else 0
    rear = decision.rear.record() if decision.rear else 0
    outcome = OUTCOME_CODES.get(decision.outcome, 3)
    head = (KIND_CODES[decision.kind] << 8) | (int(decision.reject) << 4) | outcome
    return (head << 144) | ((decision.target & 0xFFFF) << 128) | (front << 64) | rear


def check_rear_full(model, result, status):
    """Valve words that hold whichever rear objects find the queue full.

    Each such object and the front entries of its window may be decided as
    a pair or alone, so every candidate pair must give the same rejects,
    masks and target lines as its two objects alone. The counts of the
    decision kinds are left open.
    """
    settings = model.phases[0][1]
    either = model.rear_either + [decision.rear for decision in result.decisions if decision.kind == "rear_bypass"]
    for rear in either:
        for front in result.front_objects:
            if not (rear.end_line + settings.skew_min <= front.end_line <= rear.end_line + settings.skew_max
                    and centre_distance(front, rear) <= settings.match_dist):
                continue
            paired = fuse("pair", front, rear, settings)
            alone = [fuse("front_only", front, None, settings), fuse("rear_only", None, rear, settings)]
            rejects = [(valve_mask(*box, settings.margin), target) for reject, box, target in alone if reject]
            if paired[0] != bool(rejects) or (paired[0] and any(
                    (valve_mask(*paired[1], settings.margin), paired[2]) != reject for reject in rejects)):
                result.doubts.append(f"rear object of line {rear.end_line} at x {rear.x_min}: a pair and "
                                     "its objects alone give other valve words")
    for field in ("RQ_FULL", "PAIRS", "FRONT_ONLY", "REAR_ONLY", "REJECTS"):
        status[STATUS_NAMES.index(field)] = UNKNOWN


def write_run(name, out_root, quiet_output=False):
    scene, phases, extra = RUNS[name]()
    model = Model(scene, phases, lanes=extra.get("lanes", 4), rear_full_either=extra.get("rear_full_either", False))
    result = model.run()
    timing = scene.timing
    status = result.status

    commits = extra.get("commits", [])
    check_commits(name, scene, phases, commits, result)
    if "resume" in extra:
        status = check_resume(scene, phases, result, model, (timing.event_first, timing.event_last),
                              extra["resume"], name in RESTARTS, extra.get("restart"))
        for field in ("APPLY_LINE", "RQ_PEAK"):
            status[STATUS_NAMES.index(field)] = UNKNOWN
        if name in RESTARTS:
            for field in ("FRONT_LINE", "REAR_LINE"):
                status[STATUS_NAMES.index(field)] = UNKNOWN
    if "rq_peak" in extra:
        status[STATUS_NAMES.index("RQ_PEAK")] = extra["rq_peak"]
    if model.rear_full_either:
        check_rear_full(model, result, status)
    if "alternate" in extra:
        # A word that the alternate set would change depends on which commits land
        other = Model(scene, [(0, extra["alternate"])]).run()
        result.doubts.extend(other.doubts)
        for index, word in enumerate(other.status):
            if word != status[index]:
                status[index] = UNKNOWN
        status[STATUS_NAMES.index("APPLY_LINE")] = UNKNOWN
    if (timing.front_samples + timing.front_gap_clocks > timing.line_clocks
            or timing.rear_samples + timing.rear_gap_clocks > timing.line_clocks):
        result.doubts.append("samples and gap do not fit in a line")
    for view in ("front", "rear"):
        try:
            check_spans(scene.spans(view), timing.line_clocks)
        except ValueError as problem:
            result.doubts.append(f"{view} {problem}")
    if any(word == (1 << 128) - 1 for word in result.valves):
        result.doubts.append("a valve word of all ones reads as an end record")
    checked = [settings for _, settings in phases] + ([extra["restart"]] if "restart" in extra else [])
    for problem in [p for settings in checked for p in settings.check_legal() if settings.valve_delay > 1]:
        result.doubts.append(f"settings: {problem}")
    if result.doubts:
        raise SystemExit(f"{name}: model outcome is not exact:\n  " + "\n  ".join(sorted(set(result.doubts))[:20]))

    # Every counted event has happened this many clocks after the last front line start
    last_event = max(high for low, high, _ in result.events)
    if "settle_through" in extra:
        # A run that checks that nothing happens at a front line completion waits for it
        last_event = max(last_event, model.front_complete(extra["settle_through"])[1] + DECIDE_LATENCY)
    timing.settle_clocks = max(0, math.ceil(last_event - (timing.front_lines - 1) * timing.line_clocks))

    folder = os.path.join(out_root, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))
    write_words(os.path.join(folder, "settings.hex"), phases[0][1].to_words())
    if len(phases) > 1 or "alternate" in extra or "restart" in extra:
        settings_list = [settings for _, settings in phases]
        if "alternate" in extra:
            settings_list.append(extra["alternate"])
            commits = [timing.event_first]
        if "restart" in extra:
            settings_list.append(extra["restart"])
            commits = [extra["resume"]]
        for number, settings in enumerate(settings_list, start=1):
            write_words(os.path.join(folder, f"settings_{number}.hex"), settings.to_words())
        write_words(os.path.join(folder, "phases.hex"), commits, end=True)
    write_segments(os.path.join(folder, "front_segments.hex"), scene.front)
    write_segments(os.path.join(folder, "rear_segments.hex"), scene.rear)
    for view in ("front", "rear"):
        if scene.spans(view):
            write_spans(os.path.join(folder, f"{view}_spans.hex"), scene.spans(view))
    write_words(os.path.join(folder, "timing.hex"), timing.words())
    write_words(os.path.join(folder, "expected_valves.hex"), result.valves, digits=32)
    write_words(os.path.join(folder, "expected_status.hex"), status)
    write_words(os.path.join(folder, "expected_objects.hex"),
                [decision_word(decision) for decision in result.decisions], digits=40, end=True)

    def count(field):
        value = status[STATUS_NAMES.index(field)]
        return "?" if value == UNKNOWN else str(value)

    valve_lines = sum(1 for word in result.valves if word)
    late = sum(1 for decision in result.decisions if decision.outcome == "late")
    rejects = sum(1 for decision in result.decisions if decision.outcome == "written")
    summary = (f"{name:12s} lines {timing.front_lines:3d}/{timing.rear_lines:3d}  "
               f"objects {len(result.front_objects):5d}/{len(result.rear_objects):4d}  "
               f"pairs {sum(1 for d in result.decisions if d.kind == 'pair'):4d}  "
               f"rejects {rejects:4d} late {late:3d}  valve lines {valve_lines:3d}  "
               f"labels waited {model.front_labeler.counters.label_waits}/{model.rear_labeler.counters.label_waits} "
               f"dropped {model.front_labeler.counters.label_exhausted}/{model.rear_labeler.counters.label_exhausted}  "
               f"counted from clear: pairs {count('PAIRS')} rejects {count('REJECTS')}")
    if not quiet_output:
        print(summary)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--scratch", choices=sorted(SCRATCH),
                        help="write this scene instead, into OUT/<its run>, never into tests/cases")
    args = parser.parse_args()
    if args.scratch:
        slot, scene = SCRATCH[args.scratch]
        if os.path.abspath(args.out) == os.path.join(ROOT, "tests", "cases"):
            raise SystemExit("--scratch needs an --out folder outside tests/cases")
        RUNS[slot] = scene
        write_run(slot, args.out)
        return
    for name in args.runs:
        write_run(name, args.out)


if __name__ == "__main__":
    main()
