"""Insertion delay and skew of each functional clock tree at SS, with propagated clocks.

Run under OpenROAD's Python from the project's root:
  openroad -no_init -no_splash -threads 2 -exit -python scripts/own/clock_trees.py DB [SDC [SPEF]]
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from result import cannot_run, figure, finish, need_files, start

INSERTION_PS = 350.0
SKEW_PS = 80.0
CLOCKS = {"core_clk": True, "host_clk": True, "net_clk": True, "reg_clk": False}
KEYS = [f"own_{kind}_{clock}" for clock in CLOCKS for kind in ("insertion", "skew")]

arguments = sys.argv[1:]
if not 1 <= len(arguments) <= 3:
    cannot_run(KEYS, "usage: clock_trees.py DB [SDC [SPEF]]")
db_file = arguments[0]
sdc_file = arguments[1] if len(arguments) > 1 else "constraints/func.sdc"
spef_file = arguments[2] if len(arguments) > 2 and arguments[2] else None
start(KEYS, db_file)
need_files(KEYS, db_file, sdc_file, *([spef_file] if spef_file else []))

from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::own_result")
    result = design.evalTclString("set ::own_result")
    if status != "0":
        cannot_run(KEYS, f"{command.split()[0]}: {result}")
    return result


# SS views, the macros by their typical Liberty
tcl(f"source {os.getcwd()}/flow/settings/platform.tcl")
for lib in tcl("concat [cell_libs SS] $macro_libs").split():
    tcl(f"read_liberty {lib}")
tcl(f"read_db {db_file}")
tcl(f"read_sdc {sdc_file}")
tcl("source $platform/setRC.tcl")

# Nominal tree delays: the SDC's OCV derates would widen every spread by 10% of the latency
tcl("unset_timing_derate")

# Propagated ahead of the estimate, which leaves an ideal clock's nets without wires
tcl("set_propagated_clock [all_clocks]")
if spef_file:
    tcl(f"read_spef {spef_file}")
    parasitics = f"SPEF {os.path.basename(spef_file)}"
else:
    tcl(f"source {os.getcwd()}/flow/settings/cts.tcl")
    tcl("set_wire_rc -clock {*}$cts_wire_rc")
    tcl("estimate_parasitics -placement")
    parasitics = "placement estimate"

macro_names = set(tcl("set macro_names").split())
# A register's driver; for a clock gate, also the driver of the gate's clock pin,
# since from run g1 on the gates (ICG) drive their registers directly and only
# the gates hang on the tree's buffers
tcl("""proc own_driver {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 0} {
    return port
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] eq "CLK"} {
        return "$master/[own_driver $input]"
      }
    }
  }
  return $master
}""")
passed = True
source = f"{db_file}, SS, {parasitics}"
for clock, bound in CLOCKS.items():
    if tcl(f"llength [get_clocks -quiet {clock}]") != "1":
        cannot_run(KEYS, f"{sdc_file} defines no clock {clock}")
    sinks = tcl(f"join [lmap pin [all_registers -clock {clock} -clock_pins] "
                f"{{list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] "
                f"[own_driver $pin] [get_property $pin arrival_max_rise]}}] \\n")
    flops, macros = {}, {}
    buffered = 0
    for line in sinks.splitlines():
        name, master, driver, arrival = line.rsplit(" ", 3)
        name = name.strip("{}")
        try:
            (macros if master in macro_names else flops)[name] = float(arrival)
        except ValueError:
            cannot_run(KEYS, f"{clock}: no arrival at {name} ({arrival})")
        # On a tree: driven by a buffer, or by a clock gate that a buffer drives
        buffered += master not in macro_names and re.match(r"(ICG[^/]*/)?(BUF|INV|CKINV)", driver) is not None
    if not flops:
        cannot_run(KEYS, f"{clock} reaches no register")

    # Before clock tree synthesis the registers hang on the clock mux, or on a clock
    # gate that hangs on it
    if buffered < len(flops) / 2:
        cannot_run(KEYS, f"no clock tree: {buffered} of {len(flops)} {clock} registers are driven by a buffer")

    # The SRAM clock pins are tapped early on purpose, so they count for insertion only
    insertion = max(list(flops.values()) + list(macros.values()))
    skew = max(flops.values()) - min(flops.values())
    latest = max(flops, key=flops.get)
    earliest = min(flops, key=flops.get)
    macro_text = (f", SRAM clock pins {min(macros.values()):.1f} to {max(macros.values()):.1f} ps"
                  if macros else "")
    passed &= figure(f"own_insertion_{clock}", f"{insertion:.1f}", f"< {INSERTION_PS:g} ps" if bound else "none",
                     insertion < INSERTION_PS if bound else None, source,
                     f"{len(flops)} registers, mean {sum(flops.values()) / len(flops):.1f} ps, latest {latest}{macro_text}")
    passed &= figure(f"own_skew_{clock}", f"{skew:.1f}", f"<= {SKEW_PS:g} ps" if bound else "none",
                     skew <= SKEW_PS if bound else None, source, f"earliest {earliest} {flops[earliest]:.1f} ps")
finish(passed)
