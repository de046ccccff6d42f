# -----------------------------------------------------------------------------
# remap.py   Remap table, sample addressing and request beats
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

GRID_WIDTH = 768
GRID_HEIGHT = 1024
NODE_COUNT = 33
TABLE_WORDS = 1536
COORD_WORDS = NODE_COUNT * NODE_COUNT
ATTR_BASE = COORD_WORDS
PATCH_WIDTH = 48
PATCH_HEIGHT = 64
MAX_WEIGHT = 32

# -----------------------------------------------------------------------------
# Table words
# -----------------------------------------------------------------------------


def coord_word(u0, v0, u1, v1):
    return (u0 & 0xFFFF) | (v0 & 0xFFFF) << 16 | (u1 & 0xFFFF) << 32 | (v1 & 0xFFFF) << 48


def attr_value(pair0_cam, pair1_cam, cam_a, cam_b, en_b, any_cam, weight):
    return (pair0_cam | pair1_cam << 2 | cam_a << 4 | cam_b << 6
            | en_b << 8 | any_cam << 9 | (weight & 63) << 10)


def attr_of(words, node):
    return (words[ATTR_BASE + node // 4] >> (16 * (node % 4))) & 0xFFFF


def set_attr(words, node, value):
    index = ATTR_BASE + node // 4
    shift = 16 * (node % 4)
    words[index] = (words[index] & ~(0xFFFF << shift)) | (value & 0xFFFF) << shift


class RemapTable:
    """Decoded node fields of a 1536-word table, as arrays indexed by node."""

    def __init__(self, words):
        if len(words) != TABLE_WORDS:
            raise ValueError("table must hold %d words" % TABLE_WORDS)
        self.words = [int(w) & (2**64 - 1) for w in words]
        coord = self.words[:COORD_WORDS]
        attrs = [attr_of(self.words, k) for k in range(COORD_WORDS)]
        self.pair_u = np.array([[w & 0xFFFF for w in coord],
                                [(w >> 32) & 0xFFFF for w in coord]], dtype=np.int64)
        self.pair_v = np.array([[(w >> 16) & 0xFFFF for w in coord],
                                [(w >> 48) & 0xFFFF for w in coord]], dtype=np.int64)
        attr = np.array(attrs, dtype=np.int64)
        self.attr = attr
        self.pair_cam = np.stack([attr & 3, (attr >> 2) & 3])
        self.cam_a = (attr >> 4) & 3
        self.cam_b = (attr >> 6) & 3
        self.en_b = (attr >> 8) & 1
        self.any_cam = (attr >> 9) & 1
        self.weight = (attr >> 10) & 63


# -----------------------------------------------------------------------------
# Interpolation
# -----------------------------------------------------------------------------

RECIPROCAL_3 = 174763


def interpolate(c00, c10, c01, c11, a, b):
    """Corner values to V/3072 rounded half up, with the divide by 3 as a multiply.

    Works on Python ints and on NumPy int64 arrays alike.
    """
    top = c00 * (48 - a) + c10 * a
    bottom = c01 * (48 - a) + c11 * a
    value = top * (64 - b) + bottom * b
    q = (value + 1536) >> 10
    return (q * RECIPROCAL_3) >> 19


def cell_info_word(sof, eol, fill, en_b, cam_b, cam_a, weight):
    return (sof << 13 | eol << 12 | fill << 11 | en_b << 10
            | cam_b << 8 | cam_a << 6 | weight)


# -----------------------------------------------------------------------------
# Vectorized cell and sample fields
# -----------------------------------------------------------------------------


@dataclass
class FrameFields:
    """Per cell arrays are (rows, 768); per sample arrays are (rows, 768, 4)."""
    cam_a: np.ndarray
    cam_b: np.ndarray
    en_b: np.ndarray
    any_cam: np.ndarray
    fill: np.ndarray
    table_error: np.ndarray
    weight: np.ndarray
    sof: np.ndarray
    eol: np.ndarray
    req_cam: list
    req_x: list
    req_y: list
    frac_u: list
    frac_v: list

    @property
    def rows(self):
        return self.cam_a.shape[0]

    def cell_info(self):
        return cell_info_word(self.sof.astype(np.int64), self.eol.astype(np.int64),
                              self.fill.astype(np.int64), self.en_b, self.cam_b,
                              self.cam_a, self.weight)


def _select_pairs(table, corners, cam):
    """Coordinates of each corner's pair for slot camera cam, plus a no-match flag."""
    error = np.zeros(cam.shape, dtype=bool)
    u_corner = []
    v_corner = []
    for node in corners:
        match0 = table.pair_cam[0][node] == cam
        match1 = table.pair_cam[1][node] == cam
        use1 = ~match0 & match1
        error |= ~match0 & ~match1
        u_corner.append(np.where(use1, table.pair_u[1][node], table.pair_u[0][node]))
        v_corner.append(np.where(use1, table.pair_v[1][node], table.pair_v[0][node]))
    return u_corner, v_corner, error


def frame_fields(table, rows):
    y = np.arange(rows, dtype=np.int64).reshape(rows, 1)
    x = np.arange(GRID_WIDTH, dtype=np.int64).reshape(1, GRID_WIDTH)
    m = (2 * x) // PATCH_WIDTH
    n = (2 * y) >> 6
    node = np.broadcast_to(NODE_COUNT * n + m, (rows, GRID_WIDTH))
    corners = (node, node + 1, node + NODE_COUNT, node + NODE_COUNT + 1)

    # patch descriptor from the top-left node
    cam_a = table.cam_a[node]
    cam_b = table.cam_b[node]
    en_b = table.en_b[node]
    any_cam = table.any_cam[node]

    u_a, v_a, error_a = _select_pairs(table, corners, cam_a)
    u_b, v_b, error_b = _select_pairs(table, corners, cam_b)
    slot_b_error = (en_b == 1) & error_b
    fill = (any_cam == 0) | error_a | slot_b_error
    table_error = (any_cam == 1) & (error_a | slot_b_error)

    # blend weight at sample 0
    a0 = 2 * x - PATCH_WIDTH * m
    b0 = (2 * y) & 63
    weights = [table.weight[c] for c in corners]
    weight = np.minimum(MAX_WEIGHT, interpolate(*weights, a0, b0))
    weight = np.where(en_b == 1, weight, MAX_WEIGHT)

    # per-sample coordinates
    ua, va, ub, vb = [], [], [], []
    for k in range(4):
        a = 2 * x + (k & 1) - PATCH_WIDTH * m
        b = (2 * y + (k >> 1)) & 63
        ua.append(interpolate(*u_a, a, b))
        va.append(interpolate(*v_a, a, b))
        ub.append(interpolate(*u_b, a, b))
        vb.append(interpolate(*v_b, a, b))
    ua, va, ub, vb = (np.stack(s, axis=-1) for s in (ua, va, ub, vb))

    # slot B off repeats slot A, fill cells request zeros
    en_b4 = (en_b == 1)[..., None]
    live = (~fill)[..., None]
    cam_a4 = np.broadcast_to(cam_a[..., None], ua.shape)
    cam_b4 = np.where(en_b4, cam_b[..., None], cam_a4)
    ub = np.where(en_b4, ub, ua)
    vb = np.where(en_b4, vb, va)
    req_cam = [np.where(live, cam_a4, 0), np.where(live, cam_b4, 0)]
    req_x = [np.where(live, ua >> 5, 0), np.where(live, ub >> 5, 0)]
    req_y = [np.where(live, va >> 5, 0), np.where(live, vb >> 5, 0)]
    frac_u = [np.where(live, ua & 31, 0), np.where(live, ub & 31, 0)]
    frac_v = [np.where(live, va & 31, 0), np.where(live, vb & 31, 0)]

    sof = np.zeros((rows, GRID_WIDTH), dtype=bool)
    sof[0, 0] = True
    eol = np.zeros((rows, GRID_WIDTH), dtype=bool)
    eol[:, GRID_WIDTH - 1] = True

    return FrameFields(cam_a=cam_a, cam_b=cam_b, en_b=en_b, any_cam=any_cam, fill=fill,
                       table_error=table_error, weight=weight, sof=sof, eol=eol,
                       req_cam=req_cam, req_x=req_x, req_y=req_y,
                       frac_u=frac_u, frac_v=frac_v)


# -----------------------------------------------------------------------------
# Plain per-sample path
# -----------------------------------------------------------------------------


def _node_fields(words, node):
    coord = words[node]
    attr = attr_of(words, node)
    pairs = ((attr & 3, coord & 0xFFFF, (coord >> 16) & 0xFFFF),
             ((attr >> 2) & 3, (coord >> 32) & 0xFFFF, (coord >> 48) & 0xFFFF))
    return attr, pairs


def _pair_for(pairs, cam):
    for pair_cam, u, v in pairs:
        if pair_cam == cam:
            return u, v
    return None


def sample_request(words, x, y, k):
    """One sample, straight from the table words: (cell fields, slot A, slot B).

    A slot is (camera, x, y, fu, fv) as requested on the port.
    """
    sx = 2 * x + (k & 1)
    sy = 2 * y + (k >> 1)
    m = sx // 48
    a = sx - 48 * m
    n = sy >> 6
    b = sy & 63
    nodes = [33 * n + m, 33 * n + m + 1, 33 * (n + 1) + m, 33 * (n + 1) + m + 1]
    fields = [_node_fields(words, node) for node in nodes]
    attr = fields[0][0]
    cam_a = (attr >> 4) & 3
    cam_b = (attr >> 6) & 3
    en_b = (attr >> 8) & 1
    any_cam = (attr >> 9) & 1

    slots = []
    errors = []
    for cam in (cam_a, cam_b):
        found = [_pair_for(pairs, cam) for _, pairs in fields]
        if any(p is None for p in found):
            errors.append(True)
            slots.append((cam, 0, 0, 0, 0))
            continue
        errors.append(False)
        u = _plain_interp([p[0] for p in found], a, b)
        v = _plain_interp([p[1] for p in found], a, b)
        slots.append((cam, u >> 5, v >> 5, u & 31, v & 31))

    fill = (not any_cam) or errors[0] or (en_b and errors[1])
    table_error = bool(any_cam) and (errors[0] or (en_b and errors[1]))

    # weight always taken at sample 0 of the cell
    cell_a = 2 * x - 48 * m
    cell_b = (2 * y) & 63
    weight = min(32, _plain_interp([(f[0] >> 10) & 63 for f in fields], cell_a, cell_b))
    if not en_b:
        weight = 32

    slot_a, slot_b = slots
    if not en_b:
        slot_b = slot_a
    if fill:
        slot_a = slot_b = (0, 0, 0, 0, 0)
    cell = dict(cam_a=cam_a, cam_b=cam_b, en_b=en_b, any_cam=any_cam, fill=int(fill),
                table_error=int(table_error), weight=weight)
    return cell, slot_a, slot_b


def _plain_interp(corners, a, b):
    c00, c10, c01, c11 = corners
    value = (c00 * (48 - a) + c10 * a) * (64 - b) + (c01 * (48 - a) + c11 * a) * b
    return (value + 1536) // 3072


# -----------------------------------------------------------------------------
# Request beats and weights FIFO entries
# -----------------------------------------------------------------------------


def request_beats(fields, lanes):
    """Request data and weights FIFO entry of every beat of a frame, in order."""
    if lanes not in (2, 3, 4):
        raise ValueError("LANES must be 2, 3 or 4")
    cells = fields.rows * GRID_WIDTH
    words = []
    fracs = []
    for slot in (0, 1):
        word = (fields.req_cam[slot] << 22 | fields.req_y[slot] << 11 | fields.req_x[slot])
        frac = fields.frac_v[slot] << 5 | fields.frac_u[slot]
        words.append([int(w) for w in word.reshape(-1)])
        fracs.append([int(f) for f in frac.reshape(-1)])
    info = [int(i) for i in fields.cell_info().reshape(-1)]

    beats = []
    base = 20 * lanes
    for beat in range(cells * 4 // lanes):
        first = lanes * beat
        phase = first % 4
        request = 0
        entry = 0
        for lane in range(lanes):
            sample = first + lane
            for slot in (0, 1):
                request |= words[slot][sample] << (24 * (2 * lane + slot))
                entry |= fracs[slot][sample] << (20 * lane + 10 * slot)
        cell = first // 4
        entry |= info[cell] << base
        if lanes == 3 and phase + lanes > 4:
            entry |= info[cell + 1] << (base + 14)
        entry |= phase << 94
        beats.append((request, entry))
    return beats
