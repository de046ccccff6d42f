# -----------------------------------------------------------------------------
# hepatica_model.py   Bit-exact port model of hepatica_bev
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

import evidence
import pixel
import remap

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

TABLE_END = 0x3000
CONTROL = 0x3000
STATUS = 0x3004
IRQ_STATUS = 0x3008
IRQ_ENABLE = 0x300C
FRAME_BANDS = 0x3010
DECAY = 0x3014
FILL = 0x3018
ODO_SPEED = 0x301C
ODO_YAW = 0x3020
PRED_GAIN = 0x3024
GAIN_CTRL = 0x3028
FRAME_COUNT = 0x302C
ERRORS = 0x3030
ROLL = 0x3034
GAIN_SEED = 0x3040
GAIN_CUR = 0x3080
GAIN_COUNT = 12

STATE_IDLE = 1
ERROR_TABLE = 1
ERROR_LATE = 2
ERROR_NONE_OUTSTANDING = 4

RESET_VALUES = {
    FRAME_BANDS: 64,
    DECAY: 0xF0,
    FILL: 64 << 20 | 512 << 10 | 512,
    ODO_SPEED: 0,
    ODO_YAW: 0,
    PRED_GAIN: 0x0200_0800,
    GAIN_CTRL: 0x108,
}

WRITE_MASKS = {
    DECAY: 0xFF,
    FILL: 0x3FFF_FFFF,
    ODO_SPEED: 0xFFFF,
    ODO_YAW: 0xFFFF,
    PRED_GAIN: 0x0FFF_0FFF,
    GAIN_CTRL: 0x0F0F,
}

OKAY = "OKAY"
ERROR = "ERROR"

# -----------------------------------------------------------------------------
# Gain estimator
# -----------------------------------------------------------------------------


def gain_target(gains, sums, cam, ch):
    """Ratio target t of one gain from the overlap sums (Q2.10)."""
    num = 0
    den = 0
    for index, (lo, hi) in enumerate(pixel.CAMERA_PAIRS):
        if cam not in (lo, hi):
            continue
        other = hi if cam == lo else lo
        own_sum = int(sums[index][cam][ch])
        other_sum = int(sums[index][other][ch])
        if own_sum > 0 and other_sum > 0:
            num += gains[3 * other + ch] * other_sum
            den += own_sum
    if den == 0:
        return gains[3 * cam + ch]
    return min(4095, (num + (den >> 1)) // den)


def gain_iteration(gains, sums, tolerance):
    """One Jacobi step of all 12 gains; returns (new gains, converged)."""
    new = list(gains)
    for ch in range(pixel.CHANNELS):
        for cam in range(pixel.CAMERAS):
            index = 3 * cam + ch
            target = gain_target(gains, sums, cam, ch)
            new[index] = (gains[index] + target + 1) >> 1
    converged = all(abs(n - g) <= tolerance for n, g in zip(new, gains))
    return new, converged


def blanking(gains, sums, iterations, tolerance):
    """Gain iterations of one blanking; converged is that of the last one."""
    converged = False
    for _ in range(iterations):
        gains, converged = gain_iteration(gains, sums, tolerance)
    return gains, converged


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------


@dataclass
class FrameResult:
    bev: np.ndarray             # (cells,) words {sof, eol, Y, Cb, Cr}
    evidence: list              # 2048 tuples (row, col, data)
    sums: np.ndarray            # overlap sums S[pair][camera][channel]
    moves: tuple                # integer roll (rows, columns)
    fields: remap.FrameFields
    fill: np.ndarray            # (rows, 768) fill flags
    luma: np.ndarray            # (rows, 768)


class HepaticaModel:
    def __init__(self, table_words=None):
        self.table = list(table_words) if table_words is not None else [0] * remap.TABLE_WORDS
        self.grid = evidence.EvidenceGrid()
        self.predictor = evidence.EgoPredictor()
        self.irq_status = 0
        self.irq_enable = 0
        self.core_reset()

    def core_reset(self):
        """Core reset: all core state to reset values; table and grid cells kept."""
        self.regs = dict(RESET_VALUES)
        self.frame_count = 0
        self.errors = 0
        self.gains_working = [pixel.GAIN_ONE] * GAIN_COUNT
        self.gains_current = [pixel.GAIN_ONE] * GAIN_COUNT
        self.blend_en = 0
        self.grid.reset()
        self.predictor.reset()

    def fabric_reset(self):
        self.irq_status = 0
        self.irq_enable = 0

    # register access (the engine is idle between frames)

    def write(self, address, data):
        if address & 3:
            raise ValueError("unaligned address 0x%X" % address)
        data &= 0xFFFF_FFFF
        if address < TABLE_END:
            word = address >> 3
            shift = 32 if address & 4 else 0
            self.table[word] = (self.table[word] & ~(0xFFFF_FFFF << shift)) | data << shift
            return OKAY
        if address == FRAME_BANDS:
            self.regs[FRAME_BANDS] = min(64, max(1, data & 0x7F))
            return OKAY
        if address in WRITE_MASKS:
            self.regs[address] = data & WRITE_MASKS[address]
            return OKAY
        if address == IRQ_STATUS:
            self.irq_status &= ~data & 1
            return OKAY
        if address == IRQ_ENABLE:
            self.irq_enable = data & 1
            return OKAY
        if address == ERRORS:
            self.errors &= ~data & 7
            return OKAY
        if GAIN_SEED <= address < GAIN_SEED + 4 * GAIN_COUNT:
            self.gains_working[(address - GAIN_SEED) >> 2] = data & 0xFFF
            self.blend_en = 0
            return OKAY
        if address == CONTROL:
            # START is modelled by run_frame
            return OKAY
        if address in (STATUS, FRAME_COUNT, ROLL):
            return OKAY
        if GAIN_CUR <= address < GAIN_CUR + 4 * GAIN_COUNT:
            return OKAY
        return ERROR

    def read(self, address):
        if address & 3:
            raise ValueError("unaligned address 0x%X" % address)
        if address < TABLE_END:
            word = self.table[address >> 3]
            return OKAY, (word >> 32 if address & 4 else word) & 0xFFFF_FFFF
        if address in self.regs:
            return OKAY, self.regs[address]
        values = {
            CONTROL: 0,
            STATUS: STATE_IDLE | self.blend_en << 3,
            IRQ_STATUS: self.irq_status,
            IRQ_ENABLE: self.irq_enable,
            FRAME_COUNT: self.frame_count,
            ERRORS: self.errors,
            ROLL: self.grid.base_row | self.grid.base_col << 8,
        }
        if address in values:
            return OKAY, values[address]
        if GAIN_SEED <= address < GAIN_SEED + 4 * GAIN_COUNT:
            return OKAY, self.gains_working[(address - GAIN_SEED) >> 2]
        if GAIN_CUR <= address < GAIN_CUR + 4 * GAIN_COUNT:
            return OKAY, self.gains_current[(address - GAIN_CUR) >> 2]
        return ERROR, 0

    def state_reads(self):
        """Registers checked after each frame, as (address, data) in a fixed order."""
        addresses = ([GAIN_SEED + 4 * i for i in range(GAIN_COUNT)]
                     + [GAIN_CUR + 4 * i for i in range(GAIN_COUNT)]
                     + [STATUS, ERRORS, ROLL, FRAME_COUNT])
        return [(address, self.read(address)[1]) for address in addresses]

    # frame

    def run_frame(self):
        regs = self.regs
        bands = regs[FRAME_BANDS]
        rows = evidence.BAND_ROWS * bands

        # frame start
        self.gains_current = list(self.gains_working)
        blend_current = self.blend_en
        k1 = regs[PRED_GAIN] & 0xFFF
        k2 = (regs[PRED_GAIN] >> 16) & 0xFFF
        moves = self.predictor.step(evidence.signed(regs[ODO_SPEED], 16),
                                    evidence.signed(regs[ODO_YAW], 16), k1, k2)
        self.grid.roll(*moves)

        # active
        fields = remap.frame_fields(remap.RemapTable(self.table), rows)
        if fields.table_error.any():
            self.errors |= ERROR_TABLE
        cell, r4_a, r4_b = pixel.frame_cells(fields, self.gains_current, blend_current,
                                             regs[FILL])
        bev = pixel.bev_words(fields, cell).reshape(-1)
        sums = pixel.gain_sums(fields, r4_a, r4_b)

        # evidence, flush included
        luma = cell[..., 0]
        obs = evidence.observations(luma, fields.fill, bands)
        words = self.grid.update(obs, regs[DECAY])

        # blanking
        iterations = regs[GAIN_CTRL] & 0xF
        tolerance = (regs[GAIN_CTRL] >> 8) & 0xF
        gains, converged = blanking(self.gains_working, sums, iterations, tolerance)
        self.gains_working = gains
        if iterations and converged:
            self.blend_en = 1

        self.frame_count = (self.frame_count + 1) & 0xFFFF_FFFF
        self.irq_status = 1
        return FrameResult(bev=bev, evidence=words, sums=sums, moves=moves, fields=fields,
                           fill=fields.fill, luma=luma)
