#!/usr/bin/env python3
"""Splice nets into a DEF

Takes the NETS entries of the named nets from a routed DEF and puts them into a base DEF in place of its own, new
nets at the end, so that every other net keeps its wire exactly as the base has it. The two DEFs must place the same
components in the same places.
"""

import re
import sys


def read_sections(path):
    """The lines of a DEF, and for COMPONENTS and NETS the entries by name with the range of lines they hold."""
    lines = open(path).read().split("\n")
    sections = {}
    current = None
    for number, line in enumerate(lines):
        text = line.strip()
        if re.match(r"^(COMPONENTS|NETS) \d+ ;$", text):
            current = text.split()[0]
            sections[current] = {"start": number, "entries": {}, "order": []}
            continue
        if current and text == f"END {current}":
            sections[current]["end"] = number
            current = None
            continue
        if current is None:
            continue
        section = sections[current]
        if text.startswith("- "):
            name = text.split()[1]
            section["entries"][name] = [number, number]
            section["order"].append(name)
        elif section["order"]:
            section["entries"][section["order"][-1]][1] = number
    return lines, sections


def entry(lines, span):
    return lines[span[0]:span[1] + 1]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_nets.py BASE_DEF ROUTED_DEF NET_LIST OUT_DEF")
    base_path, routed_path, list_path, out_path = sys.argv[1:]
    base, base_sections = read_sections(base_path)
    routed, routed_sections = read_sections(routed_path)
    names = [name for name in open(list_path).read().split() if name]
    if not names:
        sys.exit(f"splice_nets: {list_path} names no net")
    for section in ("COMPONENTS", "NETS"):
        if section not in base_sections or section not in routed_sections:
            sys.exit(f"splice_nets: a DEF has no {section} section")

    # Check that both DEFs place the same components alike
    base_components = {name: entry(base, span) for name, span in base_sections["COMPONENTS"]["entries"].items()}
    routed_components = {name: entry(routed, span) for name, span in routed_sections["COMPONENTS"]["entries"].items()}
    if base_components != routed_components:
        moved = sorted(name for name in base_components.keys() | routed_components.keys()
                       if base_components.get(name) != routed_components.get(name))
        sys.exit(f"splice_nets: {len(moved)} components differ, such as {', '.join(moved[:5])}")

    # Replace the entries of the named nets and append the new ones
    replaced = {}
    added = []
    for name in names:
        if name not in routed_sections["NETS"]["entries"]:
            sys.exit(f"splice_nets: the routed DEF has no net {name}")
        text = entry(routed, routed_sections["NETS"]["entries"][name])
        if "+ ROUTED" not in " ".join(text):
            sys.exit(f"splice_nets: net {name} has no wire in the routed DEF")
        if name in base_sections["NETS"]["entries"]:
            replaced[base_sections["NETS"]["entries"][name][0]] = (name, text)
        else:
            added.append(text)
    nets = base_sections["NETS"]
    out = base[:nets["start"]]
    out.append(f"NETS {len(nets['order']) + len(added)} ;")
    number = nets["start"] + 1
    while number < nets["end"]:
        if number in replaced:
            name, text = replaced[number]
            out.extend(text)
            number = nets["entries"][name][1] + 1
        else:
            out.append(base[number])
            number += 1
    for text in added:
        out.extend(text)
    out.extend(base[nets["end"]:])
    with open(out_path, "w") as file:
        file.write("\n".join(out))
    print(f"splice_nets: {len(replaced)} nets replaced and {len(added)} added in {out_path}")


if __name__ == "__main__":
    main()
