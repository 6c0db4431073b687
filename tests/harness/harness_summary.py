#!/usr/bin/env python3
import argparse
import re
import sys

DRAW = re.compile(r"^DRAW (\w+) (\d+) (\S+) lanes((?: \d+-\d+){8}) start((?: \d+){8}) rates((?: [\d.]+){8}) "
                  r"lowest ([\d.]+) idle (\d+) (\d+) worst_wait (-?\d+) stall (\d+) fewest (\d+) errors (\d+)$")
MISS = re.compile(r"^MISS (\w+) (\d+) ")
END = re.compile(r"^DRAWS END (\w+) first (\d+) draws (\d+) seed (\d+)$")
BROKEN = re.compile(r"watchdog|stopping after|unknown kind of draw|the warp pins of \d+ slices are watched")

FLOOR = 0.97
FEWEST_WARPS = 20                      # a slice's warps in the window, oversubscribed
REQUIRED = ("every_cycle", "full_load", "named")


def read_log(path, draws, misses, seeds, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error}")
        return
    ended = False
    for line in lines:
        match = DRAW.match(line)
        if match:
            kind, index = match.group(1), int(match.group(2))
            if (kind, index) in draws:
                problems.append(f"{path}: draw {index} of {kind} seen twice")
            draws[(kind, index)] = {
                "lowest": float(match.group(7)),
                "idle": (int(match.group(8)), int(match.group(9))),
                "wait": int(match.group(10)),
                "stall": int(match.group(11)),
                "fewest": int(match.group(12)),
                "errors": int(match.group(13)),
            }
            continue
        if MISS.match(line):
            match = MISS.match(line)
            misses.append((match.group(1), int(match.group(2)), line))
            continue
        match = END.match(line)
        if match:
            ended = True
            seeds.add(int(match.group(4)))
            continue
        if line.startswith("DRAW"):
            problems.append(f"{path}: line not read: {line}")
        elif BROKEN.search(line):
            problems.append(f"{path}: {line.strip()}")
    if not ended:
        problems.append(f"{path}: no DRAWS END line")


def kind_line(kind, rows, seed):
    count = len(rows)
    lowest = min(row["lowest"] for row in rows)
    below = sum(row["lowest"] < FLOOR for row in rows)
    idle0 = sum(row["idle"][0] for row in rows)
    idle0_draws = sum(row["idle"][0] > 0 for row in rows)
    idle1 = sum(row["idle"][1] for row in rows)
    worst = max(row["wait"] for row in rows)
    short = sum(row["fewest"] < FEWEST_WARPS for row in rows) if kind == "oversubscribed" else 0
    errors = sum(row["errors"] for row in rows)
    error_draws = sum(row["errors"] > 0 for row in rows)
    return (f"HARNESS {kind} draws {count} seed {seed} lowest {lowest:.4f} below {below} share {100.0 * below / count:.1f}% "
            f"idle0 {idle0} in {idle0_draws} draws idle1 {idle1} worst_wait {worst} short {short} "
            f"bench_errors {errors} in {error_draws} draws")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()

    draws = {}
    misses = []
    seeds = set()
    problems = []
    for path in options.logs:
        read_log(path, draws, misses, seeds, problems)
    if len(seeds) > 1:
        problems.append(f"logs of several seeds: {sorted(seeds)}")
    seed = min(seeds) if seeds else -1

    kinds = options.kinds.split()
    lines = []
    for kind in kinds:
        rows = [draws[(kind, index)] for index in range(options.draws) if (kind, index) in draws]
        missing = options.draws - len(rows)
        if missing:
            problems.append(f"{kind}: {missing} of {options.draws} draws missing")
        if not rows:
            continue
        if any(row["wait"] < 0 for row in rows):
            problems.append(f"{kind}: slice pins not watched in some draws")
        lines.append(kind_line(kind, rows, seed))

    for kind, index, line in sorted(misses, key=lambda miss: (kinds.index(miss[0]) if miss[0] in kinds else -1, miss[1])):
        if kind in REQUIRED and kind in kinds and index < options.draws:
            print(line)
    for line in lines:
        print(line)
    for problem in problems:
        print(f"HARNESS INCOMPLETE {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
