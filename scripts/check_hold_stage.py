#!/usr/bin/env python3
"""Judges the top's hold stage on sign-off's parasitics of its own layout."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_ROW = re.compile(r"^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)$")
LIMIT_SECTIONS = ("max slew", "max capacitance", "max fanout")


def read_figures(path, keys):
    """Figures by key ("one" or "maybe" of it), and lists of (slack, name) for keys of "many"."""
    single = {}
    lists = {key: [] for key, count in keys.items() if count == "many"}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, rest = line.partition(" ")
        if key not in keys:
            raise ValueError(f"{path}:{number}: unknown line: {line}")
        if keys[key] == "many":
            slack, _, name = rest.partition(" ")
            lists[key].append((float(slack), name))
        else:
            single[key] = rest
    missing = [key for key, count in keys.items() if count == "one" and key not in single]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return single, lists


def read_limits(path):
    """(section, pin) of every violation in a report_check_types report."""
    found = set()
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or set(text) == {"-"} or text.startswith("Pin "):
            continue
        if text in LIMIT_SECTIONS:
            section = text
            continue
        match = LIMIT_ROW.match(text)
        if not match or section is None:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        found.add((section, match.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hold stage's folder, build/vperm/hold")
    folder = Path(parser.parse_args().folder)

    summary, summary_lists = read_figures(
        folder / "summary.rpt",
        {"hold_margin_ps": "one", "before_hold_ps": "one", "endpoints_below_margin": "one", "delay_cells": "one",
         "repaired_pins": "one", "touched_nets": "maybe", "drc": "maybe", "antennas": "maybe", "repaired": "many",
         "skipped": "many"})
    before_ss, before_ss_lists = read_figures(folder / "before.SS.txt",
                                              {"stage": "one", "setup_ps": "one", "setup_miss": "many"})
    after_ss, after_ss_lists = read_figures(folder / "after.SS.txt",
                                            {"stage": "one", "setup_ps": "one", "setup_miss": "many"})
    after_ff, after_ff_lists = read_figures(folder / "after.FF.txt",
                                            {"stage": "one", "hold_margin_ps": "one", "hold_ps": "one",
                                             "hold_below": "many"})
    before_limits = read_limits(folder / "before.limits.rpt")
    after_limits = read_limits(folder / "after.limits.rpt")

    stages = (before_ss["stage"], after_ss["stage"], after_ff["stage"])
    if stages != ("eco", "hold", "hold"):
        raise ValueError(f"before.SS.txt, after.SS.txt and after.FF.txt time the stages {stages}, not eco, hold and hold")
    margin = float(summary["hold_margin_ps"])
    if float(after_ff["hold_margin_ps"]) != margin:
        raise ValueError(f"hold margins differ: {margin} ps in summary.rpt, {after_ff['hold_margin_ps']} ps in after.FF.txt")
    skipped = {name for _, name in summary_lists["skipped"]}

    rows = [
        ("hold at FF (ps)", summary["before_hold_ps"], after_ff["hold_ps"]),
        (f"endpoints under {margin:g} ps at FF", summary["endpoints_below_margin"],
         str(len(after_ff_lists["hold_below"]))),
        ("setup at SS (ps)", before_ss["setup_ps"], after_ss["setup_ps"]),
        ("setup misses at SS", str(len(before_ss_lists["setup_miss"])), str(len(after_ss_lists["setup_miss"]))),
        ("slew, load and fanout violations at SS", str(len(before_limits)), str(len(after_limits))),
        ("delay cells put in", "", summary["delay_cells"]),
        ("nets routed again", "", summary.get("touched_nets", "0")),
    ]
    for name, before, after in rows:
        print(f"{name:40s} {before:>10s} {after:>10s}")

    failed = 0

    def judge(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok

    old_misses = {name for _, name in before_ss_lists["setup_miss"]}
    new_misses = [name for _, name in after_ss_lists["setup_miss"] if name not in old_misses]
    judge("setup", not new_misses, f"{len(new_misses)} new setup misses at SS {new_misses[:3]}")

    new_limits = sorted(after_limits - before_limits)
    judge("limits", not new_limits, f"{len(new_limits)} new slew, load or fanout violations at SS {new_limits[:3]}")

    repaired = {name for _, name in summary_lists["repaired"]}
    missed = [(slack, name) for slack, name in after_ff_lists["hold_below"] if slack < 0]
    judge("hold", not missed, f"{len(missed)} endpoints miss hold at FF {missed[:3]}")
    short = [(slack, name) for slack, name in after_ff_lists["hold_below"] if name in repaired]
    judge("repaired", not short, f"{len(short)} of {len(repaired)} repaired endpoints under {margin:g} ps at FF {short[:3]}")

    # Endpoints that the stage did not touch move a little when their
    # neighbours are routed again, and are listed, not judged.
    for slack, name in after_ff_lists["hold_below"]:
        if name not in repaired:
            reason = "left for setup" if name in skipped else "not repaired"
            print(f"note: {name} at {slack:.3f} ps at FF, {reason}")

    judge("layout", summary.get("drc", "0") == "0" and summary.get("antennas", "0") == "0",
          f"{summary.get('drc', '0')} routing and {summary.get('antennas', '0')} antenna violations")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL check_hold_stage: {error}")
        sys.exit(1)
