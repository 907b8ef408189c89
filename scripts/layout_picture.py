# layout picture for runs/: klayout -zz -r scripts/layout_picture.py -rd input=FILE -rd output=PNG
import os
import pya

source = input
picture = output
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

layout = pya.Layout()
options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                       [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]
    lefdef.produce_cell_outlines = True
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
layout.read(source, options)

view = pya.LayoutView()
index = view.load_layout(source, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(picture, 900, 650)
