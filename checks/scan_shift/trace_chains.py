#!/usr/bin/env python3
"""Scan chain trace of a level's netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
STITCH_LINE = re.compile(r"^scan stitch: chains (.*)$", re.M)
STITCH_ITEM = re.compile(r"\{(\w+)/scan_in\[(\d+)\]:(\d+)\}")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PARTITION_CHAINS = 4


def fail(message):
    print(f"scan trace: FAIL {message}")
    sys.exit(1)


def tokens(text):
    return [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]


def read_netlist(path, module):
    """Instances {name: (cell, {pin: [net, ...]})}, port widths and net aliases of one module."""
    words = tokens(path.read_text())
    try:
        start = next(i for i in range(len(words) - 1) if words[i] == "module" and words[i + 1] == module)
    except StopIteration:
        fail(f"no module {module} in {path}")
    position = words.index(";", start) + 1
    ports = {}
    instances = {}
    aliases = {}

    def net_at(i):
        """One net reference from word i: name or name[bit]; returns (net, next)."""
        name = words[i]
        if i + 3 < len(words) and words[i + 1] == "[" and words[i + 3] == "]":
            return f"{name}[{words[i + 2]}]", i + 4
        return name, i + 1

    def expression_at(i):
        """Nets of a connection, most significant first."""
        if words[i] == "{":
            nets = []
            i += 1
            while words[i] != "}":
                net, i = net_at(i)
                nets.append(net)
                if words[i] == ",":
                    i += 1
            return nets, i + 1
        if words[i] == ")":
            return [], i
        net, i = net_at(i)
        return [net], i

    while position < len(words) and words[position] != "endmodule":
        word = words[position]
        end = words.index(";", position)
        if word in ("input", "output", "inout"):
            if words[position + 1] == "[":
                high, low = int(words[position + 2]), int(words[position + 4])
                for name in words[position + 6:end:2]:
                    ports[name] = (word, high, low)
            else:
                for name in words[position + 1:end:2]:
                    ports[name] = (word, None, None)
        elif word == "assign":
            left, after = net_at(position + 1)
            right, _ = net_at(after + 1)
            aliases[left] = right
        elif word != "wire":
            cell, name = word, words[position + 1]
            pins = {}
            i = position + 3
            while words[i] != ")" or words[i + 1] != ";":
                if words[i] == ".":
                    pin = words[i + 1]
                    nets, i = expression_at(i + 3)
                    pins[pin] = nets
                    i += 1
                    if words[i] == ",":
                        i += 1
                else:
                    fail(f"unparsed connection of {name} near '{' '.join(words[i:i + 6])}'")
            end = i + 1
            instances[name] = (cell, pins)
        position = end + 1
    return instances, ports, aliases


def bit_of(ports, port, index):
    """Position of port bit index in a concatenation written most significant first."""
    _, high, low = ports[port]
    return high - index if high >= low else index - high


def read_stitch_log(path):
    if not path.exists():
        fail(f"no stitch report {path}")
    found = STITCH_LINE.findall(path.read_text())
    if not found:
        fail(f"no 'scan stitch: chains' line in {path}")
    chains = {}
    for clock, port, length in STITCH_ITEM.findall(found[-1]):
        chains[int(port)] = (clock, int(length))
    if not chains:
        fail(f"unparsed chain list in {path}: {found[-1]}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--level", required=True, choices=["rmp_chan", "rmp_top"])
    parser.add_argument("--stitch-log", required=True, type=Path)
    parser.add_argument("--partition", type=Path, help="chains.json of the partition, for rmp_top")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    problems = []

    # read the netlist
    print(f"scan trace: reading {args.netlist}")
    instances, ports, aliases = read_netlist(args.netlist, args.level)
    cells = {cell for cell, _ in instances.values()}
    flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    print(f"scan trace: {len(instances)} instances, {len(flops)} scan flops")
    if "scan_in" not in ports or "scan_out" not in ports:
        fail("the netlist has no scan_in or scan_out port")
    chain_count = ports["scan_in"][1] - ports["scan_in"][2] + 1

    # index the loads of every net, through assigns
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                loads.setdefault(resolve(net), []).append((name, pin, position))
    outputs = {}
    for index in range(chain_count):
        outputs[resolve(f"scan_out[{index}]")] = index

    def next_stops(net):
        """Scan inputs reached from net through buffers and inverters: [(kind, where, inversions)]."""
        stops = []
        pending = [(resolve(net), 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in outputs:
                stops.append(("port", outputs[net], inversions))
            for name, pin, position in loads.get(net, []):
                cell, pins = instances[name]
                if cell.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif cell == "rmp_chan" and pin == "scan_in":
                    stops.append(("partition", (name, PARTITION_CHAINS - 1 - position), inversions))
                elif (cell.startswith("BUF") or cell.startswith("INV")) and pin == "A":
                    for out in pins.get("Y", []):
                        pending.append((resolve(out), inversions + cell.startswith("INV")))
        return stops

    partition = None
    if args.level == "rmp_top":
        if not args.partition or not args.partition.exists():
            fail("rmp_top needs the partition's chains.json (--partition)")
        partition = json.loads(args.partition.read_text())
    stitched = read_stitch_log(args.stitch_log)
    print(f"scan trace: stitch report {args.stitch_log}: "
          + ", ".join(f"[{port}] {clock} {length}" for port, (clock, length) in sorted(stitched.items())))

    # walk each chain from its scan_in port
    chains = []
    on_chain = set()
    for index in range(chain_count):
        net = resolve(f"scan_in[{index}]")
        path = []
        segments = []
        inversions = 0
        end = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                end = f"{len(stops)} scan inputs after {len(path)} flops"
                break
            kind, where, steps = stops[0]
            inversions += steps
            if kind == "port":
                end = f"scan_out[{where}]"
                break
            if kind == "partition":
                instance, bit = where
                segments.append({"instance": instance, "chain": bit, "after": len(path)})
                out_nets = instances[instance][1].get("scan_out", [])
                net = out_nets[PARTITION_CHAINS - 1 - bit] if len(out_nets) == PARTITION_CHAINS else None
                if net is None:
                    end = f"{instance} scan_out[{bit}] unconnected"
                    break
                continue
            if where in on_chain:
                end = f"a loop at {where}"
                break
            on_chain.add(where)
            cell, pins = instances[where]
            path.append({"flop": where, "si": pins["SI"][0], "cell": cell})
            inversions += 1
            net = pins["QN"][0] if pins.get("QN") else None
            if net is None:
                end = f"{where} has no QN net"
                break

        # expected length: the stitch report for the level's own chains, the partition's for those passing through
        if index in stitched:
            clock, expected = stitched[index]
        elif partition and len(segments) == 1:
            passing = partition["chains"][segments[0]["chain"]]
            clock, expected = passing["clock"], passing["expected"] + len(path)
        else:
            clock, expected = "clk", None
        traced = len(path) + sum(partition["chains"][s["chain"]]["traced"] for s in segments) if partition else len(path)
        partition_inversions = sum(partition["chains"][s["chain"]]["inversions"] for s in segments) if partition else 0
        chain = {
            "index": index,
            "clock": clock,
            "end": end,
            "own_flops": len(path),
            "segments": segments,
            "traced": traced,
            "expected": expected,
            "inversions": inversions + partition_inversions,
            "flops": path,
        }
        chains.append(chain)
        through = "".join(f" through {s['instance']} chain {s['chain']}" for s in segments)
        print(f"scan trace: chain [{index}] {clock}: {traced} flops{through}, {chain['inversions']} inversions, "
              f"ends at {end}")
        if end != f"scan_out[{index}]":
            problems.append(f"chain [{index}] ends at {end}, not at scan_out[{index}]")
        if expected is None:
            problems.append(f"chain [{index}] has no length in the stitch report")
        elif traced != expected:
            problems.append(f"chain [{index}] has {traced} flops, the stitch report gives {expected}")

    # every scan flop on exactly one chain
    missing = sorted(flops - on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # write the bench's parameters and empty models of the physical cells
    longest = max([c["expected"] or c["traced"] for c in chains])
    lengths = ", ".join(str(c["expected"] or c["traced"]) for c in chains)
    inverted = ", ".join(str(((c["expected"] or c["traced"]) + c["inversions"] - c["traced"]) % 2) for c in chains)
    header = [
        "// Scan chains of the netlist under test, written by checks/scan_shift/trace_chains.py",
        f"`define SCAN_LEVEL_{args.level.upper()}",
        f"localparam int CHAINS = {chain_count};",
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERT [CHAINS] = '{{{inverted}}};",
    ]
    (args.out / "chains.svh").write_text("\n".join(header) + "\n")
    physical = sorted({cell for cell in cells if PHYSICAL.match(cell)} | set(partition["physical"] if partition else []))
    (args.out / "physical_cells.v").write_text(
        "// Empty models of physical cells, written by checks/scan_shift/trace_chains.py\n"
        + "".join(f"module {cell} ();\nendmodule\n" for cell in physical))
    (args.out / "chains.json").write_text(json.dumps({
        "netlist": str(args.netlist),
        "level": args.level,
        "scan_flops": len(flops),
        "physical": physical,
        "chains": [{k: v for k, v in c.items()} for c in chains],
        "problems": problems,
    }, indent=1))

    for problem in problems:
        print(f"scan trace: {problem}")
    if problems:
        print("scan trace: FAIL")
        sys.exit(1)
    print(f"scan trace: PASS, {len(on_chain)} of {len(flops)} scan flops on {chain_count} chains")


if __name__ == "__main__":
    main()
