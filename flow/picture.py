import os
import klayout.db as db
import klayout.lay as lay

lefs = os.environ["PICTURE_LEFS"].split()
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# layers to show, by name prefix; all when none is given
shown = os.environ.get("PICTURE_LAYERS", "").split()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split("@")[0].strip()
    node.visible = not shown or any(name.startswith(prefix) for prefix in shown)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "800")), int(os.environ.get("PICTURE_HEIGHT", "620")))
