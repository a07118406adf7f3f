#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build/dumbleyung_dr"
WORK = ROOT / "build/checks/scan_shift"
BENCH = ROOT / "tests/scan_shift/scan_shift_tb.sv"
MACRO_MODELS = [ROOT / "sim/fakeram_256x64.v", ROOT / "sim/fakeram7_128x64.v"]
STAGES = ["final", "route", "cts", "place"]

CHAINS = 16
PCLK_CHAINS = {15}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FLAVOURS = ["R", "L", "SL"]


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# NETLIST
class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.driven = defaultdict(list)
        self.loads = defaultdict(list)
        self.alias = {}
        body = re.search(r"\bmodule\s+dumbleyung_dr\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            fail("the netlist has no module dumbleyung_dr")
        body = body.group(1)
        for left, right in re.findall(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body):
            self.join(self.name(left), self.name(right))
        pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for cell, instance, connections in pattern.findall(body):
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            instance = self.name(instance)
            self.cells[instance] = cell
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^(){},]*?)\s*\)", connections):
                if not net or net.startswith("{"):
                    continue
                net = self.find(self.name(net))
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                    self.driven[net].append(f"{instance}/{pin}")
                else:
                    self.loads[net].append((instance, pin))
            self.pins[instance] = pins
        self.clock_ports = {self.find(port): port for port in ("clk", "pclk")}

    @staticmethod
    def name(text):
        return re.sub(r"\s+", "", text.strip().lstrip("\\"))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith("SDF")]

    def next_stages(self, net, ends):
        """Scan inputs and chain ends that a net reaches through buffers and inverters, with the inversions."""
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, parity = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in ends:
                found.append((ends[net], parity))
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance]
                if pin == "SI" and cell.startswith("SDF"):
                    found.append((instance, parity))
                elif pin == "A" and re.match(r"(BUF|HB)", cell):
                    stack.append((self.pins[instance].get("Y"), parity))
                elif pin == "A" and re.match(r"(INV|CKINV)", cell):
                    stack.append((self.pins[instance].get("Y"), parity ^ 1))
        return found

    def clock_root(self, instance):
        net = self.pins[instance].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in self.clock_ports:
                return self.clock_ports[net]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            source, pin = driver
            cell = self.cells[source]
            if cell.startswith("ICG"):
                net = self.pins[source].get("CLK")
            elif re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = self.pins[source].get("A")
            else:
                return None
        return None


def trace(netlist):
    ends = {netlist.find(f"scan_out[{chain}]"): f"scan_out[{chain}]" for chain in range(CHAINS)}
    flops = netlist.scan_flops()
    if not flops:
        fail("the netlist holds no scan flop")
    on_chain = {}
    chains = []
    errors = []
    for chain in range(CHAINS):
        start = netlist.find(f"scan_in[{chain}]")
        members = []
        parity = 0
        net = start
        while True:
            stages = netlist.next_stages(net, ends)
            if len(stages) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                listed = ", ".join(name for name, _ in stages[:3]) or "nothing"
                errors.append(f"chain {chain}: {where} reaches {len(stages)} scan inputs or outputs ({listed})")
                break
            name, inversions = stages[0]
            parity ^= inversions
            if name.startswith("scan_out["):
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            members.append(name)
            parity ^= 1
            net = netlist.pins[name].get("QN")
        nets = [netlist.pins[name].get("SI") for name in members] + [netlist.find(f"scan_out[{chain}]")]
        for net in nets:
            if len(netlist.driven.get(net, [])) > 1:
                errors.append(f"chain {chain}: net {net} has {len(netlist.driven[net])} drivers "
                              f"({', '.join(netlist.driven[net][:3])})")
        roots = {netlist.clock_root(name) for name in members}
        expected = "pclk" if chain in PCLK_CHAINS else "clk"
        if members and roots != {expected}:
            errors.append(f"chain {chain}: clocked from {sorted(str(root) for root in roots)}, not {expected} alone")
        chains.append({"members": members, "invert": parity, "pclk": chain in PCLK_CHAINS})
    missing = len(flops) - len(on_chain)
    if missing:
        errors.append(f"{missing} of {len(flops)} scan flops are on no chain")
    return chains, errors


# CELL MODELS
# The kit models RVT cells only. The LVT and SLVT twins are run-time copies under their own names. Sequential
# outputs get 20 ps, because the clock tree puts flops a few delta cycles apart and zero-delay flops would race.
def cell_models(folder):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    groups = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
    files = []
    for group in groups:
        found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            fail(f"no single cell model for {group} in {kit}")
        files.append(found[0])
    files.append(kit / "empty.v")
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    for flavour in FLAVOURS:
        parts = []
        for file in files:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", file.read_text())
            if "_SEQ_" in file.name:
                text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.02) (\2, ", text, flags=re.M)
            parts.append(text)
        model = folder / f"cells_{flavour}.v"
        model.write_text("\n".join(parts))
        models.append(model)
    return models


def write_netlist(odb, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-1500:] + result.stderr[-1500:])
        fail(f"openroad could not write a netlist from {odb}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, help="scanned database (default: the latest stage under build)")
    source.add_argument("--netlist", type=Path, help="scanned netlist")
    arguments = parser.parse_args()

    if arguments.netlist:
        netlist_file = arguments.netlist.absolute()
        name = netlist_file.stem
        if not netlist_file.exists():
            fail(f"no netlist {netlist_file}")
    else:
        odb = arguments.odb
        if odb is None:
            found = [BUILD / f"{stage}.odb" for stage in STAGES if (BUILD / f"{stage}.odb").exists()]
            if not found:
                fail(f"no scanned database ({', '.join(stage + '.odb' for stage in STAGES)}) under {BUILD}")
            odb = found[0]
        odb = odb.absolute()
        if not odb.exists():
            fail(f"no database {odb}")
        name = odb.stem
    work = WORK / name
    work.mkdir(parents=True, exist_ok=True)
    if not arguments.netlist:
        netlist_file = work / f"{name}.v"
        write_netlist(odb, netlist_file)
    print(f"scan_shift: {name}: netlist {os.path.relpath(netlist_file, ROOT)}")

    # TRACE
    netlist = Netlist(netlist_file.read_text())
    chains, errors = trace(netlist)
    for error in errors[:20]:
        print(f"scan_shift: {error}")
    if errors:
        fail(f"{name}: {len(errors)} faults in the chain structure")
    lengths = [len(chain["members"]) for chain in chains]
    print(f"scan_shift: {len(netlist.scan_flops())} scan flops on {CHAINS} chains, "
          f"{min(lengths)} to {max(lengths)} a chain")
    table = work / "chains.hex"
    table.write_text("".join(f"{(chain['pclk'] << 31) | (chain['invert'] << 30) | len(chain['members']):08x}\n"
                             for chain in chains))

    # SIMULATION
    models = cell_models(work / "cells")
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(BENCH), str(netlist_file),
               *map(str, MACRO_MODELS), *map(str, models)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line)[:3000])
        fail(f"{name}: Icarus could not build the bench")
    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+chains={table}"], capture_output=True, text=True,
                                timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"{name}: the simulation ran past an hour")
    log = result.stdout + result.stderr
    (work / "sim.log").write_text(log)
    lines = [line for line in log.splitlines() if line.startswith(("scan_shift", "SCAN_SHIFT"))]
    print("\n".join(lines[:60]))
    if any(line.startswith("SCAN_SHIFT FAIL") for line in lines) or not any(
            line.startswith("SCAN_SHIFT PASS") for line in lines):
        fail(f"{name} (log {os.path.relpath(work / 'sim.log', ROOT)})")
    print(f"scan_shift: PASS {name}")


if __name__ == "__main__":
    main()
