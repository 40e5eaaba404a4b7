#!/usr/bin/env python3
# ============================================================================
# selftest.py
# Self-test of the reference model and stimulus
# ============================================================================

import argparse
import sys
import traceback

import numpy as np

import rxfe_model as model
import stimulus

# Half-sample sets (entry 8) by hand from the Lagrange weights
HALF_SAMPLE = {
    3: [-32, 192, 96],
    5: [6, -40, 180, 120, -10],
}


# ----------------------------------------------------------------------------
# Datapath rounding
# ----------------------------------------------------------------------------

def check_fir(fir_taps):
    single = [1] + [0] * (fir_taps - 1)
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

    full = [511] * fir_taps
    assert model.fir_filter([127] * 8, full).tolist()[-1] == 511
    assert model.fir_filter([-128] * 8, full).tolist()[-1] == -512

    # The reset set delays by (FIR_TAPS-1)/2 samples with a gain of 4
    reset = model.reset_fir(fir_taps)
    delay = (fir_taps - 1) // 2
    words = np.arange(40) * 0x01020304 & 0xFFFFFFFF
    out = model.lane_output(words, reset, reset)
    i_raw, q_raw = model.unpack_adc(words)
    i_late = np.concatenate([np.zeros(delay, np.int64), 4 * i_raw[:-delay]])
    q_late = np.concatenate([np.zeros(delay, np.int64), 4 * q_raw[:-delay]])
    assert np.array_equal(out, model.pack_eq(i_late, q_late))
    return f"rounding, saturation and reset delay of {delay} as expected"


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

def check_table(fir_taps):
    table = model.coefficient_table(fir_taps)
    assert sorted(table) == list(range(-4 * (fir_taps - 1),
                                       4 * (fir_taps - 1) + 1))
    assert table[0] == model.reset_fir(fir_taps), table[0]
    assert fir_taps in HALF_SAMPLE, f"no half-sample set for {fir_taps} taps"
    assert table[8] == HALF_SAMPLE[fir_taps], table[8]
    for entry, taps in table.items():
        assert taps == table[-entry][::-1], entry
        assert abs(sum(taps) - 256) <= 2, (entry, taps)
    return f"{len(table)} entries, centre and half-sample sets exact"


# ----------------------------------------------------------------------------
# Statistics and skew estimate
# ----------------------------------------------------------------------------

def check_statistics(fir_taps):
    reset = model.reset_fir(fir_taps)
    i_raw = np.full(65536, 2)
    q_raw = np.full(65536, 3)
    curve, sum_ii, sum_qq, sum_iq = model.window_statistics(i_raw, q_raw,
                                                            reset, reset)
    # Lags 0 and 1 lose two products each to the zero history
    expected = [512 * 36] * 32
    expected[0] = expected[1] = 510 * 36
    assert curve.tolist() == expected, curve.tolist()
    assert (sum_ii, sum_qq, sum_iq) == (16383 * 64, 16383 * 144, 16383 * 96)
    return "lag curve and sums of a constant input as expected"


def check_interpolation(fir_taps):
    lags = np.arange(32) - 16
    curve = 1000 * lags ** 2 + 400 * lags + 5000 + 10 ** 6
    result = model.estimate_skew(curve, fir_taps)
    # c = 2000, d = -800, f = -floor(800*32/2000) = -12
    assert (result["k0"], result["c"], result["d"]) == (16, 2000, -800)
    assert (result["s"], result["reason"], result["clamp"]) == (-12, 0, False)

    # 3 * 64 - 12 = 180 is beyond SMAX for 3 and 5 taps
    limit = 32 * (fir_taps - 1)
    shifted = np.roll(curve, 3)
    result = model.estimate_skew(shifted, fir_taps)
    assert (result["s"], result["clamp"]) == (limit, True), result
    result = model.estimate_skew(np.roll(curve, -3), fir_taps)
    assert (result["s"], result["clamp"]) == (-limit, True), result

    # 64 - 12 = 52 stays inside SMAX
    result = model.estimate_skew(np.roll(curve, 1), fir_taps)
    assert (result["s"], result["clamp"]) == (52, False), result

    assert model.estimate_skew([7] * 32, fir_taps)["reason"] == 1
    edge = np.roll(curve, -16)
    assert model.estimate_skew(edge, fir_taps)["reason"] == 2
    return f"interpolation, clamp at {limit} and rules 1 and 2 as expected"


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

def recovered_skew(fir_taps, skew, seed, **options):
    reset = model.reset_fir(fir_taps)
    i_raw, q_raw = stimulus.qpsk(seed, skew, periods=8, **options)
    curve, sum_ii, sum_qq, sum_iq = model.window_statistics(i_raw, q_raw,
                                                            reset, reset)
    outcome = model.update(curve, sum_ii, sum_qq, sum_iq, fir_taps)
    assert outcome["reason"] == 0, (skew, seed, outcome["reason"])
    return outcome["skew"]["s"] / 64, outcome["skew"]["clamp"]


def check_skew_fixed_carrier(fir_taps):
    limit = model.skew_limit(fir_taps) / 64
    rows = []
    for index, skew in enumerate(np.arange(-2, 2.001, 0.125)):
        found, clamp = recovered_skew(fir_taps, skew, seed=index)
        rows.append((skew, found, clamp))

    # Beyond the limit the clamped value is expected
    errors = [abs(found - np.clip(skew, -limit, limit))
              for skew, found, _ in rows]
    print(f"  FIR_TAPS {fir_taps}, clamp limit {limit} samples")
    print("    true    found   error  clamp")
    for (skew, found, clamp), error in zip(rows, errors):
        print(f"  {skew:+6.3f}  {found:+7.3f}  {error:6.3f}  {int(clamp)}")
    assert max(errors) <= 0.25, f"worst error {max(errors):.3f}"
    unflagged = [skew for skew, _, clamp in rows
                 if abs(skew) >= limit + 0.5 and not clamp]
    assert not unflagged, f"no clamp at {unflagged}"
    return f"{len(rows)} windows, worst error {max(errors):.3f} samples"


def check_skew_turning_carrier(fir_taps):
    limit = model.skew_limit(fir_taps) / 64
    worst_mean = worst_single = 0
    for index, skew in enumerate(np.arange(-2, 2.001, 0.25)):
        found = [recovered_skew(fir_taps, skew, seed=100 + 4 * index + n,
                                turns=3, carrier_deg=0.0)[0]
                 for n in range(4)]
        expected = np.clip(skew, -limit, limit)
        worst_mean = max(worst_mean, abs(np.mean(found) - expected))
        worst_single = max(worst_single,
                           max(abs(f - expected) for f in found))
    assert worst_mean <= 0.25, f"worst mean error {worst_mean:.3f}"
    return (f"worst mean of 4 windows {worst_mean:.3f}, "
            f"worst single window {worst_single:.3f} samples")


# ----------------------------------------------------------------------------
# CONTROL and manual lanes
# ----------------------------------------------------------------------------

def check_manual_lanes(fir_taps):
    assert model.control_value(0xFFFFFFFF) == 0x0000FF01
    assert model.control_value(1) == 1
    assert model.control_value(0xFFFFFFFE) == 0x0000FF00

    fields = [0x00, 0xFF] + [1 << lane for lane in range(8)]
    for auto in (0, 1):
        for manual in fields:
            control = auto | (manual << model.LANE_MANUAL_SHIFT)
            for lane in range(8):
                expected = auto == 1 and not (manual >> lane) & 1
                assert model.lane_automatic(control, lane) == expected, \
                    (hex(control), lane)

    # A set that differs from the reset set in every part
    table = model.coefficient_table(fir_taps)
    held = (table[1], table[-2], (250, 3, -5, 260))
    reset = model.reset_fir(fir_taps)
    windows = []
    for seed, skew in ((3, 0.25), (30, -16.0)):
        i_raw, q_raw = stimulus.qpsk(seed, skew, periods=8)
        windows.append(model.window_statistics(i_raw, q_raw, reset, reset))

    kept = ("estimate", "s", "reason", "rejected", "clamp")
    outcomes = []
    for statistics in windows:
        on = model.update(*statistics, fir_taps, active=held)
        off = model.update(*statistics, fir_taps, automatic=False,
                           active=held)
        assert all(on[key] == off[key] for key in kept), (on, off)
        assert (off["fir_i"], off["fir_q"], off["matrix"]) == held
        assert not off["burst"] and not off["automatic"]
        outcomes.append(on)

    accepted, rejected = outcomes
    assert not accepted["rejected"] and accepted["burst"]
    assert (accepted["fir_i"], accepted["fir_q"], accepted["matrix"]) == (
        accepted["proposed_fir_i"], accepted["proposed_fir_q"],
        accepted["proposed_matrix"])
    assert (accepted["fir_i"], accepted["fir_q"]) != (held[0], held[1])
    assert rejected["rejected"] and not rejected["burst"]
    assert (rejected["fir_i"], rejected["fir_q"], rejected["matrix"]) == held
    assert rejected["proposed_matrix"] is None
    return (f"CONTROL masks, LANE_MANUAL over 20 values, manual lane keeps "
            f"its set (reason {rejected['reason']} for the rejected window)")


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

COMMON_CHECKS = [
    ("whitening", check_whitening),
    ("CORDIC whitening", check_cordic),
]

TAP_CHECKS = [
    ("FIR", check_fir),
    ("coefficient table", check_table),
    ("statistics", check_statistics),
    ("interpolation", check_interpolation),
    ("skew, fixed carrier", check_skew_fixed_carrier),
    ("skew, turning carrier", check_skew_turning_carrier),
    ("manual lanes", check_manual_lanes),
]


def main():
    parser = argparse.ArgumentParser(description="Self-test of the model.")
    parser.add_argument("--taps", type=int, default=None,
                        help="test this FIR_TAPS only, default the value in "
                        "rtl/rxfe_defines.vh together with 3 and 5")
    args = parser.parse_args()
    if args.taps is None:
        tap_counts = sorted({3, 5, model.read_fir_taps()})
    else:
        tap_counts = [args.taps]

    runs = [(name, check, ()) for name, check in COMMON_CHECKS]
    for fir_taps in tap_counts:
        runs += [(f"{name}, {fir_taps} taps", check, (fir_taps,))
                 for name, check in TAP_CHECKS]

    failures = 0
    for name, check, arguments in runs:
        try:
            detail = check(*arguments)
            print(f"PASS  {name}: {detail}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print("SELFTEST " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
