# Layout picture of a DEF, for the documents. Run by klayout -z -r with
# -rd def=, -rd lefs= (space separated), -rd layers= (.lyp) and -rd out=.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.load_layer_props(layers)
view.max_hier()
hidden = {"M8", "V8", "M9"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(node.name.startswith(name) or node.source.startswith(name) for name in hidden):
        node.visible = False
    iterator.next()
view.zoom_fit()
view.save_image(out, 2000, 1414)
