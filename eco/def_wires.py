"""Writes the regular wiring of the named nets in a DEF as encoder steps, one net a line, for Tcl."""
import re
import sys

token = re.compile(r"\(|\)|[^\s()]+")


def statements(text):
    """Splits a net's wiring into its ROUTED and NEW statements, each a list of tokens."""
    parts = []
    current = None
    for word in token.findall(text):
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            current = [word]
            parts.append(current)
        elif word in ("+", ";"):
            current = None
        elif current is not None:
            current.append(word)
    return parts


def encode(name, text):
    steps = []
    for words in statements(text):
        kind = words[0]
        layer = words[1]
        rest = words[2:]
        while rest and rest[0] in ("TAPER", "STYLE", "MASK", "TAPERRULE"):
            if rest[0] == "TAPERRULE":
                sys.exit(f"{name}: a taper rule is not handled")
            rest = rest[2:] if rest[0] in ("STYLE", "MASK") else rest[1:]
        steps.append(f"{{path {layer} {'ROUTED' if kind == 'NEW' else kind}}}")
        x = y = None
        index = 0
        while index < len(rest):
            word = rest[index]
            if word == "(":
                end = rest.index(")", index)
                values = rest[index + 1:end]
                index = end + 1
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    steps.append(f"{{point_ext {x} {y} {int(values[2])}}}")
                else:
                    steps.append(f"{{point {x} {y}}}")
            elif word == "RECT":
                values = rest[index + 2:index + 6]
                if rest[index + 1] != "(" or rest[index + 6] != ")":
                    sys.exit(f"{name}: unparsed patch")
                steps.append("{rect " + " ".join(values) + "}")
                index += 7
            elif word in ("VIRTUAL", "MASK"):
                sys.exit(f"{name}: {word} is not handled")
            else:
                steps.append(f"{{via {word}}}")
                index += 1
    return steps


def main(def_path, names_path, out_path):
    wanted = set(open(names_path).read().split())
    found = {}
    in_nets = False
    net = None
    body = []
    with open(def_path) as source:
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
                body = []
            if net in wanted:
                body.append(text)
                if text.endswith(";"):
                    wiring = " ".join(body)
                    at = wiring.find("+ ROUTED")
                    found[net] = encode(net, wiring[at:]) if at >= 0 else []
    missing = wanted - set(found)
    if missing:
        sys.exit(f"nets not in {def_path}: {' '.join(sorted(missing))}")
    with open(out_path, "w") as out:
        for net in sorted(found):
            out.write(f"{{{net}}} {{{' '.join(found[net])}}}\n")
    print(f"wires: {len(found)} nets, {sum(len(steps) for steps in found.values())} steps")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
