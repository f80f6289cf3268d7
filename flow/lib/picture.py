"""Small PNG of a placed block: cells coloured by unit, macros dark, from a box
list written by flow/lib/dump_boxes.tcl."""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_lane_array": 0x4e79a7, "u_otable": 0xf28e2b, "u_req_path": 0xe15759,
    "u_rsp_path": 0x76b7b2, "u_verdict_track": 0x59a14f, "u_verdict_out": 0x59a14f,
    "u_hist_store": 0xedc948, "u_stats_store": 0xb07aa1, "u_ctx_store": 0xff9da7,
    "u_axil_regs": 0x9c755f, "u_core_requests": 0x9c755f, "u_sweeper": 0xf28e2b,
    "u_time_sync": 0xbab0ac, "u_clock_reset": 0xbab0ac,
}


def main():
    boxes_file, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {}

    def layer_of(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    with open(boxes_file) as handle:
        for line in handle:
            kind, unit, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            name = {"die": "die", "macro": "macro"}.get(kind, unit if unit in COLOURS else "other")
            top.shapes(layer_of(name)).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("top").cell_index(), index)
    view.clear_layers()
    for name, number in layers.items():
        info = layout.get_info(number)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        colour = {"die": 0x000000, "macro": 0x303030, "other": 0xc0c0c0}.get(name, COLOURS.get(name, 0xc0c0c0))
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if name == "die" else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, int(width * 1.3))


if __name__ == "__main__":
    main()
