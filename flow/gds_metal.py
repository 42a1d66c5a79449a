# GDS of a metal-only change: the late change's GDS with Metal1 to Metal5, Via1 to Via4 and their
# fill taken from the changed layout's GDS
# Run as: klayout -n sg13g2 -zz -r flow/gds_metal.py -rd base=GDS -rd changed=GDS -rd output=GDS
#
# Both GDS hold the same cells in the same places, so the front end, the top metals, the seal ring and
# the Activ and GatPoly fill come from the base whole. Top-level wires and fill on the metal layers, and
# the instances of cells that hold nothing but those layers (vias, metal fill), come from the change.
import collections
import sys

import pya

# GDS numbers of Metal1 to Metal5 and Via1 to Via4, every datatype (drawing, pin, text, fill)
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
                50: "Metal4", 66: "Via4", 67: "Metal5"}


def fail(message):
    print(f"GDS ERROR: {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.top_cell()


base_layout, base_top = read(base)
changed_layout, changed_top = read(changed)
if base_top.name != changed_top.name:
    fail(f"top cells differ: {base_top.name} and {changed_top.name}")
print(f"GDS base {base}, changed {changed}")


def layer_name(layout, index):
    info = layout.get_info(index)
    return f"{METAL_LAYERS.get(info.layer, info.layer)}/{info.datatype}"


def is_metal(layout, index):
    return layout.get_info(index).layer in METAL_LAYERS


# A cell counts as metal-only when its whole tree holds shapes on the metal layers alone
metal_only_cache = {}


def metal_only(layout, cell):
    key = (id(layout), cell.cell_index())
    if key not in metal_only_cache:
        metal_only_cache[key] = all(is_metal(layout, index) or cell.bbox_per_layer(index).empty()
                                    for index in layout.layer_indexes())
    return metal_only_cache[key]


def placement(instance):
    array = instance.cell_inst
    key = (instance.cell.name, str(array.cplx_trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


def content(layout, cell):
    """Shape count and extent per layer of a cell's tree, to compare cells of the same name."""
    figures = {}
    for index in layout.layer_indexes():
        box = cell.bbox_per_layer(index)
        if not box.empty():
            count = sum(1 for _ in cell.begin_shapes_rec(index).each())
            figures[str(layout.get_info(index))] = (count, str(box))
    return figures


# Cells with front-end or top-metal shapes: the same instances on both sides, and the same content
base_fixed = collections.Counter(placement(inst) for inst in base_top.each_inst() if not metal_only(base_layout, inst.cell))
changed_fixed = collections.Counter(placement(inst) for inst in changed_top.each_inst()
                                    if not metal_only(changed_layout, inst.cell))
if base_fixed != changed_fixed:
    extra = list((changed_fixed - base_fixed).elements())[:3]
    missing = list((base_fixed - changed_fixed).elements())[:3]
    fail(f"instances of cells beyond the metal layers differ: only in the change {extra}, only in the base {missing}")
names = sorted({key[0] for key in base_fixed})
for name in names:
    if content(base_layout, base_layout.cell(name)) != content(changed_layout, changed_layout.cell(name)):
        fail(f"cell {name} differs between the base and the change")
print(f"GDS {sum(base_fixed.values())} instances of {len(names)} cells beyond the metal layers agree")

# Top-level shapes beyond the metal layers must agree too (the grid's TopMetal wires, the boundary)
for index in changed_layout.layer_indexes():
    if is_metal(changed_layout, index) or changed_top.shapes(index).is_empty():
        continue
    info = changed_layout.get_info(index)
    base_index = base_layout.find_layer(info)
    base_region = pya.Region(base_top.shapes(base_index)) if base_index is not None else pya.Region()
    if not (pya.Region(changed_top.shapes(index)) ^ base_region).is_empty():
        fail(f"top-level shapes of {layer_name(changed_layout, index)} differ between the base and the change")
for index in base_layout.layer_indexes():
    if not is_metal(base_layout, index) and not base_top.shapes(index).is_empty():
        if changed_layout.find_layer(base_layout.get_info(index)) is None:
            fail(f"top-level shapes of {layer_name(base_layout, index)} are missing from the change")

# Metal layers of the base out
removed = collections.Counter()
for index in base_layout.layer_indexes():
    if is_metal(base_layout, index):
        removed[layer_name(base_layout, index)] += base_top.shapes(index).size()
        base_top.shapes(index).clear()
dropped = [inst for inst in base_top.each_inst() if metal_only(base_layout, inst.cell)]
dropped_count = collections.Counter(inst.cell.name for inst in dropped)
for inst in dropped:
    inst.delete()

# Metal layers of the change in
added = collections.Counter()
for index in changed_layout.layer_indexes():
    if is_metal(changed_layout, index) and not changed_top.shapes(index).is_empty():
        target = base_layout.layer(changed_layout.get_info(index))
        base_top.shapes(target).insert(changed_top.shapes(index))
        added[layer_name(changed_layout, index)] += changed_top.shapes(index).size()

copies = {}
inserted = collections.Counter()
for inst in changed_top.each_inst():
    if not metal_only(changed_layout, inst.cell):
        continue
    name = inst.cell.name
    if name not in copies:
        existing = base_layout.cell(name)
        if existing is not None and metal_only(base_layout, existing) \
                and content(base_layout, existing) == content(changed_layout, inst.cell):
            copies[name] = existing.cell_index()
        else:
            copy = base_layout.create_cell(name)
            copy.copy_tree(inst.cell)
            copies[name] = copy.cell_index()
    array = inst.cell_inst.dup()
    array.cell_index = copies[name]
    base_top.insert(array)
    inserted[name] += 1

print(f"GDS {sum(dropped_count.values())} metal-only instances of the base replaced by {sum(inserted.values())} of the change")
print(f"{'layer':14} {'base shapes':>12} {'change shapes':>14}")
for name in sorted(set(removed) | set(added)):
    if removed[name] or added[name]:
        print(f"{name:14} {removed[name]:12} {added[name]:14}")

save = pya.SaveLayoutOptions()
save.write_context_info = False
base_layout.write(output, save)
print(f"GDS wrote {output}")
