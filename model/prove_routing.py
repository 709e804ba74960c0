#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from network import (BANKS, GRANULES, Network, gather_conflicts, gather_elements, meeting_conflicts, mirrored_stage_bits,
                     stage_bits)


# RESULTS

class Ledger:

    def __init__(self):
        self.claims = []

    def record(self, name, cases, failures, text):
        self.claims.append((name, cases, len(failures)))
        status = "PASS" if not failures else "FAIL"
        print("%s  %-20s %9d cases  %s" % (status, name, cases, text))
        for failure in failures[:4]:
            print("      " + failure)
        if len(failures) > 4:
            print("      and %d more" % (len(failures) - 4))
        sys.stdout.flush()

    def failed(self):
        return [name for name, cases, failures in self.claims if failures]


def clean(destinations, outcome):
    if outcome.conflicts:
        return False
    for source, destination in enumerate(destinations):
        if destination is not None and outcome.arrived[destination] != source:
            return False
    return True


def describe(outcome):
    if not outcome.conflicts:
        return "misrouted"
    first = outcome.conflicts[0]
    return "granules %d and %d want one output of stage %d" % (first.winner, first.loser, first.stage)


# ROTATIONS

def prove_rotations(network, ledger, name):
    failures = []
    cases = 0
    for pairs in (False, True):
        amounts = network.size // 2 if pairs else network.size
        for amount in range(amounts):
            destinations, outcome = network.rotate(amount, pairs)
            cases += 1
            if not clean(destinations, outcome):
                width = "pair" if pairs else "granule"
                failures.append("%s rotation by %d: %s" % (width, amount, describe(outcome)))
    ledger.record(name, cases, failures, "every rotation and pair rotation, %d granules" % network.size)


def prove_unique_paths(network, ledger):
    # Each setting of the output half's switches gives a different permutation, so
    # self-routing must pass exactly 2 ** (switches) of them. This ties the switch model
    # to the textbook network before any claim rests on it.
    switches = (network.size // 2) * network.bits
    expected = 2 ** switches
    passed = 0
    for permutation in itertools.permutations(range(network.size)):
        destinations = list(permutation)
        outcome = network.route(destinations, network.output_half)
        if clean(destinations, outcome):
            passed += 1
    failures = [] if passed == expected else ["%d permutations pass, expected %d" % (passed, expected)]
    cases = math.factorial(network.size)
    ledger.record("output-half-8", cases, failures,
                  "%d of %d permutations pass the output half, one per switch setting" % (passed, cases))


# COMPRESS

def compress_cases(network, cases, pairs):
    failures = []
    for mask, offset in cases:
        destinations, outcome = network.compress(mask, offset, pairs)
        if not clean(destinations, outcome):
            failures.append("mask %08x offset %d%s: %s" % (mask, offset, " pairs" if pairs else "", describe(outcome)))
    return failures


def spread(mask):
    return sum(((mask >> element) & 1) << (2 * element) for element in range(16))


def prove_compress_small(network, ledger):
    size = network.size
    cases = [(mask, offset) for mask in range(1 << size) for offset in range(size)]
    failures = compress_cases(network, cases, False)
    elements = size // 2
    pair_cases = []
    for mask in range(1 << elements):
        for offset in range(elements):
            pair_cases.append((sum(((mask >> element) & 1) << (2 * element) for element in range(elements)), offset))
    failures += compress_cases(network, pair_cases, True)
    ledger.record("compress-8", len(cases) + len(pair_cases), failures,
                  "every mask and offset, granules and pairs, %d granules" % size)


def named_masks():
    masks = {
        "all ones": [0xFFFFFFFF],
        "empty": [0],
        "alternating": [0x55555555, 0xAAAAAAAA, 0x33333333, 0xCCCCCCCC, 0x0F0F0F0F, 0xF0F0F0F0],
        "single bits": [1 << lane for lane in range(GRANULES)],
        "ends": [0x80000001, 0x00000001 | 0x00010000, 0xFFFF0000, 0x0000FFFF],
    }
    runs = []
    for start in range(GRANULES):
        for length in range(1, GRANULES + 1):
            run = 0
            for lane in range(start, start + length):
                run |= 1 << (lane % GRANULES)
            runs.append(run)
    masks["runs"] = runs
    return masks


def prove_compress_named(network, ledger):
    # Every mask below with every offset, so runs of ranks also cross the wrap from 31 to 0.
    failures = []
    cases = 0
    for label, masks in named_masks().items():
        for mask in masks:
            for offset in range(GRANULES):
                cases += 1
                failures += compress_cases(network, [(mask, offset)], False)
            for offset in range(GRANULES // 2):
                cases += 1
                failures += compress_cases(network, [(spread(mask & 0xFFFF), offset)], True)
    ledger.record("compress-32-named", cases, failures,
                  "all ones, empty, alternating, single bits, every run of lanes (wrapping too), every offset")


def prove_compress_random(network, ledger, generator, count):
    cases = []
    pair_cases = []
    for _ in range(count):
        density = generator.random()
        mask = sum(1 << lane for lane in range(GRANULES) if generator.random() < density)
        cases.append((mask, generator.randrange(GRANULES)))
        density = generator.random()
        elements = sum(1 << element for element in range(16) if generator.random() < density)
        pair_cases.append((spread(elements), generator.randrange(16)))
    failures = compress_cases(network, cases, False) + compress_cases(network, pair_cases, True)
    ledger.record("compress-32-random", 2 * count, failures,
                  "%d random masks and offsets for granules and %d for pairs" % (count, count))


def prove_compress_pairwise(network, ledger):
    # A conflict needs two selected granules to meet, and a granule's path depends only on
    # its lane and its rank. For lanes i < j the rank of j is the rank of i plus the number
    # d of selected lanes in [i, j), which is 1 to j - i. Enumerating i, j, the rank of i
    # and d therefore covers every mask and every offset.
    cases = 0
    failures = []
    for pairs in (False, True):
        count = GRANULES // 2 if pairs else GRANULES
        words = (0, 1) if pairs else (0,)
        scale = 2 if pairs else 1
        paths = {}
        for element in range(count):
            for rank in range(count):
                for word in words:
                    source = scale * element + word
                    destination = scale * rank + word
                    path = network.path(source, destination, network.input_half, 0, pairs)
                    paths[(element, rank, word)] = set(path)
                    if path[-1][1] != destination:
                        failures.append("lane %d does not reach rank %d" % (source, destination))
        for first in range(count):
            for second in range(first + 1, count):
                for rank in range(count):
                    for distance in range(1, second - first + 1):
                        other = (rank + distance) % count
                        cases += 1
                        for word in words:
                            for other_word in words:
                                if paths[(first, rank, word)] & paths[(second, other, other_word)]:
                                    failures.append("%s %d rank %d and %d rank %d meet" % (
                                        "elements" if pairs else "lanes", first, rank, second, other))
    ledger.record("compress-32-pairwise", cases, failures,
                  "every pair of selected lanes, rank and gap, so every mask and offset at 32 granules")


# GATHER PATTERNS

def rotation_indices(amount, sew64):
    if sew64:
        return [(lane // 2 + amount) % BANKS if lane % 2 == 0 else 0 for lane in range(GRANULES)]
    return [(lane + amount) % GRANULES for lane in range(GRANULES)]


def transpose_indices():
    # Lane 4c + r reads element 8r + c, so a 4 x 8 matrix held row-major in the
    # source beat is written as its 8 x 4 transpose, row-major.
    return [8 * (lane % 4) + lane // 4 for lane in range(GRANULES)]


def bit_reversal_indices():
    return [int(format(lane, "05b")[::-1], 2) for lane in range(GRANULES)]


def arbiter_cycles(elements):
    # The arbiter gives each bank to its lowest requesting lane first.
    cycles = []
    left = sorted(elements, key=lambda element: element.lane)
    while left:
        taken = {}
        for element in left:
            taken.setdefault(element.bank, element)
        cycles.append(sorted(taken.values(), key=lambda element: element.lane))
        left = [element for element in left if taken.get(element.bank) is not element]
    return cycles


def prove_free_gathers(network, ledger):
    failures = []
    cases = 0
    for sew64 in (False, True):
        amounts = BANKS if sew64 else GRANULES
        for amount in range(amounts):
            cases += 1
            label = "%s rotation by %d" % ("64-bit" if sew64 else "32-bit", amount)
            elements = gather_elements(rotation_indices(amount, sew64), sew64, 1024)
            meetings = meeting_conflicts(elements, sew64, network)
            if meetings:
                node, one, other = meetings[0]
                failures.append("%s: lanes %d and %d meet after stage %d" % (label, one.lane, other.lane, node[0]))
            for grants in arbiter_cycles(elements):
                delivered, outcome = network.gather(grants, sew64)
                if len(grants) != 16 or not all(delivered):
                    failures.append("%s: %d of %d grants delivered" % (label, sum(delivered), len(grants)))
    ledger.record("gather-free", cases, failures,
                  "identity and every rotation at 32 and 64 bits: no two elements share a switch output, 16 of 16 delivered")


def bound(network, elements, sew64):
    # Every switch output holds at most one element, so the fewest distinct outputs
    # that the beat's elements use at any stage bounds what one cycle can deliver.
    stages = {}
    for element in elements:
        for stage, position in network.path(element.source, element.destination, network.output_half, network.middle, sew64):
            stages.setdefault(stage, set()).add(position)
    narrowest = min(stages, key=lambda stage: len(stages[stage]))
    return len(stages[narrowest]), narrowest


def prove_bound(network, ledger, generator, label, indices, claimed, samples):
    elements = gather_elements(indices, False, 1024)
    failures = []
    limit, stage = bound(network, elements, False)

    # Full grant sets
    by_bank = {}
    for element in elements:
        by_bank.setdefault(element.bank, []).append(element)
    if sorted(len(choices) for choices in by_bank.values()) != [2] * BANKS:
        failures.append("%s is not two elements in every bank" % label)
    banks = sorted(by_bank)
    histogram = {}
    for choice in range(1 << len(banks)):
        grants = [by_bank[bank][(choice >> number) & 1] for number, bank in enumerate(banks)]
        delivered, outcome = network.gather(grants, False)
        count = sum(delivered)
        histogram[count] = histogram.get(count, 0) + 1
    best = max(histogram)
    if limit != claimed:
        failures.append("narrowest stage passes %d, claimed %d" % (limit, claimed))
    if best != claimed:
        failures.append("full grant sets deliver at most %d, claimed %d" % (best, claimed))

    # Partial grant sets, random priority
    for _ in range(samples):
        grants = [generator.choice(by_bank[bank]) for bank in banks if generator.random() < 0.75]
        priority = [(generator.randrange(12), element.lane) for element in grants]
        delivered, outcome = network.gather(grants, False, priority)
        if sum(delivered) > claimed:
            failures.append("%s: %d delivered from %d grants" % (label, sum(delivered), len(grants)))
        predicted = bool(meeting_conflicts(grants, False, network))
        if predicted != bool(outcome.conflicts):
            failures.append("%s: switch model and path model disagree on %s" % (label, [grant.lane for grant in grants]))

    counts = ", ".join("%d: %d" % (count, histogram[count]) for count in sorted(histogram))
    ledger.record("bound-" + label, (1 << len(banks)) + samples, failures,
                  "at most %d of 16 (stage %d has %d outputs in use); full grant sets by delivered count {%s}" % (
                      claimed, stage, limit, counts))


def prove_beat_check(network, ledger):
    # Known answers for the conflict check that the vector generator imports.
    identity = rotation_indices(0, False)
    rotated = [32 * 3 + index for index in rotation_indices(7, False)]
    one_bank = [32 * (lane // 2) + lane % 2 for lane in range(GRANULES)]
    pairs = rotation_indices(0, True)
    pairs_shared = [(4 if lane == 2 else lane // 2) if lane % 2 == 0 else 0 for lane in range(GRANULES)]
    pairs_transposed = [(4 * ((lane // 2) % 4) + (lane // 2) // 4) if lane % 2 == 0 else 0 for lane in range(GRANULES)]
    cases = [
        ("32-bit identity", [identity], False, 128, None, True),
        ("32-bit rotation by 7, row 3", [rotated], False, 128, None, True),
        ("32-bit transpose", [transpose_indices()], False, 128, None, False),
        ("32-bit transpose, lanes 4c only", [transpose_indices()], False, 128, [0x11111111], True),
        ("32-bit one bank", [one_bank], False, 1024, None, False),
        ("32-bit one bank, all beyond VLMAX", [one_bank], False, 1, None, True),
        ("64-bit identity", [pairs], True, 64, None, True),
        ("64-bit bank read twice", [pairs_shared], True, 64, None, False),
        ("64-bit 4 x 4 transpose", [pairs_transposed], True, 64, None, False),
        ("identity beat then rotation by 1", [identity, rotation_indices(1, False)], False, 128, None, False),
        ("rotation by 1, two beats", [rotation_indices(1, False), rotation_indices(1, False)], False, 128, None, True),
    ]
    failures = []
    for label, beats, sew64, vlmax, masks, expected in cases:
        reasons = gather_conflicts(beats, sew64, vlmax, masks, network)
        if (not reasons) != expected:
            failures.append("%s: expected %s, found %s" % (
                label, "free" if expected else "a conflict", reasons[0] if reasons else "none"))
    ledger.record("beat-check", len(cases), failures,
                  "gather_conflicts on beats with known answers, banks and switches, single beats and streams")


# REPLAY

def simulate(network, beats, sew64, window, latency):
    # A grant picked in cycle t is on the arbiter's outputs in t + 2, after the pick
    # registers and the grant registers, and its delivery report arrives DLV_LAT cycles
    # later. A lost element goes back to its slot in the cycle after its report and can be
    # picked in the cycle after that. A beat retires in the cycle after its last report, its
    # window entry takes a new beat in the cycle after that, and that beat's elements reach
    # their slots to be picked one cycle later.
    report = latency + 2
    lanes = list(range(0, GRANULES, 2 if sew64 else 1))
    per_beat = len(lanes)
    waiting = {lane: [] for lane in lanes}
    elements = {}
    left = []
    finished = []
    retired = []
    reports = {}
    delivered = set()
    picks = []
    cycle = 0
    admitted = 0
    limit = 200 * len(beats) + 100

    while len(retired) < len(beats):
        if cycle > limit:
            raise RuntimeError("replay simulation made no progress by cycle %d" % cycle)

        # Reports
        for beat, lane, success in reports.pop(cycle, []):
            if success:
                if (beat, lane) in delivered:
                    raise RuntimeError("beat %d lane %d delivered twice" % (beat, lane))
                delivered.add((beat, lane))
                left[beat] -= 1
                if left[beat] == 0:
                    finished[beat] = cycle
            else:
                waiting[lane].append((beat, cycle + 2))
                waiting[lane].sort()

        # Admit
        if admitted < len(beats) and admitted - len(retired) < window:
            for item in gather_elements(beats[admitted], sew64, 1 << 12):
                elements[(admitted, item.lane)] = item
                waiting[item.lane].append((admitted, cycle + 1))
            left.append(per_beat)
            finished.append(None)
            admitted += 1

        # Retire
        oldest = len(retired)
        if oldest < admitted and finished[oldest] is not None and finished[oldest] < cycle:
            retired.append(cycle)

        # Pick
        requests = {}
        for lane in lanes:
            for position, (beat, ready) in enumerate(waiting[lane]):
                if ready <= cycle:
                    item = elements[(beat, lane)]
                    best = requests.get(item.bank)
                    if best is None or (beat, lane) < best[0]:
                        requests[item.bank] = ((beat, lane), position)
                    break
        grants = []
        keys = []
        for bank, ((beat, lane), position) in requests.items():
            waiting[lane].pop(position)
            grants.append(elements[(beat, lane)])
            keys.append((beat, lane))
        if grants:
            passed, _ = network.gather(grants, sew64, keys)
            for (beat, lane), success in zip(keys, passed):
                reports.setdefault(cycle + report, []).append((beat, lane, success))
            picks.append((cycle, len(grants), sum(passed)))
        cycle += 1

    if len(delivered) != per_beat * len(beats):
        raise RuntimeError("%d elements delivered, %d expected" % (len(delivered), per_beat * len(beats)))
    steady = (len(beats) - 1) * per_beat / (retired[-1] - retired[0])
    overall = len(beats) * per_beat / (retired[-1] - picks[0][0] + 1)
    peak = max(count for _, _, count in picks)
    grant_rate = sum(granted for _, granted, _ in picks) / len(picks)
    return steady, overall, peak, grant_rate


def pattern_beats(indices, count, sew64):
    per_beat = 16 if sew64 else 32
    beats = []
    for beat in range(count):
        row = (beat % 32) * per_beat
        beats.append([row + index if (not sew64 or lane % 2 == 0) else 0 for lane, index in enumerate(indices)])
    return beats


def prove_replay(network, ledger, window, latency, count, limit):
    rows = [
        ("identity, 32-bit", rotation_indices(0, False), False, 16),
        ("rotation by 5, 32-bit", rotation_indices(5, False), False, 16),
        ("identity, 64-bit", rotation_indices(0, True), True, 16),
        ("transpose 4 x 8, 32-bit", transpose_indices(), False, None),
        ("bit reversal, 32-bit", bit_reversal_indices(), False, None),
    ]
    failures = []
    print()
    print("Replay simulation: %d beats back to back, WINDOW %d, DLV_LAT %d" % (count, window, latency))
    print("  %-26s %12s %12s %14s %12s" % ("pattern", "steady e/c", "overall e/c", "peak per cyc", "grants/cyc"))
    for label, indices, sew64, goal in rows:
        try:
            steady, overall, peak, grant_rate = simulate(network, pattern_beats(indices, count, sew64), sew64, window, latency)
        except RuntimeError as error:
            failures.append("%s: %s" % (label, error))
            continue
        print("  %-26s %12.2f %12.2f %14d %12.2f" % (label, steady, overall, peak, grant_rate))
        if goal is not None and steady < goal - 1e-9:
            failures.append("%s: %.2f elements a cycle, goal %d" % (label, steady, goal))
        if goal is None and peak > limit:
            failures.append("%s: %d delivered in one cycle, bound %d" % (label, peak, limit))
    ledger.record("replay", len(rows), failures,
                  "conflict-free streams reach 16 a cycle, transpose and bit reversal never pass %d a cycle" % limit)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", nargs="?", const="order", choices=["order", "steer"],
                        help="order: mirrored stage bit order; steer: switches read the destination bits reversed. "
                        "Every run with a fault must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000, help="random compress cases per width")
    parser.add_argument("--window", type=int, default=12, help="beats in flight (WINDOW)")
    parser.add_argument("--dlv-lat", type=int, default=7, help="cycles from grant output to delivery report (DLV_LAT)")
    parser.add_argument("--beats", type=int, default=128, help="beats in each replay stream")
    arguments = parser.parse_args()

    start = time.monotonic()
    generator = random.Random(arguments.seed)
    if arguments.fault == "order":
        small = Network(3, mirrored_stage_bits(3))
        full = Network(5, mirrored_stage_bits(5))
        print("FAULT INJECTED: stage bit order mirrored, so this run must fail")
    elif arguments.fault == "steer":
        small = Network(3, steer=[2 - bit for bit in stage_bits(3)])
        full = Network(5, steer=[4 - bit for bit in stage_bits(5)])
        print("FAULT INJECTED: switches steer by the reversed destination bit, so this run must fail")
    else:
        small = Network(3)
        full = Network(5)
    print("Stage bit order, 8 granules %s, 32 granules %s" % (small.order, full.order))
    print("Steering bit,    8 granules %s, 32 granules %s" % (small.steer, full.steer))
    print()

    ledger = Ledger()
    steps = [
        ("output-half-8", lambda: prove_unique_paths(small, ledger)),
        ("rotation-8", lambda: prove_rotations(small, ledger, "rotation-8")),
        ("rotation-32", lambda: prove_rotations(full, ledger, "rotation-32")),
        ("compress-8", lambda: prove_compress_small(small, ledger)),
        ("compress-32-named", lambda: prove_compress_named(full, ledger)),
        ("compress-32-random", lambda: prove_compress_random(full, ledger, generator, arguments.random)),
        ("compress-32-pairwise", lambda: prove_compress_pairwise(full, ledger)),
        ("gather-free", lambda: prove_free_gathers(full, ledger)),
        ("bound-transpose", lambda: prove_bound(full, ledger, generator, "transpose", transpose_indices(), 8, 20000)),
        ("bound-bit-reversal", lambda: prove_bound(full, ledger, generator, "bit-reversal", bit_reversal_indices(), 8, 20000)),
        ("beat-check", lambda: prove_beat_check(full, ledger)),
        ("replay", lambda: prove_replay(full, ledger, arguments.window, arguments.dlv_lat, arguments.beats, 8)),
    ]

    # An error inside a claim fails that claim and the rest still run.
    for name, step in steps:
        try:
            step()
        except (AssertionError, RuntimeError, ValueError) as error:
            ledger.record(name, 0, ["stopped: %s" % error], "could not complete")

    elapsed = time.monotonic() - start
    failed = ledger.failed()
    print()
    if failed:
        print("ROUTING PROOF FAIL: %d of %d claims failed (%s), %.1f s" % (len(failed), len(ledger.claims), ", ".join(failed), elapsed))
        if arguments.fault:
            print("The injected fault was caught.")
        return 1
    print("ROUTING PROOF PASS: %d claims, %.1f s" % (len(ledger.claims), elapsed))
    if arguments.fault:
        print("The injected fault was not caught, so the proof is too weak.")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
