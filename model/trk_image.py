"""Synthetic test scene shared with the testbench: value noise moving by a fixed motion a frame."""

import numpy as np

MASK32 = 0xFFFFFFFF
IMAGE_WIDTH = 640
IMAGE_HEIGHT = 480
# Noise level above which a pixel of the flat box is a dot
DOT_LEVEL = 200


def scene_parameters(seed_a, seed_b, mx=0, my=0, flat_box=(0, 0, 0, 0), dots=False):
    """flat_box is (x0, x1, y0, y1) in scene pixels; x0 = x1 means no flat box.

    The box is grey 128. With dots it has sparse pixels of 129, so that windows in it have a
    small but regular G.
    """
    return {"seed_a": seed_a & MASK32, "seed_b": seed_b & MASK32, "mx": mx, "my": my,
            "flat_box": tuple(flat_box), "dots": bool(dots)}


# Scalar reference

def mix32(h):
    h = (h * 0x9E3779B1) & MASK32
    h ^= h >> 15
    h = (h * 0x85EBCA77) & MASK32
    h ^= h >> 13
    return h


def lattice(seed, i, j):
    h = ((seed * 73856093) & MASK32) ^ (((i & MASK32) * 19349663) & MASK32) \
        ^ (((j & MASK32) * 83492791) & MASK32)
    return mix32(h) & 0xFF


def noise(seed, s, X, Y):
    a = s + 6
    size = 1 << a
    i, fx = X >> a, X & (size - 1)
    j, fy = Y >> a, Y & (size - 1)
    total = ((size - fx) * (size - fy) * lattice(seed, i, j)
             + fx * (size - fy) * lattice(seed, i + 1, j)
             + (size - fx) * fy * lattice(seed, i, j + 1)
             + fx * fy * lattice(seed, i + 1, j + 1))
    return total >> (2 * a)


def in_flat_box(params, X, Y):
    x0, x1, y0, y1 = params["flat_box"]
    return x0 <= (X >> 6) < x1 and y0 <= (Y >> 6) < y1


def scene_pixel(params, k, x, y):
    X = 64 * x - k * params["mx"]
    Y = 64 * y - k * params["my"]
    if in_flat_box(params, X, Y):
        return 128 + int(params["dots"] and noise(params["seed_a"], 2, X, Y) >= DOT_LEVEL)
    return (3 * noise(params["seed_a"], 4, X, Y) + noise(params["seed_b"], 2, X, Y)) >> 2


# Whole images

def _mix32_array(h):
    h = (h * np.uint64(0x9E3779B1)) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x85EBCA77)) & np.uint64(MASK32)
    h ^= h >> np.uint64(13)
    return h


def _noise_array(seed, s, X, Y):
    a = s + 6
    size = 1 << a
    i, fx = X >> a, X & (size - 1)
    j, fy = Y >> a, Y & (size - 1)
    i0, j0 = int(i.min()), int(j.min())
    columns = np.arange(i0, int(i.max()) + 2, dtype=np.int64)
    rows = np.arange(j0, int(j.max()) + 2, dtype=np.int64)
    column_hash = ((columns & MASK32) * 19349663) & MASK32
    row_hash = ((rows & MASK32) * 83492791) & MASK32
    seed_hash = (seed * 73856093) & MASK32
    h = (np.uint64(seed_hash) ^ column_hash.astype(np.uint64)[None, :]
         ^ row_hash.astype(np.uint64)[:, None])
    table = (_mix32_array(h) & np.uint64(0xFF)).astype(np.int64)
    ci = i - i0
    rj = j - j0
    total = ((size - fx) * (size - fy) * table[rj, ci]
             + fx * (size - fy) * table[rj, ci + 1]
             + (size - fx) * fy * table[rj + 1, ci]
             + fx * fy * table[rj + 1, ci + 1])
    return total >> (2 * a)


def scene_image(params, k):
    """Image k of the scene as a 480 x 640 uint8 array indexed [y][x]."""
    xs = np.arange(IMAGE_WIDTH, dtype=np.int64)
    ys = np.arange(IMAGE_HEIGHT, dtype=np.int64)
    X = np.broadcast_to(64 * xs[None, :] - k * params["mx"], (IMAGE_HEIGHT, IMAGE_WIDTH))
    Y = np.broadcast_to(64 * ys[:, None] - k * params["my"], (IMAGE_HEIGHT, IMAGE_WIDTH))
    image = (3 * _noise_array(params["seed_a"], 4, X, Y)
             + _noise_array(params["seed_b"], 2, X, Y)) >> 2
    x0, x1, y0, y1 = params["flat_box"]
    flat = ((X >> 6) >= x0) & ((X >> 6) < x1) & ((Y >> 6) >= y0) & ((Y >> 6) < y1)
    level = 128
    if params["dots"]:
        level = 128 + (_noise_array(params["seed_a"], 2, X, Y) >= DOT_LEVEL)
    image = np.where(flat, level, image)
    return image.astype(np.uint8)
