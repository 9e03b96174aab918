# usage: klayout -zz -r scripts/layout_image.py -rd def=DEF -rd lefs=A.lef,B.lef -rd out=PNG
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 200/0"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE : 201/0"
config.produce_via_geometry = False
config.produce_labels = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.add_missing_layers()
colors = {"OUTLINE": 0x303030, "BLOCKAGE": 0xd08000, "M1": 0x9090ff, "M2": 0x4080ff, "M3": 0x40a040,
          "M4": 0xc04040, "M5": 0x8040c0, "M6": 0xa0a000, "M7": 0x00a0a0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.split(" ")[0].split("/")[0]
    for key, color in colors.items():
        if node.source.startswith(key):
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 1 if key in ("OUTLINE", "BLOCKAGE") else 5
    if name in ("M1", "M2", "M3") or "PIN" in node.source or "LABEL" in node.source:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
width = 1600
box = top.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(out, width, height)
