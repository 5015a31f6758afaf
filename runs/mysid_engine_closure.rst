Session engine setup closure
============================

The routed engine met setup by 2.1 ps at sign-off. Its worst 20 setup paths
at SS in functional mode were read by class, on the sign-off command's run
of the groups slack and electrical on the final DEF. Every path through a
bank rests on its typical-only model, so those slacks are estimates.

Worst paths by class
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - class
     - paths
     - in worst 20
     - slack before (ps)
   * - scan input
     - ``scan_in[3]`` to ``descriptor_window[11]/SI``
     - 1
     - +2.1
   * - pipeline write-back
     - ``u_base[88]``, ``u_from_w`` to ``w_record``, ``w_over_segment``
     - 9
     - +26.0 to +42.3
   * - spine input
     - ``cmd_data``, ``cmd_valid``, ``desc_credit`` to the command registers
     - 7
     - +31.4 to +47.8
   * - picker
     - ``u_bitmap.eligible`` to ``u_picker``, ``next_group`` to ``r1_index``
     - 3
     - +34.9 to +44.6

Only the scan input class ended within 10 ps. Its path in functional mode
has the 600 ps spine budget at the port and five hold buffers before the
first flop of chain 3::

    0.6000    0.9018 v input external delay
    0.0438    0.9645 v input145/Y (HB1xp67_ASAP7_75t_R)
    0.0324    0.9969 v hold8203/Y (BUFx2_ASAP7_75t_R)
    0.0394    1.0363 v hold8204/Y (BUFx4_ASAP7_75t_R)
    0.0407    1.0770 v hold8608/Y (BUFx4_ASAP7_75t_R)
    0.0408    1.1178 v hold8609/Y (BUFx4_ASAP7_75t_R)
    0.0408    1.1586 v hold8610/Y (BUFx4_ASAP7_75t_R)
              0.0021   slack (MET)

Cause
-----

The five buffers take 194 ps at SS, and the path keeps 58 ps of hold slack
at FF, where 11 ps was asked. The first two were placed by the repair
behind the clock tree. The other three were placed by the repair at global
route, which read -24.3 ps of hold slack at this endpoint, the worst of the
block.

At global route the flops' clock arrivals spread over 48.2 ps at SS,
against 12.2 ps on the placement estimate behind the tree and 14.6 ps on
the extracted wires. Timed on the same netlist, the global-route estimate
clocked every flop 12 to 54 ps later than extraction. Most of the worst
excess sits on one edge of the root net ``clknet_0_clk``, from
``clkbuf_0_clk`` at (40.9, 34.3) um to ``clkbuf_leaf_3_clk`` at
(80.4, 13.2) um, which feeds the descriptor clock gate:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - delay at SS (ps)
     - global route
     - extracted
   * - wire to ``clkbuf_leaf_3_clk/A``
     - 29.8
     - 10.4
   * - ``clkbuf_leaf_3_clk`` (BUFx24)
     - 64.2
     - 49.7

The route guides of ``clknet_0_clk`` lay on M2 (47 um) and M3 (84 um),
along the channel under the banks, while the detailed route put the net on
M5 and M6. The router keeps a clock net on the clock layers (M4 to M6) only
while it reaches no register or clock gate, and the root net also fed
``u_pipeline.u_record_gate.u_icg`` directly. Tree nets that reach buffers
only, such as ``clknet_1_0_0_clk``, had their guides on M4 to M6. The
descriptor branch therefore looked up to 34 ps late at global route, and
hold was padded for a capture clock that extraction does not show.

Fix
---

``flow/mysid_engine/clock_gates.tcl`` runs behind the clock tree, ahead of
the SRAM clocks and the repair. A gate on the root net is driven by a copy
of the root buffer, fed from the same net, so the root net reaches buffers
only. The copy is sized and placed for the gate's arrival on the placement
estimate::

    clkbuf_0_clk_gates drives 1 clock pins as BUFx4_ASAP7_75t_R beside the root buffer, 1.8 ps off their arrival

The guides of ``clknet_0_clk`` now lie on M4 (46 um), M5 (94 um) and M6
(42 um). The global-route estimate clocks the flops 17 to 32 ps later than
extraction, so its excess varies by 16 ps across the flops instead of
42 ps. The path keeps four hold buffers::

    0.0433    1.0007 v hold8074/Y (BUFx4_ASAP7_75t_R)
    0.0410    1.0416 v hold8075/Y (BUFx4_ASAP7_75t_R)
    0.0408    1.0824 v hold8581/Y (BUFx4_ASAP7_75t_R)
    0.0300    1.1124 v hold8963/Y (BUFx2_ASAP7_75t_R)
              0.0413   slack (MET)

Placement, pins, scan chains and the hold margin (11 ps) are unchanged.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - before
     - after
   * - WNS setup at SS, sign-off (ps)
     - +2.1
     - +41.3
   * - worst hold at FF, sign-off (ps)
     - +10.0
     - +10.8
   * - ``scan_in[3]`` setup at SS, hold at FF (ps)
     - +2.1, +58.4
     - +41.3, +45.4
   * - flop spread at SS, global route / extracted (ps)
     - 48.2 / 14.6
     - 21.2 / 13.9
   * - flop spread at FF, extracted (ps)
     - 15.9
     - 15.0
   * - mean insertion at SS, FF (ps)
     - 279.9, 146.4
     - 273.5, 143.9
   * - clock skew, port skew (ps)
     - 19.4, 11.6
     - 16.8, 9.4
   * - worst clock slew (ps)
     - 31.0
     - 29.7
   * - bank lead at SS (ps)
     - 8.5 to 11.3
     - 14.9 to 16.9
   * - bank lead at FF (ps)
     - -1.6 to 2.7
     - 0.3 to 4.9
   * - worst bank input hold at FF (ps)
     - 24.6
     - 25.4
   * - data nets from 90 to 120 ps
     - 0 (worst 88.8 ps)
     - 0 (worst 83.8 ps)
   * - cells, hold buffers
     - 17,626, 891
     - 17,551, 877

Slack, insertion, skew and clock slew are sign-off's, the clock figures
before the fix from the last whole run. The other figures are the flow's on
its own extraction, each bank lead against the flops that launch into that
bank. The worst 20 paths after the fix:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - class
     - in worst 20
     - slack after (ps)
   * - scan input
     - 1
     - +41.3
   * - spine input
     - 13
     - +52.7 to +64.9
   * - pipeline write-back
     - 5
     - +59.6 to +65.6
   * - picker
     - 1
     - +67.0

The worst path of each other class gained 21 to 34 ps.

B0 estimate
-----------

The layout was run again from the placement with 16 ps of hold margin, as
a stand-in for the 5 ps that B0 adds to the hold uncertainty. The flow's
extraction then gives +29.2 ps of setup (``w_record[117]``), +46.0 ps on
``scan_in[3]`` with the same four hold buffers, and +14.6 ps of hold. One
data net reaches 95.6 ps there, over the 90 ps that B0 asks, because the
constraints of this run still limit data nets to 120 ps. The B0 constraints
themselves were not run.

Attempts that were dropped
--------------------------

- A placement region kept the 109 flops behind the descriptor clock gate
  in the channel under the desc pins. It displaced the other channel
  registers, placement wire grew from 133,760 um to 151,032 um, and on the
  flow's extraction ``cmd_dropped`` and eight other output ports missed
  setup by up to 56.8 ps.
- Clock layers M5 to M6 for the global route left the root net's guides on
  M2 and M3, and the spread at global route only fell from 48.2 to 42.1 ps.
- Leaving timing repair out of the global route gave +27.7 ps of setup but
  +2.6 ps of hold on the flow's extraction, with 69 endpoints under 10 ps.
- A limit of 30 um between tree buffers gave +48.8 ps of setup and
  +12.3 ps of hold on the flow's extraction, but a mean insertion of 347 ps
  at SS, over the partition's share, and 1,276 hold buffers.
- Own drivers for the gates on all three tree nets that fed both buffers
  and gates (the root net, ``clknet_leaf_2_clk`` and ``clknet_leaf_3_clk``)
  gave +62.2 ps of setup at sign-off, but the lighter leaf nets clocked
  whole branches up to 22 ps early. The flop spread rose to 23.7 ps at SS
  and sign-off read +8.1 ps of hold on ``cmd_data[69]``. Only the root net
  is now split.

Not checked
-----------

Only the sign-off groups slack, electrical and clocks were run. DRC, LVS,
antennas, equivalence, power and IR drop were not, and the top was not
rebuilt on the new partition views.
