#!/usr/bin/env python3
# ============================================================================
# kit_cell_drc.py   The kit's DRC decks where the chip meets the kit's cells
# ============================================================================
#
# The sign-off command reads the kit's pad cells, bond pads and SRAMs as
# black boxes: it checks the chip's shapes against their pins and
# obstructions, not against the shapes that the cells really hold. A cut of
# the chip's that lands on a cut inside a pad cell is one fault that it
# cannot see. This check takes windows around every such instance out of the
# GDS: every instance that overlaps a window, whole and with the cells' own
# layout, and the top cell's own shapes (wires, grid, fill) cut to the
# windows. It runs the kit's main deck and its maximal (extra) deck on the
# cut, and both decks again on the black-box instances alone. Every marker
# of the chip's cut fails, but for two kinds, which are listed: one that the
# kit's cells alone give too (the kit's own), and one of the cut's top cell
# that lies within the edge band of the windows, where the cut ends the
# wires and fill. The summary lists every marker of both runs.
#
#   kit_cell_drc.py --gds FINAL.gds --top efmd_chip --work DIR [--threads 1]

import argparse
import fnmatch
import os
import pathlib
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_DECKS = {
    'main': ('libs.tech/klayout/tech/drc/ihp-sg13g2.drc',
             "KLayout DRC run for tables 'main' completed"),
    'maximal': ('libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc',
                'KLayout DRC run for maximum ruleSet completed'),
}
KIT_RULES = 'libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json'
KIT_TECH_RULES = 'libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json'

# The cells that the sign-off command takes as black boxes
BLACK_BOXES = ['sg13g2_IOPad*', 'sg13g2_Corner', 'sg13g2_Filler*', 'bondpad_*', 'RM_IHPSG13_*']

CUT_TOP = 'kit_cell_cut'

# The seal ring's boundary (EdgeSeal boundary) goes into the cut whole: the
# main deck fails every shape outside it (Seal.l), and a boundary cut to the
# windows would leave the instances that reach past them outside.
WHOLE_LAYERS = [(39, 4)]


def fail(text):
    print(f'FAIL  kit-cell-drc: {text}')
    sys.exit(1)


# ----------------------------------------------------------------------------
# Windows and cuts
# ----------------------------------------------------------------------------

def is_black_box(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def black_box_windows(layout, top, patterns, margin):
    """Merged windows around the black-box instances."""
    windows = db.Region()
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if is_black_box(name, patterns):
            box = instance.bbox()
            windows.insert(db.Box(box.left, box.bottom, box.right, box.top).enlarged(margin, margin))
            counts[name] = counts.get(name, 0) + 1
    windows.merge()
    return windows, counts


def write_cut(layout, top, patterns, windows, kit_only, path):
    """Writes the windows of the layout as one cell: every instance that
    overlaps them, whole, and the top cell's own shapes cut to them. With
    kit_only, the black-box instances alone."""
    cut = layout.create_cell(CUT_TOP)
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if kit_only and not is_black_box(name, patterns):
            continue
        box = instance.bbox()
        if windows.overlapping(db.Region(db.Box(box.left, box.bottom, box.right, box.top))).is_empty():
            continue
        cut.insert(instance.cell_inst)
    if not kit_only:
        for index in layout.layer_indexes():
            shapes = top.shapes(index)
            if shapes.is_empty():
                continue
            info = layout.get_info(index)
            if (info.layer, info.datatype) in WHOLE_LAYERS:
                cut.shapes(index).insert(shapes)
                continue
            cut.shapes(index).insert(db.Region(shapes) & windows)
            texts = db.Texts(shapes)
            cut.shapes(index).insert(texts & windows)
    options = db.SaveLayoutOptions()
    options.add_cell(cut.cell_index())
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    layout.delete_cell(cut.cell_index())


# ----------------------------------------------------------------------------
# Deck runs
# ----------------------------------------------------------------------------

def start_deck(args, deck, gds, name):
    report = args.work / f'{name}.lyrdb'
    log = args.work / f'{name}.log'
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    switches = {
        'input': gds, 'topcell': CUT_TOP, 'report': report, 'log': log,
        'threads': args.threads, 'run_mode': 'deep', 'tables': 'main',
        'drc_json_default': args.kit / KIT_RULES, 'drc_json': args.kit / KIT_TECH_RULES,
        'precheck_drc': 'false', 'disable_extra_rules': 'false', 'no_feol': 'false',
        'no_beol': 'false', 'no_offgrid': 'false', 'no_angle': 'false', 'density': 'false',
        'density_sanity': 'false', 'no_forbidden': 'false', 'no_pin': 'false',
        'no_recommended': 'false',
    }
    command = ['klayout', '-b', '-r', str(args.kit / KIT_DECKS[deck][0])]
    for key, value in switches.items():
        command += ['-rd', f'{key}={value}']
    (args.work / f'{name}.cmd').write_text(' '.join(command) + '\n')
    output = open(args.work / f'{name}.out', 'w')
    return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), report, log, output


def read_markers(report):
    """Markers of a report as (rule, cell, local box, box in the cut's top)
    tuples, boxes in um. A marker inside a cell is placed by the first
    instance of that cell that the report names."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f'cannot read {report}: {error}')
    parents = {}
    cells = root.find('cells')
    for cell in (cells.findall('cell') if cells is not None else []):
        name = cell.findtext('name') or ''
        variant = cell.findtext('variant') or ''
        references = cell.find('references')
        refs = references.findall('ref') if references is not None else []
        parents[(name, variant)] = [(ref.findtext('parent') or '', ref.findtext('trans') or '') for ref in refs]
    markers = []
    items = root.find('items')
    for item in (items.findall('item') if items is not None else []):
        rule = (item.findtext('category') or '').strip().strip("'")
        cell_text = (item.findtext('cell') or '').strip()
        name, _, variant = cell_text.partition(':')
        values = [value.text or '' for value in item.iter('value')]
        if not rule or not values or not name:
            fail(f'{report} holds an item without a rule, a cell or a shape')
        box = None
        for value in values:
            kind, _, text = value.partition(': ')
            shape = parse_shape(kind, text)
            if shape is None:
                fail(f'{report}: cannot read the marker "{value[:80]}"')
            box = shape if box is None else box + shape
        placed = box
        cell = (name, variant)
        for _ in range(64):
            if cell[0] == CUT_TOP:
                break
            if not parents.get(cell):
                fail(f'{report}: cell {cell_text} of a {rule} marker has no place in {CUT_TOP}')
            parent, trans = parents[cell][0]
            placed = db.DCplxTrans.from_s(trans) * placed
            parent_name, _, parent_variant = parent.partition(':')
            cell = (parent_name, parent_variant)
        else:
            fail(f'{report}: cell {cell_text} nests too deeply')
        markers.append((rule, cell_text, box, placed))
    return markers


def parse_shape(kind, text):
    """Bounding box of a marker value (polygon, box, edge or edge pair)."""
    try:
        if kind == 'polygon':
            return db.DPolygon.from_s(text).bbox()
        if kind == 'box':
            return db.DBox.from_s(text)
        if kind == 'edge':
            return db.DEdge.from_s(text).bbox()
        if kind == 'edge-pair':
            return db.DEdgePair.from_s(text).bbox()
    except RuntimeError:
        return None
    return None


# ----------------------------------------------------------------------------
# Sorting
# ----------------------------------------------------------------------------

def sort_markers(chip_markers, kit_markers, inner, dbu, tolerance=0.01):
    """States of the chip cut's markers. A marker inside a cell is the kit's
    own ('kit') where the kit's cells alone give the same rule in the same
    cell at the same place, and fails otherwise, since instances are taken
    whole. A marker of the cut's top cell that does not lie inside the
    windows less their edge band comes from the cut ('cut edge'); one that
    does is the kit's own where the kit's cells alone give the same rule
    over it, and fails otherwise."""
    kit_in_cells = {(rule, cell, str(box)) for rule, cell, box, _ in kit_markers if cell != CUT_TOP}
    kit_in_top = [(rule, placed) for rule, cell, _, placed in kit_markers if cell == CUT_TOP]
    sorted_markers = []
    for rule, cell, box, placed in chip_markers:
        if cell != CUT_TOP:
            state = 'kit' if (rule, cell, str(box)) in kit_in_cells else 'FAIL'
        elif db.Region(placed.to_itype(dbu).enlarged(1, 1)).inside(inner).is_empty():
            state = 'cut edge'
        elif any(rule == kit_rule and placed.inside(kit_box.enlarged(tolerance, tolerance))
                 for kit_rule, kit_box in kit_in_top):
            state = 'kit'
        else:
            state = 'FAIL'
        sorted_markers.append((state, rule, cell, placed))
    return sorted_markers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', type=pathlib.Path, required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--work', type=pathlib.Path, required=True)
    parser.add_argument('--kit', type=pathlib.Path,
                        default=pathlib.Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2')
    parser.add_argument('--margin-um', type=float, default=12.0,
                        help='window around each black box')
    parser.add_argument('--edge-um', type=float, default=6.0,
                        help='band inside a window edge: a marker that reaches into it comes from the cut')
    # KLayout 0.30.8 crashed (signal 11) in a worker thread of the maximal
    # deck's deep mode with 4 threads, so each of the four runs takes one by
    # default; they run side by side.
    parser.add_argument('--threads', type=int, default=1, help='threads of each of the four runs')
    parser.add_argument('--cells', nargs='*', default=BLACK_BOXES)
    args = parser.parse_args()

    started = time.time()
    # The decks take relative paths from the input's folder
    args.gds = args.gds.resolve()
    args.work = args.work.resolve()
    args.kit = args.kit.resolve()
    if not args.gds.is_file():
        fail(f'no GDS {args.gds}')
    for deck, _ in KIT_DECKS.values():
        if not (args.kit / deck).is_file():
            fail(f'no kit deck {args.kit / deck}')
    args.work.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        fail(f'no cell {args.top} in {args.gds}')
    dbu = layout.dbu
    margin = int(round(args.margin_um / dbu))
    windows, counts = black_box_windows(layout, top, args.cells, margin)
    if not counts:
        fail(f'no instance of {", ".join(args.cells)} in {args.top}')
    area = windows.area() * dbu * dbu / 1e6
    print(f'kit-cell-drc: {sum(counts.values())} black boxes '
          f'({", ".join(f"{count} {name}" for name, count in sorted(counts.items()))}), '
          f'windows of {area:.3f} mm2', flush=True)

    cuts = {'chip': args.work / 'chip_cut.gds', 'kit': args.work / 'kit_cut.gds'}
    write_cut(layout, top, args.cells, windows, False, cuts['chip'])
    write_cut(layout, top, args.cells, windows, True, cuts['kit'])
    del layout
    print(f'kit-cell-drc: wrote the cuts ({time.time() - started:.0f} s)', flush=True)

    runs = {}
    for which, gds in cuts.items():
        for deck in KIT_DECKS:
            runs[(which, deck)] = start_deck(args, deck, gds, f'{which}_{deck}')
    markers = {}
    for (which, deck), (process, report, log, output) in runs.items():
        code = process.wait()
        output.close()
        if code != 0:
            fail(f'the {deck} deck on the {which} cut ended with code {code} '
                 f'(see {args.work}/{which}_{deck}.out)')
        if not log.is_file() or KIT_DECKS[deck][1] not in log.read_text(errors='replace'):
            fail(f'the {deck} deck on the {which} cut did not reach its end ({log})')
        if not report.is_file():
            fail(f'the {deck} deck on the {which} cut wrote no report')
        markers[(which, deck)] = read_markers(report)
    print(f'kit-cell-drc: ran both decks on both cuts ({time.time() - started:.0f} s)', flush=True)

    inner = windows.sized(-int(round(args.edge_um / dbu)))
    lines = []
    counted = 0
    for deck in KIT_DECKS:
        for state, rule, cell, placed in sort_markers(markers[('chip', deck)], markers[('kit', deck)],
                                                       inner, dbu):
            counted += state == 'FAIL'
            centre = placed.center()
            lines.append(f'{state:8s}  {deck:7s}  {rule:24s}  at ({centre.x:.3f}, {centre.y:.3f}) um  in {cell}')
        for rule, cell, box, placed in markers[('kit', deck)]:
            centre = placed.center()
            lines.append(f'{"kit run":8s}  {deck:7s}  {rule:24s}  at ({centre.x:.3f}, {centre.y:.3f}) um  in {cell}')
    summary = args.work / 'summary.txt'
    summary.write_text('\n'.join(sorted(lines)) + ('\n' if lines else ''))
    by_rule = {}
    for line in sorted(lines):
        if line.startswith('FAIL'):
            deck, rule = line.split()[1:3]
            by_rule.setdefault((deck, rule), []).append(line.split(' at ', 1)[1].split('  in ')[0])
    for (deck, rule), places in sorted(by_rule.items()):
        shown = '; '.join(places[:3]) + ('; ...' if len(places) > 3 else '')
        print(f'{deck:7s}  {rule:24s}  {len(places):6d} markers  {shown}')
    kit_own = sum(line.startswith('kit ') for line in lines)
    at_edge = sum(line.startswith('cut edge') for line in lines)
    listed = f'{kit_own} listed as the kit\'s own and {at_edge} at a cut edge, {summary}'
    if counted:
        fail(f'{counted} markers of the kit\'s decks where the chip meets the kit\'s cells ({listed})')
    print(f'PASS  kit-cell-drc: no marker of the main and maximal decks in the windows around '
          f'{sum(counts.values())} black boxes, {area:.3f} mm2 ({listed}; {time.time() - started:.0f} s)')


if __name__ == '__main__':
    main()
