#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Reads the level's config.mk, its placed DEF and the LEF files, and prints one line per
fault. Exits 1 if any target is missed.
"""

import argparse
import fnmatch
import re
import sys

# Targets of the specification, by level
TARGETS = {
    "mlp_lane": {
        "start_utilization": (49.0, 55.0),
        "placed_utilization_max": 70.0,
        "max_routing_layer": "M6",
        "supply_pin_layers": {"M6"},
        "scan_chains": 20,
        "scan_port_base": 0,
    },
    "mlp_top": {
        "placed_utilization_max": 70.0,
        "max_routing_layer": "M7",
        "supply_pin_layers": {"M8", "M9"},
        "scan_chains": 48,
        "scan_port_base": 160,
        "aspect_ratio": (3.0, 4.0),
        "lane_channel_max": 12.0,
        "lanes": 8,
    },
}
MAX_CHAIN_LENGTH = 300
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIDES = {"S": "south", "N": "north", "W": "west", "E": "east"}


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "unit": 1000.0}
    section = None
    body = []
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["unit"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(stripped)
    return design


def parse_section(design, section, body):
    unit = design["unit"]
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) / unit if placed else None,
                "y": int(placed.group(3)) / unit if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / unit if placed else None,
                "y": int(placed.group(3)) / unit if placed else None,
                "net": net.group(1).replace("\\", "") if net else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            terms = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in terms]


class Checker:
    def __init__(self, config, design, macros):
        self.config = config
        self.design = design
        self.macros = macros
        self.faults = []
        self.name = config["DESIGN_NAME"]
        self.targets = TARGETS[self.name]

    def fault(self, text):
        self.faults.append(text)
        print("FAULT " + text)

    def core(self):
        x0, y0, x1, y1 = (float(value) for value in self.config["CORE_AREA"].split())
        return x0, y0, x1, y1

    def is_macro(self, component):
        return self.macros.get(component["master"], {}).get("class") == "BLOCK"

    def area(self, component):
        width, height = self.macros.get(component["master"], {}).get("size", (0.0, 0.0))
        return width * height

    def box(self, component):
        width, height = self.macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def check_utilization(self, label, design, limits):
        x0, y0, x1, y1 = self.core()
        macro_area = 0.0
        cell_area = 0.0
        for component in design["components"].values():
            if self.is_macro(component):
                macro_area += self.area(component)
            elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
                cell_area += self.area(component)
        utilization = 100.0 * cell_area / ((x1 - x0) * (y1 - y0) - macro_area)
        low, high = limits
        print(f"{label} utilization {utilization:.1f}% (target {low:.0f} to {high:.0f})")
        if not low <= utilization <= high:
            self.fault(f"{label} utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}")

    def check_macros(self):
        allowed = self.config.get("MACRO_ORIENTATIONS", "R0").split()
        def_names = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
        allowed_def = {def_names.get(orient, orient) for orient in allowed}
        halo_x = float(self.config.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(self.config.get("MACRO_ROWS_HALO_Y", "0"))
        blocks = []
        for name, component in self.design["components"].items():
            if not self.is_macro(component):
                continue
            if component["status"] != "FIXED":
                self.fault(f"macro {name} is {component['status']}, not FIXED")
            if component["orient"] not in allowed_def:
                self.fault(f"macro {name} orientation {component['orient']}, allowed {' '.join(allowed)}")
            blocks.append((name, component, self.box(component)))
        for name, component in self.design["components"].items():
            if self.is_macro(component) or component["x"] is None:
                continue
            width, height = self.macros.get(component["master"], {}).get("size", (0.0, 0.0))
            cx, cy = component["x"] + width / 2, component["y"] + height / 2
            for block_name, _, (bx0, by0, bx1, by1) in blocks:
                if bx0 - halo_x < cx < bx1 + halo_x and by0 - halo_y < cy < by1 + halo_y:
                    self.fault(f"cell {name} inside the keep-out of {block_name}")
                    break
        return blocks

    def check_lanes(self, blocks):
        lanes = sorted((box for name, component, box in blocks if component["master"] == "mlp_lane"), key=lambda box: box[0])
        if len(lanes) != self.targets["lanes"]:
            self.fault(f"{len(lanes)} lanes placed, not {self.targets['lanes']}")
            return
        names = sorted((name for name, component, box in blocks if component["master"] == "mlp_lane"),
                       key=lambda name: self.design["components"][name]["x"])
        if names != [f"u_lane{index}" for index in range(len(lanes))]:
            self.fault("lanes are not in sub-channel order from the west: " + " ".join(names))
        x0, y0, x1, y1 = self.core()
        bottom = min(box[1] for box in lanes)
        for box in lanes:
            if abs(box[1] - bottom) > 0.01 or box[1] - y0 > 5.0:
                self.fault(f"lane at x {box[0]:.2f} does not sit on the south edge")
        for left, right in zip(lanes, lanes[1:]):
            channel = right[0] - left[2]
            if channel > self.targets["lane_channel_max"]:
                self.fault(f"channel of {channel:.2f} um between lanes at x {left[2]:.2f}")
        die = self.design["die"]
        unit = self.design["unit"]
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        low, high = self.targets["aspect_ratio"]
        print(f"aspect ratio {ratio:.2f}:1")
        if not low <= ratio <= high:
            self.fault(f"aspect ratio {ratio:.2f} outside {low} to {high}")

    def check_pins(self):
        rules = [rule.rsplit(":", 1) for rule in self.config.get("PIN_SIDES", "").split()]
        die = [value / self.design["unit"] for value in self.design["die"]]
        max_layer = self.config["MAX_ROUTING_LAYER"]
        if max_layer != self.targets["max_routing_layer"]:
            self.fault(f"MAX_ROUTING_LAYER {max_layer}, not {self.targets['max_routing_layer']}")
        limit = LAYER_ORDER.index(self.targets["max_routing_layer"])
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] not in self.targets["supply_pin_layers"]:
                    self.fault(f"supply pin {name} on {pin['layer']}")
                continue
            if pin["x"] is None or pin["layer"] is None:
                self.fault(f"pin {name} is not placed")
                continue
            if LAYER_ORDER.index(pin["layer"]) > limit:
                self.fault(f"pin {name} on {pin['layer']}, above {self.targets['max_routing_layer']}")
            distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
            side = min(distances, key=distances.get)
            base = re.sub(r"\[\d+\]$", "", name)
            wanted = [rule_side for pattern, rule_side in rules if fnmatch.fnmatchcase(base, pattern)]
            if not wanted:
                self.fault(f"pin {name} has no side in PIN_SIDES")
            elif side != wanted[0]:
                self.fault(f"pin {name} on the {SIDES[side]} edge, not the {SIDES[wanted[0]]}")

    def check_chains(self):
        components = self.design["components"]
        loads = {}
        drivers = {}
        pin_nets = {}
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    pin_nets[pin] = net
                    continue
                master = components.get(inst, {}).get("master", "")
                if pin in ("QN", "Q", "Y") or (pin == "L" and master.startswith("TIE")):
                    drivers[(inst, pin)] = net
                else:
                    loads.setdefault(net, []).append((inst, pin))
        outputs = {}
        for (inst, pin), net in drivers.items():
            outputs.setdefault(inst, {})[pin] = net

        def follow(net, seen):
            # Scan input pins reached from a net, through buffers and inverters
            found = []
            for inst, pin in loads.get(net, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SI":
                    found.append((inst, pin))
                elif master.startswith(("BUF", "INV", "HB")) and inst not in seen:
                    seen.add(inst)
                    found.extend(follow(outputs.get(inst, {}).get("Y"), seen))
            return found

        def reaches_port(net, port, seen):
            if net is None:
                return False
            if pin_nets.get(port) == net:
                return True
            for inst, pin in loads.get(net, []):
                master = components.get(inst, {}).get("master", "")
                if master.startswith(("BUF", "INV", "HB")) and inst not in seen:
                    seen.add(inst)
                    if reaches_port(outputs.get(inst, {}).get("Y"), port, seen):
                        return True
            return False

        scan_in = self.config.get("SCAN_IN_PORT", "scan_in")
        scan_out = self.config.get("SCAN_OUT_PORT", "scan_out")
        first_stage = self.config.get("SYNC_FIRST_STAGE", "*first_stage*")
        base = self.targets["scan_port_base"]
        count = self.targets["scan_chains"]
        if int(self.config.get("SCAN_CHAINS", "0")) != count:
            self.fault(f"SCAN_CHAINS {self.config.get('SCAN_CHAINS')}, not {count}")
        on_chain = set()
        lengths = []
        for index in range(base, base + count):
            port = f"{scan_in}[{index}]"
            targets = follow(pin_nets.get(port), set())
            chain = []
            while len(targets) == 1 and targets[0][1] == "SI":
                inst = targets[0][0]
                if inst in on_chain or inst in chain:
                    self.fault(f"chain {index} loops at {inst}")
                    break
                chain.append(inst)
                targets = follow(outputs.get(inst, {}).get("QN"), set())
            lengths.append(len(chain))
            on_chain.update(chain)
            if not chain:
                self.fault(f"chain {index} holds no flop")
                continue
            if len(chain) > MAX_CHAIN_LENGTH:
                self.fault(f"chain {index} holds {len(chain)} flops, over {MAX_CHAIN_LENGTH}")
            if fnmatch.fnmatchcase(chain[-1], first_stage):
                self.fault(f"chain {index} ends on the synchronizer stage {chain[-1]}")
            if not reaches_port(outputs.get(chain[-1], {}).get("QN"), f"{scan_out}[{index}]", set()):
                self.fault(f"chain {index} does not end at {scan_out}[{index}]")
        flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
        for name in sorted(flops - on_chain)[:20]:
            self.fault(f"scan flop {name} is on no chain")
        if len(flops - on_chain) > 20:
            self.fault(f"{len(flops - on_chain) - 20} more scan flops on no chain")
        plain = [name for name, component in components.items() if component["master"].startswith("DFF")]
        for name in plain[:20]:
            self.fault(f"flop {name} has no scan twin")
        if lengths:
            print(f"scan: {len(flops)} flops, {count} chains, longest {max(lengths)}, shortest {min(lengths)}")
        if self.name == "mlp_top":
            self.check_lane_chains(pin_nets, loads, outputs, components)

    def check_lane_chains(self, pin_nets, loads, outputs, components):
        # Each lane's chains run between the top's scan ports [20N+19:20N] and its own pins
        lane_chains = int(self.config.get("LANE_SCAN_CHAINS", "20"))
        for lane in range(self.targets["lanes"]):
            for chain in range(lane_chains):
                index = lane * lane_chains + chain
                net = pin_nets.get(f"scan_in[{index}]")
                reached = set()
                pending = [net]
                seen = set()
                while pending:
                    current = pending.pop()
                    for inst, pin in loads.get(current, []):
                        master = components.get(inst, {}).get("master", "")
                        if master == "mlp_lane":
                            reached.add((inst, pin))
                        elif master.startswith(("BUF", "INV", "HB")) and inst not in seen:
                            seen.add(inst)
                            pending.append(outputs.get(inst, {}).get("Y"))
                if reached != {(f"u_lane{lane}", f"scan_in[{chain}]")}:
                    self.fault(f"scan_in[{index}] reaches {sorted(reached)}, not u_lane{lane}/scan_in[{chain}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    macros = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    checker = Checker(config, design, macros)

    if arguments.floorplan_def and "start_utilization" in checker.targets:
        checker.check_utilization("floorplan", read_def(arguments.floorplan_def), checker.targets["start_utilization"])
    checker.check_utilization("placed", design, (0.0, checker.targets["placed_utilization_max"]))
    blocks = checker.check_macros()
    if "lanes" in checker.targets:
        checker.check_lanes(blocks)
    checker.check_pins()
    checker.check_chains()

    print(f"{checker.name}: {len(checker.faults)} faults")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
