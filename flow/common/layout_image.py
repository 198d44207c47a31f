# Layout picture from a DEF

import glob
import pya

# Read the DEF with the kit's and the macros' LEF
lef_dir = "/opt/orfs/flow/platforms/asap7/lef/"


def def_options(macro_lefs):
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = ([lef_dir + "asap7_tech_1x_201209.lef"]
                        + sorted(glob.glob(lef_dir + "asap7sc7p5t_28_*_1x_220121a.lef"))
                        + sorted(glob.glob(lef_dir + "fakeram*.lef"))
                        + macro_lefs)
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.produce_pin_names = False
    lefdef.produce_labels = False
    return options


view = pya.LayoutView(True)
index = view.load_layout(def_file, def_options([name for name in extra_lefs.split() if name]), True)
layout = view.cellview(index).layout()
print("Read %s" % def_file)

# Fill each hard macro named in macro_defs with its own placed or routed
# layout, in place of its abstract
for macro_def in globals().get("macro_defs", "").split():
    macro_layout = pya.Layout()
    macro_layout.read(macro_def, def_options([]))
    source = macro_layout.top_cell()
    target = layout.cell(source.name)
    if target is None:
        raise RuntimeError("%s holds no instance of %s from %s" % (def_file, source.name, macro_def))
    target.clear()
    target.copy_tree(source)
    print("Read %s into %s" % (macro_def, source.name))
    # The DEF reader placed the abstract as if it had no size, so a mirrored
    # copy's transformation puts its box below or left of its DEF location
    # (the top's northern stripes drew over the southern ones). Move each
    # instance so that its box starts at that location, as DEF means.
    for top in layout.top_cells():
        for inst in top.each_inst():
            if inst.cell_index == target.cell_index():
                box = inst.bbox()
                location = inst.trans.disp
                shift = pya.Vector(location.x - box.left, location.y - box.bottom)
                if shift.x or shift.y:
                    inst.transform(pya.Trans(shift))
                print("%s at %s, box %s" % (source.name, inst.trans, inst.bbox()))

# Show cell outlines, macro bodies and pins, and the M3 and M4 wires when
# routed, since the supply rails and straps fill M1, M2, M5 and M6
shown = {"OUTLINE": (0x4070d0, 1), "M4.PIN": (0xd06060, 0), "M5.PIN": (0x209020, 0)}
if globals().get("routed", "0") == "1":
    shown.update({"M3": (0x40b040, 1), "M4": (0xe08040, 1)})
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name in shown:
        color, pattern = shown[info.name]
        props = pya.LayerPropertiesNode()
        props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)

# Write the picture
for key, value in [("background-color", "#ffffff"), ("text-visible", "false"),
                   ("cell-box-visible", "false"), ("grid-visible", "false")]:
    view.set_config(key, value)
view.max_hier()
view.min_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, int(width), int(width) * 2 // 3)
print("Wrote %s" % png_file)
