#!/usr/bin/env python3
# Resolved hand-off SDC

import argparse
import decimal
import hashlib
import pathlib
import re
import sys

from sdc_words import SdcSyntaxError, commands

parser = argparse.ArgumentParser(
    description="Restate the sign-off's effective constraints of one mode and corner in the Liberty units")
parser.add_argument("effective", type=pathlib.Path, help="timing/MODE/CORNER/effective.sdc of a sign-off run")
parser.add_argument("--design", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--run", default="", type=str.strip, help="name of the sign-off run in runs/runs.csv")
parser.add_argument("--reasons", required=True, help="repository SDC that gives the reasons for the exceptions")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

# The sign-off writes its effective constraints in ns and fF, and the ASAP7 Liberty is in ps and fF.
TIME_SCALE = decimal.Decimal(1000)

# Options of each command that write_sdc emits
# An entry maps an option to the kind of value it takes: flag, object, name, time or count. The key None gives the
# kind of the command's bare numbers, and any other bare word is an object. A command or option missing here stops the restatement, so nothing passes unread.
COMMANDS = {
    "current_design": {},
    "create_clock": {"-name": "name", "-period": "time", "-waveform": "times", "-add": "flag"},
    "create_generated_clock": {"-name": "name", "-source": "object", "-master_clock": "object",
                               "-divide_by": "count", "-multiply_by": "count", "-duty_cycle": "count",
                               "-edges": "counts", "-edge_shift": "times", "-invert": "flag",
                               "-combinational": "flag", "-add": "flag"},
    "set_clock_uncertainty": {"-setup": "flag", "-hold": "flag", "-from": "object", "-to": "object",
                              "-rise_from": "object", "-fall_from": "object", "-rise_to": "object",
                              "-fall_to": "object", None: "time"},
    "set_propagated_clock": {},
    "set_input_delay": {"-clock": "object", "-clock_fall": "flag", "-min": "flag", "-max": "flag", "-rise": "flag",
                        "-fall": "flag", "-add_delay": "flag", "-reference_pin": "object",
                        "-network_latency_included": "flag", "-source_latency_included": "flag", None: "time"},
    "set_max_delay": {"-ignore_clock_latency": "flag", "-rise": "flag", "-fall": "flag", "-from": "object",
                      "-to": "object", "-through": "object", "-rise_from": "object", "-fall_from": "object",
                      "-rise_to": "object", "-fall_to": "object", "-rise_through": "object",
                      "-fall_through": "object", None: "time"},
    "set_false_path": {"-setup": "flag", "-hold": "flag", "-rise": "flag", "-fall": "flag", "-from": "object",
                       "-to": "object", "-through": "object", "-rise_from": "object", "-fall_from": "object",
                       "-rise_to": "object", "-fall_to": "object", "-rise_through": "object",
                       "-fall_through": "object"},
    "set_multicycle_path": {"-setup": "flag", "-hold": "flag", "-start": "flag", "-end": "flag", "-rise": "flag",
                            "-fall": "flag", "-from": "object", "-to": "object", "-through": "object",
                            "-rise_from": "object", "-fall_from": "object", "-rise_to": "object",
                            "-fall_to": "object", "-rise_through": "object", "-fall_through": "object",
                            None: "count"},
    "set_case_analysis": {None: "count"},
    "set_timing_derate": {"-early": "flag", "-late": "flag", "-rise": "flag", "-fall": "flag", "-clock": "flag",
                          "-data": "flag", "-cell_delay": "flag", "-cell_check": "flag", "-net_delay": "flag",
                          None: "count"},
    "set_driving_cell": {"-lib_cell": "name", "-library": "name", "-pin": "name", "-from_pin": "name",
                         "-input_transition_rise": "time", "-input_transition_fall": "time", "-rise": "flag",
                         "-fall": "flag", "-min": "flag", "-max": "flag"},
    "set_load": {"-pin_load": "flag", "-wire_load": "flag", "-subtract_pin_load": "flag", "-min": "flag",
                 "-max": "flag", "-rise": "flag", "-fall": "flag", None: "capacitance"},
}
COMMANDS["set_output_delay"] = COMMANDS["set_input_delay"]
COMMANDS["set_min_delay"] = COMMANDS["set_max_delay"]
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def fail(message):
    sys.exit(f"resolve_sdc {args.out.name}: {message}")


def scaled(word, scale):
    if not NUMBER.match(word):
        fail(f"'{word}' is not a number")
    value = (decimal.Decimal(word) * scale).normalize()
    return f"{value:f}"


# Restate every time value and keep everything else as written
source = args.effective.read_text()
edits = []
counts = {}
try:
    parsed = list(commands(source))
except SdcSyntaxError as error:
    fail(str(error))
for line, words in parsed:
    name = words[0][2]
    if name not in COMMANDS:
        fail(f"line {line}: no rule for the command {name}")
    options = COMMANDS[name]
    counts[name] = counts.get(name, 0) + 1
    index = 1
    while index < len(words):
        begin, end, word = words[index]
        if word.startswith("-") and not NUMBER.match(word):
            if word not in options:
                fail(f"line {line}: no rule for {name} {word}")
            kind = options[word]
            if kind != "flag":
                index += 1
                if index == len(words):
                    fail(f"line {line}: {name} {word} has no value")
                begin, end, word = words[index]
        elif NUMBER.match(word):
            if None not in options:
                fail(f"line {line}: {name} takes no number '{word}'")
            kind = options[None]
        else:
            kind = "object"
        if kind == "time":
            edits.append((begin, end, scaled(word, TIME_SCALE)))
        elif kind == "times":
            values = word.strip("{}").split()
            edits.append((begin, end, "{" + " ".join(scaled(value, TIME_SCALE) for value in values) + "}"))
        elif kind in ("count", "capacitance") and not word.startswith("["):
            scaled(word, 1)
        index += 1

if "create_clock" not in counts:
    fail(f"{args.effective} creates no clock")
resolved = []
last = 0
for begin, end, word in edits:
    resolved.append(source[last:begin])
    resolved.append(word)
    last = end
resolved.append(source[last:])

digest = hashlib.sha256(args.effective.read_bytes()).hexdigest()
header = [
    f"# {args.design}, {args.mode} mode, {args.corner} corner",
    f"# Written by flow/lib/resolve_sdc.py from the effective constraints of the sign-off run {args.run}".rstrip() + ",",
    f"# {args.effective} (sha256 {digest}).",
    "# Every time is in ps and every capacitance in fF, the units of the ASAP7 Liberty. The port budgets refer to",
    "# the clock arrival at the register clock pin named by -reference_pin, which the sign-off chose at this corner.",
    f"# The reason for each exception is given in {args.reasons} and the files it sources.",
    "set_units -time ps -capacitance fF",
    "",
]
args.out.parent.mkdir(parents=True, exist_ok=True)
partial = args.out.with_name(args.out.name + ".partial")
partial.write_text("\n".join(header) + "".join(resolved))
partial.replace(args.out)
summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
print(f"resolve_sdc {args.out.name}: {len(edits)} times restated in ps; {summary}")
