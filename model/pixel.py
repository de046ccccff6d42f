# -----------------------------------------------------------------------------
# pixel.py   Test image, sampling lanes and reduction
# -----------------------------------------------------------------------------

import numpy as np

from remap import sample_request

CHANNELS = 3
CAMERAS = 4
GAIN_ONE = 1024
CAMERA_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
PAIR_INDEX = {pair: index for index, pair in enumerate(CAMERA_PAIRS)}

# -----------------------------------------------------------------------------
# Test image
# -----------------------------------------------------------------------------


def pixel(cam, x, y):
    """Camera image value (Y, Cb, Cr) at integer source point (x, y)."""
    stripe = ((x >> 4) & 7) == 3
    base = 160 + ((x + 2 * y) & 127) + 480 * stripe
    luma = np.minimum(1023, (base * (8 + cam)) >> 3)
    cb = (448 + ((x ^ y) & 63) + 16 * cam) & 1023
    cr = (384 + ((y >> 1) & 255) + 8 * cam) & 1023
    return luma, cb, cr


def pixel_plain(cam, x, y):
    base = 160 + ((x + 2 * y) & 127) + (480 if ((x >> 4) & 7) == 3 else 0)
    luma = min(1023, (base * (8 + cam)) >> 3)
    cb = (448 + ((x ^ y) & 63) + 16 * cam) & 1023
    cr = (384 + ((y >> 1) & 255) + 8 * cam) & 1023
    return luma, cb, cr


def pack_pixel(luma, cb, cr):
    return luma << 20 | cb << 10 | cr


# -----------------------------------------------------------------------------
# Lane arithmetic
# -----------------------------------------------------------------------------


def lerp5(p0, p1, fraction):
    return (p0 * (32 - fraction) + p1 * fraction + 16) >> 5


def bilinear(p00, p01, p10, p11, fu, fv):
    return lerp5(lerp5(p00, p01, fu), lerp5(p10, p11, fu), fv)


def apply_gain(value, gain):
    return np.minimum(1023, (value * gain + 512) >> 10)


def blend(value_a, value_b, weight):
    return (value_a * weight + value_b * (32 - weight) + 16) >> 5


def reduce4(s0, s1, s2, s3):
    return (s0 + s1 + s2 + s3 + 2) >> 2


# -----------------------------------------------------------------------------
# Vectorized frame datapath
# -----------------------------------------------------------------------------


def slot_values(fields, slot):
    """R4 values of one slot, shape (rows, 768, 4, 3)."""
    cam = fields.req_cam[slot]
    x = fields.req_x[slot]
    y = fields.req_y[slot]
    fu = fields.frac_u[slot]
    fv = fields.frac_v[slot]
    p00 = pixel(cam, x, y)
    p01 = pixel(cam, x + 1, y)
    p10 = pixel(cam, x, y + 1)
    p11 = pixel(cam, x + 1, y + 1)
    channels = [bilinear(p00[ch], p01[ch], p10[ch], p11[ch], fu, fv) for ch in range(CHANNELS)]
    return np.stack(channels, axis=-1)


def frame_cells(fields, gains, blend_enabled, fill_colour):
    """BEV cells of a frame and the R4 values of both slots.

    Returns (luma, cb, cr) arrays of shape (rows, 768) and the R4 arrays.
    """
    gain_table = np.array(gains, dtype=np.int64).reshape(CAMERAS, CHANNELS)
    r4_a = slot_values(fields, 0)
    r4_b = slot_values(fields, 1)
    gain_a = gain_table[fields.cam_a][:, :, None, :]
    gain_b = gain_table[fields.cam_b][:, :, None, :]
    g_a = apply_gain(r4_a, gain_a)
    g_b = apply_gain(r4_b, gain_b)
    weight = fields.weight if blend_enabled else np.full_like(fields.weight, 32)
    out = blend(g_a, g_b, weight[:, :, None, None])
    cell = reduce4(out[:, :, 0], out[:, :, 1], out[:, :, 2], out[:, :, 3])

    fill_values = np.array([(fill_colour >> 20) & 1023, (fill_colour >> 10) & 1023,
                            fill_colour & 1023], dtype=np.int64)
    cell = np.where(fields.fill[..., None], fill_values, cell)
    return cell, r4_a, r4_b


def bev_words(fields, cell):
    return (fields.sof.astype(np.int64) << 31 | fields.eol.astype(np.int64) << 30
            | cell[..., 0] << 20 | cell[..., 1] << 10 | cell[..., 2])


def gain_sums(fields, r4_a, r4_b):
    """Overlap sums S[pair][camera][channel], by camera and not by slot."""
    sums = np.zeros((len(CAMERA_PAIRS), CAMERAS, CHANNELS), dtype=np.int64)
    overlap = (fields.en_b == 1) & ~fields.fill & (fields.cam_a != fields.cam_b)
    if not overlap.any():
        return sums
    cam_a = fields.cam_a[overlap]
    cam_b = fields.cam_b[overlap]
    sum_a = r4_a[overlap].sum(axis=1)
    sum_b = r4_b[overlap].sum(axis=1)
    a_is_low = (cam_a < cam_b)[:, None]
    low_sum = np.where(a_is_low, sum_a, sum_b)
    high_sum = np.where(a_is_low, sum_b, sum_a)
    low = np.minimum(cam_a, cam_b)
    high = np.maximum(cam_a, cam_b)
    for index, (lo, hi) in enumerate(CAMERA_PAIRS):
        match = (low == lo) & (high == hi)
        sums[index, lo] = low_sum[match].sum(axis=0)
        sums[index, hi] = high_sum[match].sum(axis=0)
    if sums.max() >= 2**32:
        raise OverflowError("overlap sum exceeds 32 bits")
    return sums


# -----------------------------------------------------------------------------
# Plain per-cell path
# -----------------------------------------------------------------------------


def cell_plain(words, x, y, gains, blend_enabled, fill_colour):
    """One BEV cell from the table words, one sample at a time.

    Returns ((Y, Cb, Cr), cell fields, list of (r4 slot A, r4 slot B) per sample).
    """
    outputs = []
    taps = []
    cell = None
    for k in range(4):
        cell, slot_a, slot_b = sample_request(words, x, y, k)
        weight = cell["weight"] if blend_enabled else 32
        results = []
        for slot, cam in ((slot_a, cell["cam_a"]), (slot_b, cell["cam_b"])):
            _, sx, sy, fu, fv = slot
            req_cam = slot[0]
            p00 = pixel_plain(req_cam, sx, sy)
            p01 = pixel_plain(req_cam, sx + 1, sy)
            p10 = pixel_plain(req_cam, sx, sy + 1)
            p11 = pixel_plain(req_cam, sx + 1, sy + 1)
            r4 = []
            gained = []
            for ch in range(CHANNELS):
                h0 = (p00[ch] * (32 - fu) + p01[ch] * fu + 16) >> 5
                h1 = (p10[ch] * (32 - fu) + p11[ch] * fu + 16) >> 5
                r = (h0 * (32 - fv) + h1 * fv + 16) >> 5
                r4.append(r)
                gained.append(min(1023, (r * gains[3 * cam + ch] + 512) >> 10))
            results.append((r4, gained))
        taps.append((results[0][0], results[1][0]))
        outputs.append([(results[0][1][ch] * weight + results[1][1][ch] * (32 - weight) + 16) >> 5
                        for ch in range(CHANNELS)])
    if cell["fill"]:
        value = ((fill_colour >> 20) & 1023, (fill_colour >> 10) & 1023, fill_colour & 1023)
    else:
        value = tuple((sum(o[ch] for o in outputs) + 2) >> 2 for ch in range(CHANNELS))
    return value, cell, taps


def pair_of(cam_a, cam_b):
    return PAIR_INDEX[(min(cam_a, cam_b), max(cam_a, cam_b))]
