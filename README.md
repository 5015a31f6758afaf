# Mysid-TG

Mysid-TG is the stateful TCP session generator behind one 400GbE test port.
Four session engines keep 1,024 connection records each in SRAM, pick
eligible connections round-robin and emit segment descriptors. The top
arbitrates them onto one credit-based link to the frame builder, which merges
each descriptor into a header template, generates the payload, inserts the
IPv4 and TCP checksums and the FCS, and sends one 64-byte beat a cycle on the
512-bit MAC client bus. The block is built in ASAP7 at 1.0625 GHz (941 ps) in
three levels: the top `mysid_tg`, four copies of the hardened engine
`mysid_engine` and one hardened builder `mysid_builder`, with 24 SRAMs.

![Routed top level](runs/mysid_tg_route.png)

The design is **not signed off**. Every level, the top with its GDS
holding the partitions' layouts, passes a whole run of the sign-off command
(SIGNOFF PASS, `runs/signoff/`), but three of the project's own checks
still miss: two skew shares of the plan at the top, the builder's routed
utilization, and the engine's own flat timing on one scan input. The B0
ECO is not built yet (see Status).

## Targets and results

Figures come from the layouts built from commit `15997d6` (the partitions'
flow has not changed since `0be3ae1`) and the runs named in the last column. Every path through an SRAM rests on the kit's
typical-only SRAM model, so those figures are estimates.

| target | limit | engine | builder | top | run |
|---|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS | PASS | PASS | `runs/signoff/` |
| setup slack at SS | at least 0 | +2.1 ps | +32.6 ps | +40.9 ps | whole sign-off runs |
| hold slack at FF | at least 0 | +10.0 ps | +8.5 ps | +10.3 ps | whole sign-off runs |
| flat timing across the levels | at least 0 | | | +18.8 ps setup at SS, +7.5 ps hold at FF | `make check-flat-timing` |
| data transition | 120 ps (90 ps on SRAM inputs and partition ports) | met | met | met | whole sign-off runs |
| clock transition | 60 ps | 31 ps | 32 ps | 33 ps | whole sign-off runs |
| insertion, top clk pin to every flop and SRAM | at most 595 ps at SS and FF | | | 507 ps SS, 299 ps FF | `make check-clock-insertion` |
| skew across all levels | at most 100 ps | | | 70.5 ps SS, 45.7 ps FF | `make check-clock-insertion` |
| skew shares: top's own flops, partition mismatch | 20 ps, 10 ps | | | 33.4 ps, 18.3 ps at SS | `make check-clock-insertion` |
| hold buffers | under 8% of cell area | 3.2% | 4.3% | 1.8% | `make check-cell-mix` |
| SLVT cells | at most 25% | 0% | 0% | 0% | `make check-cell-mix` |
| utilization of the routed partition | 54% engine, 46% builder | 55.0% | 49.2% | | `make check-utilization` |
| static IR drop | 1% partitions, 2% top | met | met | met | whole sign-off runs |
| DRC and LVS | clean | clean | clean | clean | whole sign-off runs |
| MAC throughput, 64-byte frames | at least 544 Gb/s | | | 544.1 Gb/s | top bench `+test=workload` |
| descriptor accepted to first beat | at most 16 cycles | | 11 cycles | | builder bench `+test=latency` |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29, 20 | 28, 19 | 28, 19 | `make bench` |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 99.8% | `make bench` |
| synthesized cells (estimate; ceiling) | 20,000 / 22,000 / 10,000; 25,240 / 44,000 / 20,000 | 12,620 | 38,853 | 14,268 | whole sign-off runs |
| die | 2:1 top from the partitions | 123.1 x 92 um | 160.8 x 204.1 um | 437.9 x 219.0 um | layouts |

`CONNECTIONS` stays at 1,024: the engine synthesizes to about 12,600 cells
at 1,024 connections and 8,400 at 512, so no setting in the accepted range
reaches the 20,000-cell estimate, and the design is not padded to reach it.
The builder exceeds its estimate (38,853 synthesized cells, 62,162 placed
with its repair and hold buffers) and stays under the specification's
ceiling, which applies to synthesized cells.

## Status

The RTL is frozen at commit `93afde2`. A later RTL change needs a reason
from a report, a review or a failing test.

Closed:

- Specification, interface, integration notes and the design review table
  in `doc/`, and the Murphi models of the credit link and the engine
  pipeline (`make model`).
- RTL of every level with a self-checking bench each; every bench passes
  under the sign-off command, with mutants and coverage above their bars.
- Constraints for the functional and shift modes, and sign-off
  configurations that include the locked limits.
- Every level routed with GDS, and SIGNOFF PASS in a whole run each
  (`runs/signoff/mysid_engine.txt`, `mysid_builder.txt`, `mysid_tg.txt`,
  figures in `runs/signoff.csv`): setup +2.1, +32.6 and +40.9 ps at SS, hold
  +10.0, +8.5 and +10.3 ps at FF, power 28.1, 52.2 and 169.5 mW.
- Scan shift through every chain and the four-state reset simulation of
  every level (`make scan-checks`), and the own checks of insertion, skew,
  cell mix, utilization and flat timing (`make own-checks`). Each check is
  seen to fail on a bad input (`make check-faults`, `make scan-fault`,
  `make reset-fault`).

Open (each stands in `signoff/pending` with its figure):

- Two shares of the plan's skew table at the top: its own flops spread
  33.4 ps at SS against 20 ps, and the partitions' mean insertion differs
  by 18.3 ps against 10 ps. Insertion (507 ps) and skew (70.5 ps) are
  within their limits.
- The builder's routed utilization is 49.2% (46.1% at placement), and the
  engine's own flat timing reads -0.8 ps on one scan input with the flow's
  parasitics, where the sign-off command reads +2.1 ps.
- An engine with a sparse eligible set whose banks repeat with period three
  gets about 0.73 descriptors a cycle. The specification states the limit,
  and the design review lists the fix.
- The B0 ECO, the hand-off views target and the release. `make signoff` has
  not yet been run from a clean checkout; its steps were run one by one.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD and OpenSTA, Verilator, and the sign-off command `signoff`, which
is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: source checks of every level (lock, design, bench, mutants, coverage), the CI flow with its equivalence proof, the floorplan and scan check, and the early sign-off runs |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, partitions first, then the own checks and the scan and reset simulations, with a summary |
| `make model` | both Murphi models, with each fix switched off once (about 5 minutes) |
| `make final-mysid_engine`, `final-mysid_builder`, `views`, `final-mysid_tg` | one level to its routed database and GDS |
| `make own-checks`, `make scan-checks`, `make check-faults` | the project's own checks on the routed levels |

Build results go to `build/`. A stage is redone when the content of its
inputs changes.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the package and the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | benches, the reference model, and behavioural SRAM models |
| `model/` | Murphi models |
| `constraints/` | one SDC per level for both modes |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts and settings |
| `tools/` | the tool layer: synthesis scripts, tool commands and options, versions |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits and the open rows |
| `scripts/` | own checks, the floorplan and scan check, and the SRAM timing-view copy |
| `tests/` | scan and reset benches, and the generators of the checks' bad inputs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records, layout pictures and sign-off excerpts |
