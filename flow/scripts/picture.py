# Placement picture of a level: cell and macro outlines, blockages and pins,
# rendered by KLayout from the level's DEF.
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_labels = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
shown = ("OUTLINE", "PLACEMENT_BLK", "M4", "M5")
for layer in view.each_layer():
    layer.visible = any(layer.source.startswith(name) for name in shown)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
width = int(os.environ.get("WIDTH", "1200"))
height = int(os.environ.get("HEIGHT", "1600"))
view.save_image(os.environ["IMAGE"], width, height)
