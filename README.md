# Garmisch-WBM

Garmisch-WBM is the partial-line writeback merger of a server memory-side
cache, one instance per DDR5 channel. It takes 64-byte evictions with byte
masks from two mesh channels, merges partial lines in four merge banks of
128 lines each with SEC-DED per 64-bit word, and writes lines to the memory
controller as plain writes or as ECC read-modify-writes. The design targets
ASAP7 at 1.1 GHz with staggered-clock scan. It has two levels: the top
`garmisch_wbm` and the merge bank `merge_bank`, a hardened partition placed
four times, with 62 SRAM macros in all.

![Placed top level with its four merge banks](runs/garmisch_wbm_placed.png)

The design is **not signed off**. Both levels are synthesized with clock
gates and placed with scan flops stitched into eight chains per level;
clock trees, routing, GDS and a whole sign-off run are still to come.
Every open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at width 8, read latency 20 | 1.0 eviction per cycle | 0.946 (open) | bench `workload`, commit ec2177c |
| Rate at read latency 4 and 60 | at least 980; 48 / (L + 18) within 10% | pass; 0.598 against 0.615 | bench `latency`, commit eb77aec |
| Bench runs | 12 pass | 12 pass | `make function-garmisch_wbm` |
| Mutants caught, top | 85% of 30, 70% of 20 control | 83% (open), control pass | `make function-garmisch_wbm`, commit eb77aec |
| Mutants caught, bank | 85% of 30, 70% of 20 control | pass | `make function-merge_bank` |
| Bank cells | 25,000 planned, at most 75,000 | 27,576 with 1,037 clock gates | `merge_bank-synth-2` |
| Top cells | 17,000 planned, at most 51,000 | 66,857 with 1,958 clock gates (open) | `garmisch_wbm-synth-8` |
| Bank utilization | 53% | 54.0% in 136.1 um square | `merge_bank-place-2` |
| Bank placed setup slack at SS | better than -45 ps | +9.5 ps, ideal clocks | `merge_bank-place-2` |
| Top placed setup slack at SS | better than -45 ps | 0.0 ps, ideal clocks, trial bank views | `garmisch_wbm-place-10` |
| SLVT share | at most 32% | 6.2% (bank) | `merge_bank-place-1` |
| Scan chains | 8 per level, within 10% | bank 8 x 1,350, top 8 x 2,582 to 2,583 | `merge_bank-place-2`, `garmisch_wbm-place-10` |
| Four-state reset run | no control output unknown | pass | `make xcheck` |
| Protocol models | no error, broken variants fail | pass | `make model` |

The run names refer to `runs/runs.csv` and the records beside it. Figures
that involve the SRAM macros rest on their typical-only Liberty and are
estimates, and the top's placement uses bank views written from the placed,
unrouted bank.

## Using the repository

You need the installed tools listed in `tools/README.rst`, the ASAP7 kit
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off. The test command is:

    make ci

It runs the document check, the sign-off's function checks of both levels
(`signoff run ... --only lock,design,bench,mutants`), the four-state reset
run, the bank's flow through placement with its floorplan and scan check,
the equivalence check of the placed bank against the RTL, and the early
sign-off of both levels (the top's on its synthesized netlist). It takes
about 30 minutes on four threads, most of it in the top's mutants and its
early check. `make help` lists the other targets. `make model`
runs the protocol models, outside CI, and needs Debian's `rumur`.

| Folder | Contents |
|---|---|
| `doc/` | the specification: plan, interface, partition, integration notes, protocol models, review table |
| `rtl/`, `macros/` | RTL, one module per file, and behavioural SRAM models |
| `model/`, `tb/` | reference model and testbench |
| `protocol/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout stages by level and the project's own checks |
| `tools/` | everything that names the tools: synthesis script, command lines, versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits and the open items |
| `runs/` | run table, run records and layout pictures |

## Known limitations

- The 16-entry ordering tracker sets the sustained rate. One eviction per
  cycle is not reached at a 20-cycle read latency, and a typical DDR5 row
  miss of about 55 cycles gives about two thirds of it.
- The top is far larger than planned, mostly because the 16 RMW slots hold
  whole lines in flip-flops.
- Tag rows carry no check bits.
