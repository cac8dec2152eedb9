#!/usr/bin/env python3
"""Proves a level's netlist equal to its RTL with gatesyn's reference and eqcheck.

usage: equivalence.py --job JOB.yaml --netlist NETLIST.v|DATABASE.odb --work DIR --lib LIB [--lib LIB ...]
                      [--blackbox MODULE ...] [--remove-port PORT ...] [--open-box-pin PIN ...]
                      [--fold-gate-copies CELL ...] [--threads N] -- RTL [RTL ...]
Exits with eqcheck's own code, so that only 0 passes.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Physical-only cells (fill, decap) carry no signal pin and are left out of a netlist written from a database
NETLIST_TCL = """read_db $::env(DATABASE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
"""


def run(command, log, env=None, cwd=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=cwd).returncode


def fail(message, code=5):
    print(f"equivalence: {message}")
    sys.exit(code)


def module_header(text, module):
    match = re.search(r"^\s*module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.M | re.S)
    if match is None:
        fail(f"no module {module} in the netlist")
    return match


def remove_ports(text, module, ports):
    """Turns top-level outputs into plain wires, so that the copy has exactly the reference's ports."""
    header = module_header(text, module)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port,
                              text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def open_box_pins(text, module, pins):
    """Leaves the named pins of every instance of a black box unconnected."""
    pieces = []
    position = 0
    instances = 0
    for match in re.finditer(r"^\s*%s\s+(\\\S+|\w+)\s*\(" % re.escape(module), text, re.M):
        depth = 1
        index = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index - 1]
        for pin in pins:
            body, count = re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin), f".{pin}()", body)
            if count != 1:
                fail(f"instance {match.group(1)} of {module} has no pin {pin}")
        pieces += [text[position:match.end()], body]
        position = index - 1
        instances += 1
    if instances == 0:
        fail(f"no instance of the black box {module}")
    pieces.append(text[position:])
    return "".join(pieces), instances


CELL = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+|[^()\s])*)\s*\)")
NET = re.compile(r"\(\s*(\\\S+|[^()\s]+)\s*\)")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")


def fold_gate_copies(text, cells):
    """Folds each copy of a clock gate (NAME_cloneN, made by the clock-tree stage) onto its original: the
    copy's loads move to the original's output and the copy goes. A copy is folded only where each of its
    inputs reaches the same net as the original's through buffers and inverters, with the same parity, so
    the two compute the same function; any other copy stops the check. A copy's latch can power up unlike
    its original's, but only until the clock's first low phase, so mode replace loses no reachable state."""
    drivers = {}
    gates = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if BUFFER.match(master):
            output = pins.get("X", pins.get("Y"))
            drivers[output] = (pins["A"], master.startswith("sg13g2_inv"))
        if master in cells:
            gates[name.rstrip()] = (match.span(), pins)

    def source(net):
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net, flips = drivers[net]
            inverted ^= flips
        return net, inverted

    removed = []
    renamed = {}
    for name, (span, pins) in gates.items():
        copy = re.match(r"^(.*)_clone\d+$", name)
        if copy is None:
            continue
        if copy.group(1) not in gates:
            fail(f"clock gate copy {name} has no original {copy.group(1)}")
        original = gates[copy.group(1)][1]
        if set(original) != set(pins):
            fail(f"clock gate copy {name} has other pins than {copy.group(1)}")
        for pin, net in pins.items():
            if pin != "GCLK" and source(net) != source(original[pin]):
                fail(f"clock gate copy {name}: pin {pin} reaches {source(net)}, the original's {source(original[pin])}")
        removed.append(span)
        renamed[pins["GCLK"]] = original["GCLK"] + " " if original["GCLK"].startswith("\\") else original["GCLK"]

    # The copies go and their loads move, in one pass over the text
    pieces = []
    position = 0
    for start, end in sorted(removed):
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    text = NET.sub(lambda match: "(%s)" % renamed[match.group(1)] if match.group(1) in renamed else match.group(0),
                   "".join(pieces))
    return text, len(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--open-box-pin", action="append", default=[])
    parser.add_argument("--fold-gate-copies", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    job = Path(options.job).read_text()
    top = re.search(r"^verilog_design1_top:\s*'?(\w+)'?", job, re.M)
    if top is None:
        fail(f"{options.job} names no top")
    top = top.group(1)
    for path in [options.netlist, *options.lib, *options.rtl]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    work = Path(os.path.realpath(options.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    start = time.monotonic()

    # Netlist
    netlist = inputs / "netlist_full.v"
    if options.netlist.endswith(".odb"):
        (work / "write_netlist.tcl").write_text(NETLIST_TCL)
        environment = dict(os.environ, DATABASE=os.path.realpath(options.netlist), NETLIST=str(netlist))
        command = ["laypnr", "-exit", "-no_init", "-no_splash", "-threads", str(options.threads),
                   str(work / "write_netlist.tcl")]
        if run(command, work / "write_netlist.log", environment) != 0 or not netlist.is_file():
            fail(f"no netlist written from {options.netlist}; see {work / 'write_netlist.log'}")
    else:
        shutil.copyfile(options.netlist, netlist)

    # Reference
    reference = inputs / "reference.v"
    command = ["gatesyn", "ref", "--top", top, "--threads", str(options.threads), "-o", str(reference),
               "--findings", str(work / "reference.findings")]
    for lib in options.lib:
        command += ["--lib", lib]
    for module in options.blackbox:
        command += ["--blackbox", module]
    for port in options.remove_port:
        command += ["--remove-port", port]
    if run(command + options.rtl, work / "reference.log") != 0 or not reference.is_file():
        fail(f"no reference written; see {work / 'reference.log'}")

    # The netlist copy loses the scan outputs, as the reference did. A black box's scan inputs are left open on
    # both sides, because the netlist feeds them from the chains and the RTL from the top's scan inputs.
    text = remove_ports(netlist.read_text(), top, options.remove_port)
    if options.fold_gate_copies:
        text, folded = fold_gate_copies(text, set(options.fold_gate_copies))
        print(f"equivalence {top}: {folded} clock gate copies folded onto their originals")
    golden = reference.read_text()
    for module in options.blackbox:
        if options.open_box_pin:
            text, count = open_box_pins(text, module, options.open_box_pin)
            golden, golden_count = open_box_pins(golden, module, options.open_box_pin)
            if count != golden_count:
                fail(f"{count} instances of {module} in the netlist and {golden_count} in the RTL")
    (inputs / "netlist.v").write_text(text)
    reference.write_text(golden)
    netlist.unlink()

    # Job: the level's own keys, then the files
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in options.lib)
    job += f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
liberty_files: [{libraries}]
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: {options.threads}
"""
    (work / "job.yaml").write_text(job)
    code = run(["eqcheck", "--config", "job.yaml"], work / "eqcheck.out", cwd=work)
    verdict = [line for line in (work / "eqcheck.out").read_text().splitlines() if "Verdict:" in line]
    print(f"equivalence {top}: {verdict[-1].split('Verdict:', 1)[1].strip() if verdict else 'no verdict'}")
    print(f"equivalence {top}: exit {code} after {time.monotonic() - start:.0f} s, in {work}")
    sys.exit(code)


if __name__ == "__main__":
    main()
