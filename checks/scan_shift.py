#!/usr/bin/env python3
"""Trace the scan chains of a netlist, write their shift testbench and judge its log."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
SCAN_FLOP = re.compile(r"^SDFH")
MARGIN = 64


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise SystemExit(f"FAIL no module {top} in {path}")
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.unparsed = []
        for statement in self.statements(match.group(1)):
            self.parse(statement)
        self.resolve()

    @staticmethod
    def statements(body):
        # Escaped names may hold any character but white space, so split on
        # semicolons outside them.
        statement = []
        escaped = False
        for char in body:
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == ";":
                yield "".join(statement).strip()
                statement = []
                continue
            statement.append(char)

    def net(self, name):
        name = plain(name)
        while name in self.alias:
            name = self.alias[name]
        return name

    def parse(self, statement):
        if not statement or statement.startswith("("):
            return
        words = statement.split(None, 1)
        kind = words[0]
        if kind in ("input", "output", "inout"):
            rest = words[1]
            width = 1
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if bus:
                width = abs(int(bus.group(1)) - int(bus.group(2))) + 1
                rest = bus.group(3)
            for name in rest.split(","):
                self.ports[plain(name)] = (kind, width)
            return
        if kind in ("wire", "supply0", "supply1", "tri"):
            return
        if kind == "assign":
            target, source = (plain(side) for side in words[1].split("=", 1))
            if source not in ("1'b0", "1'b1", "1'h0", "1'h1"):
                self.alias[target] = source
            return
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            self.unparsed.append(statement[:120])
            return
        cell, inst, connections = head.group(1), plain(head.group(2)), head.group(3)
        self.cells[inst] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            net = net.strip()
            if net and not net.startswith("{"):
                self.pins[(inst, pin)] = net

    def resolve(self):
        self.pins = {key: self.net(net) for key, net in self.pins.items()}
        self.loads = defaultdict(list)
        self.driver = {}
        for (inst, pin), net in self.pins.items():
            if pin in OUTPUT_PINS:
                self.driver[net] = (inst, pin)
            else:
                self.loads[net].append((inst, pin))
        # A port that an assign joins to an internal net is reached by that net
        self.port_of = {}
        for port, (kind, width) in self.ports.items():
            names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for name in names:
                self.port_of[self.net(name)] = name

    def source(self, net):
        """Port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net in self.port_of and net not in self.driver:
                return self.port_of[net]
            if net not in self.driver:
                return None
            inst, _pin = self.driver[net]
            cell = self.cells[inst]
            if cell.startswith("ICG"):
                net = self.pins.get((inst, "CLK"))
            elif is_buffer(cell) or is_inverter(cell):
                net = self.pins.get((inst, "A"))
            else:
                return None
        return None

    def domain(self, inst):
        net = self.pins.get((inst, "CLK"))
        return self.source(net) if net else None

    def first_stage(self, inst, domain):
        """A synchronizer's first stage takes D straight from another clock's flop."""
        net = self.pins.get((inst, "D"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return False
            source, _pin = self.driver[net]
            cell = self.cells[source]
            if (source, "CLK") in self.pins and not cell.startswith("ICG"):
                return self.domain(source) not in (None, domain)
            if not (is_buffer(cell) or is_inverter(cell)):
                return False
            net = self.pins.get((source, "A"))
        return False

    def next_stage(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_of and self.port_of[net].startswith("scan_out"):
                found.append(("port", self.port_of[net], inversions))
            for inst, pin in self.loads.get(net, []):
                cell = self.cells[inst]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", inst, inversions))
                elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                    output = self.pins.get((inst, "Y"))
                    if output:
                        frontier.append((output, inversions + is_inverter(cell)))
        return found


def parse_domains(specs, count):
    domains = {}
    for spec in specs:
        span, clock = spec.split("=")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            domains[chain] = clock
    missing = [chain for chain in range(count) if chain not in domains]
    if missing:
        raise SystemExit(f"FAIL no clock given for chains {missing}")
    return domains


def read_order(path):
    lengths = defaultdict(int)
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            lengths[int(line.split()[0])] += 1
    return lengths


def trace(args):
    netlist = Netlist(args.netlist, args.top)
    faults = []
    if netlist.unparsed:
        for statement in netlist.unparsed[:5]:
            print(f"FAIL unparsed statement: {statement}")
        raise SystemExit(1)

    scan_in_width = netlist.ports.get("scan_in", ("", 0))[1]
    scan_out_width = netlist.ports.get("scan_out", ("", 0))[1]
    if scan_in_width != args.chains or scan_out_width != args.chains:
        print(f"FAIL {args.chains} chains expected, ports scan_in[{scan_in_width}] scan_out[{scan_out_width}]")
        raise SystemExit(1)
    domains = parse_domains(args.domain, args.chains)
    order = read_order(args.order) if args.order else None
    sync_name = re.compile(args.sync_name)

    chains = []
    on_chain = set()
    for index in range(args.chains):
        problems = []
        stages = []
        inverted_links = []
        inverter_pairs = 0
        net = netlist.net(f"scan_in[{index}]")
        end = None
        while True:
            found = netlist.next_stage(net)
            flops = [item for item in found if item[0] == "flop"]
            ports = [item for item in found if item[0] == "port"]
            if len(flops) > 1:
                names = ", ".join(item[1] for item in flops[:3])
                problems.append(f"stage {len(stages)} feeds {len(flops)} scan inputs ({names})")
                break
            if flops:
                if ports:
                    problems.append(f"stage {len(stages)} feeds {ports[0][1]} and a scan input")
                _kind, inst, inversions = flops[0]
                if inst in on_chain:
                    problems.append(f"{inst} is on a chain twice")
                    break
                on_chain.add(inst)
                if inversions % 2:
                    inverted_links.append(len(stages))
                inverter_pairs += inversions // 2
                stages.append(inst)
                net = netlist.pins.get((inst, "QN"))
                if net is None:
                    problems.append(f"{inst} has no QN connection")
                    break
                continue
            if len(ports) == 1:
                end = ports[0][1]
                if ports[0][2] % 2:
                    inverted_links.append(len(stages))
                inverter_pairs += ports[0][2] // 2
            elif ports:
                problems.append(f"stage {len(stages)} feeds several scan outputs")
            else:
                where = stages[-1] if stages else f"scan_in[{index}]"
                problems.append(f"broken after stage {len(stages)} ({where}): no scan input or scan_out follows")
            break

        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"ends on {end}")
        clock = domains[index]
        for position, inst in enumerate(stages, 1):
            flop_clock = netlist.domain(inst)
            if flop_clock != clock:
                problems.append(f"stage {position} ({inst}) is clocked from {flop_clock}, chain is on {clock}")
                break
        for position, inst in enumerate(stages, 1):
            enable = netlist.pins.get((inst, "SE"))
            if netlist.source(enable) != "scan_en":
                problems.append(f"stage {position} ({inst}) has SE from {netlist.source(enable)}")
                break
        if stages:
            last = stages[-1]
            if sync_name.search(last) or netlist.first_stage(last, clock):
                problems.append(f"ends on a synchronizer's first stage ({last})")
        if order is not None and order.get(index, 0) != len(stages):
            problems.append(f"{len(stages)} stages, the stitch order lists {order.get(index, 0)}")
        # An odd number of inverters on a link inverts the bit that it
        # carries, which the stitching never intends. Pairs that the layout's
        # repair put in to drive long links leave the bit as it is.
        if inverted_links:
            problems.append(f"bit inverted after stage {inverted_links[0]}"
                            f" ({len(inverted_links)} links with an odd number of inverters)")
        note = f"; {inverter_pairs} inverter pairs on links" if inverter_pairs else ""

        status = "FAIL" if problems else "PASS"
        print(f"{status} chain {index} ({clock}): {len(stages)} stages" + "".join(f"; {p}" for p in problems) + note)
        faults += problems
        chains.append({"index": index, "clock": clock, "length": len(stages)})

    scan_flops = [inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    unchained = [inst for inst in scan_flops if inst not in on_chain]
    if unchained:
        print(f"FAIL {len(unchained)} scan flops on no chain, first {unchained[0]}")
        faults.append("unchained")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {args.chains} chains")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps(chains, indent=1))
    (out / "scan_tb.sv").write_text(bench(netlist, chains))
    return 1 if faults else 0


def bench(netlist, chains):
    """Testbench that pushes a pattern of chain length plus margin through every chain and out."""
    lines = ["// Generated scan shift testbench", "`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for port, (kind, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if kind == "input":
            lines.append(f"  logic {vector}{port} = '0;")
        else:
            lines.append(f"  wire {vector}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in netlist.ports)
    lines += ["", "  ksb dut (", connections, "  );", ""]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    clocks = ", ".join("1" if chain["clock"] == "reg_clk" else "0" for chain in chains)
    count = len(chains)
    lines += [f"  localparam int CHAINS = {count};",
              f"  localparam int MARGIN = {MARGIN};",
              f"  localparam int BITS = {2 * max([chain['length'] for chain in chains] + [0]) + MARGIN};",
              f"  int length [CHAINS] = '{{{lengths}}};",
              f"  bit on_reg_clk [CHAINS] = '{{{clocks}}};",
              ""]
    lines.append("""  // A walking one, an alternating run, then pseudo-random bits
  bit stream [CHAINS][BITS];

  task automatic fill_streams;
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < BITS; cycle++) begin
        if (cycle < 16) begin
          stream[chain][cycle] = cycle == chain % 16;
        end else if (cycle < 48) begin
          stream[chain][cycle] = cycle % 2;
        end else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          stream[chain][cycle] = state[0];
        end
      end
    end
  endtask

  int errors [CHAINS];
  int flipped [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];

  // Each domain shifts alone while the other clock stands still, so that a
  // flop on the wrong clock breaks its chain.
  task automatic shift(bit reg_domain);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg_clk[chain] == reg_domain && 2 * length[chain] + MARGIN > cycles) begin
        cycles = 2 * length[chain] + MARGIN;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #5;
      if (reg_domain) reg_clk = 1'b1; else clk = 1'b1;
      #5;
      if (reg_domain) reg_clk = 1'b0; else clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_reg_clk[chain] == reg_domain && cycle + 1 >= length[chain]
            && cycle + 1 < 2 * length[chain] + MARGIN) begin
          // Every stage holds its input inverted at QN
          bit expected;
          expected = stream[chain][cycle + 1 - length[chain]] ^ (length[chain] % 2);
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end else begin
            continue;
          end
          if (scan_out[chain] === ~expected) begin
            flipped[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    bit failed;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    fill_streams();
    #20;
    shift(1'b0);
    shift(1'b1);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || errors[chain] != 0 || unknown[chain] != 0) begin
        failed = 1;
        $display("CHAIN %0d FAIL: %0d bits checked, %0d wrong (%0d of them inverted), %0d unknown",
                 chain, checked[chain], errors[chain] + unknown[chain], flipped[chain], unknown[chain]);
      end else begin
        $display("CHAIN %0d PASS: %0d bits through %0d stages", chain, checked[chain], length[chain]);
      end
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
""")
    return "\n".join(lines)


def result(args):
    chains = json.loads((Path(args.out) / "chains.json").read_text())
    log = Path(args.log).read_text()
    failed = False
    for chain in chains:
        match = re.search(rf"^CHAIN {chain['index']} (PASS|FAIL).*$", log, re.M)
        if not match:
            print(f"FAIL chain {chain['index']}: no result in {args.log}")
            failed = True
        else:
            print(match.group(0))
            failed |= match.group(1) == "FAIL"
    if "SCAN SHIFT PASS" not in log:
        failed = True
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("netlist")
    tracer.add_argument("--top", default="ksb")
    tracer.add_argument("--out", required=True)
    tracer.add_argument("--chains", type=int, default=9)
    tracer.add_argument("--domain", action="append", default=[],
                        help="chains and their clock, such as 0-7=clk")
    tracer.add_argument("--order", help="the stitch's chain order file")
    tracer.add_argument("--sync-name", default=r"_sync\.meta\b")
    judge = commands.add_parser("result")
    judge.add_argument("log")
    judge.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.exit(trace(args) if args.command == "trace" else result(args))


if __name__ == "__main__":
    main()
