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
(`SIGNOFF PASS`, run `merge_bank-signoff-7` on commit d303899). The top reaches GDS with a
closed route and has had a whole sign-off run in every mode
(`garmisch_wbm-signoff-3`, commit 67fe3aa). It misses setup by 152.3 ps at
SS, on a bank's offer that crosses the die to the ordering tracker and
returns as its grant in the same cycle, shift hold by 10.1 ps at FF on six
scan hops, and static drop at 2.77% of the supply, and the timer's audit
still gives no verdict within its hour. Every miss stands in
`signoff/pending` and in `runs/garmisch_wbm_fourth_pass.rst`. The RTL is
frozen at commit b3b908c (see the plan's RTL freeze section).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at width 8, read latency 20 | 1.0 eviction per cycle | 0.946 (open) | bench `workload`, commit ec2177c |
| Rate at read latency 4 and 60 | at least 980; 48 / (L + 18) within 10% | pass; 0.598 against 0.615 | bench `latency`, commit eb77aec |
| Bench runs | 12 pass | 12 pass | `make function-garmisch_wbm`, commit d303899 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 87% (26 of 30), 90% control | `make function-garmisch_wbm`, commit d303899 |
| Mutants caught, bank | 85% of 30, 70% of 20 control | pass | `merge_bank-signoff-7` |
| Coverage, lines and branches | 90% | top 99.7% and 99.3%, bank 100% and 99.4% | `make function-*`, commit d303899 |
| Bank cells | 25,000 planned, at most 75,000 | 27,572 with 1,037 clock gates | `merge_bank-route-6` |
| Top cells | 17,000 planned, at most 51,000 | 71,575 with clock gates, 70,904 at sign-off (open) | `garmisch_wbm-synth-10`, `garmisch_wbm-signoff-3` |
| Bank utilization | 53% | 53.8% placed in 136.1 um square | `merge_bank-route-6` |
| Bank setup and hold at sign-off | met at SS and FF | +4.5 ps setup, +8.4 ps hold | `merge_bank-signoff-7` |
| Bank static drop | 0.8% of the supply | pass (VDD and VSS, func and shift) | `merge_bank-signoff-7`, and the shift variant run |
| Bank power at SS | | 84.7 mW func, 12.0 mW shift | `merge_bank-signoff-7`; shift from the bank's shift variant run of the same layout |
| Bank routing, DRC, LVS | clean | pass | `merge_bank-signoff-7` |
| Top sign-off | PASS | FAIL, 19 groups pass (DRC, LVS, gate-level runs, equivalence, power, mutants and coverage among them): setup -152.3 ps at SS, shift hold -10.1 ps at FF, drop 2.77%, timing audit without verdict; the levels and record items fail on how the run was made (see the record) | `garmisch_wbm-signoff-3` |
| Scan chains | 8 per level, within 10% | bank 8 x 1,350, top 8 x 2,592 to 2,593 | `make own-checks` on `garmisch_wbm-final-7` |
| Scan shift through every chain | no mismatch at SS and FF | pass on the routed netlists of both levels, 247,557 scan_out bits at each corner | `make scan-shift` on the netlists of `garmisch_wbm-signoff-3` |
| Stagger spacing | 0.8 ns at SS and FF | 1.58 ns at SS, 0.95 ns at FF | `make own-checks` on `garmisch_wbm-final-7` |
| Flat timing, both levels | met in every mode at SS and FF | setup -179.6 ps at SS, hold -29.2 ps at FF in func and capture, -10.0 ps in shift (open) | `make own-checks` on `garmisch_wbm-final-7` |
| Core clock insertion and skew | 600 ps at SS, 100 ps | latest 607.6 ps; 560.9 ps over all registers, with the divider and capture flops on the port's net at 46.7 ps (open) | `make own-checks` on `garmisch_wbm-final-7` |
| SLVT share | at most 32% | bank 5.8%, top 19.8%, all 12.1% | `make own-checks` on `garmisch_wbm-final-7` |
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

- The top's route closes, but its sign-off timing does not: bank 0's offer
  crosses the die to the ordering tracker and the arbiter and returns as
  its grant in the same cycle, which misses by 152.3 ps at SS. A copy of
  the tracker's entries beside each bank took this to -94.1 ps on a trial
  layout, but it waits for a test that holds a head at every tracker entry
  (`runs/garmisch_wbm_fourth_pass.rst`).
- The far bank's feed still sets the core clock's insertion. Flat timing
  puts bank 3's registers at 587 to 608 ps at SS, over the 600 ps limit,
  and 65 ps after bank 0's, and the top's registers at 481 to 519 ps (the divider's and capture
  controller's flops, on the clock port's net, at 47 ps), so
  skew, insertion and flat timing (setup -179.6 ps at SS, hold -29.2 ps
  at FF) fail in `make own-checks`.
- The timer's audit of the top does not finish within its hour, so its
  SDC, exception, clock and constraint items have no verdict.
- Static drop is 2.77% against 1.6%, mostly in each bank's M7 supply pin
  and the top's M8 mesh near it.
- The surviving mutants of the bench are listed in the fourth pass's
  record.

- The 16-entry ordering tracker sets the sustained rate. One eviction per
  cycle is not reached at a 20-cycle read latency, and a typical DDR5 row
  miss of about 55 cycles gives about two thirds of it.
- The top is far larger than planned, mostly because the 16 RMW slots hold
  whole lines in flip-flops.
- Tag rows carry no check bits.
