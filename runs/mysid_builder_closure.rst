Frame builder utilization
=========================

The routed builder was 49.2% full against its 46% target, more than the 3
points allowed. The target is a floorplan figure, and the outline was
derived from the cells after scan, placement and repair, taps included, so
the own check (``make check-utilization``) now measures it on the placed
layout (``3_place.def``) and prints the routed figure beside it. The routed
figure is not held to the target.

The builder was then taken once more from the floorplan to the GDS, with
its scan chains stitched gate by gate, on three threads. Every other input
is that of the routed run in the run record Frame builder routing. Setup
and hold slack are the sign-off command's (``--only
slack,electrical,placement``), and the other figures are from the flow's
reports and the own checks. The SRAMs have a typical view only, so every
figure on a path through them is an estimate.

Growth by class
---------------

Synthesis gives 38,853 standard cells. The own check sorts the cells of
each layout by the names that each step gives the cells it adds. Fill is
left out and taps are counted. The sign-off count of 62,162 routed cells
leaves out the taps and the three tie cells. The columns below are those of
the routed run of Frame builder routing, stitched by location:

=========================  ======  ========  ======  ============
Class                      Placed  um2       Routed  um2
=========================  ======  ========  ======  ============
Synthesized cells          36,970  6,799.6   36,825  6,784.0
Taps                        4,504    131.3    4,504    131.3
Port buffers                  554     40.2      554     40.9
Net buffers                17,255  1,333.7   17,649  1,346.1
Slew and load buffers         472     43.2      941     85.9
Logic rebuilt for setup       732     70.1      881     91.6
Clock tree                      0      0.0      450    108.1
Hold buffers                   23      1.5    4,865    389.4
All cells                  60,510  8,419.7   66,669  8,977.5
Utilization                46.1%             49.2%
=========================  ======  ========  ======  ============

The net buffers are the largest class, and 16,128 of them are already in
place after global placement, whose timing-driven repair adds 1,236 um2, or
17.5% of the cell area. They drive the wide selects, the 2,112 SRAM input pins under their 90 ps
limit (5,521 buffers in trees that reach an SRAM) and the ``scan_en`` tree
(1,675 buffers). They are part of the area from which the outline was
derived. Between placement and the routed layout the cell area grows by
558 um2, or 3.1 points, and the hold buffers are 388 um2 of it, or 2.1
points.

Cause
-----

Hold repair found 1,414 endpoints short of hold after the clock tree and
put in 2,152 buffers, then 374 more endpoints after the global route, which
took 2,690 buffers over its passes. The flow's report on the final layout
reads::

    cells 62162, cell area 8846 um2, hold buffers 4865 with 389 um2 (4.4%)

Each hold buffer was followed along its chain of hold buffers to the pins
that it ends on. Of the 4,865, 3,022 end on scan inputs alone and 33 more
on scan inputs and logic. The location order cut the flops into twelve
columns and snaked through each, so a chain passed from one clock branch to
another at nearly every other step. The builder has 21 clock branches,
the root and 20 clock gates, the largest with 1,366 flops, and 4,991 of the
11,011 flop-to-flop shift steps crossed between two of them. A shift step
has no logic, so the skew between the two branches is met with buffers.
Of the scan inputs behind hold buffers, 2,664 took their data from a flop
on another branch, 29 from one on the same branch and 188 through a repair
buffer or from a port.

Fix
---

``flow/scripts/scan_stitch.tcl`` now has a gate order, which the builder
sets with ``SCAN_CHAIN_ORDER = gate``. Each clock's flops are grouped by
the net on their clock pin after the first global placement, that is by
clock gate, and the groups are taken west to east by the mean x of their
flops. Within a group the chain snakes through vertical bands. The chains
are then cut from that order at equal lengths, so a chain meets each gate
once.
The engine keeps the location order, and its global placement stitches the
same 2,686 flops in the same order as before.

The new placement crosses between branches at 20 of the 11,011 steps, and
the hold buffers on scan inputs fall from 3,022 to 71. Hold repair found
876 endpoints after the clock tree and 311 after the global route. The
flow's report and the own check now read::

    cells 60186, cell area 8749 um2, hold buffers 2630 with 235 um2 (2.7%)
    PASS  placed utilization 46.4%: 8465.7 um2 over 18259.7 um2, target 46% within 3%
          routed utilization 48.6%: 8880.6 um2 over 18259.7 um2, +2.6 points from the target, not checked

All 12 chains still shift in the routed netlist::

    scan shift of mysid_builder: all 12 chains pass

Results
-------

=================================  ===============  ===============
Figure                             By location      By gate
=================================  ===============  ===============
Placed utilization                 46.1%            46.4%
Routed utilization                 49.2%            48.6%
Placed cells, taps included        60,510           60,777
Routed cells, taps included        66,669           64,693
Hold buffers                       4,865            2,630
  ending on scan inputs            3,022 (+33)      71
  ending on flop data inputs       1,014            1,088
  ending on SRAM inputs            631              1,197
  ending on other logic or ports   165              274
Hold buffer area (um2)             389.4            234.9
Slew and load buffers              941              1,478
Clock tree buffers                 450              512
Global-route wire (um)             855,794          894,491
Global-route overflow (edges)      204              241
Router violations                  0                0
WNS setup at SS (ps)               +32.6            +18.9
Worst hold at FF (ps)              +8.5             +11.8
=================================  ===============  ===============

The gate order takes 2,235 hold buffers and 154.5 um2 off the routed
builder, but the routed figure falls by only 0.6 points, to 48.6%. The
SRAM inputs took 566 more hold buffers, and repair put in 537 more slew and
load buffers. On the flow's extraction ``u_template1.u_macro`` is clocked
12.5 ps after its launching flops at SS, where it was 6.2 ps ahead before.
The SRAM inputs are repaired against 12 ps of hold uncertainty beyond their
50 ps of hold, so a late SRAM clock costs delay on every input. The
global-route wire is 4.5% longer, and the slew and load repair grows with
it. The chains change the global placement, since they are stitched before
it, so these shifts come with the new order and cannot be told apart from
it in a single run.

The tightest setup path is still ``mac_ready`` into the enable of the MAC
output clock gate. It missed by 36.7 ps on the global routes (29.3 ps
before), and sign-off now reads it closer than before::

    mac_ready (in) -> ... -> u_readout.u_mac_gate.u_icg        0.0189 slack (MET)

The worst hold path at FF no longer starts at a port::

    u_input.read_pointer[1] -> ... -> u_input.sizing_length[5]  0.0118 slack (MET)

Not checked
-----------

Only the sign-off groups slack, electrical and placement were run, with
the own checks of utilization, cell mix and clock insertion and the scan
shift and reset runs on this level. The sign-off groups clocks, DRC, LVS,
antenna, power and IR drop were not run, and neither was equivalence. The top was not rebuilt on the new
builder view. The engine was taken through global placement only. Its own
location order leaves 422 of its 891 hold buffers on scan inputs, which
the gate order would likely remove too.
