#!/usr/bin/env python3
# ============================================================================
# gen_capture.py  Capture image and expected bins and terms
# ============================================================================

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import goertzel, normal_eq  # noqa: E402

SEED     = 20481
TONE_BIN = 37
LANES    = 8
SAMPLES  = 512


def clamp(value: int, width: int) -> int:
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def capture_image() -> tuple[list[list[int]], list[list[int]]]:
    """Coherent tone with per-lane distortion and noise."""
    rng = random.Random(SEED)
    raw = [[0] * LANES for _ in range(SAMPLES)]
    cor = [[0] * LANES for _ in range(SAMPLES)]
    for lane in range(LANES):
        phase = 2 * math.pi * lane / LANES + rng.uniform(0, 0.1)
        gains = [rng.uniform(-0.02, 0.02) for _ in range(5)]
        for n in range(SAMPLES):
            x = 0.92 * math.sin(2 * math.pi * TONE_BIN * n / SAMPLES + phase)
            x_code = clamp(round(x * 2048 + rng.gauss(0, 1.5)), 12)

            # Full-scale codes on lane 5 drive the power saturation
            if lane == 5 and n % 97 == 0:
                x_code = -2048
            xv = x_code / 2048
            y = xv + sum(g * xv ** (k + 2) for k, g in enumerate(gains))
            raw[n][lane] = x_code
            cor[n][lane] = clamp(round(y * 32768 + rng.gauss(0, 3)), 16)
    return raw, cor


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    banner = f"// written by tests/unit/measure/gen_capture.py --order {args.order}\n"

    raw, cor = capture_image()
    with open(out / "capture.hex", "w") as handle:
        handle.write(banner)
        for n in range(SAMPLES):
            word = 0
            for lane in range(LANES):
                packed = ((cor[n][lane] & 0xFFFF) << 12) | (raw[n][lane] & 0xFFF)
                word |= packed << (28 * lane)
            handle.write(f"{word:056x}\n")

    bins = goertzel.bins(raw, cor, TONE_BIN, args.order)
    with open(out / "bins.txt", "w") as handle:
        for (lane, harmonic, recurrence), (re, im) in sorted(bins.items()):
            addr = lane * 64 + (harmonic - 2) * 8 + recurrence
            word = ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)
            handle.write(f"{addr:03x} {word:016x}\n")

    with open(out / "terms.txt", "w") as handle:
        for lane in range(LANES):
            for index, value in enumerate(normal_eq.terms(bins, lane, args.order)):
                handle.write(f"{lane * 32 + index:02x} {value & ((1 << 48) - 1):012x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
