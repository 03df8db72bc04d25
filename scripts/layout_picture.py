# Layout picture from a DEF: klayout -zz -r scripts/layout_picture.py -rd layout=IN.def -rd png=OUT.png
# (-rd routed=1 shows the signal wiring on M2 to M7 as well)
import glob
import os

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
    f"{platform}/lef/fakeregfile_64x64.lef", f"{platform}/lef/fakeregfile_128x64.lef"]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# Cells and macros, and the signal wiring of a routed block. Vias and the
# upper metals of a placed block would cover the cells.
routed = globals().get("routed", "0") == "1"
hidden = ("M8", "M9", "V") if routed else ("M5", "M6", "M7", "M8", "M9", "V")
layer = view.begin_layers()
while not layer.at_end():
    name = layer.current().source_name or layer.current().name
    if name.startswith(hidden):
        props = layer.current().dup()
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 800)
