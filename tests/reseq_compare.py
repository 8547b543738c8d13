#!/usr/bin/env python3
"""Run the resequencer alone on the rate cases and on random traffic, and compare two builds of it."""

import argparse
import collections
import subprocess
import sys
from pathlib import Path


def run(sim, out, **plusargs):
    args = [str(sim)] + [f"+{key}={value}" for key, value in plusargs.items()] + [f"+out={out}"]
    subprocess.run(args, check=True, stdout=subprocess.DEVNULL)
    flows = collections.defaultdict(list)
    unsequenced = []
    end = None
    for line in Path(out).read_text().splitlines():
        words = line.split()
        if words[0] == "end":
            end = dict(zip(words[1::2], map(int, words[2::2])))
            continue
        fields = dict(zip(words[1::2], map(int, words[2::2])))
        if fields["sequenced"]:
            flows[fields["flow"]].append((fields["seq"], fields["skipped"]))
        else:
            unsequenced.append(fields["tag"])
    if end is None:
        raise SystemExit(f"{out}: no end line")
    return {"flows": dict(flows), "unsequenced": sorted(unsequenced), "end": end}


def order_errors(result):
    errors = 0
    for releases in result["flows"].values():
        for (before, _), (after, _) in zip(releases, releases[1:]):
            if not 1 <= (after - before) % 65536 <= 32768:
                errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="build under test")
    parser.add_argument("--reference", required=True, help="build of the resequencer of releases 1.0 to 2.0")
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()
    folder = Path(args.dir)
    folder.mkdir(parents=True, exist_ok=True)
    failures = []

    # RATE CASES
    for case, gap, released, lost in [("chain", 3, 131, 0), ("chain", 4, 131, 0), ("chain", 8, 131, 0),
                                      ("full_pool", 3, 101, 100), ("full_pool", 4, 101, 100),
                                      ("full_pool", 8, 101, 100)]:
        result = run(args.sim, folder / f"{case}_{gap}.txt", case=case, gap=gap)
        count = sum(len(releases) for releases in result["flows"].values())
        end = result["end"]
        line = (f"{case}, a frame every {gap} cycles: {end['fifo_drops']} FIFO drops, {count} released, "
                f"{end['late_drops']} late, {end['lost']} lost")
        print(line)
        if (end["fifo_drops"], count, end["late_drops"], end["lost"], order_errors(result)) != (0, released, 0, lost, 0):
            failures.append(f"{line}; expected 0 FIFO drops, {released} released, 0 late, {lost} lost, in order")

    # RANDOM TRAFFIC
    # At a frame every 12 to 15 cycles both builds finish every step before the next arrival, so their
    # releases and counts must be the same. At every 3 to 6 cycles only the order and the FIFO are judged.
    for seed in range(1, 7):
        for wait in (1, 65535):
            plusargs = dict(case="random", seed=seed, gap=12, wait=wait, ready=70)
            result = run(args.sim, folder / f"random_{seed}_{wait}.txt", **plusargs)
            reference = run(args.reference, folder / f"random_{seed}_{wait}_reference.txt", **plusargs)
            same = result == reference
            print(f"random seed {seed}, wait {wait}: {sum(len(r) for r in result['flows'].values())} released, "
                  f"{result['end']}, {'the same as the reference' if same else 'DIFFERENT from the reference'}")
            if not same:
                failures.append(f"random seed {seed}, wait {wait}: releases differ from the reference")
        result = run(args.sim, folder / f"random_{seed}_fast.txt", case="random", seed=seed, gap=3, wait=65535)
        errors = order_errors(result)
        print(f"random seed {seed}, a frame every 3 to 6 cycles: {result['end']}, {errors} order errors")
        if errors or result["end"]["fifo_drops"]:
            failures.append(f"random seed {seed} at 3 to 6 cycles: {errors} order errors, "
                            f"{result['end']['fifo_drops']} FIFO drops")

    for failure in failures:
        print(f"FAIL {failure}")
    print("RESEQ COMPARE", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
