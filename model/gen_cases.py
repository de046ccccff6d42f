#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py   Test tables and expected results for the testbench
# -----------------------------------------------------------------------------

import argparse
import math
import os
import sys

import numpy as np

import evidence
import hepatica_model as hm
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
# Cases
# -----------------------------------------------------------------------------


def speed_word(rows_per_frame):
    return int(round(rows_per_frame * 256)) & 0xFFFF


def yaw_word(value):
    return int(round(value * 4096)) & 0xFFFF


def case_list():
    main = table_main()
    seed_index = 3 * 3 + 0
    return {
        "main": dict(table=main, frames=[[(hm.FRAME_BANDS, 2)]]),
        "gains": dict(table=main, frames=[
            [(hm.FRAME_BANDS, 1), (hm.GAIN_CTRL, 0x108)],
            [],
            [(hm.GAIN_SEED + 4 * seed_index, 1536)],
            [],
            [],
        ]),
        # Base rows 47, 15, 13 and 16 put the observed rows into every grid
        # macro. Base columns 9 and 3 leave one and three cells in the last
        # physical word of each row. Base column 6 leaves two cells in the
        # first word, and frame 3 reads them back as logical columns 3 and 4.
        "evidence": dict(table=main, frames=[
            [(hm.FRAME_BANDS, 2), (hm.DECAY, 0xE0),
             (hm.ODO_SPEED, speed_word(-25.625)), (hm.ODO_YAW, yaw_word(-0.03125))],
            [(hm.ODO_SPEED, speed_word(-36.5)), (hm.ODO_YAW, yaw_word(-0.375))],
            [(hm.ODO_SPEED, speed_word(23.6875)), (hm.ODO_YAW, yaw_word(-0.5625))],
            [(hm.ODO_SPEED, speed_word(4.6875)), (hm.ODO_YAW, yaw_word(-0.25))],
        ]),
        "tblerr": dict(table=table_error_variant(), frames=[
            [(hm.FRAME_BANDS, 1), (hm.FILL, 900 << 20 | 100 << 10 | 800)],
        ]),
    }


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
    for frame, writes in enumerate(case["frames"]):
        for address, data in writes:
            if model.write(address, data) != hm.OKAY:
                raise ValueError("write to 0x%04X refused" % address)
        lines = []
        for address, data in writes:
            lines += ["%08X" % address, "%08X" % data]
        write_lines(os.path.join(folder, "regs_%d.hex" % frame), lines + ["FFFFFFFF"])

        cells_before = model.grid.cells.copy()
        valid_before = model.grid.row_valid.copy()
        result = model.run_frame()
        observed_macros, read_macros = grid_macros(model, cells_before, valid_before, result)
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
        summary.append(dict(
            frame=frame, cells=len(result.bev), fill=int(result.fill.sum()),
            nonzero=sum(1 for _, _, data in result.evidence if data),
            evidence_sum=sum((data >> (8 * i)) & 0xFF
                             for _, _, data in result.evidence for i in range(8)),
            moves=result.moves, roll=values[hm.ROLL], blend_en=values[hm.STATUS] >> 3 & 1,
            errors=values[hm.ERRORS], gains=model.gains_working[:],
            fraction=[axis[2] for axis in model.predictor.state],
            observed_macros=observed_macros, read_macros=read_macros))

    write_lines(os.path.join(folder, "meta.hex"),
                ["%08X" % len(cells)] + ["%08X" % c for c in cells])
    return summary


def print_summary(name, summary):
    print("case %s" % name)
    for item in summary:
        print("  frame %d  cells %6d  fill %5d  ev words non-zero %4d  move %3d %4d"
              "  roll %3d %3d  blend_en %d  errors %d  macros observed %-7s read %s"
              % (item["frame"], item["cells"], item["fill"], item["nonzero"],
                 item["moves"][0], item["moves"][1], item["roll"] & 63, item["roll"] >> 8,
                 item["blend_en"], item["errors"],
                 ",".join(str(m) for m in item["observed_macros"]) or "-",
                 ",".join(str(m) for m in item["read_macros"]) or "-"))
        print("           gains " + " ".join("%4d" % g for g in item["gains"]))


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
        if not any(1 <= (item["roll"] >> 8) % 8 <= 3 for item in summary):
            problems.append("no base column leaves one to three cells in a row's last word")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    status = 0
    cases = case_list()
    check_table(cases["main"]["table"], expect_error=False)
    check_table(cases["tblerr"]["table"], expect_error=True)
    for name, case in cases.items():
        summary = run_case(name, case, args.out)
        if not args.quiet:
            print_summary(name, summary)
        problems = case_problems(name, summary)
        for problem in problems:
            print("error: case %s: %s" % (name, problem), file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
