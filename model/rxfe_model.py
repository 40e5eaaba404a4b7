# ============================================================================
# rxfe_model.py
# Bit-exact reference model of the lane and estimator
# ============================================================================

import argparse
import math
import pathlib
import re
import sys
from fractions import Fraction

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent

LAGS = 32
WORDS_PER_PERIOD = 4096

CORDIC_VECTOR_STEPS = 20
CORDIC_ROTATE_STEPS = 16
CORDIC_WIDTH = 44
CORDIC_GAIN_INVERSE = 10188014
CORDIC_ROTATE_START = 19898
QUARTER_TURN = 1 << 21
CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) * (1 << 22) / math.pi + 0.5)
                 for i in range(CORDIC_VECTOR_STEPS)]

REASON_NONE = 0
REASON_FLAT = 1
REASON_EDGE = 2
REASON_CURVATURE = 3
REASON_EIGENVALUE = 4
REASON_NAMES = {0: "accepted", 1: "flat", 2: "edge", 3: "curvature",
                4: "eigenvalue"}


# ----------------------------------------------------------------------------
# Build constants
# ----------------------------------------------------------------------------

def read_fir_taps(root=ROOT):
    defines = pathlib.Path(root) / "rtl" / "rxfe_defines.vh"
    if not defines.exists():
        return 5
    match = re.search(r"`define\s+RXFE_FIR_TAPS\s+(\d+)", defines.read_text())
    if match is None:
        raise ValueError(f"{defines} has no RXFE_FIR_TAPS")
    return int(match.group(1))


def reset_fir(fir_taps):
    taps = [0] * fir_taps
    taps[(fir_taps - 1) // 2] = 256
    return taps


RESET_WHITEN = (256, 0, 0, 256)

CONTROL_RESET = 0x00000001
CONTROL_MASK = 0x0000FF01
LANE_MANUAL_SHIFT = 8


def skew_limit(fir_taps):
    return 32 * (fir_taps - 1)


# ----------------------------------------------------------------------------
# CONTROL register
# ----------------------------------------------------------------------------

def control_value(written):
    """CONTROL as read back after a write of the given word."""
    return written & CONTROL_MASK


def lane_automatic(control, lane):
    """True when AUTO is set and the lane's LANE_MANUAL bit is clear."""
    manual = (control >> (LANE_MANUAL_SHIFT + lane)) & 1
    return bool(control & 1) and not manual


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_adc(i_samples, q_samples):
    i_byte = np.asarray(i_samples, dtype=np.int64) & 0xFF
    q_byte = np.asarray(q_samples, dtype=np.int64) & 0xFF
    return (i_byte[0::2] | (q_byte[0::2] << 8)
            | (i_byte[1::2] << 16) | (q_byte[1::2] << 24))


def unpack_adc(words):
    words = np.asarray(words, dtype=np.int64)
    fields = [(words >> shift) & 0xFF for shift in (0, 8, 16, 24)]
    fields = [np.where(f >= 128, f - 256, f) for f in fields]
    i_samples = np.stack([fields[0], fields[2]], axis=-1)
    q_samples = np.stack([fields[1], fields[3]], axis=-1)
    shape = words.shape[:-1] + (2 * words.shape[-1],)
    return i_samples.reshape(shape), q_samples.reshape(shape)


def pack_eq(i_samples, q_samples):
    i_field = np.asarray(i_samples, dtype=np.int64) & 0x3FF
    q_field = np.asarray(q_samples, dtype=np.int64) & 0x3FF
    return (i_field[..., 0::2] | (q_field[..., 0::2] << 10)
            | (i_field[..., 1::2] << 20) | (q_field[..., 1::2] << 30))


# ----------------------------------------------------------------------------
# Lane datapath
# ----------------------------------------------------------------------------

def fir_filter(samples, taps):
    samples = np.asarray(samples, dtype=np.int64)
    total = np.zeros(samples.shape, dtype=np.int64)
    for k, tap in enumerate(taps):
        if tap == 0:
            continue
        if k == 0:
            total += tap * samples
        else:
            total[..., k:] += tap * samples[..., :-k]
    return np.clip((total + 32) >> 6, -512, 511)


def whiten(i_samples, q_samples, matrix):
    w11, w12, w21, w22 = matrix
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    i_out = np.clip((w11 * i_samples + w12 * q_samples + 128) >> 8, -512, 511)
    q_out = np.clip((w21 * i_samples + w22 * q_samples + 128) >> 8, -512, 511)
    return i_out, q_out


def lane_output(adc_words, fir_i, fir_q, matrix=RESET_WHITEN):
    """Equalizer words for ADC words given from the first valid word on."""
    i_raw, q_raw = unpack_adc(adc_words)
    i_out, q_out = whiten(fir_filter(i_raw, fir_i), fir_filter(q_raw, fir_q),
                          matrix)
    return pack_eq(i_out, q_out)


# ----------------------------------------------------------------------------
# Statistics of one window
# ----------------------------------------------------------------------------

def lag_curve(i_raw, q_raw, window=0, code=0):
    """Lag curve of one window, all windows so far having the same code.

    i_raw and q_raw hold the raw samples from the first valid word on, with
    time on the last axis; leading axes are kept.
    """
    samples = 65536 >> min(code, 2)
    count = samples // 4
    end = (window + 1) * samples
    i_raw = np.asarray(i_raw, dtype=np.int64)[..., :end]
    q_raw = np.asarray(q_raw, dtype=np.int64)[..., :end]
    if i_raw.shape[-1] < end or q_raw.shape[-1] < end:
        raise ValueError(f"window {window} needs {end} raw samples")

    position = np.arange(count)
    number = window * count + position
    lag_index = (position >> 1) % LAGS
    i_position = 4 * number - 16
    q_position = 4 * number - lag_index

    # Raw samples before the core reset count as zero
    i_term = i_raw[..., np.maximum(i_position, 0)] * (i_position >= 0)
    q_term = q_raw[..., np.maximum(q_position, 0)] * (q_position >= 0)
    product = (i_term * i_term) * (q_term * q_term)

    curve = product.reshape(product.shape[:-1] + (count // 64, LAGS, 2))
    return curve.sum(axis=(-3, -1))


def window_statistics(i_raw, q_raw, fir_i, fir_q, code=0):
    """Lag curve and covariance sums of the first window after the core reset.

    i_raw and q_raw hold the raw samples from the first valid word on, with
    time on the last axis; leading axes are kept.
    """
    samples = 65536 >> min(code, 2)
    count = samples // 4
    curve = lag_curve(i_raw, q_raw, 0, code)
    i_raw = np.asarray(i_raw, dtype=np.int64)[..., :samples]
    q_raw = np.asarray(q_raw, dtype=np.int64)[..., :samples]
    number = np.arange(count)

    i_fir = fir_filter(i_raw, fir_i)[..., 4 * number]
    q_fir = fir_filter(q_raw, fir_q)[..., 4 * number]
    sum_ii = (i_fir * i_fir).sum(axis=-1)
    sum_qq = (q_fir * q_fir).sum(axis=-1)
    sum_iq = (i_fir * q_fir).sum(axis=-1)
    return curve, sum_ii, sum_qq, sum_iq


# ----------------------------------------------------------------------------
# Fractional-delay table
# ----------------------------------------------------------------------------

def lagrange_taps(fir_taps, entry):
    delay = Fraction(fir_taps - 1, 2) + Fraction(entry, 16)
    taps = []
    for k in range(fir_taps):
        weight = Fraction(1)
        for m in range(fir_taps):
            if m != k:
                weight *= (delay - m) / Fraction(k - m)
        value = math.floor(256 * weight + Fraction(1, 2))
        taps.append(max(-512, min(511, value)))
    return taps


def coefficient_table(fir_taps):
    span = 4 * (fir_taps - 1)
    return {entry: lagrange_taps(fir_taps, entry)
            for entry in range(-span, span + 1)}


# ----------------------------------------------------------------------------
# Skew estimate
# ----------------------------------------------------------------------------

def estimate_skew(curve, fir_taps, flat_floor=1):
    """Minimum search, interpolation and rules 1 to 3 on one lag curve.

    The neighbours of an edge minimum are taken modulo 32, so c is defined
    there too.
    """
    curve = [int(v) for v in curve]
    k0 = curve.index(min(curve))
    low = curve[k0]
    high = max(curve)
    before = curve[(k0 - 1) % LAGS]
    after = curve[(k0 + 1) % LAGS]
    curvature = before - 2 * low + after
    difference = before - after

    result = {"k0": k0, "c": curvature, "d": difference, "ymin": low,
              "ymax": high, "f": 0, "s": 0, "clamp": False}
    if (high - low) >> 8 < flat_floor:
        result["reason"] = REASON_FLAT
    elif k0 in (0, LAGS - 1):
        result["reason"] = REASON_EDGE
    elif curvature <= 0:
        result["reason"] = REASON_CURVATURE
    else:
        result["reason"] = REASON_NONE
    if result["reason"] != REASON_NONE:
        return result

    fraction = abs(difference) * 32 // curvature
    if difference < 0:
        fraction = -fraction
    skew = (k0 - 16) * 64 + fraction
    limit = skew_limit(fir_taps)
    result["f"] = fraction
    result["s"] = max(-limit, min(limit, skew))
    result["clamp"] = abs(skew) > limit
    return result


# ----------------------------------------------------------------------------
# Whitening estimate
# ----------------------------------------------------------------------------

def wrap(value, bits=CORDIC_WIDTH):
    return to_signed(value, bits)


def cordic_vector(p, r):
    if p < 0:
        if r >= 0:
            x, y, z = r, -p, QUARTER_TURN
        else:
            x, y, z = -r, p, -QUARTER_TURN
    else:
        x, y, z = p, r, 0
    x, y = wrap(x), wrap(y)

    for i in range(CORDIC_VECTOR_STEPS):
        if y >= 0:
            x, y = wrap(x + (y >> i)), wrap(y - (x >> i))
            z += CORDIC_ANGLES[i]
        else:
            x, y = wrap(x - (y >> i)), wrap(y + (x >> i))
            z -= CORDIC_ANGLES[i]
    return x, z


def cordic_rotate(angle):
    if angle > QUARTER_TURN:
        x, y, z = 0, CORDIC_ROTATE_START, angle - QUARTER_TURN
    elif angle < -QUARTER_TURN:
        x, y, z = 0, -CORDIC_ROTATE_START, angle + QUARTER_TURN
    else:
        x, y, z = CORDIC_ROTATE_START, 0, angle

    for i in range(CORDIC_ROTATE_STEPS):
        if z >= 0:
            x, y = x - (y >> i), y + (x >> i)
            z -= CORDIC_ANGLES[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            z += CORDIC_ANGLES[i]
    return x, y


def estimate_whitening(sum_ii, sum_qq, sum_iq, code=0, target=128,
                       eig_floor=1):
    """CORDIC eigen-decomposition and rule 4 on one set of window sums."""
    sum_ii, sum_qq, sum_iq = int(sum_ii), int(sum_qq), int(sum_iq)
    exponent = 14 - min(code, 2)

    difference = sum_ii - sum_qq
    cross = 2 * sum_iq
    total = sum_ii + sum_qq
    magnitude, angle = cordic_vector(difference, cross)
    radius = (magnitude * CORDIC_GAIN_INVERSE) >> 24
    cosine, sine = cordic_rotate(angle)

    eigen_large = (total + radius) >> 1
    eigen_small = (total - radius) >> 1 if radius < total else 0

    odd = exponent % 2
    half = (exponent + odd) // 2
    gains = []
    for eigen in (eigen_large, eigen_small):
        root = math.isqrt(eigen << odd)
        gains.append((target << (16 + half)) // root if root else 0)

    mean = (gains[0] + gains[1]) >> 1
    spread = (gains[0] - gains[1]) >> 1
    along = (cosine * spread) >> 15
    across = (sine * spread) >> 15

    matrix = []
    clamp = False
    for value in (mean + along, across, across, mean - along):
        value = (value + 128) >> 8
        if value < -2048 or value > 2047:
            clamp = True
            value = max(-2048, min(2047, value))
        matrix.append(value)

    rejected = eigen_small == 0 or (eigen_small >> 8) < eig_floor
    return {"matrix": tuple(matrix), "clamp": clamp, "rejected": rejected,
            "l1": eigen_large, "l2": eigen_small, "r": radius, "phi": angle,
            "cos": cosine, "sin": sine, "t1": gains[0], "t2": gains[1]}


# ----------------------------------------------------------------------------
# Update after one window
# ----------------------------------------------------------------------------

def update(curve, sum_ii, sum_qq, sum_iq, fir_taps, code=0, target=128,
           flat_floor=1, eig_floor=1, automatic=True, active=None):
    """Outcome of one lane update with the set `active` active before it.

    active is (fir_i, fir_q, matrix), None for the reset set. A rejected
    estimate records s = 0 and no clamp, and a clamp of either the skew or
    a whitening coefficient sets the clamp bit. The estimate is the same
    whether or not the lane is automatic; its set replaces the active one
    only when it is accepted and the lane is automatic.
    """
    if active is None:
        active = (reset_fir(fir_taps), reset_fir(fir_taps), RESET_WHITEN)
    skew = estimate_skew(curve, fir_taps, flat_floor)
    white = estimate_whitening(sum_ii, sum_qq, sum_iq, code, target, eig_floor)

    reason = skew["reason"]
    if reason == REASON_NONE and white["rejected"]:
        reason = REASON_EIGENVALUE
    rejected = reason != REASON_NONE
    clamp = not rejected and (skew["clamp"] or white["clamp"])

    if rejected:
        proposed = None
        skew_value = 0
    else:
        table = coefficient_table(fir_taps)
        entry = (skew["s"] + 4) >> 3
        proposed = (table[-entry], table[entry], white["matrix"])
        skew_value = skew["s"]

    burst = not rejected and automatic
    fir_i, fir_q, matrix = proposed if burst else active

    estimate = ((skew_value & 0xFFFF) | (1 << 16) | (int(rejected) << 17)
                | (int(clamp) << 18) | (reason << 19))
    return {"estimate": estimate, "s": skew_value, "reason": reason,
            "rejected": rejected, "clamp": clamp, "automatic": automatic,
            "burst": burst, "fir_i": list(fir_i), "fir_q": list(fir_q),
            "matrix": tuple(matrix),
            "proposed_fir_i": None if rejected else list(proposed[0]),
            "proposed_fir_q": None if rejected else list(proposed[1]),
            "proposed_matrix": None if rejected else tuple(proposed[2]),
            "k0": skew["k0"], "c": skew["c"], "skew": skew, "white": white}


def skew_word(skew):
    """ESTIMATE word of a skew estimate alone, rules 1 to 3 and skew clamp."""
    rejected = skew["reason"] != REASON_NONE
    return ((skew["s"] & 0xFFFF) | (1 << 16) | (int(rejected) << 17)
            | (int(skew["clamp"]) << 18) | (skew["reason"] << 19))


def record_words(sums, outcome, next_skew):
    """The 32 words of one expect record."""
    words = []
    for total in sums:
        total = int(total) & ((1 << 40) - 1)
        words += [total & 0xFFFFFFFF, total >> 32]
    words.append(outcome["estimate"])
    for taps in (outcome["fir_i"], outcome["fir_q"]):
        padded = list(taps) + [0] * (7 - len(taps))
        words += [tap & 0xFFFFFFFF for tap in padded]
    words += [w & 0xFFFFFFFF for w in outcome["matrix"]]
    words.append(outcome["k0"])
    curvature = max(-(1 << 31), min((1 << 31) - 1, outcome["c"]))
    words.append(curvature & 0xFFFFFFFF)
    words.append(next_skew["k0"])
    words.append(skew_word(next_skew))
    words.append(next_skew["ymin"] & 0xFFFFFFFF)
    words += [0] * (32 - len(words))
    return words


def lane_records(adc_period, offsets, fir_taps, target=128, flat_floor=1,
                 eig_floor=1, automatic=True, active=None):
    """Records of one lane for each start offset j0, periodic stimulus.

    Window 1 is taken for its skew alone, because its lag products use raw
    samples and do not depend on the coefficients committed during it. The
    caller gives automatic as lane_automatic(control, lane), since the lane
    number is not known here.
    """
    adc_period = np.asarray(adc_period, dtype=np.int64)
    words = 65536
    index = (np.asarray(offsets)[:, None] + np.arange(words)[None, :])
    i_raw, q_raw = unpack_adc(adc_period[index % len(adc_period)])
    reset = reset_fir(fir_taps)
    curves, sum_ii, sum_qq, sum_iq = window_statistics(i_raw, q_raw, reset,
                                                       reset)
    next_curves = lag_curve(i_raw, q_raw, 1)
    records = []
    for n in range(len(offsets)):
        sums = (int(sum_ii[n]), int(sum_qq[n]), int(sum_iq[n]))
        outcome = update(curves[n], *sums, fir_taps, 0, target, flat_floor,
                         eig_floor, automatic, active)
        outcome["curve"] = [int(v) for v in curves[n]]
        outcome["sums"] = sums
        outcome["next_curve"] = [int(v) for v in next_curves[n]]
        outcome["next_skew"] = estimate_skew(next_curves[n], fir_taps,
                                             flat_floor)
        outcome["words"] = record_words(sums, outcome, outcome["next_skew"])
        records.append(outcome)
    return records


def read_hex(path):
    return np.array([int(line, 16) for line in pathlib.Path(path).read_text()
                     .split()], dtype=np.int64)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Estimate of the first window for a stimulus file.")
    parser.add_argument("stim", help="stimulus file, 8 x 4096 hex words")
    parser.add_argument("--offset", type=int, default=0,
                        help="start offset j0 of the first valid word")
    parser.add_argument("--taps", type=int, default=None)
    parser.add_argument("--control", type=lambda text: int(text, 16),
                        default=CONTROL_RESET,
                        help="CONTROL value in hex, default 1")
    args = parser.parse_args(argv)

    fir_taps = args.taps or read_fir_taps()
    control = control_value(args.control)
    stimulus = read_hex(args.stim).reshape(-1, WORDS_PER_PERIOD)
    print(f"FIR_TAPS {fir_taps}, start offset {args.offset}, "
          f"CONTROL {control:#06x}")
    print("lane  k0  outcome       s     skew  fir_i / fir_q / whitening")
    for lane, period in enumerate(stimulus):
        automatic = lane_automatic(control, lane)
        outcome = lane_records(period, [args.offset], fir_taps,
                               automatic=automatic)[0]
        name = REASON_NAMES[outcome["reason"]]
        if outcome["clamp"]:
            name = "clamped"
        if not automatic:
            name = "manual"
        print(f"{lane:4d}  {outcome['k0']:2d}  {name:10s}  {outcome['s']:4d}  "
              f"{outcome['s'] / 64:+6.3f}  {outcome['fir_i']} "
              f"{outcome['fir_q']} {list(outcome['matrix'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
