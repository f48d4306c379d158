# ============================================================================
# check_netlist_source.py  Hand-off netlist against the signed-off layout
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_config(path):
    with open(path, "rb") as source:
        return tomllib.load(source)


# Two writers of one layout can order wire declarations and an instance's
# connections differently, so both netlists are compared as sorted
# statements with sorted connections.
CONNECTION = re.compile(r"\.(\\\S+\s|[\w$]+)\s*\(([^()]*)\)")


def netlist_sum(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    statements = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        connections = CONNECTION.findall(statement)
        if connections and not statement.startswith(("module", "input", "output", "inout", "wire", "assign")):
            head = statement[:statement.index("(")].strip()
            body = ",".join(sorted("%s(%s)" % (pin.strip(), net.strip()) for pin, net in connections))
            statement = "%s (%s)" % (head, body)
        statements.append(statement)
    statements.sort()
    return hashlib.sha256("\n".join(statements).encode()).hexdigest(), len(statements)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--show", choices=["def", "lefs"], help="print a path of the configuration and stop")
    parser.add_argument("--report", help="the sign-off run's report.json")
    parser.add_argument("--netlist", help="the hand-off netlist")
    parser.add_argument("--from-def", help="the netlist written from the configuration's DEF")
    arguments = parser.parse_args()

    config = load_config(arguments.config)
    files = config.get("files", {})
    if arguments.show == "def":
        print(files["def"])
        return 0
    if arguments.show == "lefs":
        print(" ".join(macro["lef"] for macro in config.get("macro", [])))
        return 0

    design = config["design"].split("/")[-1].rsplit(".", 1)[0]
    problems = []

    # ------------------------------------------------------------------------
    # The run passed on exactly the configured files
    # ------------------------------------------------------------------------
    with open(arguments.report) as source:
        report = json.load(source)
    if report.get("verdict") != "PASS":
        problems.append("the sign-off run's verdict is %s" % report.get("verdict"))
    for check in ("equiv", "gatesim"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            problems.append("the sign-off run's %s check is %s" % (check, status))
    recorded = report.get("inputs", {})
    for key in ("synth", "def"):
        path = files.get(key)
        if path is None:
            problems.append("the configuration names no [files] %s" % key)
            continue
        current = file_sha256(path)
        if recorded.get(path) != current:
            problems.append("[files] %s %s has sha256 %s, the run read %s"
                            % (key, path, current[:16], (recorded.get(path) or "nothing")[:16]))
        else:
            print("NETLIST %s [files] %-5s %s sha256 %s, as the run read it" % (design, key, path, current))

    # ------------------------------------------------------------------------
    # The hand-off netlist is the netlist of that DEF
    # ------------------------------------------------------------------------
    handoff_sum, handoff_count = netlist_sum(arguments.netlist)
    layout_sum, layout_count = netlist_sum(arguments.from_def)
    print("NETLIST %s hand-off %s: %d statements, sorted sha256 %s" % (design, arguments.netlist, handoff_count, handoff_sum))
    print("NETLIST %s from DEF  %s: %d statements, sorted sha256 %s" % (design, arguments.from_def, layout_count, layout_sum))
    if handoff_sum != layout_sum:
        problems.append("the hand-off netlist differs from the netlist of %s" % files.get("def"))

    for problem in problems:
        print("NETLIST %s   %s" % (design, problem))
    print("NETLIST %s %s" % (design, "FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print("NETLIST FAIL: %s" % error)
        sys.exit(1)
