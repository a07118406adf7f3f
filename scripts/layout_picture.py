#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "die": 0x000000, "core": 0x888888, "macro": 0x3060c0, "macro_pins": 0xe08000, "macro_clock": 0xff0000,
    "blockage": 0x20a020, "pin_trk": 0xc000c0, "pin_srv": 0x00a0a0, "pin_apb": 0x806000, "pin_clk": 0xff0000,
    "cell": 0xbbbbbb, "scan": 0x404040, "overflow": 0xff2020,
    "label": 0x000000,
}
UNIT_COLORS = {"input": 0x9a6fb0, "table": 0x2e8b57, "sched": 0xd2691e, "xbar": 0x708090, "lane": 0x4682b4,
               "merge": 0xb22222, "output": 0xdaa520, "bank": 0x3060c0}
for unit_kind, color in UNIT_COLORS.items():
    COLORS["region_" + unit_kind] = color
    COLORS["flop_" + unit_kind] = color
UNIT_KINDS = [
    ("u_trk_in", "input"), ("u_binner", "input"), ("u_apb", "input"), ("u_track_table", "table"),
    ("u_sched", "sched"), ("u_xbar", "xbar"), ("g_lane", "lane"), ("u_merge", "merge"), ("u_obuf", "output"),
    ("g_bank", "bank"),
]


def unit_kind(name):
    kind = next((value for prefix, value in UNIT_KINDS if name.startswith(prefix)), None)
    if kind is None:
        raise SystemExit(f"layout_picture: unit {name} has no colour")
    return kind
LABELS = {"u_binner": "binner", "u_apb": "APB", "u_track_table": "track table",
          "u_sched": "scheduler", "u_xbar": "xbar", "u_merge": "merger"}
SOLID = {"macro_pins", "macro_clock", "pin_trk", "pin_srv", "pin_apb", "pin_clk", "cell", "scan", "overflow"}
SOLID |= {name for name in COLORS if name.startswith("flop_")}
FILLED = {name for name in COLORS if name.startswith("region_")}
HATCHED = {"macro", "blockage"}


def pin_kind(name):
    if name.startswith("trk"):
        return "pin_trk"
    if name.startswith("srv"):
        return "pin_srv"
    if name in ("clk", "rst_n"):
        return "pin_clk"
    return "pin_apb"


def draw(text, png, width, height):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(COLORS)}

    for line in open(text):
        fields = line.split()
        kind = fields[0]
        box = db.Box(*[int(float(value)) for value in fields[1:5]])
        if kind in ("die", "core", "blockage"):
            top.shapes(layers[kind]).insert(box)
        elif kind == "macro":
            top.shapes(layers["macro"]).insert(box)
            pins = [int(float(value)) for value in fields[5:9]]
            top.shapes(layers["macro_pins"]).insert(db.Box(pins[0] - 300, pins[1], pins[2] + 300, pins[3]))
            clock = [int(float(value)) for value in fields[9:13]]
            top.shapes(layers["macro_clock"]).insert(db.Box(clock[0] - 1500, clock[1] - 1500, clock[2] + 1500, clock[3] + 1500))
        elif kind == "pin":
            if fields[5] in ("VDD", "VSS"):
                continue
            top.shapes(layers[pin_kind(fields[5])]).insert(box.enlarged(1500, 1500))
        elif kind == "cell":
            unit = fields[6] if len(fields) > 6 else "-"
            if unit != "-":
                top.shapes(layers["flop_" + unit_kind(unit)]).insert(box)
            else:
                top.shapes(layers["scan" if fields[5] == "1" else "cell"]).insert(box)
        elif kind == "overflow":
            top.shapes(layers["overflow"]).insert(box.enlarged(300, 300))
        elif kind == "region":
            name = fields[5].replace("\\", "")
            top.shapes(layers["region_" + unit_kind(name)]).insert(box)
            label = LABELS.get(name)
            if label is None and name.startswith("g_lane"):
                label = "lane " + name.split("[")[1].split("]")[0]
            if label is not None:
                text = db.Text(label, db.Trans(box.center()))
                text.halign = db.Text.HAlignCenter
                text.valign = db.Text.VAlignCenter
                top.shapes(layers["label"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "8")
    view.show_layout(layout, False)
    for name, index in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.fill_color = COLORS[name]
        node.frame_color = COLORS[name]
        node.dither_pattern = 0 if name in SOLID else (5 if name in HATCHED else (2 if name in FILLED else 1))
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)


# Each gcell that global routing left with overflow, from the router's congestion report (bbox in um), drawn in red
# over the cells.
def overflow_boxes(report):
    boxes = []
    for line in open(report):
        match = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            boxes.append(" ".join(str(round(float(value) * 1000)) for value in match.groups()))
        elif line.strip().startswith("bbox"):
            raise SystemExit(f"layout_picture: unread line in {report}: {line.strip()}")
    return boxes


def main(argv):
    if len(argv) not in (3, 5) or (len(argv) == 5 and argv[3] != "--congestion"):
        print("usage: layout_picture.py DATABASE PNG [--congestion REPORT]", file=sys.stderr)
        return 2
    database, png = argv[1], argv[2]
    report = argv[4] if len(argv) == 5 else None
    for path in (database, report):
        if path is not None and not os.path.exists(path):
            print(f"layout_picture: no file {path}", file=sys.stderr)
            return 1
    with tempfile.TemporaryDirectory() as scratch:
        text = os.path.join(scratch, "layout.txt")
        environment = dict(os.environ, PICTURE_DB=database, PICTURE_TXT=text)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_picture.tcl")
        subprocess.run(["openroad", "-no_init", "-exit", script], env=environment, check=True,
                       stdout=subprocess.DEVNULL)
        if report is not None:
            with open(text, "a") as stream:
                for box in overflow_boxes(report):
                    stream.write(f"overflow {box}\n")
        draw(text, png, 600, 400)
    print(f"wrote {png}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
