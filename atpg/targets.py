#!/usr/bin/env python3
# Stuck-at coverage targets

import argparse
import sys

CLASSES = ("capture", "flush", "bist", "macro", "redundant", "undetected", "aborted", "tied")
FIGURES = ("test_coverage", "fault_coverage", "fault_coverage_bound")
LISTABLE = ("fault_coverage",)


class Problem(Exception):
    pass


def say(config, text):
    print(f"atpg-targets: {config}: {text}", flush=True)


def same(first, second):
    return abs(first - second) < 0.005


def read_figures(path):
    try:
        with open(path) as report:
            lines = [line for line in report if line.startswith("ATPG figures:")]
    except OSError as error:
        raise Problem(f"cannot read {path}: {error.strerror}")
    if len(lines) != 1:
        raise Problem(f"{path} has {len(lines)} 'ATPG figures:' lines, not one")

    # Split the line into named fields
    fields = {}
    for item in lines[0].split()[2:]:
        name, equals, value = item.partition("=")
        if not equals or not value:
            raise Problem(f"{path}: unparsed field '{item}' in the figures line")
        fields[name] = value
    missing = [name for name in ("faults", "detected") + CLASSES + FIGURES if name not in fields]
    if missing:
        raise Problem(f"{path}: the figures line has no {', '.join(missing)}")
    try:
        counts = {name: int(fields[name]) for name in ("faults", "detected") + CLASSES}
        figures = {name: float(fields[name]) for name in FIGURES}
    except ValueError:
        raise Problem(f"{path}: a count or figure of the figures line is not a number")

    # Recompute the figures from the class counts
    faults = counts["faults"]
    if sum(counts[name] for name in CLASSES) != faults:
        raise Problem(f"{path}: the classes add up to {sum(counts[name] for name in CLASSES)}, not {faults} faults")
    if counts["capture"] + counts["flush"] + counts["bist"] != counts["detected"]:
        raise Problem(f"{path}: detected is not capture + flush + bist")
    undetectable = counts["tied"] + counts["redundant"]
    if faults == 0 or undetectable >= faults:
        raise Problem(f"{path}: no detectable faults in the list")
    expected = {
        "test_coverage": 100.0 * counts["detected"] / (faults - undetectable),
        "fault_coverage": 100.0 * counts["detected"] / faults,
        "fault_coverage_bound": 100.0 - 100.0 * undetectable / faults,
    }
    for name in FIGURES:
        if not same(figures[name], expected[name]):
            raise Problem(f"{path}: {name}={figures[name]:.2f}, but the class counts give {expected[name]:.2f}")
    return counts, figures


def read_listing(path):
    listing = {}
    try:
        with open(path) as file:
            lines = file.readlines()
    except FileNotFoundError:
        return None
    except OSError as error:
        raise Problem(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(words) < 5:
            raise Problem(f"{where}: expected CONFIG TARGET BEST BOUND REASON")
        config, target, best, bound = words[:4]
        if target not in LISTABLE:
            raise Problem(f"{where}: {target} cannot be listed as a miss, only {', '.join(LISTABLE)}")
        try:
            best, bound = float(best), float(bound)
        except ValueError:
            raise Problem(f"{where}: BEST and BOUND must be figures in percent")
        if (config, target) in listing:
            raise Problem(f"{where}: {target} is listed twice for {config}")
        listing[(config, target)] = (best, bound, " ".join(words[4:]))
    return listing


def judge(arguments):
    config = arguments.config
    counts, figures = read_figures(arguments.report)
    listing = read_listing(arguments.misses)
    say(config, f"figures of {arguments.report}: {counts['detected']} of {counts['faults']} faults detected, "
        f"{counts['tied']} tied, {counts['redundant']} redundant")
    if listing is None:
        say(config, f"no listed-miss file {arguments.misses}")
        listing = {}

    failures = 0
    listed_misses = 0
    targets = (("test_coverage", "test coverage", arguments.test_target),
               ("fault_coverage", "fault coverage", arguments.fault_target))
    for name, words, target in targets:
        figure = figures[name]
        heading = f"{words} {figure:.2f}%, target {target:g}%"
        entry = listing.get((config, name))
        if figure >= target:
            note = ", listed as a miss, so the listing is out of date" if entry else ""
            say(config, f"{heading}: met{note}")
            continue
        if name not in LISTABLE:
            say(config, f"{heading}: FAIL, a {words} miss cannot be listed")
            failures += 1
            continue
        if not entry:
            others = sorted(other for other, listed in listing if listed == name)
            where = f" (listed for {', '.join(others)} only)" if others else ""
            say(config, f"{heading}: FAIL, a miss that {arguments.misses} does not list for {config}{where}")
            failures += 1
            continue
        best, bound, reason = entry
        if not same(bound, figures["fault_coverage_bound"]):
            say(config, f"{heading}: FAIL, the listing gives a bound of {bound:.2f}%, the run "
                f"{figures['fault_coverage_bound']:.2f}%")
            failures += 1
        elif figure < best and not same(figure, best):
            say(config, f"{heading}: FAIL, under the listed best figure of {best:.2f}%")
            failures += 1
        else:
            say(config, f"{heading}: listed miss (best {best:.2f}%, bound {bound:.2f}%: {reason})")
            listed_misses += 1

    if failures:
        say(config, f"FAIL, {failures} of {len(targets)} targets failed")
        return 1
    say(config, f"pass, {listed_misses} listed miss{'es' if listed_misses != 1 else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge a stuck-at run's figures against the coverage targets.")
    parser.add_argument("--report", required=True, help="atpg_report.txt, or any file with its figures line")
    parser.add_argument("--config", required=True, help="configuration that the run belongs to (main or l4)")
    parser.add_argument("--misses", required=True, help="listed-miss file")
    parser.add_argument("--test-target", type=float, required=True, help="test coverage target in percent")
    parser.add_argument("--fault-target", type=float, required=True, help="fault coverage target in percent")
    arguments = parser.parse_args()
    try:
        return judge(arguments)
    except Problem as problem:
        print(f"atpg-targets: {arguments.config}: error: {problem}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
