#!/usr/bin/env python3
# Hand-off SDC check

import argparse
import collections
import fnmatch
import os
import pathlib
import re
import subprocess
import sys

from sdc_words import SdcSyntaxError, commands

parser = argparse.ArgumentParser(description="Check that a hand-off SDC is plain SDC that the timer reads whole")
parser.add_argument("sdc", type=pathlib.Path)
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--spef", required=True, type=pathlib.Path)
parser.add_argument("--liberty", required=True, nargs="+", type=pathlib.Path)
parser.add_argument("--modes", required=True, type=pathlib.Path,
                    help="repository SDC of the mode, whose clocks the file must hold")
parser.add_argument("--effective", type=pathlib.Path,
                    help="sign-off's effective constraints, which the timer must write back from the file")
parser.add_argument("--unconstrained", action="append", default=[], metavar="PATTERN=REASON",
                    help="ports that are left without a constraint in this mode, and why")
parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the timer's files")
parser.add_argument("--report", required=True, type=pathlib.Path)
parser.add_argument("--sta", default="sta")
args = parser.parse_args()

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
    "set_operating_conditions", "set_clock_gating_check", "set_min_pulse_width", "set_max_time_borrow",
    "set_ideal_network",
}
OBJECT_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "list",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
name = args.sdc.name
results = []


def fail(message):
    sys.exit(f"check_sdc {name}: FAIL: {message}")


def step(message):
    print(f"check_sdc {name}: {message}", flush=True)


# Read the file as plain SDC
# Tcl substitutes a bare word that holds $ or [, so only braced words may contain them.
problems = []


def plain(words, line, nested):
    command = words[0][2]
    if command == "source":
        problems.insert(0, f"line {line} sources {words[1][2] if len(words) > 1 else 'a file'}")
        return
    allowed = OBJECT_COMMANDS if nested else SDC_COMMANDS
    if command not in allowed:
        problems.append(f"line {line}: {command} is not an SDC {'object query' if nested else 'command'}")
    for _, _, word in words[1:]:
        if word.startswith("{") and word.endswith("}"):
            continue
        if word.startswith("[") and word.endswith("]"):
            inner = list(commands(word[1:-1]))
            if len(inner) != 1:
                problems.append(f"line {line}: a bracket holds {len(inner)} commands")
            else:
                plain(inner[0][1], line, True)
            continue
        if "$" in word or "[" in word or "\\" in word:
            problems.append(f"line {line}: the word {word} asks Tcl for a substitution")


step("reading the file as plain SDC")
text = args.sdc.read_text()
try:
    parsed = list(commands(text))
except SdcSyntaxError as error:
    fail(str(error))
if not parsed:
    fail("holds no command")
counts = collections.Counter()
for line, words in parsed:
    plain(words, line, False)
    counts[words[0][2]] += 1
if problems:
    fail(f"{len(problems)} {'line is' if len(problems) == 1 else 'lines are'} not plain SDC: " + "; ".join(problems[:5])
         + ("; ..." if len(problems) > 5 else ""))
first_line, first = parsed[0]
if [word for _, _, word in first[:5]] != ["set_units", "-time", "ps", "-capacitance", "fF"]:
    fail(f"line {first_line}: the first command must be 'set_units -time ps -capacitance fF', the Liberty's units")
results.append(f"plain SDC: {sum(counts.values())} commands, none sources a file, defines a procedure or "
               "substitutes a variable; units ps and fF")


# Take the mode's clocks from the repository SDC and the files it sources
def mode_files(path):
    files = [path]
    for match in re.finditer(r"^\s*source\s+(.+)$", path.read_text(), re.M):
        target = match.group(1).strip()
        joined = re.match(r"\[file join \[file dirname \[info script\]\] (\S+)\]$", target)
        if joined:
            files += mode_files(path.parent / joined.group(1))
        elif target.startswith("constraints/"):
            files += mode_files(pathlib.Path(target))
        elif target != "/opt/signoff/sdc.tcl":
            fail(f"{path} sources {target}, which the check cannot follow")
    return files


expected = {}
for path in mode_files(args.modes):
    for match in re.finditer(r"^\s*(create_clock|create_generated_clock)\s+(.*)$", path.read_text(), re.M):
        options = match.group(2).split()
        if "-name" not in options:
            fail(f"{path}: a clock without -name: {match.group(0).strip()}")
        clock = options[options.index("-name") + 1]
        expected[clock] = options[options.index("-period") + 1] if "-period" in options else None
if not expected:
    fail(f"{args.modes} and the files it sources create no clock")

# Collect the ports that a set_max_delay bounds, and the reference pins of the budgets
bounded = set()
references = collections.defaultdict(set)
for line, words in parsed:
    command = words[0][2]
    if command == "set_max_delay":
        for index, (_, _, word) in enumerate(words[:-1]):
            if word in ("-from", "-to"):
                bounded |= set(re.findall(r"get_ports \{([^}]*)\}", words[index + 1][2]))
    if command in ("set_input_delay", "set_output_delay"):
        flat = [word for _, _, word in words]
        if "-reference_pin" in flat:
            clock = re.search(r"\{([^}]*)\}", flat[flat.index("-clock") + 1]).group(1)
            references[clock].add(re.search(r"\{([^}]*)\}", flat[flat.index("-reference_pin") + 1]).group(1))

# Read the file in the timer with the netlist, SPEF and Liberty
args.work.mkdir(parents=True, exist_ok=True)
for stale in ("clocks.txt", "ports.txt", "setup.txt", "written.sdc"):
    (args.work / stale).unlink(missing_ok=True)
environment = dict(os.environ, CHECK_OUT=str(args.work), CHECK_LIBS=" ".join(map(str, args.liberty)),
                   CHECK_NETLIST=str(args.netlist), CHECK_DESIGN=args.design, CHECK_SPEF=str(args.spef),
                   CHECK_SDC=str(args.sdc))
script = pathlib.Path(__file__).with_suffix(".tcl")
step(f"reading it in {args.sta} with {args.netlist}, {args.spef} and {len(args.liberty)} Liberty files")
log_path = args.work / "sta.log"
with log_path.open("w") as log:
    run = subprocess.run([args.sta, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                         env=environment, stdout=log, stderr=subprocess.STDOUT, text=True)
log_lines = log_path.read_text().splitlines()

# Judge the timer's messages
# Warnings while the kit's Liberty is read concern the libraries alone. From the netlist on, every message counts.
liberty_warnings = collections.Counter()
in_liberty = True
for line in log_lines:
    if line.startswith("check_sdc: Liberty read"):
        in_liberty = False
    elif re.match(r"\s*(Error|\[ERROR)", line):
        fail(f"the timer reports: {line.strip()} (log {log_path})")
    elif re.match(r"\s*(Warning|\[WARNING)", line):
        if not in_liberty:
            fail(f"the timer warns: {line.strip()} (log {log_path})")
        liberty_warnings[line.split(":")[0].strip() + " (" + line.rsplit(",", 1)[-1].strip(" .") + ")"] += 1
if run.returncode != 0 or "check_sdc: done" not in [line.split(" at ")[0] for line in log_lines]:
    fail(f"the timer stopped before the end, exit code {run.returncode} (log {log_path})")
if liberty_warnings:
    listed = ", ".join(f"{count} times {kind}" for kind, count in sorted(liberty_warnings.items()))
    results.append(f"timer: no message from the netlist, SPEF or SDC; the Liberty files gave {listed}")
else:
    results.append("timer: no warning or error")

# Compare the clocks with the mode's
clocks = {}
for line in (args.work / "clocks.txt").read_text().splitlines():
    clock, period, generated, _ = re.match(r"(\S+) (\S+) (\d) (.*)$", line).groups()
    clocks[clock] = float(period)
missing = sorted(set(expected) - set(clocks))
extra = sorted(set(clocks) - set(expected))
if missing or extra:
    fail(f"clocks differ from {args.modes}: missing {missing or 'none'}, not in the mode {extra or 'none'}")
for clock, period in expected.items():
    if period is not None and abs(clocks[clock] - float(period)) > 1e-6 * float(period):
        fail(f"{clock} has a period of {clocks[clock]:g} ps in the timer, against {period} in {args.modes}")
results.append("clocks: " + ", ".join(f"{clock} {clocks[clock]:g} ps" for clock in expected)
               + f", as {args.modes} creates them")

# Check that every port is a clock, constant, delayed, bounded or named
missing_delay = set()
section = None
for line in (args.work / "setup.txt").read_text().splitlines():
    if re.match(r"Warning: There (are|is) \d+ (input|output) ports? missing set_(input|output)_delay\.$", line):
        section = line
    elif line.startswith("  ") and section:
        missing_delay.add(line.strip())
    elif line.strip():
        fail(f"unexpected line from check_setup: {line}")
unconstrained = {}
for item in args.unconstrained:
    pattern, reason = item.split("=", 1)
    unconstrained[pattern] = [reason, 0]
kinds = collections.Counter()
for line in (args.work / "ports.txt").read_text().splitlines():
    port, direction, kind = line.rsplit(" ", 2)
    port = port.strip("{}")
    if kind == "timed" and port in missing_delay:
        if port in bounded:
            kind = "bounded"
        else:
            named = [pattern for pattern in unconstrained if fnmatch.fnmatchcase(port, pattern)]
            if not named:
                fail(f"the {direction} {port} has no delay, no clock and no bound, and is not named as unconstrained")
            unconstrained[named[0]][1] += 1
            kind = "unconstrained"
    kinds[kind] += 1
unused = [pattern for pattern, (_, used) in unconstrained.items() if not used]
if unused:
    fail(f"named as unconstrained but constrained or absent: {', '.join(unused)}")
if not kinds:
    fail("the timer listed no port")
names = {"clock": "clock sources", "constant": "constant under case analysis", "timed": "with a delay",
         "bounded": "bounded by set_max_delay", "unconstrained": "named as unconstrained"}
results.append(f"ports: {sum(kinds.values())}, " + ", ".join(f"{kinds[kind]} {names[kind]}" for kind in names
                                                             if kinds[kind]))
for pattern, (reason, used) in unconstrained.items():
    results.append(f"unconstrained: {pattern} ({used} {'port' if used == 1 else 'ports'}), {reason}")

# Compare what the timer holds with the sign-off's effective constraints
# The timer writes some objects in an order of its own, such as the derates of library cells, so compare the
# commands as a multiset.
if args.effective:
    def written_commands(path):
        written_text = path.read_text()
        return collections.Counter(written_text[words[0][0]:words[-1][1]] for _, words in commands(written_text))

    written = written_commands(args.work / "written.sdc")
    signed = written_commands(args.effective)
    if written != signed:
        extra = sorted((written - signed).elements())
        lost = sorted((signed - written).elements())
        fail(f"the timer holds {len(extra)} commands that {args.effective} lacks and lacks {len(lost)} of its "
             f"commands; first held '{extra[0][:200] if extra else 'none'}', first lacking "
             f"'{lost[0][:200] if lost else 'none'}'")
    results.append(f"written back by the timer in ns, the same {sum(signed.values())} commands as {args.effective}")

for clock in sorted(references):
    results.append(f"reference pin of the {clock} budgets: {', '.join(sorted(references[clock]))}")

args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text(f"{name}: pass\n" + "".join(f"  {line}\n" for line in results))
step("pass")
for line in results:
    print(f"  {line}")
