#!/usr/bin/env python3
"""Scan shift testbench from a chain list and a netlist."""

import argparse
import re
import sys
from pathlib import Path

# Extra cycles shifted past the longest chain
MARGIN = 64

# Cycles at the end of the shift at which every flop is checked. A swap of two flops escapes one snapshot half
# of the time, and all of them one time in 2 ** SNAPSHOTS.
SNAPSHOTS = 16

# Cells with a layout but no logic
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+) ([01])$")


def fail(message):
    print(f"make_bench: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        header = HEADER.match(line)
        if header:
            index, clock, scan_in, scan_out, length, inversion = header.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "inversion": int(inversion), "flops": []})
        elif line.startswith("chain "):
            fail(f"{path}:{number}: unreadable chain header '{line}'")
        elif not chains:
            fail(f"{path}:{number}: flop before the first chain header")
        else:
            chains[-1]["flops"].append(line)
    if [chain["index"] for chain in chains] != list(range(9)):
        fail(f"{path} holds chains {[chain['index'] for chain in chains]}, not 0 to 8")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
        if chain["inversion"] != chain["length"] % 2:
            fail(f"chain {chain['index']} states inversion {chain['inversion']} for a length of {chain['length']}")
    return chains


def read_ports(netlist_text):
    match = re.search(r"^module redshank_utc\b.*?;(.*?)^endmodule", netlist_text, re.S | re.M)
    if not match:
        fail("no module redshank_utc in the netlist")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match.group(1),
                                             re.M):
        ports.append((direction, width.strip() if width else "", name))
    return ports


def cell_types(netlist_text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", netlist_text, re.M)) - {"module"}


def verilog_name(name):
    # The database escapes brackets inside instance names, and the netlist writes them bare.
    return "\\" + name.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("models", type=Path, nargs="+", help="Verilog files that define cells and macros")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    netlist_text = arguments.netlist.read_text()
    ports = read_ports(netlist_text)
    port_names = {name for _, _, name in ports}
    for name in ("clk_main", "clk_ds", "scan_en", "scan_mode", "scan_in", "scan_out", "phy_burst_en",
                 "rst_main_n", "rst_ds_n"):
        if name not in port_names:
            fail(f"the netlist has no port {name}")

    # Stub the physical-only cells and write the clock gate models, which the Liberty reader leaves out
    defined = set()
    for model in arguments.models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    extra = []
    for cell in sorted(cell_types(netlist_text) - defined - {"redshank_utc"}):
        if PHYSICAL_ONLY.match(cell):
            extra.append(f"module {cell};\nendmodule\n")
        elif cell.startswith("ICG"):
            extra.append(
                f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                "    logic enable_latch;\n"
                "    always_latch begin\n"
                "        if (!CLK) enable_latch = ENA | SE;\n"
                "    end\n"
                "    assign GCLK = CLK & enable_latch;\n"
                "endmodule\n")
        else:
            fail(f"no model for cell {cell}")

    # Port connections: clocks, resets and scan from the bench, every other input held low
    connections = []
    declarations = []
    for direction, width, name in ports:
        if name in ("clk_main", "clk_ds", "scan_en", "scan_mode", "scan_in", "rst_main_n", "rst_ds_n"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            declarations.append(f"    wire {width + ' ' if width else ''}{name};")
            connections.append(f".{name}({name})")

    longest = max(chain["length"] for chain in chains)
    cycles = longest + MARGIN
    lengths = ", ".join(str(chain["length"]) for chain in chains)

    # Gather every flop's QN into one vector a chain, bit k for position k, so that a loop can check them
    probes = []
    for chain in chains:
        bits = ", ".join(f"dut.{verilog_name(flop)}.QN" for flop in reversed(chain["flops"]))
        probes.append(f"    assign state[{chain['index']}][{chain['length'] - 1}:0] = {{{bits}}};")
        if chain["length"] < longest:
            probes.append(f"    assign state[{chain['index']}][{longest - 1}:{chain['length']}] = '0;")

    bench = f"""// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int CYCLES = {cycles};
    localparam int SNAPSHOTS = {SNAPSHOTS};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};

    logic clk_main = 1'b0;
    logic clk_ds = 1'b0;
    logic rst_main_n = 1'b1;
    logic rst_ds_n = 1'b1;
    logic scan_en = 1'b1;
    logic scan_mode = 1'b0;
    logic [8:0] scan_in = '0;
{chr(10).join(declarations)}

    bit pattern [CHAINS][CYCLES + 1];
    int output_misses = 0;
    int flop_misses = 0;
    int laser_misses = 0;
    bit started = 1'b0;

    redshank_utc dut (
        {(","+chr(10)+"        ").join(connections)}
    );

    // Shift clocks, 100 MHz on both ports
    always #5 clk_main = ~clk_main;
    always #5 clk_ds = ~clk_ds;

    // Fill each chain's pattern from its own xorshift sequence
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            int unsigned seed;
            seed = 32'h9E3779B9 ^ (chain * 32'h01000193);
            for (int cycle = 0; cycle <= CYCLES; cycle++) begin
                seed ^= seed << 13;
                seed ^= seed >> 17;
                seed ^= seed << 5;
                pattern[chain][cycle] = seed[7];
            end
        end
    end

    // Check the flop at a position of a chain after a rising edge. Each stage inverts, and QN is the inverse
    // of the stored bit.
    task automatic check_flop(input int edge_count, input int chain, input int position, input logic value);
        logic expected;
        expected = ~(pattern[chain][edge_count - position] ^ position[0]);
        if (value !== expected) begin
            if (flop_misses < 20) begin
                $display("scan: MISS chain %0d position %0d holds %b after edge %0d, expected %b", chain, position,
                         ~value, edge_count, ~expected);
            end
            flop_misses++;
        end
    endtask

    // Every flop's QN, by chain and position
    logic [{longest - 1}:0] state [CHAINS];
{chr(10).join(probes)}

    // The laser must stay off through shift
    always @(phy_burst_en or posedge clk_main) begin
        if (started && phy_burst_en !== 1'b0) begin
            if (laser_misses < 5) begin
                $display("scan: MISS phy_burst_en is %b at %0t", phy_burst_en, $time);
            end
            laser_misses++;
        end
    end

    // Shift: drive each chain's input before a rising edge and compare each output one chain length later
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][1];
        end
        #1 scan_mode = 1'b1;
        #1 started = 1'b1;
        $display("scan: shifting %0d cycles through %0d chains, every flop checked after each of the last %0d",
                 CYCLES, CHAINS, SNAPSHOTS);
        for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
            @(negedge clk_main);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count >= LENGTH[chain]) begin
                    logic expected;
                    expected = pattern[chain][edge_count - LENGTH[chain] + 1] ^ LENGTH[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (output_misses < 20) begin
                            $display("scan: MISS scan_out[%0d] is %b after edge %0d, expected %b", chain,
                                     scan_out[chain], edge_count, expected);
                        end
                        output_misses++;
                    end
                end
                if (edge_count < CYCLES) begin
                    scan_in[chain] = pattern[chain][edge_count + 1];
                end
            end
            if (edge_count > CYCLES - SNAPSHOTS) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    for (int position = 0; position < LENGTH[chain]; position++) begin
                        check_flop(edge_count, chain, position, state[chain][position]);
                    end
                end
            end
            if (edge_count % 500 == 0) begin
                $display("scan: %0d cycles shifted, %0d output misses", edge_count, output_misses);
            end
        end

        $display("scan: %0d output misses, %0d flop misses, %0d cycles with phy_burst_en high",
                 output_misses, flop_misses, laser_misses);
        if (output_misses == 0 && flop_misses == 0 && laser_misses == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
"""
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "scan_shift_tb.sv").write_text(bench)
    (arguments.out / "extra_cells.v").write_text("".join(extra))
    total = sum(chain["length"] for chain in chains)
    print(f"make_bench: {len(chains)} chains, {total} flops, longest {longest}, {cycles} cycles, "
          f"{len(extra)} extra cell models")


if __name__ == "__main__":
    main()
