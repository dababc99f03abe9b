import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
from dvm import run_model, STATUS_NAMES
from labeler import Labeler
from scene import Segment, Scene, Timing
from settings import Settings, class_mask

ALL = class_mask(range(1, 256))
PLAIN = Settings(front_class_mask=ALL, rear_class_mask=ALL, front_conf_min=1, rear_conf_min=1,
                 skew_min=0, skew_nom=1, skew_max=2, match_dist=10, front_weight=2, rear_weight=1,
                 pair_min=250, front_only_min=50, rear_only_min=50, front_only_en=1, rear_only_en=1,
                 valve_delay=7, margin=0)


def rear_at(line, x_start, x_end, cls=9, conf=80):
    return Segment(line, 2047 - x_end, 2047 - x_start, cls, conf)


def run(front, rear, settings=PLAIN, lines=16):
    front = sorted(front, key=lambda seg: (seg.line, seg.x_start))
    rear = sorted(rear, key=lambda seg: (seg.line, seg.x_start))
    return run_model(Scene(Timing(lines, lines, 100), front, rear), [(0, settings)])


def valves(word):
    return [bit for bit in range(128) if (word >> bit) & 1]


def status(result):
    return dict(zip(STATUS_NAMES, result.status))


class Labeling(unittest.TestCase):
    def test_u_shape_merges_into_one_object(self):
        front = [Segment(0, 10, 11, 5, 100), Segment(0, 20, 21, 7, 120),
                 Segment(1, 10, 11, 5, 100), Segment(1, 20, 21, 7, 120),
                 Segment(2, 10, 21, 3, 120)]
        result = run(front, [])
        self.assertEqual(len(result.front_objects), 1)
        obj = result.front_objects[0]
        # 4 x 2 samples of the legs and 12 of the bottom; equal score 120, lower class 3
        self.assertEqual((obj.x_min, obj.x_max, obj.end_line, obj.area, obj.cls, obj.score),
                         (10, 21, 2, 20, 3, 120))

    def test_corner_touch_is_connected(self):
        front = [Segment(0, 0, 3, 5, 100), Segment(1, 4, 7, 5, 100), Segment(2, 9, 9, 5, 100)]
        result = run(front, [])
        # [4,7] touches [0,3] at the corner, [9,9] is two samples past 7
        self.assertEqual([(obj.x_min, obj.x_max, obj.end_line) for obj in result.front_objects],
                         [(0, 7, 1), (9, 9, 2)])

    def test_closing_order_follows_right_end(self):
        front = [Segment(0, 100, 200, 5, 100), Segment(0, 300, 310, 5, 100),
                 Segment(0, 20, 30, 5, 100), Segment(1, 150, 160, 5, 100)]
        result = run(sorted(front, key=lambda seg: seg.x_start), [])
        # [20,30] and [300,310] close in line 1, the tall one in line 2
        self.assertEqual([obj.x_min for obj in result.front_objects], [20, 300, 100])

    def test_widened_run_ends_at_last_reject_sample(self):
        front = [Segment(0, 6 * k, 6 * k + 1, 5, 100) for k in range(260)]
        front.append(Segment(1, 1558, 1560, 5, 100))
        result = run(front, [])
        counts = status(result)
        self.assertEqual(counts["F_RUN_OVERFLOW"], 4)
        widened = [obj for obj in result.front_objects if obj.x_min == 1530]
        # runs 256 to 260 at 1530 .. 1555, five runs of two samples
        self.assertEqual((widened[0].x_max, widened[0].area, widened[0].end_line), (1555, 10, 0))
        self.assertEqual(len(result.front_objects), 257)

    def test_area_saturates(self):
        front = [Segment(line, 0, 2047, 5, 100) for line in range(9)]
        result = run(front, [])
        # 9 x 2,048 = 18,432 samples
        self.assertEqual(result.front_objects[0].area, 16383)

    def test_run_waits_for_line_end(self):
        front = [Segment(0, 8 * k, 8 * k + 1, 5, 100) for k in range(256)]
        front += [Segment(1, 0, 0, 5, 100), Segment(1, 3, 3, 6, 200)]
        result = run(front, [])
        # [3,3] starts a blob with no label free and no close before x = 10,
        # so it waits and takes a label at the line end
        self.assertEqual(status(result)["F_LABEL_EXHAUSTED"], 0)
        first = [obj for obj in result.front_objects if obj.x_min == 0][0]
        self.assertEqual((first.x_max, first.area, first.score, first.end_line), (1, 3, 100, 1))
        late = [obj for obj in result.front_objects if obj.x_min == 3][0]
        self.assertEqual((late.x_max, late.area, late.cls, late.score, late.end_line), (3, 1, 6, 200, 1))
        self.assertEqual(len(result.front_objects), 257)

    def test_waiting_run_takes_label_freed_by_close(self):
        front = [Segment(0, 8 * k + 4, 8 * k + 4, 5, 100) for k in range(256)]
        front += [Segment(1, 0, 0, 6, 150), Segment(1, 8, 8, 7, 160)]
        result = run(front, [])
        # [0,0] waits; the blob at 4 closes before [8,8], whose turn hands
        # that label to [0,0] while [8,8] waits for the line end
        self.assertEqual(status(result)["F_LABEL_EXHAUSTED"], 0)
        line_one = [(obj.x_min, obj.cls, obj.score) for obj in result.front_objects if obj.end_line == 1]
        self.assertEqual(sorted(line_one), [(0, 6, 150), (8, 7, 160)])
        self.assertEqual(len(result.front_objects), 258)

    def test_third_waiting_run_is_dropped(self):
        front = [Segment(0, 8 * k + 6, 8 * k + 6, 5, 100) for k in range(256)]
        front += [Segment(1, 0, 0, 6, 150), Segment(1, 2, 2, 7, 160), Segment(1, 4, 4, 8, 170)]
        result = run(front, [])
        # no close before x = 8: two runs wait, the third is dropped
        self.assertEqual(status(result)["F_LABEL_EXHAUSTED"], 1)
        line_one = [obj.x_min for obj in result.front_objects if obj.end_line == 1]
        self.assertEqual(sorted(line_one), [0, 2])
        self.assertEqual(len(result.front_objects), 258)

    def test_merged_label_freed_after_next_line(self):
        front = [Segment(0, 8 * k + 6, 8 * k + 6, 5, 100) for k in range(256)]
        front += [Segment(1, 6, 14, 5, 100)] + [Segment(1, 8 * k + 6, 8 * k + 6, 5, 100) for k in range(2, 256)]
        front += [Segment(2, 0, 0, 6, 150), Segment(2, 2, 2, 7, 160), Segment(2, 4, 4, 8, 170)]
        front += [Segment(2, 6, 14, 5, 100)] + [Segment(2, 8 * k + 6, 8 * k + 6, 5, 100) for k in range(2, 254)]
        result = run(front, [])
        # 255 blobs and the label merged away in line 1 hold all 256 labels
        # through line 2, so [0,0] and [2,2] wait and [4,4] is dropped. Both
        # waiting runs get the labels freed at the line end.
        self.assertEqual(status(result)["F_LABEL_EXHAUSTED"], 1)
        line_two = sorted(obj.x_min for obj in result.front_objects if obj.end_line == 2)
        self.assertEqual(line_two[:3], [0, 2, 6])
        self.assertEqual(len(line_two), 255)

    def test_no_wait_within_label_budget(self):
        rng = random.Random(9)
        spare_lines = 0
        for _ in range(20):
            labeler = Labeler("front", mirror=False)
            for line in range(6):
                xs = sorted(rng.sample(range(0, 2040, 4), rng.randrange(90, 300)))
                segments = [Segment(line, x, x + rng.randrange(0, 3), 5, 100) for x in xs]
                previous = labeler.previous_runs
                fresh = sum(1 for seg in segments
                            if not any(start <= seg.x_end + 1 and end >= seg.x_start - 1
                                       for start, end, _ in previous))
                budget = len(labeler.blobs) + labeler.merged_before + fresh
                dropped = labeler.counters.label_exhausted
                labeler.scan_line(segments, PLAIN, 2048)
                if budget <= 256:
                    spare_lines += 1
                    self.assertEqual(labeler.counters.label_exhausted, dropped)
        self.assertGreater(spare_lines, 20)

    def test_masked_class_and_threshold(self):
        settings = PLAIN.with_(front_class_mask=class_mask([5]), front_conf_min=100)
        front = [Segment(0, 0, 9, 5, 99), Segment(0, 20, 29, 6, 200), Segment(0, 40, 49, 5, 100)]
        result = run(front, [], settings)
        self.assertEqual([(obj.x_min, obj.x_max) for obj in result.front_objects], [(40, 49)])


class FloodFill(unittest.TestCase):
    def test_random_images_against_pixel_flood_fill(self):
        rng = random.Random(5)
        for _ in range(40):
            lines, width = 12, 60
            image = [[rng.random() < 0.35 for _ in range(width)] for _ in range(lines)]
            front = [Segment(line, x, x, 5, 100) for line in range(lines) for x in range(width) if image[line][x]]
            result = run(front, [], lines=lines + 1)

            # Reference: 8-connected components of the pixels, one pass each
            seen = set()
            expected = []
            for line in range(lines):
                for x in range(width):
                    if not image[line][x] or (line, x) in seen:
                        continue
                    stack, pixels = [(line, x)], []
                    seen.add((line, x))
                    while stack:
                        y0, x0 = stack.pop()
                        pixels.append((y0, x0))
                        for dy in (-1, 0, 1):
                            for dx in (-1, 0, 1):
                                y1, x1 = y0 + dy, x0 + dx
                                if 0 <= y1 < lines and 0 <= x1 < width and image[y1][x1] and (y1, x1) not in seen:
                                    seen.add((y1, x1))
                                    stack.append((y1, x1))
                    end = max(y for y, _ in pixels)
                    right = max(x for y, x in pixels if y == end)
                    expected.append((end, right, min(x for _, x in pixels), max(x for _, x in pixels), len(pixels)))
            expected.sort()
            got = [(obj.end_line, obj.pe_max, obj.x_min, obj.x_max, obj.area) for obj in result.front_objects]
            self.assertEqual(got, expected)


class Matching(unittest.TestCase):
    def test_mirrored_rear_only_at_both_line_ends(self):
        rear = [Segment(0, 0, 15, 9, 90), Segment(0, 1917, 1947, 9, 90), Segment(0, 2040, 2047, 9, 90)]
        result = run([], rear, PLAIN.with_(margin=4))
        # front x 2032..2047, 100..130 and 0..7; widened by 4 and clamped:
        # 2028..2047 gives valves 126, 127; 96..134 gives 6..8; 0..11 gives 0
        # Slot: rear line 0 + SKEW_NOM 1 + VALVE_DELAY 7
        self.assertEqual(valves(result.valves[8]), [0, 6, 7, 8, 126, 127])
        self.assertEqual(sum(1 for word in result.valves if word), 1)
        counts = status(result)
        self.assertEqual((counts["REAR_ONLY"], counts["REJECTS"]), (3, 3))

    def test_pair_tie_takes_older_entry(self):
        front = [Segment(3, 495, 515, 5, 100), Segment(5, 505, 525, 5, 100)]
        rear = [rear_at(3, 505, 515)]
        result = run(front, rear)
        # rear sum 1020, fronts 1010 and 1030: both 10 away, line 3 is older
        pair = [d for d in result.decisions if d.kind == "pair"][0]
        self.assertEqual(pair.front.end_line, 3)
        # 2 x 100 + 1 x 80 = 280 >= 250; hull 495..515 in slot 3 + 7
        self.assertEqual(valves(result.valves[10]), [30, 31, 32])
        # the other entry retires as front-only into slot 5 + 7
        self.assertEqual(valves(result.valves[12]), [31, 32])
        counts = status(result)
        self.assertEqual((counts["PAIRS"], counts["FRONT_ONLY"], counts["REAR_ONLY"]), (1, 1, 0))

    def test_window_bounds_from_line_indices(self):
        settings = PLAIN.with_(skew_min=1, skew_nom=1, skew_max=2, match_dist=30)
        front = [Segment(4, 1000, 1010, 5, 100), Segment(5, 1012, 1022, 5, 100),
                 Segment(6, 1030, 1040, 5, 100), Segment(7, 1000, 1010, 5, 100)]
        rear = [rear_at(4, 1000, 1010)]
        result = run(front, rear, settings)
        # window is front lines 5 and 6: line 5 is 24 away, line 6 is 60 away,
        # lines 4 and 7 would be 0 away but lie outside it
        pair = [d for d in result.decisions if d.kind == "pair"][0]
        self.assertEqual(pair.front.end_line, 5)

    def test_window_of_64_compares_and_65_overflows(self):
        settings = PLAIN.with_(skew_min=1, skew_nom=1, skew_max=1, match_dist=4, valve_delay=8)
        for entries, overflow, pairs in ((64, 0, 1), (65, 1, 0)):
            front = [Segment(5, 30 * k, 30 * k + 1, 5, 100) for k in range(entries)]
            rear = [rear_at(4, 30, 31)]
            counts = status(run(front, rear, settings))
            self.assertEqual((counts["WIN_OVERFLOW"], counts["PAIRS"]), (overflow, pairs))

    def test_claimed_entry_is_not_a_candidate_again(self):
        front = [Segment(3, 500, 510, 5, 100)]
        rear = [rear_at(3, 500, 510), rear_at(3, 520, 524)]
        result = run(front, rear, PLAIN.with_(match_dist=40))
        kinds = [d.kind for d in result.decisions if d.rear is not None]
        self.assertEqual(sorted(kinds), ["pair", "rear_only"])

    def test_late_reject_at_delay_one(self):
        front = [Segment(2, 100, 110, 5, 100)]
        result = run(front, [], PLAIN.with_(valve_delay=1))
        counts = status(result)
        self.assertEqual((counts["LATE_REJECT"], counts["REJECTS"]), (1, 0))
        self.assertFalse(any(result.valves))

    def test_no_retirement_past_the_stopped_rear_view(self):
        # The rear view stops after rear line 1, so rear line 0 is the last
        # completed one: with SKEW_MIN 0 the front entry of line 0 retires,
        # those of lines 3 and 66 never do, however far the front view runs.
        settings = PLAIN.with_(skew_min=0, skew_nom=0, skew_max=0, valve_delay=6)
        front = [Segment(0, 100, 110, 5, 100), Segment(3, 200, 210, 5, 100), Segment(66, 300, 310, 5, 100)]
        scene = Scene(Timing(70, 2, 100), front, [])
        result = run_model(scene, [(0, settings)])
        counts = status(result)
        self.assertEqual((counts["FRONT_ONLY"], counts["REJECTS"], counts["LATE_REJECT"]), (1, 1, 0))
        self.assertEqual([line for line, word in enumerate(result.valves) if word], [6])


class Restart(unittest.TestCase):
    def test_words_after_a_restart_follow_its_own_settings(self):
        scene, phases, extra = make_cases.RUNS["bist"]()
        resume = extra["resume"]
        result = run_model(scene, phases)
        counts = make_cases.check_resume(scene, phases, result, None, (scene.timing.event_first,
                                         scene.timing.event_last), resume, True, extra["restart"])
        after = Scene(scene.timing, [seg for seg in scene.front if seg.line >= resume],
                      [seg for seg in scene.rear if seg.line >= resume])
        own = run_model(after, [(0, extra["restart"])])
        first = run_model(after, phases)
        self.assertEqual(result.valves[resume:], own.valves[resume:])
        self.assertNotEqual(own.valves[resume:], first.valves[resume:])
        self.assertEqual(counts[STATUS_NAMES.index("REJECTS")], own.status[STATUS_NAMES.index("REJECTS")])


class Formats(unittest.TestCase):
    def test_segment_word(self):
        self.assertEqual(f"{Segment(1, 2, 3, 4, 5).pack():013X}", "0004010030405")

    def test_settings_words(self):
        words = PLAIN.with_(rear_conf_min=0x22, front_conf_min=0x11, skew_max=3).to_words()
        self.assertEqual(words[16] & 0xFFFF, 0x2211)
        self.assertEqual(words[18], 0x030100)
        self.assertEqual(Settings.from_words(words), PLAIN.with_(rear_conf_min=0x22, front_conf_min=0x11,
                                                                 skew_max=3))


if __name__ == "__main__":
    unittest.main()
