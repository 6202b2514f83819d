"""Loading and settings shared by the flow's Python stages."""
import os
import re
import sys

import odb
from openroad import Design, Tech

ROOT = os.getcwd()
FLOW_DIR = os.environ.get("FLOW_DIR", "build/flow")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


class Settings:
    """Tcl settings files, read in the design's interpreter."""

    def __init__(self, design, *stages):
        self.design = design
        for stage in ("platform",) + stages:
            tcl(design, f"source {ROOT}/flow/settings/{stage}.tcl")

    def __getattr__(self, name):
        return tcl(self.design, f"set {name}")

    def real(self, name):
        return float(getattr(self, name))

    def list(self, name):
        return tcl(self.design, f"join ${name} \\n").split("\n")


def load(db_file=None, verilog=None, libs_corner=None):
    """A design from a database, or from a netlist and the platform's LEF."""
    tech = Tech()
    design = Design(tech)
    settings = Settings(design)
    if libs_corner:
        for lib in tcl(design, f"cell_libs {libs_corner}").split() + settings.list("macro_libs"):
            tech.readLiberty(lib)
    if db_file:
        design.readDb(db_file)
    else:
        tech.readLef(settings.tech_lef)
        for lef in settings.list("cell_lefs") + settings.list("macro_lefs"):
            tech.readLef(lef)
        design.readVerilog(verilog)
        design.link(os.environ["DESIGN_TOP"])
    return tech, design


def tcl(design, command):
    """A Tcl command that stops the stage when it fails; evalTclString alone only logs the error."""
    status = design.evalTclString(f"catch {{{command}}} ::flow_result")
    result = design.evalTclString("set ::flow_result")
    if status != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


def is_macro(inst):
    return inst.getMaster().isBlock()


def master_name(inst):
    return inst.getMaster().getName()


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]


CLOCK_PORTS = {"core_clk": "core", "host_clk": "host", "net_clk": "net", "reg_clk": "reg"}
CLOCK_PINS = ("CLK", "clk", "wclk", "rclk")


def clock_domains(block):
    """{(instance, clock pin): domain} for registers, latches and macros.

    Each functional clock port is traced forward through buffers, the clock
    muxes and clock gates. scan_clk is left out, since in shift it drives every
    domain."""
    domain_of = {}
    for port, domain in CLOCK_PORTS.items():
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"clock port {port} is missing or unconnected")
        pending, seen = [bterm.getNet()], set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                gate = master.getName().startswith("ICG")
                if master.isBlock() or (master.isSequential() and not gate):
                    if pin in CLOCK_PINS:
                        key = (inst.getName(), pin)
                        if domain_of.get(key, domain) != domain:
                            fail(f"{key[0]}/{key[1]} is reached by two functional clocks")
                        domain_of[key] = domain
                    continue
                if gate and pin != "CLK":
                    continue
                for out in outputs(inst):
                    pending.append(out.getNet())
    return domain_of


PORT_DOMAINS = [(r"host_", "host"), (r"net_", "net"), (r"reg_", "reg")]
RESET_PORTS = {"core_rst_n", "host_rst_n", "net_rst_n", "reg_rst_n"}
REGISTER = re.compile(r"(DFFHQN|SDFH)x\d_ASAP7_75t_(L|R|SL)$")


def synchronizer_first_stages(block, domain_of):
    """Registers whose data cone starts in another domain or at an asynchronous
    port, and those that the RTL names first_stage."""
    sources = {}

    def macro_domain(inst, pin):
        for clock in (("rclk",) if pin.startswith("rdata") else ()) + ("clk", "wclk"):
            if (inst.getName(), clock) in domain_of:
                return domain_of[(inst.getName(), clock)]
        return "unknown"

    def net_sources(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current.getId() in sources:
                continue
            driver = current.getFirstOutput()
            if driver is None:
                found = set()
                for bterm in current.getBTerms():
                    name = bterm.getName()
                    if name in RESET_PORTS:
                        found.add("async")
                    found.update(domain for pattern, domain in PORT_DOMAINS if re.match(pattern, name))
                sources[current.getId()] = found
                continue
            inst = driver.getInst()
            master = inst.getMaster()
            if master.isBlock():
                sources[current.getId()] = {macro_domain(inst, driver.getMTerm().getName())}
            elif REGISTER.match(master.getName()):
                sources[current.getId()] = {domain_of[(inst.getName(), "CLK")]}
            elif master.isSequential():
                sources[current.getId()] = set()
            else:
                missing = [iterm.getNet() for iterm in inputs(inst) if iterm.getNet().getId() not in sources]
                if missing:
                    stack.append(current)
                    stack.extend(missing)
                    continue
                found = set()
                for iterm in inputs(inst):
                    found |= sources[iterm.getNet().getId()]
                sources[current.getId()] = found
        return sources[net.getId()]

    stages = set()
    for inst in block.getInsts():
        if not REGISTER.match(inst.getMaster().getName()):
            continue
        data = inst.findITerm("D").getNet()
        own = domain_of[(inst.getName(), "CLK")]
        if (data is not None and net_sources(data) - {own}) or "first_stage" in inst.getName():
            stages.add(inst.getName())
    return stages
