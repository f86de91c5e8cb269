#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

import compounder_model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

PAIRS = compounder_model.TILE_VOXELS // 2
BANKS = 8
REQUIRED = 1.3
MARGIN = 1.4

# cycle offsets of the walk
START_TO_LOAD = 2
LOAD_LATENCY = 2
READS_DONE = 2
PASS_GAP = 1
PIPELINE_LATENCY = 30


def pass_words(angle, tile):
    fields = compounder_model.pass_fields(angle, tile)
    delta = fields["delta"].reshape(3, PAIRS, 2)
    needed = fields["weight"].reshape(PAIRS, 2) > 0
    sx, sy, _ = (int(value) for value in angle.footprint)
    words = np.empty((BANKS, PAIRS, 2), dtype=np.int64)
    for bank in range(BANKS):
        parity = np.array([bank & 1, bank >> 1 & 1, bank >> 2 & 1])[:, None, None]
        local = (delta >> 1) + (delta & 1 & (1 - parity))
        word = (local[2] * (sy // 2) + local[1]) * (sx // 8) + (local[0] >> 2)
        words[bank] = np.where(needed, word, -1)
    return words


def fetch_pair(slots, older, wanted, rule):
    # slots: two tags, older: index of the slot filled first; returns (cycles, older, dropped)
    distinct = []
    for word in wanted:
        if word >= 0 and word not in distinct:
            distinct.append(word)
    missing = [word for word in distinct if word not in slots]

    if rule == "single":
        if missing:
            slots[0] = missing[-1]
        return (2 if len(distinct) == 2 else 1), older, False

    cycles = 1
    if len(missing) == 1:
        if rule == "held" and slots[older] in distinct:
            target = 1 - older
        else:
            target = older
        slots[target] = missing[0]
        older = 1 - target
    elif len(missing) == 2:
        cycles = 2
        slots[older] = wanted[0]
        slots[1 - older] = wanted[1]
    dropped = any(word not in slots for word in distinct)
    return cycles, older, dropped


def fetch_pass(words, rule="held"):
    slots = [[-1, -1] for _ in range(BANKS)]
    older = [0] * BANKS
    cycles = 0
    drops = 0
    for pair in range(words.shape[1]):
        worst = 1
        for bank in range(BANKS):
            wanted = (int(words[bank, pair, 0]), int(words[bank, pair, 1]))
            bank_cycles, older[bank], dropped = fetch_pair(slots[bank], older[bank], wanted, rule)
            worst = max(worst, bank_cycles)
            drops += dropped
        cycles += worst
    return cycles, drops


def frame_timeline(frame, rule="held"):
    passes = list(frame.pass_order())
    beats = [int(angle.footprint.prod()) // 8 for _, angle in passes]
    issue = [fetch_pass(pass_words(angle, tile), rule)[0] for tile, angle in passes]

    load_start, load_end, pass_start, pass_end = [], [], [], []
    loader_free = START_TO_LOAD
    previous_end = 0
    for index in range(len(passes)):
        half_free = pass_end[index - 2] + READS_DONE if index >= 2 else 0
        load_start.append(max(loader_free, half_free))
        loader_free = load_start[index] + beats[index]
        load_end.append(loader_free + LOAD_LATENCY)
        pass_start.append(max(load_end[index], previous_end + PASS_GAP if index else 0))
        pass_end.append(pass_start[index] + issue[index])
        previous_end = pass_end[index]

    drain_start = previous_end + PASS_GAP
    drain_end = drain_start + PAIRS
    last_beat = drain_end - 1 + PIPELINE_LATENCY
    updates = len(passes) * compounder_model.TILE_VOXELS
    waits = sum(pass_start[index] - pass_end[index - 1] - PASS_GAP for index in range(1, len(passes)))
    return {
        "passes": len(passes),
        "updates": updates,
        "cycles": last_beat,
        "rate": updates / last_beat,
        "start_up": pass_start[0],
        "issue": sum(issue),
        "stalls": sum(issue) - PAIRS * len(passes),
        "load_waits": waits,
        "beats": sum(beats),
    }


def report(name, frame):
    results = {}
    for rule, label in (("held", "with held word"), ("single", "without held word")):
        result = frame_timeline(frame, rule)
        results[rule] = result
        print(f"{name} {label}: {result['rate']:.3f} updates per cycle "
              f"({result['updates']} updates in {result['cycles']} cycles)")
        print(f"  start-up {result['start_up']}, pair issue {result['issue']} "
              f"(stalls {result['stalls']}), waits for footprint {result['load_waits']}, "
              f"drain {PAIRS}, latency {PIPELINE_LATENCY}, footprint beats {result['beats']}")
    return results


def main():
    failed = False
    for name in ("workload.hex", "steer2020.hex"):
        frame = compounder_model.Frame.from_case(CASES / name)
        results = report(name, frame)
        rate = results["held"]["rate"]
        if rate < MARGIN:
            print(f"  {name} with held word is under {MARGIN} updates per cycle")
        if name == "workload.hex" and rate < REQUIRED:
            print(f"  workload misses the required {REQUIRED} updates per cycle")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
