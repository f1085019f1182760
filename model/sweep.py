#!/usr/bin/env python3
# ============================================================================
# sweep.py : coarse accuracy and settle test of steady tones
# ============================================================================
"""Full-scale tones through the reference model at the package's FFT_WIDTH.

    sweep.py accuracy [--step 2] [--phases 120]
    sweep.py settle   [--step 2] [--phases 12] [--frames 33]

step is the number of tones a bin (2: on bins and half bins), and phases the
number of evenly spaced starting phases a tone, phase 0 among them. accuracy
gives the coarse frequency's error in 1/256 bin, settle the frames that the
settle test at the reset tolerances reports not settled.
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
parser.add_argument("kind", choices=("accuracy", "settle"))
parser.add_argument("--step", type=int, default=2)
parser.add_argument("--phases", type=int, default=None)
parser.add_argument("--frames", type=int, default=33)
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()
if args.phases is None:
    args.phases = 120 if args.kind == "accuracy" else 12


def accuracy(job):
    tone, phase = job
    case = gen_cases.Case.__new__(gen_cases.Case)
    case.phase = phase / args.phases
    words, _ = case._tone_words(gen_cases.bin_frequency(tone), gen_cases.FULL_SCALE, model.FRAME_LENGTH)
    result = model.analyze(words, gen_cases.WIDTH)
    error = (result["freq"] - round((tone - 128) * 256) + 32768) % 65536 - 32768
    return tone, phase, abs(error), result["wraps"]


def settle(job):
    tone, phase = job
    case = gen_cases.Case("sweep")
    case.phase = phase / args.phases
    case.tone(gen_cases.bin_frequency(tone), gen_cases.FULL_SCALE,
              model.FRAME_LENGTH + (args.frames - 1) * model.HOP_LENGTH)
    frames = case.frames[1:]
    return (tone, phase, [f["settled"] for f in frames], max(abs(f["freq_step"]) for f in frames),
            max(abs(f["phase_step"]) for f in frames), sum(f["wraps"] for f in case.frames))


# ----------------------------------------------------------------------------
# Accuracy
# ----------------------------------------------------------------------------

def report_accuracy(rows):
    print(f"W = {gen_cases.WIDTH}, {args.step} tones a bin, {args.phases} phases, {len(rows)} frames, "
          f"{sum(r[3] for r in rows)} wrapped nodes")
    for label, low, keep in (("every tone, every phase", 0, lambda r: True),
                             ("every tone, phase 0", 0, lambda r: r[1] == 0),
                             ("bin 4 and above, every phase", 4, lambda r: True),
                             ("bin 4 and above, phase 0", 4, lambda r: r[1] == 0)):
        worst = max((r for r in rows if r[0] >= low and keep(r)), key=lambda r: r[2])
        print(f"{label:30s} {worst[2]:3d}/256 at bin {worst[0]:g}, phase {worst[1]}/{args.phases}")
    worst = {}
    for tone, _, error, _ in rows:
        worst[tone] = max(worst.get(tone, 0), error)
    print("tones over 13/256:", " ".join(f"{tone:g} ({error})" for tone, error in sorted(worst.items())
                                          if error > 13))


# ----------------------------------------------------------------------------
# Settle test
# ----------------------------------------------------------------------------

def report_settle(rows):
    print(f"W = {gen_cases.WIDTH}, {args.step} tones a bin, {args.phases} phases, {args.frames} frames, "
          f"{sum(r[5] for r in rows)} wrapped nodes")
    missed = {}
    for tone, phase, settled, _, _, _ in rows:
        if not all(settled):
            missed.setdefault(tone, 0)
            missed[tone] += settled.count(False)
    runs = []
    for tone in sorted({r[0] for r in rows}):
        if tone in missed:
            runs.append(None)
        elif runs and runs[-1] is not None:
            runs[-1] = (runs[-1][0], tone)
        else:
            runs.append((tone, tone))
    runs = [run for run in runs if run is not None]
    longest = max(runs, key=lambda run: run[1] - run[0]) if runs else None
    print("tones with a frame not settled (frames):",
          " ".join(f"{tone:g} ({count})" for tone, count in sorted(missed.items())))
    if longest:
        print(f"settled in every frame from bin {longest[0]:g} to bin {longest[1]:g}")
        below = [r for r in rows if r[0] < longest[0]]
        if below:
            print(f"below bin {longest[0]:g}: largest |dF| {max(r[3] for r in below)}, "
                  f"largest |d| 0x{max(r[4] for r in below):x}")


if __name__ == "__main__":
    jobs = [(index / args.step, phase) for index in range(256 * args.step) for phase in range(args.phases)]
    with Pool(args.jobs) as pool:
        rows = pool.map(accuracy if args.kind == "accuracy" else settle, jobs, chunksize=64)
    (report_accuracy if args.kind == "accuracy" else report_settle)(rows)
