"""Bit-exact reference model of the leveret-epc correction function and frames."""

DEFAULTS = {
    "w00": 144,
    "w01": 96,
    "w02": 24,
    "w11": 64,
    "w12": 16,
    "w22": 4,
    "T": 32640,
    "G": 32,
    "W": 48,
    "H": 8,
}

# Field name, lowest bit, width
SHADOW_FIELDS = (
    ("w00", 0, 10),
    ("w01", 10, 10),
    ("w02", 20, 10),
    ("w11", 30, 10),
    ("w12", 40, 10),
    ("w22", 50, 10),
    ("T", 60, 16),
    ("G", 76, 8),
)
SHADOW_BITS = 84

RING_FIELDS = tuple((name, low + 4, width) for name, low, width in SHADOW_FIELDS) + (
    ("W", 88, 6),
    ("H", 94, 16),
)
RING_BITS = 110

WINDOW = 12
BLOCK = range(2, 10)
NEIGHBOURS = ((-1, 0), (1, 0), (0, -1), (0, 1))


def recip_table():
    return [(16384 // (33 + 2 * i) + 1) >> 1 for i in range(16)]


RECIP = recip_table()


def configuration(**changes):
    cfg = dict(DEFAULTS)
    for name, value in changes.items():
        if name not in cfg:
            raise KeyError("unknown configuration field %s" % name)
        cfg[name] = value
    return cfg


def sc(total):
    return min(65535, (total + 2) >> 2)


def weight(cfg, dy, dx):
    a, b = sorted((abs(dy), abs(dx)))
    return cfg["w%d%d" % (a, b)]


def kernel_sum(cfg):
    return (cfg["w00"] + 4 * cfg["w01"] + 4 * cfg["w02"] + 4 * cfg["w11"]
            + 8 * cfg["w12"] + 4 * cfg["w22"])


def blur(dose, y, x, cfg):
    total = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            total += weight(cfg, dy, dx) * dose[y + dy][x + dx]
    return sc(total)


def edge_slope(previous, y, x, threshold):
    """Largest step to a 4-neighbour on the other side of T, 0 when p is no edge pixel."""
    centre = previous[y][x]
    side = centre >= threshold
    steps = []
    for dy, dx in NEIGHBOURS:
        other = previous[y + dy][x + dx]
        if (other >= threshold) != side:
            steps.append(abs(other - centre))
    if not steps:
        return 0
    return max(1, max(steps))


def reciprocal(slope):
    """Leading-one position e, table index and RECIP entry of a slope."""
    e = slope.bit_length() - 1
    n = (slope << (15 - e)) & 0xFFFF
    index = (n >> 11) & 15
    return e, index, RECIP[index]


def dose_delta(slope, intensity, cfg):
    e, _, recip = reciprocal(slope)
    product = cfg["G"] * (cfg["T"] - intensity) * recip
    shift = 8 + e
    return (product + (1 << (shift - 1))) >> shift


def iteration(dose, previous, cfg):
    """One Jacobi step over the block.

    dose is D(k-1) and previous is P(k) over the whole 12x12 window. Returns
    D(k), I(k) and the delta of every edge pixel (a dict keyed by (y, x)).
    """
    intensity = [[0] * WINDOW for _ in range(WINDOW)]
    for y in BLOCK:
        for x in BLOCK:
            intensity[y][x] = blur(dose, y, x, cfg)

    updated = [row[:] for row in dose]
    deltas = {}
    for y in BLOCK:
        for x in BLOCK:
            slope = edge_slope(previous, y, x, cfg["T"])
            if slope == 0:
                continue
            delta = dose_delta(slope, intensity[y][x], cfg)
            deltas[(y, x)] = delta
            updated[y][x] = min(255, max(0, dose[y][x] + delta))
    return updated, intensity, deltas


def initial_previous(window, cfg):
    k_sum = kernel_sum(cfg)
    return [[sc(d * k_sum) for d in row] for row in window]


def correct_block(window, cfg):
    """D(3) of the 8x8 block in a 12x12 window of doses."""
    dose = [list(row) for row in window]
    previous = initial_previous(window, cfg)

    for _ in range(3):
        dose, intensity, _ = iteration(dose, previous, cfg)
        # Halo keeps sc(D0*K), block takes this iteration's I
        previous = [row[:] for row in previous]
        for y in BLOCK:
            for x in BLOCK:
                previous[y][x] = intensity[y][x]

    return [row[2:10] for row in dose[2:10]]


# Words and pixels

def unpack(word):
    return [(word >> (8 * i)) & 0xFF for i in range(8)]


def pack(doses):
    word = 0
    for i, d in enumerate(doses):
        word |= (d & 0xFF) << (8 * i)
    return word


def frame_rows(words, width, height):
    if len(words) != width * 8 * height:
        raise ValueError("frame of %d words, expected %d" % (len(words), width * 8 * height))
    return [list(words[r * width:(r + 1) * width]) for r in range(8 * height)]


def window_words(frame, b, c):
    """The 36 window words of block (b, c), win_index = 3*j + m, zero outside the frame."""
    rows = len(frame)
    width = len(frame[0])
    words = []
    for j in range(12):
        for m in range(3):
            row = 8 * b - 2 + j
            column = c - 1 + m
            inside = 0 <= row < rows and 0 <= column < width
            words.append(frame[row][column] if inside else 0)
    return words


def window_pixels(words):
    """12x12 doses from 36 window words. Window column x is pixel x + 6 of the three words."""
    window = []
    for j in range(12):
        row_pixels = unpack(words[3 * j]) + unpack(words[3 * j + 1]) + unpack(words[3 * j + 2])
        window.append(row_pixels[6:18])
    return window


def check_geometry(cfg):
    if not 8 <= cfg["W"] <= 48 or not 1 <= cfg["H"] <= 65535:
        raise ValueError("W=%d H=%d out of range" % (cfg["W"], cfg["H"]))


def correct_frame(words, cfg):
    """Output words of one frame in raster order, every block replaced by its D(3)."""
    check_geometry(cfg)
    width, height = cfg["W"], cfg["H"]
    frame = frame_rows(words, width, height)
    result = [row[:] for row in frame]

    for b in range(height):
        for c in range(width):
            block = correct_block(window_pixels(window_words(frame, b, c)), cfg)
            for i in range(8):
                result[8 * b + i][c] = pack(block[i])

    return [word for row in result for word in row]


# Configuration images

def pack_fields(cfg, fields):
    value = 0
    for name, low, width in fields:
        field = cfg[name]
        if not 0 <= field < (1 << width):
            raise ValueError("%s=%d does not fit %d bits" % (name, field, width))
        value |= field << low
    return value


def tile_shadow_bits(cfg):
    return pack_fields(cfg, SHADOW_FIELDS)


def ring_bits(cfg):
    """Ring image of a configuration with the status bits 3:0 at zero."""
    return pack_fields(cfg, RING_FIELDS)
