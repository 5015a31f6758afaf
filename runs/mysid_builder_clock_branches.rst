Builder clock branches
======================

Release 1.1 missed two shares of the skew table in the builder at SS, in
both revisions: its own flops spread 32.8 ps against 28 ps, and the SRAM
``u_buffer1`` was clocked 22.3 ps ahead of its launching flops against
20 ps (run record Builder flop spread). This record follows the runs that
found the cause and the fix. Every layout here was run from a clean build
folder of its own on the release 1.1 settings with one change at a time,
unless the row says otherwise. Figures marked "flow" are the flow's stage
report on the router's own extraction; the sign-off figures are in the
last section.

The flow's clock report
-----------------------

The record of release 1.1 said that the flow's report judged the late
arrivals alone. That was wrong. A probe on the routed builder printed both
arrivals at one flop, ``u_readout.landing_upper[1]``, at SS: 274.1 ps early
and 317.2 ps late, with the report taking their mean, as the check does.
The 23.5 ps that the flow showed came from its report after the clock
tree, on placement estimates. The report on global routes gave 41.4 ps and
the report on the router's extraction 33.0 ps, against the check's 32.8 ps
on the sign-off extraction. The estimates, not the definition, were off:
they took the platform's wire figures.

With the estimates taken from the extraction rules (the layout tool's own
estimate model, in ``tools/``), the same databases gave:

===============================  ===============  ===============  ==========
Figure at SS, flow               after the tree   global routes    extracted
===============================  ===============  ===============  ==========
flop spread, platform figures    23.5 ps          41.4 ps          33.0 ps
flop spread, extraction rules    28.0 ps          33.5 ps          33.0 ps
mean flop arrival, rules         303.3 ps         303.6 ps         303.5 ps
===============================  ===============  ===============  ==========

On a later layout (F1 below), the mean of every branch on the global
routes came within 2 ps of the extracted one, where the placement
estimates after the tree were up to 10 ps off for the readout branches.
The flow's report now takes its estimates from the rules, lists each
branch (the clock gate above a flop, or the ungated tree) with its flops'
range and mean and the gate's place, and ends with the shares met or
missed at that stage.

The branches
------------

The flops of the release 1.1 settings, grouped by the clock gate above
them (flow, extracted, SS):

==========================================  =======  ================  =======
Branch                                      flops    range (ps)        mean
==========================================  =======  ================  =======
ungated                                     2,291    291.8 to 311.9    298.8
``u_readout.u_mac_gate``                    523      292.7 to 305.7    298.7
``u_header.u_s2_gate`` to ``s4_gate``       3,811    296.9 to 307.9    299.9 to 303.3
``u_generator.g_bank[0]``, ``[1]``          1,036    300.7 to 310.6    304.6, 305.3
``u_input.g_entry[0]`` to ``[7]``           944      301.6 to 317.7    305.7 to 316.3
``u_readout.g_entry[3]``                    512      295.5 to 308.5    301.4
``u_readout.g_entry[0]`` to ``[2]``         1,536    306.2 to 324.9    311.5 to 315.1
==========================================  =======  ================  =======

Each readout entry's gate (an ``ICGx1``) stands near (102, 81) um and
clocks 512 flops spread over 86 x 140 um of the east half, through three
or four levels of buffers. Those branches were balanced on placement
estimates and came out up to 15 ps late once extracted. The tree's wires
and leaf clusters had no bounds, and the SRAM taps are picked from the
arrivals on the tree's nets, which lie a buffer's delay apart: the log of
the tree stage showed taps 14.7 and 16.0 ps from their aim.

Runs
----

=====  ==============================================================  ====================  ============  =========  ========
Run    Change                                                          spread SS, FF (flow)  SRAM leads    mean SS    setup
=====  ==============================================================  ====================  ============  =========  ========
base   release 1.1 settings                                            33.0, 22.2            -2.7 to 23.0  303.5      +24.4
A      gates may be copied, wire 60 um, leaf cluster 20 um             22.8, 16.3            -7.6 to 6.6   339.5      +30.1
A2     as A, no root buffer                                            27.4, 18.9            -12.8 to 8.2  303.8      +38.7
C      tree built without the data paths (no bounds)                  26.2, 20.0            -4.1 to 19.2  324.2      +29.1
F1     A2 without gate copies, estimates from the rules for all        29.5, 20.1            up to 29.3    275.4      +23.7
F2     F1 with the tool's own tree repair after the tree               30.8, 23.6            up to 27.2    276.7      +8.6
G1     F1 with the SRAM buffers sized to their aim                     29.7, 21.2            within 20     276.4      +15.3
G2     G1, tree built without the data paths                           23.1, 20.9            within 20     300.5      +13.6
H3     A2 with rules for clock measurements only, SRAM buffers sized,  23.9, 16.8            4.0 to 12.7   302.3      +35.6
       and the clock trim on the global routes
H4     H3 with a trim window of 16 ps                                  20.9 at global route  (stopped)
=====  ==============================================================  ====================  ============  =========  ========

Setup is the worst slack in ps on the router's extraction at SS; hold at
FF stayed between +11.0 and +13.5 ps in every run.

- A: no gate was copied (20 gates before and after); the bounds alone made
  the leaf clusters smaller (42 to 48 leaves under a readout gate instead
  of 16 to 25) and the spread fell, but the tree came 36 ps later, which
  moves the builder away from the engines at the top.
- A2: without the root buffer the mean came back to 303.8 ps, and the
  spread to 27.4 ps, too close to the share. ``u_readout.g_entry[0]``
  again lay 15 ps behind the other branches (318.2 against 300 to 305 ps).
- The tool's own repair of a standing tree, tried on the routed base and
  after the tree (F2), undid its round on the routed base (the clock slew
  rose to 56.8 ps) and changed 41 cells after the tree, with the spread
  and setup worse.
- F1, G1: with the rules in force for the tree and its repair too, setup
  after routing fell by 15 to 25 ps, and the taps still landed up to 17 ps
  from their aim. Sizing the SRAMs' middle and last buffers brought every
  tap within 5 ps of its aim on the estimates.
- H3 is the fix that was kept:

  - the builder's tree holds its wires between cells to 60 um and its
    leaf clusters to 20 um across, as the top's does, and has no root
    buffer, so its mean insertion stays where it was;
  - the SRAMs are aimed on arrivals taken as the check takes them, on
    estimates from the rules, and their middle and last buffers are sized
    to the aim;
  - on the global routes, where the estimates from the rules foretell the
    extraction, each clock gate and leaf buffer with a flop outside a
    20 ps window around the mean of all flops is resized to bring its
    flops into it, and the SRAM buffers are sized to their aim once more;
    setup and hold are then repaired again on the trimmed tree;
  - repair keeps the platform's wire figures, on which the margins were
    set.

  The trim resized two readout gates (``g_entry[0]`` to an LVT ``ICGx1``,
  ``g_entry[1]`` to ``ICGx2``) and six leaf buffers, and took the spread
  on the global routes from 22.7 to 20.9 ps. In the engine no group lay
  outside the window, and its spread stayed 13.5 ps.
- H4: a 16 ps window resized 11 cells and left the spread on the global
  routes at 20.9 ps, since the latest leaf has no faster size. Not kept.

Sign-off extraction of H3, and two more changes
-----------------------------------------------

H3's layout was built again with the release's thread count and gave the
same database. The sign-off command's slack, placement, routing and
power checks on it and the own checks on its extraction gave a flop
spread of 25.1 ps at SS and 17.3 ps at FF, SRAM leads of 2.7 to 11.7 ps,
a worst clock net of 56.3 ps (the clock pin's own net), setup +40.9 ps
and hold +12.8 ps.

Two changes followed:

- The same trim runs once more on the router's extraction, with each
  clock gate, leaf buffer and SRAM clock buffer free to take only its twin
  of the other threshold, whose layout and pins are the same, so that no
  wire moves. Its window is centred between the earliest and the latest
  flop, so that both ends move in. It moved 14 leaf buffers to the regular
  threshold and took the builder's spread on the router's extraction from
  23.9 to 22.9 ps (sign-off: 23.5 ps at SS, 17.3 ps at FF). The latest
  flops, behind a leaf that is already the fastest, stayed.
- The top built on this builder missed its partition mismatch share when
  timed flat (run record Top clock trim): without a root buffer the
  builder's clock pin drove the long wire to its tree's first buffer, and
  its timing view put its flops 7.7 ps later than flat timing did. A
  low-threshold BUFx16f beside the pin took the error under 1 ps, and
  made the builder's mean 314.1 ps at SS on the router's extraction, 12 ps
  later than without it, where release 1.1's BUFx4 added 36 ps over the
  bounded tree. On the router's extraction the builder's flops then spread
  20.7 ps at SS and 16.0 ps at FF, with SRAM leads of 5.7 to 12.7 ps, setup
  +30.7 ps and hold +13.6 ps.

These are the settings of the release run.

Release run
-----------

The release run of 1.2 (commit ``dadc769``) built these settings again
from a clean checkout, with the same databases, and ran the whole sign-off
runs and the own checks on the sign-off command's extraction. Before and
after, A0 (B0 gives the same clock figures, with the builder's SRAM leads
from 5.1 ps at SS and the partition mismatch 10.0 and 15.7 ps):

==============================================  ==================  ==================
Figure (own check, sign-off extraction)         release 1.1         release 1.2
==============================================  ==================  ==================
builder's flop spread at SS, FF (share 28 ps)   32.8, 24.2 ps       21.8, 15.8 ps
builder's SRAM leads at SS (share 20 ps)        up to 22.3 ps       5.0 to 11.1 ps
builder's SRAM leads at FF                      up to 15.7 ps       2.6 to 9.3 ps
builder's mean insertion at SS, alone           304.3 ps            313.1 ps
partition mismatch at SS, FF (share 16 ps)      5.4, 12.0 ps        10.1, 15.6 ps
top's own flop spread at SS, FF (share 26 ps)   19.8, 16.0 ps       17.1, 16.2 ps
worst clock net at SS (limit 60 ps)             58.1 ps (builder)   55.9 ps (engine)
builder's worst clock net at SS                 58.1 ps             53.5 ps
builder setup at SS, hold at FF, sign-off       +35.5, +13.1 ps     +32.3, +13.8 ps
==============================================  ==================  ==================

Every whole run of A0 and B0 gave SIGNOFF PASS, and the summary of the
run reads "SIGNED OFF: every step passed". The partition mismatch at FF
has 0.4 ps left of its share; the router's extraction had put it at
13.5 ps (run record Top clock trim).

Clock cells by threshold
------------------------

After the trims the builder's clock nets are driven by 879 low-threshold
and 54 regular-threshold cells (``make check-clock-nets`` on the router's
extraction of the layout rebuilt after release 1.2). Run record Top clock
trim gives every level's counts and what the mix risks between the signed
corners.
