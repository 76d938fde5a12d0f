# Scan shift simulation of a dce netlist through the chains traced in its database

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SHIFT_PERIOD_NS = 10


class ShiftError(Exception):
    pass


def run(command, log, timeout, check=True):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ShiftError(f"{command[0]} timed out after {timeout} s, see {log}")
    if check and result.returncode != 0:
        tail = open(log).read().strip().splitlines()[-5:]
        raise ShiftError(f"{command[0]} failed ({result.returncode}), see {log}: " + " | ".join(tail))
    return result.returncode


def top_ports(netlist):
    text = open(netlist).read(2_000_000)
    body = text[text.index("module dce"):]
    body = body[:body.index("wire ")] if "wire " in body else body
    return re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)


def verilog_name(odb_name):
    return "\\" + odb_name.replace("\\", "") + " "


def testbench(chains, ports, cycles):
    lengths = [len(chain["flops"]) for chain in chains]
    parities = [(len(chain["flops"]) + sum(flop["inversions"] for flop in chain["flops"])
                 + chain["tail_inversions"]) % 2 for chain in chains]
    connections = []
    for direction, _, name in ports:
        if name in ("core_clk", "cfg_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            level = "1'b1" if name.endswith("rst_n") else "'0"
            connections.append(f".{name}({level})")
        else:
            connections.append(f".{name}()")
    lines = [
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic core_clk;",
        "  logic cfg_clk;",
        "  logic scan_en = 1;",
        f"  logic [{len(chains) - 1}:0] scan_in = '0;",
        f"  wire [{len(chains) - 1}:0] scan_out;",
        "  int length [CHAINS];",
        "  bit invert [CHAINS];",
        "  bit history [CHAINS][CYCLES];",
        "  logic [31:0] seed [CHAINS];",
        "  int out_errors [CHAINS];",
        "  int out_checked [CHAINS];",
        "  int flop_errors [CHAINS];",
        "  int errors = 0;",
        "",
        "  dce dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  task automatic probe(input int chain, input int position, input bit parity, input logic value);",
        "    logic expected;",
        "    expected = history[chain][CYCLES - 1 - position] ^ parity;",
        "    if (value !== expected) begin",
        "      if (flop_errors[chain] < 3) begin",
        "        $display(\"chain %0d flop %0d holds %b, expected %b\", chain, position, value, expected);",
        "      end",
        "      flop_errors[chain]++;",
        "    end",
        "  endtask",
        "",
        "  task automatic probe_flops;",
    ]
    for index, chain in enumerate(chains):
        inversions = 0
        for position, flop in enumerate(chain["flops"]):
            inversions += flop["inversions"] + 1
            lines.append(f"    probe({index}, {position}, {inversions % 2}, dut.{verilog_name(flop['name'])}.QN);")
    lines += [
        "  endtask",
        "",
        "  // shift with both clocks in phase",
        "  initial begin",
        "    core_clk = 0;",
        "    cfg_clk = 0;",
    ]
    for index, (length, parity) in enumerate(zip(lengths, parities)):
        lines.append(f"    length[{index}] = {length};")
        lines.append(f"    invert[{index}] = {parity};")
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      seed[chain] = 32'h2545f491 ^ (chain * 32'h9e3779b9);",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        seed[chain] = seed[chain] ^ (seed[chain] << 13);",
        "        seed[chain] = seed[chain] ^ (seed[chain] >> 17);",
        "        seed[chain] = seed[chain] ^ (seed[chain] << 5);",
        "        history[chain][cycle] = seed[chain][0];",
        "        scan_in[chain] = seed[chain][0];",
        "      end",
        f"      #{SHIFT_PERIOD_NS // 2};",
        "      core_clk = 1;",
        "      cfg_clk = 1;",
        f"      #{SHIFT_PERIOD_NS // 2};",
        "      core_clk = 0;",
        "      cfg_clk = 0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= length[chain] - 1) begin",
        "          out_checked[chain]++;",
        "          if (scan_out[chain] !== (history[chain][cycle - length[chain] + 1] ^ invert[chain])) begin",
        "            if (out_errors[chain] < 3) begin",
        "              $display(\"chain %0d cycle %0d: scan_out is %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       history[chain][cycle - length[chain] + 1] ^ invert[chain]);",
        "            end",
        "            out_errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    probe_flops();",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %2d: %3d flops, %s, %0d of %0d bits right at scan_out, %0d flops wrong\", chain,",
        "               length[chain], invert[chain] ? \"inverting\" : \"not inverting\",",
        "               out_checked[chain] - out_errors[chain], out_checked[chain], flop_errors[chain]);",
        "      errors += out_errors[chain] + flop_errors[chain];",
        "      if (out_checked[chain] == 0) errors++;",
        "    end",
        "    if (errors == 0) begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "      $finish;",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL: %0d errors\", errors);",
        "      $fatal(1);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def simulate(sources, work, timeout):
    binary = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources, os.path.join(work, "build.log"), timeout)
    return run(["vvp", "-n", binary], os.path.join(work, "sim.log"), timeout, check=False)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a dce netlist")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    parser.add_argument("--locate", action="append", default=[],
                        help="a flop whose name starts so must be in a chain; its place is printed")
    args = parser.parse_args()

    for path in (args.netlist, args.odb):
        if not os.path.isfile(path):
            raise ShiftError(f"{path} is missing")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ShiftError(f"{tool} is not installed")
    os.makedirs(args.work, exist_ok=True)
    chains_json = os.path.join(args.work, "chains.json")
    cells = os.path.join(args.work, "cells.v")
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    for stale in (chains_json, cells, bench):
        if os.path.exists(stale):
            os.remove(stale)

    # chains from the database
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
         os.path.join(SCRIPTS, "scan_chains.py"), args.odb, chains_json],
        os.path.join(args.work, "chains.log"), args.timeout)
    chains = json.load(open(chains_json))["chains"]
    for name in args.locate:
        places = [(index, position, len(chain["flops"]), flop["name"])
                  for index, chain in enumerate(chains)
                  for position, flop in enumerate(chain["flops"], 1) if flop["name"].startswith(name)]
        if not places:
            raise ShiftError(f"no flop named {name}* is in a chain")
        for index, position, length, flop in places:
            print(f"{flop}: flop {position} of {length} in chain {index}")

    # cells, with macros whose outputs are 0, and the bench
    run([sys.executable, os.path.join(SCRIPTS, "cell_models.py"), "--stub-macros", args.netlist, cells],
        os.path.join(args.work, "cells.log"), args.timeout)
    longest = max(len(chain["flops"]) for chain in chains)
    with open(bench, "w") as handle:
        handle.write(testbench(chains, top_ports(args.netlist), 2 * longest + 16))

    start = time.time()
    code = simulate([cells, os.path.abspath(args.netlist), bench], args.work, args.timeout)
    log = open(os.path.join(args.work, "sim.log")).read().splitlines()
    for line in log:
        if line.startswith("chain"):
            print(line)
    print(f"scan shift: {time.time() - start:.0f} s to build and run, log in {args.work}")
    passed = code == 0 and "SCAN SHIFT PASS" in log and not any(line.startswith("SCAN SHIFT FAIL") for line in log)
    return 0 if passed else 1

if __name__ == "__main__":
    try:
        status = main()
    except (ShiftError, OSError, ValueError, KeyError) as error:
        print(f"scan shift could not run: {error}")
        status = 2
    print("SCAN SHIFT FAIL" if status else "SCAN SHIFT PASS")
    sys.exit(status)
