MAC output margin
=================

When the builder's scan chains were stitched gate by gate (run record Frame
builder utilization), the top's worst setup slack at SS fell from +27.3 ps
to +6.1 ps. The release run's top sign-off reads it on ``mac_data[119]``,
launched inside the builder::

    0.2121 ^ u_builder/clk (mysid_builder)
    0.9369 v u_builder/mac_data[119] (mysid_builder)           0.7248 through the builder's view
    0.9651 v mac_data[119] (out)                               0.0278 output266 (BUFx6f)
    1.4012 ^ g_descriptor[3].u_fifo.g_entry[1].stored[58]/CLK  reference register
    0.0061 slack (MET)

The same bit read +74.3 ps in the top's run on the builder stitched by
location, whose worst MAC output was ``mac_data[165]`` at +38.6 ps.

Trace
-----

The path was timed at SS on the release run's sign-off netlists and
extraction of every level, read through the flat design of the own checks
(``scripts/flat_design.tcl``), which also gave the clock lag below. The builder alone was timed on its release
netlist and extraction and on those of the run before the restitch.

==========================================  ==============  ==============
``mac_data[119]`` at SS (ps)                by location     by gate
==========================================  ==============  ==============
builder clock pin to the output flop        297.8           290.1
flop, clock to output                       76.9            71.9
inverter and buffers to the builder pin     297.3           367.3
of these, ``BUFx2`` buffers in a row        7 (163 ps)      13 (292 ps)
builder's own slack, 440 ps budget          +92.0           +31.5
top's port buffer and wire                  not kept        28.2
top's slack                                 +74.3           +6.1
==========================================  ==============  ==============

The first four rows are the builder's own timing from its clock port, and
the slacks and the port buffer are the sign-off command's. The top's run
on the builder stitched by location kept its slacks but not its paths.

Three things set the margin. The restitch only moved which bit was worst.

* The builder's registers keep QN only, so an inverter stands between each
  MAC output register and its pin. The floorplan held the drivers of the
  ``mac_`` ports in the east strip, that is the inverters, and left the
  registers free. Every one of the 521 registers sat 50 to 88 um west of
  its pin (64 um on average), across the buffer column.
* Legalization keeps every cell that is not a member of a region out of
  it. The port buffers and every repair buffer on the output nets were
  therefore pushed west of the buffer column, to x of 112 to 116 um, and
  each output crossed the column three times: register to inverter, back
  west to the buffers, and east to the pin (146 um of wire on average).
  Of the logic cells in the strip, none was a non-member.
* Each repair of transitions, after placement, after the tree and twice on
  the global routes, put buffers in front of the 45 um wire from x of 115
  um to the pin and kept those of the passes before. On ``mac_data[119]``
  the placed layout had three cells between the register and the pin and
  the routed one fifteen, thirteen of them ``BUFx2`` within 1.5 um of one
  another, at about 21 ps each. Gate order changed the global placement,
  and this bit's stack grew from 7 to 13 buffers.

The budgets hid the loss. The builder's MAC outputs had 440 ps, the top's
400 ps and 40 ps for the top's port buffer and wire. The top counts from
the mean of its own registers, and the builder's registers were clocked
37 ps after the top's reference register on average (497.6 against
460.2 ps at SS), while the top's port buffer and wire took up to 55 ps. The builder's sign-off
thus passed at +31.5 ps where the top read +6.1 ps, and the top's slack
on every MAC output was about 25 ps below the builder's own.

Fix
---

``flow/mysid_builder/mac_strip.tcl`` runs after the scan swap, which
rebuilds every register. It follows each MAC output from its pin back
through inverters and buffers to its register, and holds the register and
its drivers in a region 4 um wide, between the buffer column's halo and a
lane of 2 um along the core edge. The lane is free of the region, so the
port buffers and repair buffers are legalized next to the pins. The strip
block was taken out of ``flow/mysid_builder/macros.tcl``.

The builder's MAC output budget in ``constraints/mysid_builder.sdc`` is
500 ps: the top's 400 ps, up to 55 ps of port buffer and wire, and 45 ps
of clock lag behind the top's reference register. The builder keeps 411 ps
from its mean clock arrival to the pin, and its own sign-off now covers the
top's path. The ``mac_ready`` input keeps its 440 ps maximum, since the
builder's later clock adds time to its setup, and gets a minimum of -50 ps
for the reason given under Hold on ``mac_ready`` below. The budget of every
interface of the top is in the specification, section Interface budgets.

The builder's transition repair keeps a fifth of the limit in hand
(``SLEW_MARGIN = 20`` in ``flow/mysid_builder/config.mk``) in place of a
tenth, for the reason given under Failed attempts.

Failed attempts
~~~~~~~~~~~~~~~

* The first run held the registers and their drivers in the whole strip,
  with no lane. The port buffers, which are made in global placement, were
  still legalized west of the buffer column, and no logic cell in the strip
  was a non-member. ``mac_data[119]`` kept 12 cells and 106 um of wire. The
  run was not signed off.
* The second run, with the lane and a tenth of the limit in hand, left one
  data net 4.6 ps over its 120 ps at SS::

      rebuffer30952/A   0.1200 limit   0.1246 slew   -0.0046 (VIOLATED)

  That net carries write data from a buffer at x 114.4 um, y 164 um to the
  buffer column's pin at y 92 um. The router took 60 of its 90 um on M3 and
  M2 beside the column. With a fifth in hand the third run passes.

Results
-------

Each run took the builder to the GDS on four threads, from synthesis or
from the floorplan, wrote its views, and took the top from synthesis to the
GDS on them. Slack is the sign-off command's (``--only slack,electrical``)
on each final DEF, at SS for setup and FF for hold, in ps. Path counts are
read off the final DEF. The column strip is the third run, with the strip,
the lane and the 500 ps budget, and the last column adds the ``mac_ready``
hold budget.

=========================================  ===========  ===========  ===========  ===========
Figure                                     by location  release      strip        hold budget
=========================================  ===========  ===========  ===========  ===========
top, worst MAC output setup                +38.6        +6.1         +155.7       +175.0
top, ``mac_data[119]`` setup               +74.3        +6.1         +261.7       +271.1
top, ``mac_ready`` setup                   not kept     +43.6        +7.6         +62.6
top, worst MAC output hold                 not kept     +106.8       +95.5        +87.6
top, ``mac_ready`` hold                    not kept     +29.6        +27.1        +49.1
top, worst setup                           +27.3        +6.1         +7.6         +30.9
top, worst hold                            +12.8        +11.2        +14.8        +12.2
builder, worst setup                       +32.6        +18.9        +33.2        +35.5
builder, worst hold                        +8.5         +11.8        +3.8         +13.1
builder, worst MAC output setup            +62.9 (440)  +31.5 (440)  +123.3 (500) +145.2 (500)
builder, ``mac_ready`` into the gate       not kept     +18.9        +53.8        +50.0
MAC registers from their pins (um)         not kept     50 to 88     4.4 to 7.0   4.4 to 7.0
cells from register to pin, mean, most     not kept     5.4, 15      2.3, 6       2.3, 6
wire from register to pin, mean (um)       not kept     146          27           27
builder hold buffers                       4,865        2,630        2,308        2,152
builder global-route wire (um)             855,794      894,491      857,181      844,101
=========================================  ===========  ===========  ===========  ===========

The builder's MAC outputs gain about 90 ps of their own slack against a
budget that is 60 ps larger, and the top's worst MAC output gains 169 ps.
Both levels passed slack and electrical in both runs. The longest remaining
output paths are ``mac_empty`` and ``mac_start``, whose registers also feed
the read-out logic west of the buffer column. The top's worst setup is now
``scan_out[19]`` from an engine, at +30.9 ps.

Hold on ``mac_ready``
~~~~~~~~~~~~~~~~~~~~~

In the strip run the top's worst path was ``mac_ready`` into the builder, at
+7.6 ps::

    0.4902 ^ g_descriptor[1].u_fifo.g_entry[0].stored[87]/CLK  reference register
    0.9009 ^ mac_ready (in)
    0.9309 ^ hold7313/Y (BUFx2_ASAP7_75t_R)
    0.9655 ^ hold9702/Y (HB1xp67_ASAP7_75t_R)
    0.9948 ^ u_builder/mac_ready (mysid_builder)
    1.1327 ^ u_builder/clk                                     capture
   -0.1003   library setup time
    0.0076   slack (MET)

Against the release, the builder's view needs 50 ps less setup time on
``mac_ready``, but the top's reference register is clocked 30 ps later
(its balance kept three root buffers in place of two) and the top's hold
repair put two buffers (65 ps at SS) on the port. The view's hold time on
``mac_ready`` at FF grew from 92.3 to 122.1 ps, because the output
registers, which the pin also reaches, now stand next to it. At FF the
builder's registers are clocked 57 to 68 ps after the top's reference
(their late arrival against its early one), and the builder's own hold
check, counted from its own mean, does not see that. Padded at the top's pin, the hold delay also lands on the clock
gate's enable, the builder's tightest setup path.

The builder's ``mac_ready`` now has -50 ps of minimum input delay, so that
its own hold repair pads only the branches that need it. The top's port
then takes no hold buffer, and the top's ``mac_ready`` setup rises from
+7.6 to +62.6 ps. Inside the builder the gate's enable keeps +50.0 ps, and
the tightest hold from ``mac_ready``, into ``u_readout.mac_valid``, reads
+41.9 ps at FF against the lower budget.

The budget covers 60 ps of lag, and the last run measured 68 ps, so the
builder's own sign-off leaves 8 ps of the top's hold unchecked. The top's
sign-off reads +49.1 ps there.

The strip run's builder hold of +3.8 ps was ``tmpl_info`` into
``u_store.write_info``, a link input. The last run reads +13.1 ps, inside
the builder.

Not checked
-----------

Only the sign-off groups slack and electrical were run, on the builder and
the top of A0. The other groups, the own checks, the scan and reset
simulations and equivalence were not run, and the B0 ECO was not rebuilt
on the new A0 layouts. The sign-off group sdc, which reads the budgets
against ``signoff/mysid_builder.toml``, was started on the builder and
stopped unfinished after 7 minutes. The engines were not
rebuilt. The top's tree choice of three root buffers came with the top's
own run and was not changed here. Every path through an SRAM rests on its
typical-only model, so those figures are estimates. The columns by location
are those of the run records Frame builder utilization and Top closure and
of the sign-off reports of that run, whose layouts were not kept.

Release run
-----------

The release run of 1.1 (commit ``8c80158``) ran the whole sign-off runs on
the builder with its strip and the top with its bounded register tree
(run record Top register tree). The builder passed with +35.5 ps of setup
and +13.1 ps of hold, and the top with +50.9 ps and +11.4 ps. The top's
worst setup path is ``scan_out`` from engine 0, and its worst MAC path
``mac_ready`` at +54.4 ps. The builder's own check of its clock tree then
missed its flop spread and one SRAM lead at SS (run record Builder flop
spread), which the strip brought with it.
