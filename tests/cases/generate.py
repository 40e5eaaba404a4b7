#!/usr/bin/env python3
# ============================================================================
# generate.py
# Stimulus and expected records for the testbench
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rxfe_model as model  # noqa: E402
import stimulus  # noqa: E402

LANES = 8
OFFSETS = list(range(32))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The seeds are chosen so that every start offset gives the intended
# outcome. A periodic stimulus gives each lag only 64 distinct products, so
# an arbitrary seed often misses at a few offsets. The skew clamp limit
# follows FIR_TAPS, so each tap count has its own skews and seeds.

#   kind        skew   gain  phase  seed  intent
WORKLOAD_3 = [
    ("qpsk",    -0.8,  1.00,    0,  236,  "accepted"),
    ("qpsk",    -0.6,  1.08,    3,  282,  "accepted"),
    ("qpsk",    -0.35, 0.93,   -4,  324,  "accepted"),
    ("qpsk",    -0.1,  1.05,    6,  400,  "accepted"),
    ("qpsk",     0.15, 0.95,   -2,  501,  "accepted"),
    ("qpsk",     0.4,  1.10,    5,  743,  "accepted"),
    ("qpsk",     0.65, 0.90,   -6,  798,  "accepted"),
    ("qpsk",     0.8,  1.03,    2, 1038,  "accepted"),
]

ESTIMATE_3 = [
    ("idle",      0.0,  1.00,    0,    0,  "flat"),
    ("constant",  0.0,  1.00,    0,    0,  "flat"),
    ("copy",      0.0,  1.00,    0,   21,  "eigenvalue"),
    ("qpsk",    -16.0,  1.00,    0,   30,  "edge"),
    ("qpsk",     15.0,  1.00,    0,   40,  "edge"),
    ("qpsk",     1.75,  0.97,    3,   53,  "clamped"),
    ("qpsk",     0.4,   1.04,   -3,  177,  "accepted"),
    ("qpsk",    -0.4,   0.70,   -8,  189,  "accepted"),
]

WORKLOAD_5 = [
    ("qpsk",    -1.7,  1.00,    0,  101,  "accepted"),
    ("qpsk",    -1.1,  1.08,    3,  200,  "accepted"),
    ("qpsk",    -0.6,  0.93,   -4,  319,  "accepted"),
    ("qpsk",    -0.2,  1.05,    6,  408,  "accepted"),
    ("qpsk",     0.3,  0.95,   -2,  504,  "accepted"),
    ("qpsk",     0.8,  1.10,    5,  602,  "accepted"),
    ("qpsk",     1.2,  0.90,   -6,  702,  "accepted"),
    ("qpsk",     1.6,  1.03,    2,  817,  "accepted"),
]

ESTIMATE_5 = [
    ("idle",      0.0,  1.00,    0,    0,  "flat"),
    ("constant",  0.0,  1.00,    0,    0,  "flat"),
    ("copy",      0.0,  1.00,    0,   21,  "eigenvalue"),
    ("qpsk",    -16.0,  1.00,    0,   30,  "edge"),
    ("qpsk",     15.0,  1.00,    0,   40,  "edge"),
    ("qpsk",     2.75,  0.97,    3,   51,  "clamped"),
    ("qpsk",     0.6,   1.04,   -3,   84,  "accepted"),
    ("qpsk",    -0.4,   0.70,   -8,  189,  "accepted"),
]

CASES = {
    3: {"workload": WORKLOAD_3, "estimate": ESTIMATE_3},
    5: {"workload": WORKLOAD_5, "estimate": ESTIMATE_5},
}

CONSTANT_I = 3
CONSTANT_Q = -2


def lane_samples(kind, skew, gain, phase, seed):
    if kind == "idle":
        return stimulus.idle()
    if kind == "constant":
        return stimulus.constant(CONSTANT_I, CONSTANT_Q)
    if kind == "copy":
        return stimulus.in_phase_copy(seed)
    return stimulus.qpsk(seed, skew, gain, phase)


# ----------------------------------------------------------------------------
# Intended outcomes
# ----------------------------------------------------------------------------

def meets_intent(intent, skew, record, fir_taps):
    reason = record["reason"]
    if intent == "accepted":
        following = record["next_skew"]
        return (reason == 0 and not record["clamp"]
                and abs(record["s"] / 64 - skew) <= 0.5
                and following["reason"] == 0 and not following["clamp"])
    if intent == "clamped":
        limit = model.skew_limit(fir_taps)
        return (reason == 0 and record["clamp"]
                and record["s"] == (limit if skew > 0 else -limit))
    if intent == "edge":
        return reason == 2 and record["k0"] == (0 if skew < 0 else 31)
    if intent == "flat":
        return reason == 1
    if intent == "eigenvalue":
        return reason == 4
    raise ValueError(intent)


def outcome_name(record):
    if record["reason"] == 0 and record["clamp"]:
        return "clamped"
    return model.REASON_NAMES[record["reason"]]


def summary(kind, skew, intent, records):
    reasons = sorted({outcome_name(r) for r in records})
    found = [r["s"] / 64 for r in records if r["reason"] == 0]
    text = f"{kind:8s} {skew:+7.2f}  {intent:10s}  {'/'.join(reasons):10s}"
    if found:
        text += f"  s/64 {min(found):+.3f} to {max(found):+.3f}"
    return text


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def build_case(lanes, fir_taps):
    stim_words = []
    expect_words = []
    report = []
    misses = 0
    for lane, (kind, skew, gain, phase, seed, intent) in enumerate(lanes):
        words = stimulus.words(lane_samples(kind, skew, gain, phase, seed))
        records = model.lane_records(words, OFFSETS, fir_taps)
        stim_words.extend(int(w) for w in words)
        for record in records:
            expect_words.extend(record["words"])

        missed = [j0 for j0, record in enumerate(records)
                  if not meets_intent(intent, skew, record, fir_taps)]
        misses += len(missed)
        line = f"lane {lane}  {summary(kind, skew, intent, records)}"
        if missed:
            line += f"  MISSED at offsets {missed}"
        report.append(line)
    return stim_words, expect_words, report, misses


def hex_text(words):
    return "".join(f"{w & 0xFFFFFFFF:08x}\n" for w in words)


def main():
    parser = argparse.ArgumentParser(
        description="Write tests/cases/*.stim.hex and *.expect.hex.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place, write nothing")
    parser.add_argument("--taps", type=int, default=None,
                        help="FIR_TAPS, default from rtl/rxfe_defines.vh")
    parser.add_argument("--output", type=pathlib.Path, default=HERE,
                        help="folder of the vector files, default this one")
    args = parser.parse_args()

    defined_taps = model.read_fir_taps(ROOT)
    fir_taps = defined_taps if args.taps is None else args.taps
    output = args.output
    print(f"FIR_TAPS {fir_taps}, {len(OFFSETS)} start offsets per lane")

    # Committed vectors must match the define the testbench is built with
    if output.resolve() == HERE and fir_taps != defined_taps:
        print(f"FIR_TAPS {fir_taps} differs from rtl/rxfe_defines.vh "
              f"({defined_taps}), so use --output for another folder")
        return 1
    if fir_taps not in CASES:
        print(f"no cases for FIR_TAPS {fir_taps} (have "
              f"{', '.join(str(t) for t in sorted(CASES))})")
        return 1
    output.mkdir(parents=True, exist_ok=True)

    failed = False
    for name, lanes in CASES[fir_taps].items():
        stim_words, expect_words, report, misses = build_case(lanes, fir_taps)
        print(f"{name}:")
        for line in report:
            print(f"  {line}")
        if misses:
            print(f"  {misses} records miss their intended outcome")
            failed = True

        for suffix, words in (("stim", stim_words), ("expect", expect_words)):
            path = output / f"{name}.{suffix}.hex"
            text = hex_text(words)
            if args.check:
                if not path.exists():
                    print(f"  {path.name} is missing")
                    failed = True
                elif path.read_text() != text:
                    print(f"  {path.name} differs from the generator output")
                    failed = True
                else:
                    print(f"  {path.name} matches")
            elif not misses:
                path.write_text(text)
                print(f"  wrote {path} ({len(words)} words)")

    print("CHECK " + ("FAIL" if failed else "PASS") if args.check
          else ("GENERATE FAIL" if failed else "GENERATE DONE"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
