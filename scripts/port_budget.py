# ============================================================================
# port_budget.py  Driver and load of a level's port budgets
# ============================================================================

import sys
import tomllib


def port_entries(path):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    entries = config.get("timing", {}).get("port", [])
    if "include" in config:
        entries = port_entries(config["include"]) + entries
    return entries


def main():
    entries = port_entries(sys.argv[1])
    environments = {(entry.get("driver"), entry.get("load_ff")) for entry in entries}
    if len(environments) != 1 or None in next(iter(environments)):
        print("port budgets of %s give %d drivers and loads: %s" % (sys.argv[1], len(environments), sorted(environments, key=str)),
              file=sys.stderr)
        return 1
    driver, load = environments.pop()
    print(driver, load)
    return 0


if __name__ == "__main__":
    sys.exit(main())
