# ============================================================================
# test_ars_model.py : tests of the resampler reference model
# ============================================================================

import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from ars_model import (  # noqa: E402
    AxisParams, LaneStrip, Strip, StripResult, TAPS_DEFAULT, WidthFault,
    axis_from_transform, coef_word, decode_coef_word, fit_row_span, from_u40,
    integer_part, interpolate, make_coefficients, plan_rows, row_positions,
    run_strip, tap_offsets, to_u40,
)

ONE = 1 << 28
ALL_TAPS = (4, 5, 6)


# ----------------------------------------------------------------------------
# Builders
# ----------------------------------------------------------------------------

def random_rows(seed, count):
    rng = random.Random(seed)
    return [list(rng.randbytes(1024)) for _ in range(count)]


def identity_axes(start_u, start_v, step_u=ONE):
    u = AxisParams(p0=start_u * ONE, dp=0, d0=step_u, dd=0, a=0)
    v = AxisParams(p0=start_v * ONE, dp=ONE, d0=0, dd=0, a=0)
    return u, v


def make_strip(cols, rows, axes, taps=TAPS_DEFAULT, span=None, corr=None, sources=None):
    left, right = tap_offsets(taps)
    spans = span if isinstance(span, list) else [span or (-left, right)] * 4
    lanes = [LaneStrip(u=u, v=v, row_lo=lo, row_hi=hi, source=[])
             for (u, v), (lo, hi) in zip(axes, spans)]
    strip = Strip(cols=cols, rows=rows, lanes=lanes, corr=corr or [(0, 0)] * 256)
    _, needed = plan_rows(strip, taps)
    for index, lane in enumerate(lanes):
        if sources:
            lane.source = sources[index]
        else:
            lane.source = random_rows(100 + index, max(needed[index], 1))
    return strip


def identity_strip(cols=32, rows=4, taps=TAPS_DEFAULT, corr=None, start_u=8, start_v=4,
                   span=None):
    axes = [identity_axes(start_u, start_v) for _ in range(4)]
    return make_strip(cols, rows, axes, taps, span=span, corr=corr)


def impulse_run(strip, taps=TAPS_DEFAULT):
    table = make_coefficients("impulse", taps)
    return run_strip(strip, table, table, taps)


def legal_strip(scale, rotation, taps, cols=896, rows=4):
    # rotation falls by its own value across the row
    slope = -rotation / cols / 2
    axes = []
    for lane in range(4):
        u = axis_from_transform("u", scale, scale, rotation, slope, start_u=6.0, start_v=6.0)
        v = axis_from_transform("v", scale, scale, rotation, slope,
                                start_u=6.0, start_v=6.0 + 0.3 * lane)
        axes.append((u, v))
    strip = make_strip(cols, rows, axes, taps, span=(-8, 8))
    for index, lane in enumerate(strip.lanes):
        lane.row_lo, lane.row_hi = fit_row_span(strip, index, taps)
    return strip


def no_corr_err(result):
    return all("CORR_ERR" not in flags for flags in result.flags)


# ----------------------------------------------------------------------------
# Formats and tables
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("taps", ALL_TAPS)
def test_tap_rule_gives_taps(taps):
    left, right = tap_offsets(taps)
    assert left == (taps - 1) // 2
    assert right == -(-(taps - 1) // 2)
    assert len(range(-left, right + 1)) == taps


def test_u40_wrap():
    assert to_u40(-1) == (1 << 40) - 1
    assert from_u40((1 << 40) - 1) == -1
    assert from_u40(1 << 39) == -(1 << 39)
    assert from_u40((1 << 39) - 1) == (1 << 39) - 1
    assert from_u40((1 << 40) + 5) == 5
    assert to_u40(from_u40(0x8000000001)) == 0x8000000001


def test_coef_word_packing():
    word = coef_word([-512, 511, -1, 0, 256, 1])
    assert word & 0x3FF == 0x200
    assert (word >> 10) & 0x3FF == 0x1FF
    assert (word >> 20) & 0x3FF == 0x3FF
    assert (word >> 40) & 0x3FF == 256
    assert decode_coef_word(word, 6) == (-512, 511, -1, 0, 256, 1)
    assert decode_coef_word(word | (0xF << 60), 4) == (-512, 511, -1, 0)
    with pytest.raises(ValueError):
        coef_word([512])


@pytest.mark.parametrize("kind", ["bilinear-like", "lanczos-like", "impulse"])
@pytest.mark.parametrize("taps", ALL_TAPS)
def test_tables_sum_to_unity(kind, taps):
    table = make_coefficients(kind, taps)
    assert len(table) == 128
    for word in table:
        assert sum(decode_coef_word(word, taps)) == 256


def test_axis_from_transform():
    u = axis_from_transform("u", 1.0, 1.0, 0.0)
    v = axis_from_transform("v", 1.0, 1.0, 0.0, start_v=2.5)
    assert (u.p0, u.dp, u.d0, u.dd, u.a) == (0, 0, ONE, 0, 0)
    assert (v.p0, v.dp, v.d0, v.dd, v.a) == (5 * ONE // 2, ONE, 0, 0, 0)
    rotated = axis_from_transform("u", 1.125, 0.875, 0.002)
    assert rotated.dp == round(-0.875 * math.sin(0.002) * ONE)
    assert rotated.d0 == round(1.125 * math.cos(0.002) * ONE)


# ----------------------------------------------------------------------------
# Position generation
# ----------------------------------------------------------------------------

def test_positions_match_closed_form_with_wrap():
    rng = random.Random(7)
    mask = (1 << 40) - 1
    for _ in range(20):
        axis = AxisParams(*(rng.randrange(-(1 << 39), 1 << 40) for _ in range(5)))
        deltas = [to_u40(rng.randrange(-(1 << 31), 1 << 31)) for _ in range(4)]
        row = rng.randrange(4095)
        start, positions = row_positions(axis, row, 64, deltas)
        p = axis.p0 + row * axis.dp
        d = axis.d0 + row * axis.dd
        assert start == p & mask
        for n, s2 in enumerate(positions):
            applied = sum(deltas[: n // 16 + 1])
            assert s2 == (p + n * d + axis.a * n * (n - 1) // 2 + applied) & mask


def test_row_rate_wraps_at_40_bits():
    # DP of half the range: row 2 wraps back onto row 0, row 1 lands off the swath
    strip = identity_strip(rows=3)
    for lane in strip.lanes:
        lane.u.dp = 1 << 39
    result = impulse_run(strip)
    for lane in range(4):
        assert all(p is None for p in result.pixels[lane][1])
        assert "SWATH_ERR" in result.flags[lane]
        source = strip.lanes[lane].source
        assert result.pixels[lane][2] == [4 * source[6][8 + n] for n in range(32)]


def test_patterns_and_negative_values_agree():
    # row 0 starts at column -8 and row 1 at column 8, given both ways
    signed = identity_strip(rows=2)
    pattern = identity_strip(rows=2)
    for first, second in zip(signed.lanes, pattern.lanes):
        first.u.p0 = -8 * ONE
        first.u.dp = 16 * ONE
        second.u.p0 = to_u40(-8 * ONE)
        second.u.dp = 16 * ONE
    result = impulse_run(signed)
    assert result == impulse_run(pattern)
    for lane in range(4):
        row = result.pixels[lane][0]
        assert row[:10] == [None] * 10 and None not in row[10:]
        source = signed.lanes[lane].source
        assert result.pixels[lane][1] == [4 * source[5][8 + n] for n in range(32)]


# ----------------------------------------------------------------------------
# Filter
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("taps", ALL_TAPS)
def test_identity_reproduces_source(taps):
    strip = identity_strip(cols=48, rows=5, taps=taps)
    result = impulse_run(strip, taps)
    for lane in range(4):
        source = strip.lanes[lane].source
        for j in range(5):
            assert result.pixels[lane][j] == [4 * source[4 + j][8 + n] for n in range(48)]
        assert result.flags[lane] == set()


@pytest.mark.parametrize("taps", ALL_TAPS)
@pytest.mark.parametrize("kind", ["bilinear-like", "lanczos-like"])
def test_constant_image_gives_constant_output(taps, kind):
    strip = legal_strip(1.125, 0.002, taps, cols=64, rows=3)
    for index, lane in enumerate(strip.lanes):
        lane.source = [[37 + index] * 1024 for _ in lane.source]
    table = make_coefficients(kind, taps)
    result = run_strip(strip, table, table, taps)
    for lane in range(4):
        assert result.flags[lane] == set()
        for row in result.pixels[lane]:
            assert row == [4 * (37 + lane)] * 64


@pytest.mark.parametrize("taps", ALL_TAPS)
def test_pixels_match_a_direct_evaluation(taps):
    strip = legal_strip(0.875, 0.002, taps, cols=64, rows=3)
    corr = [(0, 0)] * 256
    rng = random.Random(taps)
    for entry in range(256):
        corr[entry] = (rng.randrange(-ONE // 8, ONE // 8), rng.randrange(-ONE // 16, ONE // 16))
    strip.corr = corr
    for index, lane in enumerate(strip.lanes):
        lane.row_lo, lane.row_hi = fit_row_span(strip, index, taps)
    table_u = make_coefficients("lanczos-like", taps)
    table_v = make_coefficients("bilinear-like", taps)
    result = run_strip(strip, table_u, table_v, taps)
    left, _ = tap_offsets(taps)

    def position(axis, lane, j, n, part):
        applied = sum(corr[64 * lane + k][part] for k in range(n // 16 + 1))
        value = axis.p0 + j * axis.dp + n * (axis.d0 + j * axis.dd)
        return from_u40(value + axis.a * n * (n - 1) // 2 + applied)

    def taps_of(word):
        bits = format(word, "064b")[::-1]
        values = []
        for k in range(taps):
            field = int(bits[10 * k:10 * k + 10][::-1], 2)
            values.append(field - 1024 if field >= 512 else field)
        return values

    for lane, params in enumerate(strip.lanes):
        for j in range(3):
            for n in range(0, 64, 7):
                pu = position(params.u, lane, j, n, 0)
                pv = position(params.v, lane, j, n, 1)
                xu, yv = pu // ONE, pv // ONE
                cu = taps_of(table_u[(pu % ONE) * 128 // ONE])
                cv = taps_of(table_v[(pv % ONE) * 128 // ONE])
                rows = params.source[yv - left:yv - left + taps]
                w = [math.floor((sum(cv[t] * rows[t][xu - left + c] for t in range(taps)) + 32) / 64)
                     for c in range(taps)]
                q = math.floor((sum(cu[c] * w[c] for c in range(taps)) + 128) / 256)
                assert result.pixels[lane][j][n] == min(max(q, 0), 1023)


def test_clipping_at_0_and_1023():
    left, _ = tap_offsets(6)
    overshoot = [0] * 6
    overshoot[left - 1] = -128
    overshoot[left] = 384
    table_u = [coef_word(overshoot)] * 128
    table_v = make_coefficients("impulse", 6)
    strip = identity_strip(cols=32, rows=1)
    for lane in strip.lanes:
        edge = [0] * 12 + [255] * 12 + [0] * 1000
        lane.source = [edge[:] for _ in lane.source]
    result = run_strip(strip, table_u, table_v)
    # column x reads 384 * p[x] - 128 * p[x - 1] in quarter levels
    row = result.pixels[0][0]
    assert row[12 - 8] == 1023
    assert row[13 - 8] == 1020
    assert row[24 - 8] == 0
    assert row[0] == 0


def test_extreme_coefficients_fit_their_widths():
    low = [-512] * 6
    high = [511] * 6
    for cv in (low, high):
        for cu in (low, high):
            for pixel in (0, 255):
                rows = [[pixel] * 8 for _ in range(6)]
                value = interpolate(rows, 0, cv, cu)
                assert 0 <= value <= 1023


def test_width_check_is_live():
    rows = [[4095] * 8 for _ in range(6)]
    with pytest.raises(WidthFault):
        interpolate(rows, 0, [511] * 6, [256] + [0] * 5)


# ----------------------------------------------------------------------------
# Corrections
# ----------------------------------------------------------------------------

def test_segment_zero_delta_shifts_column_zero():
    # u moves right by lane + 1 pixels, v moves up by 3/4 of that
    corr = [(0, 0)] * 256
    for lane in range(4):
        corr[64 * lane] = ((lane + 1) * ONE, -(lane + 1) * 3 * ONE // 4)
    strip = identity_strip(cols=32, rows=4, corr=corr, start_v=8, span=(-5, 3))
    result = impulse_run(strip)
    for lane in range(4):
        source = strip.lanes[lane].source
        shift = lane + 1
        for j in range(4):
            row = ((8 + j) * ONE + corr[64 * lane][1]) >> 28
            assert result.pixels[lane][j][0] == 4 * source[row][8 + shift]
            assert result.pixels[lane][j][31] == 4 * source[row][8 + shift + 31]
        assert result.flags[lane] == set()


def test_correction_applies_from_column_16k():
    corr = [(0, 0)] * 256
    for lane in range(4):
        corr[64 * lane + lane + 1] = (ONE, 0)
    strip = identity_strip(cols=96, rows=2, corr=corr)
    result = impulse_run(strip)
    for lane in range(4):
        source = strip.lanes[lane].source
        first = 16 * (lane + 1)
        for j in range(2):
            expected = [4 * source[4 + j][8 + n + (n >= first)] for n in range(96)]
            assert result.pixels[lane][j] == expected


def test_corrections_beyond_the_row_are_ignored():
    reference = impulse_run(identity_strip(cols=32))
    corr = [(0, 0)] * 256
    for lane in range(4):
        corr[64 * lane + 2] = (5 * ONE, 5 * ONE)
        corr[64 * lane + 63] = (-3 * ONE, 7 * ONE)
    assert impulse_run(identity_strip(cols=32, corr=corr)) == reference


# ----------------------------------------------------------------------------
# Row sets
# ----------------------------------------------------------------------------

def test_row_sets_and_rows_needed():
    axes = []
    for lane in range(4):
        u = AxisParams(p0=8 * ONE, dp=0, d0=ONE, dd=0, a=0)
        v = AxisParams(p0=lane * ONE // 2, dp=9 * ONE // 8, d0=0, dd=0, a=0)
        axes.append((u, v))
    strip = make_strip(16, 20, axes, span=(-3, 5))
    result = impulse_run(strip)
    for lane in range(4):
        expected = []
        for j in range(20):
            base = (lane * 4 + 9 * j) // 8
            expected.append((max(0, base - 3), base + 5))
        assert result.row_sets[lane] == expected
        assert result.rows_needed[lane] == expected[-1][1] + 1
        assert result.row_sets[lane][0] == (0, (lane * 4) // 8 + 5)
    assert plan_rows(strip) == (result.row_sets, result.rows_needed)


def test_short_source_is_refused():
    strip = identity_strip(rows=4)
    strip.lanes[2].source = strip.lanes[2].source[:-1]
    with pytest.raises(ValueError):
        impulse_run(strip)


def test_row_set_beyond_strip_is_refused():
    strip = identity_strip(rows=2)
    strip.lanes[0].v.p0 = 2045 * ONE
    with pytest.raises(ValueError):
        plan_rows(strip)


@pytest.mark.parametrize("change", [
    {"cols": 20}, {"cols": 0}, {"cols": 912}, {"rows": 0}, {"rows": 4096},
])
def test_invalid_geometry_is_refused(change):
    strip = identity_strip()
    for key, value in change.items():
        setattr(strip, key, value)
    with pytest.raises(ValueError):
        impulse_run(strip)


def test_negative_row_rate_is_refused():
    strip = identity_strip()
    strip.lanes[1].v.dp = -1
    with pytest.raises(ValueError):
        impulse_run(strip)


# ----------------------------------------------------------------------------
# Error flags
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("taps", ALL_TAPS)
@pytest.mark.parametrize("scale", [0.875, 1.125])
@pytest.mark.parametrize("rotation", [-0.002, 0.002])
def test_legal_configuration_raises_no_flag(taps, scale, rotation):
    strip = legal_strip(scale, rotation, taps)
    for lane in strip.lanes:
        assert lane.row_hi - lane.row_lo + 1 <= taps + 3
        assert lane.u.a != 0 and lane.v.a != 0
    table = make_coefficients("lanczos-like", taps)
    result = run_strip(strip, table, table, taps)
    assert result.flags == [set()] * 4
    for lane in result.pixels:
        for row in lane:
            assert None not in row


@pytest.mark.parametrize("span", [(-1, 3), (-2, 2), (-3, 6), (-4, 5), (5, 3)])
def test_cfg_err(span):
    axes = [identity_axes(8, 8) for _ in range(4)]
    strip = make_strip(16, 2, axes, span=[(-2, 3), span, (-2, 3), (-2, 3)])
    result = impulse_run(strip)
    assert "CFG_ERR" in result.flags[1]
    assert all(p is None for row in result.pixels[1] for p in row)
    for lane in (0, 2, 3):
        assert result.flags[lane] == set()
    assert no_corr_err(result)


def test_cfg_err_limits_at_each_tap_count():
    for taps in ALL_TAPS:
        left, right = tap_offsets(taps)
        axes = [identity_axes(8, 8) for _ in range(4)]
        widest = (-left - (taps + 3 - left - right - 1), right)
        strip = make_strip(16, 1, axes, taps, span=widest)
        assert impulse_run(strip, taps).flags == [set()] * 4
        strip.lanes[0].row_lo -= 1
        assert "CFG_ERR" in impulse_run(strip, taps).flags[0]


def test_row_err_with_rotation():
    # v climbs one row over 32 pixels, the set allows none
    axes = []
    for _ in range(4):
        u, v = identity_axes(8, 8)
        v.d0 = ONE // 32
        axes.append((u, v))
    strip = make_strip(64, 2, axes, span=(-2, 3))
    result = impulse_run(strip)
    for lane in range(4):
        assert result.flags[lane] == {"ROW_ERR"}
        row = result.pixels[lane][0]
        assert None not in row[:32]
        assert all(p is None for p in row[32:])


def test_row_err_below_row_zero():
    strip = identity_strip(start_v=1)
    result = impulse_run(strip)
    for lane in range(4):
        assert "ROW_ERR" in result.flags[lane]
        assert result.row_sets[lane][0] == (0, 4)
        assert all(p is None for p in result.pixels[lane][0])
        assert None not in result.pixels[lane][1]


def test_swath_err_at_both_edges():
    strip = identity_strip(cols=32, rows=1, start_u=1)
    strip.lanes[3].u.p0 = 1000 * ONE
    result = impulse_run(strip)
    row = result.pixels[0][0]
    assert row[0] is None and row[1] is not None
    assert "SWATH_ERR" in result.flags[0]
    edge = result.pixels[3][0]
    assert None not in edge[:21] and all(p is None for p in edge[21:])
    assert "SWATH_ERR" in result.flags[3]
    assert no_corr_err(result)


def test_window_err_on_a_jump():
    # a correction of eight pixels at pixel 16 moves hi by two words
    corr = [(0, 0)] * 256
    corr[64 * 2 + 1] = (8 * ONE, 0)
    strip = identity_strip(cols=48, rows=2, corr=corr)
    result = impulse_run(strip)
    assert result.flags[2] == {"WINDOW_ERR"}
    for row in result.pixels[2]:
        assert None not in row[:16]
        assert all(p is None for p in row[16:])
    for lane in (0, 1, 3):
        assert result.flags[lane] == set()


def test_window_err_on_a_backward_step():
    axes = [identity_axes(40, 4, step_u=from_u40(-ONE)) for _ in range(4)]
    strip = make_strip(16, 1, axes)
    result = impulse_run(strip)
    for lane in range(4):
        assert result.flags[lane] == {"WINDOW_ERR"}
        row = result.pixels[lane][0]
        # xu = 40 - n, lo = (38 - n) // 4 first falls below the row's first lo at n = 3
        assert None not in row[:3]
        assert all(p is None for p in row[3:])


def test_two_pixel_step_keeps_the_window():
    axes = [identity_axes(8, 4, step_u=2 * ONE) for _ in range(4)]
    strip = make_strip(256, 1, axes)
    result = impulse_run(strip)
    assert result.flags == [set()] * 4


def test_result_shape():
    result = impulse_run(identity_strip(cols=32, rows=3))
    assert isinstance(result, StripResult)
    assert len(result.pixels) == 4
    assert all(len(lane) == 3 and all(len(row) == 32 for row in lane) for lane in result.pixels)
    assert len(result.row_sets) == 4 and len(result.rows_needed) == 4
    assert integer_part(to_u40(-ONE)) == -1


def test_window_err_on_a_row_longer_than_its_words():
    axes = [identity_axes(8, 4, step_u=4 * ONE) for _ in range(4)]
    strip = make_strip(16, 1, axes)
    result = impulse_run(strip)
    for lane in range(4):
        assert result.flags[lane] == {"WINDOW_ERR"}
        row = result.pixels[lane][0]
        # hi = 2 + n reaches the first lo (1) plus 16 at n = 15
        assert None not in row[:15]
        assert row[15] is None
