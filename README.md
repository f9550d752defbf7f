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
(`SIGNOFF PASS`, run `merge_bank-signoff-13` on commit d1d591a), and its
shift variant passes power and drop. The present top layout,
`garmisch_wbm-final-24` (commit 9e5552b), takes a power-on reset only once
both synchronized resets have been low together for 15 cycles, spaces the
shift groups 2 ns apart at SS and bounds the scan enable in capture mode.
Its sign-off ran in two parts: every group but the timer's audit in
`garmisch_wbm-signoff-8`, which passes 23 groups, slack, DRC, LVS,
gate-level runs and mutants among them, and the audit (`sdc`,
`exceptions`, `clocks`, `constrained`) in `garmisch_wbm-audit-7`, which
passes all four. The size and the throughput goal are open.
The top's size fails against the locked figure: 83,398 cells against a bar
of 51,000, 4.9 times the requirements' 17,000. The throughput goal stays
open. Every miss stands in `signoff/pending`. The RTL is frozen at commit
b3b908c, with the later changes listed in the plan's RTL freeze section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate at width 8, read latency 20 | 1.0 eviction per cycle | 0.992 (open); a single seed moves by about 10 with any change of timing, 980 to 996 over seeds 1 to 20 (mean 988.8) | bench `workload` in `garmisch_wbm-signoff-8`, commit 9e5552b; seeds as in the interface specification, Throughput and latency |
| Rate at read latency 4 and 60 | at least 980; 48 / (L + 14) within 10% | pass; 1.001 at 4, 0.647 against 0.649 at 60 | bench `latency` in `garmisch_wbm-signoff-8`, commit 9e5552b |
| Bench runs | 12 pass | 12 pass at both levels, with the overlapping resets within `both_resets` and the held `mcw_ready` within `backpressure` | `garmisch_wbm-signoff-8`, `merge_bank-signoff-13` |
| Mutants caught, top | 85% of 30, 70% of 20 control | 90% (27 of 30), 95% control (19 of 20); the survivors are those of `runs/garmisch_wbm_eighth_pass.rst` | `garmisch_wbm-signoff-8` |
| Mutants caught, bank | 85% of 30, 70% of 20 control | 90% (27 of 30, one set aside), 90% control (18 of 20) | `merge_bank-signoff-13` |
| Coverage, lines and branches | 90% | top 99.7% and 99.4%, bank 99.6% and 98.9% | `garmisch_wbm-signoff-8`, `merge_bank-signoff-13` |
| Bank cells | 25,000 planned, at most 75,000 | 28,745 after synthesis, with the tag check bits | `merge_bank-signoff-13` |
| Top cells | 17,000 planned; locked figure 34,000, at most 51,000 | 83,398 in the sign-off's count (fails, pending); 83,910 after synthesis, 29,010 of them registers | `garmisch_wbm-signoff-8`, `garmisch_wbm-synth-17` |
| Bank outline | at most 18,800 um2 | 18,525 um2, 136.134 x 136.08 um, held within the goal a little over 53% utilization | `merge_bank-signoff-13` |
| Bank setup and hold at sign-off | met at SS and FF | +0.7 ps setup, +8.3 ps hold; scan enable +226.8 ps inside its 1,818 ps in capture | `merge_bank-signoff-13`, `merge_bank-signoff-11` |
| Bank static drop | 0.8% of the supply | pass, 0.48% VDD and 0.50% VSS in func, 0.06% and 0.07% in shift | `merge_bank-signoff-13`, `merge_bank_shift-signoff-13` |
| Bank power at SS | | 85.4 mW func, 12.1 mW shift | `merge_bank-signoff-13`, `merge_bank_shift-signoff-13` |
| Bank routing, DRC, LVS, gate-level runs | clean | pass | `merge_bank-signoff-13` |
| Top sign-off | PASS | open: every group passes (23 in the first run, the audit's 4 in the second) but the size and the throughput goal, which are open; not run whole | `garmisch_wbm-signoff-8` and `garmisch_wbm-audit-7` on `garmisch_wbm-final-24` |
| Top setup and hold, present layout | met at SS, FF and TT | met in every mode and corner: setup +7.4 ps at SS, hold +1.7 ps at FF; electrical met | `garmisch_wbm-timing-20` and `garmisch_wbm-signoff-8` on `garmisch_wbm-final-24` |
| Scan enable in capture | every scan enable pin within 4 core periods of the port (3,636 ps) | met, +910.9 ps at SS (`clockgate$_3213/SE`) | `garmisch_wbm-timing-20` |
| Top static drop and power | 1.6% of the supply | pass: 1.36% VDD and 1.33% VSS in func, 0.22% and 0.25% in shift; 475.5 mW in func with each bank at the power of its own run, and 74.0 mW in shift with every chain full, at SS; with the bank's drop at 1.25 times peak 2.30% against 3% (`make check-drop`, pass) | `garmisch_wbm-signoff-8` and `garmisch_wbm_shift-ir-9` on `garmisch_wbm-final-24` |
| Scan chains | 8 per level, within 10% | bank 8 x 1,354, top 8 x 3,608 to 3,609 | `make own-checks` on `garmisch_wbm-final-24` |
| Scan shift through every chain | no mismatch at SS and FF | pass on the routed netlists of both levels, 361,219 scan_out bits at each corner, with the chain definitions of all 40 chains traced from the routed DEFs | `make scan-shift` on the netlists of `garmisch_wbm-timing-20` (layout `garmisch_wbm-final-24`) and `merge_bank-signoff-13` (`garmisch_wbm-scan-shift-24`) |
| Stagger spacing | groups 2 ns apart at SS; any two groups' edges 0.8 ns apart at SS and FF | group centres 2.010 to 2.065 ns apart at SS; closest edges 1.68 ns at SS and 1.18 ns at FF | `make own-checks` on `garmisch_wbm-final-24` |
| Flat timing, both levels | met in every mode at SS and FF | met: no setup end misses in any mode (the lockup latches borrow to 0); hold +1.6 ps at FF | `make own-checks` on `garmisch_wbm-final-24` |
| Core clock insertion and skew | 600 ps at SS, 100 ps | latest 564.5 ps at SS; skew over all 72,268 registers of both levels 78.9 ps at SS and 75.5 ps at FF | `make own-checks` on `garmisch_wbm-final-24` |
| AXI4-Lite clock insertion | 700 ps at SS | 667.3 ps, skew 21.4 ps over its 68 registers | `make own-checks` on `garmisch_wbm-final-24` |
| SLVT share | at most 32% | bank 6.0%, top 16.9%, all 11.3% | `make own-checks` on `garmisch_wbm-final-24` |
| Four-state reset run | no control output unknown | pass | `make xcheck` |
| Bench in four states | 12 pass, every flop unknown at the start | 12 pass | `make bench-four-state` on the RTL of commit 54a15ba |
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
run, the bench's runs in four states, a scan of the bench and model for
a class handle that one expression both tests for null and reads (`make
check-null-guards`: the simulator of the sign-off's coverage runs can
evaluate both operands of `&&`), the bank's flow through placement
with its floorplan and scan check,
the equivalence check of the placed bank against the RTL, and the early
sign-off of both levels (the top's on its synthesized netlist). It takes
about 30 minutes on four threads, most of it in the top's mutants and its
early check. `make help` lists the other targets. `make signoff` builds
both levels to GDS with their hand-off views, runs the whole sign-off of
each level and its shift variant, then the scan shift simulation and the
project's own checks (flat timing, skew and insertion, stagger spacing,
SLVT share, utilization, chain lengths, drop of both levels). `make model`
runs the protocol models, outside CI, and needs Debian's `rumur`.

`make signoff` starts from a clean checkout. It builds the
bank from synthesis to GDS and views, and the top from synthesis through
its hold ECO to GDS. It then runs the whole sign-off of each level
(`signoff run signoff/LEVEL.toml`), the shift variant of each level
(`-D power=shift --only power,ir`, into `build/signoff/LEVEL_shift`),
`make handoff`, the scan shift simulation on the handed-off netlists and
chain definitions, and `make own-checks`. Steps that do not read each
other's results run side by side. The bank's whole sign-off and shift
variant run beside the top's layout, and the top's shift variant beside
the top's whole sign-off. The top's runs wait for the bank's, because they
read its verdict and power from `build/signoff/merge_bank` and its views
from `build/handoff/merge_bank`. Every step but the whole sign-off runs get
a higher OOM score, so that the memory killer takes them first. Each step's
log is `build/signoff-logs/STEP.log`. The command prints a line as each
step starts and ends, and every 15 minutes for a step still running, and
it ends with a table of every step's result and verdict. It exits non-zero
if any step failed or did not run. A sign-off verdict of FAIL counts as a
failure, while OPEN and the PARTIAL of a shift variant do not.

In the recorded runs the bank's layout took about 7 minutes from
synthesis to views at four threads (`merge_bank-route-7`) and the top's
about 15 at eight (`garmisch_wbm-final-22`), the bank's whole sign-off
about 24 minutes (`merge_bank-signoff-13`), and the top's sign-off of every
group but the audit 1 h 38 min at `-j 4` (`garmisch_wbm-signoff-8`). The
top's audit runs one session a mode at one thread: at `-j 3` the sessions
ran one after another, and the functional session alone took 90 minutes
(`garmisch_wbm-audit-5`); at `-j 9` the three ran side by side and the
audit took 1 h 51 min (`garmisch_wbm-audit-6` and `-7`). `make signoff`
has been run once, at commit 48a04d4 on layouts rebuilt from an empty build
folder (`make-signoff-1`, `runs/make_signoff_first.rst`): the bank's whole
sign-off passed in 40 minutes with every figure of `merge_bank-signoff-13`,
both shift variants passed, and the top's whole run was stopped unfinished
after 3 h 20 min. At `-j 4` its functional and capture audit sessions ran side
by side from its 55th minute, beside the other checks, and its shift session
had not started, so a whole top run at `-j 4` takes over 3 h 20 min, and how
much longer is not known. At its widest it runs three steps and 14 threads
(the top's layout at eight, the bank's sign-off at four and its shift
variant at two), and the top's whole sign-off alone grows past 14 GB, so it
needs a machine of 15 cores and 48 GB. The builds, sign-off runs and
hand-off folders take about 15 GB of disk. `make -n signoff` shows every command of the chain.

`make handoff` writes `build/handoff/merge_bank` and
`build/handoff/garmisch_wbm` (see `doc/integration.rst`). It takes the
netlists, SPEF and effective constraints of each level from that level's
sign-off run in `build/signoff/LEVEL`, so run it after the sign-off. The
constraints become plain SDCs, one per mode and corner, that need nothing
of this machine. It stops if the run did not judge the same DEF, if a whole
run did not judge the same GDS, if the top was not laid out and signed off
with the bank's handed-off views, or if a resolved SDC fails its check in
OpenSTA. The manifest names a partial run as such.

| Folder | Contents |
|---|---|
| `doc/` | the specification: plan, interface, partition, integration notes, protocol models, review table |
| `rtl/`, `macros/` | RTL, one module per file, and behavioural SRAM models with fault injection |
| `model/`, `tb/` | reference model and testbench |
| `protocol/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout stages by level and the project's own checks |
| `tools/` | everything that names the tools: synthesis script, command lines, versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits and the open items |
| `runs/` | run table, run records and layout pictures |

## Known limitations

- The top is 4.9 times its planned size (83,398 cells in the sign-off's
  count against the requirements' 17,000 and a bar of 51,000), mostly
  because the 16 RMW slots hold whole lines in flip-flops. The size check
  fails and stands in `signoff/pending`.
- `make signoff` has not yet finished end to end: its one run was stopped
  during the top's DRC windows and audit, and the top's sign-off has passed
  its groups in two runs, not in one.
- The top meets hold at FF by 1.7 ps, and the latch paths into the bank
  chains' lockup latches borrow their whole margin.
- A four-state run of the bench on the placed top's netlist fails at cycle
  23 with the AXI4-Lite outputs unknown during the AXI4-Lite reset, most
  likely because the divider's flop stays unknown in a netlist until the
  end of the power-on reset sets its phase (not confirmed by a run). The
  sign-off's gate-level runs, which start from random values and from all
  ones, pass.
- In random-start runs of the RTL the assertion `a_divider_follows` fails
  at the first clock edge when the divider and its phase register start
  unequal (28 of 60 seeds).
- The surviving mutants of the bench are listed in
  `runs/garmisch_wbm_eighth_pass.rst` (top) and
  `runs/garmisch_wbm_fault_injection.rst` (bank). One inverts a bit of
  bank 1's offer address into its copy's compare: no bench run makes a
  bank offer a line that the tracker holds, so the compare's hit is never
  used while its offer is picked. The RTL assertion `a_offer_hit` fails on
  it, but the sign-off's mutant runs do not evaluate assertions, and a
  directed run is still to be written.
- The 16-entry ordering tracker sets the sustained rate. One eviction per
  cycle is not quite reached at a 20-cycle read latency (0.992 in the
  bench on the present RTL, 0.985 over 20 seeds with the slots alone),
  after three attempts.
- The byte mask rows carry no check bits, so a flipped mask bit is neither
  corrected nor detected.
