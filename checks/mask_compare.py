#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one top cell."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Failure(Exception):
    pass


# Kit layer names
# Each entry of the layer properties names one layer and datatype as
# "Metal2.pin". A layer number takes the name before the dot, so that every
# datatype of Metal2 counts as Metal2.
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer properties {path}: {error}")
    purposes = {}
    numbers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        try:
            layer, datatype = (int(word) for word in source.split("@")[0].split("/"))
        except ValueError:
            continue
        purposes[(layer, datatype)] = name
        base = name.split(".")[0]
        if numbers.setdefault(layer, base) != base:
            raise Failure(f"layer {layer} has two names in {path}: {numbers[layer]} and {base}")
    if not numbers:
        raise Failure(f"no layer names in {path}")
    return purposes, numbers


# Cell contents
# An instance is known by its cell's name, transformation and array steps,
# so that the same placement matches across the two files.
def instance_key(names, array):
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        return (names[array.cell_index], trans, str(array.a), str(array.b), array.na, array.nb)
    return (names[array.cell_index], trans)


class Side:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Failure(f"{path} has no cell {top_name}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.placed = {}

    def cell(self, name):
        return self.layout.cell(name)

    def placements(self, name):
        if name not in self.placed:
            groups = defaultdict(list)
            for instance in self.cell(name).each_inst():
                groups[instance_key(self.names, instance.cell_inst)].append(instance.cell_inst)
            self.placed[name] = groups
        return self.placed[name]

    def own_shapes(self, name, layer):
        index = self.layers.get(layer)
        if index is None:
            return db.Region(), []
        shapes = self.cell(name).shapes(index)
        return db.Region(shapes), list(db.Texts(shapes).each())

    def flat_shapes(self, array, layer):
        index = self.layers.get(layer)
        if index is None:
            return db.Region(), []
        cell = self.layout.cell(array.cell_index)
        region = db.Region(cell.begin_shapes_rec(index))
        texts = db.Texts(cell.begin_shapes_rec(index))
        placed = db.Region()
        labels = []
        for trans in array.each_cplx_trans():
            placed += region.transformed(trans)
            labels += [text.transformed(trans) for text in texts.each()]
        return placed, labels

    def flat_near(self, layer, window):
        index = self.layers.get(layer)
        if index is None:
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(self.layout, self.top, index, window, True))


def label_key(text):
    return (text.string, str(text.trans))


def unmatched(labels, others):
    left = Counter(label_key(text) for text in others)
    kept = []
    for text in labels:
        key = label_key(text)
        if left[key] > 0:
            left[key] -= 1
        else:
            kept.append(text)
    return kept


def own_content_differs(old, new, name, layers):
    for layer in layers:
        old_region, old_labels = old.own_shapes(name, layer)
        new_region, new_labels = new.own_shapes(name, layer)
        if not (old_region ^ new_region).is_empty() or unmatched(old_labels, new_labels) \
                or unmatched(new_labels, old_labels):
            return True
    old_keys = {key: len(arrays) for key, arrays in old.placements(name).items()}
    new_keys = {key: len(arrays) for key, arrays in new.placements(name).items()}
    return old_keys != new_keys


def changed_cells(old, new, layers):
    old_names = {old.names[index] for index in old.top.called_cells()}
    new_names = {new.names[index] for index in new.top.called_cells()}
    changed = old_names ^ new_names
    for name in sorted(old_names & new_names):
        if own_content_differs(old, new, name, layers):
            changed.add(name)

    # A cell that holds a changed cell at any depth has changed too
    for side, names in ((old, old_names), (new, new_names)):
        for name in names - changed:
            below = {side.names[index] for index in side.cell(name).called_cells()}
            if below & changed:
                changed.add(name)
    return changed


# Where a cell can differ
# The flat contents of the two versions of a cell can differ only inside its
# own shapes' XOR, inside the same for each changed cell that both versions
# place alike, and under instances that one version lacks, which go flat.
# The labels are kept that have no partner on the other side.
class Difference:
    def __init__(self):
        self.bound = defaultdict(db.Region)
        self.old_labels = defaultdict(list)
        self.new_labels = defaultdict(list)

    def layers(self):
        return [layer for layer in self.bound
                if not self.bound[layer].is_empty() or self.old_labels[layer] or self.new_labels[layer]]


def cell_difference(old, new, name, changed, layers, known):
    if name in known:
        return known[name]
    difference = Difference()
    for layer in layers:
        old_region, old_labels = old.own_shapes(name, layer)
        new_region, new_labels = new.own_shapes(name, layer)
        difference.bound[layer] += old_region ^ new_region
        difference.old_labels[layer] += old_labels
        difference.new_labels[layer] += new_labels

    old_groups = old.placements(name)
    new_groups = new.placements(name)
    for key in set(old_groups) | set(new_groups):
        old_arrays = old_groups.get(key, [])
        new_arrays = new_groups.get(key, [])
        matched = min(len(old_arrays), len(new_arrays))
        if key[0] in changed and matched:
            below = cell_difference(old, new, key[0], changed, layers, known)
            for array in old_arrays[:matched]:
                for trans in array.each_cplx_trans():
                    for layer in below.layers():
                        difference.bound[layer] += below.bound[layer].transformed(trans)
                        difference.old_labels[layer] += [text.transformed(trans) for text in below.old_labels[layer]]
                        difference.new_labels[layer] += [text.transformed(trans) for text in below.new_labels[layer]]
        for side, arrays, labels in ((old, old_arrays, difference.old_labels),
                                     (new, new_arrays, difference.new_labels)):
            for array in arrays[matched:]:
                for layer in layers:
                    region, texts = side.flat_shapes(array, layer)
                    difference.bound[layer] += region
                    labels[layer] += texts

    for layer in layers:
        old_labels = difference.old_labels[layer]
        new_labels = difference.new_labels[layer]
        difference.old_labels[layer] = unmatched(old_labels, new_labels)
        difference.new_labels[layer] = unmatched(new_labels, old_labels)
    known[name] = difference
    return difference


# The bound may hold shapes of one side that shapes of both sides cover, so
# the full layouts are XORed once more inside it, which makes the area exact.
def exact_area(old, new, layer, bound):
    if bound.is_empty():
        return 0
    window = bound.extents()
    return ((old.flat_near(layer, window) ^ new.flat_near(layer, window)) & bound).area()


def compare(args):
    purposes, numbers = read_layer_names(args.layer_properties)
    unknown = [name for name in args.allow if name not in numbers.values()]
    if unknown:
        raise Failure(f"allowed layer {', '.join(unknown)} not in {args.layer_properties}")

    old = Side(args.old, args.top)
    new = Side(args.new, args.top)
    if old.layout.dbu != new.layout.dbu:
        raise Failure(f"database units differ: {old.layout.dbu} um in {args.old}, {new.layout.dbu} um in {args.new}")
    print(f"note  old {args.old}: {old.layout.cells()} cells")
    print(f"note  new {args.new}: {new.layout.cells()} cells")

    layers = sorted(set(old.layers) | set(new.layers))
    changed = changed_cells(old, new, layers)
    shown = ", ".join(sorted(changed)[:args.shown]) + (" and more" if len(changed) > args.shown else "")
    print(f"note  cells under {args.top}: {len(changed)} changed{': ' + shown if changed else ''}")

    old_keys = Counter({key: len(arrays) for key, arrays in old.placements(args.top).items()})
    new_keys = Counter({key: len(arrays) for key, arrays in new.placements(args.top).items()})
    print(f"note  instances of {args.top}: {sum(old_keys.values())} old, {sum(new_keys.values())} new, "
          f"{sum((old_keys - new_keys).values())} old and {sum((new_keys - old_keys).values())} new unmatched")

    # Layer by layer
    top = cell_difference(old, new, args.top, changed, layers, {})
    differences = []
    unnamed = []
    for layer in layers:
        area = exact_area(old, new, layer, top.bound[layer])
        labels = len(top.old_labels[layer]) + len(top.new_labels[layer])
        if area == 0 and labels == 0:
            if layer[0] not in numbers:
                unnamed.append(layer)
            continue
        differences.append((layer, area * old.layout.dbu * old.layout.dbu, labels))
    if unnamed:
        print(f"note  unchanged layers without a kit name: {' '.join(f'{n}/{d}' for n, d in unnamed)}")

    failed = 0
    masks = []
    for (number, datatype), area, labels in differences:
        base = numbers.get(number)
        purpose = purposes.get((number, datatype), "no purpose in the kit")
        text = f"{number}/{datatype} ({purpose}): {area:.3f} um2 differ" + (f", {labels} labels" if labels else "")
        mask = base or f"layer {number}"
        if mask not in masks:
            masks.append(mask)
        if base is None:
            print(f"FAIL  layer {text}, and the kit has no name for layer {number}")
        elif base in args.allow:
            print(f"PASS  {base} {text}")
            continue
        else:
            print(f"FAIL  {base} {text}, not an allowed layer")
        failed += 1

    outside = [mask for mask in masks if mask not in args.allow]
    listed = " ".join(masks) if masks else "none"
    if failed:
        print(f"RESULT FAIL  masks changed: {listed}" + (f", outside the allowed layers: {' '.join(outside)}" if outside else ""))
        return 1
    print(f"RESULT PASS  masks changed: {listed}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the release before")
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER",
                        help="kit layer names that may differ, each with all its datatypes")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--shown", type=int, default=10, help="changed cells named at most")
    args = parser.parse_args()
    if args.layer_properties is None:
        if not os.environ.get("PDK_ROOT"):
            print("FAIL  no --layer-properties and no PDK_ROOT")
            print("RESULT FAIL")
            return 1
        args.layer_properties = os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS)

    start = time.time()
    try:
        status = compare(args)
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("RESULT FAIL")
        status = 1
    print(f"note  {time.time() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
