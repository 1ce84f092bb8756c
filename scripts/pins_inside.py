#!/usr/bin/env python3
"""Every pin shape of a level lies inside its outline.

Reads a level's abstract LEF (the macro's SIZE is its outline), its DEF (the
DIEAREA, and each pin's LAYER boxes moved by its PLACED point and
orientation) and its GDS (every shape of the top cell, pins and labels
among them, through KLayout's module). A shape that ends even one database
unit past the outline fails. A file that is named and missing, a LEF
without the macro or a SIZE, a DEF without DIEAREA or PINS, or a pin
statement that this reader cannot parse fails too.

Usage: pins_inside.py --lef FILE --macro NAME [--def FILE] [--gds FILE]
Prints one PINS line per file and 'pins inside: PASS' or 'pins inside: FAIL'.
"""

import argparse
import re
import sys


def lef_outline_and_pins(path, macro):
    text = open(path).read()
    match = re.search(r'^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$' % (re.escape(macro), re.escape(macro)),
                      text, re.M | re.S)
    if not match:
        raise ValueError('%s: no MACRO %s' % (path, macro))
    body = match.group(1)
    size = re.search(r'^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;', body, re.M)
    if not size:
        raise ValueError('%s: MACRO %s has no SIZE' % (path, macro))
    origin = re.search(r'^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;', body, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise ValueError('%s: MACRO %s has an ORIGIN other than 0 0' % (path, macro))
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    shapes = []
    for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        layer = None
        for line in pin_body.split(';'):
            words = line.split()
            while words and words[0] in ('PORT', 'END'):
                words = words[1:] if words[0] == 'PORT' else words[2:]
            if not words:
                continue
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                numbers = [float(w) for w in words[1:] if w not in ('MASK',)][-4:]
                if len(numbers) != 4:
                    raise ValueError('%s: pin %s: cannot read %r' % (path, name, line.strip()))
                shapes.append((name, layer, tuple(numbers)))
            elif words[0] == 'POLYGON':
                numbers = [float(w) for w in words[1:]]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((name, layer, (min(xs), min(ys), max(xs), max(ys))))
    return outline, shapes


def transform(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    maps = {
        'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
        'E': lambda x, y: (-y, x), 'W': lambda x, y: (y, -x),
        'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
        'FE': lambda x, y: (y, x), 'FW': lambda x, y: (-y, -x),
    }
    if orient not in maps:
        raise ValueError('orientation %s' % orient)
    points = [maps[orient](x, y) for x, y in corners]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def def_outline_and_pins(path):
    text = open(path).read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text)
    die = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', text)
    pins = re.search(r'^PINS\s+(\d+)\s*;(.*?)^END PINS', text, re.M | re.S)
    if not units or not die or not pins:
        raise ValueError('%s: no UNITS, two-point DIEAREA or PINS section' % path)
    scale = float(units.group(1))
    outline = tuple(int(v) / scale for v in die.groups())
    shapes = []
    count = 0
    for statement in pins.group(2).split(';'):
        statement = statement.strip()
        if not statement.startswith('-'):
            if statement:
                raise ValueError('%s: cannot read %r' % (path, statement[:80]))
            continue
        count += 1
        name = statement.split()[1]
        # Each PORT (or the pin itself) has LAYER boxes and one placement.
        for port in re.split(r'\+\s*PORT\b', statement):
            layers = re.findall(r'\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?'
                                r'\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', port)
            placed = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', port)
            if 'LAYER' in port and (not layers or not placed):
                raise ValueError('%s: pin %s: cannot read its shape' % (path, name))
            for layer, a, b, c, d in layers:
                x0, y0, x1, y1 = transform((int(a), int(b), int(c), int(d)), placed.group(3))
                px, py = int(placed.group(1)), int(placed.group(2))
                shapes.append((name, layer, ((px + x0) / scale, (py + y0) / scale,
                                             (px + x1) / scale, (py + y1) / scale)))
    if count != int(pins.group(1)):
        raise ValueError('%s: PINS says %s, read %d' % (path, pins.group(1), count))
    return outline, shapes


def gds_shapes(path, outline):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError('%s: %d top cells' % (path, len(tops)))
    top = tops[0]
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        shapes.append(('%s/%s' % (info.layer, info.datatype), str(info),
                       (box.left, box.bottom, box.right, box.top)))
    return top.name, shapes


def outside(box, outline, tolerance):
    return (box[0] < outline[0] - tolerance or box[1] < outline[1] - tolerance
            or box[2] > outline[2] + tolerance or box[3] > outline[3] + tolerance)


def report(kind, path, outline, shapes, tolerance):
    bad = [s for s in shapes if outside(s[2], outline, tolerance)]
    print('PINS %-4s %-60s shapes %6d outside %4d  outline %.3f %.3f %.3f %.3f %s'
          % (kind, path, len(shapes), len(bad), *outline, 'FAIL' if bad or not shapes else 'PASS'))
    for name, layer, box in bad[:10]:
        print('  %s on %s: %.4f %.4f %.4f %.4f' % (name, layer, *box))
    if not shapes:
        print('  no pin shape read')
    return not bad and bool(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--gds')
    args = parser.parse_args()
    # Half a database unit of the 1000 per um that LEF, DEF and GDS share.
    tolerance = 0.0005
    good = True
    try:
        outline, shapes = lef_outline_and_pins(args.lef, args.macro)
        good &= report('LEF', args.lef, outline, shapes, tolerance)
        if args.def_file:
            die, shapes = def_outline_and_pins(args.def_file)
            if abs(die[2] - die[0] - outline[2]) > tolerance or abs(die[3] - die[1] - outline[3]) > tolerance:
                print('PINS DEF  die %s differs from the LEF outline %s FAIL' % (die, outline))
                good = False
            good &= report('DEF', args.def_file, die, shapes, tolerance)
        if args.gds:
            top, shapes = gds_shapes(args.gds, outline)
            if top != args.macro:
                print('PINS GDS  top cell %s is not %s FAIL' % (top, args.macro))
                good = False
            good &= report('GDS', args.gds, outline, shapes, tolerance)
    except (OSError, ValueError, ImportError) as error:
        print('PINS error: %s FAIL' % error)
        good = False
    print('pins inside: %s' % ('PASS' if good else 'FAIL'))
    return 0 if good else 1


if __name__ == '__main__':
    sys.exit(main())
