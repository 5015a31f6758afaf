Picker and ring repairs
=======================

Release 1.4 mends four faults of the RTL and one constraint. Each fault has
a test in the engine or top bench that fails on the RTL of release 1.3.1
(commit ``d7c27ea``) and passes on the mended RTL. The figures below are
from the simulator on the engine and top benches, and from the sign-off
command's bench check in Verilator.

Fixed sets left unserved
------------------------

The released picker stored only the first masked bit of a jump, and only
while the starvation register was empty, and any other bit that P2 jumped
was forgotten. In a fixed set the lap repeats, so the same bit was
forgotten in every lap. Revision C0 already passed over at most one bit a
cycle, and A0 now takes the same rule without the second group ahead
(specification, section Bank rule). B0 follows as an ECO of the routed A0
engine.

The engine bench's ``fixed_set`` run holds fixed sets to the bound at the
ports: counted from a connection's last descriptor, at most four
descriptors of connections served more recently than it before its next
one, six in one bank.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - set, 2,000 descriptors
     - release 1.3.1 A0
     - mended A0
   * - 0, 1, 4, 8
     - 8 served once, overtaken 1,992 times
     - 500 each, at most 1
   * - 0, 4, 8, 12 (one bank)
     - 12 overtaken 7 times, limit 6
     - 500 each, at most 2
   * - 0, 5, 10, 32, 36, 67
     - at most 2
     - at most 2
   * - 0, 4, 9, 32, 66, 96, 131
     - 4 served 154 times against about 308, overtaken 6 times
     - about 286 each, at most 0

Sparse sets in a slow loop
--------------------------

A sparse set with one eligible connection in each group and banks 1, 2, 1
fell into one of two loops, picked by where P2 and the starvation register
stood when the set formed. In the slow one the picks ran 0x16d, 0x18d,
0x1ae, none, none: 0x1cd was masked behind the write-back of 0x16d and
stored, and in the next cycle the write-back of 0x18d held its bank again,
so two slots were lost for every three picks. Banks 1, 2, 3 lost one slot a
lap where the pattern wraps from group 31 to group 0.

The mend bars the starved connection's bank for one more cycle after its
pick when it had to wait behind the write-back of another connection of
its bank, in every group but its own. The next pick of that bank then
comes a cycle later, the adjacent write-backs of one bank are split, and
the set settles in the loop that loses one slot for every three picks.
The bar first covered the whole bank, which cost two slots to a streaming
connection at each command in its bank (``command_wait``) and brought four
connections in one bank to 0.555 in C0. Holding it to the groups ahead of P2
left C0 in the slow loop, because a swap puts the next connection of the
bank in P2's own group. Holding it out of the starved connection's own
group kept both figures and takes C0 out of the slow loop too.

The engine bench's ``sparse_states`` run measures both sets over 3,000
cycles from seven and six picker states.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - set
     - release 1.3.1
     - mended
   * - A0, banks 1, 2, 1
     - 0.762 or 0.627, by state
     - 0.762 in every state
   * - A0, banks 1, 2, 3
     - 0.762 or 0.727, by state
     - 0.762 in every state
   * - C0, banks 1, 2, 1
     - 0.762 or 0.627, by state
     - 0.762 in every state
   * - C0, banks 1, 2, 3
     - 1.000
     - 1.000

The C0 bench's ``rates`` run on the mended A0 RTL gives 0.625 for four
connections in one bank, against 0.600 for the released A0, and every other
row as before (specification, section Revision C0, Rates).

Ring read at the reset edge
---------------------------

A ring node formed its data-word strobe from ``mine`` alone, which clears
at the third ``ring_clk`` edge after ``ring_rst_n`` falls, while the
header's taken bit already used the internal reset. A read whose data word
was sampled at that edge was carried out (CONTROL read back 0x00000001
instead of the data word 0x00000055). The strobe now also takes the
internal reset, which covers every path that acts on a data word: reads,
register writes, template staging and requests. The top bench's
``ring_reset_edge`` test, run behind ``ring_reset``, reads CONTROL, STATUS,
TEMPLATE_ADDRESS, a counter and an unlisted address, and writes CONTROL,
TEMPLATE_ADDRESS, SNAPSHOT and a column, with the data word at each edge
around the reset taking effect. On the released RTL every read with its
data word at the third edge was served.

Request served and reported dropped
-----------------------------------

The core side served a template or snapshot request and raised its
acknowledge, and a core reset that started within about six ``clk`` cycles
cleared the acknowledge before the ring side, which samples it once a
``ring_clk`` period, had seen it. The node then aborted the request as
dropped and set overrun, although the core had carried it out. The node no
longer aborts a request at a core reset: the request is held through the
reset and served once the core is up, so it always completes. A column can
then be written twice with the same bytes, and a snapshot that completes
after the reset takes the cleared counters. The top bench's
``core_reset_request`` test, run behind ``core_reset``, meets a SNAPSHOT and
a column send with a core reset at 25 offsets. On the released RTL overrun
read 1 up to 6.6 ns after the data word while the frames carried the new
column.

Scan enable in sign-off
-----------------------

The constraints held ``scan_en`` and ``test_mode`` constant by case
analysis in both sign-off modes, so ``scan_en`` started no path there,
although the top's constraints gave it an input delay in ``shift``.
``shift`` now leaves ``scan_en`` free and times it against the scan
budget, for setup and hold, at every level: 4 ns at the top, on ``clk``
and on ``ring_clk`` for the registers of each, and 4.5 ns at the
partitions. ``test_mode`` stays held in each mode, and ``scan_en`` at 0 in
``func``. The hand-off ``shift`` constraints follow, since they are
written from the same mode.

At the top, a first form dropped the paths of each clock's delay into the
other clock's registers with false paths. The sign-off command's
exceptions check found that they matched no path, and its check of
constraints found the crossings from ``scan_en`` without a bound. The
paths of ``scan_en`` in ``shift`` are now bound to one shift cycle from the
pin, input delay included, and hold keeps each clock's input delay on that
clock's registers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level, ``shift``
     - endpoints from ``scan_en``
     - setup at SS
     - hold at FF
   * - A0 engine
     - 2,705
     - +4,429 ps
     - +18.7 ps
   * - A0 top, first form
     - 7,761
     - +3,687 ps
     - +50.8 ps

C0 engine clock net
-------------------

The C0 engine was laid out again from the mended picker's netlist on the
same floorplan and settings. In the release run of 1.4 its own check of
every clock net failed: ``clknet_leaf_1_clk`` reaches 62.3 ps at SS
against the 60 ps limit, and the next net 59.3 ps. The C0 layout of
release 1.3.1 kept every net within 54.8 ps. The check's report and the
routed database of the release run show the cause:

* The net's driver, ``clkbuf_leaf_1_clk``, a BUFx16f of regular
  threshold, stands at (41, 55) um and drives 12 loads over 141 um of
  wire: four clock gates, two SRAM taps and two branch buffers at x 25
  to 33 um, and three branch buffers and the third SRAM tap at x 89 to
  92 um, 48 to 51 um to its right.
* The branch buffer ``clkbuf_3_2__f_clk``, which the C0 settings size to a
  BUFx16f because the earlier tree gave it leaves 40 to 46 um away, now
  drives five leaves over 28 um of wire at 20.1 ps.

The driver is already the largest buffer of its kind, so the remedy is a
driver at its loads' centre or a second buffer for the far loads. Neither
was tried: the C0 engine needs a new layout on a wider outline for its die
area rows anyway. The miss is a row of ``signoff/pending``.

Partition mismatch at the top
-----------------------------

The own check of clock insertion at the top failed in the release run of
1.4 in every revision. The means below are those of each partition's
flops from the top's ``clk`` pin, in ps, at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - top, corner
     - builder
     - engine 0
     - engine 1
     - engine 2
     - engine 3
     - mismatch, at most 16
   * - A0, SS
     - 491.1
     - 495.9
     - 497.9
     - 504.4
     - 504.8
     - 13.6
   * - A0, FF
     - 293.5
     - 280.7
     - 281.8
     - 275.3
     - 275.4
     - 18.2
   * - C0, SS
     - 491.1
     - 524.3
     - 526.3
     - 532.4
     - 532.8
     - 41.7
   * - C0, FF
     - 293.5
     - 297.3
     - 298.5
     - 291.8
     - 291.8
     - 6.7

The B0 top keeps the A0 top's tree and reads 13.5 and 18.3 ps. The mended
picker's A0 engine came out with a tree whose mean arrival is 258.3 ps at
SS and 134.5 ps at FF, 18.0 and 10.9 ps earlier than release 1.3.1's
276.3 and 145.4 ps, so the top's engine branches carry more of the top's
own delay, whose slow-to-fast ratio lies under the engines' own. The
flow's trim of the partition branches on the global routes reported 16.7
ps at SS and 16.3 ps at FF after it, so the miss was already in the
flow's estimates. Engines 2 and 3 come 5 to 7 ps earlier than engines 0
and 1 at FF and 7 to 9 ps later at SS, so their branches' ratio differs
from the others'.

The C0 engine's tree is still aimed at release 1.3.1's B0 insertion and
reaches 284.9 and 150.4 ps, while the C0 top is an ECO of the B0 top,
whose engine branches were trimmed for the new A0 engine. The C0 engines
therefore come 33 to 42 ps after the builder at SS.

Neither is mended in release 1.4: a new trim of the top's engine
branches at both corners, or root buffers in the engine that bring its
tree back to release 1.3.1's insertion, each needs a new top layout or a
new engine layout and every whole run after it. The misses are rows of
``signoff/pending``.

What was not run
----------------

The Murphi models of the engine (section Model checking of the
specification) keep the picker of release 1.3.1 in A0 and C0's picker
without the late bar, and were not run again for these repairs.
