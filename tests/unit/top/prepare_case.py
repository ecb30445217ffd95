#!/usr/bin/env python3
"""Inputs and expected partition beats of a top-level case, for the top unit testbench.

Usage: prepare_case.py CASE_DIR OUT_DIR [JOB,JOB,...]
Copies the jobs (all, or those listed by index) with their west words, expected east words and
weights into OUT_DIR, and writes beats.hex from the reference model: one line per beat, {in_last,
in_beat, in_exp, in_data} as in the partition trace, with the imaginary parts of the diagonal noise
elements zero as the top sends them, and counts.hex with the numbers of jobs,
estimate words, samples and beats."""

import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from meq_engine import DEFAULT_WEIGHTS, Job, job_inputs, signed16, weight_word  # noqa: E402


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def write_hex(path, digits, values):
    with open(path, "w") as handle:
        handle.write("".join(f"{value:0{digits}x}\n" for value in values))


# Imaginary parts of N00, N11 and N22 in beat 2 and of N33 in beat 3, which the partition ignores
DIAGONAL_IMAGINARY = {2: [(31, 16), (159, 144), (255, 240)], 3: [(63, 48)]}


def clear_diagonal(beat, data):
    for high, low in DIAGONAL_IMAGINARY.get(beat, []):
        data &= ~(((1 << (high - low + 1)) - 1) << low)
    return data


def main():
    case, out_dir = sys.argv[1], sys.argv[2]
    descriptors = read_hex(os.path.join(case, "jobs.hex"))
    est = read_hex(os.path.join(case, "west_est.hex"))
    smp = read_hex(os.path.join(case, "west_smp.hex"))
    east = read_hex(os.path.join(case, "east.hex"))
    weights = DEFAULT_WEIGHTS
    weights_path = os.path.join(case, "weights.hex")
    if os.path.exists(weights_path):
        weights = [(signed16(word), signed16(word >> 16)) for word in read_hex(weights_path)]

    jobs = []
    est_index = 0
    smp_index = 0
    for descriptor in descriptors:
        low = descriptor & 0xFFFFFFFF
        high = descriptor >> 32
        job = Job(tag=low & 0xFF, carrier=(low >> 8) & 0x7, first_rb=(low >> 11) & 0x7F,
                  rb_count=high & 0x1F, mask=(high >> 5) & 0x3FFF)
        job.est_raw = est[est_index:est_index + 50 * job.rb_count]
        job.smp_raw = smp[smp_index:smp_index + job.re_count()]
        job.east_raw = east[smp_index:smp_index + job.re_count()]
        est_index += 50 * job.rb_count
        smp_index += job.re_count()
        for word in job.est_raw:
            job.est_words.append((word & ((1 << 256) - 1), (word >> 256) & 0x3F, word >> 262))
        for word in job.smp_raw:
            job.smp_words.append((word & ((1 << 128) - 1), word >> 128))
        jobs.append((descriptor, job))
    if len(sys.argv) > 3:
        jobs = [jobs[int(index)] for index in sys.argv[3].split(",")]

    beats = []
    for _, job in jobs:
        for re_input in job_inputs(job, weights):
            for beat, data, exp, last in re_input.beats():
                data = clear_diagonal(beat, data)
                beats.append((int(last) << 264) | (beat << 262) | (exp << 256) | data)

    os.makedirs(out_dir, exist_ok=True)
    write_hex(os.path.join(out_dir, "jobs.hex"), 16, [descriptor for descriptor, _ in jobs])
    write_hex(os.path.join(out_dir, "west_est.hex"), 66, [word for _, job in jobs for word in job.est_raw])
    write_hex(os.path.join(out_dir, "west_smp.hex"), 34, [word for _, job in jobs for word in job.smp_raw])
    write_hex(os.path.join(out_dir, "east.hex"), 34, [word for _, job in jobs for word in job.east_raw])
    write_hex(os.path.join(out_dir, "weights.hex"), 8, [weight_word(w0, w1) for w0, w1 in weights])
    write_hex(os.path.join(out_dir, "beats.hex"), 67, beats)
    write_hex(os.path.join(out_dir, "counts.hex"), 8,
              [len(jobs), sum(len(job.est_raw) for _, job in jobs), sum(len(job.smp_raw) for _, job in jobs),
               len(beats)])


if __name__ == "__main__":
    main()
