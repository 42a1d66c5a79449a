#!/usr/bin/env python3
"""Masks that differ between a base and a changed chip GDS, compared layer by layer on the flat top cell."""
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402

KEY = "mask_compare"
LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                "sg13g2.lyp")

# Layers by the kit's names. A metal-only change may touch the metal group alone, in every datatype
# (drawing, pin, fill). Any layer that no group names counts with the front end, the kit's marker
# layers (prBoundary, DigiBnd, Recog) included, since they are drawn in the cells and move with them.
METAL = "metal"
FRONT_END = "front end"
UNNAMED = "unnamed"
GROUPS = {
    METAL: ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"],
    "contact": ["Cont"],
    "top metal": ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"],
    "upper back end": ["MIM", "Vmim", "Passiv", "dfpad", "Polimide"],
}
GROUP_ORDER = [FRONT_END, "contact", METAL, "top metal", "upper back end", UNNAMED]


def read_names(path):
    """Mask name by GDS layer number and purpose by layer and datatype, from the kit's layer properties."""
    names, purposes = {}, {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        try:
            layer, datatype = (int(value) for value in source.split("/"))
        except ValueError:
            continue
        mask, _, purpose = name.partition(".")
        names.setdefault(layer, mask)
        purposes[(layer, datatype)] = purpose
    return names, purposes


def plural(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def group_of(mask):
    if mask is None:
        return UNNAMED
    return next((group for group, masks in GROUPS.items() if mask in masks), FRONT_END)




def layer_contents(layout, cell):
    """Layers with drawn shapes under the top cell, by (layer, datatype), and the layers with text only."""
    drawn, text_only = {}, set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
        if not shapes.at_end():
            drawn[(info.layer, info.datatype)] = index
        elif not cell.begin_shapes_rec(index).at_end():
            text_only.add((info.layer, info.datatype))
    return drawn, text_only


class Difference(db.TileOutputReceiver):
    """Area and extent of one layer's XOR, summed over the tiles."""

    def __init__(self):
        self.area = 0
        self.extent = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        if clip:
            region = region & db.Region(tile)
        if not region.is_empty():
            self.area += region.area()
            self.extent += region.bbox()


def compare(base, changed, layers, threads, tile_um):
    """XOR of every layer pair in one pass over the tiles. Returns a Difference per (layer, datatype)."""
    (base_layout, base_cell), (changed_layout, changed_cell) = base, changed
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base_layout.dbu
    processor.tile_size(tile_um, tile_um)
    differences, statements = {}, []
    for number, (key, (base_index, changed_index)) in enumerate(sorted(layers.items())):
        processor.input(f"base{number}", base_cell.begin_shapes_rec(base_index))
        processor.input(f"changed{number}", changed_cell.begin_shapes_rec(changed_index))
        differences[key] = Difference()
        processor.output(f"xor{number}", differences[key])
        statements.append(f"_output(xor{number}, base{number} ^ changed{number})")
    processor.queue("; ".join(statements))
    processor.execute("mask compare")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--top", default="bahia_roc")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="the kit's .lyp, for layer names")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile-um", type=float, default=200.0)
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    def miss(text):
        print(f"{KEY}: FAIL {text}")
        record(KEY, False, text, options.pending)
        return 1

    missing = [path for path in (options.base, options.changed, options.layer_properties) if not os.path.isfile(path)]
    if missing:
        return miss(f"cannot run, missing {', '.join(missing)}")
    try:
        names, purposes = read_names(options.layer_properties)
    except (ElementTree.ParseError, OSError) as error:
        return miss(f"cannot run, layer properties {options.layer_properties} are unreadable: {error}")
    if not names:
        return miss(f"cannot run, no layer names in {options.layer_properties}")

    start = time.monotonic()
    layouts = []
    for path in (options.base, options.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except (RuntimeError, OSError) as error:
            return miss(f"cannot run, {path} is unreadable: {' '.join(str(error).split())[:200]}")
        if layout.cell(options.top) is None:
            return miss(f"cannot run, {path} has no cell {options.top}")
        layouts.append((layout, layout.cell(options.top)))
    (base_layout, base_cell), (changed_layout, changed_cell) = layouts
    if base_layout.dbu != changed_layout.dbu:
        return miss(f"cannot run, database units differ ({base_layout.dbu} and {changed_layout.dbu} um)")
    dbu = base_layout.dbu
    read_seconds = time.monotonic() - start
    print(f"base {options.base}, changed {options.changed}, top cell {options.top}, read in {read_seconds:.0f} s")

    # A layer that one file lacks is compared against an empty layer, so that its whole area shows
    base_drawn, base_text = layer_contents(base_layout, base_cell)
    changed_drawn, changed_text = layer_contents(changed_layout, changed_cell)
    one_sided = sorted(set(base_drawn) ^ set(changed_drawn))
    layers = {}
    for key in sorted(set(base_drawn) | set(changed_drawn)):
        base_index = base_drawn[key] if key in base_drawn else base_layout.layer(*key)
        changed_index = changed_drawn[key] if key in changed_drawn else changed_layout.layer(*key)
        layers[key] = (base_index, changed_index)

    # Text labels are not compared, since they make no mask. Pin shapes (datatype 2) are, with their layer.
    text_only = sorted((base_text | changed_text) - set(layers))
    if text_only:
        print(f"text only, not compared: {' '.join(f'{layer}/{datatype}' for layer, datatype in text_only)}")

    start = time.monotonic()
    try:
        differences = compare(layouts[0], layouts[1], layers, options.threads, options.tile_um)
    except RuntimeError as error:
        return miss(f"cannot run, the comparison stopped with {' '.join(str(error).split())[:200]}")
    compare_seconds = time.monotonic() - start
    print(f"compared {len(layers)} layers in {compare_seconds:.0f} s on {options.threads} threads "
          f"({options.tile_um:.0f} um tiles)")

    # Changed layers in stack order by group, with the area of the difference
    def mask_of(key):
        return names.get(key[0], f"layer{key[0]}")

    def group_key(key):
        return group_of(names.get(key[0]))

    changed_layers = sorted((key for key in layers if differences[key].area > 0),
                            key=lambda key: (GROUP_ORDER.index(group_key(key)), key))
    if changed_layers:
        print(f"{'mask':<12} {'layer':<8} {'purpose':<10} {'group':<15} {'difference um2':>15}  extent um")
    for key in changed_layers:
        extent = differences[key].extent.to_dtype(dbu)
        side = ""
        if key in one_sided:
            side = "  only in " + ("base" if key in base_drawn else "changed")
        print(f"{mask_of(key):<12} {f'{key[0]}/{key[1]}':<8} {purposes.get(key, '-'):<10} {group_key(key):<15} "
              f"{differences[key].area * dbu * dbu:>15.3f}  ({extent.left:.2f}, {extent.bottom:.2f}) to "
              f"({extent.right:.2f}, {extent.top:.2f}){side}")

    masks = list(dict.fromkeys(mask_of(key) for key in changed_layers))
    base_masks = list(dict.fromkeys(mask_of(key) for key in changed_layers if group_key(key) != METAL))
    print(f"masks changed: {' '.join(masks) if masks else 'none'}")
    print(f"FIGURE masks_changed {len(masks)}")
    print(f"FIGURE base_masks_changed {len(base_masks)}")

    faults = []
    if base_masks:
        faults.append(f"{plural(len(base_masks), 'base mask')} changed ({', '.join(base_masks)})")
    if one_sided:
        faults.append(f"{plural(len(one_sided), 'layer')} in one file only "
                      f"({', '.join(f'{mask_of(key)} {key[0]}/{key[1]}' for key in one_sided)})")
    if faults:
        return miss(" and ".join(faults) + f", {options.changed} against {options.base}")
    if masks:
        print(f"{KEY}: PASS {plural(len(masks), 'mask')} changed, all within Metal1 to Metal5 and their vias ({', '.join(masks)}), "
              f"the other {len(layers) - len(changed_layers)} of {len(layers)} layers identical")
    else:
        print(f"{KEY}: PASS no mask changed, all {len(layers)} layers identical")
    record(KEY, True, "", options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
