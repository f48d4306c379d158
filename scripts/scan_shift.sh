#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation through every chain
# ============================================================================
#
# Usage: scan_shift.sh LEVEL OUT_DIR TOP_REPORT TILE_REPORT NETLIST...
#
# TOP_REPORT is "-" for the tile, and for a top whose chains are still the
# bare tile chains (scan_out[2t+k] from tile t's chain k). The top takes its
# own netlist, then the tile's. SIMULATE is the simulator's command line,
# with {top} for the harness module and {list} for the file list.
set -uo pipefail

cd "$(dirname "$0")/.."

level=${1:?level}
out=${2:?output folder}
top_report=${3:?top chain report or -}
tile_report=${4:?tile chain report}
shift 4
netlists=("$@")

: "${SIMULATE:?SIMULATE must name the simulator command}"
: "${CELL_MODELS:?CELL_MODELS must name the cell model file}"

case $level in
    fpu_tile)  harness=scan_shift_tile_tb ;;
    smelt_fpu) harness=scan_shift_top_tb ;;
    *) echo "SCAN_SHIFT $level FAIL unknown level"; exit 2 ;;
esac

fail() {
    echo "SCAN_SHIFT $level FAIL $*"
    exit 1
}

[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
mkdir -p "$out"
for file in "$tile_report" "${netlists[@]}" "$CELL_MODELS"; do
    [ -s "$file" ] || fail "missing input $file"
done
if [ "$top_report" != "-" ] && [ ! -s "$top_report" ]; then
    fail "missing input $top_report"
fi

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
# Lengths come from the chain reports, and the parity from a trace of the
# netlist that counts each inverting cell from the scan input on. Every SDFH
# inverts and a lockup latch does not. The trace also passes the simple
# gates that hold the scan outputs low outside shift, and it fails where
# its count of flops or latches differs from the report.
python3 - "$level" "$out/chains.hex" "$out/chains.txt" "$top_report" "$tile_report" "${netlists[@]}" <<'PYTHON'
import re
import sys

level, table_path, summary_path, top_report, tile_report = sys.argv[1:6]
netlists = sys.argv[6:]


def read_report(path, tile_counts=None):
    """Chain number to (flops, lockup latches or None).

    The tile's report has one line a chain, "chain N  COUNT flops ...". The
    top's has one row a chain, "N scan_in[N] scan_out[N] TILE CHAIN BEFORE
    AFTER TOP LOCKUPS ...", whose length adds the tile chain it passes."""
    chains = {}
    for line in open(path):
        tile = re.match(r"\s*chain\s+(\d+)\s+(\d+)\s+flops", line)
        top = re.match(r"\s*(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s+(\d+)"
                       r"\s+\d+\s+\d+\s+(\d+)\s+(\d+)", line)
        if tile:
            chains[int(tile.group(1))] = (int(tile.group(2)), None)
        elif top and tile_counts is not None:
            index, _, tile_chain, top_flops, lockups = map(int, top.groups())
            if tile_chain not in tile_counts:
                sys.exit(f"SCAN_SHIFT {level} FAIL {path} names tile chain {tile_chain}, which the tile lacks")
            chains[index] = (top_flops + tile_counts[tile_chain][0], lockups)
    if not chains:
        sys.exit(f"SCAN_SHIFT {level} FAIL no chain lines in {path}")
    return chains


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, flags=re.S):
        modules[name] = parse_module(body)
    return modules


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token.replace(" ", "")


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in expression[1:-1].split(","):
            bits.extend(expand(item, widths))
        return bits
    if re.match(r"\d+'[bBhHdD]", expression):
        return [None] * int(expression.split("'")[0])
    found = re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", expression)
    if found:
        base, high, low = net_name(found.group(1)), int(found.group(2)), int(found.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    name = net_name(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_module(body):
    module = {"ports": {}, "widths": {}, "instances": [], "aliases": []}
    statements = re.split(r";\s*", body)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if declared:
            kind, high, low, names = declared.groups()
            for name in re.findall(r"\\\S+|[\w$]+", names):
                name = net_name(name)
                if high is not None:
                    module["widths"][name] = (int(high), int(low))
                if kind != "wire":
                    module["ports"][name] = kind
            continue
        assigned = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
        if assigned:
            module["aliases"].append(assigned.groups())
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, flags=re.S)
        if instance:
            master, name, connections = instance.groups()
            pins = dict(re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections))
            module["instances"].append((master, net_name(name), pins))
    return module


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF|AND\d|OR\d)")
INVERTER = re.compile(r"^(INV|CKINV|NAND\d|NOR\d)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")


def trace_module(name, modules, summaries):
    module = modules[name]
    widths = module["widths"]
    nets = Union()
    for left, right in module["aliases"]:
        for first, second in zip(expand(left, widths), expand(right, widths)):
            if first and second:
                nets.join(first, second)

    sinks = {}
    drives = {}
    for master, instance, pins in module["instances"]:
        child = modules.get(master)
        for pin, expression in pins.items():
            bits = expand(expression, widths)
            if child:
                child_bits = expand(pin, child["widths"])
                direction = child["ports"].get(pin, "input")
                pairs = zip(child_bits, bits)
            else:
                direction = "output" if pin in OUTPUT_PINS else "input"
                pairs = [(pin, bits[0] if bits else None)]
            for child_pin, bit in pairs:
                if bit is None:
                    continue
                if direction == "output":
                    drives[(instance, child_pin)] = nets.find(bit)
                else:
                    sinks.setdefault(nets.find(bit), []).append((master, instance, child_pin))
    for port, kind in module["ports"].items():
        if kind == "output" and port.startswith("scan_out"):
            for bit in expand(port, widths):
                sinks.setdefault(nets.find(bit), []).append(("port", port, bit))

    def stops_from(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for master, instance, pin in sinks.get(current, []):
                if master == "port":
                    found.append(("port", pin, None, inverted))
                elif master in summaries and pin in summaries[master]:
                    found.append(("block", instance, summaries[master][pin], inverted))
                elif BUFFER.match(master):
                    frontier.append((drives.get((instance, "Y")), inverted))
                elif INVERTER.match(master):
                    frontier.append((drives.get((instance, "Y")), inverted ^ 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, None, inverted))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, None, inverted))
        return found

    chains = {}
    for port, kind in module["ports"].items():
        if kind != "input" or not port.startswith("scan_in"):
            continue
        for start in expand(port, widths):
            net = nets.find(start)
            flops = latches = inversions = 0
            visited = set()
            problem = None
            end = None
            while True:
                stops = stops_from(net)
                if len(stops) != 1:
                    where = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
                    problem = f"after {flops} flops the chain reaches {where}"
                    break
                kind, instance, summary, inverted = stops[0]
                inversions += inverted
                if kind == "port":
                    end = instance
                    break
                if instance in visited:
                    problem = f"loops back to {instance}"
                    break
                visited.add(instance)
                if kind == "flop":
                    flops += 1
                    inversions += 1
                    net = drives.get((instance, "QN"))
                elif kind == "latch":
                    latches += 1
                    net = drives.get((instance, "Q"))
                else:
                    child_end, child_flops, child_latches, child_inversions = summary
                    flops += child_flops
                    latches += child_latches
                    inversions += child_inversions
                    net = drives.get((instance, child_end))
                if net is None:
                    problem = f"{instance} drives no net"
                    break
            chains[start] = (end, flops, latches, inversions, problem)
    return chains


modules = {}
for path in netlists:
    modules.update(parse_netlist(path))
for name in ("fpu_tile",) + (("smelt_fpu",) if level == "smelt_fpu" else ()):
    if name not in modules:
        sys.exit(f"SCAN_SHIFT {level} FAIL module {name} is in none of the netlists")

tile_chains = trace_module("fpu_tile", modules, {})
summaries = {"fpu_tile": {}}
for start, (end, flops, latches, inversions, problem) in tile_chains.items():
    if end is not None:
        summaries["fpu_tile"][start] = (end, flops, latches, inversions)
chains = tile_chains if level == "fpu_tile" else trace_module("smelt_fpu", modules, summaries)

tile_counts = read_report(tile_report)
if level == "fpu_tile":
    expected = tile_counts
elif top_report == "-":
    expected = {2 * tile + chain: counts for tile in range(16) for chain, counts in tile_counts.items()}
else:
    expected = read_report(top_report, tile_counts)

problems = 0
lines = []
words = []
for index in sorted(expected):
    length, lockups = expected[index]
    start = f"scan_in[{index}]"
    end, flops, latches, inversions, problem = chains.get(start, (None, 0, 0, 0, "no such scan input"))
    if problem is None and end != f"scan_out[{index}]":
        problem = f"ends at {end}"
    if problem is None and flops != length:
        problem = f"traced {flops} flops, report gives {length}"
    if problem is None and lockups is not None and latches != lockups:
        problem = f"traced {latches} lockup latches, report gives {lockups}"
    parity = inversions % 2 if problem is None else length % 2
    problems += problem is not None
    lines.append(f"chain {index:2d}  length {length:5d}  latches {latches:3d}  parity {parity}  "
                 + (f"TRACE FAIL {problem}" if problem else "traced"))
    words.append(f"{(parity << 16) | length:05x}")

open(table_path, "w").write("\n".join(words) + "\n")
open(summary_path, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
PYTHON
trace_status=$?
[ -s "$out/chains.hex" ] || fail "no chain table"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The clock gates have no model among the kit's cells and use the one in
# tb/cells.
list=$out/$level.f
log=$out/$level.log
printf '%s\n' "$CELL_MODELS" tb/cells/ICGx1_ASAP7_75t_R.v "${netlists[@]}" tb/scan_shift_tb.v \
    "+chains=$out/chains.hex" > "$list"

start=$SECONDS
command=${SIMULATE//\{top\}/$harness}
command=${command//\{list\}/$list}
$command > "$log" 2>&1
status=$?

grep -E '^SCAN chain .* FAIL' "$log" | head -8
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
if [ $status -eq 0 ] && [ $trace_status -eq 0 ] && [[ $verdict == "SCAN PASS"* ]]; then
    echo "SCAN_SHIFT $level PASS ${verdict#SCAN PASS } $((SECONDS - start))s"
    exit 0
fi
[ $trace_status -eq 0 ] || echo "SCAN_SHIFT $level trace disagrees with the chain report, see $out/chains.txt"
echo "SCAN_SHIFT $level FAIL exit=$status ${verdict:-no verdict, see $log}"
exit 1
