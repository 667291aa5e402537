import os
import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
# lefdef_config hands out a copy, which is changed and then set back.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]
# The cells name a GDS layout (FOREIGN), which is not read here, so their outlines come from the LEF.
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
options.lefdef_config = lefdef
view = pya.LayoutView()
layout = view.cellview(view.load_layout(def_file, options, True)).layout()
top = layout.top_cell()
die = top.dbbox()

# DENSITY MAP
# Standard cell area is summed in 2 um bins and shaded from white (empty) to dark blue (full rows).
# Macros are grey with a dark edge. The picture is 1600 pixels wide.
width = 1600
scale = width / die.width()
height = round(die.height() * scale)
step = 2.0
columns = int(die.width() / step) + 1
rows = int(die.height() / step) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.dbbox()
    if name.startswith("fake"):
        macros.append(box)
    elif "_ASAP7_75t_" in name:
        centre = box.center()
        area[int(centre.y / step)][int(centre.x / step)] += box.area()

image = pya.PixelBuffer(width, height)
image.fill(0xffffffff)
for y in range(height):
    row = int((height - 1 - y) / scale / step)
    for x in range(width):
        density = min(1.0, area[row][int(x / scale / step)] / (step * step))
        red = round(255 - density * (255 - 0x1a))
        green = round(255 - density * (255 - 0x4a))
        blue = round(255 - density * (255 - 0x8a))
        image.set_pixel(x, y, 0xff000000 | (red << 16) | (green << 8) | blue)

for box in macros:
    left, right = round(box.left * scale), min(width - 1, round(box.right * scale))
    bottom, top_edge = round(box.bottom * scale), min(height - 1, round(box.top * scale))
    for x in range(left, right + 1):
        for y in range(bottom, top_edge + 1):
            edge = x in (left, right) or y in (bottom, top_edge)
            image.set_pixel(x, height - 1 - y, 0xff303030 if edge else 0xffb8b8b8)

for x in range(width):
    image.set_pixel(x, 0, 0xff000000)
    image.set_pixel(x, height - 1, 0xff000000)
for y in range(height):
    image.set_pixel(0, y, 0xff000000)
    image.set_pixel(width - 1, y, 0xff000000)

image.write_png(png_file)
