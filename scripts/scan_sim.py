#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  Gate-level scan shift and MBIST simulation
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT        = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME   = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM    = os.path.join(FLOW_HOME, "platforms", "asap7")
THREADS     = 4
TILE_CHAINS = 4
TOP_CHAINS  = 36
BANKS       = 16

# Both faults sit in the same word and are stuck at 1, so the two banks of
# the two-fault run fail in the same read cycle.
FAULT_ADDRESS = 0x5A
FAULT_BITS    = (13, 6)
FAULT_VALUE   = 1

# March C- elements as (ascending, data expected by the read), None for the
# write-only element
MARCH = [(True, None), (True, 0), (True, 1), (False, 0), (False, 1), (True, 0)]

STATUS_FIELDS = ["ack", "busy", "done", "fail", "refused", "aborted",
                 "bank", "addr", "element", "mask", "banks"]
STATUS_DIGITS = {"addr": 2, "mask": 8, "banks": 4}

BENCH_FILES = [
    "tb/bench_pkg.sv",
    "tb/sram_fault_pkg.sv",
    "tb/trg_bench_if.sv",
    "tb/tap_agent_pkg.sv",
    "tb/fakeram7_256x32.sv",
]
TESTBENCH = "tb/gate/scan_sim_tb.sv"

# The ICG cells carry a statetable, which read_liberty does not model.
ICG_STATETABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"
ICG_MODEL = """\
module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

"""

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "`timescale"}


class Failure(Exception):
    pass


def log(text):
    print(f"scan_sim: {text}", flush=True)


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def run(command, log_path, timeout, env=None):
    start = time.time()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, log {log_path}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, log {log_path}")
    return time.time() - start


# ============================================================================
# Cell models
# ============================================================================

def liberty_cells(text):
    cells = {}
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def icg_matches(body):
    table = re.search(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{(.*?)\}', body, re.S)
    gate  = re.search(r'state_function\s*:\s*"([^"]*)"', body)
    if not table or not gate:
        return False
    rows = re.search(r'table\s*:\s*"(.*?)"\s*;', table.group(3), re.S)
    if not rows:
        return False
    flat = re.sub(r'[\s\\]', "", rows.group(1))
    return (table.group(1).split() == ["CLK", "ENA", "SE"] and table.group(2).strip() == "IQ"
            and flat == ICG_STATETABLE and re.sub(r"\s", "", gate.group(1)) == "CLK&IQ")


def build_cells(folder):
    libraries = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "*SS*.lib*")))
    if not libraries:
        raise Failure(f"no SS Liberty files under {PLATFORM}/lib/NLDM")

    script = os.path.join(folder, "cells.ys")
    cells_v = os.path.join(folder, "cells.v")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"write_verilog -noattr {cells_v}\n")
    env = dict(os.environ, TMPDIR="/tmp")
    seconds = run(["yosys", "-q", "-s", script], os.path.join(folder, "cells.log"), 600, env=env)

    with open(cells_v) as handle:
        modeled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))

    # Every Liberty cell read_liberty skipped must be an ICG of the known
    # statetable, which gets the hand-written model.
    liberty = {}
    for library in libraries:
        liberty.update(liberty_cells(read_text(library)))
    icg_v = os.path.join(folder, "icg.v")
    icg_count = 0
    unmodeled = []
    with open(icg_v, "w") as handle:
        for name in sorted(set(liberty) - modeled):
            if name.startswith("ICG") and icg_matches(liberty[name]):
                handle.write(ICG_MODEL.format(name=name))
                icg_count += 1
            else:
                unmodeled.append(name)
    if unmodeled:
        raise Failure(f"no model for Liberty cells {', '.join(unmodeled[:8])}")
    if icg_count == 0:
        raise Failure("no ICG cell found in the Liberty files")

    # Macros of the LEFs without a Liberty view carry no logic (fill, tap,
    # decap), so their instances are dropped from the netlists.
    physical = set()
    for lef in glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*.lef")):
        physical.update(re.findall(r"^MACRO\s+(\S+)", read_text(lef), re.M))
    physical -= set(liberty)

    summary = (f"cell models  {len(modeled)} from {len(libraries)} Liberty files, "
               f"{icg_count} ICG, {len(physical)} physical-only, {seconds:.1f} s")
    return [cells_v, icg_v], modeled | set(liberty), physical, summary


# ============================================================================
# Netlists
# ============================================================================

def statement_instance(piece):
    body = re.sub(r"^\s*(endmodule\b\s*)+", "", piece)
    match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                     body)
    if not match or match.group(1) in KEYWORDS:
        return None
    return match.group(1), match.group(2)


def plain_name(name):
    return name.replace("\\", "").strip()


class Netlist:
    # The text is held as its ';'-separated statements, and an instance is
    # edited or dropped in place.
    def __init__(self, path, module):
        if not os.path.isfile(path):
            raise Failure(f"netlist {path} not found")
        self.path = path
        self.module = module
        text = read_text(path)
        self.defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        if module not in self.defined:
            raise Failure(f"{path} holds no module {module}")
        self.pieces = text.split(";")
        self.instances = {}
        wires = set(re.findall(r"^\s*wire\s+(\w+)\s*;", text, re.M))
        for index, piece in enumerate(self.pieces):
            found = statement_instance(piece)
            if found:
                master, name = found

                # Verilator refuses an instance named like a net, which the
                # flow allows (the clock hook's delay buffers)
                if name in wires:
                    renamed = f"{name}_cell"
                    self.pieces[index] = re.sub(r"(\b%s\s+)%s\b" % (re.escape(master), re.escape(name)),
                                                lambda match: match.group(1) + renamed, piece, count=1)
                    name = renamed
                self.instances[plain_name(name)] = (index, master)

    def masters(self):
        return {master for index, master in self.instances.values()}

    def drop_physical(self, physical):
        dropped = 0
        for name, (index, master) in list(self.instances.items()):
            if master not in physical:
                continue
            piece = self.pieces[index]
            self.pieces[index] = re.match(r"\s*(?:endmodule\b\s*)*", piece).group(0)
            del self.instances[name]
            dropped += 1
        return dropped

    def connection(self, name, pin):
        index, master = self.instances[name]
        match = re.search(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), self.pieces[index])
        if not match:
            raise Failure(f"{self.path}: instance {name} has no pin {pin}")
        return match

    def reconnect(self, name, pin, net):
        index, master = self.instances[name]
        match = self.connection(name, pin)
        piece = self.pieces[index]
        self.pieces[index] = piece[:match.start(1)] + net + piece[match.end(1):]

    def write(self, path):
        # A dropped instance leaves an empty statement behind.
        pieces = [piece for piece in self.pieces if piece.strip() or piece is self.pieces[-1]]
        with open(path, "w") as handle:
            handle.write(";".join(pieces))


def netlist_from_odb(path, folder, name, physical):
    if not os.path.isfile(path):
        raise Failure(f"database {path} not found")
    out = os.path.join(folder, f"{name}_from_odb.v")
    env = dict(os.environ, NETLIST_ODB=os.path.abspath(path), NETLIST_OUT=out,
               NETLIST_PHYSICAL=" ".join(sorted(physical)))
    run(["openroad", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "scan_sim", "write_netlist.tcl")],
        os.path.join(folder, f"{name}_netlist.log"), 600, env=env)
    return out


# ============================================================================
# Chain reports
# ============================================================================

def read_chains(path, first_channel):
    if not os.path.isfile(path):
        raise Failure(f"chain report {path} not found")
    header = {}
    listed = {}
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        chain_title = re.match(r"#\s*chain\s+(\d+)\s+from\b", text)
        if chain_title:
            current = int(chain_title.group(1))
            listed[current] = []
            continue
        if text.startswith("#"):
            continue
        row = re.match(r"^(\d+)\s+(\d+)\s+([\d.]+)\s+(\S+)\s+(\S+)$", text)
        if row and current is None:
            header[int(row.group(1))] = int(row.group(2))
            continue

        # The top's report also lists the tile channels and their latches,
        # which the tile's own report describes flop by flop
        channel = re.match(r"^(\d+)\s+(\d+)\s+(u_tile\d+)\s+(\d+)\s+(\S+)\s+(\S+)$", text)
        if channel and current is None:
            continue
        entry = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)(?:\s+(latch|gate))?$", text)
        if entry and current is not None:
            if entry.group(4) == "gate":
                continue
            listed[current].append(plain_name(entry.group(1)))
            continue
        raise Failure(f"{path}:{number}: line not understood: {text}")

    if not header:
        raise Failure(f"{path}: no chain table")
    chains = {}
    for chain, length in sorted(header.items()):
        if chain not in listed:
            raise Failure(f"{path}: chain {chain} has no flop list")
        flops = [name for name in listed[chain] if "lockup" not in name]
        latches = len(listed[chain]) - len(flops)
        if length not in (len(flops), len(listed[chain])):
            raise Failure(f"{path}: chain {chain} is {length} long in the table and lists {len(flops)} flops")
        channel = chain if chain >= first_channel else chain + first_channel
        chains[channel] = {"length": len(flops), "flops": flops, "latches": latches,
                           "renumbered": channel != chain}
    return chains


# ============================================================================
# Deliberate breaks
# ============================================================================

def break_chain(netlist, flops, label):
    # Swapping the SI nets of two neighbours leaves the first shifting into
    # itself, so the chain loses a flop and its inversion parity flips.
    middle = len(flops) // 2
    first, second = flops[middle], flops[middle + 1]
    for name in (first, second):
        if name not in netlist.instances:
            raise Failure(f"{label}: flop {name} of the chain report is not in {netlist.path}")
    net_first = netlist.connection(first, "SI").group(1)
    net_second = netlist.connection(second, "SI").group(1)
    netlist.reconnect(first, "SI", net_second)
    netlist.reconnect(second, "SI", net_first)
    return f"{label}: SI of {first} and {second} swapped"


def tie_scan_out(netlist, channel):
    port = f"scan_out[{channel}]"
    for name, (index, master) in netlist.instances.items():
        match = re.search(r"\.(\w+)\s*\(\s*%s\s*\)" % re.escape(port), netlist.pieces[index])
        if match:
            netlist.reconnect(name, match.group(1), f"scan_sim_open_{channel}")
            last = max(index for index, master in netlist.instances.values())
            netlist.pieces[last] += f";\n assign {port} = 1'b1"
            return f"{port} cut from {name} and tied high"
    raise Failure(f"no driver of {port} in {netlist.path}")


def cut_sram_write(netlist, bank):
    for name, (index, master) in netlist.instances.items():
        if master == "fakeram7_256x32" and re.search(r"g_bank\D*%d\D" % bank, name + " "):
            netlist.reconnect(name, "we_in", "1'b0")
            return f"we_in of {name} tied low"
    raise Failure(f"no SRAM of bank {bank} in {netlist.path}")


# ============================================================================
# MBIST results
# ============================================================================

def expected_status(faults):
    status = dict.fromkeys(STATUS_FIELDS, 0)
    status.update(ack=1, done=1)
    if not faults:
        return status

    # The first failing read is reported, and of reads in the same cycle the
    # one of the lowest bank.
    reads = []
    for bank, address, bit, value in faults:
        for element, (ascending, data) in enumerate(MARCH):
            if data is not None and data != value:
                step = address if ascending else 255 - address
                reads.append((element, step, bank, address, bit))
                break
    element, step, bank, address, bit = min(reads)
    status.update(fail=1, bank=bank, addr=address, element=element, mask=1 << bit)
    for fault in faults:
        status["banks"] |= 1 << fault[0]
    return status


def parse_status(text):
    status = {}
    for name, value in re.findall(r"(\w+) (\S+)", text):
        if name in STATUS_FIELDS:
            try:
                status[name] = int(value, 16 if name in STATUS_DIGITS else 10)
            except ValueError:
                status[name] = value
    return status


def field_text(name, value):
    if not isinstance(value, int):
        return str(value)
    if name in STATUS_DIGITS:
        return f"{value:0{STATUS_DIGITS[name]}x}"
    return str(value)


def status_line(status):
    shown = {name: field_text(name, status.get(name, "none")) for name in STATUS_FIELDS}
    banks = status.get("banks")
    if isinstance(banks, int):
        flagged = [str(bank) for bank in range(BANKS) if banks >> bank & 1]
        banks_text = f"banks {' '.join(flagged)}" if flagged else "no bank"
    else:
        banks_text = "not read"
    return (f"fail {shown['fail']}  bank {shown['bank']}  address {shown['addr']}  "
            f"element {shown['element']}  mask {shown['mask']}  flags {shown['banks']} ({banks_text})")


# ============================================================================
# Simulation
# ============================================================================

def compile_bench(folder, files, tile_level):
    obj = os.path.join(folder, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--timescale", "1ns/1ps", "--top-module", "scan_sim_tb",
               "--Mdir", obj, "-o", "scan_sim",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-LATCH", "-Wno-COMBDLY",
               "-CFLAGS", "-O1"]
    if tile_level:
        command.append("-DTILE_LEVEL")
    command += files
    seconds = run(command, os.path.join(folder, "compile.log"), 3600)
    return os.path.join(obj, "scan_sim"), seconds


def start_sim(binary, folder, name, arguments):
    log_path = os.path.join(folder, f"{name}.log")
    handle = open(log_path, "w")
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+11", *arguments]
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
    return {"name": name, "process": process, "handle": handle, "log": log_path,
            "start": time.time()}


def finish_sim(job, timeout):
    try:
        job["process"].wait(timeout=max(1, timeout - (time.time() - job["start"])))
    except subprocess.TimeoutExpired:
        job["process"].kill()
        job["process"].wait()
        job["timed_out"] = True
    job["handle"].close()
    job["seconds"] = time.time() - job["start"]
    with open(job["log"]) as handle:
        job["text"] = handle.read()
    return job


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift and MBIST simulation")
    parser.add_argument("--tile", required=True, help="trg_tile netlist, or a database (.odb)")
    parser.add_argument("--top", help="trg_top netlist or database, left out for a tile-level run")
    parser.add_argument("--tile-chains", required=True, help="chain report of the tile")
    parser.add_argument("--top-chains", help="chain report of the top (without it channels 32 to 35 fail)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_sim", "run"),
                        help="build folder (default build/scan_sim/run)")
    parser.add_argument("--report", help="report file (default OUT/scan_sim.rpt)")
    parser.add_argument("--fault-bank", type=int, default=11, help="SRAM given a stuck-at fault")
    parser.add_argument("--second-fault-bank", type=int, default=4,
                        help="SRAM given the second fault of the two-fault run")
    parser.add_argument("--break-chain", type=int, metavar="CHANNEL", action="append", default=[],
                        help="swap the SI nets of two flops of this channel's chain")
    parser.add_argument("--wrong-length", type=int, metavar="CHANNEL", action="append", default=[],
                        help="expect this channel one flop longer than its report")
    parser.add_argument("--tie-scan-out", type=int, metavar="CHANNEL",
                        help="drive this scan_out bit high instead of from its gate")
    parser.add_argument("--cut-sram-write", type=int, metavar="BANK",
                        help="tie the write enable of this SRAM low")
    parser.add_argument("--wrong-result", metavar="FIELD", action="append", default=[],
                        choices=STATUS_FIELDS,
                        help="expect bit 0 of this MBIST_STATUS field flipped in the fault runs")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each simulation, s")
    args = parser.parse_args()

    tile_level = args.top is None
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    report_path = args.report or os.path.join(folder, "scan_sim.rpt")
    lines = []
    failed = False
    started = time.time()

    def record(text):
        lines.append(text)
        log(text)

    try:
        if tile_level and args.cut_sram_write is not None:
            raise Failure("--cut-sram-write needs a top netlist")
        for bank in (args.fault_bank, args.second_fault_bank):
            if not 0 <= bank < BANKS:
                raise Failure(f"no SRAM {bank}")
        if args.second_fault_bank == args.fault_bank:
            raise Failure("the two-fault run needs two different SRAMs")

        record(f"level        {'trg_tile' if tile_level else 'trg_top'}")
        record(f"tile         {os.path.abspath(args.tile)}")
        record(f"tile chains  {os.path.abspath(args.tile_chains)}")
        if not tile_level:
            record(f"top          {os.path.abspath(args.top)}")
            if args.top_chains:
                record(f"top chains   {os.path.abspath(args.top_chains)}")

        # Cell models
        cell_files, modeled, physical, summary = build_cells(folder)
        record(summary)

        # Chains and expected lengths
        tile_chains = read_chains(args.tile_chains, 0)
        if sorted(tile_chains) != list(range(TILE_CHAINS)):
            raise Failure(f"tile chain report holds chains {sorted(tile_chains)}")
        expected = {}
        unreported = set()
        if tile_level:
            channels = TILE_CHAINS
            for chain, data in tile_chains.items():
                expected[chain] = data["length"]
        else:
            channels = TOP_CHAINS
            for tile in range(8):
                for chain, data in tile_chains.items():
                    expected[4 * tile + chain] = data["length"]
            # Without the top's report, its channels are still shifted and
            # listed, and they fail.
            top_chains = {}
            if args.top_chains:
                top_chains = read_chains(args.top_chains, 32)
                if sorted(top_chains) != list(range(32, TOP_CHAINS)):
                    raise Failure(f"top chain report holds chains {sorted(top_chains)}")
            else:
                record("top chains   no report, channels 32 to 35 fail")
            if any(data["renumbered"] for data in top_chains.values()):
                record("top chains   numbered from 0 in the report, read as channels 32 to 35")
            for channel in range(32, TOP_CHAINS):
                data = top_chains.get(channel, {"length": 0, "latches": 0})
                expected[channel] = data["length"]
                if channel not in top_chains:
                    unreported.add(channel)
                record(f"top chain {channel}: {data['length']} flops, {data['latches']} lockup latches")

        # Netlists
        tile_path, top_path = args.tile, args.top
        if tile_path.endswith(".odb"):
            tile_path = netlist_from_odb(tile_path, folder, "trg_tile", physical)
        if top_path and top_path.endswith(".odb"):
            top_path = netlist_from_odb(top_path, folder, "trg_top", physical)
        tile = Netlist(tile_path, "trg_tile")
        netlists = [tile]
        top = None
        if not tile_level:
            top = Netlist(top_path, "trg_top")
            netlists.append(top)
        for netlist in netlists:
            dropped = netlist.drop_physical(physical)
            known = modeled | {"fakeram7_256x32"} | {defined for item in netlists for defined in item.defined}
            missing = sorted(set(netlist.masters()) - known)
            if missing:
                raise Failure(f"{netlist.path}: no model for {', '.join(missing[:8])}")
            record(f"netlist {netlist.module}: {len(netlist.instances)} instances, "
                   f"{dropped} physical cells dropped")
        if top is not None:
            tiles = [name for name, (index, master) in top.instances.items() if master == "trg_tile"]
            srams = [name for name, (index, master) in top.instances.items() if master == "fakeram7_256x32"]
            if len(tiles) != 8 or len(srams) != BANKS:
                raise Failure(f"top holds {len(tiles)} tiles and {len(srams)} SRAMs")

        # Deliberate breaks
        for channel in args.break_chain:
            if channel not in expected:
                raise Failure(f"no channel {channel}")
            if channel >= 32:
                if channel not in top_chains:
                    raise Failure(f"channel {channel} has no chain report to break")
                record("break " + break_chain(top, top_chains[channel]["flops"], f"channel {channel}"))
            else:
                # The tile netlist serves every copy, so chain j breaks in
                # all eight tiles.
                chain = channel % TILE_CHAINS
                record("break " + break_chain(tile, tile_chains[chain]["flops"], f"tile chain {chain}"))
        for channel in args.wrong_length:
            if channel not in expected:
                raise Failure(f"no channel {channel}")
            expected[channel] += 1
            record(f"break channel {channel} expected one flop longer than reported")
        if args.tie_scan_out is not None:
            if tile_level:
                raise Failure("--tie-scan-out needs a top netlist")
            record("break " + tie_scan_out(top, args.tie_scan_out))
        if args.cut_sram_write is not None:
            record("break " + cut_sram_write(top, args.cut_sram_write))

        sources = []
        for netlist in netlists:
            path = os.path.join(folder, f"{netlist.module}.v")
            netlist.write(path)
            sources.append(path)

        # Build
        files = [os.path.join(ROOT, name) for name in BENCH_FILES] + cell_files + sources
        files.append(os.path.join(ROOT, TESTBENCH))
        binary, seconds = compile_bench(folder, files, tile_level)
        record(f"verilator build {seconds:.0f} s")

        # Runs, at most THREADS at once
        lengths = [f"+length{channel}={expected[channel]}" for channel in range(channels)]
        jobs = [start_sim(binary, folder, "shift", ["+test=shift", *lengths])]
        if not tile_level:
            first = (args.fault_bank, FAULT_ADDRESS, FAULT_BITS[0], FAULT_VALUE)
            second = (args.second_fault_bank, FAULT_ADDRESS, FAULT_BITS[1], FAULT_VALUE)
            low, high = sorted((args.fault_bank, args.second_fault_bank))
            cases = [("mbist_clean", [], "CHECK MBIST, 16 SRAMs pass"),
                     ("mbist_fault", [first],
                      f"CHECK MBIST, SRAM {args.fault_bank} fails at {FAULT_ADDRESS:02x}"),
                     ("mbist_two_faults", [first, second],
                      f"CHECK MBIST, SRAMs {low} and {high} fail, {low} first")]
            for name, faults, title in cases:
                stuck = [f"+stuck{index}={bank},{address:x},{bit},{value}"
                         for index, (bank, address, bit, value) in enumerate(faults)]
                job = start_sim(binary, folder, name, ["+test=mbist", *stuck])
                job.update(faults=faults, title=title)
                jobs.append(job)
        for job in jobs:
            finish_sim(job, args.timeout)

        # Shift results
        shift = jobs[0]
        record(f"shift run {shift['seconds']:.0f} s")
        rows = {}
        for match in re.finditer(r"^SHIFT channel (\d+) expected (-?\d+) measured (-?\d+) inverted (-?\d+) "
                                 r"expected_inverted (\d+) ones (\d+) of (\d+)$", shift["text"], re.M):
            rows[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        record("")
        record(f"{'channel':<9}{'length':>8}{'measured':>10}{'inverted':>10}{'odd':>6}{'ones out':>12}  result")
        for channel in range(channels):
            if channel not in rows:
                record(f"{channel:<9}{expected[channel]:>8}{'none':>10}{'':>10}{'':>6}{'':>12}  FAIL")
                failed = True
                continue
            length, measured, inverted, parity, ones, cycles = rows[channel]
            good = (channel not in unreported and length == expected[channel]
                    and measured == length and inverted == parity)
            failed |= not good
            shown = str(measured) if measured >= 0 else "no match"
            inverted_text = {0: "no", 1: "yes"}.get(inverted, "-")
            record(f"{channel:<9}{length:>8}{shown:>10}{inverted_text:>10}"
                   f"{('yes' if parity else 'no'):>6}{f'{ones}/{cycles}':>12}  {'PASS' if good else 'FAIL'}")
        record("")
        shift_ok = (len(rows) == channels and not shift.get("timed_out")
                    and "GATE PASS shift" in shift["text"])
        if not tile_level:
            gated = re.search(r"^SHIFT gated scan_out (\S+) with scan_en low$", shift["text"], re.M)
            gated_ok = gated is not None and int(gated.group(1), 16) == 0
            seen = gated.group(1) if gated else "not read"
            record(f"{f'CHECK scan_out low with scan_en low ({seen})':<52}{'PASS' if gated_ok else 'FAIL'}")
            shift_ok &= gated_ok
        record(f"{f'CHECK shift, {channels} channels':<52}{'PASS' if shift_ok else 'FAIL'}")
        failed |= not shift_ok

        # MBIST results
        for job in jobs[1:]:
            expected = expected_status(job["faults"])
            if job["faults"]:
                for name in args.wrong_result:
                    expected[name] ^= 1
                    record(f"break {job['name']} expects {name} {field_text(name, expected[name])}")

            found = re.search(r"^MBIST faults (\d+) saw_busy (\d) (.*)$", job["text"], re.M)
            status = parse_status(found.group(3)) if found else {}
            record(f"{job['name']} run {job['seconds']:.0f} s"
                   f"{'' if found else ', no MBIST_STATUS read'}"
                   f"{', timed out' if job.get('timed_out') else ''}")
            for line in re.findall(r"^(?:BENCH FAIL|MBIST \d+ SRAM|MBIST stuck).*$", job["text"], re.M):
                record(f"  {line}")
            wrong = [name for name in STATUS_FIELDS if status.get(name) != expected[name]]
            if found:
                record(f"  {job['name']} read  {status_line(status)}")
                for name in wrong:
                    record(f"  {name} read {field_text(name, status.get(name, 'none'))}, "
                           f"expected {field_text(name, expected[name])}")

            good = (found is not None and int(found.group(1)) == len(job["faults"]) and not wrong
                    and not job.get("timed_out") and "GATE PASS mbist" in job["text"])
            record(f"{job['title']:<52}{'PASS' if good else 'FAIL'}")
            failed |= not good

    except Failure as error:
        record(f"ERROR {error}")
        failed = True

    record(f"run time {time.time() - started:.0f} s")
    record(f"SCAN_SIM {'FAIL' if failed else 'PASS'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
