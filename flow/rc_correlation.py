import csv
import heapq
import statistics
import sys
from pathlib import Path

LENGTH_CLASSES = [(0, 10), (10, 50), (50, 200), (200, 1000), (1000, float("inf"))]
FANOUT_CLASSES = [(1, 1), (2, 3), (4, 7), (8, 10**9)]
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_spef(path):
    """Per net: wire capacitance and coupling in pF, and the largest driver-to-load resistance in ohms."""
    names = {}
    c_unit = 1.0
    r_unit = 1.0
    nets = {}
    section = None
    net = None

    def name(token):
        token = token.replace("\\", "")
        if token.startswith("*"):
            head, _, pin = token[1:].partition(":")
            head = names.get(head, head)
            return f"{head}:{pin}" if pin else head
        return token

    def finish():
        if net is None:
            return
        resistance = 0.0
        if net["driver"] and net["loads"]:
            distance = {net["driver"]: 0.0}
            queue = [(0.0, net["driver"])]
            while queue:
                here, node = heapq.heappop(queue)
                if here > distance.get(node, float("inf")):
                    continue
                for other, ohms in net["edges"].get(node, ()):
                    total = here + ohms
                    if total < distance.get(other, float("inf")):
                        distance[other] = total
                        heapq.heappush(queue, (total, other))
            reached = [distance[load] for load in net["loads"] if load in distance]
            resistance = max(reached) if reached else 0.0
        nets[net["name"]] = {
            "cap": net["cap"] * c_unit,
            "coupling": net["coupling"] * c_unit,
            "res": resistance * r_unit,
            "fanout": len(net["loads"]),
        }

    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif key == "*R_UNIT":
                r_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                finish()
                net = {"name": name(fields[1]), "cap": 0.0, "coupling": 0.0, "driver": None,
                       "loads": [], "edges": {}}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
            elif section == "map":
                names[key[1:]] = fields[1].replace("\\", "")
            elif section == "*CONN":
                pin = name(fields[1])
                output = (key == "*I" and fields[2] == "O") or (key == "*P" and fields[2] == "I")
                if output and net["driver"] is None:
                    net["driver"] = pin
                else:
                    net["loads"].append(pin)
            elif section == "*CAP":
                net["cap"] += float(fields[-1])
                if len(fields) == 4:
                    net["coupling"] += float(fields[-1])
            elif section == "*RES":
                a, b, ohms = name(fields[1]), name(fields[2]), float(fields[3])
                net["edges"].setdefault(a, []).append((b, ohms))
                net["edges"].setdefault(b, []).append((a, ohms))
        finish()
    return nets


def read_lengths(path):
    """Guided and routed length per layer in um."""
    lengths = {"grt": {}, "drt": {}}
    with open(path) as table:
        rows = csv.reader(table, delimiter=" ", skipinitialspace=True)
        header = [field for field in next(rows) if field]
        for row in rows:
            row = [field for field in row if field]
            if len(row) != len(header):
                continue
            tool = row[0].rstrip(":")
            layers = {column[:-3]: float(value) for column, value in zip(header, row) if column.endswith("_wl") and column != "total_wl"}
            lengths[tool][row[1].replace("\\", "")] = layers
    return lengths


def quartiles(values):
    if len(values) < 4:
        return None
    first, middle, third = statistics.quantiles(values, n=4)
    return first, middle, third


def row(label, ratios):
    spread = quartiles(ratios)
    if spread is None:
        return f"  {label:<22} {len(ratios):>7}"
    return f"  {label:<22} {len(ratios):>7} {spread[0]:>7.2f} {spread[1]:>7.2f} {spread[2]:>7.2f}"


def table(title, groups):
    print(f"{title}\n  {'class':<22} {'nets':>7} {'q1':>7} {'median':>7} {'q3':>7}")
    for label, ratios in groups:
        print(row(label, ratios))
    print()


def length_class(length):
    for low, high in LENGTH_CLASSES:
        if low <= length < high:
            return f"{low}-{high:g} um" if high != float("inf") else f"over {low} um"


def fanout_class(fanout):
    for low, high in FANOUT_CLASSES:
        if low <= fanout <= high:
            return f"fanout {low}" if low == high else (f"fanout {low}-{high}" if high < 10**9 else f"fanout {low}+")


def main():
    out = Path(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    limit = float(sys.argv[3])
    estimates = {stage: read_spef(out / f"{stage}.spef") for stage in ("placement", "global_route", "clock_tree")}
    lengths = read_lengths(out / "lengths.csv")
    clock_nets = {line.strip().replace("\\", "") for line in open(out / "clock_nets.txt") if line.strip()}
    units = {}
    for line in open(out / "units.txt"):
        kind, farad, _ = line.split()
        units[kind] = float(farad) * 1e6  # pF per um

    records = []
    for name, real in extracted.items():
        routed = lengths["drt"].get(name)
        placed = estimates["placement"].get(name)
        if routed is None or placed is None or real["cap"] <= 0 or placed["cap"] <= 0:
            continue
        clock = name in clock_nets
        steiner = placed["cap"] / units["clock" if clock else "signal"]
        guided = lengths["grt"].get(name, {})
        routed_total = sum(routed.values())
        records.append({
            "name": name,
            "clock": clock,
            "real": real,
            "placement": placed,
            "global_route": estimates["global_route"].get(name),
            "clock_tree": estimates["clock_tree"].get(name),
            "routed": routed_total,
            "steiner": steiner,
            "layer": max(routed, key=routed.get) if routed_total > 0 else "none",
            "guided_layer": max(guided, key=guided.get) if guided and sum(guided.values()) > 0 else "none",
            "fanout": real["fanout"],
        })
    signals = [record for record in records if not record["clock"]]
    clocks = [record for record in records if record["clock"]]
    print(f"rc correlation: {len(records)} nets compared, {len(clocks)} of them clock nets, "
          f"{len(extracted) - len(records)} left out (no wire or no estimate)\n")

    def cap_ratio(record, stage):
        estimate = record[stage]
        return record["real"]["cap"] / estimate["cap"] if estimate and estimate["cap"] > 0 else None

    def res_ratio(record, stage):
        estimate = record[stage]
        return record["real"]["res"] / estimate["res"] if estimate and estimate["res"] > 0 else None

    def ratios(group, measure, stage):
        return [value for value in (measure(record, stage) for record in group) if value is not None]

    held = {}
    for stage, title in (("placement", "placement estimate"), ("global_route", "global-route estimate")):
        groups = [("signal nets", ratios(signals, cap_ratio, stage))]
        groups += [(f"signal, {layer}", ratios([r for r in signals if r["layer"] == layer], cap_ratio, stage))
                   for layer in LAYERS]
        groups += [(label, ratios([r for r in signals if length_class(r["routed"]) == label], cap_ratio, stage))
                   for label in dict.fromkeys(length_class(low) for low, _ in LENGTH_CLASSES)]
        groups += [(label, ratios([r for r in signals if fanout_class(r["fanout"]) == label], cap_ratio, stage))
                   for label in dict.fromkeys(fanout_class(low) for low, _ in FANOUT_CLASSES)]
        groups += [("clock nets", ratios(clocks, cap_ratio, stage))]
        table(f"capacitance, extracted over {title}", groups)
        longer = ratios([r for r in signals if r["routed"] >= 50], cap_ratio, stage)
        held[f"signal capacitance, {title}"] = (statistics.median(groups[0][1]), stage == "placement")
        held[f"signal capacitance over 50 um, {title}"] = (statistics.median(longer), stage == "global_route")
        held[f"clock capacitance, {title}"] = (statistics.median(groups[-1][1]), stage == "placement")
    clock_caps = ratios(clocks, cap_ratio, "clock_tree")
    clock_res = ratios(clocks, res_ratio, "clock_tree")
    table("clock nets, extracted over the clock tree's estimate (Metal4 and Metal5)",
          [("capacitance", clock_caps), ("resistance", clock_res)]
          + [(f"capacitance, {layer}", ratios([r for r in clocks if r["layer"] == layer], cap_ratio, "clock_tree"))
             for layer in LAYERS])
    held["clock capacitance, clock tree's estimate"] = (statistics.median(clock_caps), True)

    for stage, title in (("placement", "placement estimate"), ("global_route", "global-route estimate")):
        groups = [("signal nets", ratios(signals, res_ratio, stage))]
        groups += [(f"signal, {layer}", ratios([r for r in signals if r["layer"] == layer], res_ratio, stage))
                   for layer in LAYERS]
        groups += [(label, ratios([r for r in signals if length_class(r["routed"]) == label], res_ratio, stage))
                   for label in dict.fromkeys(length_class(low) for low, _ in LENGTH_CLASSES)]
        table(f"driver-to-load resistance, extracted over {title}", groups)

    # outliers and their likely cause
    outliers = [r for r in signals + clocks if (cap_ratio(r, "placement") or 0) > 2 and r["real"]["cap"] > 0.01]
    causes = {}
    for record in outliers:
        coupling = record["real"]["coupling"] / record["real"]["cap"]
        if record["routed"] > 1.5 * record["steiner"] + 10:
            cause = "detour against the Steiner length"
        elif coupling > 0.5:
            cause = "coupling-heavy parallel wires"
        elif record["layer"] != record["guided_layer"]:
            cause = "routed on another layer than guided"
        else:
            cause = "other"
        record["cause"] = cause
        causes[cause] = causes.get(cause, 0) + 1
    print(f"outliers over 10 fF with extracted over placement estimate above 2: {len(outliers)}")
    for cause, count in sorted(causes.items(), key=lambda item: -item[1]):
        print(f"  {cause:<40} {count:>6}")
    print(f"\n  {'net':<44} {'fF':>6} {'ratio':>6} {'routed':>7} {'steiner':>7} {'coupl':>6} layer")
    for record in sorted(outliers, key=lambda r: -r["real"]["cap"])[:20]:
        print(f"  {record['name'][:44]:<44} {record['real']['cap'] * 1e3:>6.1f} "
              f"{cap_ratio(record, 'placement'):>6.2f} {record['routed']:>7.1f} {record['steiner']:>7.1f} "
              f"{record['real']['coupling'] / record['real']['cap']:>6.2f} {record['layer']}")
    print()

    # The global-route estimate counts whole routing cells, three times the routed length of a net under
    # 10 um, so it is held to the limit only on nets over 50 um.
    failed = False
    for label, (median, bound) in held.items():
        if bound:
            verdict = "ok" if abs(median - 1) <= limit else "off"
            failed |= verdict == "off"
            print(f"median {label}: {median:.3f} ({verdict}, limit {limit:.0%})")
        else:
            print(f"median {label}: {median:.3f} (reported)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
