"""Clock tree picture from a cell and a clock net drawing"""

import argparse
import sys

import numpy

from shrink_png import halve, read_png, write_png

# The cells are dimmed to this share of their brightness, under the clock nets.
CELL_BRIGHTNESS = 0.5
MARKER = (255, 255, 255)


def read_buffers(path):
    buffers = []
    with open(path) as listing:
        header = listing.readline().split()
        if len(header) != 7 or header[0] != "die" or header[5] != "resolution":
            raise SystemExit(f"{path}: no die line")
        die = [float(value) for value in header[1:5]]
        resolution = float(header[6])
        for number, line in enumerate(listing, start=2):
            fields = line.split()
            if len(fields) != 4 or fields[0] != "buffer":
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            buffers.append((float(fields[2]), float(fields[3])))
    return die, resolution, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="drawing of the cells")
    parser.add_argument("--clock", required=True, help="drawing of the clock nets on the same area")
    parser.add_argument("--buffers", required=True, help="die, resolution and clock buffer centres")
    parser.add_argument("--marker", type=int, default=9, help="side of a buffer's square in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_png(args.cells)
    clock = read_png(args.clock)
    die, resolution, buffers = read_buffers(args.buffers)
    if cells.shape != clock.shape:
        raise SystemExit(f"the drawings differ in size: {cells.shape} and {clock.shape}")
    height, width, _ = cells.shape
    expected = ((die[3] - die[1]) / resolution, (die[2] - die[0]) / resolution)
    if abs(height - expected[0]) > 2 or abs(width - expected[1]) > 2:
        raise SystemExit(f"the drawings are {width} x {height} pixels, not the die's "
                         f"{expected[1]:.0f} x {expected[0]:.0f}")
    if not buffers:
        raise SystemExit(f"{args.buffers} lists no clock buffer")

    # Lay the clock nets over the dimmed cells
    picture = numpy.round(cells * CELL_BRIGHTNESS).astype(numpy.int32)
    wires = clock.max(axis=2) > 0
    picture[wires] = clock[wires]

    # Mark each buffer with a hollow square
    half = args.marker // 2
    for x, y in buffers:
        column = int((x - die[0]) / resolution)
        row = int((die[3] - y) / resolution)
        top, bottom = max(row - half, 0), min(row + half, height - 1)
        left, right = max(column - half, 0), min(column + half, width - 1)
        picture[top:bottom + 1, [left, right]] = MARKER
        picture[[top, bottom], left:right + 1] = MARKER

    small = halve(picture)
    write_png(args.out, small, "flow/mysid_tg/clock_picture.tcl, laid over by flow/scripts/clock_picture.py")
    print(f"wrote {args.out}, {small.shape[1]} x {small.shape[0]} pixels, {len(buffers)} buffers marked")


if __name__ == "__main__":
    sys.exit(main())
