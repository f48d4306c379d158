# ============================================================================
# handoff_manifest.py  Manifest of the hand-off views
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import struct
import subprocess
import sys


def sha256_of(data):
    return hashlib.sha256(data).hexdigest()


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True)
    if result.returncode != 0:
        raise RuntimeError("git %s: %s" % (" ".join(arguments), result.stderr.decode().strip()))
    return result.stdout


def committed_sha256(commit, path):
    """Checksum of a file as the commit holds it, or None if it is not tracked."""
    if not git("ls-tree", "--name-only", commit, "--", path).strip():
        return None
    return sha256_of(git("show", "%s:%s" % (commit, path)))


def gds_dates(path):
    """The modification and access dates of a GDS library (BGNLIB)."""
    with open(path, "rb") as source:
        data = source.read(64)
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if record == 0x0102 and length == 28:
            return struct.unpack(">12h", data[offset + 4:offset + 28])
        if length < 4:
            break
        offset += length
    raise RuntimeError("%s: no library header in the first records" % path)


def lef_supplies(path):
    """Supply pins of a LEF with their use, layers and shape counts, and
    whether the obstructions were cut for pin access."""
    supplies = {}
    cut = False
    pin = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if line.startswith("# Obstructions cut for pin access"):
                cut = True
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                supplies[pin] = [words[1], set(), 0]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin in supplies:
                supplies[pin][1].add(layer)
                supplies[pin][2] += 1
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["OBS"]:
                pin = None
    return supplies, cut


def recorded_figures(design):
    figures = {}
    if not os.path.exists("runs/signoff.csv"):
        return figures
    with open("runs/signoff.csv") as table:
        for row in csv.DictReader(table):
            if row["name"] == design:
                figures[row["figure"]] = row["value"]
    return figures


# ----------------------------------------------------------------------------
# Sign-off run against the commit and the build
# ----------------------------------------------------------------------------
# A run signs the commit off when its verdict is PASS and every input that
# it recorded has the same checksum now: committed files as the commit holds
# them, built files as they lie in the build.
def match_signoff(design, report_path, commit):
    if not os.path.exists(report_path):
        return False, ["no sign-off report %s" % report_path], None, 0, 0
    with open(report_path) as source:
        report = json.load(source)

    reasons = []
    if report.get("verdict") != "PASS":
        reasons.append("verdict is %s" % report.get("verdict"))
    if report.get("name") != design:
        reasons.append("report is for %s" % report.get("name"))
    inputs = report.get("inputs") or {}
    if not inputs:
        reasons.append("the report records no inputs")
    for path, recorded in sorted(inputs.items()):
        current = committed_sha256(commit, path)
        if current is None:
            if not os.path.exists(path):
                reasons.append("%s is missing" % path)
                continue
            current = file_sha256(path)
        if current != recorded:
            reasons.append("%s differs from the run's input" % path)

    figures = recorded_figures(design)
    for name, value in figures.items():
        ran = report.get("figures", {}).get(name)
        # The table keeps six significant digits.
        if ran is None or float("%.6g" % float(ran)) != float(value):
            reasons.append("runs/signoff.csv gives %s = %s, the run %s" % (name, value, ran))
    return not reasons, reasons, report, len(inputs), len(figures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="DESIGN=REPORT")
    parser.add_argument("--view", action="append", default=[], help="HANDOFF_FILE=SOURCE")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").decode().strip()
    changes = git("status", "--porcelain").decode().strip()
    state = "dirty (uncommitted changes)" if changes else "clean"

    lines = ["Smelt-FPU hand-off manifest", ""]
    lines.append("%-10s %s" % ("commit", commit))
    lines.append("%-10s %s" % ("tree", state))
    lines.append("")

    # ------------------------------------------------------------------------
    # Sign-off runs
    # ------------------------------------------------------------------------
    lines.append("Sign-off runs")
    signed_inputs = {}
    unsigned = []
    for entry in arguments.signoff:
        design, report_path = entry.split("=", 1)
        matched, reasons, report, input_count, figure_count = match_signoff(design, report_path, commit)
        if matched:
            report_sum = file_sha256(report_path)
            lines.append("%-10s PASS run %s (sha256 %s, sign-off %s), %d of %d recorded inputs "
                         "match commit %s%s, %d figures as in runs/signoff.csv"
                         % (design, report_path, report_sum, report.get("version", "?"),
                            input_count, input_count, commit[:7],
                            " and the build" if changes == "" else " (tree dirty) and the build",
                            figure_count))
            for path, recorded in report["inputs"].items():
                signed_inputs.setdefault(recorded, []).append("%s:%s" % (design, path))
        else:
            unsigned.append(design)
            lines.append("%-10s NO PASSING SIGN-OFF RUN MATCHES commit %s" % (design, commit))
            for reason in reasons[:8]:
                lines.append("%-10s   %s" % ("", reason))
            if len(reasons) > 8:
                lines.append("%-10s   and %d more" % ("", len(reasons) - 8))
    if changes:
        lines.append("%-10s the tree has uncommitted changes, so no run signs off exactly this tree" % "")
    lines.append("")

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    lines.append("Files")
    lines.append("%-22s %11s  %-64s  %s" % ("name", "bytes", "sha256", "source (sign-off input it equals)"))
    missing = 0
    for entry in arguments.view:
        target, source = entry.split("=", 1)
        name = os.path.basename(target)
        if not os.path.isfile(target) or os.path.getsize(target) == 0:
            lines.append("%-22s %11s  %-64s  %s" % (name, "-", "MISSING", source))
            missing += 1
            continue
        checksum = file_sha256(target)
        inputs = signed_inputs.get(checksum, [])
        note = source + (" (%s)" % ", ".join(inputs) if inputs else "")
        lines.append("%-22s %11d  %-64s  %s" % (name, os.path.getsize(target), checksum, note))

    # ------------------------------------------------------------------------
    # Layout views
    # ------------------------------------------------------------------------
    lines.append("")
    lines.append("Layout views")
    for entry in arguments.view:
        target = entry.split("=", 1)[0]
        name = os.path.basename(target)
        if not os.path.isfile(target) or os.path.getsize(target) == 0:
            continue
        if name.endswith(".gds"):
            dates = gds_dates(target)
            state = "zero, so a rebuild gives the same bytes" if not any(dates) else \
                    "written %04d-%02d-%02d %02d:%02d:%02d, so a rebuild differs" % dates[:6]
            lines.append("%-22s header dates %s" % (name, state))
        elif name.endswith(".lef"):
            supplies, cut = lef_supplies(target)
            pins = ", ".join("%s %s on %s (%d shapes)" % (pin, use, " ".join(sorted(layers)), count)
                             for pin, (use, layers, count) in sorted(supplies.items()))
            lines.append("%-22s obstructions %s, supply pins %s"
                         % (name, "cut for pin access" if cut else "NOT cut for pin access", pins or "none"))

    with open(arguments.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Files")]))
    print("manifest: %d files in %s" % (len(arguments.view), arguments.out))
    if missing:
        print("manifest: %d views missing" % missing)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
