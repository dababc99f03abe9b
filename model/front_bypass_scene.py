from scene import Scene, Segment, Timing, check_segments
from settings import Settings, class_mask

FRONT_CLASS = 3
REAR_CLASS = 9
BURST = 256             # one-sample runs a front line, two samples apart
FILL_LINES = (0, 2, 4, 6)
BURST_LINE = 8
SHORT_LINE = 9
SHORT_SAMPLES = 20


def front_bypass():
    # Not one of the twelve runs: front-only rejects that find the front
    # table full and close one a clock, while the valve scheduler of release
    # 2.0 writes one reject of a slot every three clocks.
    #
    # Front lines 0, 2, 4 and 6 hold 256 one-sample blobs each at x = 0, 2
    # .. 510 that do not reject, 1,024 entries, so the table is full. None
    # can retire before the one rear object (rear line 0, far from every
    # front blob) has settled, and it waits for front line 12 (SKEW_MAX 12).
    # Front line 8 holds the same blobs as rejects, all for wheel slot 25.
    # Line 9 is a short line of 20 samples, so its scan closes the first ten
    # blobs one every two clocks and the other 246 close one a clock after
    # line 10 starts, whose readout falls inside the burst. Every one finds
    # the table full and waits in the front table's buffer of bypassed
    # objects.
    front = []
    rear = [Segment(0, 100, 100, REAR_CLASS, 100)]
    for line in FILL_LINES:
        for k in range(BURST):
            front.append(Segment(line, 2 * k, 2 * k, FRONT_CLASS, 100))
    for k in range(BURST):
        front.append(Segment(BURST_LINE, 2 * k, 2 * k, FRONT_CLASS, 200))
    check_segments(front)
    check_segments(rear)

    settings = Settings(
        front_class_mask=class_mask([FRONT_CLASS]), rear_class_mask=class_mask([REAR_CLASS]),
        front_conf_min=40, rear_conf_min=50, front_area_min=1, rear_area_min=1,
        skew_min=0, skew_nom=0, skew_max=12, match_dist=0,
        front_weight=0, rear_weight=0, pair_min=130050,
        front_only_min=150, rear_only_min=150, front_only_en=1, rear_only_en=1,
        valve_delay=17, margin=0,
    )
    timing = Timing(front_lines=28, rear_lines=28, rear_offset=1000)
    scene = Scene(timing, front, rear)
    scene.front_spans[SHORT_LINE] = [(0, SHORT_SAMPLES)]
    return scene, [(0, settings)], {}
