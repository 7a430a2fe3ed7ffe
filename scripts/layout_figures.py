#!/usr/bin/env python3
"""Utilization, lane channels, SLVT share, cell counts and scan chain lengths of the final layouts."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef  # noqa: E402

SLVT_SHARE_MAX = 25.0
LANE_CHANNEL_MAX = 12.0
CHAIN_LENGTH_MAX = 300
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
KINDS = [
    ("register", ("DFF", "SDF", "DHL", "DLL")),
    ("clock gate", ("ICG",)),
    ("inverter", ("INV",)),
    ("buffer", ("BUF", "HB")),
    ("tie", ("TIE",)),
    ("tap", ("TAPCELL",)),
    ("fill and decap", ("FILLER", "DECAP")),
]
VT_NAME = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class InputError(Exception):
    pass


def read_rows(path):
    rows = []
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
    for line in open(path):
        if not line.startswith("ROW "):
            continue
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}: row not understood: {line.strip()}")
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, count_x, count_y, step_x, step_y))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def kind_of(master, macros):
    if macros[master]["class"] == "BLOCK":
        return "block"
    for kind, prefixes in KINDS:
        if master.startswith(prefixes):
            return kind
    return "logic"


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def level_figures(name, path, macros, report):
    design = read_def(path)
    components = design["components"]
    if not components:
        raise InputError(f"{path}: no components")
    unit = design["unit"]
    for instance, component in components.items():
        if component["master"] not in macros:
            raise InputError(f"{path}: {instance} is a {component['master']}, which no LEF describes")
        if component["x"] is None:
            raise InputError(f"{path}: {instance} is not placed")

    # Core and utilization
    rows = read_rows(path)
    heights = Counter(macros[component["master"]]["size"][1] for component in components.values()
                      if macros[component["master"]]["class"] == "CORE")
    row_height = heights.most_common(1)[0][0]
    core = (min(row[0] for row in rows) / unit, min(row[1] for row in rows) / unit,
            max(row[0] + row[2] * row[4] for row in rows) / unit, max(row[1] for row in rows) / unit + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocks = {instance: box(component, macros) for instance, component in components.items()
              if macros[component["master"]]["class"] == "BLOCK"}
    block_area = sum(overlap(core, block) for block in blocks.values())
    kinds = Counter()
    vts = Counter()
    cell_area = 0.0
    for instance, component in components.items():
        master = component["master"]
        kind = kind_of(master, macros)
        kinds[kind] += 1
        if kind == "block":
            continue
        if not master.startswith(PHYSICAL_ONLY):
            width, height_cell = macros[master]["size"]
            cell_area += width * height_cell
            match = VT_NAME.search(master)
            if not match:
                raise InputError(f"{path}: cell {master} of {instance} has no threshold flavour in its name")
            vts[match.group(1)] += 1
    free_area = core_area - block_area
    if free_area <= 0 or cell_area <= 0:
        raise InputError(f"{path}: no standard-cell area")
    utilization = 100.0 * cell_area / free_area
    cells = sum(vts.values())
    slvt = 100.0 * vts["SL"] / cells

    print(f"{name}: {path}", file=report)
    print(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2, "
          f"blocks {len(blocks)} over {block_area:.1f} um2", file=report)
    print(f"  utilization {utilization:.1f}% ({cell_area:.1f} um2 of standard cells, fill, decap and taps "
          f"left out, over {free_area:.1f} um2)", file=report)
    verdict = "pass" if slvt <= SLVT_SHARE_MAX else "MISS"
    print(f"  SLVT share {slvt:.1f}% ({vts['SL']} of {cells} cells), at most {SLVT_SHARE_MAX:.0f}%: {verdict}",
          file=report)
    print("  threshold flavours: " + ", ".join(f"{vt} {count}" for vt, count in sorted(vts.items())), file=report)
    print("  cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()), file=report)
    misses = 0 if verdict == "pass" else 1
    return design, blocks, misses


def lane_channels(design, blocks, report):
    lanes = sorted(((instance, box) for instance, box in blocks.items()
                    if design["components"][instance]["master"] == "mlp_lane"), key=lambda item: item[1][0])
    if not lanes:
        raise InputError("no lane instances at the top")
    unit = design["unit"]
    die = [value / unit for value in design["die"]]
    misses = 0
    print(f"  lane channels ({len(lanes)} lanes), at most {LANE_CHANNEL_MAX:.0f} um between neighbours:", file=report)
    print(f"    die west edge to {lanes[0][0]}: {lanes[0][1][0] - die[0]:.3f} um", file=report)
    for (left, left_box), (right, right_box) in zip(lanes, lanes[1:]):
        gap = right_box[0] - left_box[2]
        verdict = "pass" if 0 <= gap <= LANE_CHANNEL_MAX else "MISS"
        misses += verdict != "pass"
        print(f"    {left} to {right}: {gap:.3f} um {verdict}", file=report)
    print(f"    {lanes[-1][0]} to die east edge: {die[2] - lanes[-1][1][2]:.3f} um", file=report)
    south = min(box[1] for _, box in lanes) - die[1]
    print(f"    die south edge to the lanes: {south:.3f} um", file=report)
    return misses


# Chains from each scan input port, through buffers and inverters, to the next scan input
def chain_lengths(design):
    components = design["components"]
    loads = {}
    outputs = {}
    port_nets = {}
    # A routed DEF's wire points read as terms too, and name no component
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance != "PIN" and instance not in components:
                continue
            if instance == "PIN":
                port_nets[pin] = net
            elif pin in ("QN", "Q", "Y"):
                outputs.setdefault(instance, {})[pin] = net
            else:
                loads.setdefault(net, []).append((instance, pin))

    def next_flops(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "SI":
                found.append(instance)
            elif master.startswith(("BUF", "INV", "HB")) and instance not in seen:
                seen.add(instance)
                found.extend(next_flops(outputs.get(instance, {}).get("Y"), seen))
        return found

    lengths = {}
    for port in sorted(port_nets):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        chain = []
        flops = next_flops(port_nets[port], set())
        while len(flops) == 1 and flops[0] not in chain:
            chain.append(flops[0])
            flops = next_flops(outputs.get(flops[0], {}).get("QN"), set())
        if flops:
            raise InputError(f"chain from {port} branches or loops after {len(chain)} flops")
        if chain:
            lengths[int(match.group(1))] = len(chain)
    return lengths


def chains(design, report):
    lengths = chain_lengths(design)
    if not lengths:
        raise InputError("no scan chain found from any scan_in port")
    longest = max(lengths.values())
    verdict = "pass" if longest <= CHAIN_LENGTH_MAX else "MISS"
    print(f"  scan chains {len(lengths)}, {sum(lengths.values())} flops, {min(lengths.values())} to {longest} "
          f"flops, at most {CHAIN_LENGTH_MAX}: {verdict}", file=report)
    print("    " + " ".join(f"{port}:{length}" for port, length in sorted(lengths.items())), file=report)
    return 0 if verdict == "pass" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and lane LEFs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        for path in [arguments.lane_def, arguments.top_def] + arguments.lef:
            if not Path(path).is_file():
                raise InputError(f"{path} is missing")
        macros = read_lef(arguments.lef)
        if "mlp_lane" not in macros:
            raise InputError("no LEF describes mlp_lane")
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.out, "w") as report:
            lane, _, misses = level_figures("mlp_lane", arguments.lane_def, macros, report)
            misses += chains(lane, report)
            top, blocks, top_misses = level_figures("mlp_top", arguments.top_def, macros, report)
            misses += top_misses + lane_channels(top, blocks, report) + chains(top, report)
            print(f"targets missed: {misses}", file=report)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"layout figures: {error}", file=sys.stderr)
        return 2
    print(Path(arguments.out).read_text(), end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
