#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

BENCH = "tb/scan_flush_tb.sv"
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\w+_ASAP7_75t_[LRS])\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
LATCH = re.compile(r"^\s*(D[HL]Lx\w+_ASAP7_75t_[LRS])\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
# open while its clock is low, so it holds through the launching edge
LOCKUP_LATCH = re.compile(r"^\s*(DLLx\w+_ASAP7_75t_[LRS])\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


class CheckError(Exception):
    pass


# A lockup latch takes a line of its own, marked "lockup", and holds no
# shift cycle.
def read_listing(path):
    chains = {}
    lockups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) not in (2, 3) or not fields[0].isdigit() or fields[2:] not in ([], ["lockup"]):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain = int(fields[0])
        name = fields[1].replace("\\", "")
        if len(fields) == 3:
            if not chains.get(chain):
                raise CheckError(f"{path}:{number}: lockup latch {name} before the first flop of chain {chain}")
            lockups.setdefault(chain, []).append((name, len(chains[chain])))
        else:
            chains.setdefault(chain, []).append(name)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for chain, latches in lockups.items():
        if latches[-1][1] == len(chains[chain]):
            raise CheckError(f"{path}: chain {chain} ends on lockup latch {latches[-1][0]}")
    return chains, lockups


def netlist_cells(path, pattern):
    cells = set()
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                cells.add(match.group(2).lstrip("\\"))
    return cells


# each scan flop and latch of the netlist listed once, and nothing else listed
def match_cells(listing, chains, lockups, netlist):
    listed = [name for members in chains.values() for name in members]
    if len(set(listed)) != len(listed):
        raise CheckError(f"{listing} names a flop twice")
    flops = netlist_cells(netlist, SCAN_FLOP)
    missing = sorted(set(listed) - flops)
    if missing:
        raise CheckError(f"{len(missing)} listed flops are not scan flops in {netlist}, first {missing[0]}")
    unlisted = sorted(flops - set(listed))
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops of {netlist} are on no chain, first {unlisted[0]}")

    listed = [name for latches in lockups.values() for name, _ in latches]
    latches = netlist_cells(netlist, LATCH)
    lockup_latches = netlist_cells(netlist, LOCKUP_LATCH)
    wrong = sorted(set(listed) - lockup_latches)
    if len(set(listed)) != len(listed) or wrong:
        raise CheckError(f"{listing} names {', '.join(wrong) or 'a lockup latch twice'}, "
                         f"not once each as a DLL latch of {netlist}")
    unlisted = sorted(latches - set(listed))
    if unlisted:
        raise CheckError(f"{len(unlisted)} latches of {netlist} are on no chain, first {unlisted[0]}")
    return len(flops), len(listed)


# chain lengths for the verdict line
def describe(lengths):
    groups = []
    for chain, length in sorted(lengths.items()):
        if groups and groups[-1][2] == length and groups[-1][1] == chain - 1:
            groups[-1][1] = chain
        else:
            groups.append([chain, chain, length])
    return ", ".join(f"{first} of {length} flops" if first == last else f"{first} to {last} of {length} flops"
                     for first, last, length in groups)


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode


def flush(args):
    sources = [args.netlist] + ([args.slice_netlist] if args.level == "periyar_top" else [])
    listings = [args.chains] + ([args.slice_chains] if args.level == "periyar_top" else [])
    require([BENCH, args.cells] + sources + listings + args.models)

    # chain lengths
    chains, lockups = read_listing(args.chains)
    flops, latches = match_cells(args.chains, chains, lockups, args.netlist)
    if args.level == "periyar_top":
        expected = [16, 17]
        slice_chains, slice_lockups = read_listing(args.slice_chains)
        slice_flops, slice_latches = match_cells(args.slice_chains, slice_chains, slice_lockups, args.slice_netlist)
        latches += 4 * slice_latches
        if sorted(slice_chains) != [0, 1, 2, 3]:
            raise CheckError(f"{args.slice_chains} lists chains {sorted(slice_chains)}, not 0 to 3")
        # chains 4s to 4s+3 run through slice s
        lengths = {4 * index + chain: len(slice_chains[chain]) for index in range(4) for chain in range(4)}
        flops += 4 * slice_flops
    else:
        expected = [0, 1, 2, 3]
        lengths = {}
    if sorted(chains) != expected:
        raise CheckError(f"{args.chains} lists chains {sorted(chains)}, not {expected}")
    lengths.update({chain: len(members) for chain, members in chains.items()})

    # build
    # The scoped DFG pass took 24 minutes of a 30 minute build on the top's
    # 310,000 cells, and without it unoptimized C++ compiles fastest. The
    # shift itself then runs in seconds.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    build = [
        "verilator", "--binary", "--timing", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "scan_flush_tb", "-j", "2", "--threads", "1", "--x-initial", "unique",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--Mdir", str(out / "obj"), "-o", "scan_flush",
    ]
    if args.level == "periyar_top":
        build.append("-DSCAN_FLUSH_TOP")
    build += [BENCH] + sources + [args.cells] + args.models
    if run(build, out / "build.log") != 0:
        raise CheckError(f"verilator failed, see {out / 'build.log'}")

    # shift
    # Flops start from random values, so nothing but the shifted data can pass.
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    status = run([str(out / "obj" / "scan_flush"), "+verilator+rand+reset+2", "+verilator+seed+7"] + plusargs,
                 out / "sim.log")
    log = (out / "sim.log").read_text()
    for line in log.splitlines():
        if line.startswith("chain ") and "wrong" in line:
            print(line)
    verdicts = [line for line in log.splitlines() if line.startswith("SCAN FLUSH ")]
    reported = [line for line in log.splitlines() if re.match(r"chain \d+: \d+ flops", line)]
    if status != 0 or any("FAIL" in line for line in verdicts):
        failed = verdicts[-1][len("SCAN FLUSH FAIL "):] if verdicts else f"simulation exited with {status}"
        raise CheckError(f"{failed}, see {out / 'sim.log'}")
    if len(verdicts) != 1 or not verdicts[0].startswith("SCAN FLUSH PASS") or len(reported) != len(lengths):
        raise CheckError(f"no verdict read from {out / 'sim.log'}")

    return (f"{len(lengths)} chains ({describe(lengths)}), {flops} scan flops and {latches} lockup latches, "
            f"each on one chain and flushed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["periyar_slice", "periyar_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "periyar_top" and not (args.slice_netlist and args.slice_chains):
        parser.error("the top needs --slice-netlist and --slice-chains")

    try:
        result = flush(args)
    except (CheckError, OSError) as error:
        print(f"SCAN FLUSH FAIL {args.level}: {error}")
        return 1
    print(f"SCAN FLUSH PASS {args.level}: {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
