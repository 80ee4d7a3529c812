# Layout picture of a placed or routed level, from its DEF (klayout -b -r, with DEF,
# PNG, WIDTH, HEIGHT and EXTRA_LEFS in the environment)
import os
import pya

kit_lef = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [kit_lef + "sg13g2_tech.lef", kit_lef + "sg13g2_stdcell.lef",
                    kit_lef + "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"] + os.environ.get("EXTRA_LEFS", "").split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1400")), int(os.environ.get("HEIGHT", "1130")))
