"""Audit measurement aid, not a check: search-time model and audit estimate of each measured run"""

import argparse
import csv
import json
import statistics

parser = argparse.ArgumentParser()
parser.add_argument("build", help="folder that holds one folder a run")
parser.add_argument("runs", nargs="+", help="the base run first, then the variants")
parser.add_argument("--passes", type=int, default=2, help="passes of the audit over the ports")
arguments = parser.parse_args()

# Ports held by case analysis in the functional mode
CONSTANT = {"scan_en", "test_mode"}


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "step":
                figures[f"step_{fields[1]}"] = fields[2:]
            else:
                figures[fields[0]] = fields[1:]
    return figures


def fit(points):
    """Least squares line through (x, y) points"""
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
    residuals = [y - (mean_y + slope * (x - mean_x)) for x, y in points]
    return mean_y - slope * mean_x, slope, max(abs(value) for value in residuals)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    print("\n".join(lines) + "\n")


runs = {}
for run in arguments.runs:
    folder = f"{arguments.build}/{run}"
    cones = json.load(open(f"{folder}/cones.json"))
    ports = {row["port"]: row for row in read_tsv(f"{folder}/ports.tsv")}
    search = read_tsv(f"{folder}/search.tsv")
    endpoints = {row["endpoint"]: int(row["paths"]) for row in read_tsv(f"{folder}/endpoints.tsv")}
    runs[run] = {"cones": cones, "ports": ports, "search": search, "figures": read_figures(f"{folder}/figures.txt"),
                 "endpoints": endpoints}

# A cut pin has no arc left and becomes an endpoint of its own, which the RTL change would not have
base_endpoints = runs[arguments.runs[0]]["endpoints"]
for data in runs.values():
    extra = [paths for name, paths in data["endpoints"].items() if name not in base_endpoints]
    data["cut_pins"] = len(extra)
    data["cut_pin_paths"] = sum(extra)
    data["real_paths"] = data["cones"]["totals"]["endpoint_paths"] - sum(extra)

def estimate(data, threads):
    """Fit the search time at one thread count to the port's cone, and estimate a pass of the audit from it"""
    points = []
    for row in data["search"]:
        if row["threads"] != threads or row["direction"] != "from" or row["port"] not in data["ports"]:
            continue
        if row["port"] in CONSTANT or row["port"] == "scan_in[1]":
            continue
        cone = data["ports"][row["port"]]
        points.append((int(cone["vertex_paths"]), float(row["second_s"])))
    floor, slope, worst = fit(points)
    small = statistics.median(time for paths, time in points if paths < 50000)

    # Take the case-analysis ports at their measured cost
    # The port after the last of them pays for the whole design's arrivals once more.
    by_port = {(row["threads"], row["port"]): row for row in data["search"] if row["direction"] == "from"}
    constant = sum(float(by_port[(threads, port)]["second_s"]) for port in CONSTANT)
    repair = float(by_port[(threads, "scan_in[1]")]["first_s"]) - float(by_port[(threads, "scan_in[1]")]["second_s"])
    constant += repair * len(CONSTANT)
    ordinary = sum(floor + slope * int(row["vertex_paths"]) for port, row in data["ports"].items() if port not in CONSTANT)
    per_pass = ordinary + constant

    # A search towards an output costs nothing and one from an output costs the floor, so both bounds are given
    outputs = data["cones"]["totals"]["output_ports"]
    from_outputs = statistics.median(float(row["second_s"]) for row in data["search"]
                                     if row["threads"] == threads and row["direction"] == "from"
                                     and row["port"] not in data["ports"])
    return {"points": len(points), "floor": floor, "slope": slope, "worst": worst, "small": small, "constant": constant,
            "per_pass": per_pass, "outputs": outputs, "from_outputs": from_outputs,
            "with_outputs": per_pass + outputs * from_outputs}


for run, data in runs.items():
    data["estimates"] = {threads: estimate(data, threads) for threads in sorted({row["threads"] for row in data["search"]})}
    data["floor"] = data["estimates"]["1"]["floor"]
    data["per_pass"] = data["estimates"]["1"]["per_pass"]

print("Search time against the paths stored in the port's fan-out cone\n")
rows = []
for run, data in runs.items():
    endpoint_paths = data["cones"]["totals"]["endpoint_paths"]
    for threads, result in data["estimates"].items():
        rows.append([run, threads, result["points"], f"{result['floor']:.3f}", f"{result['slope'] * 1e6:.3f}",
                     f"{result['worst']:.3f}", f"{result['small']:.3f}", f"{endpoint_paths:,}"])
table(["run", "threads", "ports", "floor (s)", "s per million cone paths", "worst residual (s)", "median, small cones (s)",
       "endpoint paths"], rows)

# Split the single-thread floor into a part for each endpoint and a part for each path stored at the endpoints
if len(runs) > 2:
    fixed, per_path, worst = fit([(data["cones"]["totals"]["endpoint_paths"], data["floor"]) for data in runs.values()])
    endpoints = runs[arguments.runs[0]]["cones"]["totals"]["endpoints"]
    print(f"Floor at one thread over the runs: {fixed:.3f} s fixed ({fixed / endpoints * 1e6:.1f} us for each of "
          f"{endpoints:,} endpoints) and {per_path * 1e6:.3f} us for each path stored at the endpoints, "
          f"worst residual {worst:.3f} s\n")

print(f"Estimated audit, {arguments.passes} passes over the ports\n")
rows = []
for run, data in runs.items():
    for threads, result in data["estimates"].items():
        count = len(data["ports"])
        rows.append([run, threads, count, f"{result['per_pass'] / count:.2f}", f"{result['per_pass'] / 60:.0f}",
                     f"{arguments.passes * result['per_pass'] / 3600:.2f}", f"{result['constant']:.0f}", result["outputs"],
                     f"{result['from_outputs']:.2f}", f"{result['with_outputs'] / 60:.0f}",
                     f"{arguments.passes * result['with_outputs'] / 3600:.2f}"])
table(["run", "threads", "input ports", "s per port", "minutes a pass", f"hours for {arguments.passes} passes",
       "case-analysis ports (s)", "output ports", "s per output, from", "minutes a pass, outputs too",
       f"hours for {arguments.passes} passes, outputs too"], rows)

# Compare the runs
print("Runs side by side\n")
base = arguments.runs[0]
rows = []
for run, data in runs.items():
    totals = data["cones"]["totals"]
    figures = data["figures"]
    by_port = {(row["threads"], row["port"]): row for row in data["search"] if row["direction"] == "from"}
    rows.append([run, figures.get("cuts", ["0"])[0], f"{data['real_paths']:,}", f"{data['cut_pin_paths']:,}",
                 f"{totals['paths']:,}", f"{totals['endpoint_registers']:,}",
                 f"{data['real_paths'] / runs[base]['real_paths']:.2f}",
                 by_port[("1", "ev0_addr[27]")]["second_s"], by_port[("1", "ev0_valid")]["second_s"],
                 by_port[("1", "mcw_ready")]["second_s"], by_port[("1", "scan_en")]["second_s"],
                 f"{data['per_pass'] / runs[base]['per_pass']:.2f}",
                 f"{int(figures['step_timed'][3]) / 1e6:.2f}", figures["setup_wns_ps"][0]])
table(["run", "cuts", "endpoint paths", "at cut pins", "all paths", "endpoint register fan-ins", "share", "ev0_addr[27] (s)",
       "ev0_valid (s)", "mcw_ready (s)", "scan_en (s)", "pass share", "RSS timed (GB)", "setup WNS (ps)"], rows)

# Sample ports of every run
print("Sample ports: cone of the base netlist, seconds of the second search\n")
rows = []
base_data = runs[base]
for row in base_data["search"]:
    if row["threads"] != "1":
        continue
    cone = base_data["ports"].get(row["port"])
    three = next((other["second_s"] for other in base_data["search"]
                  if other["threads"] != "1" and other["port"] == row["port"] and other["direction"] == row["direction"]), "")
    times = []
    for run in arguments.runs[1:]:
        times.append(next(other["second_s"] for other in runs[run]["search"]
                          if other["threads"] == "1" and other["port"] == row["port"] and other["direction"] == row["direction"]))
    rows.append([row["interface"], row["port"], row["direction"], cone["endpoints"] if cone else "",
                 f"{int(cone['endpoint_paths']):,}" if cone else "", f"{int(cone['vertex_paths']):,}" if cone else "",
                 row["second_s"], three] + times)
table(["interface", "port", "search", "endpoints", "endpoint paths", "cone paths", "1 thread", "3 threads"]
      + arguments.runs[1:], rows)

# Stored paths by the endpoint's unit in every run
print("Stored paths at the endpoints by unit\n")
units = sorted(base_data["cones"]["by_unit"], key=lambda unit: -base_data["cones"]["by_unit"][unit]["paths"])[:10]
rows = []
for unit in units:
    entry = base_data["cones"]["by_unit"][unit]
    rows.append([unit, entry["endpoints"], f"{entry['paths']:,}", f"{entry['paths'] / entry['endpoints']:.0f}",
                 f"{entry['registers'] / entry['endpoints']:.0f}", f"{entry['kept_pins'] / entry['endpoints']:.0f}"]
                + [f"{runs[run]['cones']['by_unit'].get(unit, {'paths': 0})['paths']:,}" for run in arguments.runs[1:]])
table(["unit", "endpoints", "paths", "per endpoint", "registers in fan-in", "registers kept"] + arguments.runs[1:], rows)

# Families and launching units of the base netlist
print("Endpoint families with the most stored paths, base netlist\n")
families = base_data["cones"]["by_family"]
total = base_data["cones"]["totals"]["endpoint_paths"]
rows = []
for family in sorted(families, key=lambda name: -families[name]["paths"])[:14]:
    entry = families[family]
    rows.append([family, entry["endpoints"], f"{entry['paths']:,}", f"{100 * entry['paths'] / total:.1f}",
                 f"{entry['registers'] / entry['endpoints']:.0f}", f"{entry['kept_pins'] / entry['endpoints']:.0f}"])
table(["family", "endpoints", "paths", "share (%)", "registers in fan-in", "registers kept"], rows)

print("Launching units, counted once for each endpoint that they reach, base netlist\n")
launch = base_data["cones"]["launch_unit"]
kept = base_data["cones"]["kept_unit"]
launch_total = sum(launch.values())
rows = [[unit, f"{count:,}", f"{100 * count / launch_total:.1f}", f"{kept.get(unit, 0):,}"]
        for unit, count in sorted(launch.items(), key=lambda item: -item[1])[:10]]
table(["unit", "register fan-ins", "share (%)", "kept"], rows)

# Launching families of the widest endpoint families, base netlist
print("Launching registers for each endpoint of the widest families, base netlist\n")
pairs = read_tsv(f"{arguments.build}/{base}/pairs.tsv")
for family in ["u_bank*/req_data[*]", "u_ingress0.head_data[*]/D", "u_tracker.g_lookup[*].match_q[*]/D", "u_rmw.s1_data[*]/D"]:
    count = families[family]["endpoints"]
    rows = [[row["launching_family"], f"{int(row['registers']) / count:.1f}"]
            for row in pairs if row["endpoint_family"] == family][:12]
    print(family)
    table(["launching family", "registers per endpoint"], rows)
