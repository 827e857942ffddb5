#!/usr/bin/env python3
"""Drawn layers through M1 of a metal-only revision against its start GDS.

Every layer of either file counts, except the kit's layers from V1 upward,
so a layer that the list does not know is compared too. Each layer is
flattened and merged in both files and the two are XORed, so a via whose M1
enclosure lies inside the pin that it lands on changes nothing. Writes a
record for check_record.py and exits non-zero on any difference.
"""

import argparse
import json
import sys

import klayout.db as kdb

# GDS layer numbers from V1 (21) and M2 (20) upward, with the pad layers
ABOVE_M1 = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 96}


def layers_through_m1(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ABOVE_M1:
            found[(info.layer, info.datatype)] = index
    return found


def region(layout, top, index):
    if index is None:
        return kdb.Region()
    result = kdb.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("revised")
    parser.add_argument("--record", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--top", help="top cell, if not the only one")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.start, arguments.revised):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
        if top is None:
            sys.exit(f"{path}: no top cell {arguments.top or ''}")
        layouts.append((layout, top))

    keys = sorted(set(layers_through_m1(layouts[0][0])) | set(layers_through_m1(layouts[1][0])))
    differences = {}
    compared = []
    for key in keys:
        shapes = []
        for layout, top in layouts:
            index = layers_through_m1(layout).get(key)
            shapes.append(region(layout, top, index))
        changed = shapes[0] ^ shapes[1]
        name = f"{key[0]}/{key[1]}"
        compared.append(name)
        if not changed.is_empty():
            box = changed.bbox()
            differences[name] = {
                "polygons": changed.count(),
                "area_um2": round(changed.area() * layouts[0][0].dbu ** 2, 6),
                "first": [round(box.left * layouts[0][0].dbu, 3), round(box.bottom * layouts[0][0].dbu, 3)],
            }

    if not compared:
        sys.exit("no layer through M1 in either file")
    record = {
        "key": arguments.key,
        "value": sum(item["polygons"] for item in differences.values()),
        "limit": 0,
        "pass": not differences,
        "layers": compared,
        "differences": differences,
    }
    with open(arguments.record, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"{arguments.key}: {len(compared)} layers through M1 compared, "
          f"{record['value']} polygons differ")
    for name, item in differences.items():
        print(f"  {name}: {item['polygons']} polygons, {item['area_um2']} um2, first at {item['first']}")
    return 0 if record["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
