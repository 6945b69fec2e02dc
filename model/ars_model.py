# ============================================================================
# ars_model.py : bit-exact reference model of the resampler
# ============================================================================

import math
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

TAPS_DEFAULT    = 6
LANES           = 4
POS_BITS        = 40
POS_FRAC        = 28
POS_MASK        = (1 << POS_BITS) - 1
INT_BITS        = POS_BITS - POS_FRAC
PHASE_BITS      = 7
PHASES          = 1 << PHASE_BITS
DELTA_BITS      = 32
COEF_BITS       = 10
COEF_UNITY      = 256
WORD_PIXELS     = 4
SOURCE_COLS     = 1024
MAX_SOURCE_ROWS = 2048
MAX_COLS        = 896
MAX_ROWS        = 4095
SEGMENT         = 16
SEGMENTS        = 64
SPAN_BITS       = 6
PIXEL_MAX       = 255
OUT_MAX         = 1023

FLAG_NAMES = frozenset({"CFG_ERR", "ROW_ERR", "WINDOW_ERR", "SWATH_ERR", "CORR_ERR"})

# signed widths of the arithmetic, section 4.6
V_BITS = 21
W_BITS = 15
H_BITS = 28
Q_BITS = 20


class WidthFault(AssertionError):
    """An intermediate value left its stated signed width."""


# ----------------------------------------------------------------------------
# Parameters and results
# ----------------------------------------------------------------------------

@dataclass
class AxisParams:
    p0: int
    dp: int
    d0: int
    dd: int
    a: int


@dataclass
class LaneStrip:
    u: AxisParams
    v: AxisParams
    row_lo: int
    row_hi: int
    source: list = field(default_factory=list)


@dataclass
class Strip:
    cols: int
    rows: int
    lanes: list
    corr: list


@dataclass
class StripResult:
    pixels: list
    flags: list
    row_sets: list
    rows_needed: list


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def to_u40(x):
    """Wrap an integer to its 40-bit two's-complement pattern (0 to 2^40 - 1)."""
    return x & POS_MASK


def from_u40(x):
    """Wrap an integer to 40 bits and return its signed value."""
    x &= POS_MASK
    if x >> (POS_BITS - 1):
        return x - (1 << POS_BITS)
    return x


def _signed(x, bits):
    x &= (1 << bits) - 1
    if x >> (bits - 1):
        return x - (1 << bits)
    return x


def _check_width(name, value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthFault(f"{name} = {value} does not fit {bits} signed bits")


def tap_offsets(taps):
    """Return (LEFT, RIGHT) of section 4.4 for a tap count."""
    return (taps - 1) // 2, taps // 2


# ----------------------------------------------------------------------------
# Coefficient tables
# ----------------------------------------------------------------------------

def coef_word(taps_list):
    """Pack signed 10-bit coefficients, tap k in bits 10k+9:10k."""
    if len(taps_list) > 6:
        raise ValueError("a 64-bit word holds at most six coefficients")
    word = 0
    for k, c in enumerate(taps_list):
        _check_range("coefficient", c, -(1 << (COEF_BITS - 1)), (1 << (COEF_BITS - 1)) - 1)
        word |= (c & ((1 << COEF_BITS) - 1)) << (COEF_BITS * k)
    return word


def decode_coef_word(word, taps):
    """Unpack the first taps coefficients of a table word."""
    _check_range("table word", word, 0, (1 << 64) - 1)
    return tuple(_signed(word >> (COEF_BITS * k), COEF_BITS) for k in range(taps))


def _lanczos(d, half_width):
    if d == 0:
        return 1.0
    if abs(d) >= half_width:
        return 0.0
    x = math.pi * d
    return half_width * math.sin(x) * math.sin(x / half_width) / (x * x)


def _quantize_unity(weights):
    # Rounding each weight alone can miss 256, so the residue goes to the
    # largest tap and every phase sums to unity exactly.
    total = sum(weights)
    taps = [round(COEF_UNITY * w / total) for w in weights]
    largest = max(range(len(taps)), key=lambda k: abs(weights[k]))
    taps[largest] += COEF_UNITY - sum(taps)
    return taps


def make_coefficients(kind, taps=TAPS_DEFAULT):
    """Return a 128-word phase table whose phases each sum to 256.

    Phase f (0 to 127) stands for a fractional position f/128 past tap LEFT.
    kind is one of:
      "bilinear-like"  weights 1 - f/128 and f/128 on taps LEFT and LEFT + 1
      "lanczos-like"   windowed sinc of half-width TAPS/2
      "impulse"        256 on tap LEFT at every phase
    """
    left, _ = tap_offsets(taps)
    words = []
    for phase in range(PHASES):
        frac = phase / PHASES
        if kind == "impulse":
            coefs = [0] * taps
            coefs[left] = COEF_UNITY
        elif kind == "bilinear-like":
            coefs = [0] * taps
            coefs[left + 1] = round(COEF_UNITY * frac)
            coefs[left] = COEF_UNITY - coefs[left + 1]
        elif kind == "lanczos-like":
            weights = [_lanczos(t - left - frac, taps / 2) for t in range(taps)]
            coefs = _quantize_unity(weights)
        else:
            raise ValueError(f"unknown coefficient kind {kind!r}")
        words.append(coef_word(coefs))
    return words


# ----------------------------------------------------------------------------
# Transform helper
# ----------------------------------------------------------------------------

def axis_from_transform(axis, scale_x, scale_y, rotation, rotation_slope=0.0,
                        start_u=0.0, start_v=0.0):
    """Derive one axis's parameters from an affine map with changing rotation.

    Output pixel n of output row j maps to the source position

        u(n, j) = start_u + n sx cos(r0) - j sy sin(r0) - sx k sin(r0) n(n-1)/2
        v(n, j) = start_v + n sx sin(r0) + j sy cos(r0) + sx k cos(r0) n(n-1)/2

    with sx = scale_x and sy = scale_y (source pixels per output pixel),
    r0 = rotation (radians) and k = rotation_slope (radians per output pixel),
    which is the first-order expansion of a rotation r0 + k n along the row.
    Each term is rounded to the nearest 2^-28 pixel:

        axis  P0        DP              D0              DD  A
        u     start_u   -sy sin(r0)     sx cos(r0)      0   -sx k sin(r0)
        v     start_v   sy cos(r0)      sx sin(r0)      0   sx k cos(r0)

    The values are returned as signed 40-bit integers.
    """
    def fixed(value):
        return from_u40(round(value * (1 << POS_FRAC)))

    sin_r = math.sin(rotation)
    cos_r = math.cos(rotation)
    if axis == "u":
        return AxisParams(p0=fixed(start_u),
                          dp=fixed(-scale_y * sin_r),
                          d0=fixed(scale_x * cos_r),
                          dd=0,
                          a=fixed(-scale_x * rotation_slope * sin_r))
    if axis == "v":
        return AxisParams(p0=fixed(start_v),
                          dp=fixed(scale_y * cos_r),
                          d0=fixed(scale_x * sin_r),
                          dd=0,
                          a=fixed(scale_x * rotation_slope * cos_r))
    raise ValueError(f"axis must be 'u' or 'v', not {axis!r}")


# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------

def _check_range(name, value, low, high):
    if not isinstance(value, int) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} is outside {low} to {high}")


def _check_axis(name, axis):
    for key in ("p0", "dp", "d0", "dd", "a"):
        _check_range(f"{name}.{key}", getattr(axis, key), -(1 << (POS_BITS - 1)), POS_MASK)


def _check_geometry(strip, taps):
    _check_range("taps", taps, 4, 6)
    _check_range("cols", strip.cols, SEGMENT, MAX_COLS)
    if strip.cols % SEGMENT:
        raise ValueError(f"cols = {strip.cols} is not a multiple of {SEGMENT}")
    _check_range("rows", strip.rows, 1, MAX_ROWS)
    if len(strip.lanes) != LANES:
        raise ValueError(f"a strip has {LANES} lanes, not {len(strip.lanes)}")
    if len(strip.corr) != LANES * SEGMENTS:
        raise ValueError(f"the correction table has {LANES * SEGMENTS} entries")
    for entry, (du, dv) in enumerate(strip.corr):
        _check_range(f"corr[{entry}].du", du, -(1 << (DELTA_BITS - 1)), (1 << DELTA_BITS) - 1)
        _check_range(f"corr[{entry}].dv", dv, -(1 << (DELTA_BITS - 1)), (1 << DELTA_BITS) - 1)
    for index, lane in enumerate(strip.lanes):
        _check_axis(f"lane {index} u", lane.u)
        _check_axis(f"lane {index} v", lane.v)
        span_low = -(1 << (SPAN_BITS - 1))
        span_high = (1 << (SPAN_BITS - 1)) - 1
        _check_range(f"lane {index} row_lo", lane.row_lo, span_low, span_high)
        _check_range(f"lane {index} row_hi", lane.row_hi, span_low, span_high)
        if from_u40(lane.v.dp) < 0:
            raise ValueError(f"lane {index}: DP of v is negative")


def _check_source(index, source, rows_needed):
    if len(source) < rows_needed:
        raise ValueError(f"lane {index}: the strip reads {rows_needed} source rows, "
                         f"{len(source)} given")
    for number in range(rows_needed):
        row = source[number]
        if len(row) != SOURCE_COLS:
            raise ValueError(f"lane {index}: source row {number} has {len(row)} pixels")
        if min(row) < 0 or max(row) > PIXEL_MAX:
            raise ValueError(f"lane {index}: source row {number} holds a pixel outside 0 to 255")


# ----------------------------------------------------------------------------
# Position generation and row sets
# ----------------------------------------------------------------------------

def _lane_deltas(strip, lane_index):
    base = SEGMENTS * lane_index
    entries = strip.corr[base:base + strip.cols // SEGMENT]
    du = [to_u40(_signed(d, DELTA_BITS)) for d, _ in entries]
    dv = [to_u40(_signed(d, DELTA_BITS)) for _, d in entries]
    return du, dv


def row_positions(axis, row, cols, deltas):
    """Return the 40-bit patterns P(j) and S2(0) to S2(cols - 1) of one row."""
    start = to_u40(axis.p0 + row * axis.dp)
    s1 = to_u40(axis.d0 + row * axis.dd)
    step = to_u40(axis.a)
    s2 = (start + deltas[0]) & POS_MASK
    positions = [s2]
    for n in range(1, cols):
        correction = deltas[n // SEGMENT] if n % SEGMENT == 0 else 0
        s2 = (s2 + s1 + correction) & POS_MASK
        s1 = (s1 + step) & POS_MASK
        positions.append(s2)
    return start, positions


def integer_part(position):
    """Signed integer part S2[39:28] of a 40-bit pattern."""
    return _signed(position >> POS_FRAC, INT_BITS)


def phase_of(position):
    """Phase S2[27:21] of a 40-bit pattern."""
    return (position >> (POS_FRAC - PHASE_BITS)) & (PHASES - 1)


def row_set(lane, row):
    """Lowest and highest source row of the row set of output row j."""
    base = integer_part(to_u40(lane.v.p0 + row * lane.v.dp))
    return max(0, base + lane.row_lo), base + lane.row_hi


def plan_rows(strip, taps=TAPS_DEFAULT):
    """Row sets and rows_needed of every lane, without reading any source."""
    _check_geometry(strip, taps)
    row_sets = []
    rows_needed = []
    for index, lane in enumerate(strip.lanes):
        sets = [row_set(lane, j) for j in range(strip.rows)]
        highest = max(high for _, high in sets)
        if highest >= MAX_SOURCE_ROWS:
            raise ValueError(f"lane {index}: a row set reaches source row {highest}, "
                             f"beyond the {MAX_SOURCE_ROWS} rows of a strip")
        row_sets.append(sets)
        rows_needed.append(max(0, highest + 1))
    return row_sets, rows_needed


def cfg_error(lane, taps=TAPS_DEFAULT):
    """True when the row span breaks the rule of section 4.4."""
    left, right = tap_offsets(taps)
    span = lane.row_hi - lane.row_lo + 1
    return span > taps + 3 or lane.row_lo > -left or lane.row_hi < right


def fit_row_span(strip, lane_index, taps=TAPS_DEFAULT):
    """Smallest (row_lo, row_hi) that holds every tap row of a lane's strip.

    The result ignores the clamp at row 0, so it never sets ROW_ERR, and
    it is widened to the span rule's minimum of -LEFT and RIGHT.
    """
    left, right = tap_offsets(taps)
    lane = strip.lanes[lane_index]
    _, dv = _lane_deltas(strip, lane_index)
    low = -left
    high = right
    for j in range(strip.rows):
        start, positions = row_positions(lane.v, j, strip.cols, dv)
        base = integer_part(start)
        rows = [integer_part(p) for p in positions]
        low = min(low, min(rows) - left - base)
        high = max(high, max(rows) + right - base)
    return low, high


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def interpolate(tap_rows, first_col, cv, cu):
    """One output pixel from TAPS source rows, exactly as section 4.6."""
    horizontal = 0
    for c, weight in enumerate(cu):
        col = first_col + c
        vertical = 0
        for t, row in enumerate(tap_rows):
            vertical += cv[t] * row[col]
        _check_width("V", vertical, V_BITS)
        rounded = (vertical + 32) >> 6
        _check_width("W", rounded, W_BITS)
        horizontal += weight * rounded
    _check_width("H", horizontal, H_BITS)
    quarter = (horizontal + 128) >> 8
    _check_width("Q", quarter, Q_BITS)
    return min(max(quarter, 0), OUT_MAX)


# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------

def run_strip(strip, coef_u, coef_v, taps=TAPS_DEFAULT):
    """Every output pixel, flag and row set of one strip."""
    row_sets, rows_needed = plan_rows(strip, taps)
    if len(coef_u) != PHASES or len(coef_v) != PHASES:
        raise ValueError(f"each coefficient table has {PHASES} words")
    table_u = [decode_coef_word(w, taps) for w in coef_u]
    table_v = [decode_coef_word(w, taps) for w in coef_v]
    left, right = tap_offsets(taps)

    pixels = []
    flags = []
    for index, lane in enumerate(strip.lanes):
        _check_source(index, lane.source, rows_needed[index])
        du, dv = _lane_deltas(strip, index)
        lane_flags = set()
        config_broken = cfg_error(lane, taps)
        if config_broken:
            lane_flags.add("CFG_ERR")

        lane_pixels = []
        for j in range(strip.rows):
            set_low, set_high = row_sets[index][j]
            _, u_positions = row_positions(lane.u, j, strip.cols, du)
            _, v_positions = row_positions(lane.v, j, strip.cols, dv)

            row_out = []
            previous_hi = None
            first_lo = None
            window_broken = False
            for pos_u, pos_v in zip(u_positions, v_positions):
                xu = integer_part(pos_u)
                yv = integer_part(pos_v)

                # error conditions
                word_lo = (xu - left) // WORD_PIXELS
                word_hi = (xu + right) // WORD_PIXELS
                if first_lo is None:
                    first_lo = word_lo
                else:
                    step_broken = word_hi not in (previous_hi, previous_hi + 1)
                    behind_first = word_lo < first_lo
                    past_length = word_hi >= first_lo + strip.cols
                    if step_broken or behind_first or past_length:
                        window_broken = True
                        lane_flags.add("WINDOW_ERR")
                previous_hi = word_hi
                off_swath = xu - left < 0 or xu + right >= SOURCE_COLS
                if off_swath:
                    lane_flags.add("SWATH_ERR")
                off_rows = yv - left < set_low or yv + right > set_high
                if off_rows:
                    lane_flags.add("ROW_ERR")

                if config_broken or window_broken or off_swath or off_rows:
                    row_out.append(None)
                    continue

                # filter
                tap_rows = lane.source[yv - left:yv + right + 1]
                cv = table_v[phase_of(pos_v)]
                cu = table_u[phase_of(pos_u)]
                row_out.append(interpolate(tap_rows, xu - left, cv, cu))
            lane_pixels.append(row_out)
        pixels.append(lane_pixels)
        flags.append(lane_flags)

    return StripResult(pixels=pixels, flags=flags, row_sets=row_sets, rows_needed=rows_needed)
