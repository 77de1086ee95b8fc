#!/usr/bin/env python3
import difflib
import re
import sys


def timing_rows(path):
    """Each statement inside a timing group, after the groups that hold it, and the number of timing groups."""
    text = re.sub(r"\\[ \t]*\n", " ", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    rows, stack, arcs = [], [], {}
    for line in text.splitlines():
        line = " ".join(line.split()).rstrip(";").strip()
        if not line:
            continue
        if line.endswith("{"):
            group = line[:-1].strip()
            if group.startswith("timing"):
                owner = " / ".join(stack)
                arcs[owner] = arcs.get(owner, 0) + 1
                group = f"timing #{arcs[owner]}"
            stack.append(group)
            continue
        if line.startswith("}"):
            if not stack:
                sys.exit(f"{path}: one }} too many")
            stack.pop()
            continue
        if any(group.startswith("timing #") for group in stack):
            rows.append(f"{' / '.join(stack[1:])}: {line}")
    if stack:
        sys.exit(f"{path}: {len(stack)} groups are not closed")
    return rows, sum(arcs.values())


kit, copy = sys.argv[1], sys.argv[2]
(kit_rows, kit_arcs), (copy_rows, _) = timing_rows(kit), timing_rows(copy)

# COMPARE
if not kit_arcs or not kit_rows:
    print(f"FAIL sram_arcs: {kit} has no timing group")
    sys.exit(1)
difference = list(difflib.unified_diff(kit_rows, copy_rows, kit, copy, lineterm="", n=0))
if difference:
    print("\n".join(difference[:40]))
    missing = sum(line.startswith("-") for line in difference[2:])
    print(f"FAIL sram_arcs: {copy} differs from {kit}, with {missing} of the kit's {len(kit_rows)} timing lines changed or missing")
    sys.exit(1)
tables = sum(row.split(": ", 1)[1].startswith("values") for row in kit_rows)
print(f"PASS sram_arcs: {copy} has the {kit_arcs} timing groups of {kit}, with {tables} tables and {len(kit_rows)} lines equal")
