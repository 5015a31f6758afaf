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

Release 1.1 delivers both revisions of every level: A0, and B0, an ECO of
the routed A0 databases that raises the hold uncertainty to 10 ps and cuts
the data-net transition limit to 90 ps. It is tagged `v1.1`.

In the release run of 1.1 every level of both revisions gives SIGNOFF PASS
in a whole run of the sign-off command, every clock net of every level is
within 60 ps, and the top's own registers keep to their share of the skew
table. The design is still **not signed off**, because the builder's own
flops spread 32.8 ps at SS against their 28 ps share, and one of its SRAMs
is clocked 22.3 ps ahead of its flops against 20 ps (see Status).

Since release 1.1, the clock trees of every level are trimmed on the
global routes and again on the routed extraction, the builder's SRAM
clocks are sized to their aim and its tree has a fast root buffer, and the
top's partition branches are trimmed to bring the partitions level at both
corners (run records Builder clock branches and Top clock trim). These
changes make release 1.2; its release run, on a clean checkout of commit
`dadc769`, started 2026-12-21 17:01 UTC and has not finished, so every
figure below is still release 1.1's. The recorded sign-off figures in
`runs/signoff.csv` were renewed for the new layouts.

## Releases

A tag does not always travel with the branch, so each release names the
commit that its figures come from.

| release | figures from | tag | changes since the release before |
|---|---|---|---|
| 1.1 | `8c80158`, release run of 2026-12-21 11:36 UTC | `v1.1` | The top's register tree holds its wires between cells to 60 um and its leaf clusters to 20 um across (run record Top register tree). The builder's MAC output registers stand next to their pins, with a lane for the port buffers, and the MAC outputs are budgeted at 500 ps with the builder's clock lag (run record MAC output margin). An own check of every clock net at 60 ps. Better tests or written arguments for every surviving mutant. `make signoff` in lanes of pinned threads, with the peak memory of every step and the pictures drawn as a step of their own. |
| 1.0 | `919a239`, release run of 2026-12-21 00:15 UTC | `v1.0` at `31bcda7` | First release of A0 and B0 of every level. |

Release 1.0 stays buildable at its commit.

## Release run

`make signoff` ran on a clean checkout of commit `8c80158` with an empty
build folder, started 2026-12-21 11:36 UTC, with no step run by hand. It
took 2 h 18 min on this 15-core machine, against 3 h 17 min for the
release run of 1.0 here. The release run of 1.0 took 1.5 times as long on
another, slower machine, which scales this run to about 3 h 25 min there. The six whole runs took 722 s
(engine), 1,656 s (builder), 5,038 s (top), 832 s, 1,437 s and 4,177 s
(B0), and the top's A0 and B0 runs overlapped for 67 minutes. The largest
step peaks were 17.8 GB (builder B0), 15.0 GB (top B0), 14.9 GB (builder A0),
14.5 GB (top A0) and 7.1 GB (engine B0). `runs/signoff/` holds
excerpts of each whole run and the summary of every step, `runs/signoff.csv`
the recorded figures, and `runs/timing_summary.rst` the timing per level,
revision, mode and corner. The pictures in `runs/` were drawn from the
layouts of this run.

The summary reads "NOT SIGNED OFF: 4 failed, 0 open". The failed steps
are the builder's own clock-tree check and the flat one of the top, each
in A0 and B0, which judge the builder's flop spread and SRAM lead at SS
(see Status).

A first start of this run, at commit `e5f5872`, was stopped after 32
minutes. The builder's and the top's figures had moved beyond the 2% that
the record check allows, so the figures of the checks that give them were
renewed first (commit `8c80158`). The top's power was left as recorded,
because a run of the top's checks alone reads no partition power, and the
whole run then passed its record check.

## Targets and results

Every figure comes from the release run of 1.1. Figures that rest on the
SRAMs' typical-only model (every path through an SRAM and every power
figure) are estimates.

A0:

| target | limit | engine | builder | top | run |
|---|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS | PASS | PASS | `runs/signoff/` |
| setup slack at SS | at least 0 | +41.3 ps | +35.5 ps | +50.9 ps | whole runs |
| hold slack at FF, 5 ps uncertainty | at least 0 | +10.8 ps | +13.1 ps | +11.4 ps | whole runs |
| flat timing across the levels | at least 0 | | | +35.5 ps setup at SS, +10.8 ps hold at FF | `make check-flat-timing` |
| data transition | 120 ps (90 ps on SRAM inputs and partition ports) | 81.6 ps | 93.2 ps | 75.5 ps | whole runs, `make check-b0-counts` |
| clock transition at the registers | 60 ps | 29.7 ps | 32.4 ps | 33.3 ps | whole runs |
| clock transition on every clock net | 60 ps | 55.7 ps | 58.1 ps | 51.8 ps on its own nets, 58.1 ps flat through the partitions | `make check-clock-nets` |
| insertion, top `clk` pin to every flop and SRAM | at most 595 ps | | | 543.9 ps SS, 321.1 ps FF | `make check-clock-insertion` |
| skew across all levels | at most 100 ps | | | 54.3 ps SS, 48.7 ps FF | `make check-clock-insertion` |
| skew shares: own flops of a partition, partition mismatch, top's own flops | 28, 16, 26 ps | 16.3 ps SS, 16.8 ps FF | 32.8 ps SS (open), 24.2 ps FF | 5.4, 19.8 ps SS; 12.0, 16.0 ps FF | `make check-clock-insertion` |
| SRAM clock lead over its flops | at most 20 ps | 15.6 ps | 22.3 ps SS (open), 15.7 ps FF | | `make check-clock-insertion` |
| hold buffers | under 8% of cell area | 3.0% | 2.1% | 2.1% | `make check-cell-mix` |
| SLVT cells | at most 25% | 0% | 0% | 0% | `make check-cell-mix` |
| utilization after placement | 54% engine, 46% builder, within 3 points | 51.9% | 45.9% | | `make check-utilization` |
| static IR drop | 1% partitions, 2% top | 0.71% | 0.47% | 1.77% | whole runs |
| DRC and LVS | clean | clean | clean | clean | whole runs |
| power at the workload (estimate) | | 28.1 mW | 51.9 mW | 169.2 mW | whole runs |
| MAC throughput, 64-byte frames | at least 544 Gb/s | | | 544.1 Gb/s | top bench `+test=workload` |
| descriptor accepted to first beat | at most 16 cycles | | 11 cycles | | builder bench `+test=latency` |
| synthesized cells (ceiling) | 25,240 / 44,000 / 20,000 | 12,620 | 38,834 | 14,266 | whole runs |
| die | outline goal within 1% | 123.066 x 92 um | 160.758 x 204.12 um | 437.94 x 218.97 um | whole runs |

B0, with hold uncertainty 10 ps and 90 ps on data nets:

| target | limit | engine | builder | top | run |
|---|---|---|---|---|---|
| whole sign-off run, with the frozen check | SIGNOFF PASS | PASS | PASS | PASS | `runs/signoff/` |
| instances changed by the ECO | at most 3% | 1 of 17,571, 0.006% | 28 (19 added, 9 resized), 0.05% | none, 0% | whole runs, frozen and goals |
| setup slack at SS | at least 0 | +41.3 ps | +35.0 ps | +50.9 ps | whole runs |
| hold slack at FF, 10 ps uncertainty | at least 0 | +6.2 ps | +8.1 ps | +6.4 ps | whole runs |
| data transition | 90 ps | 81.6 ps | 83.7 ps | 75.5 ps | `make check-b0-counts REVISION=b0` |
| clock transition on every clock net | 60 ps | 55.7 ps | 58.1 ps | 51.8 ps on its own nets, 58.1 ps flat through the partitions | `make check-clock-nets REVISION=b0` |
| flat timing across the levels, 10 ps hold uncertainty | at least 0 | | | +35.4 ps setup at SS, +6.2 ps hold at FF | `make check-flat-timing REVISION=b0` |
| hold buffers | under 10% of cell area | 3.0% | 2.1% | 2.1% | `make check-cell-mix REVISION=b0` |
| insertion and skew | 595 ps, 100 ps | | | 544.1 ps and 54.4 ps at SS, 321.1 ps and 48.7 ps at FF | `make check-clock-insertion REVISION=b0` |
| skew shares | 28, 16, 26 ps | met | 33.0 ps SS (open), SRAM lead 21.7 ps SS (open) | 5.4, 19.8 ps SS; 12.0, 16.0 ps FF | `make check-clock-insertion REVISION=b0` |
| macro places and power grid against A0 | unchanged | unchanged | unchanged | unchanged | `make check-frozen-b0` |

`CONNECTIONS` stays at 1,024: the engine synthesizes to about 12,600 cells
at 1,024 connections and 8,400 at 512, so no setting in the accepted range
reaches the 20,000-cell estimate, and the design is not padded to reach it.
The builder exceeds its estimate and stays under the specification's
ceiling, which applies to synthesized cells.

## Status

The RTL is frozen at commit `93afde2`. B0 changes no RTL: its netlists are
proved equal to the unchanged RTL by the whole runs.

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
- CI (`.ci/run`, which runs `make ci`) took 5 min 30 s on a clean clone at commit `057ae9c`, the release content.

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
  clock lag. The top's worst setup rose from +6.1 ps to +50.9 ps, and its
  worst MAC path is now `mac_ready` at +54.4 ps (run record MAC output
  margin). The budget of every interface of
  the top is in the specification, section Interface budgets.
- Every mutant that survived the release run of 1.0 has a better test or
  a written argument in the specification. The engine's `command_wait`
  run checks the bound on a passed-over connection's wait and catches
  engine mutant 22.

Open (each stands in `signoff/pending` with its figure):

- The builder's own flops spread 32.8 ps at SS against their 28 ps share,
  and `u_buffer1` is clocked 22.3 ps ahead of its flops against 20 ps
  (33.0 ps and 21.7 ps in B0). Both are met at FF. This came with the MAC
  output strip. A tighter skew bound on the builder's tree met both, but
  made the builder 20 ps later than the engines at the top (run record
  Builder flop spread).
- An engine with a sparse eligible set whose banks repeat with period three
  gets about 0.73 descriptors a cycle. The specification states the limit;
  the fix, which lets the first picker stage hand the second a second
  group, is a functional change for the next job.

## Using the repository

You need the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD and OpenSTA, Verilator, and the sign-off command `signoff`, which
is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: source checks of every level (lock, design, bench, mutants, coverage), the CI flow with its equivalence proof, the floorplan and scan check, and the early sign-off runs |
| `make signoff` | every level of both revisions from a clean checkout: A0 layouts, the ECO, the whole sign-off run of each level and revision, the own checks and the scan and reset simulations, the pictures, the hand-off views and the timing summary, with a summary of every step in `build/signoff/summary.txt` (see Sign-off schedule) |
| `make model` | both Murphi models, with each fix switched off once (about 5 minutes) |
| `make final-mysid_engine`, `final-mysid_builder`, `views`, `final-mysid_tg` | one level to its routed database and GDS |
| `make eco`, `make views-b0` | the B0 ECO of every level, and the B0 views of the partitions |
| `make pictures` | the placed and routed picture of every level and revision, and the top's clock tree, in `runs/` (`NAME_place.png`, `NAME_route.png`, `NAME_b0_place.png`, `NAME_b0.png`, `mysid_tg_clock.png`), drawn from the layouts in `build/` |
| `make handoff`, `make timing-summary` | the hand-off views of both revisions in `build/handoff/`, and `runs/timing_summary.rst` |
| `make own-checks`, `make scan-checks`, `make check-faults` | the project's own checks on the routed levels (`REVISION=b0` for B0) |

Build results go to `build/`. A stage is redone when the content of its
inputs changes.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the package and the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | benches, the reference model, and behavioural SRAM models |
| `model/` | Murphi models |
| `constraints/` | one SDC per level for both modes |
| `eco/` | the B0 ECO: its script, the constraint overlay and its make rules |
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
| layout | 4 | engine layout, views, top layout, partition ECO, top ECO, engine B0 run (`-j 4`), then with the engine lane's threads the builder B0 run (`-j 8`) and the top B0 run (`-j 8`), the top's B0 own checks in three chains |
| engine | 4 | engine A0 run (`-j 4`) |
| check | 1 | simulations, the bad-input cases, pictures, hand-off views, the partitions' own checks of both revisions |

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
