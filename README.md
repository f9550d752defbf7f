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
(`SIGNOFF PASS`, run `merge_bank-signoff-7` on commit d303899). The top's
whole sign-off in every mode ended `SIGNOFF OPEN`, every miss under a
pending row (`garmisch_wbm-signoff-5`, commit 9d3152b, layout
`garmisch_wbm-final-7`). Since then the bank's views are timed with their
wires, each bank's offer is compared with a copy of the tracker's entries
beside the bank, and a hold ECO closes the routed top. The present layout
(`garmisch_wbm-final-11`, commit ed3a699) misses setup by 54.0 ps at SS and
meets hold in every mode and corner (`garmisch_wbm-timing-10`); static drop
is 2.77% of the supply against 1.6%, and the timer's audit still gives no
verdict within its hour. The bank's short supply pins and the top's denser
straps take the drop to 1.34% in a trial build (`garmisch_wbm-pdn-ir-3`),
but the present layout has not been rebuilt with them
(`runs/garmisch_wbm_supply_pins.rst`).
Every other miss stands in `signoff/pending` and in
`runs/garmisch_wbm_fifth_pass.rst`. The RTL is frozen at commit b3b908c,
with one later change for a sign-off report (see the plan's RTL freeze
section).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at width 8, read latency 20 | 1.0 eviction per cycle | 0.946 (open) | bench `workload`, commit ec2177c |
| Rate at read latency 4 and 60 | at least 980; 48 / (L + 18) within 10% | pass; 0.598 against 0.615 | bench `latency`, commit eb77aec |
| Bench runs | 12 pass | 12 pass | `make function-garmisch_wbm`, commit d303899 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 87% (26 of 30), 90% control | `make function-garmisch_wbm`, commit d303899 |
| Mutants caught, bank | 85% of 30, 70% of 20 control | pass | `merge_bank-signoff-7` |
| Coverage, lines and branches | 90% | top 99.7% and 99.3%, bank 100% and 99.4% | `make function-*`, commit d303899 |
| Bank cells | 25,000 planned, at most 75,000 | 27,572 with 1,037 clock gates | `merge_bank-route-6` |
| Top cells | 75,000 planned, at most 112,500 | 74,824 after synthesis, 74,236 buffers and ties aside (pass) | `garmisch_wbm-synth-11`, `garmisch_wbm-final-11` |
| Bank utilization | 53% | 53.8% placed in 136.1 um square | `merge_bank-route-6` |
| Bank setup and hold at sign-off | met at SS and FF | +4.5 ps setup, +8.4 ps hold | `merge_bank-signoff-7` |
| Bank static drop | 0.8% of the supply | pass (VDD and VSS, func and shift); 0.45% and 0.41% with the short supply pins | `merge_bank-signoff-7`, and the shift variant run; `merge_bank-pdn-ir-1` |
| Bank power at SS | | 84.7 mW func, 12.0 mW shift | `merge_bank-signoff-7`; shift from the bank's shift variant run of the same layout |
| Bank routing, DRC, LVS | clean | pass | `merge_bank-signoff-7` |
| Top sign-off, whole | PASS | OPEN, 21 groups pass (DRC, LVS, gate-level runs, equivalence, power, mutants, coverage and levels among them); open: setup -152.3 ps at SS, shift hold -10.1 ps at FF, drop 2.77%, timing audit without verdict, size, goal | `garmisch_wbm-signoff-5` on `garmisch_wbm-final-7` |
| Top setup and hold, present layout | met at SS, FF and TT | setup -54.0 ps at SS (1,069 endpoints, open), hold met in every mode; electrical limits pass | `garmisch_wbm-timing-10` on `garmisch_wbm-final-11` |
| Top static drop and power, present layout | 1.6% of the supply | func: drop 2.77% VDD and 2.71% VSS (open), 459.9 mW at SS; shift: 0.40%, 72.5 mW | `garmisch_wbm-ir-4` and `garmisch_wbm_shift-ir-3` on `garmisch_wbm-final-11` |
| Top static drop and power, trial build | 1.6% of the supply | func: drop 1.34% VDD and 1.32% VSS (pass), 459.0 mW at SS; shift: 0.20%, 72.1 mW | `garmisch_wbm-pdn-ir-3` and `garmisch_wbm_shift-pdn-ir-1` on `garmisch_wbm-pdn-trial-3` |
| Both levels' drop at 1.25 x peak | 3.0% of the supply | func: 2.24% VDD and 2.16% VSS; shift: 0.33% (pass) | `make check-drop` on the trial runs of both levels |
| Scan chains | 8 per level, within 10% | bank 8 x 1,350, top 8 x 2,907 to 2,908 | `make own-checks` on `garmisch_wbm-final-11` |
| Scan shift through every chain | no mismatch at SS and FF | pass on the routed netlists of both levels, 282,835 scan_out bits at each corner | `make scan-shift` on the netlists of `garmisch_wbm-timing-10` |
| Stagger spacing | 0.8 ns at SS and FF | 1.55 ns at SS, 0.92 ns at FF | `make own-checks` on `garmisch_wbm-final-11` |
| Flat timing, both levels | met in every mode at SS and FF | setup -51.0 ps at SS in func and capture (open), hold met in every mode (+7.5 ps at FF in shift) | `make own-checks` on `garmisch_wbm-final-11` |
| Core clock insertion and skew | 600 ps at SS, 100 ps | latest 569.1 ps (pass); 521.5 ps over all registers (open), since the capture controller's 11 flops take the port's net at 47.6 ps; 60.0 ps over the other 66,519 | `make own-checks` on `garmisch_wbm-final-11` |
| SLVT share | at most 32% | bank 5.8%, top 21.8%, all 13.2% | `make own-checks` on `garmisch_wbm-final-11` |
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
SLVT share, utilization, chain lengths, drop of both levels). `make model`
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

- The top's route closes, but its sign-off timing does not: setup misses
  by 54.0 ps at SS on paths that cross up to 300 um of the die in one
  cycle, from the `mcr_ready` port into the outbound queue and from the
  banks' offers through the arbiter's pick into the tracker's registered
  compare of the written entry (`runs/garmisch_wbm_fifth_pass.rst`).
- The capture clock controller's 11 flops take the clock port's own net,
  beside the divider whose phase they read in every cycle, at 47.6 ps at
  SS, so the skew over all registers is 521.5 ps in `make own-checks`. The
  other 66,519 registers of both levels lie within 60.0 ps.
- The timer's audit of the top does not finish within its hour, so its
  SDC, exception, clock and constraint items have no verdict. Alone with
  three times the limit it needed about 3.7 hours a mode.
- Static drop on the present layout is 2.77% against 1.6%, mostly in each
  bank's M7 supply pin and the top's M8 mesh near it. The flow now cuts
  those pins short and reads 1.34% in a trial build, where the queue SRAMs
  and the M8 and M9 mesh between the bumps hold the rest.
- The four-state simulator starts the divider, which has no reset, at an
  unknown value, so the top's bench fails there at cycle 23 of `same_line`
  on AXI4-Lite outputs that are unknown at the first AXI4-Lite edge. With
  a known start value it passes, as `make xcheck` does.
- The surviving mutants of the bench are listed in the fourth pass's
  record; the same four and two survived the offer-copy RTL.

- The 16-entry ordering tracker sets the sustained rate. One eviction per
  cycle is not reached at a 20-cycle read latency, and a typical DDR5 row
  miss of about 55 cycles gives about two thirds of it.
- The top is far larger than planned, mostly because the 16 RMW slots hold
  whole lines in flip-flops.
- Tag rows carry no check bits.
