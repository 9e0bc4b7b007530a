#!/usr/bin/env python3
"""Bad inputs for the scan flush: a netlist with one scan input cut, or a chain list off by one flop."""

import argparse
import pathlib
import re
import sys


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append({"header": fields, "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(fields[0])
    return chains


def cut(args):
    chains = read_chains(args.chains)
    flops = chains[args.chain]["flops"]
    flop = flops[len(flops) // 2].replace("\\[", "[").replace("\\]", "]")
    plain = re.fullmatch(r"[A-Za-z_]\w*", flop) is not None
    name = re.escape(flop if plain else "\\" + flop + " ")
    text = args.netlist.read_text()

    # Leave the flop's SI open, so everything behind it on the chain loses the pattern
    pattern = re.compile(r"(^\s*SDFH\w+\s+" + name + r"\s*\([^;]*?)\.SI\([^()]*\)", re.M)
    broken, count = pattern.subn(r"\1.SI()", text, count=1)
    if count != 1:
        sys.exit(f"no scan flop {flop} with an SI pin in {args.netlist}")
    args.out.write_text(broken)
    print(f"cut SI of {flop}, flop {len(flops) // 2} of {len(flops)} on chain {args.chain}")


def move(args):
    chains = read_chains(args.chains)
    source, target = chains[args.move], chains[args.move + 1]
    target["flops"].insert(0, source["flops"].pop())

    # Keep each header consistent with its own flop list: only the netlist disagrees
    lines = ["# chain length inverting: each SDFH stage inverts from SI to QN"]
    for chain in chains:
        header = chain["header"]
        length = len(chain["flops"])
        lines.append(" ".join(header[:-2] + [str(length), str(length % 2)]))
        lines += [f"  {flop}" for flop in chain["flops"]]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"moved the last flop of chain {args.move} to the head of chain {args.move + 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--chain", type=int, help="cut the scan input of the middle flop of this chain")
    mode.add_argument("--move", type=int, help="list this chain's last flop on the next chain")
    args = parser.parse_args()
    if args.chain is not None:
        if args.netlist is None:
            parser.error("--chain needs --netlist")
        cut(args)
    else:
        move(args)


if __name__ == "__main__":
    main()
