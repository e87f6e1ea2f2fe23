#!/usr/bin/env python3
# Scan shift bench set-up and check

import argparse
import random
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
MARGIN_CYCLES = 160
SNAPSHOTS = 16
SEED = 0x5CA9
MARKER = "1111111100000000"
CLOCK_TO_Q_NS = 0.05

STDCELL_FILES = "asap7sc7p5t_*_RVT_TT_*.v"
FLAVOURS = ("R", "L", "SL")

# Flop and latch outputs in the stock sequential models
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);$", re.M)


class InputError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def read_chains(path):
    chains = {}
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        where = f"{path.name} line {number}"
        key = words[0]
        if key == "chain" and len(words) == 6 and words[4] == "length":
            index = int(words[1])
            if words[2] != f"scan_in[{index}]" or words[3] != f"scan_out[{index}]":
                raise InputError(f"{where}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            if index in chains:
                raise InputError(f"{where}: chain {index} listed twice")
            chain = {"index": index, "length": int(words[5]), "cells": [], "latch": None, "end": None}
            chains[index] = chain
        elif chain is None or chain["end"] is not None:
            raise InputError(f"{where}: line outside a chain: {line}")
        elif key == "cell" and len(words) == 5:
            position = int(words[1])
            if position != len(chain["cells"]) + 1:
                raise InputError(f"{where}: cell {position} out of order")
            if words[3] not in ("clk", "pclk") or words[4] not in ("true", "inverted"):
                raise InputError(f"{where}: cannot read {line}")
            expected = "true" if position % 2 else "inverted"
            if words[4] != expected:
                raise InputError(f"{where}: cell {position} is marked {words[4]}, {expected} by its position")
            chain["cells"].append({"name": words[2], "domain": words[3], "polarity": words[4]})
        elif key == "latch" and len(words) == 4:
            if chain["latch"] is not None:
                raise InputError(f"{where}: second latch on chain {chain['index']}")
            chain["latch"] = {"name": words[1], "after": len(chain["cells"])}
        elif key == "end" and len(words) == 4 and words[2] == "scan_out":
            if int(words[1]) != chain["index"] or words[3] not in ("true", "inverted"):
                raise InputError(f"{where}: cannot read {line}")
            chain["end"] = words[3]
        else:
            raise InputError(f"{where}: cannot read {line}")

    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise InputError(f"{path.name} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for chain in chains.values():
        index, length = chain["index"], chain["length"]
        if chain["end"] is None:
            raise InputError(f"{path.name}: chain {index} has no end line")
        if len(chain["cells"]) != length:
            raise InputError(f"{path.name}: chain {index} lists {len(chain['cells'])} cells, length {length}")
        if chain["end"] != ("inverted" if length % 2 else "true"):
            raise InputError(f"{path.name}: chain {index} of {length} cells ends {chain['end']}")
        latch = chain["latch"]
        if latch is not None:
            before = chain["cells"][latch["after"] - 1]["domain"] if latch["after"] else None
            after = chain["cells"][latch["after"]]["domain"] if latch["after"] < length else None
            if (before, after) != ("pclk", "clk"):
                raise InputError(f"{path.name}: latch on chain {index} is not between pclk and clk cells")
    return [chains[index] for index in range(CHAIN_COUNT)]


def plain_name(name):
    return name.replace("\\", "")


def read_netlist(path, top):
    """Return {plain name: (master, identifier as written)} for the top module."""
    instances = {}
    modules = []
    statement = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+|[A-Za-z_][\w$]*) +\(")
    with path.open() as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules.append(line.split()[1])
                continue
            match = statement.match(line)
            if match:
                master, identifier = match.groups()
                instances[plain_name(identifier.lstrip("\\"))] = (master, identifier)
    if modules != [top]:
        raise InputError(f"{path.name} holds modules {modules}, expected the flat module {top} alone")
    return instances


def write_models(flow_home, work):
    source = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    files = sorted(source.glob(STDCELL_FILES))
    if not files:
        raise InputError(f"no cell models {STDCELL_FILES} in {source}")
    modules = set()
    written = []
    for flavour in FLAVOURS:
        for file in files:
            text = file.read_text()

            # Give flops and latches a clock-to-output delay
            # The stock models switch in zero time, so a flop behind a clock
            # gate or buffer would see its neighbour's new value in the same
            # edge. The delay stands in for the real clock-to-Q.
            if "_SEQ_" in file.name:
                text, count = OUTPUT_BUFFER.subn(rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", text)
                if not count:
                    raise InputError(f"no flop outputs found in {file.name}")

            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            modules.update(re.findall(r"^module (\w+)", text, re.M))
            target = work / f"{file.stem.replace('_RVT_', f'_{flavour}VT_')}.v"
            target.write_text(text)
            written.append(target)
    return written, modules


def prepare(arguments):
    work = Path(arguments.work)
    chains = read_chains(Path(arguments.chains))
    lengths = [chain["length"] for chain in chains]
    say(f"chain list: lengths {' '.join(map(str, lengths))}")

    # Match the listed cells to the netlist
    instances = read_netlist(Path(arguments.netlist), arguments.top)
    say(f"netlist: {len(instances)} cells")
    for chain in chains:
        members = list(chain["cells"])
        if chain["latch"]:
            members.append(chain["latch"])
        for member in members:
            found = instances.get(plain_name(member["name"]))
            if found is None:
                raise InputError(f"chain {chain['index']}: {member['name']} is not in the netlist")
            member["master"], member["identifier"] = found
            if member is chain["latch"]:
                if not found[0].startswith("DLL"):
                    raise InputError(f"chain {chain['index']}: latch {member['name']} is a {found[0]}")
            elif not found[0].startswith("SDFH"):
                raise InputError(f"chain {chain['index']}: {member['name']} is a {found[0]}")
    scan_flops = sum(master.startswith("SDFH") for master, _ in instances.values())
    if scan_flops != sum(lengths):
        raise InputError(f"the netlist has {scan_flops} scan flops, the chain list {sum(lengths)}")

    # Write the cell models and check that they cover the netlist
    model_files, modules = write_models(arguments.flow_home, work)
    modules.update(arguments.macro_modules)
    missing = sorted({master for master, _ in instances.values()} - modules)
    if missing:
        raise InputError(f"no simulation model for {' '.join(missing)}")
    (work / "models.f").write_text("".join(f"{file}\n" for file in model_files))
    say(f"models: {len(model_files)} files, {len(modules)} modules")

    # Draw the pattern, a marker then random bits, one sequence per chain
    cycles = max(lengths) + MARGIN_CYCLES
    generator = random.Random(SEED)
    streams = []
    for chain in chains:
        bits = MARKER + "".join(generator.choice("01") for _ in range(cycles - len(MARKER)))
        streams.append(bits)
    with (work / "pattern.mem").open("w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(streams[index][cycle] for index in reversed(range(CHAIN_COUNT))) + "\n")

    # Write the bench include that reads every chain cell
    lines = [f"localparam int CYCLES = {cycles};", f"localparam int SNAPSHOTS = {SNAPSHOTS};", ""]
    for chain in chains:
        index, length = chain["index"], chain["length"]
        lines.append(f"wire [{length - 1}:0] chain_cells_{index};")
        for position, cell in enumerate(chain["cells"], 1):
            lines.append(f"assign chain_cells_{index}[{length - position}] = dut.{cell['identifier']} .QN;")
        lines.append("")
    lines.append("task automatic write_cells(input integer file, input int cycle);")
    for chain in chains:
        index = chain["index"]
        lines.append(f'  $fwrite(file, "cells %0d {index} %b\\n", cycle, chain_cells_{index});')
        if chain["latch"]:
            identifier = chain["latch"]["identifier"]
            lines.append(f'  $fwrite(file, "latch %0d {index} %b\\n", cycle, dut.{identifier} .Q);')
    lines.append("endtask")
    (work / "scan_shift_cells.svh").write_text("\n".join(lines) + "\n")
    say(f"bench: {cycles} shift cycles, cell snapshots over the last {SNAPSHOTS}")


def inverted(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(sent, received, least_overlap):
    """Return the (delay, polarity) pairs for which received reproduces sent."""
    found = []
    for delay in range(len(received) - least_overlap + 1):
        head = sent[:len(received) - delay]
        tail = received[delay:delay + len(head)]
        if tail == head:
            found.append((delay, "true"))
        elif tail == inverted(head):
            found.append((delay, "inverted"))
    return found


def check(arguments):
    work = Path(arguments.work)
    chains = read_chains(Path(arguments.chains))
    pattern = (work / "pattern.mem").read_text().split()
    cycles = len(pattern)
    sent = ["".join(row[CHAIN_COUNT - 1 - index] for row in pattern) for index in range(CHAIN_COUNT)]

    # Read the bench output
    outputs = {}
    cells = {}
    latches = {}
    done = False
    for number, line in enumerate((work / "shift_result.txt").read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["out"] and len(words) == 3 and len(words[2]) == CHAIN_COUNT:
            outputs[int(words[1])] = words[2]
        elif words[:1] == ["cells"] and len(words) == 4:
            cells[(int(words[1]), int(words[2]))] = words[3]
        elif words[:1] == ["latch"] and len(words) == 4:
            latches[(int(words[1]), int(words[2]))] = words[3]
        elif words == ["done"]:
            done = True
        else:
            raise InputError(f"shift_result.txt line {number}: cannot read {line}")
    if not done or sorted(outputs) != list(range(cycles + 1)):
        raise InputError("the bench output is incomplete")
    received = [
        "".join(outputs[cycle][CHAIN_COUNT - 1 - index] for cycle in range(cycles + 1)).lower()
        for index in range(CHAIN_COUNT)
    ]
    snapshot_cycles = sorted({cycle for cycle, _ in cells})
    if len(snapshot_cycles) != SNAPSHOTS or snapshot_cycles[-1] != cycles:
        raise InputError(f"cell snapshots at cycles {snapshot_cycles}, expected the last {SNAPSHOTS}")

    rows = []
    failures = 0
    for chain in chains:
        index, length = chain["index"], chain["length"]
        expected_polarity = "inverted" if length % 2 else "true"
        problems = []

        # Find the delay and polarity at scan_out
        # A bit sampled before the edge of cycle m left scan_in before the
        # edge of cycle m - L, so the delay equals the chain length.
        matches = measure(sent[index], received[index], MARGIN_CYCLES)
        if len(matches) == 1:
            delay, polarity = matches[0]
        else:
            delay, polarity = None, None
            problems.append("no delay reproduces the pattern" if not matches
                            else f"{len(matches)} delays reproduce the pattern")
        if delay is not None and delay != length:
            problems.append(f"delay {delay}, listed length {length}")
        if polarity is not None and polarity != expected_polarity:
            problems.append(f"scan_out {polarity}, {expected_polarity} expected")
        filled = received[index][length:]
        unknown = sum(bit not in "01" for bit in filled)
        if unknown:
            problems.append(f"{unknown} unknown scan_out bits after the fill")

        # Compare every cell with the bit that should have reached it
        wrong = {}
        latch_wrong = 0
        for cycle in snapshot_cycles:
            states = cells.get((cycle, index))
            if states is None or len(states) != length:
                raise InputError(f"no cell snapshot of chain {index} at cycle {cycle}")
            for position, (cell, state) in enumerate(zip(chain["cells"], states), 1):
                bit = sent[index][cycle - position]
                expected = inverted(bit) if cell["polarity"] == "true" else bit
                if state != expected:
                    wrong.setdefault(position, cycle)
            if chain["latch"]:
                after = chain["latch"]["after"]
                latch_wrong += latches.get((cycle, index)) != states[after - 1]
        if latch_wrong:
            problems.append(f"the latch differs from cell {chain['latch']['after']} in {latch_wrong} snapshots")
        if wrong:
            problems.append(f"{len(wrong)} cells hold the wrong bit")
            for position in sorted(wrong)[:4]:
                say(f"chain {index}: cell {position} {chain['cells'][position - 1]['name']}"
                    f" wrong at cycle {wrong[position]}")

        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        rows.append((index, length, "none" if delay is None else delay, polarity or "none",
                     length - len(wrong), "yes" if chain["latch"] else "no", verdict, "; ".join(problems)))

    # Report
    header = ("chain", "listed", "measured", "scan_out", "cells ok", "latch", "result")
    table = [header] + [row[:7] for row in rows]
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    report = []
    for row in table:
        report.append("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    for row in rows:
        if row[7]:
            report.append(f"chain {row[0]}: {row[7]}")
    report.append(f"scan_shift: {'FAIL' if failures else 'PASS'}, {CHAIN_COUNT - failures} of "
                  f"{CHAIN_COUNT} chains shift correctly over {cycles} cycles")
    (work / "scan_shift_report.txt").write_text("\n".join(report) + "\n")
    for line in report:
        print(line)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--chains", required=True)
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--work", required=True)
    prepare_parser.add_argument("--top", default="ifd")
    prepare_parser.add_argument("--flow-home", required=True)
    prepare_parser.add_argument("--macro-modules", nargs="*", default=[])
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--chains", required=True)
    check_parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except (InputError, OSError, ValueError) as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
