Top register tree
=================

Release 1.0 left two targets of the top open, and both came from one
stage of the top's register tree on ``clk``. The tree was taken again
from the placement, with the partitions, their views, the placement and
every other setting unchanged. Flow figures are from
``flow/mysid_tg/report_stage.tcl`` and from a timer session on the
router's extraction. Own-check figures are from
``make check-clock-insertion`` with ``CHECK_EXTRACTION=flow``. Sign-off
figures are from the sign-off command's slack, clocks and electrical
groups on the final DEF (``--only slack,electrical,clocks``), with the
partitions timed by their Liberty views.

The slow stage
--------------

Every clock net of the release 1.0 top was listed with its driver, its
sinks, its routed length and layers, and its worst transition at SS. One
net stood out::

    clknet_5_3__f_clk  drv clkbuf_5_3__f_clk (BUFx16f) at 133.0,55.9  sinks 2
                       bbox 47.3 x 112.6 um  routed 205.3 um  slew 83.3 ps at clkbuf_leaf_6_clk/A
    next worst         clknet_leaf_54_clk  51.8 ps

The tree builder had placed ``clkbuf_5_3__f_clk`` in the middle channel
between the engine columns, 56 um above the south edge. From there one
net ran down to ``clkbuf_leaf_5_clk`` in the south margin (181.1, 4.6) and
up into the spine to ``clkbuf_leaf_6_clk`` (148.2, 117.2). The net was
already on the upper layers with the tree's non-default rule (112 um on
M7, 47 on M6 and 46 on M5), so neither its layers nor a detour explain
it: a single wire of 205 um with two loads is simply too long for one
stage. The tree builder's slew aim (45 ps) holds at register pins only,
and this net reaches none. On the placement estimate it read 51 ps, on
the global routes 104 ps and after extraction 83 ps.

Behind it, ``clkbuf_leaf_6_clk`` took 43 ps with the slow edge at its
input, and its branch runs on through ``clkbuf_leaf_9_clk`` and
``clkbuf_8_6_0_clk`` to the leaves of the west half of the spine
(``clkbuf_leaf_52`` to ``61``), about 300 flops. Those leaves were reached
at 430 to 433 ps at SS against 399 ps for the leaves at the west end, so
the top's own flops spread 36.7 ps. The balance on the global routes only
delays early groups, and the earlier attempts (run record Top closure)
did not touch this stage.

Fix
---

The tree builder's options bound both causes. The wire between two
cells of the tree is held to 60 um (``-distance_between_buffers``), so no
inner net can span the channel and the spine at once, and a leaf cluster
to 20 um across (``-sink_clustering_max_diameter``), so that every leaf
buffer stands among its flops. The widest leaf cluster of release 1.0 was
42 um. Both options are in ``TOP_CTS_ARGS``. Nothing else changed.

Results
-------

==========================================  ==============  ==============
Figure                                      release 1.0     bounded tree
==========================================  ==============  ==============
worst clock net at SS, flow extraction      83.3 ps         51.1 ps
worst clock net at SS, global routes        104.1 ps        65.5 ps
top's own flop spread at SS (own check)     34.9 ps         17.7 ps
top's own flop spread at FF (own check)     30.4 ps         16.9 ps
partition mismatch at SS / FF               13.3 / 8.6 ps   11.3 / 11.4 ps
latest insertion at SS                      515.8 ps        530.1 ps
skew across the levels at SS / FF           63.9 / 37.8 ps  53.5 / 47.0 ps
sign-off worst setup at SS                  +6.1 ps         +13.7 ps
sign-off worst hold at FF                   +11.2 ps        +16.6 ps
top cells                                   23,053          22,162
hold buffers (share of cell area)           2,203 (4.4%)    1,132 (2.2%)
router violations                           0               0
==========================================  ==============  ==============

The release 1.0 own-check figures are from its release run on the
sign-off extraction; the new ones are on the router's extraction. The
worst clock net on the global routes (65.5 ps) is the one estimate above
the limit. It falls to 51.1 ps once routed and extracted, so the tree is
judged on the extraction. The worst clock net after extraction is the
``ring_clk`` port net (51.1 ps), which the input's driving cell sets.
The tree has 1,099 buffers against 900 before, and the top has 891
fewer cells in all, since hold repair needed half as many buffers.

The B0 ECO was run again on the new top with the same ``[frozen]``
table. It found no hold end under its margin and changed no cell, so the
B0 top is the A0 top under the B0 constraints. Its slack, clocks,
electrical and frozen groups passed, with setup at +13.8 ps and hold at
+11.6 ps against 10 ps of uncertainty.

The worst setup path is still ``mac_data[119]`` from the builder, now at
+13.7 ps. It is traced in the run record MAC output margin.

Not run here: the sign-off command's other groups, and the own checks on
the sign-off extraction. Both come from the whole runs of the release.

Release run
-----------

The release run of 1.1 (commit ``8c80158``) built this tree again on the
builder with its MAC strip, and ran the whole sign-off runs and the own
checks on the sign-off command's extraction:

==========================================  ==============
Figure                                      release 1.1
==========================================  ==============
whole runs, A0 and B0                       SIGNOFF PASS, SIGNOFF PASS
worst clock net at SS, A0 and B0            51.8 ps (top), 58.1 ps (flat)
top's own flop spread at SS, FF             19.8, 16.0 ps
partition mismatch at SS, FF                5.4, 12.0 ps
latest insertion at SS, FF                  543.9, 321.1 ps
skew across the levels at SS, FF            54.3, 48.7 ps
sign-off worst setup at SS                  +50.9 ps
sign-off worst hold at FF                   +11.4 ps
==========================================  ==============
