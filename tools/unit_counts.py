import re
import sys

# PLANNED CELLS PER UNIT
UNITS = [
    ("ale_corrector", ["ale_corrector"], 28000),
    ("ale_npll", ["ale_npll"], 9000),
    ("ale_lms", ["ale_lms", "ale_lms_conv"], 4000),
    ("ale_coef, ale_apb", ["ale_coef", "ale_apb", "ale_apb_regs"], 3000),
    ("ale_ingest, ale_capture", ["ale_ingest", "ale_capture"], 2500),
]
PLANNED_TOTAL = 48000


def base_name(module):
    return re.sub(r"(\$\w+|__[0-9a-f]+)$", "", module)


def read_report(path):
    own = {}
    children = {}
    module = None
    in_submodules = False
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                module = header.group(1)
                in_submodules = False
                if module == "design hierarchy":
                    module = None
                    continue
                own[module] = 0
                children[module] = []
                continue
            if module is None:
                continue
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                own[module] = int(fields[0])
            elif len(fields) == 3 and fields[1:] == ["-", "submodules"]:
                in_submodules = True
            elif in_submodules and len(fields) == 3 and fields[1] == "-":
                children[module].extend([fields[2]] * int(fields[0]))
    return own, children


def total(module, own, children):
    return own.get(module, 0) + sum(total(child, own, children) for child in children.get(module, []))


def main():
    log_file, top = sys.argv[1], sys.argv[2]
    own, children = read_report(log_file)
    if top not in own:
        sys.exit(f"unit_counts: no report of {top} in {log_file}")

    by_unit = {}
    for child in children[top]:
        name = base_name(child)
        by_unit[name] = by_unit.get(name, 0) + total(child, own, children)

    grand_total = total(top, own, children)
    counted = 0
    print(f"{'unit':<26}{'cells':>8}{'planned':>9}{'ratio':>7}")
    for label, modules, planned in UNITS:
        cells = sum(by_unit.get(module, 0) for module in modules)
        counted += cells
        print(f"{label:<26}{cells:>8}{planned:>9}{cells / planned:>7.2f}")
    rest = grand_total - counted
    print(f"{'top, wrappers, syncs':<26}{rest:>8}{1500:>9}{rest / 1500:>7.2f}")
    print(f"{'total':<26}{grand_total:>8}{PLANNED_TOTAL:>9}{grand_total / PLANNED_TOTAL:>7.2f}")


main()
