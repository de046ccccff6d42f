#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py   Test tables and expected results for the testbench
# -----------------------------------------------------------------------------

import argparse
import contextlib
import math
import os
import random
import shutil
import sys

import numpy as np

import evidence
import hepatica_model as hm
import pixel
import remap

PATCHES = 32
IMAGE_WIDTH = 1920
IMAGE_HEIGHT = 1080
U_LIMIT = (IMAGE_WIDTH - 2) * 32 + 31
V_LIMIT = (IMAGE_HEIGHT - 2) * 32 + 31

# -----------------------------------------------------------------------------
# Patch map of T_MAIN
# -----------------------------------------------------------------------------
# Cameras: 0 front, 1 left, 2 right, 3 rear. A patch is (slot A, slot B, slot B
# enable), or None for fill. Patch row 0 is reached by the short frames of every
# case, so it carries the special patterns. Row 1 copies it where the cameras of
# row 2 allow.

FILL = None

TEST_ROW = [
    FILL, FILL,
    (1, 0, 0), (1, 0, 1), (0, 1, 1), (0, 0, 0), (0, 2, 1), (2, 0, 0),
    (3, 0, 0), (3, 2, 1), (2, 3, 1), (2, 3, 0),
    FILL,
    (0, 0, 0), (0, 1, 1), (1, 0, 0), (1, 0, 1), (0, 0, 0), (0, 3, 1), (3, 0, 0),
    (0, 0, 0), (1, 0, 0), (1, 2, 1), (2, 1, 1), (2, 0, 0), (2, 0, 1),
    (0, 0, 0), (0, 3, 0), (3, 0, 0), (3, 1, 1), (1, 0, 0),
    FILL,
]

# slot A blend weight of nodes in node rows 0 and 1 (others 32)
TEST_WEIGHTS = {
    0: {3: 32, 4: 16, 5: 32, 6: 32, 7: 0, 9: 40, 10: 16, 11: 32, 14: 20, 15: 20,
        16: 32, 17: 0, 18: 32, 19: 8, 22: 32, 23: 16, 24: 32, 25: 63, 26: 0,
        29: 32, 30: 12},
    1: {3: 32, 4: 16, 5: 32, 6: 32, 7: 0, 9: 24, 10: 16, 11: 48, 14: 8, 15: 30,
        16: 24, 17: 4, 18: 32, 19: 8, 22: 32, 23: 16, 24: 32, 25: 50, 26: 10,
        29: 0, 30: 63},
}


def surround_patch(m, n):
    """Plausible surround layout of patch rows 2 to 31."""
    front = 2 <= n <= 11 and 7 <= m <= 24
    rear = 23 <= n <= 31 and 7 <= m <= 24
    left = m <= 10
    right = m >= 21
    ends = [cam for cam, seen in ((0, front), (3, rear)) if seen]
    sides = [cam for cam, seen in ((1, left), (2, right)) if seen]
    cams = ends + sides
    if not cams:
        return FILL
    if len(cams) == 1:
        return (cams[0], 0, 0)
    return (cams[0], cams[1], 1)


def surround_weight(m):
    if 7 <= m <= 11:
        return 8 * (m - 7)
    if 21 <= m <= 25:
        return 32 - 8 * (m - 21)
    return 32


def used_cameras(patch):
    if patch is FILL:
        return set()
    cam_a, cam_b, en_b = patch
    return {cam_a, cam_b} if en_b else {cam_a}


def node_cameras(patches, m, n):
    cams = set()
    for pm in (m - 1, m):
        for pn in (n - 1, n):
            if 0 <= pm < PATCHES and 0 <= pn < PATCHES:
                cams |= used_cameras(patches.get((pm, pn), FILL))
    return cams


def patch_map():
    patches = {}
    for n in range(2, PATCHES):
        for m in range(PATCHES):
            patches[(m, n)] = surround_patch(m, n)
    for m in range(PATCHES):
        patches[(m, 0)] = TEST_ROW[m]

    # row 1 copies row 0 unless a corner would see three cameras
    for m in range(PATCHES):
        patches[(m, 1)] = TEST_ROW[m]
        if any(len(node_cameras(patches, cm, cn)) > 2
               for cm in (m, m + 1) for cn in (1, 2)):
            patches[(m, 1)] = FILL
    return patches


# -----------------------------------------------------------------------------
# Camera mappings
# -----------------------------------------------------------------------------
# Node rows 0 and 1 use a folded linear mapping per camera, so that one node can
# hold far-apart columns of two cameras (camera 0 near column 1880 at node 20 of
# row 0, camera 1 near column 100 at node 21). Other nodes use a wide-angle
# projection from the camera's position on the truck.

FOLD_OFFSET = {0: 816.0, 1: 2787.2, 2: 300.0, 3: 1200.0}
FOLD_SLOPE = 2.2

CAMERA_POSE = {
    0: ((384.0, 420.0), (0.0, -1.0), (1.0, 0.0)),
    1: ((330.0, 544.0), (-1.0, 0.0), (0.0, -1.0)),
    2: ((438.0, 544.0), (1.0, 0.0), (0.0, 1.0)),
    3: ((384.0, 690.0), (0.0, 1.0), (-1.0, 0.0)),
}
CAMERA_HEIGHT = 60.0


def fold(t):
    t %= 3804.0
    return 3804.0 - t if t > 1902.0 else t


def source_point(cam, m, n):
    cell_x = 24.0 * m
    cell_y = 32.0 * n
    if n <= 1:
        u = 8.0 + fold(FOLD_OFFSET[cam] + FOLD_SLOPE * cell_x)
        v = 120.0 + 220.0 * cam + 1.25 * cell_y + 0.15 * cell_x
    else:
        (cx, cy), (fx, fy), (rx, ry) = CAMERA_POSE[cam]
        depth = max(1.0, (cell_x - cx) * fx + (cell_y - cy) * fy)
        lateral = (cell_x - cx) * rx + (cell_y - cy) * ry
        u = 960.0 + 600.0 * math.atan2(lateral, depth)
        v = 1075.0 - 640.0 * math.atan2(depth, CAMERA_HEIGHT) * 2.0 / math.pi
    uq = min(U_LIMIT, max(0, int(round(u * 32.0))))
    vq = min(V_LIMIT, max(0, int(round(v * 32.0))))
    return uq, vq


# -----------------------------------------------------------------------------
# Table builder
# -----------------------------------------------------------------------------


DECOY_SHIFT = 7 * 32 + 9


def build_table(patches):
    words = [0] * remap.TABLE_WORDS
    for n in range(remap.NODE_COUNT):
        for m in range(remap.NODE_COUNT):
            node = remap.NODE_COUNT * n + m
            cams = sorted(node_cameras(patches, m, n))
            if len(cams) > 2:
                raise ValueError("node (%d, %d) borders cameras %s" % (m, n, cams))
            if not cams:
                pair_cams = [0, 0]
                points = [(0, 0), (0, 0)]
            elif len(cams) == 1 and (m + 2 * n) % 3 == 0:
                # both pairs on one camera: pair 0 must win over the decoy in pair 1
                pair_cams = cams * 2
                u, v = source_point(cams[0], m, n)
                points = [(u, v), (max(0, u - DECOY_SHIFT), max(0, v - DECOY_SHIFT))]
            else:
                if len(cams) == 1:
                    cams.append((cams[0] + 2) % 4)
                if (m + n) % 2:
                    cams.reverse()
                pair_cams = cams
                points = [source_point(cam, m, n) for cam in cams]
            words[node] = remap.coord_word(points[0][0], points[0][1],
                                           points[1][0], points[1][1])

            if n <= 1:
                weight = TEST_WEIGHTS[n].get(m, 32)
            else:
                weight = surround_weight(m)
            patch = patches.get((m, n), FILL) if m < PATCHES and n < PATCHES else FILL
            if patch is FILL:
                cam_a, cam_b, en_b, any_cam = 0, 0, 0, 0
            else:
                cam_a, cam_b, en_b = patch
                any_cam = 1
            remap.set_attr(words, node, remap.attr_value(pair_cams[0], pair_cams[1], cam_a,
                                                         cam_b, en_b, any_cam, weight))
    return words


def drop_pair(words, m, n, cam, replacement):
    """Retag the pair of camera cam at node (m, n) as another camera."""
    node = remap.NODE_COUNT * n + m
    attr = remap.attr_of(words, node)
    if attr & 3 == cam:
        attr = (attr & ~3) | replacement
    elif (attr >> 2) & 3 == cam:
        attr = (attr & ~12) | replacement << 2
    else:
        raise ValueError("node (%d, %d) has no pair of camera %d" % (m, n, cam))
    remap.set_attr(words, node, attr)


def table_main():
    return build_table(patch_map())


def table_error_variant():
    """T_MAIN with corners that lack a slot camera in patch row 0."""
    words = table_main()
    drop_pair(words, 10, 1, 3, 1)      # patch 9 slot A, patch 10 slot B
    drop_pair(words, 15, 0, 0, 2)      # patch 14 slot A
    drop_pair(words, 23, 1, 2, 3)      # patch 22 slot B, patch 23 slot A
    return words


def check_table(words, expect_error):
    """Every live quad lies inside the camera image, over the full grid."""
    fields = remap.frame_fields(remap.RemapTable(words), remap.GRID_HEIGHT)
    live = np.broadcast_to(~fields.fill[..., None], fields.req_x[0].shape)
    for slot in (0, 1):
        if (fields.req_x[slot][live] > IMAGE_WIDTH - 2).any():
            raise ValueError("quad beyond column %d" % (IMAGE_WIDTH - 1))
        if (fields.req_y[slot][live] > IMAGE_HEIGHT - 2).any():
            raise ValueError("quad beyond row %d" % (IMAGE_HEIGHT - 1))
    if bool(fields.table_error.any()) != expect_error:
        raise ValueError("table error flag is %s" % bool(fields.table_error.any()))


# -----------------------------------------------------------------------------
# Camera images
# -----------------------------------------------------------------------------
# Image 0 is the test image of the model. Its Cr depends on the row alone and
# neighbouring pixels differ by little, so image 1 gives every channel of every
# pixel a hashed 10-bit value. That drives the bilinear, gain and blend
# arithmetic with unrelated corner values over the whole range.

WORD_MASK = 0xFFFF_FFFF


def noise_pixel(cam, x, y):
    """Image 1 value (Y, Cb, Cr) at integer source point (x, y); ints or arrays."""
    values = []
    for ch in range(pixel.CHANNELS):
        h = (x * 40503 + y * 54059 + cam * 7919 + ch * 104729) & WORD_MASK
        h ^= h >> 15
        h = (h * 0x2C1B_3C6D) & WORD_MASK
        h ^= h >> 12
        values.append((h >> 8) & 1023)
    return tuple(values)


IMAGES = {0: pixel.pixel, 1: noise_pixel}


@contextlib.contextmanager
def camera_image(image):
    """Let the model's sampling lanes read the given image."""
    model_image = pixel.pixel
    pixel.pixel = IMAGES[image]
    try:
        yield
    finally:
        pixel.pixel = model_image


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------


def speed_word(rows_per_frame):
    return int(round(rows_per_frame * 256)) & 0xFFFF


def yaw_word(value):
    return int(round(value * 4096)) & 0xFFFF


def scattered_coordinates(seed):
    """Table writes that give node rows 0 and 1 random coordinates in every pair.

    The camera tags stay, so the patches keep their cameras, but the slots of an
    overlap get unrelated slopes and every fraction occurs.
    """
    draw = random.Random(seed)
    writes = []
    for n in (0, 1):
        for m in range(remap.NODE_COUNT):
            word = remap.coord_word(draw.randint(0, U_LIMIT), draw.randint(0, V_LIMIT),
                                    draw.randint(0, U_LIMIT), draw.randint(0, V_LIMIT))
            address = 8 * (remap.NODE_COUNT * n + m)
            writes += [(address, word & 0xFFFF_FFFF), (address + 4, word >> 32)]
    return writes


# Seeds of frame 5 of case gains, one per camera and channel, from 515 to 4095.
# Every seed is odd, so r * g takes every residue modulo 1024 as r varies, and
# 3 modulo 4, which reaches carries in the gain product that even gains do not.
NOISE_SEEDS = [1023, 2047, 767, 1531, 1279, 3071, 4095, 515, 1027, 1795, 2559, 895]

# Seeds of frame 7, far from the gains that the sums lead to, so that a single
# iteration leaves them unconverged and a second one would move them again
FAR_SEEDS = [512, 3000, 700, 2800, 900, 2600, 3400, 600, 2200, 1000, 3800, 400]


# Case tall. Frame 0 of 16 bands ends at BEV row 255, in patch row 7, so it
# reads node rows 0 to 8 and crosses six patch rows of the surround layout.
# Frame 1 is short, so that the run stays within the time of the sign-off bench.
TALL_BANDS = 16
TALL_SECOND_BANDS = 2
TALL_LAST_NODE_ROW = 8
PATCH_CELL_ROWS = remap.PATCH_HEIGHT // 2
CELLS_PER_BAND = remap.GRID_WIDTH * evidence.BAND_ROWS


def case_list():
    main = table_main()
    seed_index = 3 * 3 + 0
    return {
        "main": dict(table=main, frames=[[(hm.FRAME_BANDS, 2)]]),
        "gains": dict(table=main, images=[0, 0, 0, 0, 0, 1, 1, 1], frames=[
            [(hm.FRAME_BANDS, 1), (hm.GAIN_CTRL, 0x108)],
            [],
            [(hm.GAIN_SEED + 4 * seed_index, 1536)],
            [],
            [],
            [(hm.GAIN_SEED + 4 * i, seed) for i, seed in enumerate(NOISE_SEEDS)]
            + [(hm.GAIN_CTRL, 0xF0F)] + scattered_coordinates(5),
            [],
            [(hm.GAIN_SEED + 4 * i, seed) for i, seed in enumerate(FAR_SEEDS)]
            + [(hm.GAIN_CTRL, 0x001)],
        ]),
        # Base rows 47, 15, 13 and 16 put the observed rows into every grid
        # macro. Base columns 9 and 3 leave one and three cells in the last
        # physical word of each row. Base column 6 leaves two cells in the
        # first word, and frame 3 reads them back as logical columns 3 and 4.
        # The move of -35 rows in frame 4 brings the rows that hold frame 0's
        # evidence round into the entering rows, which must read as zero.
        "evidence": dict(table=main, frames=[
            [(hm.FRAME_BANDS, 2), (hm.DECAY, 0xE0),
             (hm.ODO_SPEED, speed_word(-25.625)), (hm.ODO_YAW, yaw_word(-0.03125))],
            [(hm.ODO_SPEED, speed_word(-36.5)), (hm.ODO_YAW, yaw_word(-0.375))],
            [(hm.ODO_SPEED, speed_word(23.6875)), (hm.ODO_YAW, yaw_word(-0.5625))],
            [(hm.ODO_SPEED, speed_word(4.6875)), (hm.ODO_YAW, yaw_word(-0.25))],
            [(hm.ODO_SPEED, speed_word(-60.0)), (hm.ODO_YAW, yaw_word(0.125))],
        ]),
        "tblerr": dict(table=table_error_variant(), frames=[
            [(hm.FRAME_BANDS, 1), (hm.FILL, 900 << 20 | 100 << 10 | 800)],
        ]),
        # Frame 0 rolls by 14 rows, so its 16 observed rows fill physical rows
        # 14 to 29 in two grid macros. Frame 1 rolls by 10 rows and 3 columns
        # over them, and its flush decays the four rows beyond its own two.
        "tall": dict(table=main, frames=[
            [(hm.FRAME_BANDS, TALL_BANDS), (hm.DECAY, 0xC8),
             (hm.ODO_SPEED, speed_word(22.5)), (hm.ODO_YAW, yaw_word(-0.25))],
            [(hm.FRAME_BANDS, TALL_SECOND_BANDS),
             (hm.ODO_SPEED, speed_word(3.25)), (hm.ODO_YAW, yaw_word(2.25))],
        ]),
    }


# -----------------------------------------------------------------------------
# Full-frame case
# -----------------------------------------------------------------------------
# Frames of 64 bands reach every node row and patch row of T_MAIN and observe
# every evidence row. Their files come to about 21 MB, so this case is not
# committed. It is written into the build folder when the full-frame run needs it.

FULL_FRAME_CELLS = remap.GRID_WIDTH * remap.GRID_HEIGHT


def frame_case():
    """Three full frames from reset, each one depending on the one before."""
    return dict(table=table_main(), images=[0, 0, 1], frames=[
        [(hm.DECAY, 0xD0), (hm.ODO_SPEED, speed_word(10.5)), (hm.ODO_YAW, yaw_word(0.25))],
        [],
        [(hm.ODO_SPEED, speed_word(-30.25)), (hm.ODO_YAW, yaw_word(1.5))],
    ])


def corrupt_copy(source, target, frame, cell, word):
    """Copy a case with one expected BEV cell and one evidence word of a frame changed."""
    shutil.copytree(source, target)
    for name, line, flip in (("bev_%d.hex" % frame, cell, 1 << 20),
                             ("ev_%d.hex" % frame, word, 1)):
        path = os.path.join(target, name)
        with open(path) as handle:
            lines = handle.read().split()
        if not 0 <= line < len(lines):
            raise ValueError("%s has no line %d" % (path, line + 1))
        width = len(lines[line])
        lines[line] = "%0*X" % (width, int(lines[line], 16) ^ flip)
        write_lines(path, lines)
    print("%s: BEV cell %d (luma bit 0) and evidence word %d (bit 0) of frame %d changed"
          % (target, cell, word, frame))


def grid_macros(model, cells_before, valid_before, result):
    """Grid macros that take observations, and that give back earlier evidence."""
    grid = model.grid
    bands = model.regs[hm.FRAME_BANDS]
    rows = np.arange(evidence.EV_ROWS)
    physical = (rows + grid.base_row) % evidence.EV_ROWS

    observed = evidence.observations(result.luma, result.fill, bands).any(axis=1)
    observed_macros = {int(p) // 16 for p in physical[observed]}

    # old values that the band updates read, after the roll
    valid = valid_before.copy()
    valid[physical[evidence.entering(result.moves[0], evidence.EV_ROWS)]] = False
    columns = (np.arange(evidence.EV_COLS) + grid.base_col) % evidence.EV_COLS
    staying = ~evidence.entering(result.moves[1], evidence.EV_COLS)
    read_macros = set()
    for p in physical:
        if valid[p] and cells_before[p, columns[staying]].any():
            read_macros.add(int(p) // 16)
    return sorted(observed_macros), sorted(read_macros)


def hidden_evidence(grid, cells_before, valid_before, moves):
    """Earlier evidence in the rows and the columns that enter with a roll.

    The roll has been applied to grid. Returns the sums of the valid old cells
    that the entering rows and columns must not show, as (rows, columns).
    """
    rows_in = evidence.entering(moves[0], evidence.EV_ROWS)
    physical_rows = (np.arange(evidence.EV_ROWS)[rows_in] + grid.base_row) % evidence.EV_ROWS
    rows = sum(int(cells_before[p].sum()) for p in physical_rows if valid_before[p])
    columns_in = evidence.entering(moves[1], evidence.EV_COLS)
    physical_columns = (np.arange(evidence.EV_COLS)[columns_in] + grid.base_col) % evidence.EV_COLS
    columns = sum(int(cells_before[p, physical_columns].sum())
                  for p in range(evidence.EV_ROWS) if valid_before[p])
    return rows, columns


def flushed_evidence(grid, cells_before, valid_before, moves, bands):
    """Rows beyond the frame that hold earlier evidence, which the flush decays."""
    rows_in = evidence.entering(moves[0], evidence.EV_ROWS)
    columns = (np.arange(evidence.EV_COLS) + grid.base_col) % evidence.EV_COLS
    staying = ~evidence.entering(moves[1], evidence.EV_COLS)
    count = 0
    for row in range(bands, evidence.EV_ROWS):
        physical = (row + grid.base_row) % evidence.EV_ROWS
        if not rows_in[row] and valid_before[physical] and \
                cells_before[physical, columns[staying]].any():
            count += 1
    return count


def frame_geometry(fields):
    """Patch rows with a camera, the last node row read, and vertical camera changes.

    A change is counted at the first cell row of each patch row from 2 on, where
    a cell's slot A camera or fill differs from the cell one patch row above.
    """
    rows = fields.rows
    patch_rows = sorted({y // PATCH_CELL_ROWS for y in range(rows)
                         if not fields.fill[y].all()})
    last_node_row = (rows - 1) // PATCH_CELL_ROWS + 1
    changes = 0
    for y in range(2 * PATCH_CELL_ROWS, rows, PATCH_CELL_ROWS):
        above = y - PATCH_CELL_ROWS
        fill_change = fields.fill[y] != fields.fill[above]
        camera_change = (fields.cam_a[y] != fields.cam_a[above]) & ~fields.fill[y] \
            & ~fields.fill[above]
        changes += int((fill_change | camera_change).sum())
    return patch_rows, last_node_row, changes


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def run_case(name, case, out_dir):
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    model = hm.HepaticaModel(case["table"])
    write_lines(os.path.join(folder, "table.hex"), ["%016X" % w for w in case["table"]])

    cells = []
    summary = []
    images = case.get("images", [0] * len(case["frames"]))
    for frame, writes in enumerate(case["frames"]):
        for address, data in writes:
            if model.write(address, data) != hm.OKAY:
                raise ValueError("write to 0x%04X refused" % address)
        lines = []
        for address, data in writes:
            lines += ["%08X" % address, "%08X" % data]
        write_lines(os.path.join(folder, "regs_%d.hex" % frame), lines + ["FFFFFFFF"])

        blend_used = model.blend_en
        cells_before = model.grid.cells.copy()
        valid_before = model.grid.row_valid.copy()
        with camera_image(images[frame]):
            result = model.run_frame()
        observed_macros, read_macros = grid_macros(model, cells_before, valid_before, result)
        hidden = hidden_evidence(model.grid, cells_before, valid_before, result.moves)
        flushed = flushed_evidence(model.grid, cells_before, valid_before, result.moves,
                                   model.regs[hm.FRAME_BANDS])
        patch_rows, last_node_row, camera_changes = frame_geometry(result.fields)
        cells.append(len(result.bev))
        write_lines(os.path.join(folder, "bev_%d.hex" % frame),
                    ["%08X" % int(w) for w in result.bev])
        write_lines(os.path.join(folder, "ev_%d.hex" % frame),
                    ["%020X" % (row << 69 | col << 64 | data)
                     for row, col, data in result.evidence])
        state = model.state_reads()
        lines = []
        for address, data in state:
            lines += ["%08X" % address, "%08X" % data]
        write_lines(os.path.join(folder, "state_%d.hex" % frame), lines + ["FFFFFFFF"])

        values = dict(state)
        observed = evidence.observations(result.luma, result.fill,
                                         model.regs[hm.FRAME_BANDS]).any(axis=1)
        summary.append(dict(
            frame=frame, cells=len(result.bev), fill=int(result.fill.sum()),
            nonzero=sum(1 for _, _, data in result.evidence if data),
            evidence_sum=sum((data >> (8 * i)) & 0xFF
                             for _, _, data in result.evidence for i in range(8)),
            image=images[frame], blend_used=blend_used,
            moves=result.moves, roll=values[hm.ROLL], blend_en=values[hm.STATUS] >> 3 & 1,
            errors=values[hm.ERRORS], gains=model.gains_working[:],
            fraction=[axis[2] for axis in model.predictor.state],
            observed_macros=observed_macros, read_macros=read_macros, hidden=hidden,
            observed_rows=int(observed.sum()), flushed=flushed, patch_rows=patch_rows,
            last_node_row=last_node_row, camera_changes=camera_changes))

    write_lines(os.path.join(folder, "meta.hex"),
                ["%08X" % len(cells)] + ["%08X" % c for c in cells]
                + ["%08X" % image for image in images])
    return summary


def print_summary(name, summary):
    print("case %s" % name)
    for item in summary:
        print("  frame %d  image %d  cells %6d  fill %5d  ev words non-zero %4d  move %3d %4d"
              "  roll %3d %3d  blend_en %d  errors %d  macros observed %-7s read %s"
              % (item["frame"], item["image"], item["cells"], item["fill"], item["nonzero"],
                 item["moves"][0], item["moves"][1], item["roll"] & 63, item["roll"] >> 8,
                 item["blend_en"], item["errors"],
                 ",".join(str(m) for m in item["observed_macros"]) or "-",
                 ",".join(str(m) for m in item["read_macros"]) or "-"))
        print("           gains " + " ".join("%4d" % g for g in item["gains"]))
        if item["patch_rows"] and item["patch_rows"][-1] >= 2:
            print("           patch rows 0 to %d, node rows to %d, camera changes between "
                  "patch rows %d, rows observed %d, flushed rows with evidence %d"
                  % (item["patch_rows"][-1], item["last_node_row"], item["camera_changes"],
                     item["observed_rows"], item["flushed"]))


def case_problems(name, summary):
    """Reasons why a case would not test what it is meant to test."""
    problems = []
    if any(item["nonzero"] == 0 for item in summary):
        problems.append("a frame has no evidence")
    if name in ("main", "gains", "evidence") and any(item["errors"] for item in summary):
        problems.append("table error in a case without one")
    if name == "tblerr" and not summary[0]["errors"] & hm.ERROR_TABLE:
        problems.append("no table error")
    if name == "gains":
        if not summary[0]["blend_en"]:
            problems.append("blend not enabled after frame 0")
        if summary[0]["gains"] == [1024] * hm.GAIN_COUNT:
            problems.append("gains did not move")
        noise = [item for item in summary if item["image"] == 1]
        if len(noise) != 3 or noise[0]["blend_used"] or not noise[1]["blend_used"]:
            problems.append("the image 1 frames do not run unblended and then blended")
        elif noise[0]["gains"] == NOISE_SEEDS or len(set(noise[0]["gains"])) < 8:
            problems.append("the image 1 frames do not run on two sets of varied gains")
        elif noise[2]["blend_en"] or noise[2]["gains"] == FAR_SEEDS:
            problems.append("the single iteration after frame 7 converges or does nothing")
    if name == "evidence":
        rows = [item["moves"][0] for item in summary[1:]]
        cols = [item["moves"][1] for item in summary[1:]]
        if min(rows) >= 0 or max(rows) <= 0 or min(cols) >= 0 or max(cols) <= 0:
            problems.append("roll does not move both ways on both axes")
        if not any(any(item["fraction"]) for item in summary):
            problems.append("no fractional carry")
        if summary[-1]["evidence_sum"] <= summary[0]["evidence_sum"]:
            problems.append("evidence does not build up")
        observed = set().union(*(item["observed_macros"] for item in summary))
        read = set().union(*(item["read_macros"] for item in summary))
        if observed != {0, 1, 2, 3}:
            problems.append("observations miss grid macros %s" % sorted({0, 1, 2, 3} - observed))
        if read != {0, 1, 2, 3}:
            problems.append("no evidence read back from grid macros %s"
                            % sorted({0, 1, 2, 3} - read))
        for axis, label in ((0, "rows"), (1, "columns")):
            for sign, direction in ((1, "up"), (-1, "down")):
                if not any(item["hidden"][axis] and item["moves"][axis] * sign > 0
                           for item in summary):
                    problems.append("no %s enter with earlier evidence on a roll %s"
                                    % (label, direction))
        if not any(1 <= (item["roll"] >> 8) % 8 <= 3 for item in summary):
            problems.append("no base column leaves one to three cells in a row's last word")
    if name == "tall":
        first, second = summary[0], summary[-1]
        if len(summary) != 2 or any(item["errors"] for item in summary):
            problems.append("not two frames, or a table error")
        if first["cells"] != TALL_BANDS * CELLS_PER_BAND or \
                first["cells"] <= second["cells"]:
            problems.append("frame 0 is not %d bands, or not taller than frame 1" % TALL_BANDS)
        if first["last_node_row"] < TALL_LAST_NODE_ROW:
            problems.append("frame 0 reads no node row past %d" % (TALL_LAST_NODE_ROW - 1))
        if len([row for row in first["patch_rows"] if row >= 2]) < 3:
            problems.append("frame 0 has cameras in fewer than three patch rows of the "
                            "surround layout")
        if first["camera_changes"] == 0:
            problems.append("frame 0 has no camera or fill change from patch row 1 on")
        if first["observed_rows"] != TALL_BANDS:
            problems.append("frame 0 leaves an evidence row of the frame without observations")
        if len(first["observed_macros"]) < 2:
            problems.append("frame 0 observes a single grid macro")
        if first["blend_used"] or not second["blend_used"] or \
                first["gains"] == [pixel.GAIN_ONE] * hm.GAIN_COUNT:
            problems.append("frame 1 does not blend on gains moved by frame 0")
        if 0 in second["moves"] or not all(second["hidden"]) or not second["read_macros"]:
            problems.append("frame 1 does not roll on both axes over earlier evidence")
        if second["flushed"] == 0:
            problems.append("the flush of frame 1 decays no earlier evidence")
    if name == "frame":
        if any(item["errors"] for item in summary):
            problems.append("table error in a case without one")
        if len(summary) < 2 or any(item["cells"] != FULL_FRAME_CELLS for item in summary):
            problems.append("fewer than two frames, or a frame that is not full height")
        if any(item["observed_rows"] != evidence.EV_ROWS for item in summary):
            problems.append("a frame leaves evidence rows without observations")
        later = summary[1:]
        if summary[0]["gains"] == [pixel.GAIN_ONE] * hm.GAIN_COUNT:
            problems.append("gains did not move in the blanking of frame 0")
        if summary[0]["blend_used"] or not all(item["blend_used"] for item in later):
            problems.append("frame 0 blends, or a later frame does not")
        if any(0 in item["moves"] for item in summary):
            problems.append("a frame does not roll on both axes")
        for axis, label in ((0, "rows"), (1, "columns")):
            for sign, direction in ((1, "up"), (-1, "down")):
                if not any(item["hidden"][axis] and item["moves"][axis] * sign > 0
                           for item in later):
                    problems.append("no %s enter with earlier evidence on a roll %s"
                                    % (label, direction))
        if any(item["read_macros"] != [0, 1, 2, 3] for item in later):
            problems.append("a later frame does not read earlier evidence from every grid macro")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--frame", metavar="DIR",
                        help="write only the full-frame case, into DIR/frame")
    parser.add_argument("--corrupt", nargs=2, metavar=("CASE", "COPY"),
                        help="copy the case folder CASE to COPY with one BEV cell and one "
                        "evidence word changed, and write nothing else")
    parser.add_argument("--corrupt-at", nargs=3, type=int, metavar=("FRAME", "CELL", "WORD"),
                        default=[1, 1000 * remap.GRID_WIDTH + 400, 32 * 63 + 20],
                        help="frame, BEV cell and evidence word (line numbers from 0) "
                        "that --corrupt changes")
    args = parser.parse_args()

    if args.corrupt:
        corrupt_copy(*args.corrupt, *args.corrupt_at)
        return 0

    status = 0
    if args.frame:
        out = args.frame
        cases = {"frame": frame_case()}
        shutil.rmtree(os.path.join(out, "frame"), ignore_errors=True)
    else:
        out = args.out
        cases = case_list()
        check_table(cases["main"]["table"], expect_error=False)
        check_table(cases["tblerr"]["table"], expect_error=True)
    for name, case in cases.items():
        summary = run_case(name, case, out)
        if not args.quiet:
            print_summary(name, summary)
        problems = case_problems(name, summary)
        for problem in problems:
            print("error: case %s: %s" % (name, problem), file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
