import argparse
import re
import sys

HEADER = """# Signal pins of the top other than code_out and dac_clk, as {source} placed them: name,
# layer, centre x and y, width and height in um. Written by flow/denc_top/pin_table.py from the
# routed DEF of that run; not edited by hand.
"""
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.M | re.S)
RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--source", required=True, help="the run that placed the pins, for the header")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nPINS"):text.index("END PINS")]
    rows = []
    for name, body in PIN.findall(section):
        if "+ SPECIAL" in body or re.match(r"code_out\[|dac_clk$", name):
            continue
        rects = RECT.findall(body)
        placed = PLACED.findall(body)
        if len(rects) != 1 or len(placed) != 1 or placed[0][2] != "N":
            sys.exit(f"pin table: {name} has {len(rects)} shapes and {len(placed)} placements, one of each in N expected")
        layer, left, bottom, right, top = rects[0]
        x, y = int(placed[0][0]), int(placed[0][1])
        left, bottom, right, top = (int(value) for value in (left, bottom, right, top))
        rows.append(f"{name} {layer} {(x + (left + right) / 2) / units:.4f} {(y + (bottom + top) / 2) / units:.4f} "
                    f"{(right - left) / units:.4f} {(top - bottom) / units:.4f}")
    if not rows:
        sys.exit("pin table: no signal pin found")
    with open(arguments.table, "w") as handle:
        handle.write(HEADER.format(source=arguments.source) + "\n".join(rows) + "\n")
    print(f"pin table: {len(rows)} pins written to {arguments.table}")


if __name__ == "__main__":
    main()
