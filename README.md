# Garmisch-WBM

Garmisch-WBM is the partial-line writeback merger of a server memory-side
cache, one instance per DDR5 channel. It takes 64-byte evictions with byte
masks from two mesh channels, merges partial lines in four merge banks of
128 lines each with SEC-DED per 64-bit word, and writes lines to the memory
controller as plain writes or as ECC read-modify-writes. The design targets
ASAP7 at 1.1 GHz with staggered-clock scan. It has two levels: the top
`garmisch_wbm` and the merge bank `merge_bank`, a hardened partition placed
four times, with 62 SRAM macros in all.

![Routed top level with its four merge banks](runs/garmisch_wbm_routed.png)

The design is **not signed off**. The merge bank passes its whole sign-off
(`SIGNOFF PASS`, run `merge_bank-signoff-6`). The top has reached GDS with a
closed route (0 router violations, `garmisch_wbm-route-7`) and passed DRC on
an earlier layout (`garmisch_wbm-drc-1`), but its sign-off timing misses
setup by 66.5 ps at SS and shift-mode hold by 75.2 ps at the bank chains'
scan inputs (`garmisch_wbm-timing-2`, on the layout before the present power
grid), and its static drop is 2.77% (`garmisch_wbm-ir-3`). Every miss stands
in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at width 8, read latency 20 | 1.0 eviction per cycle | 0.946 (open) | bench `workload`, commit ec2177c |
| Rate at read latency 4 and 60 | at least 980; 48 / (L + 18) within 10% | pass; 0.598 against 0.615 | bench `latency`, commit eb77aec |
| Bench runs | 12 pass | 12 pass, 1.55 s together | `make function-garmisch_wbm`, commit 28f0288 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 87% (26 of 30), 90% control | `make function-garmisch_wbm`, commit 75db689 |
| Mutants caught, bank | 85% of 30, 70% of 20 control | pass | `merge_bank-signoff-6` |
| Coverage, lines and branches | 90% | top 99.8% and 99.5%, bank 100% and 99.4% | `make function-*`, commit 28f0288 |
| Bank cells | 25,000 planned, at most 75,000 | 27,572 with 1,037 clock gates | `merge_bank-route-6` |
| Top cells | 17,000 planned, at most 51,000 | 67,081 with clock gates (open) | `garmisch_wbm-synth-9` |
| Bank utilization | 53% | 53.8% placed in 136.1 um square | `merge_bank-route-6` |
| Bank setup and hold at sign-off | met at SS and FF | +4.5 ps setup, +8.4 ps hold | `merge_bank-signoff-6` |
| Bank static drop | 0.8% of the supply | pass (VDD and VSS, func and shift) | `merge_bank-signoff-6` |
| Bank power at SS | | 84.7 mW func, 12.0 mW shift | `merge_bank-signoff-6` |
| Bank routing, DRC, LVS | clean | pass | `merge_bank-signoff-6` |
| Top sign-off | PASS | FAIL on the third pass: setup -66.5 ps at SS, shift hold -75.2 ps at 27 scan inputs, 19 slew pins, 39 ports without a buffer, timing audit without verdict. Static drop 2.77% on the grid of `garmisch_wbm-final-4`, each bump fed over its 16 um pad. On the second pass: DRC, LVS, gate-level runs, equivalence and power pass | `garmisch_wbm-timing-2`, `garmisch_wbm-ir-3`; `garmisch_wbm-drc-1`, `garmisch_wbm-signoff-2` |
| Scan chains | 8 per level, within 10% | bank 8 x 1,350, top 8 x 2,582 to 2,583 | `merge_bank-place-2`, `garmisch_wbm-place-10` |
| Scan shift through every chain | no mismatch at SS and FF | pass on the routed netlists of both levels, 246,434 scan_out bits at each corner | `make scan-shift` on the netlists of `garmisch_wbm-timing-2` |
| Stagger spacing | 0.8 ns at SS and FF | 1.36 ns at SS, 0.81 ns at FF | `make own-checks` on the database of `garmisch_wbm-cts-6` |
| SLVT share | at most 32% | bank 4.0%, top 15.0%, all 8.3% | `make own-checks` |
| Four-state reset run | no control output unknown | pass | `make xcheck` |
| Protocol models | no error, broken variants fail | pass | `make model` |

The run names refer to `runs/runs.csv` and the records beside it. Figures
that involve the SRAM macros rest on their typical-only Liberty and are
estimates.

## Using the repository

You need the installed tools listed in `tools/README.rst`, the ASAP7 kit
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off. The test command is:

    make ci

It runs the document check, the sign-off's function checks of both levels
(`signoff run ... --only lock,design,bench,coverage,mutants`), the four-state reset
run, the bank's flow through placement with its floorplan and scan check,
the equivalence check of the placed bank against the RTL, and the early
sign-off of both levels (the top's on its synthesized netlist). It takes
about 30 minutes on four threads, most of it in the top's mutants and its
early check. `make help` lists the other targets. `make signoff` builds
both levels to GDS with their hand-off views, runs the whole sign-off of
each level and its shift variant, then the scan shift simulation and the
project's own checks (flat timing, skew and insertion, stagger spacing,
SLVT share, utilization, chain lengths). `make model`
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

- The top's route closes, but its sign-off timing does not: a bank's offer
  passes the ordering tracker's compare and returns as its grant in the
  same cycle, which bank 0 at the far end misses by 66.5 ps at SS, and the
  scan inputs of the bank chains miss shift hold by up to 75.2 ps
  (`runs/garmisch_wbm_third_pass.rst`). The same compare makes the timer's
  audit too slow to give a verdict.

- The 16-entry ordering tracker sets the sustained rate. One eviction per
  cycle is not reached at a 20-cycle read latency, and a typical DDR5 row
  miss of about 55 cycles gives about two thirds of it.
- The top is far larger than planned, mostly because the 16 RMW slots hold
  whole lines in flip-flops.
- Tag rows carry no check bits.
