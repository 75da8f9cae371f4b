import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                       re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start-cells", required=True)
    parser.add_argument("--edit", required=True, help="the edit file, whose eco_cell lines name the edit's cells")
    parser.add_argument("--svg", required=True)
    arguments = parser.parse_args()

    macros = netlist.read_lef(arguments.lef)
    text = netlist.read_text(arguments.layout)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    with open(arguments.start_cells) as handle:
        start = {line.strip().replace("\\", "") for line in handle if line.strip()}
    with open(arguments.edit) as handle:
        edited = {netlist.unescape(match.group(1)) for match in re.finditer(r"^eco_cell \{([^}]*)\}", handle.read(), re.M)}

    scale = 2.0
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    shapes = {"block": [], "start": [], "edit": [], "repair": []}
    counts = {"edit": 0, "repair": 0}
    for name, master, x, y, orient in COMPONENT.findall(section):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        size = macros.get(master, {}).get("size") or (0.2, 0.27)
        left = int(x) / units - die[0]
        bottom = int(y) / units - die[1]
        box = (left * scale, height - (bottom + size[1]) * scale, size[0] * scale, size[1] * scale)
        clean = name.replace("\\", "")
        if macros.get(master, {}).get("class", "").startswith("BLOCK"):
            shapes["block"].append(box)
        elif clean in start:
            shapes["start"].append(box)
        elif clean in edited:
            shapes["edit"].append(box)
            counts["edit"] += 1
        else:
            shapes["repair"].append(box)
            counts["repair"] += 1

    # New cells are drawn at least 3 um wide, so that they show at this scale.
    styles = {"block": "fill:#d8d8d8;stroke:#808080", "start": "fill:#9aa7b8", "edit": "fill:#d62020",
              "repair": "fill:#1f6fd6"}
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
             f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" style="fill:#f4f4f4;stroke:black"/>']
    for kind in ("block", "start", "edit", "repair"):
        for left, top, box_width, box_height in shapes[kind]:
            if kind in ("edit", "repair"):
                grow = max(0.0, 3 * scale - box_width) / 2
                left, top = left - grow, top - grow
                box_width, box_height = box_width + 2 * grow, box_height + 2 * grow
            lines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{box_width:.1f}" height="{box_height:.1f}" '
                         f'style="{styles[kind]}"/>')
    lines.append("</svg>")
    with open(arguments.svg, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"picture: {counts['edit']} edit cells in red, {counts['repair']} repair cells in blue")


if __name__ == "__main__":
    main()
