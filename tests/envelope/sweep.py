#!/usr/bin/env python3
"""Source-phase sweeps of the envelope test's bench, with the core free of credit waits.

Sampled sweeps of the source phase (runs/envelope_phases.rst). The specification's Warp envelope is
bounded by the largest counts instead (bound.py); these sweeps remain for exploring a warp:

  grid   SCALE ROLL [plusargs]  every row of 256 pixels starts at one phase of a grid across the
                                8-column group and the texel row; prints the slowest phases
  seeds  SCALE ROLL U V         the phase U, V on several seeds, which change the texel beat order
  random SCALE ROLL [plusargs]  every row's phase drawn at random, on several seeds; prints the
                                largest shortfall S and the lowest supply

Options: --bench (build/tb/envelope/mpc_envelope_tb), --threads, --ustep and --vstep (grid),
--seeds, --frames, --pairs and --strip (rows of 2 * pairs pixels in strips of strip pixels).
A run that prints no SUPPLY or SHORTFALL line, or an error other than a shortfall over the one that
DEPTH is sized for, fails the sweep.
"""
import argparse
import concurrent.futures
import re
import subprocess
import sys


def run(options, scale, roll, seed, extra):
    command = [options.bench, f'+seed={seed}', f'+frames={options.frames}', f'+scale={scale}', f'+roll={roll}',
               f'+pairs_per_row={options.pairs}', f'+strip={options.strip}', '+rows_per_frame=4', '+supply',
               '+pix_period_ns=0.9'] + extra
    output = subprocess.run(command, capture_output=True, text=True).stdout
    supply = re.search(r'^SUPPLY strip_period=([\d.]+) cycles pixels_per_cycle=([\d.]+)', output, re.M)
    shortfall = re.search(r'^SHORTFALL worst=[\d.]+ pairs \(([\d.]+) ns\)', output, re.M)
    beats = re.search(r'^BEATS per_strip=([\d.]+)', output, re.M)
    # a shortfall over the one that DEPTH is sized for is a finding of the sweep; any other error fails it
    errors = [line for line in output.splitlines() if line.startswith('ERROR')]
    unexpected = [line for line in errors if 'worst shortfall' not in line]
    if not (supply and shortfall and beats) or unexpected or not re.search(r'^BENCH (PASS|FAIL)', output, re.M):
        raise RuntimeError(f'run failed or unparsed: {" ".join(command)}')
    return dict(period=float(supply.group(1)), supply=float(supply.group(2)), shortfall=float(shortfall.group(1)),
                beats=float(beats.group(1)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('mode', choices=['grid', 'seeds', 'random'])
    parser.add_argument('scale', type=float)
    parser.add_argument('roll', type=float)
    parser.add_argument('rest', nargs='*', help='U V for seeds, else plusargs for the bench')
    parser.add_argument('--bench', default='build/tb/envelope/mpc_envelope_tb')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--ustep', type=float, default=0.25)
    parser.add_argument('--vstep', type=float, default=0.05)
    parser.add_argument('--seeds', type=int, default=14)
    parser.add_argument('--frames', type=int, default=20)
    parser.add_argument('--pairs', type=int, default=128)
    parser.add_argument('--strip', type=int, default=64)
    options = parser.parse_args()

    if options.mode == 'grid':
        jobs = [(1, ['+phase_u=%g' % round(i * options.ustep, 4), '+phase_v=%g' % round(j * options.vstep, 4)]
                 + options.rest)
                for i in range(round(8 / options.ustep)) for j in range(round(1 / options.vstep))]
    elif options.mode == 'seeds':
        u, v = options.rest[:2]
        jobs = [(seed, [f'+phase_u={u}', f'+phase_v={v}'] + options.rest[2:])
                for seed in range(1, options.seeds + 1)]
    else:
        jobs = [(seed, ['+random_phase'] + options.rest) for seed in range(1, options.seeds + 1)]

    with concurrent.futures.ThreadPoolExecutor(options.threads) as pool:
        results = list(pool.map(lambda job: (job, run(options, options.scale, options.roll, *job)), jobs))

    print(f'{options.mode} scale {options.scale} roll {options.roll} {" ".join(options.rest)}: {len(results)} runs')
    if options.mode == 'random':
        worst = max(results, key=lambda r: r[1]['shortfall'])
        print('  S %.1f ns at seed %d; lowest supply %.4f; longest strip period %.2f cycles' % (
            worst[1]['shortfall'], worst[0][0], min(r[1]['supply'] for r in results),
            max(r[1]['period'] for r in results)))
    else:
        results.sort(key=lambda r: -r[1]['period'])
        for job, r in results[:5]:
            print('  %-40s seed %d: %.2f cycles a strip, supply %.4f, %.2f beats a strip, S %.1f ns' % (
                ' '.join(job[1][:2]), job[0], r['period'], r['supply'], r['beats'], r['shortfall']))
        print('  fastest: %.2f cycles a strip' % results[-1][1]['period'])
    return 0


if __name__ == '__main__':
    sys.exit(main())
