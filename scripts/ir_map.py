#!/usr/bin/env python3
# ============================================================================
# ir_map.py   Static IR drop maps and worst drop by rail
# ============================================================================

import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy

SUPPLY_V = 1.2
POWER_SCALE = 1.25
LIMIT_MV = 24.0
BIN_UM = 10.0
PIXELS_PER_BIN = 2
COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# Colour scale from no drop (blue) to the limit (red); over the limit is
# magenta, and places without a supply pin are dark grey. The scale stays
# at the limit unless asked otherwise, so that maps of successive fixes
# compare directly.
SCALE = numpy.array([[0, 0, 160], [0, 128, 255], [0, 200, 120], [240, 220, 0], [230, 40, 0]], dtype=float)
OVER = (255, 0, 255)
EMPTY = (40, 40, 40)


def fail(text):
    print(f"FAIL  ir_map: {text}")
    sys.exit(1)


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
    result[values > top] = OVER
    result[numpy.isnan(values)] = EMPTY
    return result


def draw(rows, drops, path, title, top):
    xs = numpy.array([r[1] for r in rows])
    ys = numpy.array([r[2] for r in rows])
    x0, y0 = xs.min() - BIN_UM, ys.min() - BIN_UM
    columns = int((xs.max() - x0) / BIN_UM) + 2
    lines = int((ys.max() - y0) / BIN_UM) + 2
    grid = numpy.full((lines, columns), numpy.nan)
    column = ((xs - x0) / BIN_UM).astype(int)
    line = lines - 1 - ((ys - y0) / BIN_UM).astype(int)
    order = numpy.argsort(drops)
    grid[line[order], column[order]] = drops[order]

    # Bins between rows and under macros take the worst of their neighbours
    for _ in range(4):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:lines + 1 + dy, 1 + dx:columns + 1 + dx]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.where(numpy.all(numpy.isnan(around), axis=0), numpy.nan,
                             numpy.nanmax(numpy.where(numpy.isnan(around), -1.0, around), axis=0))
        grid = numpy.where(numpy.isnan(grid), filled, grid)

    pixels = colours(grid, top)
    worst = int(numpy.argmax(drops))
    for dx in range(-4, 5):
        for y, x in ((line[worst], column[worst] + dx), (line[worst] + dx, column[worst])):
            if 0 <= y < lines and 0 <= x < columns:
                pixels[y, x] = (255, 255, 255)
    bar = colours(numpy.tile(numpy.linspace(0.0, top * 1.1, columns), (max(6, lines // 40), 1)), top)
    gap = numpy.full((2, columns, 3), 255.0)
    image = numpy.concatenate([pixels, gap, bar])
    image = image.repeat(PIXELS_PER_BIN, axis=0).repeat(PIXELS_PER_BIN, axis=1)
    write_png(path, image, title)


def main():
    parser = argparse.ArgumentParser(description="Static IR maps of VDD and VSS from the sign-off run's voltage files.")
    parser.add_argument("--ir-dir", default="build/signoff/efmd_chip/ir", help="folder with NET.voltage.csv")
    parser.add_argument("--out", required=True, help="folder for the maps")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale-mv", type=float, default=LIMIT_MV, help="drop shown red, in mV")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"ir_map: drop at {POWER_SCALE} times the run's power, against {LIMIT_MV:.0f} mV "
          f"({100 * LIMIT_MV / 1e3 / SUPPLY_V:.1f} % of {SUPPLY_V} V)")
    misses = []
    for net in args.nets:
        rows = read_voltages(pathlib.Path(args.ir_dir) / f"{net}.voltage.csv")
        volts = numpy.array([r[3] for r in rows])
        ground = net.upper().startswith(("VSS", "GND"))
        if not ground and volts.max() > SUPPLY_V + 1e-6:
            fail(f"{net} reaches {volts.max():.4f} V, over the {SUPPLY_V} V supply")
        # Static drop is linear in current, so it scales with power
        drops = POWER_SCALE * 1e3 * (volts if ground else SUPPLY_V - volts)
        worst = int(numpy.argmax(drops))
        name, x, y, _ = rows[worst]
        share = 100.0 * drops[worst] / 1e3 / SUPPLY_V
        title = f"{net} static drop at {POWER_SCALE} x power, 0 to {args.scale_mv:g} mV blue to red, magenta over"
        draw(rows, drops, out / f"{net}_ir.png", title, args.scale_mv)
        verdict = "ok" if drops[worst] <= LIMIT_MV else "MISS"
        print(f"{net:<4} worst {drops[worst]:6.2f} mV ({share:.2f} %) at {name} ({x:.1f}, {y:.1f}), "
              f"mean {drops.mean():.2f} mV, {len(rows)} pins, map {out / f'{net}_ir.png'}  {verdict}")
        if drops[worst] > LIMIT_MV:
            misses.append(f"{net} {drops[worst]:.2f} mV")
    if misses:
        fail(f"drop over {LIMIT_MV:.0f} mV: {', '.join(misses)}")
    print(f"PASS  ir_map: worst drop within {LIMIT_MV:.0f} mV on {' and '.join(args.nets)} at {POWER_SCALE} times power")


if __name__ == "__main__":
    main()
