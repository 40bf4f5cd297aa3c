#!/usr/bin/env python3
"""Self-test of the reference model."""

import random
import sys
from collections import Counter
from fractions import Fraction

import trk_model as model
import trk_image
import numpy as np

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    print("%-6s %s%s" % ("PASS" if condition else "FAIL", name, (": " + detail) if detail else ""))


def direct_reduce(image):
    """[1 2 1] filter and decimation written out pixel by pixel."""
    height, width = len(image), len(image[0])

    def h(row, x):
        return image[row][max(2 * x - 1, 0)] + 2 * image[row][2 * x] + image[row][2 * x + 1]

    return [[(h(max(2 * y - 1, 0), x) + 2 * h(2 * y, x) + h(2 * y + 1, x) + 8) >> 4
             for x in range(width // 2)] for y in range(height // 2)]


def scalar_pass(template_levels, search_levels, t0, s0, c, limit=10, threshold=2, texture=65536):
    """One pass written out sample by sample from the formulas, for comparison with pass_."""
    def sample(image, qx, qy):
        x, y, fx, fy = qx >> 6, qy >> 6, qx & 63, qy & 63
        return model.bilinear(int(image[y][x]), int(image[y][x + 1]), int(image[y + 1][x]),
                              int(image[y + 1][x + 1]), fx, fy)

    def check(p, n, level):
        middle = c >> level
        if p[1] < middle - model.HALF_RANGE[level] or p[1] > middle + model.HALF_RANGE[level]:
            return model.OUT_OF_BAND
        bx, by = (p[0] - 32 * (n - 1)) >> 6, (p[1] - 32 * (n - 1)) >> 6
        if bx < 0 or by < 0 or bx + n > model.WIDTH[level] - 1 or by + n > model.HEIGHT[level] - 1:
            return model.BORDER
        return None

    iterations = 0
    for level in (2, 1, 0):
        t = (t0[0] >> level, t0[1] >> level)
        p = (s0[0] >> 2, s0[1] >> 2) if level == 2 else (t[0] + 2 * (p[0] - t_prev[0]),
                                                         t[1] + 2 * (p[1] - t_prev[1]))
        status = check(t, 10, level)
        if status is not None:
            return status, iterations
        T = [[sample(template_levels[level], t[0] - 288 + 64 * i, t[1] - 288 + 64 * j)
              for i in range(10)] for j in range(10)]
        gx = {(i, j): T[j][i + 1] - T[j][i - 1] for i in range(1, 9) for j in range(1, 9)}
        gy = {(i, j): T[j + 1][i] - T[j - 1][i] for i in range(1, 9) for j in range(1, 9)}
        Gxx = sum(g * g for g in gx.values())
        Gyy = sum(g * g for g in gy.values())
        Gxy = sum(gx[key] * gy[key] for key in gx)
        s = max(0, max(Gxx, Gyy).bit_length() - 15)
        gxx, gyy, gxy = Gxx >> s, Gyy >> s, Gxy >> s
        det = gxx * gyy - gxy * gxy
        if det < max(1, texture):
            return model.LOW_TEXTURE, iterations
        k = det.bit_length()
        R = (1 << 31) // ((det << (32 - k)) >> 16)
        status = check(p, 8, level)
        if status is not None:
            return status, iterations
        count = 0
        while True:
            bx = by = 0
            for j in range(8):
                for i in range(8):
                    e = sample(search_levels[level], p[0] - 224 + 64 * i, p[1] - 224 + 64 * j) \
                        - T[j + 1][i + 1]
                    bx += e * gx[i + 1, j + 1]
                    by += e * gy[i + 1, j + 1]
            bx, by = bx >> s, by >> s
            step = []
            for n in (gyy * bx - gxy * by, gxx * by - gxy * bx):
                scaled = n << (12 - k) if k <= 12 else n >> (k - 12)
                scaled = max(-(1 << 19), min((1 << 19) - 1, scaled))
                step.append(max(-255, min(255, (scaled * R) >> 20)))
            p = (p[0] - step[0], p[1] - step[1])
            count += 1
            iterations += 1
            if (abs(step[0]) < threshold and abs(step[1]) < threshold) or count == limit:
                break
            status = check(p, 8, level)
            if status is not None:
                return status, iterations
        t_prev = t
    return (model.OK, p), iterations


def delta_errors(params_list, corrupt=0):
    """Largest difference of delta() from 128 G^-1 b over (params, b) pairs, in 1/64 pixel."""
    worst = 0
    for params, bx, by in params_list:
        used = dict(params, R=params["R"] + corrupt)
        dx, dy = model.delta(used, bx, by)
        s = params["s"]
        det = params["det"]
        bxs, bys = bx >> s, by >> s
        exact_x = Fraction(128 * (params["gyy"] * bxs - params["gxy"] * bys), det)
        exact_y = Fraction(128 * (params["gxx"] * bys - params["gxy"] * bxs), det)
        if abs(exact_x) < 250 and abs(exact_y) < 250:
            worst = max(worst, abs(dx - exact_x), abs(dy - exact_y))
    return float(worst)


def statuses_of(answers):
    return [model.decode_result(answer)["status"] for answer in answers]


def track_table(scene, pyramids):
    """Rules of the track table, each against a block started from reset."""
    word = model.request_word
    motion = (scene["mx"], scene["my"])
    # Outside the flat box of the scene
    start = (12000, 9000)

    def pyramid(frame):
        if frame not in pyramids:
            pyramids[frame] = model.pyramid(trk_image.scene_image(scene, frame))
        return pyramids[frame]

    def moved(position):
        return (position[0] + motion[0], position[1] + motion[1])

    def carry(block, track_id, position, frame):
        """Request the track for frame from position and run it there."""
        prediction = moved(position)
        answers = block.request(word(model.TRACK, prediction[0], prediction[1], track_id, frame))
        if answers or track_id not in block.waiting:
            return None, statuses_of(answers)
        job = block.waiting[track_id]
        result = model.decode_result(block.run(track_id, pyramid(frame - 1), pyramid(frame)))
        return job, result

    def opened(track_id=178):
        """New track for frame 15 before any frame, frame 0 started, frame 0 tracked."""
        block = model.Block()
        block.request(word(model.NEW, start[0], start[1], track_id, 15))
        block.start_frame()
        _, result = carry(block, track_id, start, 0)
        return block, result

    # Frame placement
    block = model.Block()
    placed = [block.absolute(frame) for frame in (15, 0, 6, 7)]
    for _ in range(18):
        block.start_frame()
    placed += [block.absolute(frame) for frame in (1, 8, 9, 2)]
    check("4-bit frames placed 7 ahead to 8 behind the newest, in full counts",
          placed == [-1, 0, 6, -9, 17, 24, 9, 18], str(placed))

    # Two entries, one for each parity
    block = model.Block()
    block.request(word(model.NEW, 6400, 3200, 5, 0))
    block.request(word(model.NEW, 6410, 3210, 5, 1))
    kept = block.request(word(model.TRACK, 6420, 3220, 5, 1))
    block = model.Block()
    block.request(word(model.NEW, 6400, 3200, 5, 0))
    block.request(word(model.NEW, 6410, 3210, 5, 2))
    replaced = statuses_of(block.request(word(model.TRACK, 6420, 3220, 5, 1)))
    check("frame 1 keeps frame 0, frame 2 replaces it",
          kept == [] and replaced == [model.NO_HISTORY],
          "%s, then %s" % (statuses_of(kept) or "waits", replaced))

    # Answers at acceptance lose their own frame
    block = model.Block()
    block.request(word(model.NEW, 6400, 3200, 5, 0))
    block.start_frame()
    block.start_frame()
    statuses = statuses_of(block.request(word(model.TRACK, 6400, 3200, 5, 0)))
    statuses += statuses_of(block.request(word(model.TRACK, 6420, 3190, 5, 1)))
    check("LATE loses the entry of its own frame", statuses == [model.LATE, model.NO_HISTORY],
          str(statuses))

    block = model.Block()
    block.request(word(model.NEW, 6400, 3200, 5, 1))
    statuses = statuses_of(block.request(word(model.TRACK, 6400, 3200, 5, 1)))
    statuses += statuses_of(block.request(word(model.TRACK, 6420, 3190, 5, 2)))
    check("NO_HISTORY loses the entry of its own frame",
          statuses == [model.NO_HISTORY, model.NO_HISTORY], str(statuses))

    block = model.Block()
    block.request(word(model.NEW, 6400, 3200, 5, 15))
    block.request(word(model.NEW, 6400, 3200, 5, 0))
    block.start_frame()
    statuses = statuses_of(block.request(word(model.TRACK, 6400, 3200 + 400, 5, 0)))
    statuses += statuses_of(block.request(word(model.TRACK, 6420, 3190, 5, 1)))
    check("OUT_OF_BAND loses the entry of its own frame",
          statuses == [model.OUT_OF_BAND, model.NO_HISTORY], str(statuses))

    block = model.Block()
    block.request(word(model.NEW, 6400, 3200, 5, 15))
    block.request(word(model.NEW, 6400, 3200, 5, 0))
    block.start_frame()
    statuses = statuses_of(block.request(word(model.TRACK, 6400, 3200 + 400, 5, 1)))
    waits = block.request(word(model.TRACK, 6420, 3190, 5, 0))
    check("OUT_OF_BAND for frame 1 keeps the entry of frame -1",
          statuses == [model.OUT_OF_BAND] and waits == [] and 5 in block.waiting,
          "%s, then %s" % (statuses, statuses_of(waits) or "waits"))

    block = model.Block()
    block.request(word(model.NEW, 6400, 3200, 5, 0))
    block.request(word(model.NEW, 6400, 3200, 6, 0))
    block.request(word(model.TRACK, 6420, 3190, 6, 1))
    before = dict(block.table)
    statuses = statuses_of(block.request(word(model.RESERVED, 1, 2, 5, 0)))
    statuses += statuses_of(block.request(word(model.RESERVED, 1, 2, 5, 1)))
    statuses += statuses_of(block.request(word(model.TRACK, 1, 2, 6, 1)))
    statuses += statuses_of(block.request(word(model.TRACK, 1, 2, 6, 0)))
    statuses += statuses_of(block.request(word(model.NEW, 1, 2, 6, 1)))
    check("INVALID and DUPLICATE leave the table as it was", block.table == before
          and statuses == [model.INVALID] * 2 + [model.DUPLICATE] * 3, str(statuses))

    # A passed frame with the number of the frame before is no history
    block = model.Block()
    ids = range(120, 128)
    for track_id in ids:
        block.request(word(model.NEW, 3000 + 4000 * (track_id - 120), 1600, track_id, 0))
    for _ in range(18):
        block.start_frame()
    statuses = [status for track_id in ids for status in statuses_of(
        block.request(word(model.TRACK, 3010 + 4000 * (track_id - 120), 1590, track_id, 1)))]
    check("new tracks for frame 0, frame 1 requested in frame 17: NO_HISTORY",
          statuses == [model.NO_HISTORY] * 8, str(statuses))

    # A stray request for a passed frame of the same parity
    block, first = opened()
    late = statuses_of(block.request(word(model.TRACK, start[0], start[1], 178, 14)))
    job, second = carry(block, 178, (first["x"], first["y"]), 1)
    check("frame 0 OK, frame 14 LATE, frame 1 tracked from the frame-0 position",
          first["status"] == model.OK and late == [model.LATE] and job is not None
          and job["u"] == (first["x"], first["y"]) and second["status"] == model.OK,
          "frame 1: %s" % (second if job is None else model.STATUS_NAMES[second["status"]]))

    # A stray request for a frame with no history
    block, first = opened()
    stray = statuses_of(block.request(word(model.TRACK, start[0], start[1], 178, 2)))
    job, second = carry(block, 178, (first["x"], first["y"]), 1)
    check("frame 0 OK, frame 2 NO_HISTORY, frame 1 tracked from the frame-0 position",
          stray == [model.NO_HISTORY] and job is not None
          and job["u"] == (first["x"], first["y"]) and second["status"] == model.OK,
          "frame 1: %s" % (second if job is None else model.STATUS_NAMES[second["status"]]))

    # The same in the other parity, inside a stream of requests
    block, first = opened(40)
    block.start_frame()
    _, second = carry(block, 40, (first["x"], first["y"]), 1)
    stray = statuses_of(block.request(word(model.TRACK, start[0], start[1], 40, 3)))
    job, third = carry(block, 40, (second["x"], second["y"]), 2)
    check("frame 1 OK, frame 3 NO_HISTORY, frame 2 tracked from the frame-1 position",
          second["status"] == model.OK and stray == [model.NO_HISTORY] and job is not None
          and job["u"] == (second["x"], second["y"]) and third["status"] == model.OK,
          "frame 2: %s" % (third if job is None else model.STATUS_NAMES[third["status"]]))


def main():
    rng = random.Random(7)

    # SRT reciprocal
    wrong = [d for d in range(1 << 15, 1 << 16) if model.srt_reciprocal(d) != (1 << 31) // d]
    check("srt_reciprocal equals floor(2^31/d) for every d in [2^15, 2^16)", not wrong,
          "%d mismatches" % len(wrong))

    # Pyramid
    small = np.array([[rng.randrange(256) for _ in range(24)] for _ in range(16)], dtype=np.uint8)
    levels = model.pyramid(small)
    expected1 = direct_reduce(small.tolist())
    expected2 = direct_reduce(expected1)
    check("pyramid level 1 of a 24 x 16 image", levels[1].tolist() == expected1)
    check("pyramid level 2 of a 24 x 16 image", levels[2].tolist() == expected2)

    # Bilinear window against the scalar sample
    image = levels[0]
    position = (5 * 64 + 17, 4 * 64 + 45)
    window = model.sample_window(image, position, 3)
    bx, by, fx, fy = model.window_origin(position, 3)
    scalar = [[model.bilinear(int(image[by + j][bx + i]), int(image[by + j][bx + i + 1]),
                              int(image[by + j + 1][bx + i]), int(image[by + j + 1][bx + i + 1]),
                              fx, fy) for i in range(3)] for j in range(3)]
    check("sample_window matches bilinear()", window.tolist() == scalar)

    # Scene array against the scalar formula
    scene = trk_image.scene_parameters(0x1F2E3D4C, 0x0BADF00D, 23, -41, (300, 340, 200, 260))
    frame = trk_image.scene_image(scene, 2)
    points = [(rng.randrange(640), rng.randrange(480)) for _ in range(500)]
    mismatches = sum(trk_image.scene_pixel(scene, 2, x, y) != frame[y][x] for x, y in points)
    check("scene_image matches scene_pixel at 500 points", mismatches == 0)

    # Delta against the exact solution, and a corrupted reciprocal
    previous = model.pyramid(trk_image.scene_image(scene, -1))
    current = model.pyramid(trk_image.scene_image(scene, 0))
    pairs = []
    for _ in range(300):
        level = rng.randrange(3)
        at = (rng.randrange(900, model.WIDTH[level] * 64 - 900),
              rng.randrange(900, model.HEIGHT[level] * 64 - 900))
        _, inner, gx, gy, G = model.template(previous[level], at)
        params = model.setup(G, 65536)
        if params["low_texture"]:
            continue
        shifted = (at[0] + rng.randrange(-40, 41), at[1] + rng.randrange(-40, 41))
        bx, by = model.error_sums(current[level], shifted, inner, gx, gy)
        pairs.append((params, bx, by))
    good = delta_errors(pairs)
    check("delta within 2/64 pixel of 128 G^-1 b (%d cases)" % len(pairs), good <= 2,
          "worst %.3f" % good)
    bad = delta_errors(pairs, corrupt=3000)
    check("delta check fails with a corrupted R", bad > 2, "worst %.3f" % bad)

    # Pass against the scalar formulas
    same = 0
    kinds = Counter()
    passes = []
    for limit, threshold, spread in ((10, 2, 90), (3, 0, 90), (10, 2, 380)):
        for _ in range(8):
            u = (rng.randrange(600, 40000), rng.randrange(600, 30000))
            v = (u[0] + 23 + rng.randrange(-spread, spread + 1),
                 u[1] - 41 + rng.randrange(-spread, spread + 1))
            passes.append((limit, threshold, u, v))
    # The true row lies 210 units above the midpoint, so this pass must leave the range.
    passes.append((10, 2, (20000, 15000), (20023, 15339)))
    for limit, threshold, u, v in passes:
        c = (u[1] + v[1]) >> 1
        config = {"limit": limit, "threshold": threshold}
        status, position, iterations = model.pass_(previous, current, u, v, c, config)
        expected = scalar_pass(previous, current, u, v, c, limit, threshold)
        got = ((status, position) if status == model.OK else status, iterations)
        kinds[model.STATUS_NAMES[status]] += 1
        same += got == expected
    check("pass_ matches the formulas written out sample by sample",
          same == sum(kinds.values()) and kinds["OUT_OF_BAND"] and len(kinds) >= 4,
          "%d of %d passes (%s)" % (same, sum(kinds.values()),
                                    ", ".join("%s %d" % item for item in sorted(kinds.items()))))

    # Known sub-pixel motion
    motion = (scene["mx"], scene["my"])
    errors = []
    statuses = []
    for _ in range(40):
        u = (rng.randrange(3000, 37000), rng.randrange(3000, 27000))
        truth = (u[0] + motion[0], u[1] + motion[1])
        v = (truth[0] + rng.randrange(-24, 25), truth[1] + rng.randrange(-24, 25))
        status, w, _ = model.track(u, v, {}, previous, current)
        statuses.append(status)
        if status == model.OK:
            errors.append(max(abs(w[0] - truth[0]), abs(w[1] - truth[1])))
    errors.sort()
    median = errors[len(errors) // 2] if errors else 99
    tail = errors[(9 * len(errors)) // 10] if errors else 99
    check("track() recovers a motion of (23, -41)/64 pixel",
          statuses.count(model.OK) == len(statuses) and median <= 3 and tail <= 8,
          "%d of %d OK, median error %d/64, 90th percentile %d/64"
          % (statuses.count(model.OK), len(statuses), median, tail))

    # Request handling
    block = model.Block()
    word = model.request_word
    answers = block.request(word(model.NEW, 6400, 3200, 5, 15))
    check("new track answered NEW_TRACK", [model.decode_result(a)["status"] for a in answers]
          == [model.NEW_TRACK])
    check("track request with history waits", block.request(word(model.TRACK, 6420, 3190, 5, 0))
          == [] and 5 in block.waiting)
    statuses = [model.decode_result(a)["status"] for request in (
        word(model.TRACK, 1, 2, 5, 0), word(model.NEW, 1, 2, 5, 0), word(model.TRACK, 1, 2, 6, 0),
        word(model.TRACK, 1, 2, 7, 9), word(model.RESERVED, 1, 2, 8, 0))
        for a in block.request(request)]
    check("DUPLICATE, DUPLICATE, NO_HISTORY, LATE, INVALID", statuses == [
        model.DUPLICATE, model.DUPLICATE, model.NO_HISTORY, model.LATE, model.INVALID],
        str(statuses))
    block.request(model.configuration_word(limit=0))
    check("iteration limit 0 is taken as 1", block.config["limit"] == 1)
    block.start_frame()
    late = block.start_frame()
    check("track still waiting when the next frame starts is LATE",
          [model.decode_result(a)["status"] for a in late] == [model.LATE])

    track_table(scene, {-1: previous, 0: current})

    failed = results.count(False)
    print("%d passed, %d failed" % (results.count(True), failed))
    return 1 if failed else 0


def test_model():
    assert main() == 0


def test_short_lines():
    import gen_cases
    run = gen_cases.Run("timeline", trk_image.scene_parameters(1, 2), frames=2)
    run.set_long_ranges([(0, 63), (502, 540)])
    assert run.clock(0, 100) == 64 * gen_cases.LONG_LINE + 36 * gen_cases.SHORT_LINE
    assert run.clock(1, 0) == 64 * gen_cases.LONG_LINE + 438 * gen_cases.SHORT_LINE
    for time in ((0, 10, 17), (0, 300, 3), (1, 20, 600), (1, 400, 0)):
        assert run.when(run.clock(*time)) == time
    assert run.is_long(502) and not run.is_long(501)


def test_brief_frames():
    import gen_cases
    run = gen_cases.Run("timeline", trk_image.scene_parameters(1, 2), frames=3,
                        brief={0: (100, 200, 500), 1: (0, 150, 500)})
    assert [run.frame_start(k) for k in range(3)] == [100, 600, 1100]
    assert run.when(610) == (1, 0, 10)
    assert run.clock(1, 300) == run.clock(2, 0)
    assert run.clock(2, 1) == 1100 + gen_cases.LONG_LINE


def test_generated_cases():
    import gen_cases
    for builder in gen_cases.BUILDERS:
        gen_cases.generate(builder, compare=True)


if __name__ == "__main__":
    sys.exit(main())
