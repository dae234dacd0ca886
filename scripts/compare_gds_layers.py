#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files."""

import argparse
import collections
import csv
import os
import sys
import time

import klayout.db as kdb

PREFIX = "compare_gds_layers:"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
GEOMETRY = kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths


def say(message):
    print(f"{PREFIX} {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def read_layer_map(path):
    """Return the map's layer name and purposes for each (layer, datatype)."""
    entries = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit() or not fields[3].isdigit():
            continue
        name, purposes = fields[0], fields[1]
        if name == "NAME":
            name, purposes = fields[1].split("/")[0], "NAME"
        key = (int(fields[2]), int(fields[3]))
        known_name, known_purposes = entries.get(key, (name, []))
        words = [word for word in purposes.split(",") if word not in known_purposes]
        entries[key] = (known_name, known_purposes + words)
    if not entries:
        fail(f"no layer lines in {path}")
    return {key: (name, ",".join(purposes)) for key, (name, purposes) in entries.items()}


def read_gds(path, label):
    started = time.time()
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read the {label} file {path}: {error}")
    say(f"read {label} {path} in {time.time() - started:.1f} s, {layout.cells()} cells")
    return layout


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, name one with --top")
    return tops[0]


def is_via_cell(cell, prefix):
    return cell.name.startswith(prefix) and cell.child_cells() == 0


def own_shapes(layout, cell, via_cells):
    """Return the cell's polygons and texts per (layer, datatype), with the given via cells expanded into it."""
    polygons = {}
    texts = {}
    selected = [cell.cell_index()] + [via.cell_index() for via in via_cells]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)

        # Take the cell's own geometry and that of its vias, as unmerged polygons
        iterator = cell.begin_shapes_rec(index)
        iterator.max_depth = 1 if via_cells else 0
        iterator.shape_flags = GEOMETRY
        iterator.unselect_all_cells()
        iterator.select_cells(selected)
        region = kdb.Region(iterator)
        region.merged_semantics = False
        if not region.is_empty():
            polygons[key] = region

        # Keep texts apart, since a region drops their strings
        labels = collections.Counter()
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels[(text.string, str(text.trans), text.size, text.font, str(text.halign), str(text.valign))] += 1
        if labels:
            texts[key] = labels
    return polygons, texts


def instances(cell, skipped):
    """Return the cell's instances other than the skipped cells, by cell name, transformation and array."""
    found = collections.Counter()
    for instance in cell.each_inst():
        child = instance.cell
        if child.cell_index() in skipped:
            continue
        array = ""
        if instance.is_regular_array():
            array = f"{instance.a} {instance.b} {instance.na} {instance.nb}"
        found[(child.name, str(instance.cplx_trans), array)] += 1
    return found


def compare_polygons(before, after):
    """Return the polygons added and removed, as counts."""
    empty = kdb.Region()
    empty.merged_semantics = False
    before = before if before is not None else empty
    after = after if after is not None else empty
    return after.not_in(before).count(), before.not_in(after).count()


def compare_texts(before, after):
    before = before or collections.Counter()
    after = after or collections.Counter()
    return sum((after - before).values()), sum((before - after).values())


def changed_cells(before_layout, after_layout, before_top, after_top, via_prefix):
    """Return the child cells whose content or presence differs, with a reason each."""
    def children(layout, top):
        cells = {}
        for index in top.called_cells():
            cell = layout.cell(index)
            if not is_via_cell(cell, via_prefix):
                cells[cell.name] = cell
        return cells

    before_cells = children(before_layout, before_top)
    after_cells = children(after_layout, after_top)
    changes = {}
    layers = collections.defaultdict(lambda: [0, 0])
    for name in sorted(set(before_cells) - set(after_cells)):
        changes[name] = "only in the before file"
    for name in sorted(set(after_cells) - set(before_cells)):
        changes[name] = "only in the after file"
    for name in sorted(set(before_cells) & set(after_cells)):
        old, new = before_cells[name], after_cells[name]
        old_polygons, old_texts = own_shapes(before_layout, old, [])
        new_polygons, new_texts = own_shapes(after_layout, new, [])
        reasons = []
        for key in sorted(set(old_polygons) | set(new_polygons)):
            added, removed = compare_polygons(old_polygons.get(key), new_polygons.get(key))
            if added or removed:
                reasons.append(f"{key[0]}/{key[1]} +{added} -{removed}")
                layers[key][0] += added
                layers[key][1] += removed
        for key in sorted(set(old_texts) | set(new_texts)):
            added, removed = compare_texts(old_texts.get(key), new_texts.get(key))
            if added or removed:
                reasons.append(f"{key[0]}/{key[1]} texts +{added} -{removed}")
                layers[key][0] += added
                layers[key][1] += removed
        if instances(old, set()) != instances(new, set()):
            reasons.append("instances differ")
        if reasons:
            changes[name] = ", ".join(reasons)
    return changes, layers, len(before_cells), len(after_cells)


def layer_label(row):
    """Return a row's layer name and numbers, with the map's purposes for any datatype but the drawing one."""
    name, gds, purposes = row[0], row[1], row[2]
    if not name:
        return gds
    if gds.endswith("/0") and {"NET", "VIA"} & set(purposes.split(",")):
        return f"{name} ({gds})"
    return f"{name} {purposes} ({gds})"


def layers_with_shapes(layout, top):
    keys = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def write_table(path, rows, unchanged, summary, sources):
    headers = ["Layer", "GDS", "Map purposes", "Top shapes before", "Top shapes after", "Added", "Removed",
               "Allowed"]
    note = f"generated by scripts/compare_gds_layers.py from {sources[0]} and {sources[1]}"
    if path.endswith(".csv"):
        with open(path, "w", newline="") as handle:
            handle.write(f"# {note}\n")
            writer = csv.writer(handle)
            writer.writerow([header.lower().replace(" ", "_") for header in headers])
            writer.writerows(rows + unchanged)
        return

    lines = [f".. {note}", ""]
    if rows:
        lines += [".. list-table:: Layers that differ", "   :header-rows: 1", ""]
        for row in [headers] + rows:
            lines.append(f"   * - {row[0] or '(not in the map)'}")
            lines += [f"     - {value:,}" if isinstance(value, int) else f"     - {value}" for value in row[1:]]
        lines.append("")
    else:
        lines += ["No layer differs.", ""]
    if unchanged:
        lines += [f"Unchanged layers: {', '.join(layer_label(row) for row in unchanged)}.", ""]
    lines += summary
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms/ihp-sg13g2"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the base layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--allowed", nargs="+", default=ROUTING_LAYERS, metavar="LAYER",
                        help="layer names of the map that may differ, in every datatype")
    parser.add_argument("--map", default=os.path.join(platform, "sg13g2.map"), help="the kit's layer map")
    parser.add_argument("--top", help="top cell, where a file has several")
    parser.add_argument("--via-prefix", default="VIA_", help="name prefix of the via cells made by the DEF reader")
    parser.add_argument("--out", help="table as reStructuredText (.rst) or CSV (.csv)")
    args = parser.parse_args()
    started = time.time()

    # Resolve the allowed names to GDS layer numbers
    layer_map = read_layer_map(args.map)
    allowed_numbers = set()
    for name in args.allowed:
        numbers = {key[0] for key, entry in layer_map.items() if entry[0] == name}
        if not numbers:
            fail(f"layer {name} is not in {args.map}")
        allowed_numbers |= numbers
    say(f"allowed to differ: {', '.join(args.allowed)} (GDS layers {', '.join(map(str, sorted(allowed_numbers)))})")

    # Read both files and find the top cells
    before = read_gds(args.before, "before")
    after = read_gds(args.after, "after")
    before_top = top_cell(before, args.top, args.before)
    after_top = top_cell(after, args.top, args.after)
    if before_top.name != after_top.name:
        fail(f"the top cells differ, {before_top.name} and {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"the database units differ, {before.dbu} and {after.dbu} um")

    # Collect the top's own shapes, with the vias counted on their layers
    # The DEF reader makes each via an instance of a small cell, so without this
    # a new via would show as a changed instance rather than on its cut and metals.
    before_vias = [before.cell(index) for index in before_top.called_cells()
                   if is_via_cell(before.cell(index), args.via_prefix)]
    after_vias = [after.cell(index) for index in after_top.called_cells()
                  if is_via_cell(after.cell(index), args.via_prefix)]
    before_polygons, before_texts = own_shapes(before, before_top, before_vias)
    after_polygons, after_texts = own_shapes(after, after_top, after_vias)
    say(f"collected the shapes of {before_top.name} with {len(before_vias)} and {len(after_vias)} via cells "
        f"in {time.time() - started:.1f} s")

    # Compare the placed instances of the top
    before_instances = instances(before_top, {via.cell_index() for via in before_vias})
    after_instances = instances(after_top, {via.cell_index() for via in after_vias})
    instances_added = after_instances - before_instances
    instances_removed = before_instances - after_instances
    instance_cells = sorted({key[0] for key in instances_added + instances_removed})
    say(f"compared {sum(before_instances.values())} and {sum(after_instances.values())} placed instances, "
        f"{sum(instances_added.values())} added and {sum(instances_removed.values())} removed")

    # Compare the content of every child cell
    cell_changes, cell_layers, before_count, after_count = changed_cells(before, after, before_top, after_top,
                                                                         args.via_prefix)
    say(f"compared {before_count} and {after_count} child cells, {len(cell_changes)} differ, "
        f"in {time.time() - started:.1f} s")

    # Compare each layer and datatype of either file
    rows = []
    unchanged = []
    refused = []
    for key in sorted(layers_with_shapes(before, before_top) | layers_with_shapes(after, after_top)):
        added, removed = compare_polygons(before_polygons.get(key), after_polygons.get(key))
        text_added, text_removed = compare_texts(before_texts.get(key), after_texts.get(key))
        added += text_added + cell_layers.get(key, [0, 0])[0]
        removed += text_removed + cell_layers.get(key, [0, 0])[1]
        count_before = (before_polygons[key].count() if key in before_polygons else 0) + \
            sum(before_texts.get(key, {}).values())
        count_after = (after_polygons[key].count() if key in after_polygons else 0) + \
            sum(after_texts.get(key, {}).values())
        name, purposes = layer_map.get(key, ("", ""))
        allowed = key[0] in allowed_numbers
        row = [name, f"{key[0]}/{key[1]}", purposes, count_before, count_after, added, removed,
               "yes" if allowed else "no"]
        if added or removed:
            rows.append(row)
            if not allowed:
                refused.append(layer_label(row))
        else:
            unchanged.append(row)
    say(f"compared {len(rows) + len(unchanged)} layers in {time.time() - started:.1f} s")

    # Print the table of changed layers
    widths = [12, 9, 27, 12, 12, 8, 9, 8]
    headers = ["Layer", "GDS", "Map purposes", "Top before", "Top after", "Added", "Removed", "Allowed"]
    say("".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    for row in rows:
        say("".join(str(value if value != "" else "-").ljust(width) for value, width in zip(row, widths)).rstrip())
    if not rows:
        say("no layer differs")
    say(f"unchanged layers: {', '.join(layer_label(row) for row in unchanged) or 'none'}")

    # Write the table with the instances and cells for the record
    summary = [f"Top shapes are the shapes of ``{before_top.name}`` with its vias, and the kit's cells are compared "
               "whole.",
               f"The top holds {sum(before_instances.values()):,} placed instances before and "
               f"{sum(after_instances.values()):,} after, other than vias, with {sum(instances_added.values())} "
               f"added and {sum(instances_removed.values())} removed.",
               f"Of {before_count} child cells before and {after_count} after, {len(cell_changes)} differ "
               "in content or are in one file only."]
    if args.out:
        write_table(args.out, rows, unchanged, summary, (args.before, args.after))
        say(f"wrote {args.out}")

    # Fail on a disallowed layer, an instance or a cell
    for name, reason in cell_changes.items():
        say(f"cell {name} differs: {reason}")
    failures = []
    if refused:
        failures.append(f"layers outside the allowed set differ: {', '.join(refused)}")
    if instances_added or instances_removed:
        more = f" and {len(instance_cells) - 10} more" if len(instance_cells) > 10 else ""
        failures.append(f"placed instances differ, of the cells {', '.join(instance_cells[:10])}{more}")
    if cell_changes:
        listed = list(cell_changes)
        more = f" and {len(listed) - 10} more" if len(listed) > 10 else ""
        failures.append(f"child cells differ: {', '.join(listed[:10])}{more}")
    for failure in failures:
        say(f"FAIL, {failure}")
    if failures:
        return 1
    differ = "1 layer differs" if len(rows) == 1 else f"{len(rows)} layers differ"
    say(f"PASS, {differ} and none is outside the allowed set, in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
