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

Release 1.5 delivers three revisions: A0; B0, an ECO of the routed A0
databases that raises the hold uncertainty to 10 ps and cuts the data-net
transition limit to 90 ps; and C0, derived from B0, whose engine picker
takes a second group ahead, which brings a sparse eligible set with three
distinct banks from 0.727 to 0.762 to 1.000 descriptors a cycle. In every
revision the picker serves every eligible connection within the bound of
the interface and holds sparse sets with banks 1, 2, 1 at 0.762 from every
state, a ring node takes no access once its ring reset has taken effect, a
request pending at a core reset always completes, and `scan_en` is timed in
the `shift` mode of sign-off (run record Picker and ring repairs). Release
1.5 lays the top's clock branches and the C0 engine's tree out again, so
that the partitions' mean insertions lie within their 16 ps share at both
corners in every revision and every clock net of the C0 engine within 60
ps (run record Clock mismatch after the picker repair). Its figures come
from the release run on commit `c7e6f09`, and it is tagged `v1.5`.

In the release run of 1.5 every level of A0 and B0 gives SIGNOFF PASS in
its whole run and every own check passes: **A0 and B0 are signed off**.
The top's partitions lie 12.9 ps apart at SS and 12.3 ps at FF in A0, and
12.8 and 12.3 ps in B0. **C0 is not signed off**: its engine and top give
SIGNOFF OPEN on their die area, and its engine misses the utilization
target, each a row of `signoff/pending`; every other check of C0 passes,
with its top's partitions 9.0 ps apart at SS and 9.1 ps at FF and
every clock net within 59.3 ps. The summary of the run reads "NOT SIGNED OFF: 0 failed, 3 open".

## Releases

A tag does not always travel with the branch, so each release names the
commit that its figures come from.

| release | figures from | tag | changes since the release before |
|---|---|---|---|
| 1.5 | `c7e6f09`, release run of 2026-12-23 17:07 UTC | `v1.5` | The top's engine branches take delay chains of low-threshold buffers alone, up to five, and the top reads the builder's view 4.6 ps later at SS and 2.5 ps later at FF, the builder's excess of sign-off's extraction over its view, so that the partitions' means meet their 16 ps share at FF again in A0 and B0. The routed C0 engine's tree is changed by a scripted ECO: one root buffer out and the other larger, the four far loads of `clknet_leaf_1_clk` on a buffer of their own, and one branch buffer at the low threshold, which brings its insertion to the B0 engine's and every clock net within 60 ps. The sign-off record renewed; the documents give the sparse set with banks 1, 2, 3 at 0.727 to 0.762 in A0 and B0, four or more connections in one bank at one frame in two cycles to five in eight, and TEMPLATE_DATA refused while a request that a core reset holds is pending (run record Clock mismatch after the picker repair). |
| 1.4 | `1e930f3`, release run of 2026-12-23 06:08 UTC | `v1.4` | The picker of every revision passes over at most one eligible connection a cycle and bars a late starved connection's bank for one more cycle, so that no connection is left unserved and sparse sets with banks 1, 2, 1 hold 0.762 from every state; the ring node takes no data word once its ring reset has taken effect and no longer reports a served request as dropped at a core reset; `scan_en` is timed in sign-off's `shift` mode at every level. New engine and top bench runs for each fault (`fixed_set`, `sparse_states`, `pick_order`, `ring_reset_edge`, `core_reset_request`), chained behind existing runs where a bench has twelve. The routed C0 engine and the C0 top's ECO repair setup. The specification's limits now admit a wider outline and give C0 limits of its own (run record Picker and ring repairs). |
| 1.3.1 | `40fe4ac`, release run of 2026-12-22 09:12 UTC | `v1.3.1` | The C0 top's recorded ECO share renewed from the release layout (20 instances, 0.087%), on which its record check had failed in the release run of 1.3. The C0 engine's record rows were already those of its final layout. No design, bench or flow change. |
| 1.3 | `aabb23c`, release run of 2026-12-22 02:05 UTC, with the C0 engine's record rows of `a7f83b5` | `v1.3` | Revision C0: the engine's picker takes a second group ahead and passes over connections fairly (specification, section Revision C0), as a patch of the RTL and of the engine and top benches in `eco/c0`, with a new layout of the engine on B0's floorplan and an ECO of the routed B0 top. C0's engine tree gives one long branch a larger buffer, which keeps every clock net within 60 ps (run record Engine C0 layout). The insertion shares are derived again from the measured trees. The C0 top bench holds fixed sets in each engine to the picker's bounds and catches the picker mutants that survived the top's draw. The sign-off summary shows an own check that fails under a row of `signoff/pending` as open, and the timing summary covers C0. Clock cells are counted by threshold. A0 and B0 are unchanged. |
| 1.2 | `dadc769`, release run of 2026-12-21 17:01 UTC | `v1.2` | The builder's flops kept to their 28 ps share and its SRAMs to their 20 ps lead, which release 1.1 missed: each level's clock tree is now trimmed on the global routes and again on its routed extraction, the builder's SRAM clock buffers are sized to their aim and its tree has a fast root buffer beside its clock pin, and the builder's tree holds its wires and leaf clusters as the top's does (run record Builder clock branches). The top's register tree is trimmed the same way, and its partition branches are trimmed to bring the partitions level at both corners (run record Top clock trim). The flow's stage reports take their wire estimates from the extraction rules, list every clock branch, and say whether the shares are met. The top's routed repair moved into `tools/`. |
| 1.1 | `8c80158`, release run of 2026-12-21 11:36 UTC | `v1.1` | The top's register tree holds its wires between cells to 60 um and its leaf clusters to 20 um across (run record Top register tree). The builder's MAC output registers stand next to their pins, with a lane for the port buffers, and the MAC outputs are budgeted at 500 ps with the builder's clock lag (run record MAC output margin). An own check of every clock net at 60 ps. Better tests or written arguments for every surviving mutant. `make signoff` in lanes of pinned threads, with the peak memory of every step and the pictures drawn as a step of their own. |
| 1.0 | `919a239`, release run of 2026-12-21 00:15 UTC | `v1.0` at `31bcda7` | First release of A0 and B0 of every level. |

Releases 1.0 to 1.2 stay buildable at their commits.

## Release run

`make signoff` ran on a clean checkout of commit `c7e6f09` with an empty
build folder, started 2026-12-23 17:07 UTC, and ended at 21:22 UTC after
4 h 14 min, with CI's run beside it at its start and no step repeated. The
whole runs took 1,129 s (engine), 1,991 s (builder) and 5,520 s (top) in
A0, 1,245 s, 1,685 s and 4,389 s in B0, and 1,320 s (engine) and 3,647 s
(top, at `-j 12`) in C0. The largest step peaks were 18.8 GB (builder
B0), 17.3 GB (top C0) and 16.7 GB (builder A0). The commits after
`c7e6f09` change documents, run records and the README alone, except
`261d375`, which adds the top bench's `descriptor_count` run (section
Status) and changes no RTL, constraint, flow or layout. The release run
did not run it: the top's bench, mutant, coverage and gate-level figures
of the release run come from the bench without it. The
partitions' clock skew and the top's port skew in the specification
(section Clock tree) come from the sign-off command's clocks check on a
rebuild of `c7e6f09` whose final layouts have the release run's SHA-256
(`runs/signoff/clock_rebuild.txt`), since the release run's excerpts do
not hold them. Likewise the cell counts, scan chains, B0 change estimates
and ECO changes that the specification gives for release 1.5 were read on
a second rebuild with the same SHA-256 (`runs/signoff/layout_counts.txt`).

The summary reads "NOT SIGNED OFF: 0 failed, 3 open". Open, each a row of `signoff/pending`:
the C0 engine's and top's whole runs (die area) and the C0 engine's
utilization.

`runs/signoff/` holds the output of each whole run of the release run and
the summary of every step, `runs/signoff.csv` the recorded figures, and
`runs/timing_summary.rst` the timing per level, revision, mode and corner.
The pictures in `runs/` were drawn from the layouts of the release run.

## Targets and results

Every figure comes from the release run of 1.5 (commit `c7e6f09`), unless
a row names another run. Figures that rest on the SRAMs' typical-only
model (every path through an SRAM and every power figure) are estimates.
A target that is not met is in bold and has a row of `signoff/pending`.

A0:

| target | limit | engine | builder | top | run |
|---|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS | PASS | PASS | `runs/signoff/` |
| setup slack at SS | at least 0 | +64.3 ps | +32.3 ps | +35.1 ps | whole runs |
| hold slack at FF, 5 ps uncertainty | at least 0 | +9.2 ps | +13.8 ps | +11.3 ps | whole runs |
| `scan_en` in `shift`, setup at SS and hold at FF | at least 0 | +4,429 ps, +18.7 ps on 2,705 endpoints | +3,937.5 ps, +85.6 ps on 11,043 endpoints | +3,533 ps, +50.8 ps on 7,761 endpoints, on release 1.4's top layout; not timed apart on the new one, whose whole run passes setup and hold in `shift` | whole runs' timing views (run record Picker and ring repairs) |
| flat timing across the levels | at least 0 | | | +54.3 ps setup at SS, +11.3 ps hold at FF | `make check-flat-timing` |
| data transition | 120 ps (90 ps on SRAM inputs and partition ports) | 91.4 ps | 93.7 ps | 75.8 ps | whole runs, `make check-b0-counts` |
| clock transition at the registers | 60 ps | 30.2 ps | 28.1 ps | 31.0 ps | whole runs |
| clock transition on every clock net | 60 ps | 52.9 ps | 53.5 ps | 54.2 ps, flat through the partitions | `make check-clock-nets` |
| insertion, top `clk` pin to every flop and SRAM | at most 595 ps | | | 555.6 ps SS, 324.3 ps FF | `make check-clock-insertion` |
| skew across all levels | at most 100 ps | | | 51.1 ps SS, 44.1 ps FF | `make check-clock-insertion` |
| skew shares: own flops of a partition, partition mismatch, top's own flops | 28, 16, 26 ps | 18.4 ps SS, 10.2 ps FF | 21.8 ps SS, 15.8 ps FF | mismatch 12.9 ps SS, 12.3 ps FF; own flops 17.6 ps SS, 14.9 ps FF | `make check-clock-insertion` |
| SRAM clock lead over its flops | at most 20 ps | 7.6 to 9.4 ps SS, -3.3 to 0.2 ps FF | 5.0 to 11.1 ps SS, 2.6 to 9.3 ps FF | | `make check-clock-insertion` |
| hold buffers | under 8% of cell area | 1.6% | 2.5% | 2.5% | `make check-cell-mix` |
| SLVT cells | at most 25% | 0% | 0% | 0% | `make check-cell-mix` |
| utilization after placement | 54% engine, 46% builder, within 3 points | 53.8% | 45.9% | | `make check-utilization` |
| static IR drop | 1% partitions, 2% top | 0.73% | 0.49% | 1.77% | whole runs |
| DRC and LVS | clean | clean | clean | clean | whole runs |
| power at the workload (estimate) | | 28.0 mW | 52.5 mW | 169.5 mW | whole runs |
| MAC throughput, 64-byte frames | at least 544 Gb/s | | | 544.1 Gb/s | top bench `+test=workload` |
| descriptor accepted to first beat | at most 16 cycles | | 11 cycles | | builder bench `+test=latency` |
| mutants caught, whole draw and control | 85%, 70% | 100%, 100% | 93.3%, 95% | 93.3%, 100% | whole runs |
| synthesized cells (ceiling) | 25,240 / 44,000 / 20,000 | 13,135 | 38,834 | 14,283 | whole runs |
| die | engine 11,210 to 12,150 um2, top 94,930 to 102,990 um2, builder as planned | 123.066 x 92 um (11,322 um2) | 160.758 x 204.12 um | 437.94 x 218.97 um (95,896 um2) | whole runs |

B0, with hold uncertainty 10 ps and 90 ps on data nets:

| target | limit | engine | builder | top | run |
|---|---|---|---|---|---|
| whole sign-off run, with the frozen check | SIGNOFF PASS | PASS | PASS | PASS | `runs/signoff/` |
| instances changed by the ECO | at most 3% | 4, 0.02% | 34, 0.06% | none, 0% | whole runs, frozen and goals |
| setup slack at SS | at least 0 | +62.6 ps | +30.8 ps | +35.1 ps | whole runs |
| hold slack at FF, 10 ps uncertainty | at least 0 | +4.2 ps | +8.8 ps | +6.3 ps | whole runs |
| data transition | 90 ps | 78.7 ps | 83.0 ps | 75.8 ps | `make check-b0-counts REVISION=b0` |
| clock transition on every clock net | 60 ps | 52.9 ps | 53.5 ps | 54.2 ps, flat through the partitions | `make check-clock-nets REVISION=b0` |
| flat timing across the levels, 10 ps hold uncertainty | at least 0 | | | +54.3 ps setup at SS, +6.3 ps hold at FF | `make check-flat-timing REVISION=b0` |
| hold buffers | under 10% of cell area | 1.6% | 2.5% | 2.5% | `make check-cell-mix REVISION=b0` |
| insertion and skew | 595 ps, 100 ps | | | 555.6 ps and 51.1 ps at SS, 324.3 ps and 44.1 ps at FF | `make check-clock-insertion REVISION=b0` |
| skew shares | 28, 16, 26 ps | met | met; SRAM leads 5.1 to 11.1 ps SS | mismatch 12.8 ps SS, 12.3 ps FF; own flops 17.6 ps SS, 14.9 ps FF | `make check-clock-insertion REVISION=b0` |
| macro places and power grid against A0 | unchanged | unchanged | unchanged | unchanged | `make check-frozen-b0` |

C0, with B0's limits. The builder is B0's.

| target | limit | engine | top | run |
|---|---|---|---|---|
| whole sign-off run, with the frozen check against B0 | SIGNOFF PASS | **OPEN**: die area (row of `signoff/pending`), every other check passes | **OPEN**: die area and the C0 engine's verdict (rows of `signoff/pending`), every other check passes | `runs/signoff/` |
| sparse set, banks 1, 2, 3 | at least 0.99 a cycle | 1.000 (A0 and B0: 0.727 to 0.762) | | C0 engine bench `+test=rates` |
| other rows of the rate table | each at least its 1.2 figure | all met; four in one bank 0.625 (1.2: 0.600), banks 1, 2, 1 0.762, streaming 0.922 | | C0 engine bench `+test=rates`, goals of the whole run |
| sparse sets from every picker state | 0.762 for banks 1, 2, 1 | 0.762 in every state, 1.000 for banks 1, 2, 3 | | C0 engine bench `+test=sparse_states` behind `rates`, bench check of the whole run |
| no connection starved, bounds of the specification | overtaken by at most E + 5, passed-over within 4 | asserted in every run, passed | sparse sets and pairs in each engine: passed | C0 engine bench, every run; C0 top bench `+test=one_engine` |
| mean insertion against the B0 engine, SS and FF | near enough for the top's 16 ps mismatch share | 255.3 and 137.9 ps against 258.3 and 134.5 ps | | `make check-clock-insertion REVISION=c0` and `REVISION=b0` |
| setup slack at SS | at least 0 | +16.3 ps | +30.6 ps | whole runs |
| hold slack at FF, 10 ps uncertainty | at least 0 | +9.0 ps | +6.3 ps | whole runs |
| `scan_en` in `shift`, setup at SS and hold at FF | at least 0 | +4,204 ps, +63.8 ps on 2,774 endpoints, on release 1.4's C0 layouts; not timed apart on the new ones, whose whole runs pass setup and hold in `shift` | +3,531 ps, +45.8 ps, likewise | development build (run record Picker and ring repairs) |
| flat timing across the levels | at least 0 | +16.3 ps setup at SS, +9.0 ps hold at FF | +16.3 ps setup at SS, +6.3 ps hold at FF | `make check-flat-timing REVISION=c0` |
| partition mismatch, top's own flops | 16, 26 ps | | mismatch 9.0 ps SS, 9.1 ps FF; own flops 17.7 ps SS, 14.9 ps FF | `make check-clock-insertion REVISION=c0` |
| insertion and skew across the levels | 595 ps, 100 ps | 284.8 ps and 27.2 ps at SS, 160.5 ps and 19.4 ps at FF | 549.6 ps and 48.1 ps at SS, 324.3 ps and 44.1 ps at FF | `make check-clock-insertion REVISION=c0` |
| flop spread, SRAM lead | 28 ps, 20 ps | 24.2 ps SS, 19.3 ps FF; SRAM leads 8.3 to 18.8 ps SS, -5.5 to 6.0 ps FF | | `make check-clock-insertion REVISION=c0` |
| clock transition on every clock net | 60 ps | 59.3 ps at `clknet_0__03276_`; the far loads of `clknet_leaf_1_clk` on a buffer of their own | 59.3 ps at `clknet_0__03276_` in each engine; the top's own nets within 54.2 ps | `make check-clock-nets REVISION=c0` |
| data transition | 90 ps | 71.9 ps | 83.5 ps | `make check-b0-counts REVISION=c0` |
| hold buffers, SLVT cells | under 10%, at most 25% | 3.1%, 0% | 2.5%, 0% | `make check-cell-mix REVISION=c0` |
| utilization after placement | 54% within 3 points | **65.3%, not met** (row of `signoff/pending`) | | `make check-utilization REVISION=c0` |
| die | engine 11,900 to 12,150 um2, top 100,000 to 102,990 um2 | **11,322 um2, not met** (row of `signoff/pending`) | **95,896 um2, not met** (row of `signoff/pending`) | whole runs, goals |
| instances changed by the top's ECO | at most 3% | | 0.13% of the A0 top's 22,169 (its repair added 12 cells, resized 16 and moved 1) | whole run, goals |
| outline, pins, macro places and power grid against B0 | unchanged | unchanged | unchanged | whole runs (frozen), `make check-frozen-c0` |
| scan shift through every chain, four-state reset | pass | pass | pass | `make scan-mysid_engine REVISION=c0` and the others |
| synthesized cells, power at the workload (estimate) | 25,240 / 20,000 ceiling | 15,154, 28.4 mW | 14,283 (the top's own), 171.2 mW | whole runs |

`CONNECTIONS` stays at 1,024: the engine synthesizes to about 13,100 cells
at 1,024 connections, and had about 8,400 at 512 in a synthesis before the
picker repair of release 1.4, so no setting in the accepted range reaches
the 20,000-cell estimate, and the design is not padded to reach it.
The builder exceeds its estimate and stays under the specification's
ceiling, which applies to synthesized cells.

## Status

The RTL last changed at commit `21c0329` (the picker) and, before it,
`a548a6e` (the ring node). B0 changes no RTL: its netlists are proved equal
to the RTL by the whole runs.

Closed:

- Specification, interface, integration notes and the design review table
  in `doc/`, and the Murphi models of the credit link and the engine
  pipeline (`make model`).
- RTL of every level with a self-checking bench each; every bench passes
  under the sign-off command, with mutants and coverage above their bars.
- A0 of every level routed with GDS and SIGNOFF PASS in its whole run.
  The engine's setup margin went from 2.1 to 41.3 ps once its root clock
  gate got a driver of its own (run record Session engine setup closure).
  The builder's chains are stitched gate by gate, which took 3,022 hold
  buffers off its shift paths (run record Frame builder utilization). The
  top's flow now counts its output budgets from the same register arrivals
  as sign-off, so that repair works on the paths that sign-off judges (run
  record Top closure).
- B0 of every level by a scripted ECO on the routed A0 databases
  (`make eco`, `eco/`), with its own sign-off configurations, a `[frozen]`
  table and the ECO share as a goal, and an own check of macro places and
  the power grid (run record B0 ECO).
- The project's own checks on both revisions: scan shift through every
  chain and the four-state reset simulation, insertion, skew, the
  transition of every clock net, cell mix, utilization and flat timing on
  the sign-off command's extraction (run record Flat timing extraction).
  Each is seen to fail on a bad input (`make check-faults`,
  `make scan-fault`, `make reset-fault`, `make fault-frozen`,
  `make fault-timing-summary`).
- Hand-off views of every level and revision (`make handoff`) and the
  timing summary (`make timing-summary`).
- CI (`.ci/run`, which runs `make ci`) passed on a clean clone of commit
  `c7e6f09` with an empty HOME, beside the start of its release run
  (`make ci` 1,131 s at low priority), and on a clean clone of `5c3c4ce`
  (`make ci` 497 s, beside the release run's last steps). In release 1.4
  it passed in 12 min 00 s (`make ci` 715 s) on a clean clone of commit
  `1e930f3` with an empty HOME, beside the start of its release run. Earlier, it took 6 min 23 s on a clean clone at
  commit `78e934c` before C0, and with the C0 engine's checks 15 min 30 s at
  commit `211dacc`, whose checks the release content shares, while the
  release run loaded the machine; on an idle machine it took 7 min 07 s
  at commit `be6e407`, with an empty HOME. With the builder's equivalence
  proof and its broken copy added, it took 4 min 56 s (`make ci` 293 s)
  on a clean clone of commit `b5c2fab` with an empty HOME, on the newly
  started machine of the run of `9c92cb0`.

Since release 1.5, at commit `261d375` (not in a release run):

- The top bench reads every counter whole after one engine's DESCRIPTORS
  passes 32,768 (top bench `+test=descriptor_count`, behind
  `one_connection`, in every revision): engine 2 alone serves the
  rotating set of the fixed-set phase, 32,992 descriptors at one frame a
  cycle. No earlier run took any engine's count past 2^15, so a snapshot
  that took bits 30:15 of each engine's count as DESCRIPTORS' upper half
  read the same as the correct one. A copy of `mysid_tg_counters` with
  that fault passes every run of the bench of `320d845` and fails the new
  run, DESCRIPTORS of engine 2 reading 98,528 against 32,992 (the sign-off
  command's bench check on both copies, `runs/signoff/descriptor_count.txt`).
  The A0 and C0 top benches pass
  all 12 runs, and CI passed on a clean clone of `261d375` with an empty
  HOME (`make ci` 561 s), where the top's mutation check caught 28 of 30
  and 20 of 20, its two survivors the FIN's sequence increment and the
  builder's `desc_credit` reset that the specification answers (section
  Verification, top 8 and top 18), and its
  coverage read 100% of lines and 99.8% of branches.

Since release 1.5, documents alone (not in a release run):

- The specification, the integration notes and the design review table
  give release 1.5's figures where they gave those of earlier layouts:
  cell counts, scan chains, utilization, the whole runs' timing, power and
  IR drop, clock nets, insertion and skew, and the B0 ECO's changes, read
  from the release run's excerpts or from rebuilds whose final layouts
  equal the release run's (`runs/signoff/layout_counts.txt`,
  `runs/signoff/clock_rebuild.txt`). The specification's section RTL
  freeze names the two RTL changes of release 1.4. Two hand-off figures
  changed: the engine chains are 539, 539, 539, 539 and 538 flops, the
  first four inverted at `scan_out`, where the integration notes gave 538
  and 534 flops and every engine chain true; and the top registers' mean
  clock arrival after the `clk` pin is 475, 342 and 266 ps at SS, TT and
  FF, where they gave release 1.2's 450, 326 and 256 ps. The interface
  budgets' wire figures and the builder's clock lag are still those of the
  release run of 1.0, and the specification says so.

Closed in release 1.5:

- The top's partitions meet their 16 ps mismatch share at both corners in
  every revision: 12.9 ps at SS and 12.3 ps at FF in A0, 12.8 and 12.3 ps
  in B0, 9.0 and 9.1 ps in C0 (release run of 1.4: 18.2 and 18.3
  ps at FF in A0 and B0, 41.7 ps at SS in C0). The engines' delay chains
  in the top take low-threshold buffers alone, up to five, since the
  regular threshold adds more at SS against FF (1.94 against 1.72 times)
  and left engines 2 and 3 the earliest partitions at FF; the top reads
  the builder's view 4.6 and 2.5 ps later, as sign-off's extraction put it
  against the engine's (`flow/mysid_tg/route.mk`, `view_insertion.tcl`).
- The C0 engine's mean insertion, 255.3 ps at SS and 137.9 ps at FF,
  against the B0 engine's 258.3 and 134.5 ps (release run of 1.4: 284.9
  and 150.4 ps), and every clock net of the C0 engine within 59.3 ps
  (62.3 ps before). The routed C0 engine's setup repair first runs a clock
  script (`eco/c0/clock_eco.tcl`, settings in `eco/c0/c0.mk`): the BUFx2
  root buffer out, the BUFx4 root a BUFx8, the four far loads of
  `clknet_leaf_1_clk` on a BUFx10 between banks 2 and 3, and
  `clkbuf_1_0_0_clk` at the low threshold; it changes 15 of 25,718
  instances. Other forms tried spread the flops to 30 to 45 ps or left the
  net at 61.8 ps (run record Clock mismatch after the picker repair).
- The own checks of clock insertion and of every clock net ran on the
  sign-off command's extraction of the new layouts in the development
  build before the release run, with the figures that the release run
  then gave.
- Every ECO script and patch in the tree is used by the new layouts; none
  was retired.

Closed in release 1.4:

- Every revision serves every eligible connection. The picker passes over
  at most one eligible connection a cycle, and only into an empty
  starvation register (specification, section Bank rule), which C0 already
  did and A0 now does; B0 follows as an ECO of the routed A0 engine. On the
  picker of release 1.3.1, 8 got one descriptor in 2,000 with 0, 1, 4 and 8
  eligible; now each gets 500, overtaken by at most one descriptor of
  others (engine bench `+test=fixed_set`).
- Sparse sets with banks 1, 2, 1 get 0.762 descriptors a cycle from every
  state of the picker, where they fell to 0.627 from some states in every
  revision. In A0 and B0, banks 1, 2, 3 get 0.727 from some states, where
  the wrap from group 31 to group 0 loses two slots instead of gaining one,
  and 0.762 from the others. A starved connection that had to wait behind the write-back of
  another connection of its bank keeps its bank barred for one more cycle
  after its pick, in every group but its own (engine bench
  `+test=sparse_states`, seven and six states).
- A ring node takes no data word once its ring reset has taken effect: a
  read whose data word arrived at the third `ring_clk` edge after
  `ring_rst_n` fell was carried out (top bench `+test=ring_reset_edge`,
  behind `ring_reset`).
- A template or snapshot request pending at a core reset always completes
  without overrun: the node holds it through the reset and the core
  serves it again, where a request that the core had served just before
  the reset was reported dropped (top bench `+test=core_reset_request`,
  behind `core_reset`).
- `scan_en` is timed in sign-off's `shift` mode at every level against the
  scan budget, setup and hold, where case analysis had held it constant in
  both modes, and the hand-off `shift` constraints time it too.
- The engine bench's `+test=pick_order` holds the first 12 descriptors of
  13 small sets to the order of the bank rule, and with it the mutation
  check catches every mutant of the engine's draws in A0 and C0.
- Each new test fails on the RTL of release 1.3.1 or on a copy with a
  surviving mutant planted (run record Picker and ring repairs).

Closed in release 1.2:

- The builder's own flops keep to their 28 ps share (21.8 ps at SS and
  15.8 ps at FF, against 32.8 and 24.2 ps in release 1.1) and its SRAMs to
  their 20 ps lead (at most 11.1 ps, against 22.3 ps), in A0 and B0. The
  cause was a tree balanced on placement estimates, whose gated branches
  came apart by up to 15 ps once extracted, and SRAM taps that landed up
  to 17 ps from their aim. Each level's clock gates and leaf buffers are
  now trimmed on global-route estimates from the extraction rules and
  again on the routed extraction, and the SRAM clock buffers are sized to
  their aim (run record Builder clock branches).
- The builder's tree has a low-threshold root buffer beside its clock pin,
  so that its timing view agrees with flat timing; without it the top
  balanced to a view 7.7 ps off and missed its partition mismatch (run
  record Top clock trim). The top's partition branches are trimmed on the
  global routes to bring the partitions level at both corners.
- The flow's stage reports take their wire estimates from the extraction
  rules, list every clock branch with its flops' range, and say whether
  the shares are met at that stage. The record of release 1.1 wrongly said
  that the report judged late arrivals alone; it took the mean of early
  and late, and the estimates were what was off.

Closed in release 1.1:

- Every clock net of every level and revision is within 60 ps at SS
  (`make check-clock-nets`, which traces each clock from its port through
  every buffer, inverter and clock gate, flat through the partitions). The
  top's register tree holds its wires between cells to 60 um and its leaf
  clusters to 20 um, so the slow inner net of release 1.0 (82.5 ps) is
  gone and the top's own flops keep to their 26 ps share (run record Top
  register tree).
- The MAC output margin: the builder's output registers now stand next to
  their pins, and the builder's own budget covers the top's wire and its
  clock lag (run record MAC output margin). The budget of every interface
  of the top is in the specification, section Interface budgets.
- Every mutant that survived the release run of 1.0 has a better test or
  a written argument in the specification. The engine's `command_wait`
  run checks the bound on a passed-over connection's wait and catches
  engine mutant 22.

Weaknesses:

- The top balances its partitions on their views with the builder read
  4.6 ps later at SS and 2.5 ps later at FF, the builder's excess over the
  engine's of sign-off's extraction over the views, measured in the
  release run of 1.4 (run record Clock mismatch after the picker repair).
  The offset is a measured figure, not derived: a new builder or engine
  layout needs it measured again, and a wrong one shows only in the own
  check of clock insertion at the top.
- The insertion shares were derived again from the measured trees: 250 to
  320 ps inside a partition and at most 275 ps in the top, with the same
  595 ps total (specification, section Clock tree). The builder's
  313.1 ps at SS lies within its share since the root buffer that makes
  its timing view agree with flat timing; the total across the levels is
  555.6 ps in A0 and B0 and 549.6 ps in C0.
- Every clock tree mixes thresholds, because the trims swap cells between
  their regular and low-threshold twins. Clock cells by threshold
  (`make check-clock-nets` in the release runs of 1.3 and 1.3.1): engine 171 regular
  and 3 low, builder 54 regular and 879 low, the top's own 63 regular and 1,175 low, and
  the C0 engine 119 regular and 14 low. The engines' trees are regular and the
  builder's and the top's low, and the two flavours slow down differently
  from FF to SS (the builder's insertion by 1.70 times, the engines' by
  1.90). The partition mismatch and the skew are signed at SS and FF only;
  at a corner between them, or with the flavours apart in their own
  process spread, the partitions' insertions can lie further apart than
  at either signed corner, and nothing here measures that.
- The B0 configurations' ECO-share goals divide by fixed counts of the A0
  layouts, and those of the engine and the builder (17,571 and 60,189) are
  the counts before the picker repair of release 1.4; the A0 layouts of
  release 1.5 hold 18,193 and 60,228 (`runs/signoff/layout_counts.txt`).
  The recorded shares, 0.023% and 0.056%, are therefore not the true
  0.022% and 0.056%; both are far under the 3% limit. The configurations
  were not changed, since that needs the B0 whole runs again.
- The flat own checks of the top take 4 to 13 minutes each in the timer.
- No run carries any counter into its upper half. The largest counts of
  any run are 32,992 descriptors of engine 2 and 32,992 frames
  (`descriptor_count`), 35,536 frames and 2,274,304 bytes (`one_engine`),
  and fewer than 2,500 commands, so fewer dropped and aborted. The late
  carry into each counter's upper half, and the snapshot's take of the
  upper halves one cycle after the lower, are never exercised, and a fault
  that takes an upper half from one bit too low passes every run for
  BYTES, DROPPED and ABORTED, and for the DESCRIPTORS of engines 0, 1 and
  3 where it touches one engine alone. A carry takes 65,536 descriptors or
  frames, at least 65,536 cycles, or 2^24 bytes.
- The top bench's runs take 39 to 48 s together in the sign-off command's
  bench check (38.9 s with four runs side by side on an idle machine, 48
  s in CI beside the other levels' checks), at or over the 40 s beyond
  which the command notes that its gate-level and mutation checks slow
  down; `descriptor_count` adds about 4.3 s of it.
- The sign-off command's comparison of the builder's synthesized netlist
  with its RTL (its `rtl` check, in A0 and B0) passes with a note that
  some compare points in the CRC rest on 20,000 random cycles rather than
  a proof: 449 of 35,723 in A0 and B0 in the release run of 1.3.1, and
  291 in A0 and 449 in B0 in the run of `9c92cb0`, so the number changes
  from run to run. The project's own proof of the same netlist against
  the same RTL, with scan held off and the scan outputs, which the RTL
  ties low, taken off both sides, is complete (`make
  equivalence-mysid_builder`, in CI), and it finds the difference in a
  copy with one gate changed (`make fault-equivalence-mysid_builder`, in
  CI).

### Revision C0

C0 is derived from B0 and keeps B0's limits. Its RTL and bench change is a
set of patches in `eco/c0/` (the engine RTL, the engine bench and the top
bench) that `make c0-sources` applies to a copy in `build/c0_sources`, so
A0 and B0 build from `rtl/` and `tb/` as they are. The builder is B0's,
unchanged. The specification gives C0 limits of its own, with an engine of
11,900 to 12,150 um2 and a top of at least 100,000 um2, which a wider C0
engine at the 54% target would need.

Closed in release 1.3:

- The pick rule, the bounds and the rate table in the specification
  (section Revision C0), design review rows C1 to C7, and the interface and
  integration notes for each revision.
- The Murphi model of the C0 picker on the sparse set and the sets of C1,
  C2, C6 and C7, with the second group and the fair pass-over each shown to
  be needed (`make model`, 15 min 31 s on two threads).
- The picker in the registered form with the successor rule of C3, after
  the combinational form missed 700 ps once the fair pass-over was added
  (run record C0 picker). The sparse set runs at 1.000 descriptors a cycle
  and no connection starves.
- The C0 engine bench: every released run plus `rates` and `swaps`, with
  both bounds asserted at the ports in every run, and every mutant of the
  C0 engine's draw caught.
- The C0 top bench: the released runs, with fixed sparse sets and pairs in
  each engine at the end of `one_engine`, held at the MAC port to both
  bounds and the sparse rate. It catches the five picker mutants that
  survived the C0 top's first draw; the mutation check on the same draw
  then caught 28 of 30 and 20 of 20, and the two left have the written
  arguments of top 8 and top 18 (specification, section C0 top draw). The
  release run of 1.3.1's whole run of the C0 top, with this phase, caught
  28 of 30 and 20 of 20 (hung runs counted as caught, as the sign-off
  command does), and its two survivors are top C0 10 and top C0 20 of
  those arguments.
- Every clock net of the C0 engine within 60 ps: 54.8 ps at worst, after
  its long branch buffer became a BUFx16f. The earlier 60.2 ps came from
  two leaf buffers 40 to 46 um from their driver, and the step of the
  earlier attempts read the edge at the driver's output (run record Engine
  C0 layout).
- The C0 engine laid out anew on the B0 floorplan (run record Engine C0
  layout) and the C0 top as an ECO on the routed B0 top (run record Top C0
  ECO), with their configurations, frozen checks against B0, own checks,
  simulations, pictures, hand-off views, the timing summary and steps in
  `make signoff`.

Open:

- Not met, a row of `signoff/pending`: the C0 engine's cells fill 65.3% of
  its rows after placement, against the 54% target within 3 points (`make
  check-utilization REVISION=c0`; 63.7% before the repairs of release
  1.4). The plan keeps the B0 outline, which A0 filled 51.9% in release
  1.3.1 and fills 53.8% in release 1.5, and C0 synthesizes to 15,154 cells against A0's 13,135, where the plan estimated
  about 800 more. Three forms missed: the combinational picker of the
  plan's rule placed 65.1%, the combinational picker with the fair
  pass-over missed 700 ps at synthesis, and the registered one built here
  placed 63.7%. The registered form of the plan's rule would save 476
  synthesized cells but starves connections (run record C0 picker). A
  fourth attempt tried the layout tool's own settings that trade area
  against period; none came within 5 points of the target (`make
  utilization-study` at commit `51864a8`: 62.6% at best). The same study
  placed A0's netlist of release 1.3.1 on the same floorplan with B0's
  constraints from the first placement, as C0 has them, and read 55.5%
  against A0's 51.9%: the 90 ps transition limit costs 3.6 points before
  any picker change, which the B0 engine, an ECO of the routed A0 engine,
  never pays (run record Engine C0 layout, section Utilization).
- Not met, two rows of `signoff/pending`: C0's own limits ask for an
  engine of 11,900 to 12,150 um2 and a top of 100,000 to 102,990 um2, and
  C0 keeps the B0 engine's 11,322 um2 and the B0 top's 95,896 um2, since its
  engine is laid out on the B0 floorplan under an ECO of the routed B0 top.
  A C0 engine of 132 x 92 um would hold its placed cells at about 54% (an
  estimate from the placed cell area), but it needs a C0 top of its own
  with a new floorplan and layout around it, which is not done. The C0
  engine and top therefore give SIGNOFF OPEN.

Closed in release 1.3.1:

- The C0 top's whole run passes its record check: its recorded ECO share
  was renewed from the release layout (20 instances, 0.087%), and the
  release run of 1.3.1 gives SIGNOFF PASS at every level of C0.

Weaknesses:

- C0 synthesizes to 15,154 cells, 2,019 more than A0's 13,135, where the
  plan estimated about 800.
- The routed C0 engine missed setup on two endpoints by up to 28.6 ps on
  the flow's extraction, and a scripted setup repair on its routed
  database resized nine cells (0.04%). With the clock ECO of release 1.5
  in the same script, its whole run reads +16.3 ps setup at SS and +9.0 ps
  hold at FF in the release run of 1.5.
  The C0 top's ECO repairs setup too, since a scan output in func of the
  first ECO missed by 1.7 ps where the C0 engine's chain ends 40 ps later
  at its pin than B0's.
- The C0 engine's tree is built as before and changed on the routed
  database by a scripted ECO, which places one new buffer at a fixed
  place and names three tree cells by the names that the tree builder
  gave them; a changed netlist or tree needs the script's settings chosen
  again (run record Clock mismatch after the picker repair). Two of its
  figures keep thin margins: the SRAM of bank 0 leads its flops by 18.8 ps
  at SS against 20 ps, and `clknet_0__03276_`, which the ECO does not
  touch, reads 59.3 ps against 60 ps.
- The second group ahead is unknown after a swap until P2 stays in its
  group for a cycle, so a chain of switches after a reset can lose a slot
  (model counterexample, specification section Revision C0).
- The bound of E + 5 descriptors of others, and the bound at the ports of
  section Bank rule, rest on the benches' runs and the model's sets, not on
  a proof for every set.
- The Murphi models keep the picker of release 1.3.1 in `engine.m` and C0's
  picker without the late bar in `engine_c0.m`. They were not changed or
  run for the repairs of release 1.4.
- The C0 top bench's order and rate checks work with one engine active at a
  time, and accept a frame far behind the pointer as a return in the first
  five frames of a set. The C0 engine bench prints its rate figures without
  failing on them; the sign-off command's goals hold every row of the
  rate table.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD and OpenSTA, Verilator, and the sign-off command `signoff`, which
is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: source checks of every level and of the C0 engine (lock, design, bench, mutants, coverage), the CI flow with its equivalence proof, the floorplan and scan check, the early sign-off runs, the C0 engine's on its global placement, and the equivalence proof of the builder's synthesized netlist with its broken copy |
| `make equivalence-mysid_builder`, `make fault-equivalence-mysid_builder` | the proof that the builder's synthesized netlist equals its RTL with scan held off, and the same check on a copy with one gate changed, which must find a difference (about a minute each) |
| `make signoff` | every level of every revision from a clean checkout: A0 layouts, the B0 ECO, the C0 engine layout and the C0 top's ECO, the whole sign-off run of each level and revision, the own checks and the scan and reset simulations, the pictures, the hand-off views and the timing summary, with a summary of every step in `build/signoff/summary.txt` (see Sign-off schedule) |
| `make model` | the Murphi models of the credit link, the engine pipeline and the C0 picker, with each fix switched off once (about 16 minutes on two threads) |
| `make final-mysid_engine`, `final-mysid_builder`, `views`, `final-mysid_tg` | one level to its routed database and GDS |
| `make utilization-study` | places the A0 and C0 engines again from their floorplans under one change each and reads their placed utilization (about a minute; see `tools/README.rst`) |
| `make eco`, `make views-b0` | the B0 ECO of every level, and the B0 views of the partitions |
| `make c0-sources`, `final-mysid_engine_c0`, `views-c0`, `eco-mysid_tg_c0` | the C0 sources (the released RTL and engine bench with the patches of `eco/c0/`), the C0 engine's layout, its views beside the builder's B0 views, and the C0 top's ECO |
| `make pictures` | the placed and routed picture of every level and revision, and the top's clock tree, in `runs/` (`NAME_place.png`, `NAME_route.png`, `NAME_b0_place.png`, `NAME_b0.png`, `mysid_tg_clock.png`), drawn from the layouts in `build/` |
| `make handoff`, `make timing-summary` | the hand-off views of both revisions in `build/handoff/`, and `runs/timing_summary.rst` |
| `make own-checks`, `make scan-checks`, `make check-faults` | the project's own checks on the routed levels (`REVISION=b0` for B0, `REVISION=c0` for C0, whose builder is B0's; run `make c0-builder-links` once) |
| `make check-frozen-b0`, `make check-frozen-c0` | macro places and power grid of B0 against A0, and of C0 against B0 |

Build results go to `build/`. A stage is redone when the content of its
inputs changes.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the package and the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | benches, the reference model, and behavioural SRAM models |
| `model/` | Murphi models |
| `constraints/` | one SDC per level for both modes |
| `eco/` | the B0 ECO: its script, the constraint overlay and its make rules; `eco/c0/` holds the C0 patches of the RTL and the engine bench and the C0 rules |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts and settings |
| `tools/` | the tool layer: synthesis scripts, tool commands and options, versions |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits and the open rows |
| `scripts/` | own checks, the floorplan and scan check, and the SRAM timing-view copy |
| `tests/` | scan and reset benches, and the generators of the checks' bad inputs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records, layout pictures and sign-off excerpts |

## Sign-off schedule

`make signoff` runs every step in one make, in four lanes of pinned threads
that add up to the machine's 15 cores. A lane runs its steps one after the
other, and a step also waits for the steps whose files it reads. The
layout steps all run in one lane, because every make that reaches a
layout recomputes the content keys of the partitions, and two such makes
at once race on the key files. `FLOW_THREADS` keeps its default of 4,
since the top floorplan's key includes it.

| lane | threads | steps |
|---|---|---|
| builder | 6 | builder layout, builder A0 run (`-j 6`), top A0 run (`-j 6`), the top's A0 own checks in three chains |
| layout | 4 | engine layout, views, top layout, partition ECO, top ECO, C0 top ECO, engine B0 run (`-j 4`), then with the engine lane's threads the builder B0 run (`-j 8`), the top B0 run (`-j 8`), then with the builder lane's threads too the top C0 run (`-j 12`), the top's B0 and C0 own checks in three chains each |
| engine | 4 | engine A0 run (`-j 4`), C0 engine layout, C0 engine run (`-j 4`) |
| check | 1 | simulations, the bad-input cases, pictures, hand-off views, the partitions' own checks of every revision |

The C0 steps first ran within `make signoff` in the release run of 1.3.
The C0 engine's layout and whole run fill the engine lane's idle time,
and the C0 top's whole run comes last on the layout lane, when the builder
lane has ended, so it takes 12 threads. The plan below was made for
release 1.2 and does not include C0; the release run of 1.3.1 gives the
times with it (see Release run).

The summary shows a whole run as OPEN where every failed check is a row of
`signoff/pending`, and an own check as OPEN where it exits with a failure
and `signoff/pending` has a row whose key is the step's name or its start
up to a hyphen. A row of that form under which no step fails fails the
summary. Only a summary with no FAIL and no OPEN reads "SIGNED OFF".

The top's whole run of a revision starts only when both partitions' runs of
that revision are done, because its levels check reads their reports. The
own checks of a level read the extraction of its whole run, so they follow
it. A step whose prerequisite did not pass is skipped and counts as failed.
The timing summary runs last.

Each step writes its log, exit status, wall time and peak memory into
`build/signoff/steps` (`NAME.log`, `.status`, `.seconds`, `.memory`), and
the summary shows the seconds and the peak in GB beside each verdict. The
peak is the largest sum of resident memory over the step's whole process
tree, sampled every second by `scripts/peak_memory.py`. Pages shared
between processes count once for each, so the figure is an upper bound. A
step fails if its memory cannot be read (`make fault-peak-memory`).

### Plan

The release run of 1.1 took 2 h 18 min against the plan's 2 h 05 min (see
Release run for its step times and peaks). The plan below was made before
it. It rests on whole runs of the sign-off command at `-j 6` on the
release run's layouts (commit `31bcda7`), each in its own output folder
while other work loaded the machine, and on the release run's step times
on this 15-core machine. The runs are bound by the processor: the engine's
run kept 5.9 of its 6 threads busy, and the top's 5.0. The top's run is
mostly DRC, which the sign-off command splits into 194 windows of one
thread each. That run was stopped after 4311 s, with every other check
done and 105 of the windows finished, at 9.3 GB with about 0.45 GB a
window, so its peak stands but its time comes from the release run. The
builder's run was stopped after 1238 s, with 40 of its 72 windows and
every check but DRC and mutants done. In the release run the partitions'
runs shared the machine four at a time and took up to twice as long as
alone. Each expected time is a measured one scaled by 6 over the new
thread count. Figures marked as estimates were not measured.

| step | threads | peak memory | measured | expected |
|---|---|---|---|---|
| engine A0 whole run | 4 | 6.1 GB | 630 s at `-j 6` | 945 s |
| builder A0 whole run | 6 | 15.2 GB | about 2200 s at `-j 6`, from its DRC progress when stopped | 2200 s |
| engine B0 whole run | 4 | about 6 GB (estimate, as A0) | | 945 s (estimate, as A0) |
| builder B0 whole run | 8 | about 20 GB (estimate, 8/6 of A0's peak) | | 1650 s (estimate, as A0) |
| top A0 whole run | 6 | 14.3 GB | 4236 s at `-j 6` in the release run | 4236 s |
| top B0 whole run | 8 | about 19 GB (estimate, 8/6 of A0's peak) | 3858 s at `-j 6` in the release run | 2894 s |
| top layout without its pictures | 4 | not measured | 348 s in the release run, of which about 100 s the picture | 248 s |
| top ECO with the B0 views, without its picture | 4 | not measured | 559 s in the release run, of which about 238 s the picture | 321 s |
| pictures | 1 | not measured | 565 s of processor time on the release run's layouts | about 600 s |

The longest path runs through the builder lane: builder layout (264 s),
builder A0 run (about 2200 s), top A0 run (4236 s) and the longest chain of
the top's A0 checks (about 820 s), which ends about 7520 s (2 h 05 min)
after the start. On the layout lane the top's B0 run starts at about
3570 s and ends with its checks at about 7410 s. The engine lane's threads
stand idle from about 1040 s to 1920 s, while the builder B0 run waits for
the engine B0 run. On the slower machine, where the release run of 1.0
took 4 h 57 min against 3 h 17 min here and the top's whole runs 95 min
against 71 min, this scales to between 2 h 50 min and 3 h 10 min.

Memory is highest while two large runs overlap: the builder's A0 and B0
runs (15.2 GB and about 20 GB) from about 1920 s, the top's A0 run and the
builder's B0 run, and then both top runs (14.3 GB and about 19 GB) from
about 3570 s to 6460 s. Each sum stays under 36 GB, beside the check lane,
against the machine's 47 GB. The own checks' memory was not measured, and
the top's checks run in three chains rather than seven for that reason.

You can try the schedule without running the tools: `make signoff
STEP_STUB=DIR STEP_STUB_SCALE=60` replaces each step's command by a sleep
for the seconds in `DIR/NAME.seconds`, divided by the scale. The runs then
show no verdict and fail, as they must.
