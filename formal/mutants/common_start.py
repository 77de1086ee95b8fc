import re
import sys

TOP = "bfe_part_miter"


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # TOP MODULE
    header = f"module \\{TOP}\n"
    start = text.index(header)
    end = text.index("\nend\n", start)
    module = text[start:end]

    # FLOPS BY OUTPUT
    # The script has unmapped every enable and reset, so each flop is a $dff.
    flops = {}
    for cell in re.finditer(r"\n  cell \$dff (\S+)\n(.*?)\n  end", module, re.S):
        output = re.search(r"^    connect \\Q (\S+)$", cell.group(2), re.M)
        width = re.search(r"^    parameter \\WIDTH (\d+)$", cell.group(2), re.M)
        if not output or not width:
            sys.exit(f"flop {cell.group(1)} has no whole-wire output")
        flops[output.group(1)] = (cell.group(0), int(width.group(1)))

    original = [name for name in flops if name.startswith("\\original.")]
    mutant = sorted(name for name in flops if name.startswith("\\mutant."))
    if not mutant:
        sys.exit("the mutant has no flops")

    # START MULTIPLEXERS
    # Each flop of the mutant drives its old output only from the second cycle on. In the first cycle that
    # output carries the flop of the original with the same name, so both copies start from one free state.
    wires = []
    cells = []
    for index, name in enumerate(mutant):
        partner = "\\original." + name[len("\\mutant."):]
        cell, width = flops[name]
        if partner not in flops or flops[partner][1] != width:
            sys.exit(f"no flop of the original matches {name}")

        flop_output = f"$start${index}"
        module = module.replace(cell, cell.replace(f"    connect \\Q {name}\n", f"    connect \\Q {flop_output}\n"), 1)
        wires.append(f"  wire width {width} {flop_output}\n")
        cells.append(f"  cell $mux $start$mux${index}\n"
                     f"    parameter \\WIDTH {width}\n"
                     f"    connect \\A {flop_output}\n"
                     f"    connect \\B {partner}\n"
                     f"    connect \\S \\first\n"
                     f"    connect \\Y {name}\n"
                     f"  end\n")

    # Wires must be declared ahead of their first use.
    module = header + "".join(wires) + module[len(header):] + "\n" + "".join(cells).rstrip("\n")
    open(target, "w").write(text[:start] + module + text[end:])

    # A flop that the mutation leaves without a reader is removed from the mutant only.
    print(f"{len(mutant)} flops of the mutant start from the original's state, "
          f"{len(original) - len(mutant)} of the original have no partner")


if __name__ == "__main__":
    main()
