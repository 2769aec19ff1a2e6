import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
lef_dir = sys.argv[5]
extra_lefs = sys.argv[6:]

# technology first, then the cell libraries and the macros
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeram_256x128.lef",
    f"{lef_dir}/fakeram_256x64.lef",
    f"{lef_dir}/fakeram7_256x32.lef",
] + extra_lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
