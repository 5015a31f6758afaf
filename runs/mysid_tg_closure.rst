Top closure
===========

The routed top of the second floorplan (run record Top routing) missed
two shares of the skew table, and its flow report read a setup miss at
the MAC outputs that sign-off did not. The top was taken again from its
placement through the clock tree, global route, detailed route and final
database, with the partitions, their views and the placement unchanged.
Flow figures are from ``flow/mysid_tg/report_stage.tcl`` on the flow's
extraction. Own-check figures are from ``make check-clock-insertion`` and
``make check-flat-timing`` on the flat hierarchy. Sign-off figures are
from the sign-off command's slack, clocks and electrical groups on the
final DEF, with the partitions timed by their Liberty views.

Port budgets at the MAC outputs
-------------------------------

The flow's final report read -26.6 ps at ``mac_data[165]``, where sign-off
read +40.9 ps on the same path::

    flow      1293.6 ^ g_descriptor[3].u_fifo.g_entry[7].stored[103]$_DFF_P_/CLK   -26.6 slack (VIOLATED)
    sign-off  1.3945 ^ g_descriptor[2].u_fifo.g_entry[10].stored[37]$_DFF_P_/CLK   0.0409 slack (MET)

Both count the budget from ``at_mean_arrival``, and both take the same
register set: the top's own rising-edge registers on the clock, with the
partitions and the clock gates left out. On the flow's extraction the two
helpers give the same mean (419.1 ps at SS over 7,092 registers). Two
things differ.

* The flow's stages read the constraints before their wires were
  estimated. Without wires, ``stored[103]`` lay at the mean (324.3 against
  324.2 ps). With the extracted wires it arrives 5.4 ps before the mean.
* The two timers take different arrivals of the reference register. For
  an output's setup, sign-off's timer counts from its late arrival and the
  layout tool's timer from its early one. For hold it is the other way
  round. On ``stored[101]``, the register nearest the mean after
  extraction, the two arrivals are 386.7 and 451.9 ps at SS (223.8 and
  259.0 ps at FF), so the flow read every output 65 ps worse in setup and
  35 ps worse in hold than sign-off. Inputs are counted alike by both.

``flow/mysid_tg/constraints_after_tree.tcl`` now moves each output delay
that has a reference pin by that register's spread from early to late:
the ``-max`` value down by the spread at the slow corner and the ``-min``
value up by the spread at the fast corner. The SDC itself is unchanged,
so sign-off reads the budgets as before. Every stage reads the
constraints once its wires are estimated: the clock tree stage after its
placement estimate, the global route stage on placement estimates before
routing and again on the global routes before its repair, the routed
repair on its extraction and the stage report after its parasitics.
Note that the shift is exact at the corner where each check binds. Output
setup at FF reads up to about 30 ps better than sign-off, and output hold
at SS as much worse, both far from a limit.

============================================  ============  ============
``mac_data[165]`` setup at SS                 before        after
============================================  ============  ============
flow, final report                            -26.6 ps      +38.9 ps
sign-off                                      +40.9 ps      +38.6 ps
============================================  ============  ============

With the budgets counted as sign-off counts them, the repair behind the
tree no longer works on outputs that sign-off passes. The clock tree
stage ended at -28.3 ps and -29.0 ps TNS in place of -85.0 ps and
-795.5 ps, and the global route stage at +35.7 ps in place of -16.0 ps.

Skew shares
-----------

The own check on the routed top read::

    FAIL  flop spread of mysid_tg: 33.4 ps over 7092 flops (400.7 to 434.1 ps, mean 419.1), at most 20 ps
    FAIL  insertion mismatch between 5 partitions: 18.3 ps, at most 10 ps

The top's tree was balanced on placement estimates, where its flops
spread 10.2 ps at SS. The global routes through the crowded spine
lengthened the branches there, while the gated branch of the template
registers in the south margin kept its short wires. At the global route
the template gate's 265 flops came 11.6 ps ahead of the mean and the
command skid and distributor 11 ps ahead, while the FIFO entries of
descriptor 1 came 9 ps behind. After detailed routing the template
branch was 17.5 ps ahead.

``flow/mysid_tg/grt_repair.tcl`` now balances the top's register tree on
the global routes, before the repair. The flops on ``clk`` are grouped by
their clock gate, or by their leaf buffer where they have none. A group
more than 10 ps ahead of the mean gets a delay buffer ahead of its gate
or leaf buffer, and each size in ``TOP_TREE_DELAY_BUFFERS`` is tried on
the global routes. The quickest, ``BUFx3_ASAP7_75t_L``, adds about 15 ps
at SS. Three groups took one: the template gate, and two leaf buffers
that clock three slot registers of descriptor 3's FIFO.

The partitions differ in their ratio of slow to fast insertion (1.89 for
the engine, 1.69 for the builder), so no branch keeps all five on the
registers' mean plus the aim at both corners. Each branch had been chosen
alone against that aim, which left the engines 11.0 ps apart among
themselves at SS. ``flow/mysid_tg/cts_balance.tcl`` now chooses the
branches together: for each root length it tries a grid of targets
within ``TOP_PARTITION_REACH`` (12 ps) of the aim at each corner, lets
each partition take its branch nearest the target, and keeps the choice
with the least mismatch plus half the worst miss of the aim. The engines
now lie within 3.9 ps of each other at SS and 2.3 ps at FF. What is left
is the gap between the engines and the builder, which changes sign from
SS to FF.

============================================  ==========  ==========
Own check (``check-clock-insertion``)         before      after
============================================  ==========  ==========
top flop spread at SS, FF                     33.4, 19.7  20.5, 17.6
partition mismatch at SS, FF                  18.3, 13.5  14.6, 11.6
skew over all levels at SS, FF                70.5, 45.7  56.9, 44.0
latest insertion at SS                        506.8       506.6
============================================  ==========  ==========

Failed attempts
~~~~~~~~~~~~~~~

* The first run also sized up the leaf buffers of groups more than 8 ps
  behind the mean, one step a round, and took 171 buffers up in two
  rounds. Their parents then drove a larger load, the late groups came
  later still (up to 18.2 ps behind the mean) and the spread at the global
  route grew from 30.0 to 32.6 ps. The step was removed.
* The quickest delay buffer adds about 15 ps, so a group less than about
  8 ps ahead only moves to the other side of the mean. With a threshold
  of 6 ps, 26 groups took a buffer and the final top spread 28.1 ps at SS
  and 26.3 ps at FF (flow figures), against 20.4 ps and 17.5 ps with
  10 ps. That run was not taken further.

Proposed skew table
~~~~~~~~~~~~~~~~~~~

The partition mismatch stays above its share, because the views set it:
with equal insertion at SS the engines and the builder are 16 ps apart
at FF, and the top can only trade one corner against the other. The
following split keeps the total at 90 ps at SS and at FF, and gives each
share a few picoseconds above the figure measured on this top:

=======================================  ==========  ========================
Share                                    skew        measured at SS, FF
=======================================  ==========  ========================
SRAM clock pins ahead of their flops     up to 20    17.5, 10.2
insertion mismatch between partitions    16          14.6, 11.6
flop spread inside a partition           28          20.7, 23.9
top trunk and the top's own flops        26          20.5, 17.6
total                                    90
=======================================  ==========  ========================

Scan input 3 into engine 0
--------------------------

The pending row reads -0.8 ps at SS from ``scan_in[3]`` to
``descriptor_window[11]/SI``. That figure is the engine's own flat check
(``make check-flat-timing-mysid_engine-slow``), which times the engine
alone against its own SDC, and it was reproduced unchanged::

    setup at slow, whole design: worst slack -0.8 ps
    FAIL  setup slack of mysid_engine -0.8 ps, at least 0

At the top the same path read +36.0 ps in the flat check and +55.3 ps in
sign-off at the engine pin before these changes, and +44.0 ps and
+62.2 ps after them. Of its 312 ps behind the port, 82 ps lie in the top
(three buffers, and 95 um of wire over engine 1, where no cell can stand)
and 230 ps inside the engine (an input buffer and five hold buffers ahead
of the first scan flop). Every engine chain port stands on the south edge
under its chain's pin, and every engine faces the spine, so each engine
scan input crosses a south engine. A port nearer engine 0's pins would
stand on the west edge at the spine, which the command bus fills. The top
was therefore left as it is. The pending row belongs to the engine, whose
hold repair on that input sets the figure.

Results
-------

The final top, with the changes above:

==========================================  ==============  ==============
Figure                                      before          after
==========================================  ==============  ==============
flow WNS at SS, final report                -26.6 ps        +31.3 ps
flow worst hold at FF, final report         +10.7 ps        +14.2 ps
sign-off worst setup at SS                  +40.9 ps        +27.3 ps
sign-off worst hold at FF                   +10.3 ps        +12.8 ps
sign-off clock latency at SS                422.0 ps        425.3 ps
sign-off skew among the top's registers     25.5 ps         17.3 ps
sign-off port skew                          13.3 ps         8.1 ps
sign-off worst clock transition             29.7 ps         29.1 ps
flat setup across the levels at SS          +18.8 ps        +18.8 ps
flat hold across the levels at FF           +7.5 ps         +10.4 ps
router violations                           0               0
==========================================  ==============  ==============

Sign-off's worst setup path is now ``scan_out[1]`` from engine 0 to its
port (+27.3 ps against +31.3 ps in the flow), since the engines are
clocked 3 to 6 ps later than before. Its slack, clocks and electrical
groups passed (42, 16 and 13 items). The flat setup figure is a path inside
each engine's pipeline and did not move.

Not run: the other sign-off groups (DRC, LVS, IR drop, equivalence and the
rest), the partitions' own checks, and the own checks other than
``check-clock-insertion`` and ``check-flat-timing`` of the top. The GDS
was merged by the flow but not checked.

On the rebuilt partitions
-------------------------

The engine's root clock gate and the builder's chain order were changed at
the same time (run records Session engine setup closure and Frame builder
utilization), and the top was rebuilt on their views with the flow above.
The own check of the clock tree on the flow's extraction reads:

==========================================  ==============  ==============
Figure at SS                                old partitions  new partitions
==========================================  ==============  ==============
latest insertion                            506.6 ps        511.3 ps
skew across the levels                      56.9 ps         64.8 ps
top's own flop spread                       20.5 ps         36.6 ps
partitions' mean insertion apart            14.6 ps         15.3 ps
sign-off worst setup                        +27.3 ps        +6.1 ps
sign-off worst hold                         +12.8 ps        +11.2 ps
==========================================  ==============  ==============

The balance on the global routes now reports its groups between -10.6 and
+29.9 ps about the mean and adds two delay buffers. The late groups are the
leaves under ``clkbuf_leaf_6_clk`` and ``clkbuf_leaf_9_clk``, which the tree
builder placed in the middle of the west half of the spine (x of 100 to
130 um) and which drive further buffers. Those two stages take 51 and 43 ps
at SS, against about 33 ps for each stage of the branch to the spine's west
end, so their 300 or so flops are clocked about 30 ps after the mean. The
balance only delays early groups, so it cannot pull them in. With the
split of the skew table above, the partition mismatch passes and the top's
own spread misses its 26 ps share. Three attempts have missed that share:
the balance with a 10 ps threshold, with a 6 ps threshold, and larger leaf
buffers on the late groups (above). The worst setup path is now
``mac_data[119]`` from the builder (+6.1 ps). Its cause was not traced in
this run.
