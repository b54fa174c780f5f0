#!/usr/bin/env python3
# ============================================================================
# layout_xor.py  --  layers changed between two top-level GDS files
# ============================================================================
"""Usage: layout_xor.py GDS_BEFORE GDS_AFTER TOP REPORT

Compares the top cell's own shapes and its via cells' layer by layer by XOR,
and the placements and shape counts of every cell with a base-layer shape
(library cells, macros, the partition). A metal-only change may
touch only metal and via layers from M1 and V1 up: a change on any other
layer, a placement that differs, a child cell that differs, or a changed
shape over the PLL fails. Exit 1 on a failure.
"""

import sys

import klayout.db as db

# GDS layer numbers of ASAP7's metal and via layers, M1 and V1 to M9 and V9
METAL_VIA = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
             55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
PLL_CELL = "yice_pll"


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_name(info):
    base = METAL_VIA.get(info.layer, "base")
    return f"{info.layer}/{info.datatype} ({base})"


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    before_path, after_path, top_name, report_path = sys.argv[1:]
    before, after = load(before_path), load(after_path)
    if before.dbu != after.dbu:
        raise SystemExit(f"FAIL: database units differ ({before.dbu} and {after.dbu})")
    top_before, top_after = before.cell(top_name), after.cell(top_name)
    if top_before is None or top_after is None:
        raise SystemExit(f"FAIL: no cell {top_name} in both files")
    failures, lines = [], []

    # Child cells that hold a shape on a base layer: library cells, macros and
    # the partition. The rest are the router's via cells, which the layer
    # XOR below takes in.
    def base_cells(layout, cell):
        base_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in METAL_VIA]
        found = set()
        for index in cell.each_child_cell():
            child = layout.cell(index)
            if any(not child.bbox(layer).empty() for layer in base_layers):
                found.add(index)
        return found

    base_before, base_after = base_cells(before, top_before), base_cells(after, top_after)

    # Placements of those in the top cell
    def placements(layout, cell, base):
        rows = []
        for inst in cell.each_inst():
            if inst.cell_index in base:
                rows.append(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb}")
        return sorted(rows)

    placed_before = placements(before, top_before, base_before)
    placed_after = placements(after, top_after, base_after)
    same_placements = placed_before == placed_after
    lines.append(f"placements of cells with base layers in {top_name}: {len(placed_before)} and {len(placed_after)}, "
                 f"{'equal' if same_placements else 'DIFFERENT'}")
    if not same_placements:
        failures.append("placements of cells with base layers differ")

    # Child cells, shape counts by layer
    def cell_counts(layout, cell):
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            number = cell.shapes(index).size()
            if number:
                counts[(info.layer, info.datatype)] = number
        return counts

    children = sorted({before.cell(index).name for index in top_before.called_cells()})
    differing = []
    for name in children:
        cell_before, cell_after = before.cell(name), after.cell(name)
        if cell_after is None or cell_counts(before, cell_before) != cell_counts(after, cell_after) \
                or cell_before.bbox() != cell_after.bbox():
            differing.append(name)
    lines.append(f"child cells: {len(children)}, {len(differing)} differ {differing[:5]}")
    if differing:
        failures.append(f"{len(differing)} child cells differ")

    # PLL outline in the top cell
    pll_boxes = []
    for inst in top_after.each_inst():
        if after.cell(inst.cell_index).name == PLL_CELL:
            pll_boxes.append(inst.bbox())
    if not pll_boxes:
        failures.append("no PLL placement found")
    pll = db.Region()
    for box in pll_boxes:
        pll.insert(box)

    # The top cell's own shapes and its via cells', layer by layer
    def own_shapes(layout, cell, index, base):
        if index is None:
            return db.Region(), 0
        shapes = cell.begin_shapes_rec(index)
        shapes.select_all_cells()
        shapes.unselect_cells(list(base))
        region = db.Region(shapes)
        return region, region.count()

    infos = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    lines.append("")
    lines.append(f"{'layer':<18} {'before':>9} {'after':>9} {'changed':>9} {'area um2':>10}  over PLL")
    changed_layers = []
    for key in sorted(infos):
        info = infos[key]
        index_before = before.find_layer(info)
        index_after = after.find_layer(info)
        region_before, texts_before = own_shapes(before, top_before, index_before, base_before)
        region_after, texts_after = own_shapes(after, top_after, index_after, base_after)
        change = region_before ^ region_after
        if change.is_empty() and texts_before == texts_after:
            continue
        over_pll = not (change & pll).is_empty()
        area = change.area() * before.dbu * before.dbu
        lines.append(f"{layer_name(info):<18} {texts_before:9d} {texts_after:9d} {change.count():9d} "
                     f"{area:10.3f}  {'yes' if over_pll else 'no'}")
        changed_layers.append(key)
        if key[0] not in METAL_VIA:
            failures.append(f"base layer {layer_name(info)} changed")
        if over_pll:
            failures.append(f"layer {layer_name(info)} changed over the PLL")
    lines.append("")
    names = sorted({METAL_VIA.get(layer, f"{layer}/{datatype}") for layer, datatype in changed_layers})
    lines.append(f"layers with changed shapes: {' '.join(names) if names else 'none'}")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append("layout XOR: " + ("FAIL" if failures else "pass, metal and via layers only"))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
