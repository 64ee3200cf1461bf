# Layout picture of a routed level: klayout -zz -rd gds=FILE -rd image=FILE.png -rd width=W -rd height=H -r gds_image.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
