from scene import Scene, Segment, Timing, X_LAST, check_segments
from settings import Settings, class_mask
from bypass_scene import REAR_CLASS, BURST
from front_bypass_scene import FRONT_CLASS, FILL_LINES

BURST_LINE = 8


def full_views(rear_offset):
    # Rear line 0 fills the rear queue as in rq_bypass, and front lines 0, 2,
    # 4 and 6 fill the front table as in front_bypass. The queue's head waits
    # for front line 12 (SKEW_MAX 12), and with SKEW_MIN 0 no front entry can
    # retire before it has settled, so the queue and the table stay full
    # together. Line 8 of each view then holds 256 one-sample rejects at
    # x = 0, 2 .. 510, front ones for wheel slot 25 and rear ones for slot 29
    # (SKEW_NOM 4), which close in the scan of line 9 and are all bypassed.
    front = []
    rear = []
    for line in FILL_LINES:
        for k in range(BURST):
            front.append(Segment(line, 2 * k, 2 * k, FRONT_CLASS, 100))
    for k in range(BURST):
        rear.append(Segment(0, 2 * k, 2 * k, REAR_CLASS, 100))
    for k in range(BURST):
        front.append(Segment(BURST_LINE, 2 * k, 2 * k, FRONT_CLASS, 200))
        rear.append(Segment(BURST_LINE, 2 * k, 2 * k, REAR_CLASS, 200))
    front.sort(key=lambda seg: (seg.line, seg.x_start))
    rear.sort(key=lambda seg: (seg.line, seg.x_start))
    check_segments(front)
    check_segments(rear)

    settings = Settings(
        front_class_mask=class_mask([FRONT_CLASS]), rear_class_mask=class_mask([REAR_CLASS]),
        front_conf_min=40, rear_conf_min=50, front_area_min=1, rear_area_min=1,
        skew_min=0, skew_nom=4, skew_max=12, match_dist=0,
        front_weight=0, rear_weight=0, pair_min=130050,
        front_only_min=150, rear_only_min=150, front_only_en=1, rear_only_en=1,
        valve_delay=17, margin=0,
    )
    timing = Timing(front_lines=32, rear_lines=32, rear_offset=rear_offset)
    return Scene(timing, front, rear), settings


def both_bypass():
    # Not one of the twelve runs: both bypass buffers in use at once, so that
    # fusion takes them in turn for the length of the two bursts.
    #
    # Each line of both views ends one clock before the next starts (gap in
    # valid before its last sample), so each merge engine begins line 9 late
    # and takes the first closes of its burst one a clock, then one every two
    # clocks. The rear stream runs two clocks behind the front one, so the
    # two bursts together bring one bypassed object a clock, as many as
    # fusion decides, and the entries lost at their start stay in the
    # buffers until the bursts end.
    scene, settings = full_views(rear_offset=2)
    scene.timing.front_gap_at = X_LAST
    scene.timing.front_gap_clocks = 127
    scene.timing.rear_gap_at = X_LAST
    scene.timing.rear_gap_clocks = 127
    return scene, [(0, settings)], {}
