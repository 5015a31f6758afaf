Engine C0 layout
================

The C0 engine is laid out anew from the patched netlist on the B0 engine's
floorplan (``make final-mysid_engine_c0``, build folder
``build/mysid_engine_c0``). The engine's floorplan scripts and settings
place the same outline, pins, pin order, SRAMs and power grid, and the B0
constraint overlay is read from synthesis on. Hold is repaired to 6 ps
beyond the 10 ps uncertainty, the same 16 ps as in A0, and the SRAM inputs
to 17 ps. The own frozen check (``make check-frozen-c0``) finds the four
SRAMs and 15,230 power shapes as in B0, and the sign-off command's frozen
check finds the outline, pins and pin order unchanged.

Form
----

The form was chosen at the first placement. The first C0 picker added
2,741 synthesized cells to the engine, 21%, and the built one adds 2,098.
An ECO on the routed B0 engine would have to place that many cells among
the old ones at 52% utilization, move most of them to make room, and
reroute most nets, with no tool that copies a changed cone into a placed
database. A new layout on the frozen floorplan took 11 minutes to route
with setup met, so every later run is a new layout.

Runs
----

The figures are the flow's report on the router's extraction: the mean
flop insertion at SS and FF with the constraints' port driver, and the
worst setup and hold slack. The B0 engine gives 277.2 and 145.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 16 16

   * - run
     - picker
     - root buffers (beside the tree, at the pin)
     - insertion SS, FF
     - setup, hold
   * - 1
     - combinational, plan's rule
     - BUFx4 R alone, as in A0
     - 265.9, 141.5 ps
     - +21.6, +8.0 ps
   * - 2
     - same
     - BUFx4 R, BUFx4 R
     - 294.5, 156.0 ps
     - +34.8, +7.6 ps
   * - 3
     - same
     - BUFx3 R, BUFx3 R
     - 280.0, 147.7 ps
     - +29.1, +9.1 ps
   * - 4
     - same
     - BUFx4f R, BUFx2 R
     - 275.5, 145.7 ps
     - +34.1, +9.8 ps
   * - 5
     - registered, fair (built)
     - BUFx4f R, BUFx2 R
     - 273.7, 143.0 ps
     - +31.4, +8.5 ps
   * - 6
     - registered, fair (built)
     - BUFx2 L, BUFx2 L
     - 275.2, 145.5 ps
     - +14.3, +8.9 ps
   * - 7
     - registered, fair (built)
     - BUFx4 R, BUFx2 L
     - 278.1, 147.1 ps
     - +18.6, +8.8 ps
   * - 10
     - registered, fair (built)
     - BUFx4 R, BUFx2 L, four tree buffers of low threshold
     - 275.9, 146.3 ps
     - +20.1, +7.4 ps
   * - 11
     - registered, fair (built)
     - BUFx4 R, BUFx2 L, branch buffer ``clkbuf_3_2__f_clk`` a BUFx16f
     - 277.1, 146.7 ps
     - +3.1, +9.1 ps

The C0 tree came out 11 ps earlier than B0's at SS and 4 ps at FF with the
A0 root buffer alone. A second buffer of the same size overshot by 17 ps.
The later choices came from a script that tried every pair of masters on
the routed database of the run before and timed the flops at both
corners. It predicted within 0.5 ps for runs 4 and 6, and 1 to 2 ps low
for runs 3 and 7, because the repair after the tree changes a little with
the root.

Run 6 met the aim, but its small buffer beside the tree drove the root net
at 66.0 ps on the sign-off command's extraction, over the 60 ps limit of
every clock net (``make check-clock-nets REVISION=c0``). Run 7 keeps the A0
root buffer beside the tree and puts the small low-threshold one at the
pin. It lies 0.9 ps over B0 at SS and 1.5 ps at FF in this measure, within
the 2 ps aim. Measured from the clock pin without a driver, as the top's
views give it, it lies 3.2 ps over B0 at SS (260.2 against 257.0 ps) and
2.6 ps at FF (139.6 against 137.0 ps), because the pin now sees the small
buffer's input: the top's branch buffer drives less load and reaches the
pin earlier, which the measure with a driver includes. Its worst clock net
is 59.2 ps on the router's extraction, under the limit with little room.
The flop spread is 20.3 ps at SS and 16.1 ps at FF (share 28 ps).

Utilization
-----------

The built picker places 2,873 um2 of cells in the engine's 4,510 um2 of
rows, 63.7%, against the 54% target within 3 points (the first picker
placed 2,938 um2, 65.1%). The A0 engine places 2,339 um2, 51.9%. The
target sized the A0 outline, and the plan keeps that outline in C0, so
the own utilization check fails on C0 and stays a listed miss. Global
routing left an overflow of 144 before its last passes, and detailed
routing ended clean.

Where the room goes
~~~~~~~~~~~~~~~~~~~

The placement logs of the C0 layout show the area arriving in global
placement: timing-driven placement's own repair of slew, load and fanout
added 541 um2 (+23.9%) to the 2,261 um2 of movable cells (the synthesized
cells and the port buffers), against 322 um2 (+16.2%) in A0. The setup
repair after it started at -102.6 ps with 241 failing ends, the worst at
picker registers, and rebuilt 1,574 cones. By class the C0 layout places
490 um2 of net buffers (A0 301), 240 um2 of rebuilt logic (A0 56) and
2,045 um2 of synthesized cells (A0 1,900), by the own utilization check.
The B0 engine never paid for its constraints in placement, since it is an
ECO of the routed A0 engine that changed two cells; the C0 engine has the
90 ps data transition limit from its first placement, as the plan asks.

``make utilization-study`` (commit ``51864a8``, 2026-12-22, on the A0
and C0 engine placements that make builds at that commit, which came out
as in the release run of 1.3.1: 51.9% and 63.7%) places each engine again
from its own floorplan under one change, with 4 threads, and reads the
placed utilization as the own check does. Setup is the flow's worst slack
at SS on placement parasitics before the repair after placement; every
case ends the repair at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 42 12 16

   * - case
     - change
     - utilization
     - setup before repair
   * - a0
     - none: the A0 engine as built
     - 51.9%
     - -40.5 ps
   * - a0_b0_limits
     - A0's netlist with B0's constraints from the first placement
     - 55.5%
     - -151.3 ps
   * - c0
     - none: the C0 engine as built
     - 63.7%
     - -102.6 ps
   * - c0_transition_120
     - diagnostic only: the design-wide limit back at A0's 120 ps
     - 59.9%
     - -127.3 ps
   * - c0_area_price_0.5
     - the layout tool's price of period in area at 0.5 (default 1.2)
     - 63.4%
     - -173.7 ps
   * - c0_area_price_0
     - the same price at 0
     - 64.1%
     - -514.5 ps
   * - c0_slack_for_area
     - slack beyond the target given back for area
     - 63.1%
     - -101.9 ps
   * - c0_small_rebuilds
     - setup repair rebuilding few and small cones
     - 63.5%
     - -102.6 ps
   * - c0_no_rebuilds
     - setup repair rebuilding no logic
     - 64.9%
     - -251.2 ps
   * - c0_slack_for_area_small_rebuilds
     - both of the two before
     - 62.6%
     - -101.9 ps

So the 90 ps limit from the first placement costs 3.6 points on A0's
netlist, and the picker with the repair of its paths the other 8.2. The
layout tool's settings move the figure by at most 1.2 points either way,
and by 1.1 points down at best, because most of the added area is
buffering for the limits of slew, load and fanout, which no price of
period removes; a lower price leaves the paths further behind, and the
repair then rebuilds more. The 120 ps case only shows the share of the
limit in C0 (3.8 points); C0 keeps B0's 90 ps. This study placed only:
none of its layouts was routed or signed off.

By proportion, the plan's estimate of about 800 added cells, 6% of the
engine's cells, would take A0's 55.5% with B0's constraints to about
59%, also outside 54% within 3 points. This is an estimate from the
study's figures, not a run. The target therefore cannot be met on the
frozen outline with the B0 constraints from the start, even at the
plan's size of the change; only a wider outline or a smaller function
would meet it, and the plan and the requirements allow neither. The row
of ``signoff/pending`` stays, with these four attempts.

Clock net at the limit
----------------------

Run 7's branch net ``clknet_3_2__f_clk``, driven by a BUFx12f of regular
threshold, reached 60.2 ps on the sign-off command's extraction in the own
check of every clock net, against the 60 ps limit (59.2 ps on the router's
extraction in the same check). Runs 8 to 10 added a step after detailed
routing that gave every clock buffer over an aim its low-threshold twin:

* With an aim of 56 ps (runs 8 and 9, the second after a fix that let the
  step reach the tree's buffers) it changed nothing, because the step read
  the edge at the buffer's output pin, 48.0 ps, where the own check reads
  it at the net's loads.
* With an aim of 46 ps (run 10) it swapped four buffers and the flops under
  one of them came 12 ps early, so the spread at SS grew to 31.8 ps against
  the 28 ps share.

A timing session on run 9's routed database, with both corners and the
router's extraction loaded, later showed where the 11 ps come from. The
BUFx12f stands at (81, 12) um, at the right end of its cluster, and two of
its eight leaf buffers stand 40 to 46 um to its left, at (35, 18) and
(42, 6). The net carries 18.3 fF of wire beside 8.2 to 11.2 fF of pins. The
edge leaves the driver at 48.0 ps, reaches the six near leaves at 48.5 to
50.5 ps, and the two far ones at 57.1 and 59.1 ps, the second of them a
BUFx24 of low threshold. So the tool and the own check agree, and the
step of runs 8 to 10 measured the wrong pin. The miss comes from the tree
builder's cluster, whose far leaves a larger driver at the same place
would reach sooner, or a driver moved towards them.

Run 9's layout, identical to run 7's since its step changed nothing, was
kept for the whole run below, and the step was dropped from the settings.

Run 11 gives that branch buffer a BUFx16f of the same threshold right
after the tree is built, ahead of the repair and the trims, which then
balance its flops with the rest. In the same timing session its net
reaches 53.3 ps at the far leaf and 41.2 ps at the driver, and the worst
clock net of the engine is 53.3 ps, against 59.1 ps in run 9. The mean
insertion lies 0.1 ps under B0's at SS and 1.1 ps over it at FF, and the
flops spread 21.1 ps at SS and 18.4 ps at FF. The flow's setup slack fell
from +18.6 to +3.1 ps, on an output path to ``desc_data`` whose repair
buffers came out 15 ps slower, with the clock at its flop within 3 ps of
run 9's. Run 11 is the C0 engine's layout from here on.

Whole run
---------

The first whole run of the built picker, on run 6's layout, passed every
check but two: the mutation check caught 25 of 30 mutants of the whole
draw against a bar of 26, its survivors all in the picker's new logic, and
the record check found no row. The bench now catches every mutant of the
draw.

The whole run of run 9's layout (``signoff run signoff/mysid_engine_c0.toml
--record``) gave SIGNOFF PASS, with 29 checks passed and antenna, rebuilt
views, levels, faults and the record not applicable, and wrote the C0
engine's rows of ``runs/signoff.csv``.

In the release run of 1.3 the whole run of run 11's layout failed only its
record check, against run 9's rows: setup slack +16.2 ps against +42.1 ps,
and wire length 185,170 um against 181,470 um, each outside 2%. The worst
setup path runs from ``u_picker.current_one_hot[16]`` into
``u_picker.second_above[11]``, whose leaf buffer hangs on the resized
branch, so the larger buffer brings its capture edge earlier. How much of
the 26 ps that accounts for, and how much a different repair after the
tree, was not measured path by path. A
whole run with ``--record`` on a layout with the same final DEF gave
SIGNOFF PASS with the same figures and renewed the rows, and the release
run's step was repeated on them and passed with 30 checks.

In the release run of 1.3.1 (commit ``40fe4ac``) run 11's layout came out
with the same figures and the C0 engine's whole run gave SIGNOFF PASS with
30 checks at its first run, in 1,407 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - B0 engine
     - C0 engine, run 9
     - C0 engine, run 11
   * - setup slack at SS
     - +43.3 ps
     - +42.1 ps
     - +16.2 ps
   * - hold slack at FF, 10 ps uncertainty
     - +5.8 ps
     - +9.3 ps
     - +8.8 ps
   * - synthesized cells
     - 12,620
     - 14,917
     - 14,917
   * - cell area
     - 2,484 um2
     - 3,000.9 um2
     - 3,038.4 um2
   * - power at the workload (estimate)
     - 28.1 mW
     - 28.4 mW
     - 28.4 mW
   * - mean insertion at SS, FF (own check)
     - 276.3, 145.4 ps
     - 274.8, 145.9 ps
     - 274.0, 145.6 ps
   * - flop spread at SS, FF (share 28 ps)
     - 16.5, 18.6 ps
     - 20.0, 17.3 ps
     - 22.8, 19.8 ps
   * - SRAM lead at SS (share 20 ps)
     - 8.3 to 11.0 ps
     - 5.5 to 8.5 ps
     - 5.6 to 6.9 ps
   * - worst clock net at SS (limit 60 ps)
     - 55.9 ps
     - 60.2 ps
     - 54.8 ps
   * - worst data net at SS (limit 90 ps)
     - 74.8 ps
     - 82.4 ps
     - 73.4 ps

The B0 figures are those of the release runs of 1.2 and 1.3, which agree.
Every path through an SRAM rests on its typical-only model, so those
slacks and the power are estimates.
