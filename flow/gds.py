# ==============================================================================
# gds.py : chip GDS with cell layouts, seal ring and fill
# ==============================================================================
# Run in KLayout with the kit's technology loaded (klayout -n sg13g2 -zz -r).
# Arguments come as -rd layout_def, layout_gds, lef_files, cell_gds, layer_map and
# settings.

import re
import sys
import time

import pya

start = time.time()


def log(text):
    print(f"gds: {text}", flush=True)


def fail(text):
    print(f"gds: FAIL {text}", flush=True)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
config = {}
for line in open(settings):
    found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
    if found:
        config[found.group(1)] = found.group(2).strip("{}")


def number(name):
    return float(config[name])


# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The DEF reader takes every macro from these layouts, never from LEF
# geometry, so a cell without a layout shows up as an empty cell.
cell_layouts = []
for path in cell_gds.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.map_file = layer_map
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

chip = pya.Layout()
chip.read(layout_def, options)
top = chip.top_cell()
log(f"read {layout_def} as {top.name} in {time.time() - start:.0f} s")

# The SRAM layouts hold a few empty leaf cells of their own, which the
# settings name.
allowed_empty = re.compile(config["gds_allow_empty"])
empty = [cell.name for cell in chip.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()
         and not cell.name.startswith("VIA") and not allowed_empty.match(cell.name)]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

die = top.bbox()


def layer(number, datatype):
    return chip.layer(number, datatype)


def shapes(number, datatype):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype)))


# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------
# The kit's ring spans its w parameter along y and l along x, inside an edge
# box on every side.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's SG13_dev library is not loaded")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(re.sub("[a-zA-Z]+", "", declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default))
seal_cell = chip.add_pcell_variant(library, declaration.id(), {
    "w": f"{die.height() * chip.dbu - 2 * edge_box}u",
    "l": f"{die.width() * chip.dbu - 2 * edge_box}u",
})
top.insert(pya.CellInstArray(seal_cell, pya.Trans(die.left, die.bottom)))
seal_box = chip.cell(seal_cell).bbox().moved(die.left, die.bottom)
if seal_box != die:
    fail(f"seal ring {seal_box} does not match the die {die}")
log(f"seal ring over the die {die.width() * chip.dbu:.1f} x {die.height() * chip.dbu:.1f} um")

seal_inset = round(number("fill_seal_inset") / chip.dbu)
inside_seal = pya.Region(die.enlarged(-seal_inset, -seal_inset))

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Fill squares sit on a regular grid in the free parts of the die, large ones
# first and small bars in what is left between the wires. Metal fill keeps
# its clearance to the same layer and stays off the SRAMs, and off the pad
# ring on all but the layers that the settings name. Activ and GatPoly fill
# stay outside every cell, because no device layer may lie over a cell, and
# the clearance to the cell outlines covers the wells and implants that reach
# past them.
outlines = pya.Region()
block_outlines = pya.Region()
std_cell = re.compile(r"sg13g2_(?!IOPad|Filler|Corner)")
skipped = {seal_cell}
for cell in chip.each_cell():
    if cell.name.startswith("VIA"):
        skipped.add(cell.cell_index())
for instance in top.each_inst():
    if instance.cell_index in skipped:
        continue
    outlines.insert(instance.bbox())
    if not std_cell.match(instance.cell.name):
        block_outlines.insert(instance.bbox())
outlines.merge()
block_outlines.merge()
log(f"cell outlines in {time.time() - start:.0f} s")


def um(value):
    return round(value / chip.dbu)


def fill_cell(name, boxes):
    cell = chip.create_cell(name)
    for number_datatype, box in boxes:
        cell.shapes(layer(*number_datatype)).insert(box)
    return cell


# The squares go in as plain shapes of the top cell, so that the GDS holds no
# cell that the database lacks.
def grid_fill(region, name, squares, width, height, space, extra=()):
    pitch_x = um(width + space)
    pitch_y = um(height + space)
    margin = um(space / 2)
    square = pya.Box(margin, margin, margin + um(width), margin + um(height))
    cell = fill_cell(f"{name}_fill", [(layer_datatype, square) for layer_datatype in squares] + list(extra))
    holder = chip.create_cell(f"{name}_fill_holder")
    # A second pass aligns the grid to each piece of what the first left.
    for origin in (die.p1, None):
        remaining = pya.Region()
        holder.fill_region(region, cell.cell_index(), pya.Box(0, 0, pitch_x, pitch_y),
                           pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y), origin, remaining, pya.Vector(0, 0))
        region = remaining
    holder.flatten(True)
    placed = pya.Region(holder.shapes(layer(*squares[0])))
    top.copy_shapes(holder)
    chip.delete_cell(holder.cell_index())
    log(f"{name} fill: {placed.count()} shapes of {width:.1f} x {height:.1f} um in {time.time() - start:.0f} s")
    return placed


# Each free region is shrunk by the clearance less half the fill spacing,
# because every fill shape keeps half the spacing inside its own footprint.
def free_of(drawn, clearance, space):
    return drawn.sized(um(clearance - space / 2))


trans_keepout = shapes(26, 0)
macro_outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        macro_outlines.insert(instance.bbox())
ring_layers = config["fill_pad_ring_layers"].split()
large_size = number("fill_metal_size")
large_space = number("fill_metal_space")
small_size = number("fill_small_size")
small_length = number("fill_small_length")
small_space = number("fill_small_space")
for name, gds_layer, direction in [("Metal1", 8, "x"), ("Metal2", 10, "y"), ("Metal3", 30, "x"),
                                   ("Metal4", 50, "y"), ("Metal5", 67, "x")]:
    if name == "Metal1":
        drawn = pya.Region(top.shapes(layer(gds_layer, 0))) + outlines
    else:
        drawn = shapes(gds_layer, 0)
    keepout = macro_outlines if name in ring_layers else block_outlines
    base = inside_seal - (keepout + trans_keepout).sized(um(number("fill_metal_clearance"))) \
        - shapes(gds_layer, 23) - shapes(gds_layer, 24) - shapes(160, 0)
    free = base - free_of(drawn, number("fill_metal_clearance"), large_space)
    large = grid_fill(free, name, [(gds_layer, 22)], large_size, large_size, large_space)
    free = base - free_of(drawn, number("fill_small_clearance"), small_space) - large.sized(um(small_space / 2))
    width, height = (small_length, small_size) if direction == "x" else (small_size, small_length)
    grid_fill(free, f"{name}_small", [(gds_layer, 22)], width, height, small_space)

for name, gds_layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    clearance = number("fill_top_clearance")
    space = number("fill_top_space")
    keepout = free_of(shapes(gds_layer, 0) + block_outlines, clearance, space) + trans_keepout.sized(um(4.9))
    grid_fill(inside_seal - keepout, name, [(gds_layer, 22)], number("fill_top_size"), number("fill_top_size"), space)

# Each Activ square carries a GatPoly bar across it, which ends 0.2 um
# beyond the square on both sides. The seal ring's corners reach inwards past
# the inset, so its own device layers are kept out too.
active_size = number("fill_active_size")
active_space = number("fill_active_space")
margin = um(active_space / 2)
bar = um(number("fill_poly_width"))
middle = margin + um(active_size) // 2
poly_bar = pya.Box(margin - um(0.2), middle - bar // 2, margin + um(active_size) + um(0.2), middle + bar // 2)
seal_devices = pya.Region()
for number_datatype in [(1, 0), (5, 0), (6, 0), (14, 0)]:
    seal_devices += pya.Region(chip.cell(seal_cell).begin_shapes_rec(layer(*number_datatype)))
seal_devices.move(die.left, die.bottom)
active_keepout = outlines.sized(um(number("fill_active_clearance"))) \
    + (seal_devices + trans_keepout).sized(um(number("fill_active_clearance")))
grid_fill(inside_seal - active_keepout, "Activ", [(1, 22)], active_size, active_size, active_space, [((5, 22), poly_bar)])

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(layout_gds, save)
log(f"wrote {layout_gds} in {time.time() - start:.0f} s")
