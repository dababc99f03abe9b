import random

from scene import Scene, Segment, Timing, check_segments
from settings import Settings, class_mask

FRONT_COUNTS = (124, 236, 172, 248, 210, 211, 198, 240, 136, 229, 192, 208)    # front lines 0 to 11
REAR_COUNTS = {2: 88, 3: 97, 4: 71, 5: 106, 6: 79, 7: 112, 8: 92, 9: 68, 10: 101, 11: 85}
FRONT_SHORT = {3: 1624, 7: 478, 11: 254}
FRONT_LONG = {5: 2100}
REAR_LONG = {6: 2090}
LINES = 28


def dense_bypass():
    # Not one of the twelve runs: both views in bypass while the front merge
    # engine closes one blob a clock.
    #
    # Front lines hold one-sample objects 8 samples apart (shifted by 4 on
    # odd lines), rear lines hold them 16 samples apart (shifted by 8), every
    # one a blob of its own. The queue's head, of rear line 2, waits for
    # front line 12 (SKEW_MAX 10). Front entries from line 4 on wait for it
    # to settle (SKEW_MIN 2), so the table fills in front line 9 and the
    # queue with rear line 4. Front line 11 has 254 samples, so the blobs of
    # line 10 right of it stay open to the line end and close one a clock
    # from the start of front line 12, while rear line 10 closes one every
    # 16 clocks. The two views then bypass about 1.07 objects a clock.
    #
    # Rear lines 0 and 1 and the lines after the bursts carry no object,
    # because the model can give no exact outcome for an object that closes
    # while the queue or the table may already be draining.
    rng = random.Random(27)
    front = []
    rear = []
    for line, count in enumerate(FRONT_COUNTS):
        shift = 4 * (line % 2)
        for k in range(count):
            front.append(Segment(line, 8 * k + shift, 8 * k + shift, rng.randrange(256), rng.randrange(128, 256)))
    for line, count in REAR_COUNTS.items():
        shift = 8 * (line % 2)
        for k in range(count):
            rear.append(Segment(line, 16 * k + shift, 16 * k + shift, rng.randrange(256), rng.randrange(128, 256)))
    check_segments(front)
    check_segments(rear)

    settings = Settings(
        front_class_mask=class_mask(range(256)), rear_class_mask=class_mask(range(256)),
        front_conf_min=128, rear_conf_min=128, front_area_min=1, rear_area_min=1,
        skew_min=2, skew_nom=10, skew_max=10, match_dist=16,
        front_weight=1, rear_weight=1, pair_min=200,
        front_only_min=200, rear_only_min=200, front_only_en=1, rear_only_en=1,
        valve_delay=13, margin=8,
    )
    timing = Timing(front_lines=LINES, rear_lines=LINES, rear_offset=1346)
    scene = Scene(timing, front, rear)
    for line, samples in {**FRONT_SHORT, **FRONT_LONG}.items():
        scene.front_spans[line] = [(0, samples)]
    for line, samples in REAR_LONG.items():
        scene.rear_spans[line] = [(0, samples)]
    return scene, [(0, settings)], {}
