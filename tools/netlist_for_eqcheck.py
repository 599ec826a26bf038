import re
import sys

# Cells without logic, which the layout adds and the checker need not read
PHYSICAL_CELLS = re.compile(r"^\s*(TAPCELL|FILLER|FILLCELL|DECAP)\w*\s+\S+\s*\(")


def drop_port(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"netlist_for_eqcheck: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    # The port's net stays as a wire, so that its drivers remain connected.
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"netlist_for_eqcheck: no output declaration of {port}")
    return text


def drop_physical_cells(text):
    kept = []
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping and PHYSICAL_CELLS.match(line):
            skipping = not line.rstrip().endswith(";")
            continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    return "".join(kept)


source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    netlist = handle.read()
for port in sys.argv[3:]:
    netlist = drop_port(netlist, port)
netlist = drop_physical_cells(netlist)
with open(target, "w") as handle:
    handle.write(netlist)
