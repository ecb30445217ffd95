#!/usr/bin/env python3
"""Error of the model's x against a double-precision MMSE solve, and a check of the adjugate table."""

import argparse
import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import meq_float as mf
from meq_engine import DEFAULT_WEIGHTS, RB_SUBCARRIERS, USUAL_MASK, job_inputs, run_re, unpack_elements
from meq_equalizer import ADJ_TERMS, COLUMN_PAIRS, DET_TERMS, GRAM_ENTRIES
from scenario import build_job

SNRS = (0.0, 10.0, 20.0, 30.0, 40.0)
CORRELATIONS = (0.0, 0.7, 0.9)


def hermitian_matrix(upper):
    matrix = np.zeros((4, 4), complex)
    for (i, j), value in zip(GRAM_ENTRIES, upper):
        matrix[i, j] = value
        matrix[j, i] = np.conj(value)
    return matrix


def adjugate_by_table(g):
    """det and adj(G) in double precision from the Arithmetic chapter's tables."""
    minors = {"A": {}, "B": {}}
    for a, b in COLUMN_PAIRS:
        minors["A"][(a, b)] = g[0, a] * g[1, b] - g[0, b] * g[1, a]
        minors["B"][(a, b)] = g[2, a] * g[3, b] - g[2, b] * g[3, a]
    det = sum(sign * minors["A"][pa] * minors["B"][pb] for sign, pa, pb in DET_TERMS)
    adj = np.zeros((4, 4), complex)
    for (i, j), (minor_set, terms) in ADJ_TERMS.items():
        adj[i, j] = sum(sign * g[row, column] * minors[minor_set][pair] for sign, row, column, pair in terms)
        adj[j, i] = np.conj(adj[i, j])
    return det, adj


def check_adjugate_table(rng, count=2000):
    worst = 0.0
    worst_det = 0.0
    for _ in range(count):
        h = rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))
        g = h.conj().T @ h + rng.uniform(0.0, 1.0) * np.eye(4)
        det, adj = adjugate_by_table(g)
        worst = max(worst, np.abs(adj @ g - det * np.eye(4)).max() / abs(det))
        worst_det = max(worst_det, abs(det - np.linalg.det(g)) / abs(det))
    return worst, worst_det


def float64_solve(h, noise, y):
    gram = h.conj().T @ h + noise
    return np.linalg.solve(gram, h.conj().T @ y), np.linalg.cond(gram)


def block_values(pairs, exponent):
    return np.array([complex(re, im) for re, im in pairs]) * 2.0 ** (exponent - 47)


def study(jobs_per_point, seed):
    rows = []
    rng = random.Random(seed)
    for correlation in CORRELATIONS:
        for snr in SNRS:
            errors = {"x": [], "out": [], "conversion": [], "interpolation": [], "loss": []}
            conditions = []
            for tag in range(jobs_per_point):
                job = build_job(rng, tag, 2, USUAL_MASK, snr, correlation, 2.0 ** rng.uniform(-4, 4))
                words = job.est_words
                for index, re_input in enumerate(job_inputs(job, DEFAULT_WEIGHTS)):
                    symbol = job.symbols()[index // (RB_SUBCARRIERS * job.rb_count)]
                    subcarrier = index % (RB_SUBCARRIERS * job.rb_count)
                    w0, w1 = DEFAULT_WEIGHTS[symbol]

                    # H from the pilots in double precision, with the exponents the engine uses
                    base = 2 * job.rb_count + 4 * subcarrier
                    first = 2 * job.rb_count + 4 * RB_SUBCARRIERS * (subcarrier // RB_SUBCARRIERS)
                    pilot0 = block_values(unpack_elements(words[base][0], 8) + unpack_elements(words[base + 1][0], 8),
                                          words[first][1])
                    pilot1 = block_values(unpack_elements(words[base + 2][0], 8) + unpack_elements(words[base + 3][0], 8),
                                          words[first + 2][1])
                    h_exact = ((w0 * pilot0 + w1 * pilot1) / 16384.0).reshape(4, 4)
                    h_interp = block_values(re_input.h, re_input.h_exp).reshape(4, 4)
                    noise = hermitian_matrix(block_values(re_input.noise, re_input.noise_exp))
                    noise = noise - 1j * np.diag(np.diag(noise).imag)
                    y = block_values(unpack_elements(re_input.y_word, 4), re_input.y_exp)

                    reference, condition = float64_solve(h_exact, noise, y)
                    variance = np.mean(np.diag(noise).real)
                    mmse = variance * np.trace(np.linalg.inv(h_exact.conj().T @ h_exact + noise)).real
                    interpolated, _ = float64_solve(h_interp, noise, y)
                    trace = run_re(re_input)
                    x = np.array([mf.cto_complex(value) for value in trace["x"]])
                    out = block_values(trace["out"], trace["out_exp"])
                    size = np.linalg.norm(reference)
                    errors["x"].append(np.linalg.norm(x - reference) / size)
                    errors["out"].append(np.linalg.norm(out - reference) / size)
                    errors["conversion"].append(np.linalg.norm(out - x) / max(np.linalg.norm(x), 1e-300))
                    errors["interpolation"].append(np.linalg.norm(interpolated - reference) / size)
                    errors["loss"].append(10 * np.log10(1 + np.linalg.norm(out - reference) ** 2 / mmse))
                    conditions.append(condition)
            rows.append((correlation, snr, len(conditions), np.median(conditions), errors, conditions))
    return rows


def decibels(values, percentile):
    value = np.percentile(values, percentile)
    return 20 * np.log10(max(value, 1e-30))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=8, help="jobs of 2 RBs and 12 symbols per point")
    parser.add_argument("--seed", type=int, default=808)
    args = parser.parse_args()

    worst, worst_det = check_adjugate_table(np.random.default_rng(args.seed))
    print(f"adjugate table: max |adj(G) G - det I| / |det| = {worst:.1e}, det against LU {worst_det:.1e}")
    table_ok = worst < 1e-9 and worst_det < 1e-9

    rows = study(args.jobs, args.seed)
    print()
    print("Relative error of x in dB, median and 99th percentile, against the double-precision solve")
    print()
    rule = "===== ===== ====== ======= ============= ============= ============= ============="
    print(rule)
    print("rho   SNR   REs    cond    model x       east word     interpolator  SINR loss")
    print(rule)
    everything = {"x": [], "out": [], "conversion": [], "condition": []}
    for correlation, snr, count, condition, errors, conditions in rows:
        cells = [f"{decibels(errors[key], 50):5.1f} {decibels(errors[key], 99):6.1f}".ljust(13)
                 for key in ("x", "out", "interpolation")]
        cells.append(f"{np.percentile(errors['loss'], 50):5.2f} {np.percentile(errors['loss'], 99):6.2f}")
        print(f"{correlation:<5.1f} {snr:<5.0f} {count:<6d} {condition:<7.0f} " + " ".join(cells))
        for key in ("x", "out", "conversion"):
            everything[key] += errors[key]
        everything["condition"] += conditions
    print(rule)

    print()
    print("The same errors by the condition number of H^H H + N, over all points")
    print()
    rule = "================ ====== ============= ============="
    print(rule)
    print("cond             REs    model x       east word")
    print(rule)
    condition = np.array(everything["condition"])
    for low, high in ((1, 10), (10, 100), (100, 1000), (1000, 1e12)):
        chosen = (condition >= low) & (condition < high)
        if not chosen.any():
            continue
        cells = [f"{decibels(np.array(everything[key])[chosen], 50):5.1f} "
                 f"{decibels(np.array(everything[key])[chosen], 99):6.1f}".ljust(13) for key in ("x", "out")]
        print(f"{low:g} to {high:g}".ljust(16) + f" {chosen.sum():<6d} " + " ".join(cells))
    print(rule)

    conversion = np.array(everything["conversion"])
    print()
    print(f"all {len(conversion)} REs: x {decibels(everything['x'], 50):.1f} / {decibels(everything['x'], 99):.1f} dB, "
          f"east word {decibels(everything['out'], 50):.1f} / {decibels(everything['out'], 99):.1f} dB")
    print(f"output conversion: exact in {100.0 * np.mean(conversion == 0):.1f}% of REs, "
          f"99.9th percentile {decibels(conversion, 99.9):.1f} dB, largest {decibels(conversion, 100):.1f} dB")
    if not table_ok:
        print("adjugate table: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
