#!/usr/bin/env python3
"""Replace the named nets of one SPEF by their entries in another.

The routing stage estimates every net from the global route twice: once with
each layer's own capacitance and once with the clock stage's capacitance for
wires at three times the minimum spacing. This script takes the first file
and swaps in the second file's D_NET section for each net in the list (the
nets with a spacing rule), so that the timer reads both kinds of wire as they
are drawn. Both files must come from the same database, and every listed net
must have a section in both; anything else stops the script.
"""

import argparse
import os
import sys


def read_sections(lines):
    """Yield (net name or None, text) for each part of a SPEF: the header and
    anything between sections come with None, each D_NET section with its
    net's name, backslashes removed."""
    part = []
    name = None
    for line in lines:
        if line.startswith("*D_NET "):
            if name is not None:
                raise ValueError(f"section of {name} without *END")
            if part:
                yield None, "".join(part)
            fields = line.split()
            if len(fields) < 3:
                raise ValueError(f"unparsed line {line.strip()!r}")
            name = fields[1].replace("\\", "")
            part = [line]
        elif name is not None:
            part.append(line)
            if line.startswith("*END"):
                yield name, "".join(part)
                name = None
                part = []
        else:
            part.append(line)
    if name is not None:
        raise ValueError(f"section of {name} without *END")
    if part:
        yield None, "".join(part)


def merge(base_lines, other_lines, names, output):
    """Write base with the listed nets' sections taken from other; returns
    the number replaced and the number of sections."""
    wanted = {}
    for name, text in read_sections(other_lines):
        if name in names:
            wanted[name] = text
    missing = sorted(names - set(wanted))
    if missing:
        raise ValueError(f"{len(missing)} listed nets lack a section in the other file, first {missing[0]}")
    replaced = 0
    total = 0
    seen = set()
    for name, text in read_sections(base_lines):
        if name is None:
            output.write(text)
            continue
        total += 1
        if name in names:
            output.write(wanted[name])
            seen.add(name)
            replaced += 1
        else:
            output.write(text)
    missing = sorted(names - seen)
    if missing:
        raise ValueError(f"{len(missing)} listed nets lack a section in the base file, first {missing[0]}")
    if not total:
        raise ValueError("no *D_NET section in the base file")
    return replaced, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="SPEF whose nets are kept")
    parser.add_argument("other", help="SPEF whose sections replace the listed nets")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.nets) as file:
        names = {line.strip() for line in file if line.strip()}
    if not names:
        sys.exit("merge_spef: the net list is empty")
    try:
        with open(args.base) as base, open(args.other) as other, open(args.output, "w") as output:
            replaced, total = merge(base, other, names, output)
    except ValueError as error:
        os.remove(args.output)
        sys.exit(f"merge_spef: {error}")
    print(f"merge_spef: {replaced} of {total} nets taken from {args.other}")


if __name__ == "__main__":
    main()
