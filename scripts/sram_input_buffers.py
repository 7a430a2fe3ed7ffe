#!/usr/bin/env python3
"""Buffers in front of the SRAMs' inputs (DR-7's count).

Walks back from every SRAM input pin but the clock through buffer cells (BUF*, HB*)
on the top's routed netlist, and counts each buffer once.

    sram_input_buffers.py --netlist build/mlp_top/final.v
"""

import argparse
import sys

import block_port_buffers as netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="mlp_top")
    args = parser.parse_args()
    try:
        ports, instances, assigns = netlist.module(open(args.netlist).read(), args.module)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL netlist: %s" % error)
        return 1
    find, _ = netlist.net_map(ports, instances, assigns)
    driver = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("Y", "Q", "QN") or pin.startswith("rd_out"):
                driver[find(netlist.clean(net))] = (cell, netlist.clean(name), pins)
    buffers = set()
    sram_pins = 0
    for cell, name, pins in instances:
        if not cell.startswith("fakeram"):
            continue
        for pin, net in pins.items():
            if pin == "clk" or pin.startswith("rd_out"):
                continue
            sram_pins += 1
            current = find(netlist.clean(net))
            while current in driver and driver[current][0].startswith(("BUF", "HB")):
                _, buffer_name, buffer_pins = driver[current]
                if buffer_name in buffers:
                    break
                buffers.add(buffer_name)
                current = find(netlist.clean(buffer_pins["A"]))
    if sram_pins == 0:
        print("FAIL no SRAM input pin in %s" % args.netlist)
        return 1
    print("SRAM input pins %d, buffers in front of them %d" % (sram_pins, len(buffers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
