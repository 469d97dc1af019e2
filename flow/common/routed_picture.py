# Routed layout picture

import os
import pya

gds = os.environ["GDS"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("WIDTH", "1200"))
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# Show the metal layers in the kit's colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.path.join(kit, "sg13g2.lyp"))
shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.name.split(".")[0].split(" ")[0] if node.name else ""
    node.visible = name in shown and "drawing" in node.name
    iterator.next()
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(picture, width, int(width * box.height() / box.width()))
print("picture: " + picture + " written")
