#!/usr/bin/env python3
"""Give the synthesized netlist's pass-through buffers one order, whatever order synthesis made them in.

Synthesis ends by tying constants (one sg13g2_tiehi and one sg13g2_tielo) and by putting an sg13g2_buf_1 on
each pass-through wire. Those buffers are numbered after the tie cells, and from one run of the same RTL to
the next the numbers land on the wires in a different order (runs W and AA against runs Z and AB: the same
1,508 buffer connections, with about 20 of them on other numbers). The placer reads the netlist in number
order, so the two orders gave two layouts. This step gives the buffers their numbers in the order of the
wire that each drives, and leaves every other line alone. It stops when the netlist is not as expected:
no tie cell, no such buffer, numbers with gaps, or connections that differ after the rewrite.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
BUFFER = "sg13g2_buf_1"
INSTANCE = re.compile(r"^  (\w+) _(\d+)_ \(\n((?:    \..*\n)+?)  \);\n", re.M)
BUFFER_PINS = re.compile(r"^    \.A\((.+)\),\n    \.X\((.+)\)\n$")


def fail(message):
    print(f"netlist_order: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path, help="synthesized Verilog, rewritten in place")
    args = parser.parse_args()
    text = args.netlist.read_text() if args.netlist.is_file() else fail(f"no netlist at {args.netlist}")

    instances = list(INSTANCE.finditer(text))
    ties = [int(found.group(2)) for found in instances if found.group(1) in TIE_CELLS]
    if not ties:
        fail("no tie cell with a synthesis number")
    last_tie = max(ties)
    buffers = [found for found in instances if int(found.group(2)) > last_tie]
    if not buffers:
        fail(f"no cell numbered after the tie cells (_{last_tie}_)")
    if any(found.group(1) != BUFFER for found in buffers):
        other = next(found for found in buffers if found.group(1) != BUFFER)
        fail(f"_{other.group(2)}_ after the tie cells is a {other.group(1)}, not a {BUFFER}")
    numbers = [int(found.group(2)) for found in buffers]
    if numbers != list(range(last_tie + 1, last_tie + 1 + len(numbers))):
        fail(f"the {len(numbers)} buffers after _{last_tie}_ are not numbered in one run")
    pins = [BUFFER_PINS.match(found.group(3)) for found in buffers]
    if not all(pins):
        fail("a buffer after the tie cells has pins other than A and X")
    # Escaped names keep their closing space, so each side is written back as it was read.
    connections = [(match.group(2), match.group(1)) for match in pins]
    if len({output.strip() for output, _ in connections}) != len(connections):
        fail("two buffers drive one wire")

    ordered = sorted(connections, key=lambda pair: (pair[0].strip(), pair[1].strip()))
    pieces, position = [], 0
    for found, number, (output, source) in zip(buffers, numbers, ordered):
        pieces.append(text[position:found.start()])
        pieces.append(f"  {BUFFER} _{number}_ (\n    .A({source}),\n    .X({output})\n  );\n")
        position = found.end()
    pieces.append(text[position:])
    rewritten = "".join(pieces)

    # Every instance and connection must survive the rewrite.
    after = list(INSTANCE.finditer(rewritten))
    before_cells = Counter((found.group(1), found.group(2)) for found in instances)
    after_cells = Counter((found.group(1), found.group(2)) for found in after)
    after_connections = Counter((BUFFER_PINS.match(found.group(3)).group(2), BUFFER_PINS.match(found.group(3)).group(1))
                                for found in after if int(found.group(2)) > last_tie)
    if before_cells != after_cells or after_connections != Counter(connections):
        fail("the rewrite changed the set of instances or connections")
    if len(rewritten.splitlines()) != len(text.splitlines()):
        fail("the rewrite changed the number of lines")
    moved = sum(1 for old, new in zip(connections, ordered) if old != new)
    args.netlist.write_text(rewritten)
    print(f"netlist_order: {len(buffers)} pass-through buffers _{numbers[0]}_ to _{numbers[-1]}_ ordered by the "
          f"wire they drive, {moved} renumbered")


if __name__ == "__main__":
    main()
