#!/usr/bin/env python3
# ============================================================================
# ci_gate.py  Flow reports and own targets against the pending list
# ============================================================================
"""Fail on a miss in the flow's reports or the own targets that the pending
list does not name.

Each report is given as LEVEL=PATH. A miss is allowed only under a pending
row whose key has no colon (keys with a colon belong to the sign-off run):

  flow-LEVEL-setup-CORNER, flow-LEVEL-hold-CORNER   negative slack or TNS
  flow-LEVEL-setup, flow-LEVEL-hold                 the same, where the
                                                    report names no corner
  flow-LEVEL-drc                                    router DRC violations
  flow-LEVEL-overflow                               global-route gcells over
                                                    the adjusted capacity
  flow-LEVEL-unrouted                               signal nets with no wire
  targets-LEVEL-NAME                                a failed own target

A key may hold * as a wildcard. A row of these kinds for a level that was
read, under which nothing fails, fails too, so that the list stays true.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

NUMBER = r"-?(?:\d+(?:\.\d*)?|\.\d+)(?:[eE][-+]?\d+)?"
TABLE_HEAD = re.compile(r"^corner\s+setup slack\s+setup TNS\s+hold slack\s+hold TNS$")
TABLE_ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
FIGURE = re.compile(rf"^([A-Za-z][\w ()%.-]*?)\s+({NUMBER})(?:\s+(.*))?$")
UNROUTED_NAME = re.compile(r"^unrouted net \S+$")
DRC_HEAD = re.compile(r"^violation type: ")
DRC_DETAIL = re.compile(r"^\s+(srcs:|comment:|bbox = )")
OVERFLOW = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
TARGET = re.compile(r"^TARGET (\S+) (\S+) (\S+) (PASS|FAIL)(?: (.*))?$")
TARGETS = re.compile(r"^TARGETS (\S+) (PASS|FAIL)(?: (\d+))?$")


class Gate:
    def __init__(self, pending):
        self.rows = pending
        self.used = set()
        self.levels = set()
        self.failures = 0
        self.shown = {}

    def allowed(self, key):
        for row in self.rows:
            if fnmatch.fnmatchcase(key, row):
                self.used.add(row)
                return row
        return None

    def miss(self, key, text):
        row = self.allowed(key)
        if row:
            print(f"OPEN  {key}: {text} (pending {row})")
        else:
            print(f"FAIL  {key}: {text}")
            self.failures += 1

    def broken(self, path, text):
        self.failures += 1
        self.shown[path] = self.shown.get(path, 0) + 1
        if self.shown[path] <= 3:
            print(f"FAIL  {path}: {text}")
        elif self.shown[path] == 4:
            print(f"FAIL  {path}: further faults in this report are counted, not shown")

    def passed(self, key, text):
        print(f"pass  {key}: {text}")


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------
def read_pending(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key = text.split()[0]
        if ":" in key:
            continue
        if len(text.split(None, 1)) < 2:
            raise ValueError(f"{path}:{number}: row {key} gives no reason")
        rows.append(key)
    return rows


def read_lines(gate, path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        gate.broken(path, f"report missing ({error.strerror})")
        return None


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def check_slack(gate, level, path):
    lines = read_lines(gate, path)
    if lines is None:
        return
    found = 0
    in_table = False
    for line in lines:
        text = line.strip()
        if not text:
            in_table = False
            continue
        if TABLE_HEAD.match(text):
            in_table = True
            continue
        row = TABLE_ROW.match(text) if in_table else None
        if row:
            corner = row.group(1)
            setup, setup_tns, hold, hold_tns = (float(value) for value in row.groups()[1:])
            for side, worst, total in (("setup", setup, setup_tns), ("hold", hold, hold_tns)):
                key = f"flow-{level}-{side}-{corner}"
                found += 1
                if worst < 0 or total < 0:
                    gate.miss(key, f"{side} slack {worst} ps, TNS {total} ps at {corner} ({path})")
                else:
                    gate.passed(key, f"{side} slack {worst} ps at {corner}")
            continue
        figure = FIGURE.match(text)
        if not figure:
            gate.broken(path, f"line not understood: {text!r}")
            continue
        label, value = figure.group(1).strip(), float(figure.group(2))
        if "slack" not in label:
            continue
        side = "hold" if "hold" in label else "setup"
        key = f"flow-{level}-{side}"
        found += 1
        if value < 0:
            gate.miss(key, f"{label} {value} ps ({path})")
        else:
            gate.passed(key, f"{label} {value} ps")
    if found == 0:
        gate.broken(path, "no slack figure in the report")


def read_violations(gate, path):
    """Entries of a report in the router's violation format: their count and
    their detail lines, or None for the count when the report can't be read."""
    lines = read_lines(gate, path)
    if lines is None:
        return None, []
    entries = 0
    details = []
    for line in lines:
        if not line.strip():
            continue
        if DRC_HEAD.match(line):
            entries += 1
        elif DRC_DETAIL.match(line):
            details.append(line)
        else:
            gate.broken(path, f"line not understood: {line.strip()!r}")
    return entries, details


def check_drc(gate, level, path):
    violations, _ = read_violations(gate, path)
    if violations is None:
        return
    key = f"flow-{level}-drc"
    if violations:
        gate.miss(key, f"{violations} router DRC violations ({path})")
    else:
        gate.passed(key, "no router DRC violation")


def check_congestion(gate, level, path):
    edges, details = read_violations(gate, path)
    if edges is None:
        return
    counted = 0
    tracks = 0
    for line in details:
        if not line.strip().startswith("comment:"):
            continue
        overflow = OVERFLOW.match(line)
        if overflow:
            counted += 1
            tracks += int(overflow.group(3))
        else:
            gate.broken(path, f"line not understood: {line.strip()!r}")
    if counted != edges:
        gate.broken(path, f"{edges} congested edges but {counted} overflow figures")
    key = f"flow-{level}-overflow"
    if edges:
        gate.miss(key, f"{edges} gcells over the adjusted capacity by {tracks} tracks in all ({path})")
    else:
        gate.passed(key, "no gcell over the adjusted capacity")


def check_routing(gate, level, path):
    lines = read_lines(gate, path)
    if lines is None:
        return
    unrouted = None
    for line in lines:
        text = line.strip()
        if not text or UNROUTED_NAME.match(text):
            continue
        figure = FIGURE.match(text)
        if not figure:
            gate.broken(path, f"line not understood: {text!r}")
            continue
        if figure.group(1).strip() == "unrouted nets":
            unrouted = int(float(figure.group(2)))
    key = f"flow-{level}-unrouted"
    if unrouted is None:
        gate.broken(path, "no count of unrouted nets")
    elif unrouted:
        gate.miss(key, f"{unrouted} signal nets without a wire ({path})")
    else:
        gate.passed(key, "every signal net routed")


def check_targets(gate, level, path):
    lines = read_lines(gate, path)
    if lines is None:
        return
    verdict = None
    failed = 0
    for line in lines:
        if line.startswith("TARGETS "):
            verdict = TARGETS.match(line)
            if not verdict:
                gate.broken(path, f"line not understood: {line!r}")
            continue
        if not line.startswith("TARGET "):
            continue
        target = TARGET.match(line)
        if not target:
            gate.broken(path, f"line not understood: {line!r}")
            continue
        name, figure, limit, result, note = target.groups()
        key = f"targets-{level}-{name}"
        if result == "PASS":
            gate.passed(key, f"{figure} against {limit}")
        else:
            failed += 1
            gate.miss(key, f"{figure} against {limit}{' ' + note if note else ''}")
    if verdict is None:
        gate.broken(path, "the target script ended without a verdict")
    elif verdict.group(1) != level:
        gate.broken(path, f"verdict is for {verdict.group(1)}, not {level}")
    elif verdict.group(2) == "FAIL" and failed == 0:
        gate.broken(path, "the target script failed with no failed target")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True)
    for kind in ("slack", "drc", "congestion", "routing", "targets"):
        parser.add_argument(f"--{kind}", action="append", default=[], metavar="LEVEL=PATH")
    arguments = parser.parse_args()

    try:
        gate = Gate(read_pending(arguments.pending))
    except (OSError, ValueError) as error:
        print(f"FAIL  pending list: {error}")
        print("GATE FAIL")
        return 1

    checks = {"slack": check_slack, "drc": check_drc, "congestion": check_congestion,
              "routing": check_routing, "targets": check_targets}
    for kind, check in checks.items():
        for item in getattr(arguments, kind):
            level, separator, path = item.partition("=")
            if not separator or not level or not path:
                gate.broken(item, f"--{kind} wants LEVEL=PATH")
                continue
            gate.levels.add(level)
            check(gate, level, path)

    # Rows of the gate's own kinds must still name a miss.
    for row in gate.rows:
        kind, _, rest = row.partition("-")
        if kind not in ("flow", "targets") or row in gate.used:
            continue
        if any(rest.startswith(level + "-") for level in gate.levels):
            print(f"FAIL  pending row {row}: nothing fails under it, so it must be removed")
            gate.failures += 1

    print(f"GATE {'PASS' if gate.failures == 0 else 'FAIL'} {gate.failures} faults")
    return 1 if gate.failures else 0


if __name__ == "__main__":
    sys.exit(main())
