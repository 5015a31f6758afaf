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

The C0 tree came out 11 ps earlier than B0's at SS and 4 ps at FF with the
A0 root buffer. A second buffer of the same size overshot by 17 ps. The
later choices came from a script that tried every pair of masters on the
routed database of the run before and timed the flops at both corners. It
predicted within 0.5 ps for runs 4 and 6, and 2 ps low for run 3, because
the repair after the tree changes a little with the root. Run 6, in the
release settings, lies 2.0 ps under B0 at SS and 0.1 ps at FF in this
measure. Measured from the clock pin without a driver, as the top's views
give it, it lies 0.3 ps over B0 at SS (257.3 against 257.0 ps) and 1.0 ps
at FF (138.0 against 137.0 ps). The flop spread is 20.8 ps at SS and
15.7 ps at FF (share 28 ps), and the SRAMs are clocked 6.8 to 10.4 ps
ahead of their flops at SS.

Utilization
-----------

The built picker places 2,873 um2 of cells in the engine's 4,510 um2 of
rows, 63.7%, against the 54% target within 3 points (the first picker
placed 2,938 um2, 65.1%). The A0 engine places 2,339 um2, 51.9%. The
target sized the A0 outline, and the plan keeps that outline in C0, so
the own utilization check fails on C0 and stays a listed miss. Global
routing left an overflow of 144 before its last passes, and detailed
routing ended clean.

Whole run
---------

The first whole run of the built engine (``signoff run
signoff/mysid_engine_c0.toml``) passed every check but two. Its setup
slack was +25.2 ps and its hold slack +8.6 ps. The mutation check caught
25 of 30 mutants of the whole draw against a bar of 26, and its five
survivors and four more of the control draw all lie in the picker's new
logic. The record check failed for want of a row in ``runs/signoff.csv``.
