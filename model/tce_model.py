"""Bit-exact reference model of Ericeira-TCE, from pixel beats to point beats."""

from dataclasses import dataclass, field

import numpy as np

# stripe geometry
ROWS = 4
COLUMNS = 5120
BEATS_PER_ROW = COLUMNS // 4
FRAME_BEATS = ROWS * BEATS_PER_ROW
FRAMES = 15
STRIPE_BEATS = FRAMES * FRAME_BEATS
GRAY_FRAMES = 9
LINE_FRAMES = 4
FRAME_GRAY_FIRST = 2
FRAME_LINE_FIRST = 11

# tables
GRID_NODES = 28
GRID_STEP = 192
PLANES = 2048

# registers
ROW_MASK = 0x1FFF
LAST_ROW = GRID_STEP * (GRID_NODES - 1) - 1
MIN_CONTRAST_FLOOR = 64
MIN_CONTRAST_RESET = 256
NO_POINT_TAG = 0xFFFFFFFF

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# pixel beats

def unpack_pixels(tdata):
    """Split 64-bit beats into 12-bit pixels, four per beat, pixel 0 first."""
    tdata = np.asarray(tdata, dtype=np.uint64)
    shifts = np.arange(4, dtype=np.uint64) * np.uint64(16)
    lanes = (tdata[..., None] >> shifts) & np.uint64(0xFFF)
    return lanes.reshape(tdata.shape[:-1] + (tdata.shape[-1] * 4,)).astype(np.int32)


def pack_pixels(pixels):
    pixels = np.asarray(pixels, dtype=np.uint64) & np.uint64(0xFFF)
    lanes = pixels.reshape(pixels.shape[:-1] + (pixels.shape[-1] // 4, 4))
    shifts = np.arange(4, dtype=np.uint64) * np.uint64(16)
    return np.bitwise_or.reduce(lanes << shifts, axis=-1)


def expected_markers(beats):
    """tuser and tlast as the engine's own count places them."""
    index = np.arange(beats)
    tuser = (index % FRAME_BEATS) == 0
    tlast = (index % BEATS_PER_ROW) == BEATS_PER_ROW - 1
    return tuser, tlast


# per-pixel state

def thresholds(white, black, min_contrast):
    white = np.asarray(white, dtype=np.int32)
    black = np.asarray(black, dtype=np.int32)
    valid = white >= black + min_contrast
    return np.where(valid, (white + black + 32) >> 6, 0).astype(np.int32)


def gray_step(code, threshold, pixels):
    """Append one Gray bit to the binary code of every valid pixel."""
    gray_bit = (pixels > 32 * threshold).astype(np.int32)
    new_bit = (code & 1) ^ gray_bit
    updated = ((code << 1) & 0x1FF) | new_bit
    return np.where(threshold > 0, updated, code)


def parabola_offset(left, centre, right):
    left = np.asarray(left, dtype=np.int64)
    centre = np.asarray(centre, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    d = 2 * centre - left - right
    n = right - left
    magnitude = (64 * np.abs(n) + d) // (2 * d)
    return (np.sign(n) * magnitude).astype(np.int64)


def parabola_offset_scalar(left, centre, right):
    d = 2 * centre - left - right
    n = right - left
    magnitude = (64 * abs(n) + d) // (2 * d)
    return magnitude if n > 0 else -magnitude if n < 0 else 0


@dataclass
class Peaks:
    row: np.ndarray
    column: np.ndarray
    position: np.ndarray
    line: np.ndarray

    def __len__(self):
        return len(self.row)


def find_peaks(pixels, threshold, code, k):
    """Peaks of one line frame in raster order. pixels, threshold and code are (ROWS, COLUMNS)."""
    pixels = np.asarray(pixels, dtype=np.int32)
    centre = pixels[:, 1:-1]
    left = pixels[:, :-2]
    right = pixels[:, 2:]
    inner_threshold = threshold[:, 1:-1]

    is_peak = (inner_threshold > 0) & (centre > 32 * inner_threshold)
    is_peak &= (centre > left) & (centre >= right)

    row, inner = np.nonzero(is_peak)
    column = inner + 1
    offset = parabola_offset(left[row, inner], centre[row, inner], right[row, inner])
    position = 64 * column.astype(np.int64) + offset
    line = 4 * code[row, column].astype(np.int64) + k
    return Peaks(row.astype(np.int64), column.astype(np.int64), position, line)


# peak queue

ENTRY_FIELDS = ("position", "line", "row", "valid", "last", "no_point", "parity")


@dataclass
class Entries:
    """Queue entries in write order. Entry 2w is the first half of queue word w, 2w + 1 the second."""

    position: np.ndarray
    line: np.ndarray
    row: np.ndarray
    valid: np.ndarray
    last: np.ndarray
    no_point: np.ndarray
    parity: np.ndarray

    @property
    def words(self):
        return len(self.position) // 2

    def packed(self):
        entry = (self.position | (self.line << 19) | (self.row << 30) | (self.valid << 32)
                 | (self.last << 33) | (self.no_point << 34) | (self.parity << 35))
        return [int(value) for value in entry]

    def packed_words(self):
        entry = self.packed()
        return [entry[2 * w] | (entry[2 * w + 1] << 39) for w in range(self.words)]

    @staticmethod
    def concatenate(parts):
        return Entries(*(np.concatenate([getattr(part, name) for part in parts]) for name in ENTRY_FIELDS))


def pack_frame(peaks, k, parity):
    """Pair the peaks of one line frame into queue entries."""
    count = len(peaks)
    words = max(1, (count + 1) // 2)
    entries = Entries(*(np.zeros(2 * words, dtype=np.int64) for _ in ENTRY_FIELDS))

    # A frame without peaks still writes one entry so that the point stream sees its tlast.
    if count == 0:
        entries.line[0] = k
        entries.last[0] = 1
        entries.no_point[0] = 1
        entries.parity[0] = parity
        return entries

    entries.position[:count] = peaks.position
    entries.line[:count] = peaks.line
    entries.row[:count] = peaks.row
    entries.valid[:count] = 1
    entries.last[count - 1] = 1
    entries.parity[:count] = parity
    return entries


# triangulation

def split_grid_word(word):
    return (to_signed(word >> 42, 21), to_signed(word >> 21, 21), to_signed(word, 21))


def grid_word(dx, dy, dz):
    mask = (1 << 21) - 1
    return ((int(dx) & mask) << 42) | ((int(dy) & mask) << 21) | (int(dz) & mask)


def split_plane_word(word):
    return (to_signed(word >> 59, 19), to_signed(word >> 40, 19), to_signed(word >> 21, 19), to_signed(word, 21))


def plane_word(nx, ny, nz, w):
    normal_mask = (1 << 19) - 1
    return (((int(nx) & normal_mask) << 59) | ((int(ny) & normal_mask) << 40)
            | ((int(nz) & normal_mask) << 21) | (int(w) & ((1 << 21) - 1)))


def grid_cell(position, y):
    cx = (((position >> 12) * 171) >> 9)
    fx = ((position - 12288 * cx) * 21845) >> 12
    cy = (((y >> 6) * 171) >> 9)
    fy = ((y - 192 * cy) * 21845) >> 6
    return cx, fx, cy, fy


def reciprocal(magnitude):
    """Seed and two Newton-Raphson steps. Returns (k, s2) with s2 / 2^24 close to 2^k / A."""
    k = magnitude.bit_length() - 1
    m = magnitude >> (k - 23) if k >= 23 else magnitude << (23 - k)
    i = (m >> 17) & 63
    s0 = (1 << 22) // (129 + 2 * i)
    e1 = (1 << 39) - m * s0
    s1 = (s0 * (e1 >> 14)) >> 15
    e2 = (1 << 48) - m * s1
    s2 = (s1 * (e2 >> 22)) >> 25
    return k, s2


def triangulate_point(position, y, line, grid, planes):
    """One point with Python integers, written step by step. grid is (784, 3), planes (2048, 4)."""
    position, y, line = int(position), int(y), int(line)
    cx, fx, cy, fy = grid_cell(position, y)

    ray = []
    for c in range(3):
        a = int(grid[GRID_NODES * cy + cx][c])
        b = int(grid[GRID_NODES * cy + cx + 1][c])
        e = int(grid[GRID_NODES * (cy + 1) + cx][c])
        f = int(grid[GRID_NODES * (cy + 1) + cx + 1][c])
        u = a + ((fx * (b - a)) >> 16)
        v = e + ((fx * (f - e)) >> 16)
        ray.append(u + ((fy * (v - u)) >> 16))

    nx, ny, nz, w = (int(value) for value in planes[line])
    dot = nx * ray[0] + ny * ray[1] + nz * ray[2]
    k, s2 = reciprocal(max(abs(dot), 512))
    g = (w * s2) >> 16

    point = []
    for c in ray:
        q = (g * c) >> (k - 9)
        if dot < 0:
            q = -q
        point.append(min(max(q, INT32_MIN), INT32_MAX))
    return tuple(point)


def leading_one(values):
    # Exact while the values stay below 2^53, and |D| is at most 41 bits.
    _, exponent = np.frexp(values.astype(np.float64))
    return exponent.astype(np.int64) - 1


def reciprocal_array(magnitude):
    magnitude = np.asarray(magnitude, dtype=np.int64)
    k = leading_one(magnitude)
    m = np.where(k >= 23, magnitude >> np.maximum(k - 23, 0), magnitude << np.maximum(23 - k, 0))
    i = (m >> 17) & 63
    s0 = (1 << 22) // (129 + 2 * i)
    e1 = (1 << 39) - m * s0
    s1 = (s0 * (e1 >> 14)) >> 15
    e2 = (1 << 48) - m * s1
    s2 = (s1 * (e2 >> 22)) >> 25
    return k, s2


def triangulate(position, y, line, grid, planes):
    """Vectorised triangulation, equal to triangulate_point element by element."""
    position = np.asarray(position, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    line = np.asarray(line, dtype=np.int64)
    grid = np.asarray(grid, dtype=np.int64)
    planes = np.asarray(planes, dtype=np.int64)

    cx, fx, cy, fy = grid_cell(position, y)
    a = grid[GRID_NODES * cy + cx]
    b = grid[GRID_NODES * cy + cx + 1]
    e = grid[GRID_NODES * (cy + 1) + cx]
    f = grid[GRID_NODES * (cy + 1) + cx + 1]
    u = a + ((fx[:, None] * (b - a)) >> 16)
    v = e + ((fx[:, None] * (f - e)) >> 16)
    ray = u + ((fy[:, None] * (v - u)) >> 16)

    plane = planes[line]
    dot = (plane[:, :3] * ray).sum(axis=1)
    k, s2 = reciprocal_array(np.maximum(np.abs(dot), 512))
    g = (plane[:, 3] * s2) >> 16

    q = (g[:, None] * ray) >> (k - 9)[:, None]
    q = np.where((dot < 0)[:, None], -q, q)
    return np.clip(q, INT32_MIN, INT32_MAX)


# engine

@dataclass
class PointBeats:
    tlast: np.ndarray
    x: np.ndarray
    y: np.ndarray
    z: np.ndarray
    tag: np.ndarray

    def __len__(self):
        return len(self.tlast)

    def words(self):
        """128-bit tdata of every beat as Python integers."""
        mask = (1 << 32) - 1
        return [(int(x) & mask) | ((int(y) & mask) << 32) | ((int(z) & mask) << 64) | (int(tag) << 96)
                for x, y, z, tag in zip(self.x, self.y, self.z, self.tag)]

    @staticmethod
    def concatenate(parts):
        names = ("tlast", "x", "y", "z", "tag")
        if not parts:
            return PointBeats(*(np.zeros(0, dtype=np.int64) for _ in names))
        return PointBeats(*(np.concatenate([getattr(part, name) for part in parts]) for name in names))


@dataclass
class FrameStats:
    stripe: int
    k: int
    peaks: int
    words: int


@dataclass
class Engine:
    """Engine state that lives across stripes: registers, base-row slots and the stripe count."""

    grid: np.ndarray
    planes: np.ndarray
    min_contrast: int = MIN_CONTRAST_RESET
    first_row: int = 0
    slots: list = field(default_factory=lambda: [0, 0])
    stripes: int = 0
    frame_error: bool = False
    beats: int = 0
    frame_stats: list = field(default_factory=list)

    def __post_init__(self):
        self.set_min_contrast(self.min_contrast)
        self.first_row &= ROW_MASK
        self.grid = np.asarray(self.grid, dtype=np.int64)
        self.planes = np.asarray(self.planes, dtype=np.int64)

    def set_min_contrast(self, value):
        self.min_contrast = max(int(value) & 0xFFF, MIN_CONTRAST_FLOOR)

    def run(self, tdata, tlast, tuser):
        """Take whole stripes of beats and return the point beats that they produce."""
        tdata = np.asarray(tdata, dtype=np.uint64)
        if len(tdata) % STRIPE_BEATS:
            raise ValueError(f"{len(tdata)} beats is not a whole number of stripes")

        # The count alone places every beat, and the markers only feed FRAME_ERROR.
        count = np.arange(self.beats, self.beats + len(tdata))
        want_tuser = (count % FRAME_BEATS) == 0
        want_tlast = (count % BEATS_PER_ROW) == BEATS_PER_ROW - 1
        if np.any(np.asarray(tuser, dtype=bool) != want_tuser) or np.any(np.asarray(tlast, dtype=bool) != want_tlast):
            self.frame_error = True
        self.beats += len(tdata)

        pixels = unpack_pixels(tdata.reshape(-1, FRAMES, ROWS, BEATS_PER_ROW))
        return PointBeats.concatenate([self.run_stripe(stripe) for stripe in pixels])

    def run_stripe(self, pixels):
        parity = self.stripes & 1
        self.slots[parity] = self.first_row
        self.first_row = (self.first_row + 4) & ROW_MASK

        entries = Entries.concatenate(self.stripe_entries(pixels, parity))
        self.stripes += 1
        return self.points(entries)

    def stripe_entries(self, pixels, parity):
        threshold = thresholds(pixels[0], pixels[1], self.min_contrast)
        code = np.zeros_like(threshold)
        for g in range(GRAY_FRAMES):
            code = gray_step(code, threshold, pixels[FRAME_GRAY_FIRST + g])

        frames = []
        for k in range(LINE_FRAMES):
            peaks = find_peaks(pixels[FRAME_LINE_FIRST + k], threshold, code, k)
            entries = pack_frame(peaks, k, parity)
            self.frame_stats.append(FrameStats(self.stripes, k, len(peaks), entries.words))
            frames.append(entries)
        return frames

    def points(self, entries):
        keep = (entries.valid == 1) | (entries.no_point == 1)
        valid = entries.valid[keep] == 1
        base = np.array(self.slots, dtype=np.int64)[entries.parity[keep]]
        y = np.minimum(base + entries.row[keep], LAST_ROW)

        xyz = np.zeros((int(keep.sum()), 3), dtype=np.int64)
        if valid.any():
            xyz[valid] = triangulate(entries.position[keep][valid], y[valid], entries.line[keep][valid],
                                     self.grid, self.planes)

        tag = (entries.row[keep] << 30) | (entries.line[keep] << 19) | entries.position[keep]
        tag = np.where(valid, tag, NO_POINT_TAG)
        return PointBeats(entries.last[keep].copy(), xyz[:, 0], xyz[:, 1], xyz[:, 2], tag)
