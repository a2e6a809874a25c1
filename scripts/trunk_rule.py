#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trunk_rule.py
# The cluster clock trunk's wiring rule on the final layout
# ----------------------------------------------------------------------------
#
# usage: scripts/trunk_rule.py FINAL.def [REPORT]
#
# The trunk, its H-tree branches and the column taps (nets driven by the
# cells clkbuf_trunk*, clkbuf_branch_* and clkbuf_tap_*) are to carry the
# double-spacing rule clock_trunk, at a width the kit allows, on M6 and M7 (Specification,
# clock structure). The global router may drop a net's rule on congestion
# (GRT-0273), so the routed DEF is read: each such net must name the rule,
# and at least TRUNK_MIN_SHARE (default 0.95) of its routed length must lie
# on M6 and M7; the rest is pin access and vias.
#
# Exit status: 0 when every trunk net passes, 1 when one fails, 2 when the
# input is missing or cannot be read, or when no trunk net is found.

import os
import re
import sys

RULE = "clock_trunk"
LAYERS = {"M6", "M7"}

# Widths that the kit's technology LEF allows on the trunk's layers
# (LEF58_WIDTHTABLE) and their default spacing (um)
ALLOWED_WIDTHS = {"M6": (0.032, 0.16, 0.288, 0.416, 0.544), "M7": (0.032, 0.16, 0.288, 0.416, 0.544)}
DEFAULT_SPACING = {"M6": 0.032, "M7": 0.032}
DRIVERS = re.compile(r"^clkbuf_(trunk|branch_|tap_)")


def fail_input(message):
    print(f"trunk_rule: {message}", file=sys.stderr)
    sys.exit(2)


def read_units(path):
    """Database units per micron, from the DEF's UNITS statement."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
            if line.strip().startswith(("COMPONENTS", "NETS")):
                break
    fail_input(f"{path} has no UNITS DISTANCE MICRONS statement")


def read_nets(path):
    """Yield the text of each net statement in the DEF's NETS section."""
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if stripped.startswith("NETS "):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                if statement:
                    yield " ".join(statement)
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []
    if not in_nets:
        fail_input(f"{path} has no NETS section")
    fail_input(f"{path} ends inside its NETS section")


def read_rule_layers(path, units):
    """Width and spacing of the rule's layers, in um, from the DEF's NONDEFAULTRULES."""
    widths = {}
    spacings = {}
    in_rules = False
    in_rule = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NONDEFAULTRULES"):
                in_rules = True
                continue
            if not in_rules:
                if stripped.startswith("NETS "):
                    break
                continue
            if stripped.startswith("END NONDEFAULTRULES"):
                break
            name = re.match(r"-\s+(\S+)", stripped)
            if name:
                in_rule = name.group(1) == RULE
            width = re.search(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", stripped)
            if in_rule and width:
                widths[width.group(1)] = int(width.group(2)) / units
                if width.group(3):
                    spacings[width.group(1)] = int(width.group(3)) / units
    return widths, spacings


SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:\S+\s+)*?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                     r"(?:\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\))?")


def routed_lengths(text):
    """Routed length per layer, in DEF units."""
    lengths = {}
    for match in SEGMENT.finditer(text):
        layer, x0, y0, x1, y1 = match.groups()
        if x1 is None:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        lengths[layer] = lengths.get(layer, 0) + length
    return lengths


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: trunk_rule.py FINAL.def [REPORT]", file=sys.stderr)
        sys.exit(2)
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail_input(f"missing input {path}")
    try:
        minimum = float(os.environ.get("TRUNK_MIN_SHARE", "0.95"))
    except ValueError:
        fail_input("TRUNK_MIN_SHARE is not a number")

    units = read_units(path)
    rows = []
    failed = 0

    # The rule itself: a width that the kit allows and double spacing on M6 and M7
    widths, spacings = read_rule_layers(path, units)
    for layer in sorted(LAYERS):
        if layer not in widths:
            problem = f"rule {RULE} has no width on {layer}"
        elif not any(abs(widths[layer] - allowed) < 1e-6 for allowed in ALLOWED_WIDTHS[layer]):
            problem = f"rule {RULE} is {widths[layer]:.3f} um wide on {layer}, a width the kit does not allow"
        elif spacings.get(layer, 0.0) < 2 * DEFAULT_SPACING[layer] - 1e-6:
            problem = (f"rule {RULE} has {spacings.get(layer, 0.0):.3f} um spacing on {layer}, "
                       f"at least {2 * DEFAULT_SPACING[layer]:.3f}")
        else:
            problem = "pass"
        if problem != "pass":
            failed += 1
        rows.append((f"rule {RULE} {layer}", "", 0, 1.0, problem))
    for text in read_nets(path):
        head = re.match(r"-\s+(\S+)", text)
        if not head:
            fail_input(f"unparsed net statement: {text[:80]}")
        drivers = [inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                   if pin == "Y" and DRIVERS.match(inst)]
        if not drivers:
            continue
        name = head.group(1)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
        lengths = routed_lengths(text)
        total = sum(lengths.values())
        upper = sum(length for layer, length in lengths.items() if layer in LAYERS)
        share = upper / total if total else 0.0
        problems = []
        if not rule or rule.group(1) != RULE:
            problems.append(f"rule {rule.group(1) if rule else 'none'}, not {RULE}")
        if total == 0:
            problems.append("no routed wire")
        elif share < minimum:
            problems.append(f"{share:.1%} on M6 and M7, at least {minimum:.0%}")
        if problems:
            failed += 1
        rows.append((name, drivers[0], total, share, "; ".join(problems) or "pass"))

    if not rows:
        fail_input(f"no net driven by a trunk, branch or tap buffer in {path}")

    lines = [f"{'net':32} {'driver':28} {'length_um':>10} {'M6_M7':>7}  result"]
    for name, driver, total, share, result in rows:
        lines.append(f"{name:32} {driver:28} {total / units:10.1f} {share:7.1%}  {result}")
    lines.append(f"{len(rows)} trunk nets, {failed} failed")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(report)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
