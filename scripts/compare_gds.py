#!/usr/bin/env python3
"""Compares a chip's merged GDS with its base release's, layer by layer, for a change made by the metal layers alone."""

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# Cut and metal layers from Via1 up, the only ones a metal change may touch
ROUTING = ["Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Purposes of those layers that are drawn on the masks, and those that only name nets. Any other
# purpose (slits, resistor markers, blockages) would change what the layer means, so it is refused.
DRAWN = ["drawing", "pin", "filler"]
NAMES = ["label", "text"]

# Half the side of the box that stands for a text in the label comparison, in database units
TEXT_BOX = 1


class Unreadable(Exception):
    pass


def layer_names(path):
    """{(layer, datatype): 'Name.purpose'} from the kit's KLayout layer properties."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    names = {}
    for name, source in re.findall(r"<name>(\w+\.\w+)</name>\s*<source>([^<]*)</source>", text):
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            raise Unreadable(f"{path}: {name} has the source '{source}'")
        names.setdefault((int(match[1]), int(match[2])), name)
    return names


def routing_numbers(names, path):
    """{GDS layer number: kit name} of the routing layers."""
    numbers = {}
    for key, name in names.items():
        layer, purpose = name.split(".")
        if layer in ROUTING and purpose == "drawing":
            numbers[key[0]] = layer
    missing = set(ROUTING) - set(numbers.values())
    if missing:
        raise Unreadable(f"{path}: no drawing purpose for {', '.join(sorted(missing))}")
    return numbers


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path}: no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, give one with --top")
    return layout, tops[0]


def layer_keys(*layouts):
    found = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return sorted(found)


def has_texts(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def deep(layout, top, index, store, texts=False):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if texts:
        shapes.shape_flags = db.Shapes.STexts
    return db.Region(shapes, store)


def summary(region):
    """Area in square database units, count and extent of a difference once flattened and merged, or None."""
    if region.is_empty():
        return None
    region = region.dup()
    region.flatten()
    region.merge()
    box = region.bbox()
    return region.area(), region.count(), (box.left, box.bottom, box.right, box.top)


class Comparison:
    def __init__(self, base, new, top_name):
        self.base, self.base_top = read_layout(base, top_name)
        self.new, self.new_top = read_layout(new, top_name)

        # Each worker takes one layer at a time on one thread.
        self.shapes = db.DeepShapeStore()
        self.shapes.threads = 1

        # Texts become small boxes that carry their string, and only boxes of the same string cancel.
        self.texts = db.DeepShapeStore()
        self.texts.threads = 1
        self.texts.text_enlargement = TEXT_BOX
        self.texts.text_property_name = "text"

    def difference(self, key):
        """Summaries of the shapes' XOR and of the texts' on one layer and datatype."""
        base_index, new_index = self.base.find_layer(*key), self.new.find_layer(*key)
        base = deep(self.base, self.base_top, base_index, self.shapes)
        new = deep(self.new, self.new_top, new_index, self.shapes)
        shapes = summary(base ^ new)

        labels = None
        if any(index is not None and has_texts(layout, index)
               for layout, index in ((self.base, base_index), (self.new, new_index))):
            base = deep(self.base, self.base_top, base_index, self.texts, texts=True)
            new = deep(self.new, self.new_top, new_index, self.texts, texts=True)
            same = db.Region.SamePropertiesConstraint
            labels = summary(base.not_(new, same) + new.not_(base, same))
        return key, shapes, labels


comparison = None


def start_worker(base, new, top_name):
    global comparison
    comparison = Comparison(base, new, top_name)


def compare_layer(key):
    return comparison.difference(key)


def judge(key, names, routing, forbidden):
    """Name of a layer and datatype, and why a difference on it fails, or None where it may differ."""
    name = names.get(key)
    if key[0] not in routing:
        return name or f"unnamed {key[0]}/{key[1]}", "below Via1"
    if not name:
        return f"{routing[key[0]]} unnamed {key[0]}/{key[1]}", "on purposes the check can't judge"
    layer, purpose = name.split(".")
    if layer in forbidden:
        return name, "in forbidden layers"
    if purpose not in DRAWN + NAMES:
        return name, "on purposes the check can't judge"
    return name, None


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main(report):
    # Anything that can't be compared ends the run with status 2, never a pass; a refused difference gives 1.
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", metavar="BASE_GDS", help="the release that is changed")
    parser.add_argument("new", metavar="NEW_GDS", help="the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", help="top cell of both files, where a file has more than one")
    parser.add_argument("--forbid", default="", help="routing layers that must not change, such as Metal5,TopMetal1")
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once")
    parser.add_argument("--report", help="a copy of the report")
    args = parser.parse_args()
    report.open(args.report)
    start = time.time()

    names = layer_names(args.layers)
    routing = routing_numbers(names, args.layers)
    forbidden = [layer for layer in args.forbid.split(",") if layer]
    unknown = [layer for layer in forbidden if layer not in ROUTING]
    if unknown:
        raise Unreadable(f"--forbid names {', '.join(unknown)}, which are no routing layers from Via1 up")

    # Both files are read here first, so that a fault in them is reported before any worker starts.
    base, base_top = read_layout(args.base, args.top)
    new, new_top = read_layout(args.new, args.top)
    if base.dbu != new.dbu:
        raise Unreadable(f"database units of {base.dbu} and {new.dbu} um")
    dbu = base.dbu
    keys = layer_keys(base, new)
    report.line(f"Base  {args.base}, top cell {base_top.name}")
    report.line(f"New   {args.new}, top cell {new_top.name}")
    if forbidden:
        report.line(f"Forbidden  {', '.join(forbidden)}")
    del base, new

    # Layers in parallel, each in deep mode, so that cells placed many times are compared once per context.
    # Workers are spawned, not forked, because the parent has used the layout library already.
    failed, listed = [], []
    extent = db.Box()
    context = multiprocessing.get_context("spawn")
    with concurrent.futures.ProcessPoolExecutor(args.threads, mp_context=context, initializer=start_worker,
                                                initargs=(args.base, args.new, args.top)) as pool:
        for key, shapes, labels in pool.map(compare_layer, keys):
            if not shapes and not labels:
                continue
            name, reason = judge(key, names, routing, forbidden)
            parts = []
            box = db.Box()
            if shapes:
                area, count, corners = shapes
                parts.append(f"{area * dbu * dbu:.4f} um2 in {plural(count, 'region')}")
                box += db.Box(*corners)
            if labels:
                parts.append(plural(labels[1], "label"))
                box += db.Box(*labels[2])
            extent += box
            shown = f"{name} {key[0]}/{key[1]}" if key in names else name
            text = f"{shown}: {' and '.join(parts)}, {box_text(box, dbu)}"
            if reason:
                failed.append((name, reason))
                report.line(f"FAIL  {text}, {reason}")
            else:
                listed.append(name)
                report.line(f"DIFF  {text}")

    # Verdict
    if not extent.empty():
        report.line(f"Changes within {box_text(extent, dbu)}")
    report.line(f"Compared {len(keys)} layers and datatypes in {time.time() - start:.1f} s, {args.threads} at a time")
    if failed:
        reasons = {}
        for name, reason in failed:
            reasons.setdefault(reason, []).append(name)
        report.line("FAILED: differences " + ", ".join(f"{reason} ({', '.join(layers)})" for reason, layers in reasons.items()))
        return 1
    if listed:
        report.line(f"PASSED: only {', '.join(listed)} differ, all from Via1 up and none forbidden")
    else:
        report.line("PASSED: no layer differs")
    return 0


class Report:
    """Lines on stdout and in the report file as they come, so that a run cut short never leaves an old verdict."""

    def __init__(self):
        self.file = None

    def open(self, path):
        if path:
            try:
                self.file = open(path, "w")
            except OSError as error:
                raise Unreadable(f"the report: {error}")

    def line(self, text):
        print(text, flush=True)
        if self.file:
            self.file.write(text + "\n")
            self.file.flush()


if __name__ == "__main__":
    report = Report()
    try:
        status = main(report)
    except Unreadable as error:
        report.line(f"ERROR  can't be checked: {error}")
        status = 2
    except Exception as error:
        report.line(f"ERROR  can't be checked: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
