#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

# LEVELS
# Each entry: revision, level, build folder, sign-off folder and the make targets that built its files.
LEVELS = [
    ("base", "bfe_part", "build/bfe_part", "build/signoff/bfe_part",
     {"db": "final", "gds": "gds", "views": "views", "signoff": "signoff-part"}),
    ("base", "bfe_top", "build/bfe_top", "build/signoff/bfe_top",
     {"db": "top-final", "gds": "top-gds", "views": "top-views", "signoff": "signoff-top"}),
    ("revb", "bfe_part", "build/bfe_part_revb", "build/signoff/revb",
     {"db": "revb-eco", "gds": "revb-gds", "views": "revb-views", "signoff": "signoff-revb"}),
    ("revb", "bfe_top", "build/bfe_top_revb", "build/signoff/bfe_top_revb",
     {"db": "revb-top-db", "gds": "revb-top-gds", "views": "revb-top-views", "signoff": "signoff-revb-top"}),
]
MODES = ["func", "shift"]
TIMING_CORNERS = ["SS", "FF"]
SDC_CORNERS = ["SS", "TT", "FF"]
EXTRACTION_CORNERS = ["SS", "TT", "FF"]
RAILS = ["VDD", "VSS"]


def files_of(level, build, signoff, targets):
    files = [
        (f"{build}/6_final.odb", f"{level}.odb", targets["db"]),
        (f"{build}/6_final.def", f"{level}.def", targets["db"]),
        (f"{build}/{level}.gds", f"{level}.gds", targets["gds"]),
        (f"{build}/{level}.lef", f"{level}.lef", targets["views"]),
        (f"{build}/{level}_slow.lib", f"{level}_SS.lib", targets["views"]),
        (f"{build}/{level}_typical.lib", f"{level}_TT.lib", targets["views"]),
        (f"{build}/{level}_fast.lib", f"{level}_FF.lib", targets["views"]),
        (f"{build}/{level}.v", f"{level}.v", targets["views"]),
    ]
    for corner in EXTRACTION_CORNERS:
        files.append((f"{signoff}/parasitics/{corner}.spef", f"spef/{level}_{corner}.spef", targets["signoff"]))
    for mode in MODES:
        for corner in SDC_CORNERS:
            files.append(((f"constraints/{level}_{mode}.sdc", f"{signoff}/timing/{mode}/{corner}/effective.sdc", corner),
                          f"sdc/{level}_{mode}_{corner}.sdc", targets["signoff"]))
        for corner in TIMING_CORNERS:
            for check in ["setup", "hold"]:
                files.append((f"{signoff}/timing/{mode}/{corner}/{check}.rpt",
                              f"timing/{mode}_{corner}_{check}.rpt", targets["signoff"]))
    for rail in RAILS:
        files.append((f"{signoff}/ir/{rail}.log", f"ir/{rail}.log", targets["signoff"]))
    files.append((f"{signoff}/report.json", "signoff_report.json", targets["signoff"]))
    return files


def timing_summary(report, level, revision):
    figures = report["figures"]
    lines = [f"{level} ({revision}), sign-off verdict {report['verdict']}, slack in ps", ""]
    lines.append("mode   corner  setup     hold")
    for mode in MODES:
        for corner in TIMING_CORNERS:
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                raise KeyError(f"no {mode} {corner} slack in the sign-off report")
            lines.append(f"{mode:<6} {corner:<7} {setup * 1000:8.1f} {hold * 1000:8.1f}")
    lines.append("")
    for name in ["power_mw", "ir_drop_pct", "clock_latency_ns", "clock_skew_ns", "port_skew_ns"]:
        if name in figures:
            lines.append(f"{name} {figures[name]:.4g}")
    return "\n".join(lines) + "\n"


# HAND-OFF CONSTRAINTS
# The committed SDC takes its port reference from the sign-off command's helper, which picks at each corner the
# register clock pin nearest the mean arrival. Hand-off files name that pin, as sign-off's session at the same
# mode and corner chose it, so that they read in any timer without the helper.
HELPER_SOURCE = re.compile(r"^source\s+\S*/signoff/sdc\.tcl\s*$")
HELPER_CALL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
REFERENCE = re.compile(r"-reference_pin\s+(\[get_pins\s+\{[^}]*\}\])")


def resolved_sdc(committed, effective, corner):
    pins = set(REFERENCE.findall(open(effective).read()))
    if len(pins) != 1:
        raise ValueError(f"{effective} names {len(pins)} reference pins, not one")
    pin = pins.pop()

    lines = []
    variable = None
    for line in open(committed):
        if HELPER_SOURCE.match(line.strip()):
            continue
        call = HELPER_CALL.match(line.strip())
        if call:
            variable, clock = call.groups()
            lines.append(f"# Port budgets count from the clock pin of the register nearest the mean arrival at {corner}\n")
            continue
        if variable:
            line = line.replace(f"{{*}}${variable}", f"-clock {clock} -reference_pin {pin}")
        lines.append(line)
    text = "".join(lines)

    if variable is None:
        raise ValueError(f"{committed} has no at_mean_arrival")
    if f"${variable}" in text or "signoff" in text or "at_mean_arrival" in text:
        raise ValueError(f"{committed} still depends on the helper after the reference is written out")
    return text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/handoff")
    args = parser.parse_args()

    missing = []
    unresolved = []
    rows = []
    for revision, level, build, signoff, targets in LEVELS:
        folder = os.path.join(args.out, revision, level)
        for source, name, target in files_of(level, build, signoff, targets):
            sources = source[:2] if isinstance(source, tuple) else (source,)
            absent = [path for path in sources if not os.path.isfile(path)]
            if absent:
                missing.extend(absent)
                continue
            destination = os.path.join(folder, name)
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            if isinstance(source, tuple):
                try:
                    text = resolved_sdc(*source)
                except ValueError as error:
                    unresolved.append(str(error))
                    continue
                with open(destination, "w") as handle:
                    handle.write(text)
            else:
                shutil.copyfile(source, destination)
            rows.append((destination, target))

        # The summary is written only from a report whose verdict is a pass.
        report_path = f"{signoff}/report.json"
        if os.path.isfile(report_path):
            report = json.load(open(report_path))
            if report["verdict"] != "PASS":
                missing.append(f"{report_path} (verdict {report['verdict']})")
                continue
            summary = os.path.join(folder, "timing", "summary.txt")
            with open(summary, "w") as handle:
                handle.write(timing_summary(report, level, revision))
            rows.append((summary, "handoff"))

    if missing or unresolved:
        for source in missing:
            print(f"HANDOFF missing: {source}")
        for problem in unresolved:
            print(f"HANDOFF unresolved: {problem}")
        print("HANDOFF FAIL")
        sys.exit(1)

    manifest = os.path.join(args.out, "manifest.tsv")
    with open(manifest, "w") as handle:
        handle.write("file\tbytes\tsha256\ttarget\n")
        for path, target in rows:
            relative = os.path.relpath(path, args.out)
            handle.write(f"{relative}\t{os.path.getsize(path)}\t{sha256(path)}\t{target}\n")
    print(f"HANDOFF PASS: {len(rows)} files in {args.out}, manifest {manifest}")


if __name__ == "__main__":
    main()
