#!/usr/bin/env python3
"""Count bound of the warp envelope and the strip period at it (specification, Warp envelope).

A strip's period follows from its counts: the texel beats of each plane (the column groups of each
window row that its footprints touch) and the replays of each group-plane. With no perspective
along the row (h6 = 0) the reciprocal is the same for every quad, so u and v are monotone along the
strip, and the counts have these largest values per plane for a strip of 64 pixels at scale s:

  D = floor(63 * s + 0.02) + 1    columns between the first and the last footprint's left texel
  M = floor((D + 8) / 8)          column groups of a row that all footprints touch, less one
  no roll:   2 rows, beats <= 2 * (M + 1), no replay
  a roll:    3 rows while 63 * s * sin(roll) + 0.02 < 1, beats <= 2 * M + 4, replays <= 1

(0.02 texel covers the fixed-point steps; the derivation is in the specification.)

  check SCALE ROLL W   enumerates every row start of the block's quantized phase lattice (h2 over
                       eight columns, h5 over one texel row) at that scale, roll and w', counts the
                       beats and replays of the row's first strip per plane exactly as the RTL
                       addresses them, and fails if any count exceeds the bound; --bound-scale
                       takes the bound at another scale (a smaller one must make the check fail)
  period SCALE ROLL W  runs the envelope bench with +repeat_strip at --phases lattice row starts
                       whose strip reaches the largest counts found, on --seeds seeds, so that
                       every strip of a run holds those counts in all four planes, with the core
                       free of credit waits; prints the longest strip period and the largest
                       shortfall, and fails on a supply below --min-supply

A run that prints no SUPPLY or SHORTFALL line, or another error, fails.
"""
import argparse
import concurrent.futures
import math
import random
import re
import subprocess
import sys

N = 64
ROW = 300
SOURCE_U = 296.0
SOURCE_V = 300.0


def quantize(value, bits):
    # SystemVerilog's real to integer conversion rounds half away from zero, as the bench does
    scaled = value * 2.0 ** bits
    return int(math.floor(scaled + 0.5)) if scaled >= 0 else -int(math.floor(-scaled + 0.5))


def coefficients(scale, roll, w):
    """Row-start homography of the bench's +row_start_derivatives at row ROW, no perspective."""
    angle = math.radians(roll)
    h0 = quantize(w * scale * math.cos(angle), 20)
    h1 = quantize(-w * scale * math.sin(angle), 20)
    h3 = quantize(w * scale * math.sin(angle), 20)
    h4 = quantize(w * scale * math.cos(angle), 20)
    h2 = quantize(SOURCE_U * w - h1 * 2.0 ** -20 * ROW, 8)
    h5 = quantize(SOURCE_V * w - h4 * 2.0 ** -20 * ROW, 8)
    h8 = quantize(w, 24)
    return [h0, h1, h2, h3, h4, h5, 0, 0, h8]


def axis(step, across, offset, r):
    """Texel indices of the strip's pixels on one axis, as the RTL computes them."""
    origin = across * ROW + (offset << 12)
    return [((((origin + n * step) >> 12) * r) >> 16) >> 8 for n in range(N)]


def popcount(value):
    return bin(value).count('1')


def bound(scale, roll):
    d = math.floor(63 * scale + 0.02) + 1
    m = (d + 8) // 8
    if roll == 0:
        return 2 * (m + 1), 0
    if 63 * scale * math.sin(math.radians(abs(roll))) + 0.02 >= 1:
        raise SystemExit(f'bound: scale {scale} and roll {roll} reach a fourth row, which the bound does not cover')
    return 2 * m + 4, 1


def lattice(scale, roll, w):
    """(beats, replays, h2, h5) of the first strip at every row start of the lattice."""
    h = coefficients(scale, roll, w)
    w16 = (h[8] << 12) >> 21
    r = (1 << 31) // w16
    u_steps = math.ceil(8 * 256 * w) + 1
    v_steps = math.ceil(256 * w) + 1

    # per h2: the group masks of the footprints, as prefix and suffix unions, and for each pixel m
    # whether the quad holding m and m + 1 has a word on both sides of m
    columns = []
    for h2 in range(h[2], h[2] + u_steps):
        iu = axis(h[0], h[1], h2, r)
        if any(b < a for a, b in zip(iu, iu[1:])):
            raise SystemExit(f'bound: u is not monotone at h2 = {h2}')
        u0 = (iu[0] // 8) * 8
        groups = [(1 << ((c - u0) >> 3)) | (1 << ((c + 1 - u0) >> 3)) for c in iu]
        prefix = []
        union = 0
        for g in groups:
            union |= g
            prefix.append(popcount(union))
        suffix = [0] * (N + 1)
        union = 0
        for n in range(N - 1, -1, -1):
            union |= groups[n]
            suffix[n] = popcount(union)
        words = [{c >> 2, (c + 1) >> 2} for c in iu]
        conflict = []
        for m in range(N - 1):
            q = m // 4
            if m % 4 == 3:
                conflict.append(0)
                continue
            low = set().union(*words[4 * q:m + 1])
            high = set().union(*words[m + 1:4 * q + 4])
            conflict.append(1 if low & high else 0)
        columns.append((h2, prefix, suffix, conflict))

    results = []
    for h5 in range(h[5], h[5] + v_steps):
        iv = axis(h[3], h[4], h5, r)
        changes = [n for n in range(N - 1) if iv[n + 1] != iv[n]]
        if len(changes) > 1 or any(abs(iv[n + 1] - iv[n]) != 1 for n in changes):
            raise SystemExit(f'bound: v crosses more than one texel row at h5 = {h5}')
        for h2, prefix, suffix, conflict in columns:
            if not changes:
                results.append((2 * prefix[N - 1], 0, h2, h5))
            else:
                m = changes[0]
                results.append((prefix[m] + prefix[N - 1] + suffix[m + 1], conflict[m], h2, h5))
    return h, results


def check(options):
    h, results = lattice(options.scale, options.roll, options.w)
    beats_bound, replays_bound = bound(options.bound_scale or options.scale, options.roll)
    beats = max(r[0] for r in results)
    replays = max(r[1] for r in results)
    print(f'check scale {options.scale} roll {options.roll} w {options.w}: {len(results)} row starts, largest '
          f'beats {beats} and replays {replays} per plane, bound {beats_bound} and {replays_bound}'
          + (f' (taken at scale {options.bound_scale})' if options.bound_scale else ''))
    if beats > beats_bound or replays > replays_bound:
        print('check: a row start exceeds the count bound')
        return 1
    return 0


def run_bench(options, h, h2, h5, seed):
    u = (h2 / 256.0 + h[1] * 2.0 ** -20 * ROW) / options.w
    v = (h5 / 256.0 + h[4] * 2.0 ** -20 * ROW) / options.w
    command = [options.bench, f'+seed={seed}', f'+frames={options.frames}', f'+scale={options.scale}',
               f'+roll={options.roll}', '+pairs_per_row=128', '+rows_per_frame=4', f'+first_row={ROW}',
               '+row_start_derivatives', '+repeat_strip', f'+phase_u={u - SOURCE_U:.9f}',
               f'+phase_v={v - SOURCE_V:.9f}', f'+w_low={options.w}', '+supply', '+pix_period_ns=0.9', '+trace']
    output = subprocess.run(command, capture_output=True, text=True).stdout
    homography = re.search(r'^TRACE row \d+ homography (.*)$', output, re.M)
    supply = re.search(r'^SUPPLY strip_period=([\d.]+) cycles pixels_per_cycle=([\d.]+)', output, re.M)
    shortfall = re.search(r'^SHORTFALL worst=[\d.]+ pairs \(([\d.]+) ns\)', output, re.M)
    errors = [line for line in output.splitlines() if line.startswith('ERROR') and 'worst shortfall' not in line]
    if not (homography and supply and shortfall) or errors or not re.search(r'^BENCH (PASS|FAIL)', output, re.M):
        raise RuntimeError(f'run failed or unparsed: {" ".join(command)}')
    sent = [int(x) for x in homography.group(1).split()]
    if sent[2] != h2 or sent[5] != h5:
        raise RuntimeError(f'the bench sent h2 {sent[2]} and h5 {sent[5]}, not {h2} and {h5}: {" ".join(command)}')
    return dict(period=float(supply.group(1)), supply=float(supply.group(2)), shortfall=float(shortfall.group(1)),
                phase=(round(u - SOURCE_U, 5), round(v - SOURCE_V, 5)), seed=seed)


def period(options):
    h, results = lattice(options.scale, options.roll, options.w)
    beats = max(r[0] for r in results)
    replays = max(r[1] for r in results if r[0] == beats)
    chosen = [r for r in results if r[0] == beats and r[1] == replays]
    random.seed(options.scale * 1000 + options.roll * 100 + options.w)
    picked = random.sample(chosen, min(options.phases, len(chosen)))
    jobs = [(r[2], r[3], seed) for r in picked for seed in range(1, options.seeds + 1)]
    with concurrent.futures.ThreadPoolExecutor(options.threads) as pool:
        runs = list(pool.map(lambda job: run_bench(options, h, *job), jobs))
    worst = max(runs, key=lambda r: r['period'])
    print(f'period scale {options.scale} roll {options.roll} w {options.w}: beats {beats} and replays {replays} per '
          f'plane at {len(chosen)} of {len(results)} row starts, {len(runs)} runs; longest strip period '
          f'{worst["period"]:.2f} cycles (supply {worst["supply"]:.4f}) at phase {worst["phase"][0]}, '
          f'{worst["phase"][1]} seed {worst["seed"]}; largest shortfall {max(r["shortfall"] for r in runs):.1f} ns')
    if worst['supply'] < options.min_supply:
        print(f'period: supply {worst["supply"]:.4f} is below {options.min_supply}')
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('mode', choices=['check', 'period'])
    parser.add_argument('scale', type=float)
    parser.add_argument('roll', type=float)
    parser.add_argument('w', type=float)
    parser.add_argument('--bound-scale', type=float)
    parser.add_argument('--bench', default='build/tb/envelope/mpc_envelope_tb')
    parser.add_argument('--phases', type=int, default=8)
    parser.add_argument('--seeds', type=int, default=2)
    parser.add_argument('--frames', type=int, default=20)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--min-supply', type=float, default=0.0)
    options = parser.parse_args()
    return check(options) if options.mode == 'check' else period(options)


if __name__ == '__main__':
    sys.exit(main())
