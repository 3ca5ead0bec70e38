#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys
from pathlib import Path

SCRIPT = "scripts/doc_tables.py"
ROOT = Path(__file__).resolve().parent.parent
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
CORNERS = (SLOW, FAST)
MODES = {"func": ("functional", ("clk_core", "clk_ring")), "shift": ("shift", ("scan_clk",))}

# CLOCK TRUNK
CLOCK = "clk_core"
TRUNK_INPUT = "clock_trunk_input/A"
ROOT_MUX = "u_clock_control.u_core_mux.u_mux/X"
ROOT_BUFFER = "clock_trunk_root/X"
ARMS = ("clock_trunk_arm_west/X", "clock_trunk_arm_east/X")
TREES = ("acquire", "on_west", "symbol_buffer", "eq_west", "eq_east", "registers", "demap", "llr_buffer", "on_east")

# INSERTION BUDGET, SLOW CORNER (ns)
MUX_BUDGET = 0.50
ARMS_BUDGET = 0.40
GATE_BUDGET = 0.25
TREE_BUDGET = 1.40
RESERVE = 0.15

# LIMITS (ns)
INSERTION_LIMIT = 2.7
SKEW_LIMIT = 0.6
GATE_SPLIT = 0.10
TREE_SPLIT = 0.15
TYPICAL_SLEW = 0.15

# PORT GROUPS
BUDGET_GROUPS = (
    ("sample inputs", "input", "$sample_ports"),
    ("llr_ready", "input", "[get_ports llr_ready]"),
    ("link_enable, link_abort", "input", "$link_ports"),
    ("LLR outputs", "output", "$llr_outputs"),
    ("ring inputs", "input", "$ring_inputs"),
    ("ring outputs", "output", "$ring_outputs"),
)
SLACK_GROUPS = (
    ("sample inputs", "sample", ("setup", "hold")),
    ("llr_ready", "llr_ready", ("setup", "hold")),
    ("link_enable, link_abort", "link", ("setup", "hold")),
    ("ring inputs", "ring_in", ("setup", "hold")),
    ("scan inputs", "scan_in", ("setup", "hold")),
    ("LLR outputs", "llr", ("setup", "hold")),
    ("ring outputs", "ring_out", ("setup", "hold")),
    ("scan outputs", "scan_out", ("setup", "hold")),
    ("resets (recovery)", "reset", ("setup",)),
)

# REPORT FORMS
ARRIVAL = r"-?\d+\.\d{3}"
COUNT = r"\d+"
NUMBER = r"-?\d+(\.\d+)?"
SLACK_HEADER = "corner\tgroup\tcheck\tport\tblock_ns\tblack_box_ns\tdifference_ns"


class InputError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise InputError(f"{path} missing")
    text = path.read_text()
    if not text.endswith("\n"):
        raise InputError(f"{path} is empty or does not end with a line break, so it may be cut short")
    return text.splitlines()


def number(text, where, shape=NUMBER):
    # The clock-tree reports and the slack table print every figure with three decimals, so a figure cut short
    # by a truncated file is caught. The shape also keeps out INF and NaN, which float() would take.
    if not re.fullmatch(shape, text):
        raise InputError(f"{where}: '{text}' is not a number of the expected form")
    return float(text)


def gate_name(tree):
    return f"u_clock_control.u_gate_{tree}.u_gate"


def figure(value):
    return f"{value:.3f}"


def span(low, high):
    return f"{low:.3f} to {high:.3f}"


# CLOCK TREE REPORTS
# Lines are corner, point, gate, stage, sinks and clock, as scripts/clock_trees.tcl writes them.
def read_trees(path, mode, corner):
    report = {"points": {}, "gates": {}, "sinks": {}, "clocks": {}}
    shapes = {"point": (ARRIVAL, ARRIVAL), "gate": (ARRIVAL, ARRIVAL), "stage": (COUNT, COUNT, ARRIVAL, ARRIVAL),
              "sinks": (COUNT, ARRIVAL, ARRIVAL, ARRIVAL), "clock": (COUNT, COUNT, ARRIVAL, ARRIVAL)}
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        words = line.split()
        if words[:1] == ["clock"] and words[2:] == ["0"]:
            raise InputError(f"{where}: clock {words[1]} reaches no flop or SRAM")
        if words[:1] == ["corner"] and len(words) == 3:
            if words[1:] != [corner, f"minerva_dem_{mode}"]:
                raise InputError(f"{where}: report of {' '.join(words[1:])}, expected {corner} minerva_dem_{mode}")
            report["corner"] = corner
            continue
        if not words or words[0] not in shapes or len(words) - 2 != len(shapes[words[0]]):
            raise InputError(f"{where}: cannot parse '{line}'")
        kind, name, values = words[0], words[1], words[2:]
        numbers = [number(value, where, shape) for value, shape in zip(values, shapes[kind])]
        if kind == "stage":
            continue
        table = {"point": "points", "gate": "gates", "sinks": "sinks", "clock": "clocks"}[kind]
        if name in report[table]:
            raise InputError(f"{where}: {kind} {name} given twice")
        report[table][name] = numbers
    if "corner" not in report:
        raise InputError(f"{path}: no corner line")
    return report


def need(table, name, path, kind):
    if name not in table:
        raise InputError(f"{path}: no {kind} line for {name}")
    return table[name]


def tree_sinks(report, path):
    if sorted(report["gates"]) != sorted(map(gate_name, TREES)):
        raise InputError(f"{path}: gates {', '.join(sorted(report['gates']))} differ from the nine regional gates")
    sinks = {}
    for tree in TREES:
        count, earliest, latest, slew = need(report["sinks"], gate_name(tree), path, "sinks")
        if count < 1:
            raise InputError(f"{path}: tree {tree} has no sinks")
        sinks[tree] = (int(count), earliest, latest, slew)
    return sinks


def clock_line(report, name, path):
    count, srams, earliest, latest = need(report["clocks"], name, path, "clock")
    return int(count), int(srams), earliest, latest


# CLOCK CHECK FACTS
# The main mode's facts of scripts/clock_check: one sink line for each flop and SRAM clock pin, one gate line
# for each regional gate, ended by a line 'end'.
def read_clock_check(folder, corner):
    path = folder / f"func_{corner}.tsv"
    lines = read_lines(path)
    if lines[-1] != "end":
        raise InputError(f"{path}: no closing 'end' line, so the session did not finish")
    fields = {"corner": 1, "unannotated": 1, "sink": 5, "gate": 3, "enable": 4, "limit_line": 1, "slew": 4, "end": 0}
    sinks = []
    gates = {}
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        words = line.split("\t")
        if words[0] not in fields or len(words) - 1 != fields[words[0]]:
            raise InputError(f"{where}: cannot parse '{line}'")
        if words[0] == "corner" and words[1] != corner:
            raise InputError(f"{where}: facts of {words[1]}, expected {corner}")
        if words[0] == "sink":
            name, _, clocks, late, _ = words[1:]
            if clocks != CLOCK:
                raise InputError(f"{where}: sink {name} is clocked by '{clocks}', not {CLOCK} alone")
            sinks.append(number(late, where))
        elif words[0] == "gate":
            gates[words[1]] = number(words[2], where)
    if not sinks:
        raise InputError(f"{path}: no sink lines")
    if sorted(gates) != sorted(map(gate_name, TREES)):
        raise InputError(f"{path}: gates {', '.join(sorted(gates))} differ from the nine regional gates")
    return {"insertion": max(sinks), "skew": max(sinks) - min(sinks),
            "gate_spread": max(gates.values()) - min(gates.values())}


# VIEWS
def read_delays(path):
    pattern = re.compile(r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) (\S+) (.+)")
    delays = {}
    for index, line in enumerate(read_lines(path), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        where = f"{path}:{index}"
        match = pattern.fullmatch(line.strip())
        if not match:
            raise InputError(f"{where}: cannot parse '{line}'")
        direction, bound, value, ports = match.groups()
        key = (direction, ports, bound)
        if key in delays:
            raise InputError(f"{where}: {direction} delay -{bound} on {ports} given twice")
        delays[key] = number(value, where)
    return delays


def port_delays(delays, path, direction, ports):
    found = []
    for bound in ("max", "min"):
        if (direction, ports, bound) not in delays:
            raise InputError(f"{path}: no set_{direction}_delay -{bound} on {ports}")
        found.append(delays[direction, ports, bound])
    return found


def read_slacks(path):
    lines = read_lines(path)
    if lines[0] != SLACK_HEADER:
        raise InputError(f"{path}:1: header '{lines[0]}' differs from '{SLACK_HEADER}'")
    checks = {group: checks for _, group, checks in SLACK_GROUPS}
    slacks = {}
    for index, line in enumerate(lines[1:], 2):
        where = f"{path}:{index}"
        words = line.split("\t")
        if len(words) != 7:
            raise InputError(f"{where}: cannot parse '{line}'")
        corner, group, check = words[:3]
        if corner not in CORNERS or check not in checks.get(group, ()):
            raise InputError(f"{where}: no table row for {corner} {group} {check}")
        if (corner, group, check) in slacks:
            raise InputError(f"{where}: {corner} {group} {check} given twice")
        slacks[corner, group, check] = (number(words[4], where, ARRIVAL), number(words[5], where, ARRIVAL))
    return slacks


# TABLES
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            bullet = "   * -" if column == 0 else "     -"
            lines.append(f"{bullet} {cell}" if cell else bullet)
    return lines


def arrivals_table(run, trees):
    slow, fast = trees[SLOW], trees[FAST]
    rows = []
    for label, budget, name in (("clk_core at the input buffer", None, TRUNK_INPUT),
                                ("root mux output", MUX_BUDGET, ROOT_MUX),
                                ("root buffer output", None, ROOT_BUFFER)):
        rows.append([label, f"{budget:.2f}" if budget else ""] +
                    [figure(need(report["points"], name, path, "point")[0]) for report, path in (slow, fast)])
    rows.append(["arm buffer outputs", ""] +
                [", ".join(figure(need(report["points"], arm, path, "point")[0]) for arm in ARMS)
                 for report, path in (slow, fast)])
    outputs = [[report["gates"][gate_name(tree)][1] for tree in TREES] for report, _ in (slow, fast)]
    rows.append(["gate outputs (all nine)", f"{MUX_BUDGET + ARMS_BUDGET + GATE_BUDGET:.2f}"] +
                [span(min(values), max(values)) for values in outputs])
    sinks = MUX_BUDGET + ARMS_BUDGET + GATE_BUDGET + TREE_BUDGET
    rows.append(["flops and SRAMs, latest", f"{sinks + RESERVE:.2f} ({sinks:.2f} and a reserve of {RESERVE:.2f})"] +
                [figure(clock_line(report, CLOCK, path)[3]) for report, path in (slow, fast)])
    return list_table(f"Arrivals against the budget, run {run} (ns)", ["Point", "Budget, slow", "Slow", "Fast"], rows)


def trees_table(run, sinks):
    rows = []
    for tree in TREES:
        count, slow_early, slow_late, slow_slew = sinks[SLOW][tree]
        fast_count, fast_early, fast_late, _ = sinks[FAST][tree]
        if count != fast_count:
            raise InputError(f"tree {tree} has {count} sinks at {SLOW} and {fast_count} at {FAST}")
        rows.append([tree, f"{count:,}", span(slow_early, slow_late), figure(slow_late - slow_early),
                     span(fast_early, fast_late), figure(slow_slew)])
    header = ["Tree", "Sinks", "Slow, range", "Slow, spread", "Fast, range", "Slowest clock slew, slow"]
    return list_table(f"Regional trees in run {run}, late arrival at the flops and SRAMs (ns)", header, rows)


def limits_table(run, sinks, facts):
    # Only the specification's limits are marked as missed, since the split and the typical slew are aims.
    def cells(values, limit, judged):
        return [f"{value:.3f} ns" + (" (missed)" if judged and round(value, 3) > limit else "") for value in values]

    widest = {corner: max(TREES, key=lambda tree: sinks[corner][tree][2] - sinks[corner][tree][1])
              for corner in CORNERS}
    spreads = [sinks[corner][widest[corner]][2] - sinks[corner][widest[corner]][1] for corner in CORNERS]
    tree_cells = cells(spreads, TREE_SPLIT, False)
    if widest[FAST] != widest[SLOW]:
        tree_cells[1] += f" ({widest[FAST]})"
    slews = [max(sinks[corner][tree][3] for tree in TREES) for corner in CORNERS]
    rows = [
        ["insertion delay, latest flop or SRAM (``scripts/clock_check``)", f"{INSERTION_LIMIT} ns"] +
        cells([facts[corner]["insertion"] for corner in CORNERS], INSERTION_LIMIT, True),
        ["skew over every flop and SRAM, late arrivals (``scripts/clock_check``)", f"{SKEW_LIMIT} ns"] +
        cells([facts[corner]["skew"] for corner in CORNERS], SKEW_LIMIT, True),
        ["spread of the gate outputs (``scripts/clock_check``)", f"{GATE_SPLIT:.2f} ns"] +
        cells([facts[corner]["gate_spread"] for corner in CORNERS], GATE_SPLIT, False),
        [f"spread within a tree, widest ({widest[SLOW]})", f"{TREE_SPLIT:.2f} ns"] + tree_cells,
        ["slowest clock slew at a flop or SRAM", f"{TYPICAL_SLEW:.2f} ns (typical)"] +
        cells(slews, TYPICAL_SLEW, False),
    ]
    return list_table(f"Run {run} against the skew split and the limits", ["Figure", "Limit", "Slow", "Fast"], rows)


def insertion_table(run, reports):
    rows = []
    for mode, (label, clocks) in MODES.items():
        slow, slow_path = reports[mode, SLOW]
        fast, fast_path = reports[mode, FAST]
        for report, path in ((slow, slow_path), (fast, fast_path)):
            if sorted(report["clocks"]) != sorted(clocks):
                raise InputError(f"{path}: clock lines for {', '.join(report['clocks']) or 'no clock'}, "
                                 f"expected {', '.join(clocks)}")
        for clock in clocks:
            count, _, slow_early, slow_late = clock_line(slow, clock, slow_path)
            fast_count, _, fast_early, fast_late = clock_line(fast, clock, fast_path)
            if count != fast_count:
                raise InputError(f"{clock} reaches {count} sinks in {slow_path} and {fast_count} in {fast_path}")
            rows.append([clock, label, f"{count:,}", span(slow_early, slow_late), span(fast_early, fast_late)])
    header = ["Clock", "Mode", "Flops and SRAMs", "Slow, earliest to latest", "Fast, earliest to latest"]
    return list_table(f"Insertion delay from the clock pin (run {run}, ns)", header, rows)


def budgets_table(run, constraints, views):
    budgets = read_delays(constraints)
    resolved = {corner: views / f"minerva_dem_func_{corner}.sdc" for corner in CORNERS}
    delays = {corner: read_delays(path) for corner, path in resolved.items()}
    rows = []
    for label, direction, ports in BUDGET_GROUPS:
        high, low = port_delays(budgets, constraints, direction, ports)
        row = [f"{label}, {direction} max / min", f"{high:g} / {low:g}"]
        for corner in CORNERS:
            high, low = port_delays(delays[corner], resolved[corner], direction, ports)
            row.append(f"{high:.3f} / {low:.3f}")
        rows.append(row)
    header = ["Ports", "Budget (ns)"] + [f"{corner} (ns)" for corner in CORNERS]
    return list_table(f"Functional budgets against the clock pin (run {run})", header, rows)


def slacks_table(run, path):
    slacks = read_slacks(path)
    rows = []
    for label, group, checks in SLACK_GROUPS:
        row = [label, " / ".join(checks)]
        for corner in CORNERS:
            for side in (0, 1):
                values = []
                for check in checks:
                    if (corner, group, check) not in slacks:
                        raise InputError(f"{path}: no {corner} {group} {check} row")
                    values.append(figure(slacks[corner, group, check][side]))
                row.append(" / ".join(values))
        rows.append(row)
    header = ["Port group", "Check", "Block, slow", "Model, slow", "Block, fast", "Model, fast"]
    return list_table(f"Boundary slacks (ns) of the routed database of run {run}", header, rows)


# REGIONS
def fill(path, run, tables):
    begin = re.compile(rf"\.\. generated by {re.escape(SCRIPT)} from run \S+: begin (\w+)")
    end = re.compile(rf"\.\. generated by {re.escape(SCRIPT)}: end (\w+)")
    lines = read_lines(path)
    written = []
    filled = set()
    index = 0
    while index < len(lines):
        match = begin.fullmatch(lines[index])
        if end.fullmatch(lines[index]):
            raise InputError(f"{path}:{index + 1}: end marker without its begin marker")
        if not match:
            written.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        if name not in tables or name in filled:
            raise InputError(f"{path}:{index + 1}: region '{name}' is unknown or given twice")
        close = index + 1
        while close < len(lines) and not begin.fullmatch(lines[close]) and not end.fullmatch(lines[close]):
            close += 1
        closing = end.fullmatch(lines[close]) if close < len(lines) else None
        if not closing or closing.group(1) != name:
            raise InputError(f"{path}:{index + 1}: region '{name}' has no end marker of its own")
        written += [f".. generated by {SCRIPT} from run {run}: begin {name}", ""] + tables[name] + \
                   ["", f".. generated by {SCRIPT}: end {name}"]
        filled.add(name)
        index = close + 1
    missing = sorted(set(tables) - filled)
    if missing:
        raise InputError(f"{path}: no region for {', '.join(missing)}")
    return path.read_text(), "\n".join(written) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Rewrite the result tables of the clocking and integration notes")
    parser.add_argument("--build", required=True, type=Path, help="build folder of the run")
    parser.add_argument("--run", required=True, help="run label that the tables name")
    parser.add_argument("--clock-trees", type=Path, help="reports of make clock-trees (BUILD/checks/clock_trees)")
    parser.add_argument("--clock-check", type=Path,
                        help="facts of scripts/clock_check (BUILD/checks/signoff/clock_check)")
    parser.add_argument("--doc", default=ROOT / "doc", type=Path)
    parser.add_argument("--check", action="store_true", help="compare with the notes instead of writing them")
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9]+", args.run):
        parser.error(f"run label '{args.run}' must be letters and digits")
    tree_folder = args.clock_trees or args.build / "checks" / "clock_trees"
    check_folder = args.clock_check or args.build / "checks" / "signoff" / "clock_check"

    try:
        # INPUTS
        reports = {}
        for mode in MODES:
            for corner in CORNERS:
                path = tree_folder / f"{mode}_{corner}.txt"
                reports[mode, corner] = (read_trees(path, mode, corner), path)
        trees = {corner: reports["func", corner] for corner in CORNERS}
        sinks = {corner: tree_sinks(*trees[corner]) for corner in CORNERS}
        facts = {corner: read_clock_check(check_folder, corner) for corner in CORNERS}
        views = args.build / "views"

        # NOTES
        notes = {
            args.doc / "clocking.rst": {
                "arrivals": arrivals_table(args.run, trees),
                "trees": trees_table(args.run, sinks),
                "limits": limits_table(args.run, sinks, facts),
            },
            args.doc / "integration.rst": {
                "insertion": insertion_table(args.run, reports),
                "budgets": budgets_table(args.run, ROOT / "constraints" / "minerva_dem_func.sdc", views),
                "slacks": slacks_table(args.run, views / "minerva_dem_boundary_slacks.tsv"),
            },
        }
        texts = {path: fill(path, args.run, tables) for path, tables in notes.items()}
    except InputError as error:
        print(f"doc_tables: {error}", file=sys.stderr)
        sys.exit(2)

    # WRITE OR COMPARE
    differ = False
    for path, (old, new) in texts.items():
        name = os.path.relpath(path)
        if old == new:
            print(f"{name}: tables of run {args.run} unchanged")
        elif args.check:
            differ = True
            sys.stdout.writelines(difflib.unified_diff(old.splitlines(True), new.splitlines(True), name,
                                                       f"{name} (run {args.run})"))
        else:
            path.write_text(new)
            print(f"{name}: tables of run {args.run} written")
    sys.exit(1 if differ else 0)

if __name__ == "__main__":
    main()
