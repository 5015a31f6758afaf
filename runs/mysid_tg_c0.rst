Top C0 ECO
==========

The C0 top is an ECO on the routed B0 top (``make eco-mysid_tg_c0``, build
folder ``build/mysid_tg_c0``). It runs the B0 ECO's script and steps: it
reads the routed B0 database and its extraction, the B0 constraints behind
the tree, and the views of the C0 engine beside the builder's B0 views
(``build/views_c0``), repairs transitions, loads and hold, legalizes only
the new and resized cells, routes their nets again, and merges the C0
engine's GDS and the builder's B0 GDS. The top's logic, pins, partition
places and power grid stay as in B0, and ``make check-frozen-c0`` finds
the five partitions and 76,004 power shapes unchanged.

No trim of the partitions' clock branches was needed. The C0 engine's tree
was aimed at the B0 engine's mean insertion (run record Engine C0 layout),
and the flow's report on the router's extraction gives:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - B0
     - C0, first engine
     - C0, engine run 7
     - C0, engine run 11
   * - partition means apart, SS
     - 11.3 ps
     - 9.4 ps
     - 14.6 ps
     - 13.6 ps
   * - partition means apart, FF
     - 14.3 ps
     - 14.1 ps
     - 11.7 ps
     - 12.1 ps
   * - skew across the levels, SS
     - 58.9 ps
     - 58.4 ps
     - 63.5 ps
     - 61.8 ps
   * - setup, hold
     - +57.7, +9.1 ps
     - +13.7, +9.1 ps
     - +10.8, +9.1 ps
     - +16.4, +9.1 ps
   * - cells added, resized
     -
     - 7, 7
     - 8, 7
     - 10, 10

The first engine is the combinational picker of the plan with the A0 root
buffer (engine run 1), and the later ones the fair registered picker with
its two root buffers (engine run 7), and with its long branch buffer
resized (engine run 11, built in the release run of 1.3). The partition means are those of the
views, from each partition's pin. The built engine's views put its flops
3.2 ps later than B0's at SS, which moves the engines away from the
builder at SS and toward it at FF.

The setup slack fell from +57.7 to about +11 ps because of the engine's
scan output path in the functional mode. The C0 engine's chain ends farther
from its ``scan_out[0]`` pin, and its view gives 505.5 ps from clock to that
pin against 477.9 ps for B0's worst, within the engine's 600 ps budget.
The top's repeaters to its own ``scan_out`` port then leave about 11 ps.

Whole run
---------

The first whole run of the C0 top (``signoff run signoff/mysid_tg_c0.toml
--record``), on engine run 7's views and layout, gave SIGNOFF PASS, with
30 checks passed and antenna, rebuilt views, faults and the record not
applicable. Its setup slack was +11.1 ps and its hold slack +9.1 ps,
against +56.9 and +9.1 ps in B0, and its ECO changed 15 of the B0 top's
23,073 instances. The mutation check met both bars with seven survivors:
five in the C0 picker, one in the engine's FIN sequence number and one in
the builder's CRC reset. The C0 top bench now catches the five picker
mutants (specification, section C0 top draw).

In the release run of 1.3, on engine run 11, the whole run passed every
check but the record: the ECO changed 20 instances (10 added, 10
resized), 0.087% of the top, where 0.065% was recorded, and the record
allows 2% of the figure. Its setup slack is +15.9 ps and its hold slack
+9.1 ps, and its levels check passed on the C0 engine's repeated run. That
run's bench was the released top bench, so the same seven mutants
survived, with 26 of 30 and 17 of 20 caught. The own checks on the
sign-off command's extraction give the figures below.

The row was renewed from that layout with a run of the frozen, bench and
goals checks with ``--record`` (commit ``40fe4ac``). In the release run of
1.3.1 on that commit the C0 top's whole run gave SIGNOFF PASS with 31
checks passed, on the same layout: 20 instances changed (0.087%), setup
+15.9 ps, hold +9.1 ps, and the C0 top bench with its fixed sets caught 28
of 30 and 20 of 20 mutants, with top C0 10 and top C0 20 surviving
(specification, section C0 top draw). The own checks give:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - C0, engine run 7
     - C0, engine run 11 (release run)
     - limit or share
   * - flat setup at SS, hold at FF
     - +33.9, +8.8 ps
     - +16.2, +8.8 ps
     - 0
   * - partitions' means apart, SS and FF
     - 10.3, 14.5 ps
     - 9.5, 14.7 ps
     - 16 ps
   * - top's own flops, SS and FF
     - 17.1, 16.2 ps
     - 17.0, 16.2 ps
     - 26 ps
   * - latest insertion, SS and FF
     - 538.3, 320.6 ps
     - 535.9, 320.6 ps
     - 595 ps
   * - skew across the levels, SS and FF
     - 56.6, 51.0 ps
     - 57.1, 51.0 ps
     - 100 ps
   * - worst clock net at SS
     - 51.9 ps on the top's own nets, 60.2 ps in each engine
     - 51.9 ps on the top's own nets, 54.8 ps in each engine
     - 60 ps
   * - worst data net at SS
     - 79.4 ps
     - 85.3 ps
     - 90 ps

Every path through an SRAM rests on its typical-only model, so those
slacks are estimates.
