from both_bypass_scene import full_views

SHORT_LINE = 9
SHORT_SAMPLES = 20


def both_short():
    # Not one of the twelve runs, and expected to fail: the known loss of
    # both views in bypass with a short line in both at the same time.
    #
    # The queue, the table and the two bursts of line 8 are those of
    # both_bypass. Line 9 of each view is a short line of 20 samples, as in
    # front_bypass, so each scan closes ten blobs one every two clocks and
    # the other 246 close one a clock after line 10 starts. The rear stream
    # runs two clocks behind the front one. Two bypassed objects a clock meet
    # fusion's one, and the model expects every one of them decided.
    scene, settings = full_views(rear_offset=2)
    scene.front_spans[SHORT_LINE] = [(0, SHORT_SAMPLES)]
    scene.rear_spans[SHORT_LINE] = [(0, SHORT_SAMPLES)]
    return scene, [(0, settings)], {}
