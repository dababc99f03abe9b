import random

from scene import Scene, Segment, Timing, X_LAST, check_segments
from settings import Settings, class_mask

FRONT_CLASS = 3
REAR_CLASS = 9
PAIRED_LINES = 14         # front lines 0 to 13, the rear stream's last objects on rear line 13
WIDE = 205                # unpaired objects on each even line
PAIRED = 56               # objects on each odd line, each with a rear partner
FILL_LINES = 11
FILL = 200                # objects on each line after the rear stream stops


def table_ring(lanes):
    # Not one of the twelve runs: the front table's ring of 256 x LANES
    # entries, filled after the rear stream stops.
    #
    # On front lines 0 to 13 the rear stream runs, and every entry retires
    # once its line is complete in the rear view (SKEW_MIN and SKEW_MAX 0).
    # Even lines hold 205 unpaired objects 8 samples apart. Odd lines hold
    # 56 objects 32 samples apart, and the rear line of the same number
    # holds a partner on each, so each rear object reads a window of 56
    # entries. The window of line 7 holds entries 988 to 1,043 and that of
    # line 11 entries 1,510 to 1,565, so the lanes read across the end of a
    # ring of 1,024 and of one of 1,536.
    #
    # The rear stream then stops after rear line 14, which is empty, so no
    # front entry from line 14 on can retire. Front lines 14 to 24 hold 200
    # objects each, 2,200 in all, and every one past the ring's size counts
    # in FT_OVERRUN and is decided front-only at once.
    rng = random.Random(60)
    front = []
    rear = []
    for line in range(PAIRED_LINES):
        if line % 2 == 0:
            for k in range(WIDE):
                front.append(Segment(line, 8 * k, 8 * k, FRONT_CLASS, rng.randrange(60, 256)))
            continue
        for k in range(PAIRED):
            x = 32 * k + 4
            front.append(Segment(line, x, x, FRONT_CLASS, rng.randrange(60, 256)))
            rear.append(Segment(line, X_LAST - x, X_LAST - x, REAR_CLASS, rng.randrange(60, 256)))
    for line in range(PAIRED_LINES, PAIRED_LINES + FILL_LINES):
        shift = 4 * (line % 2)
        for k in range(FILL):
            front.append(Segment(line, 8 * k + shift, 8 * k + shift, FRONT_CLASS, rng.randrange(60, 256)))
    rear.sort(key=lambda seg: (seg.line, seg.x_start))
    check_segments(front)
    check_segments(rear)

    settings = Settings(
        front_class_mask=class_mask([FRONT_CLASS]), rear_class_mask=class_mask([REAR_CLASS]),
        front_conf_min=40, rear_conf_min=40, front_area_min=1, rear_area_min=1,
        skew_min=0, skew_nom=0, skew_max=0, match_dist=4,
        front_weight=1, rear_weight=1, pair_min=300,
        front_only_min=200, rear_only_min=200, front_only_en=1, rear_only_en=1,
        valve_delay=6, margin=0,
    )
    timing = Timing(front_lines=PAIRED_LINES + FILL_LINES + 1, rear_lines=PAIRED_LINES + 1, rear_offset=1000)
    return Scene(timing, front, rear), [(0, settings)], {"lanes": lanes}
