B0 ECO
======

The B0 stepping raises the hold uncertainty from 5 to 10 ps and cuts the
data-net transition limit from 120 to 90 ps, with the clock nets held at
60 ps. Every level is changed by a script on its routed A0 database, with
the clock tree, macros, pins and power grid frozen. The RTL and the A0
scripts are not changed, and no patch was needed.

The first runs below were made on the A0 databases before the closure
changes, with partial sign-off runs. The last section gives the release
run on the rebuilt A0 databases, with whole sign-off runs. Every path
through an SRAM rests on its typical-only model, so those slacks are
estimates.

How you run it
--------------

``make eco`` runs the ECO of both partitions, writes their B0 views into
``build/views_b0`` with the script and steps of the A0 views, and then runs
the top's ECO against those views, merging the partitions' B0 GDS. Each
level can be run alone (``make eco-mysid_engine``, ``eco-mysid_builder``,
``views-b0``, ``eco-mysid_tg``), and ``make eco-counts`` prints what each
ECO changed. The results lie in ``build/NAME_b0`` under the A0 file names.
``make pictures`` draws each routed B0 level into ``runs/NAME_b0.png`` and
its placement into ``runs/NAME_b0_place.png``. A stage is redone only when the
content of the A0 database, its parasitics, the constraints or the ECO
scripts change.

The ECO stage (``eco/eco.tcl``) reads the A0 database and its extracted
parasitics at both corners, then the A0 constraints behind the tree and the
B0 overlay (``eco/constraints/b0.sdc``). It takes the filler cells out,
repairs transitions and loads, then hold, and legalizes the new and resized
cells with every other cell locked. The wires of each net on a changed cell
are destroyed and routed again. The A0 fillers that nothing overlaps are
put back under their own names, and only the gaps beside changed cells are
filled anew. The flow's own final step then writes the database, DEF,
netlist and GDS, and the A0 stage report reads the extracted B0 layout with
the B0 constraints.

The repair margins are 5% of the slew and load limits and 6 ps of hold
beyond the 10 ps uncertainty. The SRAM inputs are repaired against 17 ps,
the A0 flow's 12 ps plus the same 5 ps.

Hold padding
------------

The first builder run repaired hold with the plain margin. No endpoint was
under the margin, yet the layout tool's hold repair padded about 2,500
endpoints that met it only narrowly. It resized 1,031 cells and added 1,387
hold buffers, and the ECO's log read::

    ECO changes: added 1423, removed 0, resized 1071, moved 0 of 66677 instances without fill (3.74%)

That is over the 3% share. The ECO now repairs only the endpoints under
the margin, with the layout tool's option for that in ``tools/eco.mk``
(the tool's own lines are in ``tools/eco_hold_padding.log``). The builder
then took 36 buffers and 40 resized cells, all for transition.

Changes
-------

The A0 estimate is from ``make check-b0-counts`` on the A0 layouts: the
data nets between 90 and 120 ps and the hold endpoints under 5 ps of A0
slack. The ECO counts are from its own log on the A0 parasitics. Nets are
repaired down to 85.5 ps (5% margin), so the ECO finds more than the
estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - engine
     - builder
     - top
   * - A0 estimate: data nets from 90 to 120 ps
     - 0 (worst 88.8 ps)
     - 13 (worst 98.1 ps)
     - 0 (worst 81.5 ps)
   * - A0 estimate: hold endpoints under 5 ps of A0 slack
     - 0
     - 0 (3 from 5 to 10 ps)
     - 0
   * - pins over 90 ps at the ECO's start
     - 0
     - 21 (worst 98.1 ps)
     - 0 (one clock pin over 60 ps in the flow's view)
   * - nets repaired for transition (with margin)
     - 1
     - 36 buffered, 40 resized
     - 0
   * - hold endpoints under 6 ps (B0) repaired
     - 6
     - 0
     - 1
   * - cells added, resized, moved, removed
     - 7, 0, 0, 0
     - 36, 40, 0, 0
     - 1, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 14 (14)
     - 122 (115)
     - 2 (2)
   * - share of the A0 instances
     - 0.04% of 17,646
     - 0.12% of 62,165
     - 0.005% of 22,159

The router ended every level with no violation. In each level fewer than
50 A0 fillers were replaced by new ones.

The flow's clock pin over 60 ps at the top (``clkbuf_4_4_0_clk/A``,
67.0 ps) is the same as in A0 and is not repaired, since the tree is
frozen. Sign-off's clock slew check passes it in A0 (29.7 ps).

Flow report after the ECO
-------------------------

On the flow's extraction of the B0 layouts, with the B0 constraints
(``6_report_route.log``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - engine
     - builder
     - top
   * - setup WNS at SS, ps
     - 4.0
     - 24.3
     - -26.5
   * - hold WNS at FF, ps
     - 6.4
     - 6.5
     - 6.7
   * - hold endpoints from 5 to 10 ps
     - 176
     - 64
     - 27
   * - worst data net, ps
     - 81.8
     - 85.4
     - 81.5
   * - worst SRAM or partition input hold slack, ps
     - 19.6
     - 17.9
     - 9.5

The top's setup figure is the flow's own, which read -26.6 ps in A0 too,
where sign-off read +40.9 ps.

Sign-off
--------

Each level was run with ``--only lock,frozen,slack,electrical,equiv,goals``
on its B0 configuration (runs ``so-mysid_engine_b0``, ``so-mysid_builder_b0``
and ``so-mysid_tg_b0``, development A0 databases).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - engine
     - builder
     - top
   * - setup slack at SS, func, ps
     - +2.1 (A0 +2.1)
     - +32.6 (A0 +32.6)
     - +40.9 (A0 +40.9)
   * - setup slack at SS, shift, ps
     - +5,161 (A0 +5,161)
     - +5,210 (A0 +5,211)
     - +561.0 (A0 +561.0)
   * - hold slack at FF, ps (10 ps uncertainty)
     - +6.4 (A0 +10.0 at 5 ps)
     - +3.8 (A0 +8.5 at 5 ps)
     - +5.3 (A0 +10.3 at 5 ps)
   * - worst data-net transition at SS, ps
     - 80.8
     - 87.5
     - 73.6
   * - frozen (clock tree, pins, pin order, outline, logic)
     - pass
     - pass
     - pass
   * - equivalence with the A0 synthesized netlist
     - pass
     - pass
     - pass
   * - ECO share
     - 0.0004
     - 0.0012
     - 0.00005

Every item of lock, frozen, slack, electrical and equiv passed, and so did
the goal ``eco_share``. The goals check failed only on ``die_area_um2`` and
the bench figures, which come from checks that ``--only`` left out.

The builder's worst hold path runs from the port ``tmpl_data[0]`` to
``u_store.write_data[0]``, at +3.8 ps in sign-off, where the flow reads
6.5 ps or more on every endpoint. Sign-off counts the port delay from a
reference register of its own, so the ECO's 6 ps margin does not reach
this path. It was +8.5 ps in A0 and lost exactly the 5 ps of added
uncertainty.

The own check of the macro places and the power grid
(``make check-frozen-b0``) passed on every level: 4, 8 and 5 macros and
15,230, 52,511 and 76,004 special shapes compared. ``make fault-frozen``
shows it failing on a moved macro, a missing strap, a layout without
macros, a cut-short DEF and a missing file.

What was not run on the first databases
---------------------------------------

The whole sign-off runs of the B0 levels were not run, so DRC, LVS,
antenna, routing, the clock checks, power and IR drop of B0 are unchecked.
The top's levels check needs the partitions' whole B0 runs, whose reports
it reads from ``build/signoff/mysid_engine_b0`` and
``build/signoff/mysid_builder_b0``. The B0 views are written from the A0
constraints, as the A0 views are.

Release run
-----------

The release run (``make signoff`` on a clean checkout of commit
``919a239``) built the ECO on the rebuilt A0 databases and ran every B0
level whole. The estimate from A0 (``make check-b0-counts``) and what the
ECO changed, as the sign-off command's frozen check counts it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - engine
     - builder
     - top
   * - A0 data nets from 90 to 120 ps at SS
     - 0 (worst 81.6 ps)
     - 16 (worst 112.3 ps)
     - none (worst 85.4 ps)
   * - A0 hold endpoints from 0 to 5 ps at FF
     - 0
     - 0
     - none
   * - hold endpoints under the ECO's 6 ps margin
     - 1
     - 0
     - 0
   * - cells added, removed, resized, moved
     - 1, 0, 0, 0
     - 45, 0, 46, 2
     - 1, 0, 0
   * - nets rerouted
     - 2
     - 438
     - 2
   * - ECO share of the A0 instances
     - 0.006%
     - 0.15%
     - 0.004% of 23,073
   * - B0 setup at SS, hold at FF, sign-off
     - +41.3, +6.2 ps
     - +18.6, +6.8 ps
     - +6.2, +6.2 ps
   * - B0 worst data transition at SS
     - 81.6 ps
     - 89.3 ps
     - 82.5 ps
   * - whole B0 run
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The builder's ECO added buffers and resized cells on more nets than the 16
that the estimate counts, because it repairs every net within 5% of the
90 ps limit. The partitions' first whole B0 runs failed only on the record
check, since ``runs/signoff.csv`` held no B0 rows yet. They were run again
with ``--record`` in the same checkout and passed, and so was the top's.
The macro places and the power grid are unchanged at every level
(``make check-frozen-b0``).


Release 1.1
-----------

The release run of 1.1 (commit ``8c80158``) built the ECO on the new A0
databases, with the builder's MAC strip and the top's bounded register
tree, and the same ``[frozen]`` tables.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - engine
     - builder
     - top
   * - hold endpoints under the ECO's 6 ps margin
     - 1
     - 0
     - 0
   * - cells added, removed, resized, moved
     - 1, 0, 0, 0
     - 19, 0, 9, 0
     - 0, 0, 0, 0
   * - ECO share of the A0 instances
     - 0.006%
     - 0.05%
     - 0%
   * - B0 setup at SS, hold at FF, sign-off
     - +41.3, +6.2 ps
     - +35.0, +8.1 ps
     - +50.9, +6.4 ps
   * - B0 worst data transition at SS, own check
     - 81.6 ps
     - 83.7 ps
     - 75.5 ps
   * - whole B0 run
     - SIGNOFF PASS
     - SIGNOFF PASS
     - PASS

The builder's ECO mends the nets within 5% of the 90 ps limit. The top
needs no change: its worst data net is under 90 ps and no hold end lies
under the margin, so its B0 layout is its A0 layout under the B0
constraints. The worst data transitions are the own check's, with the
clock network left out (``make check-b0-counts REVISION=b0``).
