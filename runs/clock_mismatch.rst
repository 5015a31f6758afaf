Clock mismatch after the picker repair
======================================

The release run of 1.4 (commit ``1e930f3``) failed the top's own check of
clock insertion in every revision, and the C0 engine's and C0 top's check
of every clock net, all of which release 1.3.1 met. This record gives the
figures behind the mends of release 1.5. Figures marked "sign-off
extraction" come from the sign-off command's own extraction of the layout
(``signoff run --only parasitics,slack``) in the development build, timed
by the project's own checks of clock insertion and clock nets; a
partition's mean is the mean of its flops' clock arrivals, early and late
averaged, from the top's clock pin.

Partition mismatch at the top
-----------------------------

The mended engine's tree is 18.0 ps earlier at SS and 10.9 ps earlier at
FF than release 1.3.1's, so the top's engine branches carry more of the
top's delay. The sign-off extraction of the release layout, read at the
output of each branch cell, gives each cell's share of the delay:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell
     - SS (ps)
     - FF (ps)
     - SS / FF
   * - delay buffer BUFx4, regular threshold (engine 2)
     - 33.3
     - 17.2
     - 1.94
   * - delay buffer BUFx4, low threshold (engine 0)
     - 25.7
     - 14.9
     - 1.72
   * - last buffer BUFx12f, low threshold (engine 0)
     - 17.5
     - 10.2
     - 1.72

The builder's own tree shrinks less from SS to FF than the engine's (the
views read 291.8 and 175.1 ps against 241.6 and 127.2 ps), so the engines'
branches must carry more delay at SS than at FF, and a regular-threshold
chain adds the most at SS. Engines 2 and 3, nearer the middle of the
trunk, took three regular-threshold delay buffers where the tree stage
allowed three, and came 7 to 9 ps after engines 0 and 1 at SS and 5 to 7
ps before them at FF:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - release run of 1.4
     - builder
     - engine 0
     - engine 1
     - engine 2
     - engine 3
     - apart
   * - SS (ps)
     - 491.1
     - 495.9
     - 497.9
     - 504.4
     - 504.8
     - 13.6
   * - FF (ps)
     - 293.5
     - 280.7
     - 281.8
     - 275.3
     - 275.4
     - 18.2

Mends, in ``flow/mysid_tg/route.mk`` and ``view_insertion.tcl``:

- The delay chains take low-threshold buffers only (BUFx4, BUFx3 and
  BUFx2), up to five; engines 2 and 3 now take four BUFx4 of the low
  threshold.
- The builder's view is read 4.6 ps later at SS and 2.5 ps later at FF.
  In the release run of 1.4 the sign-off extraction put the builder's tree
  21.3 and 9.8 ps after its view and the engine's 16.7 and 7.3 ps after
  its view; the difference is added to the builder alone, so the
  partitions keep their place against the top's own registers.

The tree stage's estimate of the mismatch fell from 18.0 ps to 13.8 ps,
and the trim on the global routes ended at 12.8 ps at SS and 12.3 ps at
FF. A first run with the low-threshold chains alone, without the
builder's offset, ended at 7.8 ps at SS and 13.4 ps at FF on the flow's
extraction, with FF still the worse corner, and was not kept.

Development build, sign-off extraction:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - top
     - builder
     - engine 0
     - engine 1
     - engine 2
     - engine 3
     - apart
   * - A0, SS (ps)
     - 494.5
     - 503.3
     - 503.8
     - 506.6
     - 507.4
     - 12.9
   * - A0, FF (ps)
     - 295.0
     - 284.1
     - 285.3
     - 282.8
     - 283.0
     - 12.3
   * - B0, SS / FF
     -
     -
     -
     -
     -
     - 12.8 / 12.3

The A0 top's worst clock net reads 54.2 ps, its latest flop 555.6 ps at
SS, setup +35.1 ps and hold +11.3 ps; the B0 top's setup +35.1 ps and
hold +6.3 ps.

C0 engine insertion and clock net
---------------------------------

The C0 engine kept the two root buffers aimed at release 1.3.1's B0
engine, and its tree read 284.9 ps at SS and 150.4 ps at FF at sign-off,
26.6 and 15.9 ps after the mended B0 engine's; the C0 top is an ECO of the
B0 top, so its engines came 33 to 42 ps after the builder at SS.
``clknet_leaf_1_clk`` drove twelve loads over 141 um of wire: nine in the
channel left of bank 1, and four at x 89 to 92 um, round the SRAMs of
banks 1 and 2, where its edge read 62.3 ps at SS.

Tries, each on the routed C0 engine, figures on the flow's extraction
unless marked:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - change
     - flop spread at SS
     - far edge
     - kept
   * - fresh layout with one root buffer
     - 39.6 ps
     - not read
     - no
   * - far driver to its low-threshold twin (sign-off extraction, release wires)
     - 34.1 ps
     - 55.9 ps
     - no
   * - far driver to a BUFx24 (sign-off extraction, after the ECO's route)
     - 22.5 ps
     - 61.8 ps
     - no
   * - four far loads on a BUFx12f at (88, 68) um
     - 36.5 ps
     - not read
     - no
   * - four far loads on a BUFx16f at (86, 30) um
     - 37.3 ps
     - 41.6 ps
     - no
   * - the same behind a BUFx4
     - 45.2 ps
     - not read
     - no
   * - four far loads on a BUFx10 at (86, 36) um
     - 30.3 ps
     - not read
     - no
   * - four far loads on a BUFx10 at (86, 44) um
     - 32.7 ps
     - 38.7 ps
     - no
   * - the same, with clkbuf_1_0_0_clk at the low threshold
     - 24.5 ps
     - below 51 ps
     - yes

In the kept form the BUFx2 root buffer is taken out and the BUFx4 root
becomes a BUFx8, which brings the mean to the B0 engine's. Sign-off
extraction of the kept form: mean 255.3 ps at SS and 137.9 ps at FF (B0
engine 258.3 and 134.5), flop spread 24.2 and 19.3 ps, SRAMs 18.8 ps at
most ahead of their launching flops against 20, worst clock net 59.3 ps at
``clknet_0__03276_``, which the ECO does not touch and which read the same
in the release run of 1.4, setup +16.3 ps and hold +9.0 ps. The ECO
changes 15 of 25,718 instances.
