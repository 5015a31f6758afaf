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

Sign-off runs
-------------

Excerpts of each whole sign-off run are in ``runs/signoff/``, and the
figures of the last recorded run of each level are in ``runs/signoff.csv``.
