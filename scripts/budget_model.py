#!/usr/bin/env python3
"""Budget timing model of the tile"""

import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL budget_model: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                figures[words[0]] = words[1:]
    needed = ("corner", "period", "spine_share", "station_min", "station_hold", "slews", "insertion", "inputs", "outputs")
    for name in needed:
        if name not in figures:
            fail(f"{path} has no line '{name}'")
    slews = [float(value) for value in figures["slews"]]
    insertion = [float(value) for value in figures["insertion"]]
    if len(slews) != len(insertion) or len(slews) < 2:
        fail(f"{path}: {len(slews)} slews against {len(insertion)} insertion delays")
    if slews != sorted(slews):
        fail(f"{path}: the slews do not rise")
    return {
        "corner": figures["corner"][0],
        "period": float(figures["period"][0]),
        "spine_share": float(figures["spine_share"][0]),
        "station_min": float(figures["station_min"][0]),
        "station_hold": float(figures["station_hold"][0]),
        "slews": slews,
        "insertion": insertion,
        "inputs": set(figures["inputs"]),
        "outputs": set(figures["outputs"]),
    }


def budget_values(figures, setup_allowance, hold_allowance):
    """Each arc by clock slew: the insertion delay plus the budget share, the clock uncertainty given back"""
    tile_share = figures["period"] - figures["spine_share"]
    insertion = figures["insertion"]
    return {
        "output_early": [delay + figures["station_hold"] + hold_allowance for delay in insertion],
        "output_late": [delay + tile_share - setup_allowance for delay in insertion],
        "input_setup": [tile_share - setup_allowance - delay for delay in insertion],
        "input_hold": [delay + figures["station_min"] - hold_allowance for delay in insertion],
    }


def table(name, template, values, columns):
    rows = ", \\\n".join('"' + ",".join(f"{value:.2f}" for _ in range(columns)) + '"' for value in values)
    return [f"        {name}({template}) {{", f"          values({rows});", "        }"]


def output_groups(values, transitions):
    groups = []
    for kind, condition in (("output_early", True), ("output_late", False)):
        groups += ["      timing() {", '        related_pin : "core_clk";', "        timing_type : rising_edge;"]
        if condition:
            groups.append("        sdf_cond : \"1'b1\";")
        groups += table("cell_rise", "budget_delay", values[kind], 2)
        groups += transitions.get("rise_transition", [])
        groups += table("cell_fall", "budget_delay", values[kind], 2)
        groups += transitions.get("fall_transition", [])
        groups.append("      }")
    return groups


def input_groups(values):
    groups = []
    for kind, timing_type in (("input_hold", "hold_rising"), ("input_setup", "setup_rising")):
        groups += ["      timing() {", '        related_pin : "core_clk";', f"        timing_type : {timing_type};"]
        groups += table("rise_constraint", "budget_constraint", values[kind], 2)
        groups += table("fall_constraint", "budget_constraint", values[kind], 2)
        groups.append("      }")
    return groups


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]"""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"the group at line {start + 1} never closes")


def transition_tables(lines):
    """The output slew tables of the view's late arc, copied into both budget arcs"""
    found = {}
    index = 0
    late = None
    while index < len(lines):
        if lines[index].strip() == "timing() {":
            end = group_end(lines, index)
            body = lines[index:end + 1]
            if any("timing_type : rising_edge;" in line for line in body) and not any("sdf_cond" in line for line in body):
                late = body
            index = end + 1
            continue
        index += 1
    if late is None:
        return None
    index = 0
    while index < len(late):
        match = re.match(r"\s*(rise_transition|fall_transition)\(", late[index])
        if match:
            end = group_end(late, index)
            found[match.group(1)] = late[index:end + 1]
            index = end + 1
            continue
        index += 1
    return found


def rewrite(view_lines, figures, values, library):
    header = []
    body = []
    in_cell = False
    index = 0
    changed = {"inputs": set(), "outputs": set()}
    while index < len(view_lines):
        line = view_lines[index]
        if not in_cell:
            match = re.match(r"library \((\S+)\) \{", line)
            if match:
                line = f"library ({library}) {{"
            if re.match(r'\s*cell \("?mxe_tile"?\) \{', line):
                in_cell = True
                header.append(line)
                index += 1
                continue
            if re.match(r"\s*lu_table_template\(template_1\) \{", line):
                header += budget_templates(figures)
            header.append(line)
            index += 1
            continue
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match and match.group(1) in figures["inputs"] | figures["outputs"]:
            name = match.group(1)
            end = group_end(view_lines, index)
            pin = view_lines[index:end + 1]
            kept = []
            position = 0
            while position < len(pin) - 1:
                if pin[position].strip() == "timing() {":
                    position = group_end(pin, position) + 1
                    continue
                kept.append(pin[position])
                position += 1
            if name in figures["outputs"]:
                transitions = transition_tables(pin)
                if transitions is None:
                    fail(f"the view has no late clock-to-output arc at {name}")
                body += kept + output_groups(values, transitions) + [pin[-1]]
                changed["outputs"].add(name)
            else:
                body += kept + input_groups(values) + [pin[-1]]
                changed["inputs"].add(name)
            index = end + 1
            continue
        body.append(line)
        index += 1
    for direction in ("inputs", "outputs"):
        missing = figures[direction] - changed[direction]
        if missing:
            fail(f"{len(missing)} station {direction} are not pins of the view, such as {sorted(missing)[:3]}")
    return header + body


def budget_templates(figures):
    slews = ",".join(f"{slew:g}" for slew in figures["slews"])
    return [
        "  lu_table_template(budget_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{slews}");',
        '    index_2("0,1000");',
        "  }",
        "  lu_table_template(budget_constraint) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{slews}");',
        '    index_2("0,1000");',
        "  }",
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the tile's budget timing model for one corner")
    parser.add_argument("--view", required=True, help="the tile's timing view of the corner")
    parser.add_argument("--figures", required=True, help="insertion delays and budgets of the corner")
    parser.add_argument("--setup-allowance", type=float, required=True, help="setup uncertainty given back, ps")
    parser.add_argument("--hold-allowance", type=float, required=True, help="hold uncertainty given back, ps")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    figures = read_figures(options.figures)
    values = budget_values(figures, options.setup_allowance, options.hold_allowance)
    library = f"mxe_tile_budget_{figures['corner']}"
    print(f"budget_model: {library} from {options.view}")
    with open(options.view) as handle:
        view_lines = handle.read().split("\n")
    if not any(re.match(r'\s*time_unit : "1ps";', line) for line in view_lines):
        fail(f"{options.view} is not in ps")
    lines = rewrite(view_lines, figures, values, library)

    comment = [
        f"/* Budget model of mxe_tile at the {figures['corner']} corner, generated by scripts/budget_model.py from",
        f"   {options.view} and {options.figures}. Do not edit it by hand.",
        "   Each station arc is the tile's insertion delay plus its budget share, with the clock uncertainty",
        f"   given back ({options.setup_allowance:g} ps setup, {options.hold_allowance:g} ps hold). Other pins keep the view's arcs. */",
    ]
    with open(options.output + ".new", "w") as handle:
        handle.write("\n".join(comment + lines))
    os.replace(options.output + ".new", options.output)
    for slew, delay, early, late, setup, hold in zip(figures["slews"], figures["insertion"], values["output_early"],
                                                    values["output_late"], values["input_setup"], values["input_hold"]):
        print(f"budget_model: clock slew {slew:g} ps, insertion {delay:.2f}, output early {early:.2f} late {late:.2f},"
              f" input setup {setup:.2f} hold {hold:.2f}")
    print(f"budget_model: {len(figures['inputs'])} inputs and {len(figures['outputs'])} outputs written to {options.output}")


if __name__ == "__main__":
    main()
