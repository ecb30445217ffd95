#!/usr/bin/env python3
"""Reads a top-level case back from its files, as the testbench does, and checks east.hex against
the model. Exits non-zero on any difference."""

import argparse
import os
import sys

from meq_engine import Job, DEFAULT_WEIGHTS, run_jobs


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def check(directory):
    problems = []
    counts = read_hex(os.path.join(directory, "counts.hex"))
    descriptors = read_hex(os.path.join(directory, "jobs.hex"))
    est = read_hex(os.path.join(directory, "west_est.hex"))
    smp = read_hex(os.path.join(directory, "west_smp.hex"))
    east = read_hex(os.path.join(directory, "east.hex"))
    if counts != [len(descriptors), len(est), len(smp), len(east)]:
        problems.append(f"counts.hex {counts} against files {[len(descriptors), len(est), len(smp), len(east)]}")

    weights = DEFAULT_WEIGHTS
    weights_path = os.path.join(directory, "weights.hex")
    if os.path.exists(weights_path):
        words = read_hex(weights_path)
        if len(words) != 14:
            problems.append(f"weights.hex has {len(words)} words")
        weights = [(((word & 0xFFFF) ^ 0x8000) - 0x8000, ((word >> 16) ^ 0x8000) - 0x8000) for word in words]

    # split the streams by descriptor
    jobs = []
    est_position = 0
    smp_position = 0
    for descriptor in descriptors:
        low = descriptor & 0xFFFFFFFF
        high = descriptor >> 32
        job = Job(low & 0xFF, (low >> 8) & 0x7, (low >> 11) & 0x7F, high & 0x1F, (high >> 5) & 0x3FFF)
        words = est[est_position:est_position + 50 * job.rb_count]
        est_position += len(words)
        job.est_words = [(word & ((1 << 256) - 1), (word >> 256) & 0x3F, word >> 262) for word in words]
        lasts = [index for index, (_, _, last) in enumerate(job.est_words) if last]
        if lasts != [len(words) - 1]:
            problems.append(f"job {job.tag:#x}: west_est_last on words {lasts} of {len(words)}")
        samples = smp[smp_position:smp_position + job.re_count()]
        smp_position += len(samples)
        job.smp_words = [(word & ((1 << 128) - 1), word >> 128) for word in samples]
        jobs.append(job)
    if est_position != len(est) or smp_position != len(smp):
        problems.append("stream lengths do not match the descriptors")

    expected = [(last << 134) | (exp << 128) | data for last, exp, data in run_jobs(jobs, weights)]
    mismatches = [index for index, (a, b) in enumerate(zip(expected, east)) if a != b]
    if len(expected) != len(east):
        problems.append(f"{len(east)} east words, the model gives {len(expected)}")
    if mismatches:
        problems.append(f"{len(mismatches)} east words differ, first at line {mismatches[0]}")
    return problems, len(east)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", help="case folders")
    args = parser.parse_args()
    failed = False
    for directory in args.cases:
        problems, count = check(directory)
        for problem in problems:
            print(f"{directory}: {problem}")
        print(f"{directory}: {'FAIL' if problems else 'PASS'} {count} east words")
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
