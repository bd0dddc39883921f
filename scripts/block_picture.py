# ---------------------------------------------------------------------------
# block_picture.py: top level drawn as blocks and cell groups
# ---------------------------------------------------------------------------
# $PYTHON_EXE scripts/block_picture.py --def D --lef L... --tile MASTER --group LABEL=INSTANCE[,INSTANCE...]...
#     [--window X0,Y0,X1,Y1] --width W --out O

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Colours, white background
BACKGROUND = 0xFFFFFF
INK        = 0x000000
TILE       = (0xF0F0F0, 0x404040)
SRAM       = (0xF0E6A8, 0x404040)
OTHER      = 0xA6A6A6
GROUPS     = [0xD55E00, 0x009E73, 0x0072B2, 0xCC79A7, 0xE69F00, 0x56B4E9]

# Legend sizes in pixels, for the view's font at size 3
CHAR_PIXELS    = 13
LEGEND_SWATCH  = 14
LEGEND_GAP     = 8
LEGEND_SPACING = 36
LEGEND_ROW     = 30

NAME_KEY = 1


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:])
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--group", action="append", default=[])
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = []
    for spec in args.group:
        label, _, instance = spec.partition("=")
        if not label or not instance:
            print("block_picture: group %r is not LABEL=INSTANCE" % spec)
            return 1
        groups.append((label, instance.split(",")))
    if len(groups) > len(GROUPS):
        print("block_picture: at most %d groups" % len(GROUPS))
        return 1

    # Placement and cell outlines only
    lefdef = db.LEFDEFReaderConfiguration()
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    for option in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_pins",
                   "produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_labels",
                   "produce_lef_labels", "produce_fills", "produce_regions", "produce_placement_blockages"):
        setattr(lefdef, option, False)
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.instance_property_name = NAME_KEY
    # The LEF outline stands for every cell, so no cell layout is needed.
    lefdef.macro_resolution_mode = 1
    options = db.LoadLayoutOptions()
    options.lefdef_config = lefdef

    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    classes = lef_classes(args.lef)

    # Instances by kind
    tiles, srams, other = [], [], db.Region()
    members = [db.Region() for _ in groups]
    for instance in top.each_inst():
        name = instance.property(NAME_KEY)
        if name is None:
            continue
        master = instance.cell.name
        kind = classes.get(master)
        if kind is None:
            print("block_picture: no LEF class for %s (%s)" % (master, name))
            return 1
        box = instance.bbox()
        if kind.startswith("BLOCK"):
            (tiles if master == args.tile else srams).append((name, box))
        elif kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        else:
            for index, (_, prefixes) in enumerate(groups):
                if any(name == prefix or (name.startswith(prefix) if prefix.endswith("_") else
                       name.startswith(prefix + ".") or name.startswith(prefix + "/")) for prefix in prefixes):
                    members[index].insert(box)
                    break
            else:
                other.insert(box)

    # Every group must be found
    missing = [label for (label, _), region in zip(groups, members) if region.is_empty()]
    if not tiles:
        missing.append("tiles (%s)" % args.tile)
    if missing:
        print("block_picture: nothing found for %s" % ", ".join(missing))
        return 1
    print("block_picture: %d tiles, %d SRAMs, %d other cells" % (len(tiles), len(srams), other.count()))
    for (label, prefixes), region in zip(groups, members):
        print("block_picture: %s (%s) %d cells" % (label, ",".join(prefixes), region.count()))

    # Picture layout, the die or a window of it
    die = top.bbox()
    frame = die
    if args.window:
        corners = [round(float(value) / source.dbu) for value in args.window.split(",")]
        frame = db.Box(*corners)
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = []

    def add_layer(fill, frame):
        number = len(layers) + 1
        layers.append((number, fill, frame))
        return cell.shapes(picture.layer(number, 0))

    def add_text(shapes, text, point, halign):
        label = db.Text(text, db.Trans(point))
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        shapes.insert(label)

    tile_shapes = add_layer(*TILE)
    for _, box in tiles:
        tile_shapes.insert(box)
    sram_shapes = add_layer(*SRAM)
    for _, box in srams:
        sram_shapes.insert(box)
    add_layer(OTHER, OTHER).insert(other.merged())
    for colour, region in zip(GROUPS, members):
        add_layer(colour, colour).insert(region.merged())
    add_layer(None, INK).insert(die)

    # Tile names
    # The view marks each text's origin with a dot in the frame colour, so every text layer takes the colour
    # beneath it as its frame.
    tile_text = add_layer(INK, TILE[0])
    for name, box in tiles:
        add_text(tile_text, name, box.center(), db.HAlign.HAlignCenter)

    # Legend under the die, in rows as wide as the picture
    margin = frame.width() // 100
    pixel = (frame.width() + 2 * margin) / args.width
    legend = [("tiles", TILE[0], TILE[1]), ("SRAMs", SRAM[0], SRAM[1]), ("other top cells", OTHER, OTHER)]
    legend += [(label, colour, colour) for (label, _), colour in zip(groups, GROUPS)]
    rows = [[]]
    used = 0
    for item in legend:
        width = LEGEND_SWATCH + LEGEND_GAP + CHAR_PIXELS * len(item[0]) + LEGEND_SPACING
        if rows[-1] and used + width > args.width - 2 * LEGEND_SPACING:
            rows.append([])
            used = 0
        rows[-1].append((item, used))
        used += width
    band = round((len(rows) + 0.5) * LEGEND_ROW * pixel)

    # A window's surroundings are covered, so that nothing outside it shows through the margins and legend
    if args.window:
        outer = db.Box(frame.left - margin, frame.bottom - band, frame.right + margin, frame.top + margin)
        cover = db.Region(outer) - db.Region(frame)
        add_layer(BACKGROUND, BACKGROUND).insert(cover)
        add_layer(None, INK).insert(frame)

    legend_text = add_layer(INK, BACKGROUND)
    swatch = round(LEGEND_SWATCH * pixel)
    for number, row in enumerate(rows):
        middle = frame.bottom - round((number + 0.75) * LEGEND_ROW * pixel)
        for (label, fill, outline), offset in row:
            left = frame.left + round((LEGEND_SPACING + offset) * pixel)
            add_layer(fill, outline).insert(db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2))
            add_text(legend_text, label, db.Point(left + swatch + round(LEGEND_GAP * pixel), middle),
                     db.HAlign.HAlignLeft)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#%06x" % INK)
    view.set_config("default-font-size", "3")
    # Lazy rendering draws a text no larger than a few pixels as its origin mark alone.
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, fill, outline in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % number
        properties.frame_color = outline
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    area = db.Box(frame.left - margin, frame.bottom - band, frame.right + margin, frame.top + margin)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, area.to_dtype(source.dbu), False)
    print("block_picture: %s, %d x %d pixels" % (args.out, args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
