import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="final netlist, written from the routed database")
parser.add_argument("--design", default="design.json",
                    help="design description whose RTL, bench and bench data are run, from the project's root")
parser.add_argument("--out", default="build/handoff")
parser.add_argument("--work", default="build/virus")
parser.add_argument("--plant", help="file of instance, pin and constant lines tied in a copy of the netlist")
parser.add_argument("--plant-window", help="file of run, plusarg and offset lines that move the window the monitor counts")
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
os.chdir(root)
work = Path(arguments.work).resolve()
out = Path(arguments.out).resolve()
started = time.time()


def plain(name):
    return name.strip().lstrip("\\").strip()


def fail(message):
    print(f"virus: {message}")
    print("VIRUS FAIL")
    sys.exit(1)


for tool in ["verilator", "sta"]:
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
design_path = Path(arguments.design)
if not design_path.is_file():
    fail(f"{design_path} is missing")
design = json.loads(design_path.read_text())
netlist_path = Path(arguments.netlist).resolve()
macro_kinds = design.get("macros") or []
liberty = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
           kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
           *[kit / f"sg13g2_sram/lib/{kind}_typ_1p20V_25C.lib" for kind in macro_kinds]]
models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          kit / "sg13g2_io/verilog/sg13g2_io.v",
          kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          *[kit / f"sg13g2_sram/verilog/{kind}.v" for kind in macro_kinds]]
cell_models = kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# RTL, bench, include folders and vectors all come from the design description, so that a patched copy
# runs as a whole
bench_top = design["bench"]["top"]
bench = [Path(name) for name in design["bench"]["files"]]
rtl = [Path(name) for name in design["files"]]
include_folders = [Path(name) for name in (design.get("inc") or []) + (design["bench"].get("inc") or [])]
data_folders = [Path(name) for name in design["bench"].get("data") or []]
for path in [netlist_path, cell_models, *liberty, *models, *bench, *rtl]:
    if not path.is_file():
        fail(f"{path} is missing")
for path in [*include_folders, *data_folders]:
    if not path.is_dir():
        fail(f"{path} is missing")
workload = next((entry.split() for entry in design["bench"]["plusargs"] if "+test=virus" in entry.split()), None)
if workload is None:
    fail(f"{design_path} has no bench run with +test=virus")
bench_plusargs = [*workload]
if len(data_folders) == 1:
    bench_plusargs.append(f"+cases={data_folders[0]}")
for plant in [arguments.plant, arguments.plant_window]:
    if plant and not Path(plant).is_file():
        fail(f"{plant} is missing")


def sources_md5():
    digest = hashlib.md5()
    for path in [*rtl, *bench]:
        digest.update(path.read_bytes())
    return digest.hexdigest()


sources_digest = sources_md5()

work.mkdir(parents=True, exist_ok=True)
out.mkdir(parents=True, exist_ok=True)
clock_period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
window_cycles = 40000

# Verilator assigns the delayed nets of $setuphold but not those of $recrem, so the reset of every
# flop with one would stay asserted. The copy drives those nets from their pins.
cell_text = cell_models.read_text()
fixed = []
for module in re.split(r"(?=^module )", cell_text, flags=re.M):
    covered = set()
    for check in re.findall(r"\$setuphold\s*\((.*?)\);", module, re.S):
        covered.update(name.strip() for name in check.split(",")[-2:])
    needed = []
    for check in re.findall(r"\$recrem\s*\((.*?)\);", module, re.S):
        for name in check.split(",")[-2:]:
            name = name.strip()
            if name.startswith("delayed_") and name not in covered and name not in needed:
                needed.append(name)
    if needed:
        assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in needed)
        module, count = re.subn(r"^(\s*)specify\b", assigns + r"\1specify", module, count=1, flags=re.M)
        if count != 1:
            fail("a cell model with $recrem has no specify block")
    fixed.append(module)
(work / "cells.v").write_text("".join(fixed))

# netlist copy, with the planted ties if asked
netlist = netlist_path.read_text()
if arguments.plant:
    for line in Path(arguments.plant).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        instance, pin, value = line.split()
        start = netlist.find(f"\\{instance} ")
        if start < 0:
            fail(f"planted instance {instance} is not in the netlist")
        end = netlist.index(");", start)
        cell, count = re.subn(rf"\.{pin}\((?:[^()]|\([^()]*\))*\)", f".{pin}({value})", netlist[start:end])
        if count != 1:
            fail(f"planted pin {instance}/{pin} is not in the netlist")
        netlist = netlist[:start] + cell + netlist[end:]
        print(f"virus: {instance}/{pin} tied to {value}")
(work / "netlist.v").write_text(netlist)
macros = sorted(name for name in re.findall(r"^\s*RM_IHPSG13_\w+\s+\\(\S+)\s", netlist, re.M))
if not macros:
    fail("the netlist has no SRAM macro")


# The monitor runs the bench as it stands. With a window it counts every macro access and core cycle in it,
# optionally traces the chip's nets, and ends the run at the window's end.
def monitor(gates):
    lines = ["`timescale 1ns/1ps", "module virus_top;", f"  {bench_top} tb ();", "  real from_ns;", "  real to_ns;",
             "  string trace;", "  bit counting;", f"  longint reads [{len(macros)}];", f"  longint writes [{len(macros)}];",
             "  longint cycles;", "", "  always @(posedge tb.core_clk) begin",
             "    if ($realtime >= from_ns && $realtime < to_ns) begin", "      cycles++;", "    end", "  end",
             "", "  initial begin",
             "    if ($value$plusargs(\"virus_from_ns=%f\", from_ns) && $value$plusargs(\"virus_to_ns=%f\", to_ns)) begin",
             "      #(from_ns);", "      counting = 1'b1;",
             "      if ($value$plusargs(\"trace=%s\", trace)) begin", "        $dumpfile(trace);",
             "        $dumpvars(0, tb.dut);", "      end", "      #(to_ns - from_ns);", "      counting = 1'b0;"]
    for index, name in enumerate(macros):
        lines.append(f"      $display(\"ACCESS {name} reads %0d writes %0d\", reads[{index}], writes[{index}]);")
    lines += ["      $display(\"WINDOW CYCLES %0d\", cycles);", "      $display(\"WINDOW END %0.3f\", $realtime);",
              "      $finish;", "    end", "  end", ""]
    for index, name in enumerate(macros):
        path = f"tb.dut.\\{name} " if gates else f"tb.dut.{name}"
        lines += [f"  always @(posedge {path}.A_CLK) begin",
                  "    if (counting) begin",
                  f"      if ({path}.A_BIST_EN ? {path}.A_BIST_MEN && {path}.A_BIST_REN : {path}.A_MEN && {path}.A_REN) begin",
                  f"        reads[{index}]++;", "      end",
                  f"      if ({path}.A_BIST_EN ? {path}.A_BIST_MEN && {path}.A_BIST_WEN : {path}.A_MEN && {path}.A_WEN) begin",
                  f"        writes[{index}]++;", "      end", "    end", "  end", ""]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build(name, sources, gates):
    directory = work / name
    directory.mkdir(exist_ok=True)
    (directory / "virus_top.sv").write_text(monitor(gates))
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ASSIGNIN", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--top-module", "virus_top", "--Mdir", str(directory / "obj"), "-o", "virus"]
    if gates:
        command += ["--trace-saif", "--trace-depth", "3", "--trace-underscore"]
    command += [f"+incdir+{path}" for path in include_folders]
    command += [str(path) for path in sources] + [str(path) for path in bench] + [str(directory / "virus_top.sv")]
    digest = hashlib.md5(" ".join(command).encode())
    for path in [*sources, *bench, directory / "virus_top.sv"]:
        digest.update(Path(path).read_bytes())
    stamp = directory / "inputs.md5"
    if (directory / "obj" / "virus").is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return 0.0
    stamp.unlink(missing_ok=True)
    begin = time.time()
    with open(directory / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((directory / "build.log").read_text()[-4000:])
            fail(f"{name} build failed")
    stamp.write_text(digest.hexdigest())
    return time.time() - begin


def run(name, plusargs, limit):
    directory = work / name
    begin = time.time()
    try:
        result = subprocess.run([str(directory / "obj" / "virus"), *bench_plusargs, *plusargs,
                                 f"+period_ns={clock_period_ns}"], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(f"{name} run passed its time limit of {limit} s")
    log = result.stdout + result.stderr
    (directory / "run.log").write_text(log)
    errors = [line for line in log.splitlines()
              if re.match(r"(ERROR|BENCH FAIL|%Error|%Fatal)", line) or "Assertion failed" in line]
    if errors:
        print("\n".join(errors[:20]))
        fail(f"{name} run reports errors")
    if result.returncode != 0:
        fail(f"{name} run exited with {result.returncode}")
    return log, time.time() - begin


def figure(log, name):
    found = re.findall(rf"^FIGURE {name} (\d+)$", log, re.M)
    if len(found) != 1:
        fail(f"the run printed FIGURE {name} {len(found)} times")
    return int(found[0])


def accesses(log):
    counts = {}
    for name, reads, writes in re.findall(r"^ACCESS (\S+) reads (\d+) writes (\d+)$", log, re.M):
        counts[name] = (int(reads), int(writes))
    if sorted(counts) != macros or not re.search(r"^WINDOW END", log, re.M):
        fail("the run did not count every macro over the window")
    return counts


def window_edges(log, name):
    found = re.findall(r"^WINDOW CYCLES (\d+)$", log, re.M)
    if len(found) != 1 or int(found[0]) != window_cycles:
        fail(f"the {name} run counts {found[0] if len(found) == 1 else 'no'} core cycles in the window, not {window_cycles}")
    return int(found[0])


# the workload on the RTL, whole and then over its window
rtl_build = build("rtl", [work / "cells.v", *models, *rtl], gates=False)
log, rtl_run = run("rtl", [], 300)
if not re.search(r"^BENCH PASS$", log, re.M):
    fail("the RTL run of the workload did not pass")
start_ns = figure(log, "virus_start_ns")
end_ns = figure(log, "virus_end_ns")
pass_cycles = figure(log, "pass_cycles")
bench_cycles = figure(log, "virus_cycles")
if bench_cycles != window_cycles:
    fail(f"the bench counts {bench_cycles} core cycles in the window, not {window_cycles}")
if abs(end_ns - start_ns - window_cycles * clock_period_ns) > 1e-6:
    fail(f"the window from {start_ns} to {end_ns} ns is not {window_cycles} periods of {clock_period_ns} ns")
window = {"virus_from_ns": start_ns, "virus_to_ns": end_ns}

# A planted window moves the ends that the monitor counts between, after the checks above, so that the
# monitor's own count of 40,000 cycles is seen to fail.
moved = {"rtl": dict(window), "netlist": dict(window)}
if arguments.plant_window:
    for line in Path(arguments.plant_window).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, plusarg, offset = line.split()
        if name not in moved or plusarg not in window:
            fail(f"planted window line '{line}' names no run and window end")
        moved[name][plusarg] += float(offset)
        print(f"virus: {plusarg} of the {name} run moved by {offset} ns")


def window_plusargs(name):
    return [f"+{plusarg}={value}" for plusarg, value in moved[name].items()]


log, _ = run("rtl", window_plusargs("rtl"), 300)
rtl_counts = accesses(log)
window_edges(log, "RTL")

# the same window on the netlist, with the kit's cell and macro models
saif_raw = work / "netlist" / "trace.saif"
saif_raw.unlink(missing_ok=True)
netlist_build = build("netlist", [work / "cells.v", *models, work / "netlist.v"], gates=True)
log, netlist_run = run("netlist", [*window_plusargs("netlist"), f"+trace={saif_raw}"], 3600)
if figure(log, "virus_start_ns") != start_ns:
    fail("the netlist run starts its window at another time than the RTL run")
netlist_counts = accesses(log)
cycles = window_edges(log, "netlist")
for name in macros:
    if netlist_counts[name] != rtl_counts[name]:
        fail(f"{name} has {netlist_counts[name]} reads and writes on the netlist, {rtl_counts[name]} on the RTL")

# Verilator counts toggles from $dumpvars on, but books the time before it as low and writes the whole run
# as the duration, so every net's time is moved into the window. The timer reads activity from pins, not
# from the nets of a flat netlist, so the view gives each cell's pins the activity of their nets.
text = saif_raw.read_text()
duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
timescale = re.search(r"\(TIMESCALE (\w+)\)", text).group(1)
unit = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", timescale)
if unit is None:
    fail(f"the trace has the time scale {timescale}")
scale = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]
from_units = round(start_ns / scale)
window_units = duration - from_units
if abs(duration - round(end_ns / scale)) > 1.0 / scale:
    fail(f"the trace lasts {duration * scale:.0f} ns, the window ends at {end_ns} ns")
begin = text.index("(INSTANCE dut")
block = text[begin:text.find("(INSTANCE", begin + 1)]
activity = {}
for name, low, high, floating, unknown, both, count in re.findall(
        r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)", block):
    low, high, floating, unknown = int(low) - from_units, int(high), int(floating), int(unknown)
    if low < 0 or low + high + floating + unknown != window_units:
        fail(f"net {name} has times that do not add up to the window")
    activity[re.sub(r"\\(.)", r"\1", name)] = (name, f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB {both}) (TC {count})")
constant = {"1'b0": f"(T0 {window_units}) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0)",
            "1'b1": f"(T0 0) (T1 {window_units}) (TZ 0) (TX 0) (TB 0) (TC 0)"}

# A falling edge of core_clk can lie on a whole nanosecond, and the trace may then book it on either side of
# the window's ends, so the trace's toggles may differ from two a cycle by one.
clock_toggles = int(re.search(r"\(TC (\d+)\)", activity.get("core_clk", ("", "(TC 0)"))[1]).group(1))
if abs(clock_toggles - 2 * cycles) > 1:
    fail(f"core_clk toggles {clock_toggles} times in the trace of the window, against {cycles} cycles")

lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", "(DESIGN \"" + design["top"] + "\")",
         "(PROGRAM_NAME \"scripts/virus_activity.py\")", "(DIVIDER / )",
         f"(TIMESCALE {timescale})", f"(DURATION {window_units})",
         f"(INSTANCE {bench_top}", " (INSTANCE dut", "  (NET"]
lines += [f"   ({name} {values})" for name, values in activity.values()]
lines.append("  )")
pins = 0
unknown_pins = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
    kind, name, body = match.groups()
    if kind in ("module", "input", "output", "inout", "wire"):
        continue
    entries = []
    for pin, connection in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
        connection = connection.strip()
        if connection.startswith("{"):
            nets = [plain(part) for part in connection[1:-1].split(",")]
            bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
        elif connection:
            bits = [(pin, plain(connection))]
        else:
            bits = []
        for bit, net in bits:
            if net in activity:
                entries.append(f"    ({bit} {activity[net][1]})")
            elif net in constant:
                entries.append(f"    ({bit} {constant[net]})")
            else:
                unknown_pins.append(f"{plain(name)}/{bit} on {net}")
    if entries:
        pins += len(entries)
        lines += [f"  (INSTANCE {plain(name)}", "   (NET", *entries, "   )", "  )"]
lines += [" )", ")", ")"]
if unknown_pins:
    print("\n".join(unknown_pins[:20]))
    fail(f"{len(unknown_pins)} connected pins have no traced net")
saif = out / "virus.saif"
saif.write_text("\n".join(lines) + "\n")

# the view read back into the timer on the same netlist
sta_script = work / "annotation.tcl"
sta_script.write_text("".join(f"read_liberty {path}\n" for path in liberty)
                      + f"read_verilog {work / 'netlist.v'}\nlink_design {design['top']}\n"
                      + f"read_saif -scope {bench_top}/dut {saif}\nreport_activity_annotation\n")
result = subprocess.run(["sta", "-no_splash", "-exit", str(sta_script)], capture_output=True, text=True, timeout=900)
(work / "annotation.log").write_text(result.stdout + result.stderr)
annotated = re.search(r"Annotated\s+(\d+)\s+pin activities", result.stdout + result.stderr)
if result.returncode != 0 or annotated is None or int(annotated.group(1)) == 0:
    print((result.stdout + result.stderr)[-3000:])
    fail("the timer annotates no pin from the view")

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
if sources_md5() != sources_digest:
    fail(f"the RTL or bench files of {design_path} changed during the run")
summary = [f"commit {commit}{' with local changes' if changed.strip() else ''}",
           f"netlist {netlist_path} md5 {hashlib.md5(netlist_path.read_bytes()).hexdigest()}",
           f"design {design_path}, {len(rtl)} RTL and {len(bench)} bench files, md5 of them in order "
           f"{sources_digest}, bench plusargs {' '.join(bench_plusargs)}",
           f"planted {arguments.plant or 'none'}, window {arguments.plant_window or 'none'}",
           f"window {start_ns} to {end_ns} ns, {cycles} core cycles in the bench and in the RTL and netlist runs, "
           f"{clock_toggles} core_clk toggles in the trace at {timescale}",
           f"pass_cycles {pass_cycles}",
           f"saif {saif} scope {bench_top}/dut, {len(activity)} nets, {pins} pins",
           f"annotated {annotated.group(1)} pin activities",
           f"rtl build {rtl_build:.0f} s (0 when reused), run {rtl_run:.1f} s",
           f"netlist build {netlist_build:.0f} s (0 when reused), run {netlist_run:.0f} s",
           f"total {time.time() - started:.0f} s"]
summary += [f"access {name} reads {reads} writes {writes}" for name, (reads, writes) in sorted(rtl_counts.items())]
(out / "virus.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
print("VIRUS PASS")
