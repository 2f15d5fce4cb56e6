import argparse
import os
import struct
import sys
import time

import klayout.db as db


def read_layout(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAULT: {path} is missing")
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_name(key):
    return f"{key[0]}/{key[1]}"


def flat_content(layout, cell):
    regions = {}
    texts = {}
    for index in layout.layer_indexes():
        if cell.bbox_per_layer(index).empty():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            regions[key] = region
        labels = set()
        iterator = cell.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            labels.add((text.string, str(text.trans)))
            iterator.next()
        if labels:
            texts[key] = labels
    return regions, texts


def compare_cell(layout_a, cell_a, layout_b, cell_b):
    regions_a, texts_a = flat_content(layout_a, cell_a)
    regions_b, texts_b = flat_content(layout_b, cell_b)
    differences = []
    for key in sorted(set(regions_a) | set(regions_b)):
        difference = regions_a.get(key, db.Region()) ^ regions_b.get(key, db.Region())
        if not difference.is_empty():
            differences.append(f"{layer_name(key)} {difference.count()} polygons, "
                               f"{difference.area() * layout_a.dbu ** 2:.4f} um2")
    for key in sorted(set(texts_a) | set(texts_b)):
        only = texts_a.get(key, set()) ^ texts_b.get(key, set())
        if only:
            names = " ".join(sorted({string for string, _ in only}))
            differences.append(f"{layer_name(key)} {len(only)} texts ({names})")
    return differences, len(regions_a), sum(len(labels) for labels in texts_a.values())


def own_shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def structure_names(path):
    names = []
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise SystemExit(f"FAULT: {path} has a record of length {length} at byte {position}")
        if record == 0x0606:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode())
        elif record == 0x0400:
            break
        position += length
    return names


def merge(base_path, input_paths, top_name, out_path):
    started = time.time()
    merged = read_layout(base_path)
    top = merged.cell(top_name)
    if top is None or top.is_ghost_cell():
        print(f"FAIL: {base_path} has no cell {top_name}")
        return [], [], ["no top cell"]
    placeholders = sorted(cell.name for cell in merged.each_cell()
                          if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.is_empty()))
    for name in placeholders:
        merged.cell(name).ghost_cell = True
    print(f"base {base_path}: {merged.cells()} cells, placeholders {' '.join(placeholders) or 'none'}")

    compared = []
    differing = []
    filled = {}
    shapes_not_taken = 0
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in input_paths:
        layout = read_layout(path)
        if abs(layout.dbu - merged.dbu) > 1e-12:
            print(f"FAIL: {path} has a database unit of {layout.dbu} um, the base {merged.dbu} um")
            return [], [], ["database unit"]
        new = shared = 0
        for cell in layout.each_cell():
            existing = merged.cell(cell.name)
            if existing is None:
                new += 1
            elif existing.is_ghost_cell():
                if not cell.is_ghost_cell() and not cell.is_empty():
                    filled[cell.name] = path
            elif not cell.is_ghost_cell():
                shared += 1
                differences, layers, texts = compare_cell(merged, existing, layout, cell)
                compared.append(cell.name)
                shapes_not_taken += own_shape_count(layout, cell)
                if differences:
                    differing.append(cell.name)
                    for difference in differences:
                        print(f"differ {cell.name} {difference}")
                else:
                    print(f"agree {cell.name} ({layers} layers, {texts} texts)")
        print(f"input {path}: {layout.cells()} cells, {new} new, {shared} shared")
        # shared cells keep the copy already merged, placeholders take the input's
        merged.read(path, options)

    print(f"shared cells compared: {len(compared)}, agreed: {len(compared) - len(differing)}, "
          f"differ: {len(differing)}")
    print(f"shapes in the copies not taken: {shapes_not_taken}")
    for name in placeholders:
        if name in filled:
            print(f"placeholder {name} from {filled[name]}")
    unfilled = [name for name in placeholders if name not in filled]
    others = []
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [top_name]:
        others.append(f"top cells {' '.join(tops)}, expected {top_name} alone")
    if differing:
        print(f"FAIL: cells differ between inputs: {' '.join(differing)}")
    if unfilled:
        print(f"FAIL: no input holds a layout for {' '.join(unfilled)}")
    for fault in others:
        print(f"FAIL: {fault}")
    if differing or unfilled or others:
        return differing, unfilled, others

    # the file takes its name only once its structures are checked
    partial = out_path + ".part"
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(partial, save_options)
    names = structure_names(partial)
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        print(f"FAIL: {partial} repeats structures {' '.join(repeated)}")
        return [], [], ["repeated structures"]
    os.replace(partial, out_path)
    print(f"merged {out_path}: {len(names)} structures, each name once, top {top_name}, "
          f"{time.time() - started:.1f} s")
    return [], [], []


def altered_copy(base_path, input_paths, folder, change):
    base = read_layout(base_path)
    seen = {cell.name for cell in base.each_cell() if not cell.is_ghost_cell() and not cell.is_empty()}
    last = input_paths[-1]
    layout = read_layout(last)
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name.lower()):
        if cell.name not in seen:
            continue
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if change == "shape":
                polygons = [shape for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons)]
                for shape in polygons:
                    before = db.Region(cell.begin_shapes_rec(index)).merged()
                    shape.transform(db.Trans(db.Vector(0, 50)))
                    if not (before ^ db.Region(cell.begin_shapes_rec(index))).is_empty():
                        info = layout.get_info(index)
                        target = os.path.join(folder, "altered_shape.gds")
                        layout.write(target)
                        return cell.name, f"one shape on {info.layer}/{info.datatype} moved by 50 nm", target
                    shape.transform(db.Trans(db.Vector(0, -50)))
            else:
                for shape in list(shapes.each(db.Shapes.STexts))[:1]:
                    text = shape.text
                    text.string = text.string + "_altered"
                    shape.text = text
                    info = layout.get_info(index)
                    target = os.path.join(folder, "altered_text.gds")
                    layout.write(target)
                    return cell.name, f"label on {info.layer}/{info.datatype} renamed", target
    raise SystemExit(f"FAULT: {last} shares no cell with {base_path} that has a {change} to alter")


def self_test(base_path, input_paths, top_name, folder):
    os.makedirs(folder, exist_ok=True)
    passed = True
    for change in ("shape", "text"):
        name, how, target = altered_copy(base_path, input_paths, folder, change)
        print(f"self-test: {name} with {how} in {target}")
        differing, unfilled, others = merge(base_path, input_paths[:-1] + [target], top_name,
                                            os.path.join(folder, f"merged_{change}.gds"))
        if differing == [name] and not unfilled and not others:
            print(f"self-test: merge failed as expected on the altered {change} of {name}")
        else:
            print(f"FAIL: self-test: the merge with the altered {change} of {name} did not fail on it alone")
            passed = False

    # an input left out leaves its placeholder empty
    print(f"self-test: without {input_paths[0]}")
    differing, unfilled, others = merge(base_path, input_paths[1:], top_name,
                                        os.path.join(folder, "merged_missing.gds"))
    if unfilled and not differing and not others:
        print(f"self-test: merge failed as expected without an input, on {' '.join(unfilled)}")
    else:
        print(f"FAIL: self-test: the merge without {input_paths[0]} did not fail on an empty placeholder")
        passed = False
    return 0 if passed else 1


parser = argparse.ArgumentParser(
    description="Merge a top's GDS with the GDS of its macros and partitions, each cell once. A cell "
                "that more than one input holds is taken from the first after its flattened shapes "
                "and texts are compared layer by layer.")
parser.add_argument("base", help="the top's GDS, written from its DEF with the standard cells")
parser.add_argument("inputs", nargs="+", help="GDS of the macros and partitions, merged in this order")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--out", help="merged GDS")
parser.add_argument("--self-test", metavar="FOLDER",
                    help="alter a cell that the last input shares with the base and expect the merge to fail")
arguments = parser.parse_args()
if arguments.self_test:
    sys.exit(self_test(arguments.base, arguments.inputs, arguments.top, arguments.self_test))
if not arguments.out:
    parser.error("--out is needed unless --self-test is given")
sys.exit(1 if any(merge(arguments.base, arguments.inputs, arguments.top, arguments.out)) else 0)
