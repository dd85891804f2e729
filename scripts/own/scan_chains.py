#!/usr/bin/env python3
# ============================================================================
#  scan_chains.py   Trace scan chains and write their shift testbench
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, reference  # noqa: E402

CHAINS = 16
SCAN_FLOP = r"SDFH"
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
SHIFT_PERIOD_NS = 10.0
FLUSH_EXTRA = 64


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
#  Trace
# ----------------------------------------------------------------------------

def reached(netlist, net):
    # Scan inputs and scan outputs that a net reaches through repeaters
    scan_inputs = []
    scan_outputs = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = SCAN_OUT.match(net)
        if port:
            scan_outputs.append((int(port.group(1)), inverted))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if re.match(SCAN_FLOP, master):
                if pin == "SI":
                    scan_inputs.append((instance, inverted))
                continue
            repeater = BUFFER.match(master) or INVERTER.match(master)
            if repeater and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output:
                    pending.append((output, inverted ^ bool(INVERTER.match(master))))
    return scan_inputs, scan_outputs


def trace(netlist, chain, taken):
    start = f"scan_in[{chain}]"
    if start not in netlist.loads:
        raise ChainError(f"chain {chain}: {start} drives nothing")
    flops = []
    inversions = []
    net = start
    while True:
        scan_inputs, scan_outputs = reached(netlist, net)
        where = f"after {flops[-1]}" if flops else f"from {start}"
        if len(scan_inputs) == 1 and not scan_outputs:
            flop, inverted = scan_inputs[0]
            if flop in taken:
                raise ChainError(f"chain {chain}: {flop} is reached a second time {where}")
            taken[flop] = chain
            flops.append(flop)
            inversions.append(inverted)
            net = netlist.pins[flop].get("QN")
            if net is None:
                raise ChainError(f"chain {chain}: {flop} has no QN connection")
            continue
        if not scan_inputs and len(scan_outputs) == 1:
            port, inverted = scan_outputs[0]
            if port != chain:
                raise ChainError(f"chain {chain}: ends on scan_out[{port}] {where}")
            if not flops:
                raise ChainError(f"chain {chain}: scan_in is wired to scan_out with no flop")
            inversions.append(inverted)
            return flops, inversions
        raise ChainError(f"chain {chain}: {len(scan_inputs)} scan inputs and "
                         f"{len(scan_outputs)} scan outputs are reached {where}")


# ----------------------------------------------------------------------------
#  Testbench
# ----------------------------------------------------------------------------

def port_connections(netlist):
    lines = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            lines.append(f"    .{name} ({name})")
        elif name == "rst_n":
            lines.append("    .rst_n (1'b1)")
        elif direction == "input":
            lines.append(f"    .{name} ({max(width, 1)}'d0)")
        else:
            lines.append(f"    .{name} ()")
    return ",\n".join(lines)


def flop_checks(chains):
    lines = []
    for chain, (flops, inversions) in enumerate(chains):
        # A flop's SI sees the scan input inverted by every flop and inverter
        # in front of it, and QN inverts once more.
        parity = 0
        for position, flop in enumerate(flops, start=1):
            parity ^= inversions[position - 1]
            lines.append(f"    check_flop({chain}, {position}, 1'b{parity ^ 1}, "
                         f"dut.{reference(flop)}.QN);")
            parity ^= 1
    return "\n".join(lines)


def testbench(netlist, chains):
    lengths = [len(flops) for flops, _ in chains]
    parities = [(len(flops) + sum(inversions)) % 2 for flops, inversions in chains]
    longest = max(lengths)
    half = SHIFT_PERIOD_NS / 2
    return f"""// ============================================================================
// scan_shift_tb.sv : scan flush and load of every chain, written by scan_chains.py
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = {CHAINS};
  localparam int LONGEST = {longest};
  localparam int FLUSH   = LONGEST + {FLUSH_EXTRA};

  int length [CHAINS] = '{{{", ".join(str(value) for value in lengths)}}};
  bit inverts [CHAINS] = '{{{", ".join(str(value) for value in parities)}}};

  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic [15:0] sent [$];
  int          compared [CHAINS];
  int          errors = 0;
  int          flop_errors = 0;

  wdp dut (
{port_connections(netlist)}
  );

  always #{half} clk = ~clk;

  // The value on scan_in at each rising edge, in order
  always @(posedge clk) sent.push_back(scan_in);

  // Each scan_out is compared in every cycle once its chain is full.
  task automatic compare_outputs();
    int edges = sent.size();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= length[chain]) begin
        logic expected;
        expected = sent[edges - length[chain]][chain] ^ inverts[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("scan_out[%0d] is %b after %0d shifts, %b expected", chain,
                     scan_out[chain], edges, expected);
        end
      end
    end
  endtask

  task automatic shift(input logic [15:0] value);
    @(negedge clk);
    compare_outputs();
    scan_in = value;
  endtask

  task automatic check_flop(input int chain, input int position, input bit inverted,
                            input logic value);
    logic expected;
    expected = sent[sent.size() - position][chain] ^ inverted;
    if (value !== expected) begin
      flop_errors++;
      if (flop_errors <= 20)
        $display("chain %0d flop %0d holds %b, %b expected", chain, position, value, expected);
    end
  endtask

  task automatic check_loaded();
{flop_checks(chains)}
  endtask

  initial begin
    $display("chains: %0d, longest %0d flops", CHAINS, LONGEST);

    // Flush with 0011
    for (int cycle = 0; cycle < FLUSH; cycle++)
      shift({{16{{cycle[1]}}}} ^ 16'h5555);

    // Load a random pattern and read back every flop
    for (int cycle = 0; cycle < LONGEST; cycle++)
      shift(16'($urandom));
    @(negedge clk);
    compare_outputs();
    check_loaded();

    // Unload it
    for (int cycle = 0; cycle <= LONGEST; cycle++)
      shift('0);

    for (int chain = 0; chain < CHAINS; chain++)
      if (compared[chain] < FLUSH + LONGEST) begin
        errors++;
        $display("scan_out[%0d]: only %0d bits compared", chain, compared[chain]);
      end
    $display("scan_out bits compared: %0d, wrong: %0d; flops read: %0d, wrong: %0d",
             compared.sum(), errors, {sum(lengths)}, flop_errors);
    if (errors != 0 || flop_errors != 0)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
"""


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        # Spare flops stay out of the chains on purpose, inputs tied low.
        flops = [flop for flop in netlist.instances(SCAN_FLOP) if not flop.startswith("spare_")]
        if not flops:
            raise ChainError("no scan flops in the netlist")
        taken = {}
        chains = [trace(netlist, chain, taken) for chain in range(CHAINS)]
        loose = [flop for flop in flops if flop not in taken]
        if loose:
            raise ChainError(f"{len(loose)} scan flops are in no chain, such as {loose[0]}")
    except (NetlistError, ChainError, OSError) as error:
        sys.exit(f"scan_chains: FAIL {error}")

    with open(args.report, "w") as stream:
        stream.write(f"# {args.netlist}\n")
        stream.write(f"{'chain':<6} {'flops':>6} {'inverts':>8}  {'first flop':<60} last flop\n")
        for chain, (chain_flops, inversions) in enumerate(chains):
            parity = (len(chain_flops) + sum(inversions)) % 2
            stream.write(f"{chain:<6} {len(chain_flops):>6} {parity:>8}  "
                         f"{chain_flops[0]:<60} {chain_flops[-1]}\n")
        stream.write(f"{'total':<6} {len(taken):>6}\n")
    with open(args.bench, "w") as stream:
        stream.write(testbench(netlist, chains))
    print(f"scan_chains: {CHAINS} chains, {len(taken)} scan flops, "
          f"longest {max(len(chain[0]) for chain in chains)}")


if __name__ == "__main__":
    main()
