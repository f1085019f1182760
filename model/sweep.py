#!/usr/bin/env python3
# ============================================================================
# sweep.py : coarse accuracy and settle test of steady tones
# ============================================================================
"""Full-scale tones through the reference model at the package's FFT_WIDTH.

    sweep.py [--low 0] [--high 256] [--step 16] [--phases 256] [--offset 0]

step is the number of tones a bin from bin low up to bin high, and phases the
number of evenly spaced frame phases a tone, (index + offset) / phases turn.
The frame one hop later starts 32 samples on, at another point of the same
grid, so the pairs of the grid give the settle test of every frame of a
steady tone whose starting phase is on the grid. The report gives the worst
coarse error in 1/256 bin and the worst |dF| and |d| by range of bins.
"""

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
import gen_cases                    # noqa: E402
import tsa_model as model           # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--low", type=float, default=0.0)
parser.add_argument("--high", type=float, default=256.0)
parser.add_argument("--step", type=int, default=16)
parser.add_argument("--phases", type=int, default=256)
parser.add_argument("--offset", type=float, default=0.0)
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()
if args.phases % (8 * args.step):
    parser.error(f"--phases must be a multiple of {8 * args.step} at --step {args.step}")

RANGES    = ((0, 4), (4, 16), (16, 32), (32, 224), (224, 256))
FREQ_TOL  = model.RESET_VALUES[model.ADDRESS_FREQ_TOL]
PHASE_TOL = model.RESET_VALUES[model.ADDRESS_PHASE_TOL]

# A dF beyond half the band is the peak moving between bins 255 and 0.
JUMP = 32768


def turn(index):
    return (index + args.offset) / args.phases


# ----------------------------------------------------------------------------
# One tone at every phase of the grid
# ----------------------------------------------------------------------------

def sweep_tone(tone):
    case = gen_cases.Case.__new__(gen_cases.Case)
    frames = []
    for index in range(args.phases):
        case.phase = turn(index)
        words, _ = case._tone_words(gen_cases.bin_frequency(tone), gen_cases.FULL_SCALE, model.FRAME_LENGTH)
        frames.append(model.analyze(words, gen_cases.WIDTH))

    target = round((tone - 128) * 256)
    errors = [abs((f["freq"] - target + 32768) % 65536 - 32768) for f in frames]
    worst = {"tone": tone, "wraps": sum(f["wraps"] for f in frames), "missed": 0, "jumps": [],
             "error": (max(errors), errors.index(max(errors))), "freq_step": (0, 0), "phase_step": (0, 0)}

    shift = round((tone - 128) * args.phases / 8) % args.phases
    for index, previous in enumerate(frames):
        frame = frames[(index + shift) % args.phases]
        test = model.settle(frame["phase"], frame["freq"], (previous["phase"], previous["freq"]),
                            FREQ_TOL, PHASE_TOL)
        worst["missed"] += 1 - test["settled"]
        if abs(test["freq_step"]) > JUMP:
            worst["jumps"].append((abs(test["freq_step"]), abs(test["phase_step"]), index))
            continue
        for key in ("freq_step", "phase_step"):
            worst[key] = max(worst[key], (abs(test[key]), index))
    return worst


# ----------------------------------------------------------------------------
# Report by range
# ----------------------------------------------------------------------------

def spans(tones, step):
    found = []
    for tone in tones:
        if found and tone - found[-1][1] <= step:
            found[-1][1] = tone
        else:
            found.append([tone, tone])
    return " ".join(f"{low:g}" if low == high else f"{low:g}-{high:g}" for low, high in found)


def report(rows):
    print(f"W = {gen_cases.WIDTH}, bins {args.low:g} to {args.high:g}, {args.step} tones a bin, "
          f"{args.phases} phases (offset {args.offset:g}), {len(rows) * args.phases} frames, "
          f"{sum(r['wraps'] for r in rows)} wrapped nodes")
    print(f"{'bins':10s} {'error/256':>24s} {'|dF|':>24s} {'|d|':>24s} {'missed':>8s}")
    for low, high in RANGES:
        part = [r for r in rows if low <= r["tone"] < high]
        if not part:
            continue
        cells = []
        for key, form in (("error", "d"), ("freq_step", "d"), ("phase_step", "#x")):
            row = max(part, key=lambda r: r[key][0])
            cells.append(f"{row[key][0]:{form}} at {row['tone']:g}, {turn(row[key][1]):.5f}")
        print(f"{low:3d}-{high:<6d} {cells[0]:>24s} {cells[1]:>24s} {cells[2]:>24s} "
              f"{sum(r['missed'] for r in part):8d}")

    jumps = [(jump, r["tone"]) for r in rows for jump in r["jumps"]]
    if jumps:
        print(f"peak between bins 255 and 0: {len(jumps)} frames at bins "
              f"{spans(sorted({tone for _, tone in jumps}), 1 / args.step)}, "
              f"|dF| {min(j[0] for j, _ in jumps)} to {max(j[0] for j, _ in jumps)}, "
              f"|d| up to {max(j[1] for j, _ in jumps):#x}")
    print(f"not settled at FREQ_TOL {FREQ_TOL}, PHASE_TOL {PHASE_TOL:#x}:",
          spans([r["tone"] for r in rows if r["missed"]], 1 / args.step) or "none")


if __name__ == "__main__":
    tones = [index / args.step for index in range(round(args.low * args.step), round(args.high * args.step))]
    with Pool(args.jobs) as pool:
        rows = pool.map(sweep_tone, tones, chunksize=1)
    report(rows)
