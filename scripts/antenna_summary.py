#!/usr/bin/env python3
# ============================================================================
# antenna_summary.py   Antenna deck markers by rule, against the list kept
# ============================================================================

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

# Markers that the strict reading may keep: up to this ratio, and only where
# the list of kept markers names them with a reason
KEPT_RATIO_LIMIT = 220.0
RULE_LIMIT = 200.0


def fail(text):
    print(f"FAIL  antenna summary: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_markers(path):
    if not path.is_file():
        fail(f"missing report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} does not parse: {error}")
    if root.tag != "report-database" or root.find("categories") is None:
        fail(f"{path} is no marker database")
    rules = [category.findtext("name") for category in root.find("categories")]
    if not rules:
        fail(f"{path} holds no rules, so the deck did not run through")

    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        box = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"(polygon|box): \((.*)\)$", text)
            number = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if shape:
                points = [tuple(float(c) for c in point.split(",")) for point in shape.group(2).split(";")]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif number:
                values[number.group(1)] = float(number.group(2))
            else:
                fail(f"{path}: unparsed marker value '{text}' under {rule}")
        if rule not in rules or box is None:
            fail(f"{path}: marker without rule or shape ({rule})")
        markers.append({"rule": rule, "cell": cell, "box": box, "ratio": marker_ratio(rule, values)})
    return rules, markers


STEP_VALUES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def marker_ratio(rule, values):
    # Cumulative ratio that the rule judged; Ant.a, c, g, h and i keep none
    step = re.match(r"Ant\.[bdef]_(\w+)$", rule)
    if not step:
        return None
    name = STEP_VALUES.get(step.group(1))
    if name not in values:
        fail(f"marker of {rule} without its value {name}")
    return values[name]


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_instances(def_path, sizes):
    text = pathlib.Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {def_path}")
    instances = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section.group(1), re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        instances.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    return instances


def place_of(box, instances):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    inside = [item for item in instances if item[0] <= x <= item[2] and item[1] <= y <= item[3]]
    if not inside:
        return "-"
    name, master = min(inside, key=lambda item: (item[2] - item[0]) * (item[3] - item[1]))[4:]
    return f"{name} ({master})"


# ----------------------------------------------------------------------------
# Kept markers
# ----------------------------------------------------------------------------

def read_kept(path):
    kept = []
    if path is None:
        return kept
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected deck, rule, x, y, ratio and reason separated by tabs")
        deck, rule, x, y, ratio, reason = fields
        try:
            entry = {"deck": deck, "rule": rule, "x": float(x), "y": float(y), "ratio": float(ratio),
                     "reason": reason.strip(), "line": number, "used": 0}
        except ValueError:
            fail(f"{path}:{number}: unparsed number")
        if not entry["reason"]:
            fail(f"{path}:{number}: no reason given")
        if entry["ratio"] > KEPT_RATIO_LIMIT:
            fail(f"{path}:{number}: a kept ratio of {entry['ratio']} exceeds {KEPT_RATIO_LIMIT}")
        kept.append(entry)
    return kept


def match_kept(deck, marker, kept):
    x = (marker["box"][0] + marker["box"][2]) / 2
    y = (marker["box"][1] + marker["box"][3]) / 2
    for entry in kept:
        if (entry["deck"] == deck and re.fullmatch(entry["rule"], marker["rule"])
                and abs(entry["x"] - x) <= 1.0 and abs(entry["y"] - y) <= 1.0
                and marker["ratio"] is not None and marker["ratio"] <= entry["ratio"]):
            entry["used"] += 1
            return entry
    return None


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, metavar="DECK=LYRDB")
    parser.add_argument("--kept", type=pathlib.Path)
    parser.add_argument("--top", default="efmd_chip")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    instances = []
    if args.def_path:
        if not args.def_path.is_file():
            fail(f"missing {args.def_path}")
        instances = read_instances(args.def_path, read_sizes(args.lef))
    kept = read_kept(args.kept)

    lines = []
    unexplained = 0
    for entry in args.report:
        deck, _, path = entry.partition("=")
        rules, markers = read_markers(pathlib.Path(path))
        lines.append(f"{deck} deck: {path}")
        lines.append(f"  {'rule':<18} markers")
        for rule in rules:
            count = sum(1 for marker in markers if marker["rule"] == rule)
            if count:
                lines.append(f"  {rule:<18} {count}")
        lines.append(f"  {'all':<18} {len(markers)}")
        for marker in markers:
            box = marker["box"]
            ratio = "-" if marker["ratio"] is None else f"{marker['ratio']:.1f}"
            where = place_of(box, instances) if instances and marker["cell"] == args.top else ""
            reason = match_kept(deck, marker, kept)
            status = f"kept: {reason['reason']}" if reason else "UNEXPLAINED"
            if not reason:
                unexplained += 1
            lines.append(f"  {marker['rule']:<18} ratio {ratio:>8}  at ({(box[0] + box[2]) / 2:.2f}, "
                         f"{(box[1] + box[3]) / 2:.2f}) in {marker['cell']}  {where}  {status}")
        lines.append("")

    for entry in kept:
        if not entry["used"]:
            lines.append(f"note: kept entry on line {entry['line']} ({entry['deck']} {entry['rule']}) matched no marker")
    verdict = "FAIL" if unexplained else "PASS"
    lines.append(f"{verdict}  antenna decks: {unexplained} markers unexplained")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")
    sys.exit(1 if unexplained else 0)


if __name__ == "__main__":
    main()
