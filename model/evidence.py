# -----------------------------------------------------------------------------
# evidence.py   Lane filter, evidence grid and ego predictor
# -----------------------------------------------------------------------------

import numpy as np

EV_ROWS = 64
EV_COLS = 256
BAND_ROWS = 16
FIRST_COLUMN = 128
FILTER_COLUMNS = 2 * EV_COLS

# -----------------------------------------------------------------------------
# Lane filter
# -----------------------------------------------------------------------------


def lane_response(luma, fill):
    """Filter response of BEV columns 128..639 for every row, shape (rows, 512)."""
    luma = np.asarray(luma, dtype=np.int64)
    fill = np.asarray(fill, dtype=bool)
    if luma.ndim == 1:
        luma = luma[None, :]
        fill = fill[None, :]
    x = np.arange(FIRST_COLUMN, FIRST_COLUMN + FILTER_COLUMNS)

    def box(centre):
        return luma[:, centre - 1] + luma[:, centre] + luma[:, centre + 1] + luma[:, centre + 2]

    raw = (2 * box(x) - box(x - 4) - box(x + 4) + 4) >> 3
    response = np.clip(raw, 0, 1023)

    # zero where any cell of x-5 .. x+6 is a fill cell
    count = np.concatenate([np.zeros((fill.shape[0], 1), dtype=np.int64),
                            np.cumsum(fill, axis=1)], axis=1)
    near_fill = (count[:, x + 7] - count[:, x - 5]) > 0
    return np.where(near_fill, 0, response)


def lane_response_plain(luma, fill, x):
    def box(centre):
        return sum(luma[centre + d] for d in (-1, 0, 1, 2))

    if any(fill[x - 5:x + 7]):
        return 0
    return max(0, min(1023, (2 * box(x) - box(x - 4) - box(x + 4) + 4) >> 3))


def column_pairs(response):
    return response[:, 0::2] + response[:, 1::2]


def observations(luma, fill, frame_bands):
    """Observation of every logical evidence cell; rows beyond the frame are 0."""
    pairs = column_pairs(lane_response(luma, fill))
    obs = np.zeros((EV_ROWS, EV_COLS), dtype=np.int64)
    band_sums = pairs.reshape(frame_bands, BAND_ROWS, EV_COLS).sum(axis=1)
    obs[:frame_bands] = np.minimum(255, (band_sums + 64) >> 7)
    return obs


def decay_update(old, decay, obs):
    return np.minimum(255, ((old * decay + 128) >> 8) + obs)


# -----------------------------------------------------------------------------
# Evidence grid with roll
# -----------------------------------------------------------------------------


def entering(move, size):
    """Logical indices that enter the grid for a move of the base offset."""
    if abs(move) >= size:
        return np.ones(size, dtype=bool)
    mask = np.zeros(size, dtype=bool)
    if move > 0:
        mask[size - move:] = True
    elif move < 0:
        mask[:-move] = True
    return mask


class EvidenceGrid:
    def __init__(self):
        self.cells = np.zeros((EV_ROWS, EV_COLS), dtype=np.int64)
        self.reset()

    def reset(self):
        # the macros keep their contents over a core reset, row_valid hides them
        self.row_valid = np.zeros(EV_ROWS, dtype=bool)
        self.base_row = 0
        self.base_col = 0
        self.entering_cols = np.zeros(EV_COLS, dtype=bool)

    def roll(self, move_row, move_col):
        self.base_row = (self.base_row + move_row) % EV_ROWS
        self.base_col = (self.base_col + move_col) % EV_COLS
        rows_in = entering(move_row, EV_ROWS)
        physical = (np.arange(EV_ROWS)[rows_in] + self.base_row) % EV_ROWS
        self.row_valid[physical] = False
        self.entering_cols = entering(move_col, EV_COLS)

    def update(self, obs, decay):
        """Band update of every logical row; returns the 2048 output words."""
        columns = (np.arange(EV_COLS) + self.base_col) % EV_COLS
        words = []
        for row in range(EV_ROWS):
            physical = (row + self.base_row) % EV_ROWS
            old = self.cells[physical, columns]
            if not self.row_valid[physical]:
                old = np.zeros_like(old)
            old = np.where(self.entering_cols, 0, old)
            new = decay_update(old, decay, obs[row])
            self.cells[physical, columns] = new
            self.row_valid[physical] = True
            for col in range(32):
                data = 0
                for i in range(8):
                    data |= int(new[8 * col + i]) << (8 * i)
                words.append((row, col, data))
        return words


# -----------------------------------------------------------------------------
# Ego predictor
# -----------------------------------------------------------------------------


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class EgoPredictor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [[0, 0, 0], [0, 0, 0]]

    def step_axis(self, axis, measured, k1, k2):
        shift, rate, acc = self.state[axis]
        predicted = saturate(shift + rate, 24)
        error = saturate(measured - predicted, 24)
        shift = saturate(predicted + ((k1 * error + 2048) >> 12), 24)
        rate = saturate(rate + ((k2 * error + 2048) >> 12), 24)
        step = saturate(shift + rate, 16)
        acc += step
        move = acc >> 8
        acc -= move << 8
        self.state[axis] = [shift, rate, acc]
        return move

    def step(self, speed, yaw, k1, k2):
        """Integer moves (row, column) of one frame, saturated to 8 and 9 bits."""
        z_col = saturate((speed * yaw + 2048) >> 12, 16)
        move_row = self.step_axis(0, speed, k1, k2)
        move_col = self.step_axis(1, z_col, k1, k2)
        return saturate(move_row, 8), saturate(move_col, 9)
