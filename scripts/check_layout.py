#!/usr/bin/env python3
# Layout check

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_UM = 12.0
FENCE_GAP_UM = 5.0
FENCE_DENSITY_PCT = 70.0
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.10
SLVT_SHARE_PCT = 25.0
TOP_SIGNAL_LEVEL = 7
ORIENTATIONS = {"R0", "MY"}
PIN_TOLERANCE_UM = 0.002
ONE_LANE_ABSTRACT = ROOT / "views" / "ifd.lef"


class InputError(Exception):
    pass


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"unknown layer {name}")
    return int(match.group(1))


def read_report(path):
    facts = {"blockage": [], "macro": [], "pin": [], "chain": {}, "chain_error": {}}
    fields = {
        "floorplan_utilization_pct": 1,
        "core_um": 4,
        "blockage_um": 8,
        "fence_um": 14,
        "macro": 10,
        "pin": 5,
        "routing_layers_signal": 2,
        "cells": 3,
        "scan_flops": 5,
        "chain": 11,
        "unchained_flops": 1,
    }
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key == "chain_error":
                facts["chain_error"][int(values[0])] = " ".join(values[1:])
                continue
            if key not in fields or len(values) != fields[key]:
                raise ValueError
            if key == "floorplan_utilization_pct":
                facts[key] = float(values[0])
            elif key == "core_um":
                facts[key] = [float(value) for value in values]
            elif key == "blockage_um":
                facts["blockage"].append({
                    "box": [float(value) for value in values[0:4]],
                    "max_density": float(values[5]),
                    "cell_density": float(values[7]),
                })
            elif key == "fence_um":
                facts["fence"] = {
                    "box": [float(value) for value in values[0:4]],
                    "area": float(values[5]),
                    "member_area": float(values[7]),
                    "members": int(values[9]),
                    "outside": int(values[11]),
                    "intruders": int(values[13]),
                }
            elif key == "macro":
                gap = None if values[9] == "none" else float(values[9])
                facts["macro"].append({
                    "name": values[0],
                    "master": values[1],
                    "orient": values[2],
                    "status": values[3],
                    "side": values[5],
                    "channel": float(values[7]),
                    "fence_gap": gap,
                })
            elif key == "pin":
                facts["pin"].append({
                    "name": values[0],
                    "edge": values[1],
                    "position": float(values[2]),
                    "layer": values[3],
                    "level": int(values[4]),
                })
            elif key == "routing_layers_signal":
                facts[key] = (layer_level(values[0]), layer_level(values[1]))
            elif key == "cells":
                facts["cells"] = int(values[0])
                facts["slvt"] = int(values[2])
            elif key == "scan_flops":
                facts["scan_flops"] = int(values[0])
                facts["plain_flops"] = int(values[2])
                facts["scan_enable_off"] = int(values[4])
            elif key == "chain":
                facts["chain"][int(values[0])] = {
                    "length": int(values[2]),
                    "polarity": values[4],
                    "segments": values[6].split(","),
                    "last": values[8],
                    "first_stage": values[10] == "1",
                }
            elif key == "unchained_flops":
                facts[key] = int(values[0])
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: cannot parse: {line}")
    for key in ("floorplan_utilization_pct", "core_um", "fence", "routing_layers_signal",
                "cells", "scan_flops", "unchained_flops"):
        if key not in facts:
            raise InputError(f"{path}: no {key} line")
    if not facts["macro"] or not facts["pin"]:
        raise InputError(f"{path}: no macro or pin lines")
    return facts


def read_pin_order(path):
    order = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+)\s+(south|west)\s+(\d+)", line.strip())
        if not match:
            raise InputError(f"{path}:{number}: cannot parse: {line}")
        order[match.group(1)] = (match.group(2), int(match.group(3)))
    if not order:
        raise InputError(f"{path}: no pins")
    return order


def read_chain_file(path):
    ends = {}
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 6:
            lengths[int(words[1])] = int(words[5])
        elif words[0] == "end" and len(words) == 4:
            ends[int(words[1])] = words[3]
        elif words[0] in ("cell", "latch") and len(words) in (4, 5):
            continue
        else:
            raise InputError(f"{path}:{number}: cannot parse: {line}")
    if not ends:
        raise InputError(f"{path}: no chains")
    return lengths, ends


def read_lanes(path):
    text = path.read_text().strip()
    if not text.isdigit() or not 1 <= int(text) <= 3:
        raise InputError(f"{path}: cannot parse: {text}")
    return int(text)


def expected_srams(lanes):
    srams = {
        "u_spectrogram/u_spg.u_macro": "fakeram_256x128",
        "u_history/u_hist.u_macro": "fakeram7_256x256",
        "u_correlation/u_mat0.u_macro": "fakeram7_64x256",
        "u_correlation/u_mat1.u_macro": "fakeram7_64x256",
    }
    for lane in range(lanes):
        srams[f"g_lane[{lane}].u_lane/u_sram.u_macro"] = "fakeram_256x128"
    return srams


def read_abstract_pins(path):
    text = path.read_text()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        if re.search(r"USE\s+(POWER|GROUND)\s*;", match.group(2)):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))
        if not shape:
            raise InputError(f"{path}: no shape for pin {match.group(1)}")
        pins[match.group(1)] = {
            "layer": shape.group(1),
            "box": [float(value) for value in shape.group(2, 3, 4, 5)],
        }
    if not pins:
        raise InputError(f"{path}: no pins")
    return pins


def read_routing_settings(folder):
    settings = []
    for path in sorted(folder.glob("*.tcl")):
        for line in path.read_text().splitlines():
            if line.strip().startswith("set_routing_layers"):
                ranges = re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", line)
                if not ranges:
                    raise InputError(f"{path}: cannot parse: {line.strip()}")
                for kind, low, high in ranges:
                    settings.append((path.name, kind, layer_level(low), layer_level(high)))
    if not settings:
        raise InputError(f"{folder}: no set_routing_layers")
    return settings


class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, figure):
        name = name.replace("\\", "")
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        if not passed:
            self.failures += 1


def check(facts, pin_order, chain_file, routing, lanes, abstract):
    checks = Checks()

    utilization = facts["floorplan_utilization_pct"]
    checks.report("floorplan utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% (target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")

    # South strip
    core = facts["core_um"]
    strips = [b for b in facts["blockage"]
              if abs(b["box"][0] - core[0]) < 1e-3 and abs(b["box"][2] - core[2]) < 1e-3
              and abs(b["box"][1] - core[1]) < 1e-3 and 0 < b["max_density"] < 100]
    if strips:
        strip = strips[0]
        checks.report("south strip keep-out", strip["cell_density"] <= strip["max_density"],
                      f"{strip['box'][3] - strip['box'][1]:.1f} um deep, cells {strip['cell_density']:.1f}% "
                      f"of {strip['max_density']:.0f}% allowed")
    else:
        checks.report("south strip keep-out", False, "no partial blockage along the south core edge")

    # SRAMs
    # The one-lane level prints the set only when it fails, so that its
    # output stays line for line as at release 1.0.
    expected = expected_srams(lanes)
    placed_srams = {macro["name"].replace("\\", ""): macro["master"] for macro in facts["macro"]}
    missing_srams = sorted(name for name in expected if placed_srams.get(name) != expected[name])
    extra_srams = sorted(set(placed_srams) - set(expected))
    if lanes > 1 or missing_srams or extra_srams:
        checks.report("SRAM set", not missing_srams and not extra_srams,
                      f"{len(placed_srams)} placed, {len(expected)} expected at LANES = {lanes}, "
                      f"{len(missing_srams)} missing or of the wrong master, {len(extra_srams)} unexpected "
                      f"{' '.join(missing_srams + extra_srams)}")
    for macro in facts["macro"]:
        name = macro["name"]
        checks.report(f"orientation {name}", macro["orient"] in ORIENTATIONS
                      and macro["status"] in ("FIRM", "LOCKED"),
                      f"{macro['orient']}, {macro['status']}")
        checks.report(f"pin channel {name}", macro["side"] in ("west", "east")
                      and macro["channel"] >= CHANNEL_UM,
                      f"pins {macro['side']}, {macro['channel']:.1f} um free (at least {CHANNEL_UM:.0f})")
        if macro["fence_gap"] is not None:
            checks.report(f"fence gap {name}", macro["fence_gap"] >= FENCE_GAP_UM - 1e-3,
                          f"{macro['fence_gap']:.1f} um of rows before the fence (at least {FENCE_GAP_UM:.0f})")
        elif name.replace("\\", "").startswith("g_lane["):
            checks.report(f"fence gap {name}", False, f"pins {macro['side']}, not facing the lane fence")

    # Pins
    placed = {pin["name"]: pin for pin in facts["pin"]}
    missing = sorted(set(pin_order) - set(placed))
    extra = sorted(set(placed) - set(pin_order))
    wrong_side = sorted(name for name, (edge, _) in pin_order.items()
                        if name in placed and placed[name]["edge"] != edge)
    checks.report("pin sides", not missing and not extra and not wrong_side,
                  f"{len(placed)} pins, {len(missing)} missing, {len(extra)} unlisted, "
                  f"{len(wrong_side)} on the wrong edge {' '.join(wrong_side[:4])}")
    for edge in ("south", "west"):
        expected = [name for name, _ in sorted(((n, p) for n, (e, p) in pin_order.items() if e == edge),
                                               key=lambda item: item[1])]
        actual = [pin["name"] for pin in sorted((p for p in facts["pin"] if p["edge"] == edge),
                                                key=lambda p: p["position"])]
        first = next((i for i, (a, b) in enumerate(zip(expected, actual)) if a != b), None)
        exact = expected == actual
        detail = "exact" if exact else (f"differs at position {first + 1}: {actual[first]} for {expected[first]}"
                                        if first is not None else f"{len(actual)} pins for {len(expected)}")
        checks.report(f"{edge} pin order", exact, f"{len(actual)} pins, {detail}")
    high = [pin["name"] for pin in facts["pin"] if pin["level"] > TOP_SIGNAL_LEVEL]
    checks.report("pin layers", not high, f"{len(high)} pins above M{TOP_SIGNAL_LEVEL}")

    # Pins of the derivative at the one-lane block's coordinates
    # West positions count from the die's north edge. The die's top is the
    # core's top plus the bottom margin, since the floorplan centres the core.
    if lanes > 1:
        reference = abstract
        die_top = core[3] + core[1]
        moved = []
        for name, pin in sorted(placed.items()):
            shape = reference.get(name)
            if shape is None or pin["layer"] != shape["layer"] or pin["edge"] not in ("south", "west"):
                moved.append(name)
                continue
            if pin["edge"] == "south":
                offset = pin["position"] - shape["box"][0]
            else:
                offset = (die_top - pin["position"]) - shape["box"][3]
            if abs(offset) > PIN_TOLERANCE_UM:
                moved.append(name)
        checks.report("one-lane pin positions", not moved and len(placed) == len(reference),
                      f"{len(placed) - len(moved)} of {len(reference)} pins at the coordinates of "
                      f"{ONE_LANE_ABSTRACT.relative_to(ROOT)}, {len(moved)} moved {' '.join(moved[:4])}")

    # Fence
    fence = facts["fence"]
    density = 100 * fence["member_area"] / fence["area"]
    checks.report("fence density", density <= FENCE_DENSITY_PCT,
                  f"{density:.1f}% of {fence['area']:.0f} um2 (at most {FENCE_DENSITY_PCT:.0f}%)")
    checks.report("fence membership", fence["outside"] == 0 and fence["intruders"] == 0,
                  f"{fence['members']} members, {fence['outside']} outside, {fence['intruders']} foreign cells inside")

    # Scan chains
    chains = facts["chain"]
    for chain, error in sorted(facts["chain_error"].items()):
        checks.report(f"scan chain {chain}", False, error.replace("\\", ""))
    traced = len(chains) == CHAIN_COUNT and not facts["chain_error"]
    lengths = [chains[k]["length"] for k in sorted(chains)]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        checks.report("scan chain balance", traced and spread <= CHAIN_SPREAD,
                      f"{len(chains)} chains of {' '.join(map(str, lengths))}, "
                      f"spread {100 * spread:.1f}% (at most {100 * CHAIN_SPREAD:.0f}%)")
    else:
        checks.report("scan chain balance", False, "no chain traced")
    checks.report("scan coverage", facts["unchained_flops"] == 0 and facts["plain_flops"] == 0
                  and sum(lengths) == facts["scan_flops"],
                  f"{sum(lengths)} of {facts['scan_flops']} scan flops on chains, "
                  f"{facts['plain_flops']} plain flops")
    checks.report("scan enable", facts["scan_enable_off"] == 0,
                  f"{facts['scan_enable_off']} scan flops or clock gates off scan_en")
    pclk_chains = [k for k in chains if any(s.startswith("pclk:") for s in chains[k]["segments"])]
    crossings_ok = len(pclk_chains) == 1
    for k in pclk_chains:
        segments = chains[k]["segments"]
        crossings_ok &= (len(segments) == 3 and segments[1] == "latch"
                         and {segments[0].split(":")[0], segments[2].split(":")[0]} == {"pclk", "clk"})
    for k, chain in chains.items():
        if k not in pclk_chains:
            crossings_ok &= len(chain["segments"]) == 1 and chain["segments"][0].startswith("clk:")
    checks.report("pclk segment", crossings_ok,
                  "; ".join(f"chain {k}: {','.join(chains[k]['segments'])}" for k in pclk_chains) or "none")
    stage_ends = [k for k, chain in chains.items() if chain["first_stage"]]
    checks.report("chain ends", not stage_ends,
                  f"{len(stage_ends)} chains end on a synchronizer's first stage")
    file_lengths, file_ends = chain_file
    mismatched = [k for k, chain in chains.items()
                  if file_ends.get(k) != chain["polarity"] or file_lengths.get(k) != chain["length"]]
    checks.report("scan polarity", not mismatched and len(file_ends) == CHAIN_COUNT,
                  f"scan_out polarity {' '.join(chains[k]['polarity'] for k in sorted(chains))}, "
                  f"{len(mismatched)} chains differ from the chain list")

    # Routing layers
    low, high = facts["routing_layers_signal"]
    checks.report("database routing layers", 1 <= low <= high <= TOP_SIGNAL_LEVEL,
                  f"signals on M{low} to M{high} (within M1 to M{TOP_SIGNAL_LEVEL})")
    outside = [f"{name} {kind} M{lo}-M{hi}" for name, kind, lo, hi in routing
               if not 1 <= lo <= hi <= TOP_SIGNAL_LEVEL]
    checks.report("flow routing layers", not outside,
                  f"{len(routing)} settings, {len(outside)} outside M1 to M{TOP_SIGNAL_LEVEL} {' '.join(outside)}")

    # Flavours
    share = 100 * facts["slvt"] / facts["cells"]
    checks.report("SLVT share", share <= SLVT_SHARE_PCT,
                  f"{facts['slvt']} of {facts['cells']} cells, {share:.1f}% (at most {SLVT_SHARE_PCT:.0f}%)")
    return checks.failures


def main():
    parser = argparse.ArgumentParser(description="Hold the placed layout to the floorplan and scan targets.")
    parser.add_argument("build", type=Path, help="build folder, such as build/ifd")
    arguments = parser.parse_args()
    reports = arguments.build / "reports"
    try:
        print(f"Reading {reports / '3_place_layout.txt'}")
        facts = read_report(reports / "3_place_layout.txt")
        pin_order = read_pin_order(ROOT / "flow" / "pin_order.txt")
        chain_file = read_chain_file(reports / "3_place_scan_chains.txt")
        routing = read_routing_settings(ROOT / "flow" / "scripts")
        lanes = read_lanes(arguments.build / "lanes.txt")
        abstract = read_abstract_pins(ONE_LANE_ABSTRACT) if lanes > 1 else None
    except (OSError, InputError) as error:
        print(f"FAIL  input: {error}")
        return 2
    failures = check(facts, pin_order, chain_file, routing, lanes, abstract)
    print(f"{'FAIL' if failures else 'PASS'}  layout check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
