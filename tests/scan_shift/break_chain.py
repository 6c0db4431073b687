#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def read_cells(text):
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    cells = []
    assigns = {}
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            assigns[match.group(2)] = match.group(1)
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        cells.append((match.group(1), match.group(2).strip(), pins))
    return cells, assigns


def chain_flops(cells, assigns, chain):
    loads = {}
    for cell in cells:
        for pin, net in cell[2].items():
            loads.setdefault(net, []).append((cell, pin))

    # Each stage is found through buffers and inverters that the repair may have added.
    port = f"scan_out[{chain}]"
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = []
        at_port = False
        nets = [net]
        while nets:
            net = nets.pop()
            at_port |= net == port or assigns.get(net) == port
            for cell, pin in loads.get(net, []):
                master, _, pins = cell
                if master.startswith("SDFH") and pin == "SI":
                    found.append(cell)
                elif PASS_THROUGH.match(master) and pin == "A":
                    nets.append(pins["Y"])
        if not found and at_port and flops:
            return flops
        if len(found) != 1:
            sys.exit(f"chain {chain}: {len(found)} scan inputs follow stage {len(flops)}")
        flops.append(found[0])
        net = found[0][2]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("chain", help="chain number, or 'last' for the cfg_clk chain")
    parser.add_argument("--cross", type=int, metavar="CHAIN",
                        help="join the middle stage to this chain instead of tying it low")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.chain == "last":
        width = re.search(r"input\s*\[(\d+):0\]\s*scan_in\s*;", text)
        args.chain = int(width.group(1))
    else:
        args.chain = int(args.chain)
    cells, assigns = read_cells(text)
    flops = chain_flops(cells, assigns, args.chain)
    middle = flops[len(flops) // 2]
    name = middle[1]
    if args.cross is None:
        source = "1'b0"
    else:
        other = chain_flops(cells, assigns, args.cross)
        source = other[len(other) // 2][2]["QN"]

    # The stage's instance is rewritten alone, so the rest of the text stays as written.
    start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    instance = text[start:end]
    rewired = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({source})", instance, count=1)
    if rewired == instance:
        sys.exit(f"no SI pin on {name}")
    open(args.broken, "w").write(text[:start] + rewired + text[end:])
    print(f"chain {args.chain}: SI of {name} (stage {len(flops) // 2 + 1} of {len(flops)}) "
          f"now on {source}")


if __name__ == "__main__":
    main()
