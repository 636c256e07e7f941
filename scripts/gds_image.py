# klayout -zz -r scripts/gds_image.py -rd gds=FILE.gds -rd png=FILE.png -rd width=800
# draws the signal layers M2 to M7 of a GDS (layers 20 to 70 of the kit), each in one colour.
import pya
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
keep = {20: 0x4060c0, 30: 0x30a030, 40: 0xc04040, 50: 0x9040c0, 60: 0xd08020, 70: 0x208080}
it = view.begin_layers()
while not it.at_end():
    lp = it.current()
    lp.visible = lp.source_layer in keep
    if lp.visible:
        lp.fill_color = keep[lp.source_layer]; lp.frame_color = keep[lp.source_layer]; lp.dither_pattern = 0
    view.set_layer_properties(it, lp)
    it.next()
view.zoom_fit()
view.save_image(png, int(width), int(int(width) * 126.36 / 189.648))
