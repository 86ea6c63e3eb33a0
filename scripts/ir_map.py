#!/usr/bin/env python3
# ============================================================================
# ir_map.py   Static IR drop maps and worst drop by rail
# ============================================================================

import argparse
import collections
import csv
import math
import pathlib
import struct
import sys
import zlib

import numpy

SUPPLY_V = 1.2
POWER_SCALE = 1.25
LIMIT_MV = 24.0
TILE_UM = 10.0
PIXELS_PER_TILE = 3
COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# Colour scale from no drop (blue) to the top of the scale (red); above it
# is magenta, and places without a supply pin are dark grey. Every map of a
# series takes the same top, so that maps before and after a fix compare
# directly.
SCALE = numpy.array([[0, 0, 160], [0, 128, 255], [0, 200, 120], [240, 220, 0], [230, 40, 0]], dtype=float)
OVER = (255, 0, 255)
EMPTY = (40, 40, 40)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# Glyphs of 5 by 7 pixels for the labels
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "m": "00000 00000 11010 10101 10101 10001 10001", "x": "00000 00000 10001 01010 00100 01010 10001",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011", "/": "00000 00001 00010 00100 01000 10000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000", "+": "00000 00100 00100 11111 00100 00100 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
GLYPH_PIXELS = 2


def fail(text):
    print(f"FAIL  ir_map: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Voltages and tiles
# ----------------------------------------------------------------------------

def read_voltages(path):
    if not path.is_file():
        fail(f"no voltage file {path}")
    with open(path) as stream:
        reader = csv.DictReader(stream)
        missing = [c for c in COLUMNS if c not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    if not rows:
        fail(f"{path} holds no voltages")
    return rows


def is_ground(net):
    return net.upper().startswith(("VSS", "GND"))


def drops_of(rows, net):
    """Drop of each pin in mV at POWER_SCALE times the run's power."""
    volts = numpy.array([r[3] for r in rows])
    if not is_ground(net) and volts.max() > SUPPLY_V + 1e-6:
        fail(f"{net} reaches {volts.max():.4f} V, over the {SUPPLY_V} V supply")
    # Static drop is linear in current, so it scales with power
    return POWER_SCALE * 1e3 * (volts if is_ground(net) else SUPPLY_V - volts)


class Tiles:
    """Worst drop of each TILE_UM tile, on a grid fixed to the layout's origin."""

    def __init__(self, rows, drops):
        self.xs = numpy.array([r[1] for r in rows])
        self.ys = numpy.array([r[2] for r in rows])
        self.column0 = int(math.floor(self.xs.min() / TILE_UM)) - 1
        self.line0 = int(math.floor(self.ys.min() / TILE_UM)) - 1
        self.columns = int(math.floor(self.xs.max() / TILE_UM)) + 2 - self.column0
        self.lines = int(math.floor(self.ys.max() / TILE_UM)) + 2 - self.line0
        self.column = (numpy.floor(self.xs / TILE_UM)).astype(int) - self.column0
        self.line = (numpy.floor(self.ys / TILE_UM)).astype(int) - self.line0
        self.drop = numpy.full((self.lines, self.columns), numpy.nan)
        order = numpy.argsort(drops)
        self.drop[self.line[order], self.column[order]] = drops[order]

    def box(self, line, column):
        """Tile's lower-left and upper-right corners in um."""
        x = (column + self.column0) * TILE_UM
        y = (line + self.line0) * TILE_UM
        return x, y, x + TILE_UM, y + TILE_UM

    def index(self, x, y):
        return int(math.floor(y / TILE_UM)) - self.line0, int(math.floor(x / TILE_UM)) - self.column0


def groups_of(mask):
    """Connected groups of true tiles, corners included, largest first."""
    label = numpy.zeros(mask.shape, dtype=int)
    groups = []
    for start in zip(*numpy.nonzero(mask)):
        if label[start]:
            continue
        label[start] = len(groups) + 1
        members = [start]
        queue = collections.deque([start])
        while queue:
            line, column = queue.popleft()
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    near = (line + dy, column + dx)
                    if (0 <= near[0] < mask.shape[0] and 0 <= near[1] < mask.shape[1]
                            and mask[near] and not label[near]):
                        label[near] = len(groups) + 1
                        members.append(near)
                        queue.append(near)
        groups.append(members)
    return sorted(groups, key=len, reverse=True)


def hot_tiles(tiles, threshold):
    with numpy.errstate(invalid="ignore"):
        return numpy.nan_to_num(tiles.drop, nan=-1.0) > threshold


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def write_png(path, pixels, text):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Comment\x00" + text.encode()))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colours(values, top):
    share = numpy.clip(numpy.nan_to_num(values) / top, 0.0, 1.0) * (len(SCALE) - 1)
    low = numpy.floor(share).astype(int).clip(0, len(SCALE) - 2)
    weight = (share - low)[..., None]
    result = SCALE[low] * (1 - weight) + SCALE[low + 1] * weight
    result[numpy.nan_to_num(values) > top] = OVER
    result[numpy.isnan(values)] = EMPTY
    return result


def text_width(text):
    return len(text) * 6 * GLYPH_PIXELS


def put_text(image, text, x, y, colour=BLACK):
    text = text.upper().replace("MV", "mV").replace(" X ", " x ")
    for position, char in enumerate(text):
        glyph = GLYPHS.get(char, GLYPHS.get(char.upper(), GLYPHS[" "]))
        for row, bits in enumerate(glyph.split()):
            for bit, value in enumerate(bits):
                if value == "1":
                    top = y + row * GLYPH_PIXELS
                    left = x + (position * 6 + bit) * GLYPH_PIXELS
                    image[top:top + GLYPH_PIXELS, left:left + GLYPH_PIXELS] = colour


def tick_step(top):
    raw = top / 8.0
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1.0, 2.0, 2.5, 5.0, 10.0):
        if factor * power >= raw:
            return factor * power
    return 10.0 * power


def draw(net, tiles, drops, path, caption, top, hot_threshold):
    lines, columns = tiles.lines, tiles.columns
    grid = tiles.drop.copy()

    # Tiles between rows and under macros take the worst of their neighbours
    for _ in range(4):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:lines + 1 + dy, 1 + dx:columns + 1 + dx]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.where(numpy.all(numpy.isnan(around), axis=0), numpy.nan,
                             numpy.nanmax(numpy.where(numpy.isnan(around), -1.0, around), axis=0))
        grid = numpy.where(numpy.isnan(grid), filled, grid)

    # North up: image rows run from the top line down
    size = PIXELS_PER_TILE
    field = colours(grid[::-1], top).repeat(size, axis=0).repeat(size, axis=1)

    # Hot tiles outlined in white where a neighbour is not hot
    if hot_threshold is not None:
        hot = hot_tiles(tiles, hot_threshold)[::-1]
        padded = numpy.pad(hot, 1, constant_values=False)
        for line, column in zip(*numpy.nonzero(hot)):
            y, x = line * size, column * size
            if not padded[line, column + 1]:
                field[y:y + size, x] = WHITE
            if not padded[line + 2, column + 1]:
                field[y + size - 1, x:x + size] = WHITE
            if not padded[line + 1, column]:
                field[y:y + size, x] = WHITE
            if not padded[line + 1, column + 2]:
                field[y:y + size, x + size - 1] = WHITE

    # Hot spots named as in the hot spot list, above their top left tile
    if hot_threshold is not None:
        for number, members in enumerate(groups_of(hot_tiles(tiles, hot_threshold)), 1):
            first_line = lines - 1 - max(m[0] for m in members)
            left = min(m[1] for m in members)
            label = f"{net}-{number}"
            y = max(0, first_line * size - 7 * GLYPH_PIXELS - 3)
            x = min(max(0, left * size), field.shape[1] - text_width(label))
            field[y:y + 7 * GLYPH_PIXELS + 2, x:x + text_width(label)] = WHITE
            put_text(field, label, x + 1, y + 1)

    # Worst pin: a black-edged white cross
    worst = int(numpy.argmax(drops))
    centre_y = (lines - 1 - tiles.line[worst]) * size + size // 2
    centre_x = tiles.column[worst] * size + size // 2
    for width, colour in ((2, BLACK), (0, WHITE)):
        for offset in range(-12 - width, 13 + width):
            for across in range(-1 - width, 2 + width):
                for y, x in ((centre_y + across, centre_x + offset), (centre_y + offset, centre_x + across)):
                    if 0 <= y < field.shape[0] and 0 <= x < field.shape[1]:
                        field[y, x] = colour

    # Caption above, colour bar with ticks in mV below
    height, field_width = field.shape[:2]
    glyph_height = 7 * GLYPH_PIXELS
    caption_lines = caption.split("\n")
    width = max(field_width, 12 + max(text_width(text) for text in caption_lines))
    head = 8 + len(caption_lines) * (glyph_height + 6)
    bar_height = 18
    foot = 8 + bar_height + 6 + glyph_height + 10
    image = numpy.full((head + height + foot, width, 3), 255.0)
    for number, text in enumerate(caption_lines):
        put_text(image, text, 6, 6 + number * (glyph_height + 6))
    image[head:head + height, :field_width] = field

    bar_top = head + height + 8
    bar_left, bar_right = 20, width - 20 - text_width(" mV+")
    span = top * 1.1
    values = numpy.linspace(0.0, span, bar_right - bar_left)
    image[bar_top:bar_top + bar_height, bar_left:bar_right] = colours(values, top)[None, :, :]
    step = tick_step(top)
    for index in range(int(math.floor(top / step + 1e-9)) + 1):
        value = index * step
        x = bar_left + int(round(value / span * (bar_right - bar_left - 1)))
        image[bar_top + bar_height:bar_top + bar_height + 4, x] = BLACK
        label = f"{value:g}"
        put_text(image, label, max(0, x - text_width(label) // 2), bar_top + bar_height + 6)
    put_text(image, " mV", bar_right, bar_top + bar_height + 6)
    write_png(path, image, caption.replace("\n", "; "))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global SUPPLY_V, LIMIT_MV
    parser = argparse.ArgumentParser(description="Static IR maps of VDD and VSS from the sign-off run's voltage files.")
    parser.add_argument("--ir-dir", default="build/signoff/efmd_chip/ir", help="folder with NET.voltage.csv")
    parser.add_argument("--out", required=True, help="folder for the maps")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale-mv", type=float, default=LIMIT_MV, help="top of the colour scale, in mV")
    parser.add_argument("--label", default="", help="layout or run named in each map's caption")
    parser.add_argument("--prefix", default="", help="file name prefix, as in run6_ for run6_VDD_ir.png")
    parser.add_argument("--hot-pct", type=float, default=80.0,
                        help="outline tiles over this share of the rail's worst drop; 0 for none")
    parser.add_argument("--supply", type=float, default=SUPPLY_V,
                        help="supply of the analysis in V; the limit stays 2 %% of it")
    args = parser.parse_args()

    LIMIT_MV = LIMIT_MV * args.supply / SUPPLY_V
    SUPPLY_V = args.supply

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"ir_map: drop at {POWER_SCALE} times the run's power, against {LIMIT_MV:.0f} mV "
          f"({100 * LIMIT_MV / 1e3 / SUPPLY_V:.1f} % of {SUPPLY_V} V)")
    misses = []
    for net in args.nets:
        rows = read_voltages(pathlib.Path(args.ir_dir) / f"{net}.voltage.csv")
        drops = drops_of(rows, net)
        tiles = Tiles(rows, drops)
        worst = int(numpy.argmax(drops))
        name, x, y, _ = rows[worst]
        share = 100.0 * drops[worst] / 1e3 / SUPPLY_V
        threshold = drops[worst] * args.hot_pct / 100.0 if args.hot_pct > 0 else None
        caption = (f"{net} {args.label}".rstrip() + f"  static drop at {POWER_SCALE} x power\n"
                   f"worst {drops[worst]:.2f} mV at ({x:.0f}, {y:.0f}) um, limit {LIMIT_MV:g} mV")
        if threshold is not None:
            caption += f"\nwhite outline: tiles over {args.hot_pct:g} % of worst ({threshold:.2f} mV)"
        path = out / f"{args.prefix}{net}_ir.png"
        draw(net, tiles, drops, path, caption, args.scale_mv, threshold)
        verdict = "ok" if drops[worst] <= LIMIT_MV else "MISS"
        print(f"{net:<4} worst {drops[worst]:6.2f} mV ({share:.2f} %) at {name} ({x:.1f}, {y:.1f}), "
              f"mean {drops.mean():.2f} mV, {len(rows)} pins, map {path}  {verdict}")
        if drops[worst] > LIMIT_MV:
            misses.append(f"{net} {drops[worst]:.2f} mV")
    if misses:
        fail(f"drop over {LIMIT_MV:.0f} mV: {', '.join(misses)}")
    print(f"PASS  ir_map: worst drop within {LIMIT_MV:.0f} mV on {' and '.join(args.nets)} at {POWER_SCALE} times power")


if __name__ == "__main__":
    main()
