#!/usr/bin/env python3
# ============================================================================
# scan_bench.py : shift-mode flush bench for a stitched netlist
# ============================================================================

# Test notes: a copy of the lane's netlist in which position 200 of chain 5
# takes its scan input from position 198 (build/checks/bad/scan/) fails at
# chain 5, position 200, and on every later bit at its scan output.

import argparse
import random
import re
import sys
from pathlib import Path

SEED = 7
EXTRA = 16
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "hresetn"}
MODULE = re.compile(r"^module\s+(\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
MODEL = re.compile(r"^\s*module\s+(\w+)")
SCAN_FLOP = re.compile(r"^SDF")
# Spare flip-flops are on no chain until a change in the metal layers takes
# one into use. They are counted and stay out of the flush.
SPARE = re.compile(r"^spare_")


def fail(message):
    print(f"scan_bench: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"bit": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(words[0])
        else:
            fail(f"{path}: flop before the first chain line")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['bit']} lists {len(chain['flops'])} flops, its header {chain['length']}")
    if not chains:
        fail(f"{path} holds no chain")
    return chains


def read_netlist(path, top):
    ports = []
    masters = set()
    spares = set()
    inside = False
    with open(path) as text:
        for line in text:
            opened = MODULE.match(line)
            if opened:
                inside = opened.group(1) == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            port = PORT.match(line)
            if port:
                width = 1 if port.group(2) is None else int(port.group(2)) - int(port.group(3)) + 1
                ports.append((port.group(1), port.group(4), width))
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("input", "output", "wire", "assign"):
                masters.add(instance.group(1))
                if SCAN_FLOP.match(instance.group(1)) and SPARE.match(instance.group(2)):
                    spares.add(instance.group(2))
    if not ports:
        fail(f"{path} has no module {top}")
    return ports, masters, spares


def modelled(paths):
    names = set()
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            found = MODEL.match(line)
            if found:
                names.add(found.group(1))
    return names


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


def bench(level, chains, ports, clocks, spares):
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module tb_scan;")
    add("")
    add("  logic shift_clk = 1'b0;")
    add("  int   misses = 0;")
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            add(f"  wire  {vector}{name};")
        elif name in clocks:
            add(f"  wire  {vector}{name} = shift_clk;")
        elif name in HELD_HIGH:
            add(f"  logic {vector}{name} = '1;")
        else:
            add(f"  logic {vector}{name} = '0;")
    add("")
    add("  always #5 shift_clk = !shift_clk;")
    add("")
    add(f"  {level} dut (")
    add(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    add("  );")

    for chain in chains:
        bit, length = chain["bit"], chain["length"]
        total = length + EXTRA
        pattern = "".join(random.choice("01") for _ in range(total))
        add("")
        add(f"  // chain {bit}")
        add(f"  localparam bit [{total - 1}:0] PATTERN_{bit} = {total}'b{pattern[::-1]};")
        add(f"  wire [{length - 1}:0] chain_{bit};")
        for position, flop in enumerate(chain["flops"]):
            add(f"  assign chain_{bit}[{position}] = dut.{verilog_name(flop)}.QN;")
        add(f"  string names_{bit} [{length}] = '{{")
        add(",\n".join(f'    "{flop}"' for flop in chain["flops"]))
        add("  };")

    add("")
    add("  // Every flop inverts, so position k holds bit e - 1 - k of the")
    add("  // pattern, inverted k + 1 times, after shift e.")
    for chain in chains:
        add(f"  bit broken_{chain['bit']} = 1'b0;")
        add(f"  int lost_{chain['bit']} = 0;")
    add("")
    add("  initial begin")
    longest = max(chain["length"] for chain in chains) + EXTRA
    add("    @(negedge shift_clk);")
    add(f"    for (int shift = 1; shift <= {2 * longest}; shift++) begin")
    for chain in chains:
        bit, length = chain["bit"], chain["length"]
        total = length + EXTRA
        add(f"      scan_in[{bit}] = shift - 1 < {total} ? PATTERN_{bit}[shift - 1] : 1'b0;")
    add("      @(negedge shift_clk);")
    for chain in chains:
        bit, length = chain["bit"], chain["length"]
        total = length + EXTRA
        parity = length % 2
        add(f"      for (int k = 0; k < {length} && !broken_{bit}; k++) begin")
        add(f"        int source = shift - 1 - k;")
        add(f"        if (source >= 0 && source < {total} && chain_{bit}[k] !== (PATTERN_{bit}[source] ^ !k[0])) begin")
        add(f"          broken_{bit} = 1'b1;")
        add("          misses++;")
        add(f'          $display("scan {level}: chain {bit}, position %0d (%s) holds %b after shift %0d, '
            f'expected %b, pattern bit %0d", k, names_{bit}[k], chain_{bit}[k], shift, '
            f'PATTERN_{bit}[source] ^ !k[0], source);')
        add("        end")
        add("      end")
        add(f"      if (shift >= {length} && shift - {length} < {total}"
            f" && scan_out[{bit}] !== (PATTERN_{bit}[shift - {length}] ^ 1'b{parity})) begin")
        add(f"        lost_{bit}++;")
        add(f"        if (lost_{bit} == 1) begin")
        add("          misses++;")
        add(f'          $display("scan {level}: chain {bit}, pattern bit %0d did not arrive at scan_out[{bit}] '
            f'after shift %0d", shift - {length}, shift);')
        add("        end")
        add("      end")
    add("    end")
    add("    if (misses == 0) begin")
    lengths = sorted({chain["length"] for chain in chains})
    exempt = f", {spares} spare flops on no chain" if spares else ""
    add(f'      $display("scan {level}: pass, {len(chains)} chains of {"/".join(map(str, lengths))} flops '
        f'flushed, every bit arrived{exempt}");')
    add("    end else begin")
    add(f'      $display("scan {level}: FAIL, %0d misses", misses);')
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    random.seed(SEED)
    chains = read_chains(args.chains)
    ports, masters, spares = read_netlist(args.netlist, args.level)
    spares = len(spares - {flop for chain in chains for flop in chain["flops"]})
    clocks = {chain["clock"] for chain in chains}
    names = {name for _, name, _ in ports}
    missing = clocks - names
    if missing:
        fail(f"chain clocks {sorted(missing)} are not ports of {args.level}")
    if "scan_in" not in names or "scan_out" not in names:
        fail(f"{args.level} has no scan_in or scan_out port")

    # Physical cells have no pins and get empty modules. Any other master
    # without a model stops the bench.
    known = modelled(args.models)
    unknown = sorted(masters - known)
    physical = [name for name in unknown if re.match(r"^(TAPCELL|FILLER|DECAP)", name)]
    others = [name for name in unknown if name not in physical]
    if others:
        fail(f"no simulation model for {', '.join(others[:10])}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "tb_scan.sv").write_text(bench(args.level, chains, ports, clocks, spares))
    (out / "physical_cells.v").write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    print(f"scan_bench: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"{spares} spare flops on no chain, {len(physical)} physical masters")


if __name__ == "__main__":
    main()
