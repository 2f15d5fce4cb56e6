import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

CONTENT = ("a cell's content is a sha256 over its sorted boxes, polygons, paths and texts (string, position, size, "
           "font and alignment) by GDS layer and datatype, and its instances by cell name, transformation and array, "
           "all with their properties; a child's content enters through its own digest")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if os.path.getsize(path) == 0:
        raise ValueError(f"{path} is empty")
    return digest.hexdigest()


def properties(item):
    if not item.prop_id:
        return ""
    return " props " + repr(sorted(item.properties().items(), key=repr))


def shape_text(shape):
    alignment = ""
    if shape.is_box():
        text = f"box {shape.box}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = f"polygon {shape.polygon}"
    elif shape.is_path():
        text = f"path {shape.path} round={shape.round_path}"
    elif shape.is_text():
        label = shape.text
        text = f"text {label.string!r} {label.trans} size={label.size} font={label.font}"
        alignment = f" {label.halign} {label.valign}"
    else:
        raise ValueError(f"unexpected shape {shape}")
    return text + properties(shape), alignment


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


class Gds:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise ValueError(f"no file {path}")
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.path = path
        self.dbu = layout.dbu
        self.top = tops[0].name
        self.children = {}
        self.digests = {"exact": {}, "distinct": {}, "unaligned": {}}
        layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
        for cell in layout.each_cell():
            if cell.name in self.children:
                raise ValueError(f"{path} has two cells named {cell.name}")
            lines = ["ghost"] if cell.is_ghost_cell() else []
            unaligned = list(lines)
            for index, info in layers:
                for shape in cell.shapes(index).each():
                    text, alignment = shape_text(shape)
                    lines.append(f"{info.layer}/{info.datatype} {text}{alignment}")
                    unaligned.append(f"{info.layer}/{info.datatype} {text}")
            for instance in cell.each_inst():
                text = f"instance {layout.cell(instance.cell_index).name} {instance.cplx_trans}"
                if instance.is_regular_array():
                    text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
                lines.append(text + properties(instance))
                unaligned.append(lines[-1])
            # the merge appends a same-named cell's content to the cell read first, so the top's library cells
            # repeat their shapes and are also digested without repeats and without label alignment
            self.digests["exact"][cell.name] = digest(sorted(lines))
            self.digests["distinct"][cell.name] = digest(sorted(set(lines)))
            self.digests["unaligned"][cell.name] = digest(sorted(set(unaligned)))
            self.children[cell.name] = {layout.cell(index).name for index in cell.each_child_cell()}
        self.placements = {}
        for instance in layout.cell(self.top).each_inst():
            name = layout.cell(instance.cell_index).name
            text = str(instance.cplx_trans)
            if instance.is_regular_array():
                text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
            self.placements.setdefault(name, []).append(text)

    def tree(self, root, skip=None):
        cells = set()
        pending = [root]
        while pending:
            name = pending.pop()
            if name in cells or name == skip:
                continue
            cells.add(name)
            pending.extend(self.children[name])
        return cells


def differing(first, first_cells, second, second_cells, kind="exact"):
    return sorted(name for name in first_cells | second_cells
                  if name not in first_cells or name not in second_cells
                  or first.digests[kind][name] != second.digests[kind][name])


def names(cells, count=5):
    if not cells:
        return "none"
    return ", ".join(cells[:count]) + (f" and {len(cells) - count} more" if len(cells) > count else "")


def check(old_def, new_def, old_netlist, new_netlist, old_top, new_top, old_partition, new_partition, layouts):
    failures = []
    print("top unchanged: release 1.2 against release 1.1")

    # database views byte for byte
    for kind, old_path, new_path in (("DEF", old_def, new_def), ("netlist", old_netlist, new_netlist)):
        old_sum = file_digest(old_path)
        new_sum = file_digest(new_path)
        print(f"  {kind} sha256: {old_sum} (1.1), {new_sum} (1.2)")
        if old_sum != new_sum:
            failures.append(("view", f"the top's {kind} differs from release 1.1's"))

    def read(path):
        if path not in layouts:
            layouts[path] = Gds(path)
        return layouts[path]

    old = read(old_top)
    new = read(new_top)
    old_part = read(old_partition)
    new_part = read(new_partition)
    partition = new_part.top
    for gds in (old, new):
        if partition not in gds.placements:
            raise ValueError(f"{gds.path} places no cell {partition} in its top cell")
    if old.top != new.top or old.dbu != new.dbu or old_part.top != partition:
        failures.append(("cells", f"top cells {old.top} and {new.top}, dbu {old.dbu} and {new.dbu}, "
                                  f"partition top cells {old_part.top} and {partition}"))
    print(f"  {CONTENT}")

    # the top's own cells
    old_own = old.tree(old.top, skip=partition)
    new_own = new.tree(new.top, skip=partition)
    new_tree = new.tree(partition)
    shared = new_own & new_tree
    print(f"  GDS cells: {len(old.children)} (1.1), {len(new.children)} (1.2)")
    print(f"  the partition is cell {partition} (the partition GDS's top cell) with {len(new_tree) - 1} cells below it "
          f"under their own names, {len(shared)} of them also used by the top ({names(sorted(shared), 3)})")
    print(f"  own cells ({new.top} and all it reaches without entering {partition}): {len(new_own)}, "
          f"compared exactly")
    if set(old.children) != set(new.children):
        failures.append(("cells", f"cells only in 1.1 ({names(sorted(set(old.children) - set(new.children)))}) "
                                  f"or only in 1.2 ({names(sorted(set(new.children) - set(old.children)))})"))
    changed = differing(old, old_own, new, new_own)
    print(f"  own cells that differ: {len(changed)}")
    if changed:
        failures.append(("content", f"own cells differ: {names(changed)}"))

    # partition placements
    old_places = sorted(old.placements[partition])
    new_places = sorted(new.placements[partition])
    print(f"  {partition} placements in {new.top}: {len(new_places)} ({'; '.join(new_places)})")
    if old_places != new_places:
        failures.append(("placement", f"{partition} placements differ: 1.1 {old_places}, 1.2 {new_places}"))

    # partition tree against the partition GDS of each release
    print(f"  the {partition} tree is compared with the partition GDS as distinct shapes and texts without alignment, "
          f"because the merge adds a same-named cell's content to the cell read before it, so library cells repeat "
          f"their shapes and the SRAM libraries' shared cells carry the labels of both libraries, which differ only "
          f"in alignment")
    for release, top, part in (("1.2", new, new_part), ("1.1", old, old_part)):
        top_tree = top.tree(partition)
        part_tree = part.tree(partition)
        counts = [len(differing(top, top_tree, part, part_tree, kind)) for kind in ("exact", "distinct", "unaligned")]
        print(f"  {partition} tree of the {release} top against the {release} partition GDS: {len(top_tree)} and "
              f"{len(part_tree)} cells, {counts[0]} differ exactly, {counts[1]} as distinct content, "
              f"{counts[2]} without text alignment")
        if counts[2]:
            mismatch = differing(top, top_tree, part, part_tree, "unaligned")
            failures.append(("partition", f"the {release} top does not carry the {release} partition GDS: "
                                          f"{names(mismatch)}"))
    changed = differing(old, old.tree(partition), new, new_tree)
    print(f"  {partition} tree cells that differ exactly between the tops: {len(changed)} ({names(changed)})")
    if not changed:
        failures.append(("partition", f"the {partition} tree of the 1.2 top equals that of the 1.1 top"))

    for tag, reason in failures:
        print(f"  FAIL ({tag}): {reason}")
    print(f"top unchanged: {'FAIL' if failures else 'PASS'}")
    return {tag for tag, _ in failures}


def self_test(args, layouts):
    os.makedirs(args.work, exist_ok=True)
    inputs = dict(old_def=args.old_def, new_def=args.new_def, old_netlist=args.old_netlist,
                  new_netlist=args.new_netlist, old_top=args.old_top, new_top=args.new_top,
                  old_partition=args.old_partition, new_partition=args.new_partition)

    # broken copies of release 1.2's top
    layout = db.Layout()
    layout.read(args.new_top)
    top = layout.top_cell()
    layouts[args.new_partition] = Gds(args.new_partition)
    placed = [instance for instance in top.each_inst() if instance.cell.name == layouts[args.new_partition].top]
    if not placed:
        raise ValueError(f"{args.new_top} places no partition")
    layer = layout.layer(db.LayerInfo(8, 0))
    added = top.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
    shape_path = os.path.join(args.work, "added_shape.gds")
    layout.write(shape_path)
    top.shapes(layer).erase(added)
    placed[0].transform(db.Trans(0, 1000))
    moved_path = os.path.join(args.work, "moved_partition.gds")
    layout.write(moved_path)
    layout = None

    # one placement line of the DEF moved by one unit
    def_path = os.path.join(args.work, "changed_line.def")
    with open(args.new_def) as handle:
        text = handle.read()
    changed, count = re.subn(r"^(\s*- \S+ \S+ .*?PLACED \( )(\d+)",
                             lambda match: f"{match.group(1)}{int(match.group(2)) + 1}", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"no placed component in {args.new_def}")
    with open(def_path, "w") as handle:
        handle.write(changed)

    cases = (("a shape added to the top cell", dict(new_top=shape_path), "content"),
             ("a partition placement moved by 1 um", dict(new_top=moved_path), "placement"),
             ("release 1.1's top given as release 1.2's", dict(new_top=args.old_top), "partition"),
             ("a DEF with one placement line changed", dict(new_def=def_path), "view"))
    missed = []
    for title, broken, expected in cases:
        print(f"self-test case: {title}")
        tags = check(**{**inputs, **broken}, layouts=layouts)
        for path in (shape_path, moved_path):
            layouts.pop(path, None)
        if expected not in tags:
            missed.append(f"{title} did not fail as {expected}")
    print("self-test case: the real inputs")
    if check(**inputs, layouts=layouts):
        missed.append("the real inputs failed")
    for reason in missed:
        print(f"FAIL: self-test: {reason}")
    print(f"top unchanged self-test: {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    for release in ("old", "new"):
        for view in ("def", "netlist", "top", "partition"):
            parser.add_argument(f"--{release}-{view}", required=True)
    parser.add_argument("--self-test", metavar="WORK", dest="work")
    args = parser.parse_args()

    layouts = {}
    try:
        if args.work:
            return self_test(args, layouts)
        tags = check(args.old_def, args.new_def, args.old_netlist, args.new_netlist, args.old_top, args.new_top,
                     args.old_partition, args.new_partition, layouts)
        return 1 if tags else 0
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL: {error}")
        print("top unchanged: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
