from scene import Scene, Segment, Timing, X_LAST, check_segments
from settings import Settings, class_mask

FRONT_CLASS = 3
REAR_CLASS = 9
BURST = 256             # one-sample runs a rear line, two samples apart


def rq_bypass():
    # Not one of the twelve runs: rear-only rejects that find the rear queue
    # full, closing one every two clocks, while the valve scheduler writes
    # one reject of a slot every three clocks.
    #
    # Rear line 0 holds 256 one-sample blobs at rear x = 0, 2 .. 510 that
    # do not reject. They close in the scan of rear line 1 and fill the
    # queue, whose head waits for front line 8 (SKEW_MAX 8). Rear line 2
    # holds the same blobs as rejects. They close in the scan of rear line 3,
    # every one finds the queue full, and all 256 target slot 15. Each rear
    # line ends one clock before the next starts (gap in valid before its
    # last sample), so the merge engine begins line 3 late and takes the
    # first closes of the burst one a clock.
    #
    # Both views at once: the four front-only rejects of front line 2 retire
    # when front line 2 is complete, just before the burst, and are in the
    # valve scheduler ahead of it (slot 7). Front line 4 starts during the
    # burst, and its readout holds the wheel port for three clocks.
    front = []
    rear = []
    for k in range(BURST):
        rear.append(Segment(0, 2 * k, 2 * k, REAR_CLASS, 100))
        rear.append(Segment(2, 2 * k, 2 * k, REAR_CLASS, 200))
    for x in (560, 566, 572, 578):
        front.append(Segment(2, x, x + 2, FRONT_CLASS, 220))
    front.sort(key=lambda seg: (seg.line, seg.x_start))
    rear.sort(key=lambda seg: (seg.line, seg.x_start))
    check_segments(front)
    check_segments(rear)

    settings = Settings(
        front_class_mask=class_mask([FRONT_CLASS]), rear_class_mask=class_mask([REAR_CLASS]),
        front_conf_min=40, rear_conf_min=50, front_area_min=1, rear_area_min=1,
        skew_min=8, skew_nom=8, skew_max=8, match_dist=0,
        front_weight=0, rear_weight=0, pair_min=130050,
        front_only_min=150, rear_only_min=150, front_only_en=1, rear_only_en=1,
        valve_delay=5, margin=0,
    )
    timing = Timing(front_lines=18, rear_lines=18, rear_offset=2062,
                    rear_gap_at=X_LAST, rear_gap_clocks=127)
    return Scene(timing, front, rear), [(0, settings)], {}
