import re
import sys

log_path, toml_path = sys.argv[1], sys.argv[2]

points = {}
for line in open(log_path):
    fields = line.split()
    if len(fields) == 5 and fields[0] == "source":
        points.setdefault(fields[1], []).append(f'["{fields[2]}", {fields[3]}, {fields[4]}]')

if sorted(points) != ["VDD", "VSS"] or any(len(entries) != 6 for entries in points.values()):
    sys.exit(f"expected six supply pins on VDD and on VSS, found {dict((net, len(entries)) for net, entries in points.items())}")

text = open(toml_path).read()
for net, entries in sorted(points.items()):
    line = f"sources.{net} = [{', '.join(entries)}]"
    text, count = re.subn(rf"^sources\.{net} = .*$", line, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"{toml_path} has {count} lines for sources.{net}, one expected")
open(toml_path, "w").write(text)
print(f"{toml_path}: six feed points on VDD and on VSS")
