"""Writes a PNG of a placed or routed database (run under klayout -zz -r, arguments by -rd).

Example: klayout -zz -r scripts/layout_picture.py -rd def=build/x.def -rd lefs=a.lef,b.lef -rd png=out.png -rd width=800
"""
import glob
import pya

PLATFORM = "/opt/orfs/flow/platforms/asap7/lef/"

# Technology and cell views
lefs = [PLATFORM + "asap7_tech_1x_201209.lef"] + sorted(glob.glob(PLATFORM + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [PLATFORM + "fakeram7_64x256.lef", PLATFORM + "fakeregfile_64x64.lef"]
lefs += [name for name in lefs_extra.split(",") if name] if "lefs_extra" in globals() else []

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.zoom_fit()

# Picture size follows the outline
box = view.active_cellview().cell.dbbox()
pixels_wide = int(width) if "width" in globals() else 800
pixels_high = max(100, int(pixels_wide * box.height() / box.width()))
view.save_image(png, pixels_wide, pixels_high)
print("layout_picture: wrote %s (%d x %d)" % (png, pixels_wide, pixels_high))
