"""Lists the patch rectangles (RECT) of every routed net in a DEF, which odb's path iterator leaves out."""
import re
import sys

statement = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:(?:TAPER|TAPERRULE\s+\S+|MASK\s+\d+|STYLE\s+\d+)\s+)*\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+RECT\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main(def_path, out_path):
    in_nets = False
    net = None
    count = 0
    with open(def_path) as source, open(out_path, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
            match = statement.search(text)
            if match:
                layer, x, y, x1, y1, x2, y2 = match.groups()
                x, y = int(x), int(y)
                out.write(f"{net} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}\n")
                count += 1
            elif " RECT " in text:
                sys.exit(f"unparsed patch of {net}: {text}")
    if not in_nets:
        sys.exit(f"{def_path} has no NETS section")
    print(f"patches: {count}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
