# ============================================================================
# check_port_timing.py  Liberty models held against flat timing
# ============================================================================

import argparse
import csv
import fnmatch
import sys

# The model may be optimistic by at most this much at any port, in ps. The
# residue between a model and its netlist is table interpolation at the
# driver's slew and the 5 fF load, which stayed under 1.5 ps in every group.
TOLERANCE_PS = 2.0

# Port groups of each level, the mode they are timed in and their direction.
# Scan ports are compared in shift mode, where scan_en opens the chains.
GROUPS = {
    "smelt_fpu": [
        ("req_* inputs", "func", "input",
         ["req_valid*", "req_opcode*", "req_rm*", "req_operand_*", "req_tile*", "req_tag*"]),
        ("req_accept, req_nack", "func", "output", ["req_accept*", "req_nack*"]),
        ("res_*", "func", "output", ["res_*"]),
        ("core_rst_n", "func", "input", ["core_rst_n"]),
        ("scan_in", "shift", "input", ["scan_in*"]),
        ("scan_out", "shift", "output", ["scan_out*"]),
    ],
    "fpu_tile": [
        ("in_*", "func", "input", ["in_*"]),
        ("out_pop", "func", "input", ["out_pop"]),
        ("issue_ready, div_ready, out_valid, out_core", "func", "output",
         ["issue_ready", "div_ready", "out_valid", "out_core*"]),
        ("out_data, out_flags, out_tag", "func", "output", ["out_data*", "out_flags*", "out_tag*"]),
        ("rst_n, fence_req", "func", "input", ["rst_n", "fence_req"]),
        ("fenced", "func", "output", ["fenced"]),
        ("scan_in", "shift", "input", ["scan_in*"]),
        ("scan_out", "shift", "output", ["scan_out*"]),
    ],
}

# scan_en is held by case analysis in both modes, so no path starts there.
HELD = ["scan_en"]

# Quantity, table column, whether the group's worst is its largest value,
# and the sign that turns model minus flat into optimism.
QUANTITIES = {
    "input": [("setup", "late", True, -1), ("hold", "early", True, -1)],
    "output": [("clock-to-output max", "late", True, -1), ("clock-to-output min", "early", False, 1)],
}


def read_table(path):
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "direction", "late", "early"}:
        raise ValueError("%s is not a port table" % path)
    table = {}
    for row in rows:
        for column in ("late", "early"):
            if row[column] != "-":
                row[column] = float(row[column])
        table[row["port"]] = row
    return table


def bus_name(port):
    return port.split("[", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(GROUPS))
    parser.add_argument("--pair", action="append", required=True,
                        help="CORNER:MODE:MODEL_TABLE:FLAT_TABLE")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    tables = {}
    for pair in arguments.pair:
        corner, mode, model, flat = pair.split(":")
        tables[(corner, mode)] = (read_table(model), read_table(flat))
    corners = list(dict.fromkeys(corner for corner, _ in tables))

    failed = []
    rows = []
    for corner in corners:
        for mode in ("func", "shift"):
            if (corner, mode) not in tables:
                failed.append("%s %s: no tables" % (corner, mode))
                continue
            model, flat = tables[(corner, mode)]
            if set(model) != set(flat):
                failed.append("%s %s: the model has ports %s that the netlist lacks, the netlist %s"
                              % (corner, mode, sorted(set(model) - set(flat))[:3], sorted(set(flat) - set(model))[:3]))

        # Every port falls into one group, or is held.
        model, flat = tables[(corner, "func")]
        owners = {}
        for port in flat:
            if bus_name(port) in HELD:
                continue
            for name, _, direction, patterns in GROUPS[arguments.design]:
                if any(fnmatch.fnmatchcase(bus_name(port), pattern) for pattern in patterns):
                    owners.setdefault(port, []).append(name)
                    if flat[port]["direction"] != direction:
                        failed.append("%s is an %s in group %s" % (port, flat[port]["direction"], name))
            if len(owners.get(port, [])) != 1:
                failed.append("%s lies in %d port groups" % (port, len(owners.get(port, []))))

        for name, mode, direction, _ in GROUPS[arguments.design]:
            model, flat = tables[(corner, mode)]
            ports = [port for port, groups in owners.items() if name in groups]
            for quantity, column, largest, sign in QUANTITIES[direction]:
                compared = 0
                model_only = 0
                no_path = 0
                missing = 0
                worst = None
                model_values = []
                flat_values = []
                for port in ports:
                    model_value = model[port][column]
                    flat_value = flat[port][column]
                    if flat_value == "-" and model_value == "-":
                        no_path += 1
                        continue
                    if flat_value == "-":
                        model_only += 1
                        continue
                    if model_value == "-":
                        missing += 1
                        failed.append("%s %s %s: the model has no %s arc, the netlist %.1f ps"
                                      % (corner, name, port, quantity, flat_value))
                        continue
                    compared += 1
                    model_values.append(model_value)
                    flat_values.append(flat_value)
                    optimism = sign * (model_value - flat_value)
                    if worst is None or optimism > worst[0]:
                        worst = (optimism, port)
                pick = max if largest else min
                if not compared:
                    failed.append("%s %s %s: no port compared" % (corner, name, quantity))
                    verdict = "FAIL"
                    rows.append((corner, mode, name, quantity, len(ports), compared, "-", "-", "-", "-", verdict))
                    continue
                verdict = "PASS" if worst[0] <= TOLERANCE_PS and not missing else "FAIL"
                if worst[0] > TOLERANCE_PS:
                    failed.append("%s %s %s: model optimistic by %.2f ps at %s"
                                  % (corner, name, quantity, worst[0], worst[1]))
                rows.append((corner, mode, name, quantity, len(ports), compared,
                             "%.1f" % pick(model_values), "%.1f" % pick(flat_values),
                             "%.2f" % worst[0], worst[1], verdict))
                if model_only or no_path:
                    print("PORT %s %s %-44s %-20s %d ports timed by the model alone, %d by neither"
                          % (arguments.design, corner, name, quantity, model_only, no_path))

    with open(arguments.summary, "w") as summary:
        summary.write("\t".join(["corner", "mode", "group", "quantity", "ports", "compared",
                                 "model_ps", "flat_ps", "optimism_ps", "worst_port", "verdict"]) + "\n")
        for row in rows:
            summary.write("\t".join(str(value) for value in row) + "\n")

    print("PORT %s %-6s %-5s %-44s %-20s %8s %8s %9s  %s"
          % (arguments.design, "corner", "mode", "group", "quantity", "model", "flat", "optimism", "verdict"))
    for corner, mode, name, quantity, ports, compared, model_value, flat_value, optimism, port, verdict in rows:
        print("PORT %s %-6s %-5s %-44s %-20s %8s %8s %9s  %s"
              % (arguments.design, corner, mode, name, quantity, model_value, flat_value, optimism, verdict))
    for problem in failed[:20]:
        print("PORT %s   %s" % (arguments.design, problem))
    if len(failed) > 20:
        print("PORT %s   and %d more" % (arguments.design, len(failed) - 20))
    print("PORT-TIMING %s %s, tolerance %.1f ps" % (arguments.design, "FAIL" if failed else "PASS", TOLERANCE_PS))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print("PORT-TIMING FAIL: %s" % error)
        sys.exit(1)
