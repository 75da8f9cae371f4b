import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                       re.M)
STYLES = {"block": "fill:#d8d8d8;stroke:#808080", "cell": "fill:#9aa7b8", "spare": "fill:#d62020",
          "used": "fill:#1f5fd0", "joined": "fill:#f09020"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--scale", type=float, default=2.0, help="picture points per um")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--used", help="an ECO's mapping summary: its spare cells in blue, the cells whose pins moved in orange")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in um")
    arguments = parser.parse_args()
    used = set()
    joined = set()
    if arguments.used:
        with open(arguments.used) as handle:
            summary = json.load(handle)
        used = set(summary["spares_used"])
        joined = {pin.rsplit("/", 1)[0] for pin in summary["moved_pins"]}

    macros = netlist.read_lef(arguments.lef)
    text = netlist.read_text(arguments.layout)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    if arguments.window:
        die = arguments.window
    scale = arguments.scale
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    shapes = {"block": [], "cell": [], "spare": [], "used": [], "joined": []}
    clusters = {}
    for name, master, x, y, orient in COMPONENT.findall(section):
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        size = macros.get(master, {}).get("size")
        if size is None:
            sys.exit(f"picture: master {master} of {name} is in no LEF given")
        left = int(x) / units - die[0]
        bottom = int(y) / units - die[1]
        if orient in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        box = (left * scale, height - (bottom + size[1]) * scale, size[0] * scale, size[1] * scale)
        if box[0] + box[2] < 0 or box[1] + box[3] < 0 or box[0] > width or box[1] > height:
            continue
        clean = name.replace("\\", "")
        if clean in used:
            shapes["used"].append(box)
        elif clean in joined:
            shapes["joined"].append(box)
        if macros[master].get("class", "").startswith("BLOCK"):
            shapes["block"].append(box)
        elif clean.startswith(arguments.prefix):
            shapes["spare"].append(box)
            cluster = re.match(rf"{re.escape(arguments.prefix)}c\d+", clean)
            clusters.setdefault(cluster.group(0) if cluster else clean, []).append(box)
        else:
            shapes["cell"].append(box)
    if not shapes["spare"]:
        sys.exit(f"picture: no cell named {arguments.prefix}* in {arguments.layout}")

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
             f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" style="fill:#f4f4f4;stroke:black"/>']
    for kind in ("block", "cell", "spare", "used", "joined"):
        for left, top, box_width, box_height in shapes[kind]:
            lines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{box_width:.1f}" height="{box_height:.1f}" '
                         f'style="{STYLES[kind]}"/>')
    lines.append("</svg>")
    with open(arguments.svg, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"picture: {len(shapes['spare'])} spare cells in {len(clusters)} clusters, in red")
    if arguments.used:
        print(f"picture: {len(shapes['used'])} spare cells in use in blue, {len(shapes['joined'])} cells whose pins moved in orange")


if __name__ == "__main__":
    main()
