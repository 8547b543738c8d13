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
    sends = []
    fifo_dropped = set()
    outstanding = None
    end = None
    for line in Path(out).read_text().splitlines():
        words = line.split()
        fields = dict(zip(words[1::2], map(int, words[2::2])))
        if words[0] == "end":
            end = fields
        elif words[0] == "outstanding":
            outstanding = fields["most"]
        elif words[0] == "send":
            sends.append(fields)
        elif words[0] == "fifo_drop":
            fifo_dropped.add(fields["tag"])
        elif fields["sequenced"]:
            flows[fields["flow"]].append((fields["seq"], fields["skipped"]))
        else:
            unsequenced.append(fields["tag"])
    if end is None:
        raise SystemExit(f"{out}: no end line")
    return {"flows": dict(flows), "unsequenced": sorted(unsequenced), "end": end, "sends": sends,
            "fifo_dropped": fifo_dropped, "outstanding": outstanding}


def same(result, other):
    return all(result[key] == other[key] for key in ("flows", "unsequenced", "end"))


def order_errors(result):
    errors = 0
    for releases in result["flows"].values():
        for (before, _), (after, _) in zip(releases, releases[1:]):
            if not 1 <= (after - before) % 65536 <= 32768:
                errors += 1
    return errors


def unwrap(seq, near):
    return near + (seq - near + 32768) % 65536 - 32768


def due_chain_arrivals(sends, cycles):
    """Count arrivals that come within the given cycles of a frame of the same flow that made held entries due,
    are the flow's next number once those have left, and are not after the last held entry of their channel."""
    sent = collections.defaultdict(set)
    on_channel = collections.defaultdict(set)
    lowest = {}
    count = 0
    previous = None
    for frame in sends:
        flow = frame["flow"]
        if flow == 4:
            previous = None
            continue
        seq = unwrap(frame["seq"], lowest.get(flow, frame["seq"]))
        lowest.setdefault(flow, seq)
        if (previous and previous["flow"] == flow and previous["made_due"] and seq == lowest[flow]
                and frame["cycle"] - previous["cycle"] <= cycles
                and any(held > seq for held in on_channel[flow, frame["channel"]])):
            count += 1
        made_due = seq == lowest[flow] and seq + 1 in sent[flow]
        sent[flow].add(seq)
        on_channel[flow, frame["channel"]].add(seq)
        while lowest[flow] in sent[flow]:
            lowest[flow] += 1
        previous = {"flow": flow, "cycle": frame["cycle"], "made_due": made_due}
    return count


def first_difference(first, second, names):
    """The earliest sent number whose release differs between two runs, with its flow's frames around it as the
    second run sent them."""
    found = []
    for flow in sorted(set(first["flows"]) | set(second["flows"])):
        releases = (first["flows"].get(flow, []), second["flows"].get(flow, []))
        index = next((i for i, pair in enumerate(zip(*releases)) if pair[0] != pair[1]), min(map(len, releases)))
        if releases[0][index:index + 1] == releases[1][index:index + 1]:
            continue
        seq = (releases[0][index:] or releases[1][index:])[0][0]
        tags = [frame["tag"] for frame in second["sends"] if frame["flow"] == flow and frame["seq"] == seq] or [0]
        found.append((tags[0], flow, index, tags))
    if not found:
        return "the same releases of each flow"
    tag, flow, index, tags = min(found)
    releases = (first["flows"].get(flow, []), second["flows"].get(flow, []))
    outcome = " and ".join(f"{name} {r[index:index + 1]}" for name, r in zip(names, releases))
    nearby = " ".join(f"{frame['seq']}/{frame['channel']}@{frame['cycle']}" for frame in second["sends"]
                      if frame["flow"] == flow and abs(frame["tag"] - tag) <= 12)
    dropped = ", dropped by the FIFO" if set(tags) & second["fifo_dropped"] else ""
    return (f"flow {flow} release {index} as (seq, skipped): {outcome}{dropped}; the flow's frames as "
            f"seq/channel@cycle: {nearby}")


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
            equal = same(result, reference)
            print(f"random seed {seed}, wait {wait}: {sum(len(r) for r in result['flows'].values())} released, "
                  f"{result['end']}, {'the same as the reference' if equal else 'DIFFERENT from the reference'}")
            if not equal:
                failures.append(f"random seed {seed}, wait {wait}: releases differ from the reference")
        result = run(args.sim, folder / f"random_{seed}_fast.txt", case="random", seed=seed, gap=3, wait=65535)
        errors = order_errors(result)
        print(f"random seed {seed}, a frame every 3 to 6 cycles: {result['end']}, {errors} order errors")
        if errors or result["end"]["fifo_drops"]:
            failures.append(f"random seed {seed} at 3 to 6 cycles: {errors} order errors, "
                            f"{result['end']['fifo_drops']} FIFO drops")

    # CHANNEL TRAFFIC
    # Every number of a flow is sent, the gap timer never expires and desc_ready stays high. Nothing may then
    # be lost, and with the pool and the FIFO never full the decisions do not depend on the rate: a frame
    # every 3 cycles, or every 3 to 6, must give the releases and counts of a frame every 12 to 15 cycles,
    # which are the reference's. Frames that the reference has not released or dropped bound the pool.
    for seed in range(1, 21):
        plusargs = dict(case="channels", seed=seed, wait=65535, ready=100, settle=2000)
        slow = run(args.sim, folder / f"channels_{seed}.txt", gap=12, **plusargs)
        reference = run(args.reference, folder / f"channels_{seed}_reference.txt", gap=12, **plusargs)
        equal = same(slow, reference)
        print(f"channels seed {seed}: {len(slow['sends'])} sent, {slow['end']}, at most {slow['outstanding']} "
              f"held or queued, {'the same as the reference' if equal else 'DIFFERENT from the reference'}")
        if not equal:
            failures.append(f"channels seed {seed}: releases differ from the reference, "
                            f"{first_difference(reference, slow, ('reference', 'build'))}")
        end = reference["end"]
        if end["lost"] or end["fifo_drops"] or reference["outstanding"] >= 256:
            failures.append(f"channels seed {seed}: the reference lost numbers or may have filled its pool")

        for jitter in (0, 3):
            rate = f"3 to {3 + jitter} cycles" if jitter else "3 cycles"
            fast = run(args.sim, folder / f"channels_{seed}_jitter{jitter}.txt", gap=3, jitter=jitter, **plusargs)
            chains = due_chain_arrivals(fast["sends"], 3)
            equal = same(fast, slow)
            print(f"channels seed {seed}, a frame every {rate}: {fast['end']}, at most {fast['outstanding']} held or "
                  f"queued, {chains} next numbers 3 cycles after a due chain, "
                  f"{'the same as at 12 to 15' if equal else 'DIFFERENT from 12 to 15'}")
            if not equal:
                failures.append(f"channels seed {seed} at {rate}: releases differ from 12 to 15 cycles, "
                                f"{first_difference(slow, fast, ('12 to 15', rate))}")
            if not jitter and chains < 5:
                failures.append(f"channels seed {seed}: only {chains} next numbers 3 cycles after a due chain")

    for failure in failures:
        print(f"FAIL {failure}")
    print("RESEQ COMPARE", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
