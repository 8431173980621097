# DRU reference model

from dataclasses import dataclass, field
from typing import NamedTuple

# tile geometry
TILE = 64
COARSE = 32
CELL = 16
GRID = 4
LABELS = 16
ITERATIONS = 4
SEGMENTS = 4
MAX_COLUMNS = 64

# word counts per tile
COLOR_WORDS = 1024
DEPTH_WORDS = 512
OUT_WORDS = 1024
LABEL_WORDS = 256
DEPTH_BUFFER_WORDS = 256

# field ranges
CHANNEL_MAX = 1023
DEPTH_MAX = 65535
CONFIDENCE_MAX = 255

# color word flags
FIRST_FRAME_BIT = 120
FIRST_ROW_BIT = 121

# plane record fields
C0_BITS = 24
GRADIENT_BITS = 20
C0_FRACTION = 6
GRADIENT_FRACTION = 8

# moment word fields, low bits first
MOMENT_FIELDS = (
    ("S", 18, False),
    ("Su", 23, True),
    ("Sv", 23, True),
    ("Suu", 26, False),
    ("Suv", 27, True),
    ("Svv", 26, False),
    ("Z", 34, False),
    ("Zu", 39, True),
    ("Zv", 39, True),
)
MOMENT_BITS = sum(width for _, width, _ in MOMENT_FIELDS)


@dataclass(frozen=True)
class Config:
    color_weight: int = 4
    space_weight: int = 16
    threshold: int = 1024
    width: int = 2
    blend: int = 64

    def __post_init__(self):
        limits = {
            "color_weight": 255,
            "space_weight": 255,
            "threshold": 65535,
            "width": 7,
            "blend": 255,
        }
        for name, limit in limits.items():
            value = getattr(self, name)
            if not 0 <= value <= limit:
                raise ValueError(f"{name} = {value} is outside 0..{limit}")

    def word(self):
        return (self.color_weight << 40) | (self.space_weight << 32) | (self.threshold << 16) | (self.width << 8) | self.blend

    @classmethod
    def from_word(cls, word):
        return cls(
            color_weight=(word >> 40) & 0xFF,
            space_weight=(word >> 32) & 0xFF,
            threshold=(word >> 16) & 0xFFFF,
            width=(word >> 8) & 0x7,
            blend=word & 0xFF,
        )


DEFAULT_CONFIG = Config()


@dataclass
class Tile:
    pixels: list                # pixels[y][x] = (Y, Cb, Cr)
    samples: list               # samples[sy][sx] = (depth, confidence)
    first_frame: bool = False
    first_row: bool = False
    config: Config = DEFAULT_CONFIG


class Center(NamedTuple):
    Y: int
    Cb: int
    Cr: int
    x: int
    y: int


class Moments(NamedTuple):
    S: int
    Su: int
    Sv: int
    Suu: int
    Suv: int
    Svv: int
    Z: int
    Zu: int
    Zv: int


class Plane(NamedTuple):
    c0: int
    gx: int
    gy: int


ZERO_MOMENTS = Moments(0, 0, 0, 0, 0, 0, 0, 0, 0)
ZERO_PLANE = Plane(0, 0, 0)


# clustering

def seed_centers(pixels):
    centers = []
    for c in range(LABELS):
        x = CELL * (c % GRID) + CELL // 2
        y = CELL * (c // GRID) + CELL // 2
        Y, Cb, Cr = pixels[y][x]
        centers.append(Center(Y, Cb, Cr, x, y))
    return centers


def window_origin(cell):
    return min(max(cell - 1, 0), 1)


def candidates(x, y):
    ox = window_origin(x // CELL)
    oy = window_origin(y // CELL)
    return [(oy + j) * GRID + ox + i for j in range(3) for i in range(3)]


def distance(pixel, x, y, center, config):
    Y, Cb, Cr = pixel
    color = abs(Y - center.Y) + abs(Cb - center.Cb) + abs(Cr - center.Cr)
    space = abs(x - center.x) + abs(y - center.y)
    return config.color_weight * color + config.space_weight * space


def assign_label(pixels, x, y, centers, config):
    best = None
    best_distance = None
    for c in candidates(x, y):
        d = distance(pixels[y][x], x, y, centers[c], config)
        if best is None or d < best_distance:
            best = c
            best_distance = d
    return best


# pixel positions and candidate lists of each grid cell
CELL_POSITIONS = [
    [(x, y) for y in range(CELL * cy, CELL * cy + CELL) for x in range(CELL * cx, CELL * cx + CELL)]
    for cy in range(GRID)
    for cx in range(GRID)
]
CELL_CANDIDATES = [candidates(CELL * (cell % GRID), CELL * (cell // GRID)) for cell in range(LABELS)]


def assign_labels(pixels, centers, config):
    # Fold the index into the low bits of the key, so that min() picks the
    # smallest distance and then the lowest index, exactly as assign_label does.
    wc = config.color_weight
    ws = config.space_weight
    labels = [[0] * TILE for _ in range(TILE)]
    for cell, positions in enumerate(CELL_POSITIONS):
        values = [(pixels[y][x], x, y) for x, y in positions]
        keys = []
        for c in CELL_CANDIDATES[cell]:
            cY, cCb, cCr, cx, cy = centers[c]
            keys.append([
                (wc * (abs(Y - cY) + abs(Cb - cCb) + abs(Cr - cCr)) + ws * (abs(x - cx) + abs(y - cy))) * LABELS + c
                for (Y, Cb, Cr), x, y in values
            ])
        for (x, y), key in zip(positions, map(min, *keys)):
            labels[y][x] = key % LABELS
    return labels


def update_centers(pixels, labels, centers):
    sums = [[0] * 6 for _ in range(LABELS)]
    for y in range(TILE):
        row = pixels[y]
        for x in range(TILE):
            Y, Cb, Cr = row[x]
            total = sums[labels[y][x]]
            total[0] += 1
            total[1] += Y
            total[2] += Cb
            total[3] += Cr
            total[4] += x
            total[5] += y
    updated = []
    for c in range(LABELS):
        n, sum_Y, sum_Cb, sum_Cr, sum_x, sum_y = sums[c]
        if n == 0:
            updated.append(centers[c])
        else:
            updated.append(Center(sum_Y // n, sum_Cb // n, sum_Cr // n, sum_x // n, sum_y // n))
    return updated


def pixel_counts(labels):
    counts = [0] * LABELS
    for row in labels:
        for label in row:
            counts[label] += 1
    return counts


@dataclass
class Clustering:
    centers: list               # centers[t]: centers used by iteration t
    label_maps: list            # label_maps[t]: labels written by iteration t

    @property
    def labels(self):
        return self.label_maps[-1]


def cluster(pixels, config=DEFAULT_CONFIG):
    centers = seed_centers(pixels)
    result = Clustering(centers=[], label_maps=[])
    for iteration in range(ITERATIONS):
        labels = assign_labels(pixels, centers, config)
        result.centers.append(centers)
        result.label_maps.append(labels)
        if iteration < ITERATIONS - 1:
            centers = update_centers(pixels, labels, centers)
    return result


def iteration_counts(clustering):
    return [pixel_counts(labels) for labels in clustering.label_maps]


# label buffer

def label_words(labels):
    words = []
    for y in range(TILE):
        for segment in range(SEGMENTS):
            word = 0
            for k in range(CELL):
                word |= labels[y][CELL * segment + k] << (4 * k)
            words.append(word)
    return words


def unpack_label_words(words):
    labels = [[0] * TILE for _ in range(TILE)]
    for address, word in enumerate(words):
        y = address // SEGMENTS
        base = CELL * (address % SEGMENTS)
        for k in range(CELL):
            labels[y][base + k] = (word >> (4 * k)) & 0xF
    return labels


def edge_labels(labels):
    bottom = [labels[TILE - 1][CELL * s + CELL // 2] for s in range(SEGMENTS)]
    right = [labels[CELL * s + CELL // 2][TILE - 1] for s in range(SEGMENTS)]
    return bottom, right


def sample_labels(labels):
    return [[labels[2 * sy][2 * sx] for sx in range(COARSE)] for sy in range(COARSE)]


def label_changes(labels):
    order = [label for row in sample_labels(labels) for label in row]
    return sum(1 for a, b in zip(order, order[1:]) if a != b)


# moments

def tile_totals(samples):
    weight = 0
    weighted_depth = 0
    for row in samples:
        for z, w in row:
            weight += w
            weighted_depth += w * z
    return weight, weighted_depth


def accumulate_moments(samples, labels_of_samples, accept=None):
    sums = [[0] * 9 for _ in range(LABELS)]
    for sy in range(COARSE):
        v = sy - COARSE // 2
        for sx in range(COARSE):
            z, w = samples[sy][sx]
            if w == 0:
                continue
            if accept is not None and not accept[sy][sx]:
                continue
            u = sx - COARSE // 2
            m = sums[labels_of_samples[sy][sx]]
            m[0] += w
            m[1] += w * u
            m[2] += w * v
            m[3] += w * u * u
            m[4] += w * u * v
            m[5] += w * v * v
            m[6] += w * z
            m[7] += w * u * z
            m[8] += w * v * z
    return [Moments(*m) for m in sums]


def pack_moments(moments):
    word = 0
    offset = 0
    for (name, width, signed), value in zip(MOMENT_FIELDS, moments):
        low = -(1 << (width - 1)) if signed else 0
        high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
        if not low <= value <= high:
            raise ValueError(f"moment {name} = {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << offset
        offset += width
    return word


def unpack_moments(word):
    values = []
    offset = 0
    for _, width, signed in MOMENT_FIELDS:
        value = (word >> offset) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values.append(value)
        offset += width
    return Moments(*values)


def moment_address(tile_parity, second_pass, label):
    return (tile_parity << 5) | (int(second_pass) << 4) | label


# solver

def cramer(moments):
    S, Su, Sv, Suu, Suv, Svv, Z, Zu, Zv = moments
    C00 = Suu * Svv - Suv * Suv
    C01 = Suv * Sv - Su * Svv
    C02 = Su * Suv - Suu * Sv
    C11 = S * Svv - Sv * Sv
    C12 = Su * Sv - S * Suv
    C22 = S * Suu - Su * Su
    det = S * C00 + Su * C01 + Sv * C02
    N0 = C00 * Z + C01 * Zu + C02 * Zv
    N1 = C01 * Z + C11 * Zu + C12 * Zv
    N2 = C02 * Z + C12 * Zu + C22 * Zv
    if det < 0:
        raise AssertionError(f"negative determinant {det} for {moments}")
    return det, (N0, N1, N2)


def quantize(numerator, det, fraction, bits):
    limit = (1 << (bits - 1)) - 1
    magnitude = min((abs(numerator) << fraction) // det, limit)
    return -magnitude if numerator < 0 else magnitude


def sat24(value):
    return min(value, (1 << (C0_BITS - 1)) - 1)


def flat_plane(weighted_depth, weight):
    return Plane(sat24((weighted_depth << C0_FRACTION) // weight), 0, 0)


def cramer_plane(det, numerators):
    N0, N1, N2 = numerators
    return Plane(
        quantize(N0, det, C0_FRACTION, C0_BITS),
        quantize(N1, det, GRADIENT_FRACTION, GRADIENT_BITS),
        quantize(N2, det, GRADIENT_FRACTION, GRADIENT_BITS),
    )


def solve_first(moments, totals):
    if moments.S == 0:
        weight, weighted_depth = totals
        return flat_plane(weighted_depth, weight) if weight > 0 else ZERO_PLANE
    det, numerators = cramer(moments)
    if det == 0:
        return flat_plane(moments.Z, moments.S)
    return cramer_plane(det, numerators)


def solve_second(moments, first):
    if moments.S == 0:
        return first
    det, numerators = cramer(moments)
    if det == 0:
        return first
    return cramer_plane(det, numerators)


def residual(z, u, v, plane):
    return abs(256 * z - (4 * plane.c0 + plane.gx * u + plane.gy * v))


def within_threshold(z, u, v, plane, threshold):
    return residual(z, u, v, plane) <= 256 * threshold


def pack_plane(plane):
    return (plane.c0 & 0xFFFFFF) | ((plane.gx & 0xFFFFF) << 24) | ((plane.gy & 0xFFFFF) << 44)


def unpack_plane(word):
    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value
    return Plane(
        signed(word & 0xFFFFFF, C0_BITS),
        signed((word >> 24) & 0xFFFFF, GRADIENT_BITS),
        signed((word >> 44) & 0xFFFFF, GRADIENT_BITS),
    )


@dataclass
class Fit:
    labels: list                # labels[sy][sx] of the coarse samples
    totals: tuple               # (ST, ZT)
    first_moments: list
    first_planes: list
    accepted: list              # accepted[sy][sx] in pass 2
    second_moments: list
    planes: list                # final planes


def fit_tile(samples, labels, config=DEFAULT_CONFIG):
    coarse_labels = sample_labels(labels)
    totals = tile_totals(samples)

    # pass 1
    first_moments = accumulate_moments(samples, coarse_labels)
    first_planes = [solve_first(m, totals) for m in first_moments]

    # residual test
    accepted = []
    for sy in range(COARSE):
        row = []
        for sx in range(COARSE):
            z, w = samples[sy][sx]
            plane = first_planes[coarse_labels[sy][sx]]
            row.append(w > 0 and within_threshold(z, sx - COARSE // 2, sy - COARSE // 2, plane, config.threshold))
        accepted.append(row)

    # pass 2
    second_moments = accumulate_moments(samples, coarse_labels, accepted)
    planes = [solve_second(m, first) for m, first in zip(second_moments, first_planes)]

    return Fit(coarse_labels, totals, first_moments, first_planes, accepted, second_moments, planes)


# blender

def evaluate(plane, u2, v2):
    value = (8 * plane.c0 + plane.gx * u2 + plane.gy * v2 + 256) >> 9
    return min(max(value, 0), DEPTH_MAX)


def neighbour_depth(labels, planes, px, py, width, top, left, has_top, has_left):
    label = labels[py][px]
    u2 = px - TILE // 2
    v2 = py - TILE // 2

    # above
    if py - width >= 0:
        other = labels[py - width][px]
        if other != label:
            return evaluate(planes[other], u2, v2)
    elif has_top:
        return evaluate(top[px // CELL], u2, v2 + TILE)

    # left
    if px - width >= 0:
        other = labels[py][px - width]
        if other != label:
            return evaluate(planes[other], u2, v2)
    elif has_left:
        return evaluate(left[py // CELL], u2 + TILE, v2)

    # right
    if px + width <= TILE - 1:
        other = labels[py][px + width]
        if other != label:
            return evaluate(planes[other], u2, v2)

    # below
    if py + width <= TILE - 1:
        other = labels[py + width][px]
        if other != label:
            return evaluate(planes[other], u2, v2)

    return None


def blend_tile(labels, planes, top, left, has_top, has_left, config=DEFAULT_CONFIG):
    width = config.width
    blend = config.blend
    depths = []
    for py in range(TILE):
        row = []
        for px in range(TILE):
            own = evaluate(planes[labels[py][px]], px - TILE // 2, py - TILE // 2)
            neighbour = None
            if width > 0:
                neighbour = neighbour_depth(labels, planes, px, py, width, top, left, has_top, has_left)
            if neighbour is None:
                row.append(own)
            else:
                row.append((own * (256 - blend) + neighbour * blend + 128) >> 8)
        depths.append(row)
    return depths


# ring registers

BLOCK_ID = 0x44
LAYOUT_REVISION = 2
REGISTER_ADDRESSES = 128

REGISTER_NAMES = {
    0x00: "ID",
    0x01: "CONTROL",
    0x02: "COLOR_WEIGHT",
    0x03: "SPACE_WEIGHT",
    0x04: "THRESHOLD_LO",
    0x05: "THRESHOLD_HI",
    0x06: "WIDTH",
    0x07: "BLEND",
    0x08: "CU_MAX",
    0x09: "TILES_OUT",
    0x0A: "REVISION",
    0x10: "BIST_STATUS0",
    0x11: "BIST_STATUS1",
    0x12: "BIST_STATUS2",
    0x13: "BIST_RESULT",
}


def revision(lanes, layout_revision=LAYOUT_REVISION):
    _check(lanes, 7, "lanes")
    _check(layout_revision, 7, "layout revision")
    return (layout_revision << 4) | lanes


def register_values(lanes, shadow=DEFAULT_CONFIG, layout_revision=LAYOUT_REVISION):
    # read values with no apply in flight, no snapshot taken and no BIST run since reset
    values = [0] * REGISTER_ADDRESSES
    values[0x00] = BLOCK_ID
    values[0x02] = shadow.color_weight
    values[0x03] = shadow.space_weight
    values[0x04] = shadow.threshold & 0xFF
    values[0x05] = shadow.threshold >> 8
    values[0x06] = shadow.width
    values[0x07] = shadow.blend
    values[0x0A] = revision(lanes, layout_revision)
    return values


# frame

@dataclass
class EdgeState:
    row: int = None
    column: int = None
    line_buffer: list = field(default_factory=lambda: [None] * (MAX_COLUMNS * SEGMENTS))
    right_edge: list = field(default_factory=lambda: [None] * SEGMENTS)


def tile_position(state, tile):
    if tile.first_frame:
        return 0, 0
    if state.row is None:
        raise ValueError("the first tile after reset must carry the first-frame flag")
    if tile.first_row:
        return state.row + 1, 0
    column = state.column + 1
    if column >= MAX_COLUMNS:
        raise ValueError(f"tile column {column} is beyond the widest frame")
    return state.row, column


@dataclass
class TileResult:
    row: int
    column: int
    clustering: Clustering
    fit: Fit
    bottom: list
    right: list
    top: list
    left: list
    has_top: bool
    has_left: bool
    depths: list
    words: list


def process_tile(tile, state):
    clustering = cluster(tile.pixels, tile.config)
    labels = clustering.labels
    fit = fit_tile(tile.samples, labels, tile.config)
    bottom, right = edge_labels(labels)

    # place the tile from its flags
    row, column = tile_position(state, tile)
    state.row = row
    state.column = column
    has_top = row > 0
    has_left = column > 0

    # read P before overwriting it
    base = column * SEGMENTS
    top = state.line_buffer[base:base + SEGMENTS]
    for s in range(SEGMENTS):
        state.line_buffer[base + s] = fit.planes[bottom[s]]

    # swap the right-edge register
    left = state.right_edge
    state.right_edge = [fit.planes[right[s]] for s in range(SEGMENTS)]

    # Stale entries are legal, because has_top and has_left gate every use,
    # but an entry never written would read as unknown in the hardware.
    if has_top and None in top:
        raise ValueError(f"tile ({row}, {column}) reads a line buffer entry that was never written")
    if has_left and None in left:
        raise ValueError(f"tile ({row}, {column}) reads a right-edge register that was never written")

    depths = blend_tile(labels, fit.planes, top, left, has_top, has_left, tile.config)
    return TileResult(row, column, clustering, fit, bottom, right, top, left, has_top, has_left,
                      depths, encode_output_words(depths))


def run_tiles(tiles, state=None):
    if state is None:
        state = EdgeState()
    return [process_tile(tile, state) for tile in tiles]


def run_frame(tiles, state=None):
    return [result.words for result in run_tiles(tiles, state)]


# stream words

def _check(value, limit, name):
    if not 0 <= value <= limit:
        raise ValueError(f"{name} = {value} is outside 0..{limit}")


def encode_color_words(pixels, first_frame=False, first_row=False):
    words = []
    for w in range(COLOR_WORDS):
        y = w // 16
        word = 0
        for p in range(4):
            Y, Cb, Cr = pixels[y][4 * (w % 16) + p]
            _check(Y, CHANNEL_MAX, "Y")
            _check(Cb, CHANNEL_MAX, "Cb")
            _check(Cr, CHANNEL_MAX, "Cr")
            word |= (Y | (Cb << 10) | (Cr << 20)) << (30 * p)
        words.append(word)
    words[0] |= (int(first_frame) << FIRST_FRAME_BIT) | (int(first_row) << FIRST_ROW_BIT)
    return words


def decode_color_words(words):
    pixels = [[None] * TILE for _ in range(TILE)]
    for w, word in enumerate(words):
        y = w // 16
        for p in range(4):
            value = word >> (30 * p)
            pixels[y][4 * (w % 16) + p] = (value & 0x3FF, (value >> 10) & 0x3FF, (value >> 20) & 0x3FF)
    first_frame = bool((words[0] >> FIRST_FRAME_BIT) & 1)
    first_row = bool((words[0] >> FIRST_ROW_BIT) & 1)
    return pixels, first_frame, first_row


def encode_depth_words(samples):
    words = []
    for w in range(DEPTH_WORDS):
        sy = w // 16
        word = 0
        for s in range(2):
            z, confidence = samples[sy][2 * (w % 16) + s]
            _check(z, DEPTH_MAX, "depth")
            _check(confidence, CONFIDENCE_MAX, "confidence")
            word |= (z | (confidence << 16)) << (24 * s)
        words.append(word)
    return words


def decode_depth_words(words):
    samples = [[None] * COARSE for _ in range(COARSE)]
    for w, word in enumerate(words):
        sy = w // 16
        for s in range(2):
            value = word >> (24 * s)
            samples[sy][2 * (w % 16) + s] = (value & 0xFFFF, (value >> 16) & 0xFF)
    return samples


def depth_buffer_words(samples):
    words = []
    for address in range(DEPTH_BUFFER_WORDS):
        sy = address // 8
        word = 0
        for k in range(4):
            z, confidence = samples[sy][4 * (address % 8) + k]
            word |= (z | (confidence << 16)) << (24 * k)
        words.append(word)
    return words


def encode_output_words(depths):
    words = []
    for w in range(OUT_WORDS):
        y = w // 16
        word = 0
        for p in range(4):
            depth = depths[y][4 * (w % 16) + p]
            _check(depth, DEPTH_MAX, "output depth")
            word |= depth << (16 * p)
        words.append(word)
    return words


def decode_output_words(words):
    depths = [[None] * TILE for _ in range(TILE)]
    for w, word in enumerate(words):
        y = w // 16
        for p in range(4):
            depths[y][4 * (w % 16) + p] = (word >> (16 * p)) & 0xFFFF
    return depths
