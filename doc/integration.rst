============================
Mysid-TG integration notes
============================

Mysid-TG is delivered as one hardened block, ``mysid_tg``, that you place
once behind each of the chip's eight 400GbE ports. It contains four copies
of the hardened session engine ``mysid_engine`` and one hardened frame
builder ``mysid_builder``. Its ports, registers and their behaviour are
given in the Mysid-TG interface, and its sizes, budgets and floorplan in the
Mysid-TG specification.

Views
=====

Every level is handed over as revision A0 and as revision B0, each with its
routed database, its GDS and the views below. You build the views of both
revisions with ``make handoff``, or one revision and level at a time with
``make handoff-a0``, ``make handoff-b0`` or ``make handoff-a0-mysid_tg``.
They are written to ``build/handoff/REVISION/LEVEL/`` and are not kept in
the repository. Each level and revision is rebuilt only when the content of
its database, netlist, GDS, constraints or the scripts that write the views
changes, and a missing input stops the target with the files it lacks.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``LEVEL.gds``
     - final layout, with the partitions' own layouts merged into
       ``mysid_tg``
   * - ``LEVEL.lef``
     - abstract with pins and blockages over every layer that the level
       uses, M1 to M7 for ``mysid_tg`` and M1 to M6 for the partitions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF in ``func``
   * - ``LEVEL.v``
     - final netlist with scan, without tap and filler cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the level's own nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written out resolved

Read the views as follows:

* Each timing model is written in a session that holds only its own
  corner, because with several corners loaded the fast model takes the
  slow clock-to-output. It is written from the functional constraints
  without the port driver, so that no driver delay is counted into its
  arcs. The arcs start at the ``clk`` pin and contain the block's own
  clock tree. The command inputs of ``mysid_tg``, for example, need 297
  to 333 ps of hold after the edge at the ``clk`` pin at SS in the A0
  view of release 1.5 (at the smallest input transition), because the
  registers behind them are clocked through the block's tree long after
  that pin. Time
  ``shift`` with its SDC on the netlist.
* The timing model of ``mysid_tg`` leaves out the path exceptions that
  name an end point, among them the bounds on the ring crossings. Time
  those paths with the SDC of the mode.
* The partitions' timing models carry a 90 ps transition limit on every
  signal pin, which the top meets on the nets to and from them.
* The SPEF files come from the extraction rules of the ASAP7 platform,
  which has one set for every corner, so the three files are the same, as
  they are in sign-off. The SPEF of ``mysid_tg`` ends at the partitions'
  pins. For a flat analysis read each partition's SPEF under its instance
  (``u_engine0`` to ``u_engine3`` and ``u_builder``), and all three
  netlists.
* Each SDC is the level's constraints read with the mode set and written
  out, so that it needs no helper script. It keeps the case analysis of the
  mode, the port drivers and loads, and the port budgets. The budgets name
  the reference register that the slow corner picks, as described in
  section Port budgets.
* B0's constraints are A0's followed by the overlay of the ECO, and its
  timing models of ``mysid_tg`` are written against the B0 partitions'
  views.

The SRAMs have a typical view only, so every timing figure of a path
through an SRAM is an estimate. The slack, transition, insertion and skew
of every level, revision, mode and corner are given in the run record
Timing summary, which ``make timing-summary`` writes from the whole
sign-off runs and the project's own checks.

Placement
=========

``mysid_tg`` is a 2:1 rectangle of 437.94 x 218.97 um (95,896
um\ :sup:`2`). Place it with its west edge toward the command source and
its east edge toward the MAC. It uses M1 to M7, so keep your own routing
over the block on M8 and above.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - ports
     - edge, layer
     - place
   * - ``cmd_*``
     - west, M4
     - across the spine at mid-height
   * - ``mac_*``
     - east, M4
     - each in line with its builder pin
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``
     - south, M5
     - where the channel between the engine columns meets the edge
   * - ``ring_in_*``, ``ring_out_*``
     - south, M5
     - under the south-west engine, west of the clock pins
   * - ``scan_in``, ``scan_out``
     - south, M5
     - under the scan pins of each chain's partition

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - frequency
     - requirement at the pin
   * - ``clk``
     - 1.0625 GHz
     - the MAC's own clock, 941 ps in ``func`` and 10 ns in ``shift``
   * - ``ring_clk``
     - 100 MHz
     - asynchronous to ``clk``, in both modes

The block's insertion delay from its ``clk`` pin to every flop and SRAM is
at most 595 ps at every corner, with at most 100 ps of skew. It is shared
out as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - share
     - insertion
   * - top, from the ``clk`` pin to the partitions' clock pins
     - at most 275 ps
   * - inside each partition
     - 250 to 320 ps
   * - total to every flop and SRAM
     - at most 595 ps

Treat each Mysid-TG as a clock sink with its own insertion, and balance
your tree so that the block's port registers are clocked together with the
registers of the MAC and of the command source. The ``clk`` pin must then
be reached earlier than those registers by the block's mean arrival at its
port registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mean arrival after the pin
     - SS
     - TT
     - FF
   * - ``clk``, top registers
     - 475 ps
     - 342 ps
     - 266 ps
   * - ``ring_clk``, ring registers
     - 232 ps
     - 170 ps
     - 135 ps

The ``clk`` figures come from the whole sign-off runs of release 1.5, and
the run record Timing summary gives them for every level, revision and
corner. The ``ring_clk`` ones are the sign-off command's clocks check on a
rebuild of the A0 layouts of release 1.5 whose final layouts equal the
release run's (run record Runs, section Sign-off runs). B0 keeps A0's
clock tree, and C0's top keeps B0's, so they hold for B0 and C0 too.

Across all three levels, the project's own clock check
(``make check-clock-insertion``) reads 555.6 ps of insertion and 51.1 ps
of skew at SS, and 324.3 ps and 44.1 ps at FF, on the A0 layouts of the
release run of 1.5, and every share of the specification's skew table is
met: the partitions' mean insertions lie 12.9 ps apart at SS and 12.3 ps
at FF against 16 ps, the top's own flops spread 17.6 and 14.9 ps against
26 ps, and each partition's own flops at most 21.8 and 15.8 ps against
28 ps.

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers,
with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 4 fF. In the SDC of each mode, that arrival is the clock pin of the
register nearest the mean at the slow corner, named with
``-reference_pin``. Your side must meet the external delay below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 20 36

   * - ports
     - edge
     - clock
     - external delay, in and out
     - note
   * - ``cmd_*``
     - west
     - ``clk``
     - 480 ps
     - the source is across the die, ``cmd_ready`` comes from a flop
   * - ``mac_*``
     - east
     - ``clk``
     - 400 ps
     - ``mac_ready`` is used in the cycle it arrives
   * - ``ring_*``
     - south
     - ``ring_clk``
     - 4 ns
     -
   * - ``scan_*``
     - south
     - ``clk``, ``ring_clk``
     - 4 ns in ``shift``, 480 ps in ``func``
     - ``scan_en`` is timed in ``shift`` on both clocks and is 0 in
       ``func``, ``test_mode`` is static in each mode, and the last chain is
       timed on ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - south
     -
     - asynchronous
     - synchronized inside, bound to one ``clk`` period

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the node's register ring
logic. Both are asserted asynchronously and synchronized inside, so they
may come from any source, but each needs its clock running to take effect.
Hold each low for at least four cycles of its clock. The effect of each one
alone is given in the Mysid-TG interface, section Resets.

The two resets are independent, and either may rise first. After power-up,
bring the block up in this order:

#. Start ``clk`` and ``ring_clk``, with ``scan_en`` and ``test_mode`` at 0.
#. Assert ``rst_n`` and ``ring_rst_n`` together.
#. Release both. Send the first ring header at least five ``ring_clk``
   cycles after ``ring_rst_n`` rises, or repeat any header that returns with
   taken clear.
#. Read STATUS until bit 2 (core in reset) is clear. The engines clear
   their connection records in about 270 ``clk`` cycles after ``rst_n``
   rises, and ``cmd_ready`` stays low until then.
#. Write every template, then set CONTROL.enable.
#. Send commands once ``cmd_ready`` is high.

A later core reset alone keeps the templates, CONTROL and the ring state,
and a later ring reset alone clears CONTROL, so set enable again after it.

Register ring
=============

The eight Mysid-TG blocks of the chip are chained on one register ring.
Connect the controller's output to ``ring_in_*`` of the first block,
``ring_out_*`` of each block to ``ring_in_*`` of the next, and ``ring_out_*``
of the last block back to the controller. Every block adds one
``ring_clk`` register stage, so a word returns eight cycles after it is
sent. The blocks need no strap. The controller addresses the block at
position ``n`` of the chain (0 to 7) by a hop count of ``n``.

``ring_clk`` and ``ring_rst_n`` may be shared by all eight blocks. A block in
ring reset still passes every word on, so one block's ring reset never cuts
the ring.

Scan
====

Scan is full. ``scan_in`` and ``scan_out`` are 42 bits wide, and bit ``k``
of each belongs to chain ``k``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 14 14

   * - bits
     - level
     - flops per chain
     - clock
     - ``scan_out``
   * - 0 to 19
     - ``u_engine0`` on 0 to 4, up to ``u_engine3`` on 15 to 19
     - 539, 539, 539, 539, 538 in each engine
     - ``clk``
     - inverted on the first four of each engine, true on the fifth (4,
       9, 14 and 19)
   * - 20 to 30
     - ``u_builder``
     - 919
     - ``clk``
     - inverted
   * - 31
     - ``u_builder``
     - 914
     - ``clk``
     - true
   * - 32 to 40
     - top
     - 788, and 786 on bit 40
     - ``clk``
     - true
   * - 41
     - top
     - 606
     - ``ring_clk``
     - true

The last column tells whether a bit shifted in at ``scan_in`` comes out
true or inverted at ``scan_out``, since the scan flops have an inverting
output. The lengths and polarities are those of the scan shift run of the
routed A0 netlists (``make scan-mysid_tg``). Check the B0 netlists by the
same run before you use A0's patterns on B0. The longest chain holds 919
flops, so a load takes 919 shift cycles.

In ``shift``, set ``scan_en`` and ``test_mode`` to 1, run both clocks at
100 MHz and hold both resets inactive. A chain never mixes ``clk`` and
``ring_clk`` flops. In ``func``, tie ``scan_en`` and ``test_mode`` to 0.

Power
=====

The block has the supplies VDD and VSS only. Its supply pins are M7 straps
over the whole block, which feed the partitions' M6 supply pins and the M5
and M6 straps below them. Connect your grid to every M7 strap.

The static IR drop limit of 3% per rail is shared out as 2% in the top and
1% in each partition, and the 3% is reached at the block's M7 pins. Your
grid must deliver the supply at those pins, with its own drop counted
outside this budget. The whole sign-off runs of the A0 levels of release
1.5 give, at TT:

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - level
     - activity
     - power
     - static IR drop, the worse supply net
   * - ``mysid_engine``
     - its own bench run ``bank_hazard``
     - 28.0 mW
     - 0.73% of 1%
   * - ``mysid_builder``
     - its own bench run ``latency``
     - 52.5 mW
     - 0.49% of 1%
   * - ``mysid_tg``
     - the top bench run ``workload``, 544 Gb/s
     - 169.5 mW
     - 1.77% of 2%

The top's figure counts each partition with the power of its own run
(164.5 mW for the five), so the top's own logic takes 5.0 mW at the
workload. Added to the largest partition drop, the engine's 0.73%, the
top's 1.77% gives 2.50% of the 3%. Power and drop count 3 mW for each of
the 16 connection SRAMs and 2 mW for each of the 8 builder SRAMs, and rest
on their typical-only models, so they are estimates. The figures are from
the whole sign-off runs listed under Sign-off runs in the run records.

B0
==

B0 is an ECO on the routed A0 databases of every level. It raises the hold
uncertainty from 5 to 10 ps and lowers the transition limit of data nets
from 120 to 90 ps, and keeps 60 ps on clock nets. The clock trees, macros,
pins, outlines and power grids are frozen, and at most 3% of each level's
instances change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - B0 against A0
   * - GDS, netlist, SPEF
     - changed by the ECO's buffers and resized cells
   * - LEF
     - same outline, pins and blockages
   * - Liberty
     - new arcs from the ECO, same clock pin and insertion
   * - SDC
     - A0's constraints with the hold uncertainty and the transition limit
       above, and the same port budgets

Your floorplan, power grid and clock tree for A0 therefore serve B0 as
well. In release 1.5 the ECO added 2 cells and resized 2 in the engine,
added 13, resized 20 and moved 1 in the builder, and changed nothing in
the top, all far below 3% of each level's instances. B0's timing per
mode and corner is in the run record Timing summary.

The controller
==============

The controller across the die must do the following:

* Wait for ``cmd_ready`` after a core reset, and grant every byte of a
  session before its CLOSE, since a FEED after the CLOSE is dropped.
* Spread connection ids evenly over all four values of index bits 1:0 in
  every engine. Connections that share one bank get about one descriptor
  every two cycles between them, and sparse sets whose banks repeat every
  third pick get about three in four cycles. In revision C0 such a sparse
  set gets one descriptor a cycle unless its pattern repeats a bank in
  adjacent groups, so the rule is needed there only for sets that share a
  bank.
* Keep the header length plus the payload length of every segment at most
  1,514 bytes, so that no frame exceeds 1,518 bytes with its FCS. The
  segment size given at OPEN must respect this for the connection's
  template.
* Write every template, its four columns and its info word, after power-up
  and before any command names it. The templates survive a core reset and
  need not be written again after one.
* Rewrite a template only while CONTROL.enable is 0 and STATUS.idle is 1.
  This rule does not bar writes during a core reset, whose outcome the
  interface gives (section Core reset alone). A template rewritten while
  frames use it gives frames that mix old and new columns. Idle shows only
  once every granted byte and FIN has been sent.
* Leave at least eight ``ring_clk`` cycles at each block between a
  TEMPLATE_DATA write that sends a column or info word, or a SNAPSHOT write,
  and the next TEMPLATE_DATA or SNAPSHOT write to the same block. Check
  STATUS.overrun to see that no write was refused.
* Take a snapshot before reading counters, and read them at least four
  ``ring_clk`` cycles after the SNAPSHOT write.
* Check the done and taken bits of every returned header, and repeat a
  transaction whose header returns with taken clear.
