#!/usr/bin/env python3
"""Writes the scan shift testbench of a placed level and the file list that runs it."""

import argparse
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL|SRAM)\b")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
CHAIN_LINE = re.compile(r"^chain (\d+) root (\S+) length (\d+) first (\S+) last (\S+)$")


def module_ports(netlist, name):
    """Ports of one module of a netlist, as (direction, width, name), in file order."""
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if line.startswith(f"module {name} ") or line.startswith(f"module {name}("):
                inside = True
                continue
            if not inside:
                continue
            match = PORT_LINE.match(line)
            if match:
                direction, high, low, port = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports.append((direction, width, port))
            elif re.match(r"^\s*(wire|\w+_ASAP7|endmodule)", line):
                break
    if not ports:
        sys.exit(f"scan shift: no ports of module {name} in {netlist}")
    return ports


def read_chains(report, offset=0):
    """Chains of a scan report as (port, length, last flop)."""
    chains = []
    with open(report) as text:
        for line in text:
            match = CHAIN_LINE.match(line)
            if match:
                chains.append((int(match.group(1)) + offset, int(match.group(3)),
                               match.group(5).replace("\\", "")))
    if not chains:
        sys.exit(f"scan shift: no chains in {report}")
    return chains


# The kit's behavioural models exist for the RVT cells only. The other thresholds have
# the same function, so every cell name is mapped onto its RVT twin. Swapping the scan
# inputs of two flops gives a broken copy, on which the check must fail.
def copy_netlist(source, target, swap=()):
    instance = re.compile(r"^\s*\w+ \\?(\S+)\s+\(")
    scan_input = re.compile(r"\.SI\(([^)]*)\)")
    names = list(swap)
    lines = Path(source).read_text().splitlines(keepends=True)
    found = {}
    current = None
    for number, line in enumerate(lines):
        match = instance.match(line)
        if match:
            current = match.group(1)
        if current in names and scan_input.search(line):
            found[current] = number
    if len(found) != len(names):
        sys.exit(f"scan shift: flops to swap not found: {sorted(set(names) - set(found))}")
    if names:
        first, second = (found[name] for name in names)
        net_first = scan_input.search(lines[first]).group(1)
        net_second = scan_input.search(lines[second]).group(1)
        lines[first] = lines[first].replace(f".SI({net_first})", f".SI({net_second})")
        lines[second] = lines[second].replace(f".SI({net_second})", f".SI({net_first})")
    with open(target, "w") as copy:
        for line in lines:
            copy.write(CELL_SUFFIX.sub(r"\1R", line))


BENCH = """`timescale 1ns/1ps

module scan_shift_tb;
  localparam integer CHAINS = @CHAINS@;
  localparam integer LONGEST = @LONGEST@;
  localparam integer PHASE = LONGEST + 16;
  localparam integer CYCLES = 6 * PHASE;

  integer port [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg [@WIDTH@-1:0] scan_in;
  wire [@WIDTH@-1:0] scan_out;
  reg scan_clk;
  reg [CHAINS-1:0] sent [0:CYCLES-1];
  reg [CHAINS-1:0] seen [0:CYCLES-1];
  integer chain;
  integer cycle;
  reg [31:0] state [0:CHAINS-1];

  // Chains from the scan reports
  initial begin
@CHAIN_TABLE@
  end

  // Inputs that shift must ignore, given new random bits before every edge
@TOGGLE_DECLARATIONS@

  // Shift mode: every clock root on scan_clk, every other input held low or toggled
  @TOP@ dut (
@CONNECTIONS@
  );

  // Patterns, each longer than the longest chain: a flush of zeros, a walking one,
  // a walking zero, alternating bits and a random stream of each chain's own
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b + 1);
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < PHASE) begin
          sent[cycle][chain] = 1'b0;
        end else if (cycle < 2 * PHASE) begin
          sent[cycle][chain] = cycle == PHASE;
        end else if (cycle < 3 * PHASE) begin
          sent[cycle][chain] = cycle != 2 * PHASE;
        end else if (cycle < 4 * PHASE) begin
          sent[cycle][chain] = cycle[0];
        end else begin
          state[chain] = state[chain] ^ (state[chain] << 13);
          state[chain] = state[chain] ^ (state[chain] >> 17);
          state[chain] = state[chain] ^ (state[chain] << 5);
          sent[cycle][chain] = state[chain][7];
        end
      end
    end
  end

  // Shift
  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[port[chain]] = sent[cycle][chain];
      end
@TOGGLE_UPDATES@
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[cycle][chain] = scan_out[port[chain]];
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    check;
    $finish;
  end

  // The scan flop has only QN, and the stitch joins QN to the next SI, so every flop
  // inverts. A chain of odd length gives its input back inverted.
  function automatic integer first_miss(input integer chain, input integer delay, input reg invert);
    integer at;
    first_miss = -1;
    for (at = CYCLES - 1; at >= delay; at = at - 1) begin
      if (seen[at][chain] !== (sent[at - delay][chain] ^ invert)) begin
        first_miss = at;
      end
    end
  endfunction

  // Measured length: the delay at which the output repeats the input, negative when
  // the polarity is the wrong one for that length
  function automatic integer measured(input integer chain);
    integer delay;
    measured = 0;
    for (delay = 1; delay < 2 * PHASE; delay = delay + 1) begin
      if (measured == 0 && first_miss(chain, delay, delay % 2) < 0) begin
        measured = delay;
      end
      if (measured == 0 && first_miss(chain, delay, 1 - delay % 2) < 0) begin
        measured = -delay;
      end
    end
  endfunction

  task check;
    integer miss;
    integer failed;
    integer found;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      miss = first_miss(chain, length[chain], length[chain] % 2);
      if (miss < 0) begin
        $display("chain %0d length %0d: pass", port[chain], length[chain]);
      end else begin
        failed = failed + 1;
        found = measured(chain);
        if (found > 0) begin
          $display("chain %0d length %0d: FAIL, first wrong bit at cycle %0d, measured length %0d",
                   port[chain], length[chain], miss, found);
        end else if (found < 0) begin
          $display("chain %0d length %0d: FAIL, first wrong bit at cycle %0d, measured length %0d with the wrong polarity",
                   port[chain], length[chain], miss, -found);
        end else begin
          $display("chain %0d length %0d: FAIL, first wrong bit at cycle %0d, output follows no delay of its input",
                   port[chain], length[chain], miss);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles, longest chain %0d, %0d input bits toggled", CHAINS, CYCLES, LONGEST, @TOGGLED_BITS@);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
"""


def bench(top, ports, chains, scan_width, toggle=None):
    table = []
    for index, (number, length, _) in enumerate(chains):
        table.append(f"    port[{index}] = {number};")
        table.append(f"    length[{index}] = {length};")

    connections = []
    declarations = []
    updates = []
    toggled_bits = 0
    for direction, width, port in ports:
        if port in ("scan_in", "scan_out", "scan_clk"):
            value = port
        elif direction != "input":
            value = ""
        elif toggle is not None and toggle.fullmatch(port):
            bits = max(width, 1)
            value = f"toggle_{port}"
            declarations.append(f"  reg [{bits - 1}:0] toggle_{port} = '0;")
            updates.append(f"      for (bit_index = 0; bit_index < {bits}; bit_index = bit_index + 1) begin\n"
                           f"        toggle_{port}[bit_index] = $urandom;\n"
                           f"      end")
            toggled_bits += bits
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        else:
            value = f"{max(width, 1)}'d0"
        connections.append(f"    .{port}({value})")
    if toggle is not None and toggled_bits == 0:
        sys.exit(f"scan shift: no input matches --toggle {toggle.pattern}")
    if declarations:
        declarations.append("  integer bit_index;")

    text = BENCH
    for key, value in (("CHAINS", len(chains)), ("LONGEST", max(chain[1] for chain in chains)),
                       ("WIDTH", scan_width), ("TOP", top), ("CHAIN_TABLE", "\n".join(table)),
                       ("CONNECTIONS", ",\n".join(connections)),
                       ("TOGGLE_DECLARATIONS", "\n".join(declarations)),
                       ("TOGGLE_UPDATES", "\n".join(updates)), ("TOGGLED_BITS", toggled_bits)):
        text = text.replace(f"@{key}@", str(value))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level (mlp_lane or mlp_top)")
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--chains", required=True, help="scan report of the level")
    parser.add_argument("--lane-netlist", help="placed lane netlist, for the top")
    parser.add_argument("--lane-chains", help="scan report of the lane, for the top")
    parser.add_argument("--lanes", type=int, default=8, help="lane instances at the top")
    parser.add_argument("--lane-ports", type=int, default=20, help="scan ports of each lane")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--length", action="append", default=[], metavar="PORT=LENGTH",
                        help="expect another length on one port")
    parser.add_argument("--swap", nargs=2, type=int, default=(), metavar="CHAIN",
                        help="exchange the scan inputs of two chains' last flops in the copy")
    parser.add_argument("--toggle", metavar="REGEX",
                        help="inputs that get new random bits every cycle, which shift must ignore")
    parser.add_argument("--out", required=True, help="build folder")
    arguments = parser.parse_args()

    build = Path(arguments.out)
    build.mkdir(parents=True, exist_ok=True)
    ports = module_ports(arguments.netlist, arguments.top)
    scan_width = next(width for direction, width, port in ports if port == "scan_in")

    chains = read_chains(arguments.chains)
    last_flop = {port: last for port, _, last in chains}
    sources = [build / f"{arguments.top}.v"]
    copy_netlist(arguments.netlist, sources[0], [last_flop[port] for port in arguments.swap])
    if arguments.lane_netlist:
        copy_netlist(arguments.lane_netlist, build / "mlp_lane.v")
        sources.append(build / "mlp_lane.v")
        for lane in range(arguments.lanes):
            chains += read_chains(arguments.lane_chains, lane * arguments.lane_ports)
    chains.sort()

    # Every scan port must carry a chain of the reports
    expected = set(range(scan_width))
    covered = {chain[0] for chain in chains}
    if covered != expected:
        sys.exit(f"scan shift: ports without a chain {sorted(expected - covered)}, "
                 f"chains without a port {sorted(covered - expected)}")

    for entry in arguments.length:
        number, length = (int(value) for value in entry.split("="))
        chains = [(port, length if port == number else old, last) for port, old, last in chains]

    (build / "scan_shift_tb.v").write_text(bench(arguments.top, ports, chains, scan_width,
                                                  re.compile(arguments.toggle) if arguments.toggle else None))
    files = [str(Path(cells).resolve()) for cells in arguments.cells]
    files += [str(Path(model).resolve()) for model in arguments.models]
    files += [str(source.resolve()) for source in sources]
    files.append(str((build / "scan_shift_tb.v").resolve()))
    (build / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan shift: {len(chains)} chains, longest {max(c[1] for c in chains)}, bench in {build}")


if __name__ == "__main__":
    main()
