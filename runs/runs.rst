Runs
====

Each row is a layout run that decided something. Its record, beside this
file, gives the failing paths or report lines, the cause and the fix. Slack
is in ps at SS for setup and at FF for hold, with 5 ps of hold uncertainty
in A0 and 10 ps in B0. Placement rows are the flow's
figures on placement parasitics with ideal clocks; routed rows are the
sign-off command's on its own extraction, unless marked "flow". Every path
through an SRAM rests on its typical-only model, so those figures are
estimates. Overflow is global-route overflow, DRC is the router's count
after detailed routing, and area is the die.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 9 9 9 12 8 14

   * - level
     - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um)
   * - mysid_engine
     - first placement
     - placed
     - -114.3
     - -8,473
     - not timed
     - 18 edges
     - not routed
     - 113.8 x 92
   * - mysid_engine
     - wider outline, repair after placement
     - placed
     - +68.4
     - 0
     - not timed
     - 4 edges
     - not routed
     - 123.1 x 92
   * - mysid_engine
     - first route
     - routed, GDS
     - +44.8
     - 0
     - +5.3
     - 54 edges
     - 0
     - 123.1 x 92
   * - mysid_engine
     - root buffer, SRAM clock taps, hold to 11 ps
     - routed, GDS, SIGNOFF PASS
     - +2.1
     - 0
     - +10.0
     - 54 edges
     - 0
     - 123.1 x 92
   * - mysid_builder
     - first placement
     - placed
     - -292.1
     - -331,930
     - not timed
     - 438 edges
     - not routed
     - 140 x 204.1
   * - mysid_builder
     - outline from placed area, repair after placement
     - placed
     - +27.3
     - 0
     - not timed
     - 200 edges
     - not routed
     - 160.8 x 204.1
   * - mysid_builder
     - soft blockages at the SRAM pin edges, low-threshold clock tree
     - routed, GDS, SIGNOFF PASS
     - +32.6
     - 0
     - +8.5
     - 68 edges
     - 0
     - 160.8 x 204.1
   * - mysid_tg
     - plan's floorplan, equal margins
     - placed
     - +1.2
     - 0
     - not timed
     - 24,930 tracks
     - not routed
     - 434.2 x 217.1
   * - mysid_tg
     - ring node held at the south channel
     - global placement
     - not kept
     - not kept
     - not timed
     - 39,077 tracks
     - not routed
     - 434.2 x 217.1
   * - mysid_tg
     - wide south margin, ring logic under the builder's pins
     - placed
     - +43.4
     - 0
     - not timed
     - 99 tracks
     - not routed
     - 434.2 x 217.1
   * - mysid_tg
     - first route, views from routed partitions
     - routed, GDS
     - -23.5
     - -97.9
     - +10.4
     - 161 edges
     - 0
     - 434.2 x 217.1
   * - mysid_tg
     - 11.7 um middle channel, 22 um spine, chains gate by gate
     - routed, GDS, SIGNOFF PASS
     - +40.9
     - 0
     - +10.3
     - 16 edges
     - 0
     - 437.9 x 219.0
   * - mysid_engine
     - root clock gate on a driver of its own (run record Session engine setup closure)
     - routed, GDS
     - +41.3
     - 0
     - +10.8
     - 33 edges
     - 0
     - 123.1 x 92
   * - mysid_builder
     - chains stitched gate by gate (run record Frame builder utilization)
     - routed, GDS
     - +18.9
     - 0
     - +11.8
     - 118 edges
     - 0
     - 160.8 x 204.1
   * - mysid_tg
     - output budgets as sign-off counts them, tree balanced on the global routes, on the partitions above (run record Top closure)
     - routed, GDS
     - +6.1
     - 0
     - +11.2
     - 21 edges
     - 0
     - 437.9 x 219.0
   * - mysid_engine
     - release run, A0
     - routed, GDS, SIGNOFF PASS
     - +41.3
     - 0
     - +10.8
     - 33 edges
     - 0
     - 123.1 x 92
   * - mysid_builder
     - release run, A0
     - routed, GDS, SIGNOFF PASS
     - +18.9
     - 0
     - +11.8
     - 118 edges
     - 0
     - 160.8 x 204.1
   * - mysid_tg
     - release run, A0
     - routed, GDS, SIGNOFF PASS
     - +6.1
     - 0
     - +11.2
     - 21 edges
     - 0
     - 437.9 x 219.0
   * - mysid_engine_b0
     - release run, B0 ECO (run record B0 ECO)
     - ECO routed, GDS, SIGNOFF PASS
     - +41.3
     - 0
     - +6.2
     - not rerouted globally
     - 0
     - 123.1 x 92
   * - mysid_builder_b0
     - release run, B0 ECO
     - ECO routed, GDS, SIGNOFF PASS
     - +18.6
     - 0
     - +6.8
     - not rerouted globally
     - 0
     - 160.8 x 204.1
   * - mysid_tg_b0
     - release run, B0 ECO
     - ECO routed, GDS, SIGNOFF PASS
     - +6.2
     - 0
     - +6.2
     - not rerouted globally
     - 0
     - 437.9 x 219.0
   * - mysid_tg
     - register tree with 60 um wires and 20 um leaf clusters (run record Top register tree)
     - routed, GDS
     - +13.7
     - 0
     - +16.6
     - 3 edges
     - 0
     - 437.9 x 219.0
   * - mysid_tg_b0
     - B0 ECO on that top, no cell changed
     - ECO routed, GDS
     - +13.8
     - 0
     - +11.6
     - not rerouted globally
     - 0
     - 437.9 x 219.0
   * - mysid_builder
     - MAC output registers held next to their pins, 500 ps output budget, ``mac_ready`` hold padded inside (run record MAC output margin)
     - routed, GDS
     - +35.5
     - 0
     - +13.1
     - 126 edges
     - 0
     - 160.8 x 204.1
   * - mysid_tg
     - on the builder above (run record MAC output margin)
     - routed, GDS
     - +30.9
     - 0
     - +12.2
     - 47 edges
     - 0
     - 437.9 x 219.0
   * - mysid_builder
     - release run of 1.1
     - routed, GDS, SIGNOFF PASS
     - +35.5
     - 0
     - +13.1
     - not kept
     - 0
     - 160.8 x 204.1
   * - mysid_tg
     - release run of 1.1
     - routed, GDS, SIGNOFF PASS
     - +50.9
     - 0
     - +11.4
     - not kept
     - 0
     - 437.9 x 219.0
   * - mysid_builder_b0
     - release run of 1.1, B0 ECO
     - ECO routed, GDS, SIGNOFF PASS
     - +35.0
     - 0
     - +8.1
     - not rerouted globally
     - 0
     - 160.8 x 204.1
   * - mysid_tg_b0
     - release run of 1.1, B0 ECO, no cell changed
     - ECO routed, GDS, SIGNOFF PASS
     - +50.9
     - 0
     - +6.4
     - not rerouted globally
     - 0
     - 437.9 x 219.0
   * - mysid_builder
     - tree skew bound 20 ps, not kept (run record Builder flop spread)
     - routed, GDS
     - +9.4
     - 0
     - +12.6
     - not kept
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - A: gates may be copied, 60 um wires and 20 um leaf clusters in the tree (run record Builder clock branches), not kept
     - routed, GDS (flow)
     - +30.1
     - 0
     - +12.9
     - 133 edges
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - A2: as A without the root buffer, not kept
     - routed, GDS (flow)
     - +38.7
     - 0
     - +12.0
     - 151 edges
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - C: tree built without the data paths, not kept
     - routed, GDS (flow)
     - +29.1
     - 0
     - +11.7
     - 109 edges
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - F1: A2 with wire estimates from the extraction rules for the tree and repair, not kept
     - routed, GDS (flow)
     - +23.7
     - 0
     - +13.1
     - 178 edges
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - F2: F1 with the layout tool's own tree repair after the tree, not kept
     - routed, GDS (flow)
     - +8.6
     - 0
     - +12.2
     - 150 edges
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - G1: F1 with the SRAM clock buffers sized to their aim, not kept
     - routed, GDS (flow)
     - +15.3
     - 0
     - +13.2
     - 278 edges
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - G2: G1 with the tree built without the data paths, not kept
     - routed, GDS (flow)
     - +13.6
     - 0
     - +11.0
     - 261 edges
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - H3: A2 with rules for the clock measurements only, SRAM clock buffers sized, clock trim on the global routes (kept)
     - routed, GDS (flow)
     - +35.6
     - 0
     - +13.5
     - 175 edges
     - 0
     - 160.8 x 204.1
   * - mysid_builder
     - H3 with the clock trim again on its routed extraction and a BUFx16f root buffer beside the clock pin (run record Builder clock branches, kept)
     - routed, GDS (flow)
     - +30.7
     - 0
     - +13.6
     - not read
     - 0
     - 160.8 x 204.1
   * - mysid_tg
     - T0: release 1.1 top settings on the new partitions (run record Top clock trim), not kept
     - routed, GDS (flow)
     - +49.1
     - 0
     - +12.8
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg
     - T1: tree balance on estimates from the rules, clock trim on the global routes, not kept
     - routed, GDS (flow)
     - +68.3
     - 0
     - +12.9
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg
     - T2: T1 with the partitions' last buffers trimmed, not kept
     - routed, GDS (flow)
     - +69.6
     - 0
     - +13.0
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg
     - T3: T2 on partitions trimmed when routed, top trimmed when routed, not kept
     - routed, GDS (flow)
     - +35.8
     - 0
     - +11.9
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg
     - T4: T3 with every branch cell trimmed; flat mismatch 19.4 ps at SS, not kept
     - routed, GDS (flow)
     - +46.3
     - 0
     - +11.8
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg
     - R1: T4 on the builder with its root buffer (12 threads), not kept
     - routed, GDS (flow)
     - +53.9
     - 0
     - +14.2
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg
     - R2: R1 with every buffer size open to the branch trim (kept)
     - routed, GDS (flow)
     - +57.7
     - 0
     - +14.1
     - not read
     - 0
     - 437.9 x 219.0
   * - mysid_engine_c0
     - run 1: combinational picker of the plan, A0 root buffer (record Engine C0 layout)
     - routed, GDS (flow)
     - +21.6
     - 0
     - +8.0
     - not read
     - not read
     - 123.066 x 92
   * - mysid_engine_c0
     - run 6: fair registered picker, two low-threshold root buffers, root net 66.0 ps
     - routed, GDS (flow)
     - +14.3
     - 0
     - +8.9
     - not read
     - not read
     - 123.066 x 92
   * - mysid_engine_c0
     - run 7 (run 9 the same): A0 root buffer behind a small one, clock net 60.2 ps
     - routed, GDS (sign-off)
     - +42.1
     - 0
     - +9.3
     - not read
     - 0
     - 123.066 x 92
   * - mysid_engine_c0
     - run 10: four tree buffers of low threshold, spread 31.8 ps, not kept
     - routed, GDS (flow)
     - +20.1
     - 0
     - +7.4
     - not read
     - not read
     - 123.066 x 92
   * - mysid_engine_c0
     - run 11: run 9 with the long branch buffer a BUFx16f, clock net 53.3 ps, kept
     - routed, GDS (sign-off)
     - +16.2
     - 0
     - +8.8
     - not read
     - 0
     - 123.066 x 92
   * - mysid_engine
     - utilization study a0_b0_limits: A0's netlist placed with B0's constraints from the start, 55.5% (record Engine C0 layout, Utilization)
     - placed
     - 0.0
     - 0
     - not timed
     - not routed
     - not routed
     - 123.066 x 92
   * - mysid_engine_c0
     - utilization study, the layout tool's area settings: 62.6% at best, 64.9% at worst, against 63.7% as built (same record)
     - placed
     - 0.0
     - 0
     - not timed
     - not routed
     - not routed
     - 123.066 x 92
   * - mysid_tg_c0
     - ECO on the routed B0 top with run 7's views (record Top C0 ECO)
     - routed, GDS (flow)
     - +10.8
     - 0
     - +9.1
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_engine
     - picker with the fair pass-over and the late bar, on the released outline (record Picker and ring repairs); placed utilization 53.8%
     - routed, GDS (sign-off)
     - +64.3
     - 0
     - +9.2
     - not read
     - 0
     - 123.066 x 92
   * - mysid_engine_c0
     - C0 picker with the late bar on the B0 floorplan, before the routed setup repair
     - routed, GDS (flow)
     - -28.6
     - -42.4
     - +10.1
     - not read
     - not read
     - 123.066 x 92
   * - mysid_engine_c0
     - the same after the routed setup repair, nine cells resized; placed utilization 65.3%
     - routed, GDS (sign-off)
     - +18.3
     - 0
     - +10.8
     - not read
     - 0
     - 123.066 x 92
   * - mysid_tg
     - top with the mended ring node, on the engines above
     - routed, GDS (sign-off)
     - +42.1
     - 0
     - +16.3
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg_c0
     - ECO on the routed B0 top with the mended C0 engine's views, without setup repair
     - routed, GDS (flow)
     - -1.7
     - -1.7
     - +11.0
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg_c0
     - the same ECO with setup repair, 40 instances changed
     - routed, GDS (flow)
     - +22.5
     - 0
     - +10.9
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_tg
     - low-threshold delay chains on the engine branches, builder read 4.6 and 2.5 ps later (record Clock mismatch after the picker repair); partitions 12.9 ps apart at SS and 12.3 ps at FF
     - routed, GDS (sign-off extraction, development build)
     - +35.1
     - 0
     - +11.3
     - not read
     - not read
     - 437.9 x 219.0
   * - mysid_engine_c0
     - clock ECO on the routed tree: BUFx2 root out, BUFx8 root, far loads on a BUFx10 between banks 2 and 3, clkbuf_1_0_0_clk low threshold; 15 instances changed
     - routed, GDS (sign-off extraction, development build)
     - +16.3
     - 0
     - +9.0
     - not read
     - 0
     - 123.066 x 92
   * - mysid_tg_c0
     - ECO on the routed B0 top with the C0 engine's new views; partitions 9.0 ps apart at SS and 9.1 ps at FF
     - routed, GDS (sign-off extraction, development build)
     - +30.6
     - 0
     - +6.3
     - not read
     - not read
     - 437.9 x 219.0

Sign-off runs
-------------

Excerpts of each whole sign-off run are in ``runs/signoff/``, and the
figures of the last recorded run of each level are in ``runs/signoff.csv``.

``runs/signoff/clock_rebuild.txt`` holds the clocks check of each A0 level
on a rebuild of commit ``c7e6f09``, whose final layouts have the release
run's SHA-256, with the own check of the top's clock nets on the same
extraction. It gives the partitions' clock skew and the top's port skew,
which the release run's excerpts do not hold.

``runs/signoff/layout_counts.txt`` holds the cell counts, utilization,
B0 change estimates, ECO changes and scan chains of the A0 and B0 levels on
a second rebuild of the same layouts (``make layouts`` and ``make eco`` on
commit ``89e50ed``, whose layout inputs equal those of ``c7e6f09``), whose
final layouts again have the release run's SHA-256. It gives the counts
that the specification's sections Levels and sizes, Clocks, resets and
modes, Floorplan and B0 stepping state for release 1.5, and the scan
chains, ECO changes and command-input hold of the integration notes.

``runs/signoff/descriptor_count.txt`` holds the sign-off command's bench
check of the top bench with its ``descriptor_count`` run, on commit
``261d375`` in A0 and C0, and on copies of ``320d845`` and ``261d375``
with the upper half of each engine's count taken from bits 30:15: the
bench of ``320d845`` passes that copy and the new run fails it.
