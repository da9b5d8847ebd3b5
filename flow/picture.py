# Layout picture of a placed database, drawn by KLayout from its DEF
import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
run = os.environ["RUN"]

# Read the DEF with the kit's LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [f"{platform}/lef/{name}.lef" for name in ("fakeram7_256x256", "fakeram7_2048x39", "fakeram_256x128")]
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(f"{run}/picture.def", options, True)
view.max_hier()

# Show cell outlines, macro pins and supply straps
shown = {"M4", "M5", "M7", "OUTLINE", "PLACEMENT_BLK"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source.split("/")[0].split(".")[0].split("@")[0].strip()
    props.visible = any(name.startswith(prefix) for prefix in shown)
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
view.save_image(os.environ["PICTURE_PNG"], width, width * 7 // 8)
print(f"picture: {os.environ['PICTURE_PNG']}")
