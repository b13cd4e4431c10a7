#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# selftest.py  Self-checks of the reference model and case files
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import multiprocessing
import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model
from acq_model import (COSINE, HYPOTHESES, SINE, SUM_LIMIT, Engine, RunningBest, Settings,
                       replay_phases, segment_sums, subarray_metrics, sweep_phases)
from channel import header_symbols, quantize
from full_scale import largest_metric
import gen_cases

WORKERS = 4

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------------
# Phase table and phase indices
# ----------------------------------------------------------------------------

def check_phase_table():
    check(COSINE == (31, 29, 22, 12, 0, -12, -22, -29, -31, -29, -22, -12, 0, 12, 22, 29),
          "cosine table")
    check(SINE == (0, 12, 22, 29, 31, 29, 22, 12, 0, -12, -22, -29, -31, -29, -22, -12),
          "sine table")
    check(min(COSINE + SINE) == -31, "no coefficient is -32")
    check(model.round_half_away(Fraction(1, 2)) == 1 and model.round_half_away(Fraction(-1, 2)) == -1
          and model.round_half_away(Fraction(-3, 2)) == -2, "rounding half away from zero")


def check_phase_indices():
    check(sweep_phases(4)[1].tolist() == [9, 3, 13, 7], "S = 4 hypothesis 1 phases (d = -6, centred)")
    check(sweep_phases(2)[0].tolist() == [4, 12], "S = 2 hypothesis 0 phases (d = -8, centred)")
    check(replay_phases(4, 4)[5].tolist() == [14, 15, 1, 2], "S = 4 REPLAY h = 5 about d* = 0")
    for segments in (4, 8):
        distinct = all(len({tuple(row) for row in replay_phases(segments, fine)}) == HYPOTHESES
                       for fine in range(HYPOTHESES))
        check(distinct, f"S = {segments}: the eight REPLAY phase sets differ for every d*")
    groups = []
    for fine in range(HYPOTHESES):
        table = replay_phases(2, fine)
        rows = {}
        for hypothesis in range(HYPOTHESES):
            rows.setdefault(tuple(table[hypothesis]), []).append(hypothesis)
        groups.append(sorted(rows.values()))
    check(all(group == [[0, 1, 2], [3, 4], [5, 6, 7]] for group in groups),
          "S = 2: REPLAY phase sets coincide in groups {0,1,2} {3,4} {5,6,7}")


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def check_segment_sums():
    generator = np.random.RandomState(11)
    for segments in model.SEGMENT_CHOICES:
        header = int(generator.randint(0, 2 ** 32, dtype=np.uint64))
        samples = (generator.randint(-32, 32, size=200) + 1j * generator.randint(-32, 32, size=200))
        x_sum, y_sum = segment_sums(samples.real.astype(int), samples.imag.astype(int), header, segments)
        symbols = header_symbols(header)
        length = 32 // segments
        good = True
        for offset in range(0, 137, 17):
            products = [samples[offset + 2 * k] * symbols[k].conjugate() for k in range(32)]
            for segment in range(segments):
                total = sum(products[segment * length:(segment + 1) * length])
                good &= (x_sum[offset, segment] == round(total.real)
                         and y_sum[offset, segment] == round(total.imag))
        check(good, f"S = {segments}: segment sums equal sample times conj(h_k)")


def check_bounds(shift):
    for segments in model.SEGMENT_CHOICES:
        length = 32 // segments
        full = np.full((1, segments), -32 * length)
        phases = sweep_phases(segments)
        worst = int(subarray_metrics(full, full, phases, shift).max())
        check(worst == 15872, f"S = {segments}: combiner worst case (|X_s| = |Y_s| = {32 * length}) "
                              f"gives {worst}, bound 15,872")
        check(4 * worst == 63488 and 4 * worst < SUM_LIMIT,
              f"S = {segments}: four such subarrays give {4 * worst}, below the saturation limit")

        metric, hypothesis, header, period = largest_metric(segments, shift)
        window = np.array(period)
        x_sum, y_sum = segment_sums(window.real.astype(int), window.imag.astype(int), header, segments)
        reached = int(subarray_metrics(x_sum, y_sum, phases, shift)[0, hypothesis])
        in_range = window.real.min() >= -32 and window.real.max() <= 31 \
            and window.imag.min() >= -32 and window.imag.max() <= 31
        check(in_range and reached == metric and metric <= 15872,
              f"S = {segments}: largest metric from lane samples is {metric} "
              f"(hypothesis {hypothesis}, header {header:08x}), four lanes {4 * metric}")


def literal_best(dwells):
    best = RunningBest()
    for beam, sums in dwells:
        for offset in range(sums.shape[0]):
            for hypothesis in range(HYPOTHESES):
                best.offer(model.Candidate(int(sums[offset, hypothesis]), beam, hypothesis, offset))
    return best.best


def check_running_best():
    generator = np.random.RandomState(5)
    good = True
    for trial in range(300):
        dwells = [(beam, generator.randint(0, 4, size=(generator.randint(1, 6), HYPOTHESES)))
                  for beam in range(generator.randint(1, 5))]
        fast = RunningBest()
        for beam, sums in dwells:
            fast.offer_dwell(sums, beam)
        good &= fast.best == literal_best(dwells)
    check(good, "running best per dwell equals candidate-by-candidate update (300 tie-heavy sweeps)")


# ----------------------------------------------------------------------------
# Join, cycle by cycle
# ----------------------------------------------------------------------------

def cycle_join(offers):
    """Holding registers, tready and join stepped one cycle at a time.

    offers[i][k] is the cycle from which lane k offers sample i. Returns the
    transfer cycles and the slot start cycles.
    """
    instants = len(offers)
    next_sample = [0, 0, 0, 0]
    full = [False] * 4
    join = False
    last_start = None
    transfers = [[None] * 4 for _ in range(instants)]
    starts = []
    cycle = 0
    end = max(max(row) for row in offers) + 40
    while cycle < end:
        ready = [not value for value in full]
        moved = [False] * 4
        for lane in range(4):
            number = next_sample[lane]
            if number < instants and cycle >= offers[number][lane] and ready[lane]:
                transfers[number][lane] = cycle
                next_sample[lane] += 1
                moved[lane] = True
        start = join and (last_start is None or cycle - last_start >= 8)
        if start:
            starts.append(cycle)
            last_start = cycle
        next_full = [(full[lane] and not start) or moved[lane] for lane in range(4)]
        join = all(full) and not start
        full = next_full
        cycle += 1
    return transfers, starts


def check_join():
    jitter = gen_cases.Jitter(99, jitter=0.4, late=0.1)
    offers = [[5 + 8 * instant + skew for skew in jitter(instant)] for instant in range(400)]
    transfers, starts = cycle_join(offers)
    engine = Engine(Settings(dwell=64, settle=0), 4)
    good = True
    delayed = 0
    for instant, row in enumerate(offers):
        start, last = engine.join(row)
        engine.previous_start = start
        engine.previous_transfers = tuple(row)
        good &= transfers[instant] == row and starts[instant] == start
        delayed += start > last + 2
    check(good and len(starts) == len(offers),
          f"join: slot starts and transfers match a cycle-stepped join (400 jittered instants, "
          f"{delayed} slots delayed by the 8-cycle rule)")


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

def check_r21(shift):
    case = next(case for case in gen_cases.CASES if case.name == "wide_beams")
    narrow = gen_cases.run_case(case, 4, shift=1)
    specified = gen_cases.run_case(case, 4, shift=shift)
    one_bit = narrow.engine.coarse_best
    two_bit = specified.engine.coarse_best
    beam3 = narrow.engine.dwells[3].sums.max()
    beam9 = narrow.engine.dwells[9].sums.max()
    check(one_bit.beam == 3 and beam3 == beam9 == SUM_LIMIT,
          f"R2-1: one-bit shift saturates beams 3 and 9 at {SUM_LIMIT} and beam {one_bit.beam} wins")
    check(two_bit.beam == 9,
          f"R2-1: product shift {shift}: beam {two_bit.beam} wins with sum {two_bit.total}")


def architecture_replay_phases(segments, fine_hypothesis):
    """Uncentred rotation p = round(d * s) with steps d* - 1.75 .. d* + 1.75 in steps of 0.5."""
    table = np.zeros((HYPOTHESES, segments), dtype=np.int64)
    for hypothesis in range(HYPOTHESES):
        rate = model.step(fine_hypothesis) + Fraction(2 * hypothesis - 7, 4)
        for segment in range(segments):
            table[hypothesis, segment] = model.round_half_away(rate * segment) % 16
    return table


def check_r23(shift):
    segments = 4
    header = gen_cases.R21_HEADER
    fine = 4
    truth = Fraction(-1, 3)
    symbols = header_symbols(header)
    frequency = float(truth) / (32 * 8)
    window = []
    for number in range(64):
        symbol, odd = divmod(number, 2)
        value = symbols[symbol] if not odd else (symbols[symbol] + symbols[(symbol + 1) % 32]) / math.sqrt(2)
        angle = 2 * math.pi * frequency * number
        window.append(quantize(24 * value * complex(math.cos(angle), math.sin(angle))))
    window = np.array(window)
    x_sum, y_sum = segment_sums(window.real.astype(int), window.imag.astype(int), header, segments)

    old = subarray_metrics(x_sum, y_sum, architecture_replay_phases(segments, fine), shift)[0]
    old_steps = [model.step(fine) + Fraction(2 * h - 7, 4) for h in range(HYPOTHESES)]
    old_pick = int(np.argmax(old))
    old_nearest = min(range(HYPOTHESES), key=lambda h: abs(old_steps[h] - truth))
    check(abs(old_pick - old_nearest) == 2,
          f"R2-3: uncentred rotation, quarter steps: truth d* - 1/3 is nearest step {old_nearest}, "
          f"replay picks {old_pick}")

    new = subarray_metrics(x_sum, y_sum, replay_phases(segments, fine), shift)[0]
    new_pick = int(np.argmax(new))
    check(new_pick == 3, f"R2-3: centred rotation picks hypothesis {new_pick} (step d* - 1/3)")


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_case(path):
    memory = {}
    address = 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        text = line.split("//")[0].strip()
        if not text:
            continue
        if text.startswith("@"):
            address = int(text[1:], 16)
            continue
        memory[address] = int(text, 16)
        address += 1
    return lines[0], memory


def signed6(value):
    return value - 64 if value & 32 else value


def check_case_file(path):
    problems = []
    title, memory = read_case(path)
    word = lambda address: memory.get(address, 0)
    if title != gen_cases.TITLE:
        problems.append("first line")
    if word(0) != gen_cases.MAGIC:
        return [path + ": magic"]

    segments = word(2)
    settings = Settings(dwell=word(4), settle=word(5), threshold=word(6), header=word(7), tag=word(8))
    lane_start = word(9)
    instants = word(0x0A)
    commands = word(0x0C)
    abort_after = word(0x0D)
    ready = [word(gen_cases.COMMAND_BASE + 4 * number) >> 16 for number in range(commands)]

    lanes = []
    for instant in range(instants):
        pair = [word(gen_cases.LANE_BASE + 2 * instant), word(gen_cases.LANE_BASE + 2 * instant + 1)]
        fields = [pair[0] & 0x3FFF, pair[0] >> 16, pair[1] & 0x3FFF, pair[1] >> 16]
        skews = [field >> 12 for field in fields]
        samples = [complex(signed6(field & 63), signed6((field >> 6) & 63)) for field in fields]
        lanes.append((skews, samples))

    engine = Engine(settings, segments, ready_delays=ready, abort_after=abort_after)
    for instant, (skews, samples) in enumerate(lanes):
        transfers = [lane_start + 8 * instant + skew for skew in skews]
        start, last = engine.join(transfers)
        if engine.membership_conflict(start, last):
            problems.append(f"instant {instant}: boundary rules disagree")
        info = engine.classify(start)
        engine.accept(instant, transfers, start, last, samples, info)

    if len(engine.commands) != commands:
        problems.append("command count")
    for command in engine.commands:
        base = gen_cases.COMMAND_BASE + 4 * command.number
        expected = [(command.ready_delay << 16) | command.word,
                    gen_cases.NOT_APPLICABLE if command.number == 0 else command.valid,
                    command.handshake,
                    gen_cases.NOT_APPLICABLE if command.number == 0 else command.last_transfer]
        if [word(base + index) for index in range(4)] != expected:
            problems.append(f"command {command.number}")
        if command.number and command.ready_delay == 0:
            latency = command.handshake - command.last_transfer
            nominal = 19 if segments == 2 else 21
            if not nominal <= latency <= nominal + 3:
                problems.append(f"command {command.number} latency {latency}")
    if len(engine.dwells) != word(0x0E):
        problems.append("dwell count")
    for number, dwell in enumerate(engine.dwells):
        base = gen_cases.DWELL_BASE + 4 * number
        if word(base + 1) != dwell.first_metric_transfer or word(base + 2) != dwell.final_transfer:
            problems.append(f"dwell {number}")

    mask = word(gen_cases.RESULT_BASE + 9)
    for index, name in enumerate(gen_cases.RESULT_NAMES):
        if mask >> index & 1 and word(gen_cases.RESULT_BASE + index) != engine.results.get(name, 0):
            problems.append(f"result {name}")
    for position in range(1024):
        expected = (position // 256, position % 256) in engine.banks
        marked = word(gen_cases.MASK_BASE + position // 32) >> (position % 32) & 1
        if expected != bool(marked):
            problems.append(f"bank mask {position}")
        elif expected and word(gen_cases.BANK_BASE + position) != engine.banks[(position // 256, position % 256)]:
            problems.append(f"bank entry {position}")
    return [f"{os.path.relpath(path, gen_cases.REPOSITORY)}: {problem}" for problem in problems[:5]]


def check_case_files():
    paths = sorted(glob.glob(os.path.join(gen_cases.CASE_FOLDER, "s*", "*.hex")))
    expected = len(gen_cases.CASES) * len(model.SEGMENT_CHOICES)
    check(len(paths) == expected, f"{len(paths)} case files found, {expected} expected")
    with multiprocessing.Pool(WORKERS) as pool:
        reports = pool.map(check_case_file, paths, chunksize=1)
    problems = [problem for report in reports for problem in report]
    for problem in problems:
        print("      " + problem)
    check(not problems, "every case file replays through the model to its own expectations")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model")
    parser.add_argument("--product-shift", type=int, default=model.PRODUCT_SHIFT,
                        help="product shift taken as specified (2); another value must fail")
    parser.add_argument("--skip-files", action="store_true", help="do not replay the case files")
    arguments = parser.parse_args()

    check_phase_table()
    check_phase_indices()
    check_segment_sums()
    check_bounds(arguments.product_shift)
    check_running_best()
    check_join()
    check_r21(arguments.product_shift)
    check_r23(arguments.product_shift)
    if not arguments.skip_files:
        check_case_files()

    print(f"{9 if arguments.skip_files else 10} groups run, {len(failures)} checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
