#!/usr/bin/env python3
# ============================================================================
# damage_netlist.py : plant a fault in a structural netlist
# ============================================================================

import argparse
import os
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Rewrite a netlist in place with one fault.")
    parser.add_argument("netlist")
    actions = parser.add_subparsers(dest="action", required=True)
    master = actions.add_parser("master", help="give an instance another cell")
    master.add_argument("instance")
    master.add_argument("cell")
    pin = actions.add_parser("pin", help="connect a pin of an instance to another net")
    pin.add_argument("instance")
    pin.add_argument("pin")
    pin.add_argument("net")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    with open(arguments.netlist) as source:
        text = source.read()

    # the instance's statement, from its cell name to the semicolon
    header = re.compile(r"^(\s*)(\S+)(\s+)%s(\s*\()" % re.escape(arguments.instance), re.M)
    found = header.search(text)
    if found is None:
        sys.exit("damage_netlist: no instance %s in %s" % (arguments.instance, arguments.netlist))
    end = text.index(";", found.end())
    statement = text[found.start():end]

    if arguments.action == "master":
        old = found.group(2)
        statement = found.group(1) + arguments.cell + statement[len(found.group(1)) + len(old):]
        change = "%s from %s to %s" % (arguments.instance, old, arguments.cell)
    else:
        connection = re.compile(r"\.%s\(([^()]*)\)" % re.escape(arguments.pin))
        pin_found = connection.search(statement)
        if pin_found is None:
            sys.exit("damage_netlist: %s has no pin %s" % (arguments.instance, arguments.pin))
        statement = (statement[:pin_found.start()] + ".%s(%s)" % (arguments.pin, arguments.net)
                     + statement[pin_found.end():])
        change = "%s/%s from %s to %s" % (arguments.instance, arguments.pin, pin_found.group(1).strip(),
                                          arguments.net)

    output_name = arguments.netlist + ".new"
    with open(output_name, "w") as output:
        output.write(text[:found.start()] + statement + text[end:])
    os.replace(output_name, arguments.netlist)
    print("damage_netlist: %s in %s" % (change, arguments.netlist))


if __name__ == "__main__":
    main()
