# ==============================================================================
# layer_digest.py - per-layer GDS digests and kit layer names
# ==============================================================================

import hashlib
import os
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ------------------------------------------------------------------------------
# Metal stack
# ------------------------------------------------------------------------------
# GDS layer numbers of the kit's layer map (sg13g2.map). Every datatype of these
# numbers belongs to the metal stack: drawing, pin, text, label, fill, nofill,
# blockage and the rest. Every other layer and datatype is a base layer, so MIM
# (36), Vmim (129), TEXT (63) and prBoundary (189) count as base layers too.
METAL_STACK = {
    8:   "Metal1",
    19:  "Via1",
    10:  "Metal2",
    29:  "Via2",
    30:  "Metal3",
    49:  "Via3",
    50:  "Metal4",
    66:  "Via4",
    67:  "Metal5",
    125: "TopVia1",
    126: "TopMetal1",
    133: "TopVia2",
    134: "TopMetal2",
}


class DigestError(Exception):
    pass


def is_base_layer(layer):
    return layer[0] not in METAL_STACK


def layer_text(layer):
    return f"{layer[0]}/{layer[1]}"


def parse_layer(text):
    number, datatype = text.split("/")
    return int(number), int(datatype)


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layout(path):
    if not os.path.isfile(path):
        raise DigestError(f"{path} does not exist")
    if not os.access(path, os.R_OK):
        raise DigestError(f"{path} is not readable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"{path}: {error}") from None
    return layout


def find_top(layout, name=None):
    tops = [cell.name for cell in layout.top_cells()]
    if name is None:
        if len(tops) != 1:
            raise DigestError(f"{len(tops)} top cells ({' '.join(tops)}), name one")
        name = tops[0]
    if name not in tops:
        raise DigestError(f"{name} is not a top cell (top cells: {' '.join(tops)})")
    return layout.cell(name)


def kit_layer_names(path=None):
    if path is None:
        pdk_root = os.environ.get("PDK_ROOT", "")
        path = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
        if not pdk_root or not os.path.isfile(path):
            return {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DigestError(f"{path}: {error}") from None
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = (entry.findtext("name") or "").strip()
        try:
            layer = parse_layer(source)
        except ValueError:
            continue
        if name:
            names.setdefault(layer, name)
    return names


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------
# Boxes and polygons are written as normalized polygons, so the same area gives
# the same line whichever record the GDS writer chose. Properties (net names,
# boundary tags) are left out because they are not mask geometry.
def shape_line(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans} {text.size}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_edge_pair():
        return f"edge_pair {shape.edge_pair}"
    if shape.is_point():
        return f"point {shape.point}"
    raise DigestError(f"a shape of unknown type in cell {shape.cell.name}")


def placement_line(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    if instance.is_regular_array():
        return f"{trans} array {instance.a} {instance.b} {instance.na} {instance.nb}"
    if instance.size() != 1:
        raise DigestError(f"an irregular instance array of {instance.cell.name} in {instance.parent_cell.name}")
    return str(trans)


def sha256_lines(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


# ------------------------------------------------------------------------------
# Hierarchical digest
# ------------------------------------------------------------------------------
# A cell's digest on a layer covers its own sorted shapes and, for every child
# cell with something on the layer, the child's name, digest and the sorted
# placements of its instances. Cells with nothing on the layer are skipped.
# Nothing depends on the GDS header, the cell order or the shape order. Counts
# are flat, as if the top were flattened.
def layer_digests(layout, top, select=lambda layer: True):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise DigestError(f"layer {info} has no GDS layer and datatype")
        layer = (info.layer, info.datatype)
        if layer in layers:
            raise DigestError(f"layer {layer_text(layer)} is read twice")
        if select(layer):
            layers[layer] = index

    cells = set(top.called_cells()) | {top.cell_index()}
    results = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in cells:
            continue
        cell = layout.cell(cell_index)

        placements = {}
        for instance in cell.each_inst():
            entry = placements.setdefault(instance.cell_index, [[], 0])
            entry[0].append(placement_line(instance))
            entry[1] += instance.size()
        children = []
        for child_index, (lines, count) in placements.items():
            children.append((layout.cell(child_index).name, child_index, sha256_lines(sorted(lines)), count))

        own = {}
        for layer, index in layers.items():
            shapes = sorted(shape_line(shape) for shape in cell.shapes(index).each())
            total = len(shapes)
            calls = []
            for name, child_index, placement, count in children:
                child = results[child_index].get(layer)
                if child is None:
                    continue
                calls.append(f"{name} {child[0]} {placement}")
                total += child[1] * count
            if not shapes and not calls:
                continue
            own[layer] = (sha256_lines(shapes + ["instances"] + sorted(calls)), total)
        results[cell_index] = own

    return results[top.cell_index()]
