#!/usr/bin/env python3
# Hand-off folder and its manifest

import argparse
import datetime
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Copy a level's hand-off files into its folder and write the manifest")
parser.add_argument("--design", required=True)
parser.add_argument("--folder", required=True, type=pathlib.Path)
parser.add_argument("--layout", required=True, type=pathlib.Path, help="final DEF of the layout run")
parser.add_argument("--layout-gds", required=True, type=pathlib.Path)
parser.add_argument("--layout-run", default="", help="name of the layout run in runs/runs.csv")
parser.add_argument("--layout-commit", default="", help="commit of the layout run, or the file that its stage wrote")
parser.add_argument("--signoff", required=True, type=pathlib.Path, help="whole sign-off run of the layout")
parser.add_argument("--signoff-run", default="", help="name of the sign-off run in runs/runs.csv")
parser.add_argument("--copy", action="append", default=[], metavar="KIND:NAME=SOURCE",
                    help="file to hand off; KIND is layout, signoff, views, repository, generated or resolved")
parser.add_argument("--sdc-check", type=pathlib.Path,
                    help="report of flow/lib/check_sdc.py, which must pass every resolved SDC")
parser.add_argument("--layout-read", nargs="*", default=[], type=pathlib.Path,
                    help="views that the layout must have been built with")
parser.add_argument("--digests", type=pathlib.Path, help="stage digests of the layout build")
parser.add_argument("--signoff-read", nargs="*", default=[], type=pathlib.Path,
                    help="views that the sign-off run must have read")
parser.add_argument("--gds-cells", type=pathlib.Path, help="report of flow/lib/gds_cells.py on the handed-off GDS")
parser.add_argument("--note", action="append", default=[])
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff {args.design}: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# Read the sign-off run and check that it judged this layout
report_path = args.signoff / "report.json"
if not report_path.exists():
    fail(f"no sign-off run in {args.signoff}; run the level's whole sign-off first")
report = json.loads(report_path.read_text())
not_run = report.get("not_run", [])
inputs = set(report.get("inputs", {}).values())
layout_sha = sha256(args.layout)
gds_sha = sha256(args.layout_gds)
if layout_sha not in inputs:
    fail(f"the sign-off run in {args.signoff} did not judge {args.layout}")
if gds_sha not in inputs and not not_run:
    fail(f"the sign-off run in {args.signoff} did not judge {args.layout_gds}")
verdict = report["verdict"]
if not_run:
    verdict += f" (a partial run of {', '.join(report.get('checks', {}))} alone"
    verdict += ")" if gds_sha in inputs else "; it did not read the GDS)"
print(f"handoff {args.design}: sign-off run {report['name']}, {verdict}, judged {args.layout}")

# Check that the layout was built with the views it names
if args.layout_read:
    if not args.digests or not args.digests.is_dir():
        fail("the layout's stage digests are needed to check the views it read")
    read = set()
    for digest in args.digests.iterdir():
        read |= {line.split()[0] for line in digest.read_text().splitlines() if len(line.split()) == 2}
    for path in args.layout_read:
        if sha256(path) not in read:
            fail(f"{path} is not the file that the layout's stages read")
    print(f"handoff {args.design}: the layout was built with {', '.join(map(str, args.layout_read))}")

# Check that the sign-off run read the views it names
# A partial run may not have read every view, which the manifest then says.
unread = []
for path in args.signoff_read:
    if sha256(path) in inputs:
        continue
    if not_run and not any(pathlib.Path(key).name == path.name for key in report.get("inputs", {})):
        unread.append(path.name)
        continue
    fail(f"{path} is not the file that the sign-off run read")
if args.signoff_read:
    read_views = [str(path) for path in args.signoff_read if path.name not in unread]
    print(f"handoff {args.design}: the sign-off run read {', '.join(read_views)}")

# Check that each resolved SDC comes from this sign-off run's present constraints and passed its check
resolved_origins = {}
checked = set()
if args.sdc_check:
    checked = {line.split(":")[0] for line in args.sdc_check.read_text().splitlines() if line.endswith(": pass")}
for item in args.copy:
    kind, rest = item.split(":", 1)
    if kind != "resolved":
        continue
    name, source = rest.split("=", 1)
    header = pathlib.Path(source).read_text()[:2000]
    found = re.search(r"^# (\S+/timing/\S+/effective\.sdc) \(sha256 ([0-9a-f]+)\)\.$", header, re.M)
    if not found:
        fail(f"{source} does not name the effective constraints it was restated from")
    effective = pathlib.Path(found.group(1))
    if effective.resolve().parents[3] != args.signoff.resolve():
        fail(f"{source} was restated from {effective}, not from the sign-off run in {args.signoff}")
    if not effective.is_file() or sha256(effective) != found.group(2):
        fail(f"{source} is older than {effective}; restate it again")
    if pathlib.Path(source).name not in checked:
        fail(f"{source} has no passing check in {args.sdc_check}")
    resolved_origins[name] = str(effective)
if args.sdc_check:
    args.copy.append(f"check:{args.design}_sdc_check.txt={args.sdc_check}")

# Copy the files, with the old manifest removed first so that a folder left half written has none
args.folder.mkdir(parents=True, exist_ok=True)
(args.folder / "manifest.txt").unlink(missing_ok=True)
entries = []
for item in args.copy:
    kind, rest = item.split(":", 1)
    name, source = rest.split("=", 1)
    source = pathlib.Path(source)
    if not source.is_file():
        fail(f"missing {source}")
    target = args.folder / name
    target.parent.mkdir(parents=True, exist_ok=True)
    digest = sha256(source)

    # Replace a changed file whole, so that a run reading the folder meanwhile never sees it half written
    if source.resolve() != target.resolve() and not (target.is_file() and sha256(target) == digest):
        partial = target.with_name(target.name + ".partial")
        shutil.copyfile(source, partial)
        partial.replace(target)
    entries.append((name, target.stat().st_size, digest, kind, str(source)))
    print(f"handoff {args.design}: {name} from {source}")

# Describe the layouts that the GDS lacks
gds_lines = []
if args.gds_cells:
    empty = []
    blocks = []
    for line in args.gds_cells.read_text().splitlines():
        words = line.split()
        if words[0] == "empty":
            empty.append(f"{words[1]} ({words[2]} placements, in {words[3].replace(',', ' and ')})")
        elif words[0] == "drawn" and not any(words[1].startswith(prefix) for prefix in ("VIA_", "FILLER", "DECAP",
                                                                                     "TAPCELL")) \
                and "_ASAP7_" not in words[1]:
            blocks.append(f"{words[1]} ({words[2]} placements)")
    if blocks:
        gds_lines.append(f"The GDS holds the layout of {', '.join(blocks)}.")
    if empty:
        gds_lines.append("These cells are empty in the GDS, because the kit's SRAMs have no layout: "
                         f"{', '.join(empty)}.")
    else:
        gds_lines.append("No cell of the GDS is empty.")

# Name the runs and commits
head = git("rev-parse", "--short=7", "HEAD")
dirty = git("status", "--porcelain", "--untracked-files=no")
commit = head + (" with uncommitted changes" if dirty else "")
layout_commit = args.layout_commit
if pathlib.Path(layout_commit).is_file():
    layout_commit = pathlib.Path(layout_commit).read_text().strip()
elif "/" in layout_commit:
    layout_commit = ""
layout_commit = layout_commit or "not recorded"
layout_run = args.layout_run or f"the build of {args.layout.parent}"

# Tell which corners' SPEF are the same extraction
spefs = sorted(entry for entry in entries if entry[0].endswith(".spef"))
spef_line = ""
if spefs:
    if len({entry[2] for entry in spefs}) == 1:
        spef_line = (f"The SPEF files of every corner ({', '.join(entry[0] for entry in spefs)}) are the sign-off "
                     "run's own extraction and are identical, because the kit's extraction rules have one RC corner.")
    else:
        spef_line = "The SPEF files of the corners are the sign-off run's own extraction, one for each corner."

lines = [f"Hand-off of {args.design}",
         "",
         f"Written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC at commit {commit}",
         f"Layout      {layout_run}, built at commit {layout_commit}",
         f"            {args.layout} sha256 {layout_sha}",
         f"            {args.layout_gds} sha256 {gds_sha}",
         f"Sign-off    {args.signoff_run or report['name']}, {verdict}, run in {args.signoff}",
         ""]
unread_line = f"The partial sign-off run did not read {', '.join(unread)}." if unread else ""
notes = [line for line in gds_lines + [spef_line, unread_line] + args.note if line]
if notes:
    lines.append("Notes")
    lines.extend(f"- {note}" for note in notes)
    lines.append("")
lines.append("Files (name, bytes, sha256, source: where it was copied from)")
for name, size, digest, kind, source in entries:
    origin = {"layout": f"layout run, {source}", "signoff": f"sign-off run {args.signoff_run or report['name']}, {source}",
              "views": f"layout run, {source}", "repository": f"repository at commit {commit}, {source}",
              "generated": f"written from the layout run's DEF, {source}",
              "resolved": f"restated in ps by flow/lib/resolve_sdc.py from the effective constraints of sign-off run "
                          f"{args.signoff_run or report['name']}, {resolved_origins.get(name)}",
              "check": f"written by flow/lib/check_sdc.py on the resolved SDCs, {source}"}[kind]
    lines.append(f"{name} {size} {digest} {origin}")
(args.folder / "manifest.txt").write_text("\n".join(lines) + "\n")
print(f"handoff {args.design}: {len(entries)} files and manifest.txt in {args.folder}")
