"""Bit-exact reference model of the Rybnikon-TRK tracking function and request handling."""

import os

# Keep numpy's math library to one thread, because the model only does small integer work.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

# Statuses
OK = 0
FB_REJECT = 1
LOW_TEXTURE = 2
BORDER = 3
OUT_OF_BAND = 4
LATE = 5
MISSING_ROW = 6
DUPLICATE = 7
NEW_TRACK = 8
NO_HISTORY = 9
INVALID = 10

STATUS_NAMES = ("OK", "FB_REJECT", "LOW_TEXTURE", "BORDER", "OUT_OF_BAND", "LATE",
                "MISSING_ROW", "DUPLICATE", "NEW_TRACK", "NO_HISTORY", "INVALID")

# Geometry
WIDTH = (640, 320, 160)
HEIGHT = (480, 240, 120)
HALF_RANGE = (192, 96, 48)
MAX_ROW_STEP = 384
TEMPLATE_SIZE = 10
FETCH_SIZE = 8

DEFAULT_CONFIG = {"limit": 10, "threshold": 2, "rejection": 64, "texture": 65536}


def bitlen(value):
    return int(value).bit_length()


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# Pyramid

def reduce_level(level):
    """One [1 2 1] filter and decimation step, edge pixels repeated."""
    source = np.asarray(level, dtype=np.int64)
    height, width = source.shape
    even = np.arange(0, width, 2)
    left = np.maximum(even - 1, 0)
    horizontal = source[:, left] + 2 * source[:, even] + source[:, even + 1]
    even = np.arange(0, height, 2)
    above = np.maximum(even - 1, 0)
    vertical = horizontal[above] + 2 * horizontal[even] + horizontal[even + 1]
    return ((vertical + 8) >> 4).astype(np.uint8)


def pyramid(image):
    level0 = np.asarray(image, dtype=np.uint8)
    level1 = reduce_level(level0)
    level2 = reduce_level(level1)
    return [level0, level1, level2]


# Sampling

def bilinear(top_left, top_right, bottom_left, bottom_right, fx, fy):
    """One 12-bit sample from the four source pixels I[y][x], I[y][x+1], I[y+1][x], I[y+1][x+1]."""
    top = (64 - fx) * top_left + fx * top_right
    bottom = (64 - fx) * bottom_left + fx * bottom_right
    return ((64 - fy) * top + fy * bottom + 128) >> 8


def window_origin(position, size):
    """Integer part and fraction of the first sample of a size x size window around position."""
    qx = position[0] - 32 * (size - 1)
    qy = position[1] - 32 * (size - 1)
    return qx >> 6, qy >> 6, qx & 63, qy & 63


def sample_window(image, position, size):
    """size x size bilinear samples (numpy int64, [j][i]) of a window that lies in the image."""
    bx, by, fx, fy = window_origin(position, size)
    source = np.asarray(image[by:by + size + 1, bx:bx + size + 1], dtype=np.int64)
    top = (64 - fx) * source[:-1, :-1] + fx * source[:-1, 1:]
    bottom = (64 - fx) * source[1:, :-1] + fx * source[1:, 1:]
    return ((64 - fy) * top + fy * bottom + 128) >> 8


def check_window(position, size, level, c):
    """OUT_OF_BAND, BORDER or None for a window of the given size at a level position."""
    middle = c >> level
    if not middle - HALF_RANGE[level] <= position[1] <= middle + HALF_RANGE[level]:
        return OUT_OF_BAND
    bx, by, _, _ = window_origin(position, size)
    if bx < 0 or by < 0 or bx + size > WIDTH[level] - 1 or by + size > HEIGHT[level] - 1:
        return BORDER
    return None


# Template and normal matrix

def template(image, position):
    """10 x 10 template T and the inner t, gx, gy (8 x 8), and G = (Gxx, Gyy, Gxy)."""
    samples = sample_window(image, position, TEMPLATE_SIZE)
    inner = samples[1:9, 1:9]
    gx = samples[1:9, 2:10] - samples[1:9, 0:8]
    gy = samples[2:10, 1:9] - samples[0:8, 1:9]
    gxx = int((gx * gx).sum())
    gyy = int((gy * gy).sum())
    gxy = int((gx * gy).sum())
    return samples, inner, gx, gy, (gxx, gyy, gxy)


# Reciprocal

def srt_reciprocal(d):
    """floor(2^31 / d) for 2^15 <= d < 2^16 by radix-2 SRT with on-the-fly conversion.

    The remainder is kept in units of 2^-16, so the divisor d/2^16 lies in [1/2, 1). We start
    from half the dividend 1/2 so that the first of the 17 digits carries weight 1, which the
    quotient needs when d = 2^15.
    """
    if not (1 << 15) <= d < (1 << 16):
        raise ValueError("divisor out of range: %d" % d)
    mask = (1 << 17) - 1
    remainder = 1 << 14
    quotient = 0
    quotient_minus = 0
    for _ in range(17):
        doubled = remainder << 1
        top = doubled >> 15
        if top >= 1:
            digit = 1
        elif top <= -2:
            digit = -1
        else:
            digit = 0
        remainder = doubled - digit * d
        if digit == 1:
            quotient, quotient_minus = (quotient << 1) | 1, quotient << 1
        elif digit == 0:
            quotient, quotient_minus = quotient << 1, (quotient_minus << 1) | 1
        else:
            quotient, quotient_minus = (quotient_minus << 1) | 1, quotient_minus << 1
        quotient &= mask
        quotient_minus &= mask
    return quotient_minus if remainder < 0 else quotient


# Solve

def setup(G, texture):
    Gxx, Gyy, Gxy = G
    s = max(0, bitlen(max(Gxx, Gyy)) - 15)
    gxx = Gxx >> s
    gyy = Gyy >> s
    gxy = Gxy >> s
    det = gxx * gyy - gxy * gxy
    low_texture = det < max(1, texture)
    k = d = R = 0
    if det >= 1:
        k = bitlen(det)
        d = (det << (32 - k)) >> 16
        R = srt_reciprocal(d)
    return {"s": s, "gxx": gxx, "gyy": gyy, "gxy": gxy, "det": det, "k": k, "d": d, "R": R,
            "low_texture": low_texture}


def delta(params, bx, by):
    s, k, R = params["s"], params["k"], params["R"]
    bx >>= s
    by >>= s
    nx = params["gyy"] * bx - params["gxy"] * by
    ny = params["gxx"] * by - params["gxy"] * bx
    if k <= 12:
        tx = saturate(nx << (12 - k), 20)
        ty = saturate(ny << (12 - k), 20)
    else:
        tx = saturate(nx >> (k - 12), 20)
        ty = saturate(ny >> (k - 12), 20)
    dx = min(255, max(-255, (tx * R) >> 20))
    dy = min(255, max(-255, (ty * R) >> 20))
    return dx, dy


def error_sums(search_image, position, inner, gx, gy):
    """b = (sum e gx, sum e gy) of one iteration at a level position."""
    error = sample_window(search_image, position, FETCH_SIZE) - inner
    return int((error * gx).sum()), int((error * gy).sum())


def normalized_config(config):
    merged = dict(DEFAULT_CONFIG)
    merged.update(config or {})
    limit = merged["limit"]
    merged["limit"] = 1 if limit == 0 else min(limit, 10)
    return merged


# Pass and track

def pass_(template_pyramid, search_pyramid, t0, s0, c, config, trace=None):
    """One pass from template position t0 and start s0 (level 0) -> (status, position, iterations).

    trace, when a list, collects one dict a level with the template position and the iterates,
    which the case generator uses to check what a run exercises.
    """
    config = normalized_config(config)
    limit = config["limit"]
    threshold = config["threshold"]
    iterations = 0
    position = previous_template = None
    for level in (2, 1, 0):
        template_at = (t0[0] >> level, t0[1] >> level)
        if level == 2:
            position = (s0[0] >> 2, s0[1] >> 2)
        else:
            position = (template_at[0] + 2 * (position[0] - previous_template[0]),
                        template_at[1] + 2 * (position[1] - previous_template[1]))
        record = {"level": level, "template": template_at, "start": position, "iterates": []}
        if trace is not None:
            trace.append(record)

        status = check_window(template_at, TEMPLATE_SIZE, level, c)
        if status is not None:
            return status, position, iterations
        _, inner, gx, gy, G = template(template_pyramid[level], template_at)
        params = setup(G, config["texture"])
        record["setup"] = params
        if params["low_texture"]:
            return LOW_TEXTURE, position, iterations
        status = check_window(position, FETCH_SIZE, level, c)
        if status is not None:
            return status, position, iterations

        count = 0
        while True:
            bx, by = error_sums(search_pyramid[level], position, inner, gx, gy)
            dx, dy = delta(params, bx, by)
            position = (position[0] - dx, position[1] - dy)
            record["iterates"].append((dx, dy, position))
            count += 1
            iterations += 1
            if (abs(dx) < threshold and abs(dy) < threshold) or count == limit:
                break
            status = check_window(position, FETCH_SIZE, level, c)
            if status is not None:
                return status, position, iterations
        previous_template = template_at
    return OK, position, iterations


def track(u, v, config, prev_pyramid, cur_pyramid, trace=None):
    """Forward and backward pass of one track -> (status, position, iterations).

    The position is the tracked one for OK and FB_REJECT and the prediction v otherwise.
    """
    config = normalized_config(config)
    if abs(v[1] - u[1]) > MAX_ROW_STEP:
        return OUT_OF_BAND, v, 0
    c = (u[1] + v[1]) >> 1
    forward = [] if trace is not None else None
    status, w, forward_iterations = pass_(prev_pyramid, cur_pyramid, u, v, c, config, forward)
    if trace is not None:
        trace["forward"] = forward
    if status != OK:
        return status, v, forward_iterations
    start = (w[0] - v[0] + u[0], w[1] - v[1] + u[1])
    backward = [] if trace is not None else None
    status, returned, backward_iterations = pass_(cur_pyramid, prev_pyramid, w, start, c, config,
                                                  backward)
    iterations = forward_iterations + backward_iterations
    if trace is not None:
        trace["backward"] = backward
        trace["returned"] = returned
    if status != OK:
        return status, v, iterations
    rejection = config["rejection"]
    if abs(returned[0] - u[0]) > rejection or abs(returned[1] - u[1]) > rejection:
        return FB_REJECT, w, iterations
    return OK, w, iterations


# Eligibility

def row_range(c, level):
    """Rows lo_L to hi_L that a track with midpoint c may read at a level, in both frames."""
    middle = c >> level
    lo = max(0, (middle - HALF_RANGE[level] - 288) >> 6)
    hi = min(HEIGHT[level] - 1, ((middle + HALF_RANGE[level] - 288) >> 6) + 10)
    return lo, hi


# Request and result words

TRACK, NEW, CONFIGURATION, RESERVED = range(4)
EMPTY, WAITING, TRACKED, LOST = range(4)


def request_word(kind, x=0, y=0, track_id=0, frame=0):
    return (kind << 62) | ((frame & 15) << 44) | ((track_id & 0x1FF) << 32) \
        | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def configuration_word(limit=10, threshold=2, rejection=64, texture=65536):
    return (CONFIGURATION << 62) | ((texture & 0xFFFFFF) << 32) | ((rejection & 0xFFFF) << 16) \
        | ((threshold & 0xFF) << 8) | (limit & 15)


def decode_request(word):
    return {"kind": (word >> 62) & 3, "x": word & 0xFFFF, "y": (word >> 16) & 0xFFFF,
            "id": (word >> 32) & 0x1FF, "frame": (word >> 44) & 15}


def decode_configuration(word):
    return {"limit": word & 15, "threshold": (word >> 8) & 0xFF,
            "rejection": (word >> 16) & 0xFFFF, "texture": (word >> 32) & 0xFFFFFF}


def result_word(x, y, track_id, frame, status, iterations):
    return ((iterations & 63) << 52) | ((status & 15) << 48) | ((frame & 15) << 44) \
        | ((track_id & 0x1FF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def decode_result(word):
    return {"x": word & 0xFFFF, "y": (word >> 16) & 0xFFFF, "id": (word >> 32) & 0x1FF,
            "frame": (word >> 44) & 15, "status": (word >> 48) & 15,
            "iterations": (word >> 52) & 63}


def late_form(word):
    """The LATE answer that a test accepts in place of an expected result word."""
    fields = decode_result(word)
    return result_word(fields["x"], fields["y"], fields["id"], fields["frame"], LATE, 0)


class Block:
    """Requests in acceptance order, with the track table, configuration and frame count.

    Nothing here depends on time. The caller says when a sensor frame starts, when the block
    is reset, and when a waiting track runs or is answered from the band state. Frames are
    counted in full here (-1 before the first one), and a request's 4-bit frame is placed
    within 7 frames ahead of or 8 frames behind the newest started frame.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: waiting and running tracks are lost with no result."""
        self.table = {}
        self.config = dict(DEFAULT_CONFIG)
        self.newest = -1
        self.waiting = {}

    def start_frame(self):
        """The next sensor frame starts. Returns the LATE results of tracks left waiting."""
        results = [self.answer(track_id, LATE) for track_id, job in list(self.waiting.items())
                   if job["absolute"] == self.newest]
        self.newest += 1
        return results

    def absolute(self, frame):
        distance = (frame - self.newest) & 15
        return self.newest + distance - (16 if distance >= 8 else 0)

    def entry(self, track_id, absolute):
        """The table entry of exactly this frame, or None."""
        entry = self.table.get(2 * track_id + (absolute & 1))
        return entry if entry is not None and entry[0] == absolute else None

    def has_history(self, track_id, absolute):
        entry = self.entry(track_id, absolute - 1)
        return entry is not None and entry[1] == TRACKED

    def request(self, word):
        """Accept one request word. Returns the results decided at acceptance."""
        fields = decode_request(word)
        kind, track_id, frame = fields["kind"], fields["id"], fields["frame"]
        position = (fields["x"], fields["y"])
        if kind == CONFIGURATION:
            self.config = normalized_config(decode_configuration(word))
            return []
        if kind == RESERVED:
            return [result_word(position[0], position[1], track_id, frame, INVALID, 0)]
        if track_id in self.waiting:
            return [result_word(position[0], position[1], track_id, frame, DUPLICATE, 0)]
        absolute = self.absolute(frame)
        if kind == NEW:
            self._write(track_id, absolute, TRACKED, position)
            return [result_word(position[0], position[1], track_id, frame, NEW_TRACK, 0)]

        if absolute < self.newest:
            status = LATE
        elif not self.has_history(track_id, absolute):
            status = NO_HISTORY
        else:
            entry = self.entry(track_id, absolute - 1)
            previous = (entry[2], entry[3])
            if abs(position[1] - previous[1]) > MAX_ROW_STEP:
                status = OUT_OF_BAND
            else:
                self.waiting[track_id] = {"id": track_id, "frame": frame, "absolute": absolute,
                                          "u": previous, "v": position,
                                          "c": (previous[1] + position[1]) >> 1,
                                          "config": dict(self.config)}
                self._write(track_id, absolute, WAITING, position)
                return []

        # An answer at acceptance loses the entry of its own frame only, so an entry of
        # another frame with the same parity stays history for the frame after it.
        if self.entry(track_id, absolute) is not None:
            self._write(track_id, absolute, LOST, position)
        return [result_word(position[0], position[1], track_id, frame, status, 0)]

    def waiting_for(self, frame):
        return [job for job in self.waiting.values() if job["frame"] == frame & 15]

    def run(self, track_id, prev_pyramid, cur_pyramid, trace=None):
        """Track a waiting track on the images of its frame. Returns its result word."""
        job = self.waiting.pop(track_id)
        status, position, iterations = track(job["u"], job["v"], job["config"], prev_pyramid,
                                             cur_pyramid, trace)
        state = TRACKED if status == OK else LOST
        self._write(track_id, job["absolute"], state, position)
        return result_word(position[0], position[1], track_id, job["frame"], status, iterations)

    def answer(self, track_id, status):
        """Answer a waiting track from the band state (LATE or MISSING_ROW), without tracking."""
        job = self.waiting.pop(track_id)
        self._write(track_id, job["absolute"], LOST, job["v"])
        return result_word(job["v"][0], job["v"][1], track_id, job["frame"], status, 0)

    def _write(self, track_id, absolute, state, position):
        self.table[2 * track_id + (absolute & 1)] = (absolute, state, position[0], position[1])
