#!/usr/bin/env python3
# ============================================================================
# selftest.py
# Self-test of the reference model and stimulus
# ============================================================================

import sys
import traceback

import numpy as np

import rxfe_model as model
import stimulus

FIR_TAPS = 5
RESET = model.reset_fir(FIR_TAPS)


# ----------------------------------------------------------------------------
# Datapath rounding
# ----------------------------------------------------------------------------

def check_fir():
    single = [1, 0, 0, 0, 0]
    samples = [31, 32, -32, -33, 95, 96]
    expected = [0, 1, 0, -1, 1, 2]
    got = model.fir_filter(samples, single).tolist()
    assert got == expected, f"single tap {got}"

    ramp = [10, -20, 300, 40, -5]
    samples = [100, -50, 7]
    # 1000+32>>6, (-500-2000+32)>>6, (70+1000+30000+32)>>6
    expected = [16, -39, 485]
    got = model.fir_filter(samples, ramp).tolist()
    assert got == expected, f"ramp {got}"

    full = [511] * 5
    assert model.fir_filter([127] * 6, full).tolist()[-1] == 511
    assert model.fir_filter([-128] * 6, full).tolist()[-1] == -512

    words = np.arange(40) * 0x01020304 & 0xFFFFFFFF
    out = model.lane_output(words, RESET, RESET)
    i_raw, q_raw = model.unpack_adc(words)
    assert np.array_equal(out[1:], model.pack_eq(4 * i_raw, 4 * q_raw)[:-1])
    return "rounding, saturation and reset delay as expected"


def check_whitening():
    i_out, q_out = model.whiten([100], [-50], (300, -7, 13, 200))
    # (30000+350+128)>>8 = 119, (1300-10000+128)>>8 = -34
    assert (int(i_out[0]), int(q_out[0])) == (119, -34)

    i_out, _ = model.whiten([127, 128, -128, -129], [0] * 4, (1, 0, 0, 1))
    assert i_out.tolist() == [0, 1, 0, -1], i_out.tolist()

    i_out, q_out = model.whiten([511], [-512], (2047, 2047, -2048, 2047))
    assert (int(i_out[0]), int(q_out[0])) == (-8, -512)
    i_out, _ = model.whiten([511], [0], (2047, 0, 0, 0))
    assert int(i_out[0]) == 511
    return "rounding and saturation as expected"


# ----------------------------------------------------------------------------
# Coefficient table
# ----------------------------------------------------------------------------

def check_table():
    table = model.coefficient_table(FIR_TAPS)
    assert table[0] == RESET, table[0]
    # Half-sample Lagrange taps are 3/128, -5/32, 45/64, 15/32, -5/128
    assert table[8] == [6, -40, 180, 120, -10], table[8]
    for entry, taps in table.items():
        assert taps == table[-entry][::-1], entry
        assert abs(sum(taps) - 256) <= 2, (entry, taps)
    return f"{len(table)} entries, centre and half-sample sets exact"


# ----------------------------------------------------------------------------
# Statistics and skew estimate
# ----------------------------------------------------------------------------

def check_statistics():
    i_raw = np.full(65536, 2)
    q_raw = np.full(65536, 3)
    curve, sum_ii, sum_qq, sum_iq = model.window_statistics(i_raw, q_raw,
                                                            RESET, RESET)
    # Lags 0 and 1 lose two products each to the zero history
    expected = [512 * 36] * 32
    expected[0] = expected[1] = 510 * 36
    assert curve.tolist() == expected, curve.tolist()
    assert (sum_ii, sum_qq, sum_iq) == (16383 * 64, 16383 * 144, 16383 * 96)
    return "lag curve and sums of a constant input as expected"


def check_interpolation():
    lags = np.arange(32) - 16
    curve = 1000 * lags ** 2 + 400 * lags + 5000 + 10 ** 6
    result = model.estimate_skew(curve, FIR_TAPS)
    # c = 2000, d = -800, f = -floor(800*32/2000) = -12
    assert (result["k0"], result["c"], result["d"]) == (16, 2000, -800)
    assert (result["s"], result["reason"], result["clamp"]) == (-12, 0, False)

    shifted = np.roll(curve, 3)
    result = model.estimate_skew(shifted, FIR_TAPS)
    assert (result["s"], result["clamp"]) == (128, True), result

    assert model.estimate_skew([7] * 32, FIR_TAPS)["reason"] == 1
    edge = np.roll(curve, -16)
    assert model.estimate_skew(edge, FIR_TAPS)["reason"] == 2
    return "interpolation, clamp and rules 1 and 2 as expected"


# ----------------------------------------------------------------------------
# Whitening estimate
# ----------------------------------------------------------------------------

def check_cordic():
    rng = np.random.default_rng(7)
    worst = 0
    for _ in range(300):
        code = int(rng.integers(0, 3))
        count = 16384 >> code
        sigma = rng.uniform(80, 300, 2)
        rho = rng.uniform(-0.7, 0.7)
        sum_ii = int(count * sigma[0] ** 2)
        sum_qq = int(count * sigma[1] ** 2)
        sum_iq = int(count * rho * sigma[0] * sigma[1])
        target = int(rng.integers(64, 257))

        result = model.estimate_whitening(sum_ii, sum_qq, sum_iq, code, target)
        covariance = np.array([[sum_ii, sum_iq], [sum_iq, sum_qq]], float)
        values, vectors = np.linalg.eigh(covariance)
        inverse_root = vectors @ np.diag(values ** -0.5) @ vectors.T
        ideal = 256 * target * np.sqrt(count) * inverse_root
        error = np.abs(np.array(result["matrix"], float).reshape(2, 2) - ideal)
        worst = max(worst, error.max())
        assert not result["rejected"] and not result["clamp"]
    assert worst <= 3, f"worst error {worst:.2f} LSB"

    # 256 * 511 / 60 exceeds the 12-bit range
    loud = model.estimate_whitening(16384 * 3600, 16384 * 3600, 0, 0, 511)
    assert loud["clamp"] and loud["matrix"] == (2047, 0, 0, 2047), loud

    same = model.estimate_whitening(10 ** 9, 10 ** 9, 10 ** 9)
    assert same["rejected"], same
    return f"300 random covariances, worst error {worst:.2f} LSB"


# ----------------------------------------------------------------------------
# Skew recovery
# ----------------------------------------------------------------------------

def recovered_skew(skew, seed, **options):
    i_raw, q_raw = stimulus.qpsk(seed, skew, periods=8, **options)
    curve, sum_ii, sum_qq, sum_iq = model.window_statistics(i_raw, q_raw,
                                                            RESET, RESET)
    outcome = model.update(curve, sum_ii, sum_qq, sum_iq, FIR_TAPS)
    assert outcome["reason"] == 0, (skew, seed, outcome["reason"])
    return outcome["skew"]["s"] / 64


def check_skew_fixed_carrier():
    rows = []
    for index, skew in enumerate(np.arange(-2, 2.001, 0.125)):
        found = recovered_skew(skew, seed=index)
        rows.append((skew, found))
    errors = [abs(found - skew) for skew, found in rows]
    print("    true    found   error")
    for skew, found in rows:
        print(f"  {skew:+6.3f}  {found:+7.3f}  {found - skew:+6.3f}")
    assert max(errors) <= 0.25, f"worst error {max(errors):.3f}"
    return f"{len(rows)} windows, worst error {max(errors):.3f} samples"


def check_skew_turning_carrier():
    worst_mean = worst_single = 0
    for index, skew in enumerate(np.arange(-2, 2.001, 0.25)):
        found = [recovered_skew(skew, seed=100 + 4 * index + n, turns=3,
                                carrier_deg=0.0) for n in range(4)]
        worst_mean = max(worst_mean, abs(np.mean(found) - skew))
        worst_single = max(worst_single, max(abs(f - skew) for f in found))
    assert worst_mean <= 0.25, f"worst mean error {worst_mean:.3f}"
    return (f"worst mean of 4 windows {worst_mean:.3f}, "
            f"worst single window {worst_single:.3f} samples")


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

CHECKS = [
    ("FIR", check_fir),
    ("whitening", check_whitening),
    ("coefficient table", check_table),
    ("statistics", check_statistics),
    ("interpolation", check_interpolation),
    ("CORDIC whitening", check_cordic),
    ("skew, fixed carrier", check_skew_fixed_carrier),
    ("skew, turning carrier", check_skew_turning_carrier),
]


def main():
    failures = 0
    for name, check in CHECKS:
        try:
            detail = check()
            print(f"PASS  {name}: {detail}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print("SELFTEST " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
