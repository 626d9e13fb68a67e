#!/usr/bin/env python3
"""Copies a flat netlist without the named output ports."""

import re
import sys


def remove_output(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is no port of the module")
    names.remove(port)
    kept = ",\n    ".join(names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    text, declarations = re.subn(rf"^\s*output\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;\s*\n", "", text, flags=re.M)
    if declarations != 1:
        sys.exit(f"{port} is declared {declarations} times as an output")

    # The nets that drove the port stay, driven and unread
    text = re.sub(rf"^\s*assign\s+{re.escape(port)}(\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
    if re.search(rf"[\s(,]{re.escape(port)}(\[\d+\])?[\s),;]", text):
        sys.exit(f"{port} is still used in the netlist")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_outputs.py NETLIST COPY PORT...")
    source, copy, *ports = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    for port in ports:
        text = remove_output(text, port)
    with open(copy, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
