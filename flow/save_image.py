import os
import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Cell and macro outlines only: the supply rails and straps would cover the cells.
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    layer.visible = layer.source.startswith("1000/0")
    iterator.next()

view.save_image(png_file, 2400, 640)
