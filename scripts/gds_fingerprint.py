#!/usr/bin/env python3
"""Content fingerprint of a GDS file, for check_rebuild.py"""
import argparse
import hashlib
import sys

import klayout.db as kdb


def properties(item):
    if not item.prop_id:
        return ""
    return " props=" + repr(sorted(item.properties().items(), key=repr))


def shape_text(shape):
    text = shape.to_s()
    if shape.is_text():
        label = shape.text
        text += f" size={label.size} font={label.font} halign={label.halign} valign={label.valign}"
    return text


def instance_text(instance):
    array = ""
    if instance.is_regular_array():
        array = f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return f"{instance.cell.name} {instance.cplx_trans}{array}{properties(instance)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("--text", help="write the canonical text here")
    parser.add_argument("--break", dest="plant", choices=["add-shape"],
                        help="add a Metal2 box (10/0) to the top cell")
    parser.add_argument("--copy", help="write the layout here, after any change")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.layout)

    # Planted change for the check's own test, and a copy as the flow writes it
    if args.plant == "add-shape":
        top = layout.top_cell()
        box = kdb.Box(10000, 10000, 10200, 12000)
        top.shapes(layout.layer(10, 0)).insert(box)
        print(f"planted: Metal2 box {box} in {top.name}", file=sys.stderr)
    if args.copy:
        layout.write(args.copy)
    digest = hashlib.sha256()
    out = open(args.text, "w", encoding="utf-8", newline="\n") if args.text else None

    def emit(line):
        digest.update(line.encode() + b"\n")
        if out:
            out.write(line + "\n")

    # KLayout's writer stamps the write time into BGNLIB and every BGNSTR,
    # and the library name is free, so neither goes into the text.
    emit(f"dbu {layout.dbu:.9g}")
    layers = sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index)))

    # Cells by name
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    if len({cell.name for cell in cells}) != len(cells):
        sys.exit("FAIL two cells share a name")
    top_cells = sorted(cell.name for cell in layout.top_cells())
    emit(f"top {' '.join(top_cells)}")
    shape_count = 0
    instance_count = 0
    for cell in cells:
        emit(f"cell {cell.name}{properties(cell)}")
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines = sorted(shape_text(shape) for shape in shapes.each())
            emit(f"layer {layout.get_info(index)} {len(lines)}")
            for line in lines:
                emit(line)
            shape_count += len(lines)
        instances = sorted(instance_text(instance) for instance in cell.each_inst())
        if instances:
            emit(f"instances {len(instances)}")
            for line in instances:
                emit(line)
            instance_count += len(instances)

    if out:
        out.close()
    print(f"cells {len(cells)}")
    print(f"shapes {shape_count}")
    print(f"instances {instance_count}")
    print(f"fingerprint {digest.hexdigest()}")


if __name__ == "__main__":
    main()
