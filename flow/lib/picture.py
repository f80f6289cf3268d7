"""Small PNG of a placed or routed block from its DEF, for runs/ and the README."""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lefs = sys.argv[4:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()

    # cell outlines, the macros (their M4 obstruction) and the pins
    shown = {"OUTLINE": (0xc8c8c8, 0), "M4": (0x3060c0, 0), "M4.PIN": (0xd03030, 0),
             "M6.PIN": (0xd03030, 0)}
    layout = view.cellview(0).layout()
    view.clear_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in shown:
            continue
        color, pattern = shown[info.name]
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.transparent = False
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    view.zoom_fit()
    view.save_image(png, width, int(width * 1.3))


if __name__ == "__main__":
    main()
