#!/usr/bin/env python3
# ============================================================================
# damage_def.py : plant a layout fault in a DEF
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Rewrite a DEF in place with one fault.")
    parser.add_argument("def_file")
    actions = parser.add_subparsers(dest="action", required=True)
    pin = actions.add_parser("pin", help="move a pin onto another edge of the die")
    pin.add_argument("name")
    pin.add_argument("edge", choices=["west", "east", "south", "north"])
    cell = actions.add_parser("cell", help="give instances another master")
    cell.add_argument("pattern", help="instance names, glob pattern")
    cell.add_argument("master")
    return parser.parse_args()


def move_pin(line, die, edge, half):
    """The pin's PLACED point moved so that its shape touches EDGE."""
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    x, y = int(match.group(2)), int(match.group(3))
    (x_min, y_min), (x_max, y_max) = die
    if edge == "west":
        x = x_min + half[0]
    elif edge == "east":
        x = x_max - half[0]
    elif edge == "south":
        y = y_min + half[1]
    else:
        y = y_max - half[1]
    return line[:match.start(2)] + "%d %d" % (x, y) + line[match.end(3):]


def main():
    arguments = parse_arguments()
    output_name = arguments.def_file + ".new"
    section = None
    die = None
    in_pin = False
    half = (0, 0)
    changed = 0

    with open(arguments.def_file) as source, open(output_name, "w") as output:
        for line in source:
            words = line.split()

            # sections
            if words and words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[:2] in (["END", "PINS"], ["END", "COMPONENTS"]):
                section = None
            elif words and words[0] == "DIEAREA":
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                die = tuple((int(x), int(y)) for x, y in points[:2])

            # pin
            if arguments.action == "pin" and section == "PINS":
                if words[:1] == ["-"]:
                    in_pin = words[1] == arguments.name
                if in_pin and "LAYER" in words:
                    box = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER")[1])[-4:]]
                    half = ((box[2] - box[0]) // 2, (box[3] - box[1]) // 2)
                if in_pin and re.search(r"\+ (PLACED|FIXED) ", line):
                    line = move_pin(line, die, arguments.edge, half)
                    changed += 1
                    in_pin = False

            # master
            if arguments.action == "cell" and section == "COMPONENTS" and words[:1] == ["-"]:
                if fnmatch.fnmatchcase(words[1], arguments.pattern):
                    line = line.replace(" %s " % words[2], " %s " % arguments.master, 1)
                    changed += 1

            output.write(line)

    if changed == 0:
        os.remove(output_name)
        sys.exit("damage_def: nothing in %s matches" % arguments.def_file)
    os.replace(output_name, arguments.def_file)
    print("damage_def: %d %s changed in %s" % (changed, "pins" if arguments.action == "pin" else "instances",
                                               arguments.def_file))


if __name__ == "__main__":
    main()
