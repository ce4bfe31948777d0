"""Tile and cluster streams"""

import argparse
import hashlib
import shutil
import sys

import klayout.db as db


def progress(message):
    print(f"handoff: {message}", flush=True)


def fail(message):
    print(f"handoff: FAIL {message}", flush=True)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def hierarchy(layout, cell):
    return [layout.cell(index) for index in [cell.cell_index()] + list(cell.called_cells())]


def shape_count(layout, cell):
    return sum(each.shapes(layer).size() for each in hierarchy(layout, cell) for layer in layout.layer_indexes())


def digest(layout, cells, distinct=False):
    """Hash of every shape and instance of each cell, by cell name and layer number."""
    found = {}
    for each in cells:
        items = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            items += [f"{info.layer}/{info.datatype} {shape}" for shape in each.shapes(layer).each()]
        for instance in each.each_inst():
            items.append(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                         f"{instance.na} {instance.nb} {instance.a} {instance.b}")
        items = sorted(set(items) if distinct else items)
        found[each.name] = hashlib.sha256("\n".join(items).encode()).hexdigest()
    return found


def outside_cell(layout, top, cell):
    """Cells that the top calls other than through a cell."""
    found = {top.cell_index()}
    pending = [top]
    while pending:
        for index in pending.pop().each_child_cell():
            if index != cell.cell_index() and index not in found:
                found.add(index)
                pending.append(layout.cell(index))
    return [layout.cell(index) for index in found]


def top_cell(layout, name, path):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fail(f"{path} has the top cells {tops}, {name} expected")
    return layout.cell(name)


def tile_in_cluster(tile_layout, cluster_layout, tile, instances):
    """True when the cluster's tile cell holds the tile stream's layout, placed the expected number of times."""
    own = tile_layout.cell(tile)
    cell = cluster_layout.cell(tile)
    if cell is None:
        progress(f"the cluster stream has no cell {tile}")
        return False
    placed = sum(1 for _ in cell.each_parent_inst())
    progress(f"{tile} in the cluster stream: {shape_count(cluster_layout, cell)} shapes, "
             f"{shape_count(tile_layout, own)} in the tile stream, placed {placed} times")
    if placed != instances:
        fail(f"the cluster places {tile} {placed} times, {instances} expected")
    expected = digest(tile_layout, hierarchy(tile_layout, own))
    found = digest(cluster_layout, hierarchy(cluster_layout, cell))
    differing = sorted(name for name in expected.keys() | found.keys() if expected.get(name) != found.get(name))
    if differing:
        progress(f"{len(differing)} of {len(expected)} cells under {tile} differ, first {differing[:5]}")
    return not differing


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tile", required=True, help="tile stream")
parser.add_argument("--cluster", required=True, help="cluster stream")
parser.add_argument("--tile-name", default="angora_tile")
parser.add_argument("--cluster-name", default="angora_aut")
parser.add_argument("--instances", type=int, default=8)
parser.add_argument("--tile-output", required=True)
parser.add_argument("--cluster-output", required=True)
arguments = parser.parse_args()

# Read both streams
progress(f"reading {arguments.tile}")
tile_layout = read(arguments.tile)
tile_cell = top_cell(tile_layout, arguments.tile_name, arguments.tile)
if shape_count(tile_layout, tile_cell) == 0:
    fail(f"{arguments.tile} holds no shapes")
progress(f"reading {arguments.cluster}")
cluster_layout = read(arguments.cluster)
top_cell(cluster_layout, arguments.cluster_name, arguments.cluster)

# Copy the tile stream
shutil.copyfile(arguments.tile, arguments.tile_output)
progress(f"wrote {arguments.tile_output}")

# Copy the cluster stream when it holds the tile's layout
if tile_in_cluster(tile_layout, cluster_layout, arguments.tile_name, arguments.instances):
    shutil.copyfile(arguments.cluster, arguments.cluster_output)
    progress(f"the cluster stream holds the tile's layout, wrote {arguments.cluster_output}")
    sys.exit(0)

# Otherwise put the tile layout into the cluster
# Empty the tile cell first, then read the tile stream over the cluster, so that the tile cell and the
# kit cells it calls are replaced by those of the tile stream and all placements stay. All other cells
# must keep their shapes, apart from duplicate shapes, which the stream-out of the top leaves in each
# kit cell that the tile also calls.
progress(f"the cluster stream differs from the tile stream, reading {arguments.tile} into it")
cluster_top = cluster_layout.cell(arguments.cluster_name)
tile_cell = cluster_layout.cell(arguments.tile_name)
before = digest(cluster_layout, outside_cell(cluster_layout, cluster_top, tile_cell), distinct=True)
tile_cell.clear()
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
cluster_layout.read(arguments.tile, options)
for cell in cluster_layout.top_cells():
    if cell.name != arguments.cluster_name:
        cluster_layout.prune_cell(cell.cell_index(), -1)
top_cell(cluster_layout, arguments.cluster_name, arguments.cluster)

# Check the rebuilt stream
if not tile_in_cluster(tile_layout, cluster_layout, arguments.tile_name, arguments.instances):
    fail("the rebuilt cluster stream still differs from the tile stream")
after = digest(cluster_layout, outside_cell(cluster_layout, cluster_top, cluster_layout.cell(arguments.tile_name)),
               distinct=True)
changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
if changed:
    fail(f"the rebuild changed {len(changed)} cells outside the tile, first {changed[:5]}")
progress(f"{len(after)} cells outside the tile are unchanged")
cluster_layout.write(arguments.cluster_output)
progress(f"wrote {arguments.cluster_output} with the tile's layout")
