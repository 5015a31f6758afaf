Builder flop spread
===================

The release run of 1.1 (commit ``8c80158``) is the first whole run of the
builder with its MAC output strip (run record MAC output margin). Its own
check of the clock tree on the sign-off command's extraction missed two
shares of the skew table at SS, in both revisions::

    FAIL  flop spread of mysid_builder: 32.8 ps over 11023 flops (291.7 to 324.6 ps, mean 304.3), at most 28 ps
    FAIL  SRAM u_buffer1.u_macro at 283.7 ps, +22.3 ps ahead of its 295 launching flops, within 20 ps

At FF the spread is 24.2 ps and every SRAM lead is within 20 ps. The flow's
own report after the clock tree gave 23.5 ps at SS. This record first put
that down to the report judging the late arrivals alone; that was wrong,
since the report takes the mean of the early and late ones as the check
does, and the figure came from the platform's wire estimates (run record
Builder clock branches).

Cause
-----

The flops were grouped by the cell that drives their clock pin, on the
release run's sign-off netlist and extraction. The earliest groups are
the leaves of the gated tree behind ``_13074_`` and the ungated leaves
``clkbuf_leaf_73_clk`` to ``79`` (292 to 296 ps), and the latest the
leaves behind the gates ``_13075_`` and ``_13077_`` (317 to 324 ps). The
spread therefore lies between gated and ungated branches, which the tree
builder balances only to its skew bound. The builder's tree is built with
a bound of 30 ps, and with the strip the flow's estimate of that bound was
nearly used up. The SRAM taps are chosen on the flow's figures, so the
tap of ``u_buffer1`` came out 2 ps too early on the sign-off extraction.

Attempt
-------

One attempt was made and not kept. With a skew bound of 20 ps for the
builder alone (``LAYOUT_CLOCK_SKEW_mysid_builder = 20`` in the layout
options), the builder's own check on its sign-off extraction passed:

==========================================  ==============  ==============
Figure                                      release 1.1     bound 20 ps
==========================================  ==============  ==============
flop spread at SS, FF                       32.8, 24.2 ps   18.5, 14.0 ps
largest SRAM lead at SS                     +22.3 ps        within 20 ps
mean insertion at SS                        304.3 ps        324.0 ps
builder worst setup at SS, sign-off         +35.5 ps        +9.4 ps
builder worst hold at FF, sign-off          +13.1 ps        +12.6 ps
==========================================  ==============  ==============

The tighter tree is 20 ps later, and its worst setup is now the
``desc_valid`` input. The top was rebuilt on its views. On the router's
extraction the partitions' mean insertions then lay 18.0 ps apart at SS,
over their 16 ps share, because the engines' branches cannot be delayed
far enough within the top's branch choice. That top was not signed off.
The next attempt should hold the builder's insertion where it was while
keeping the tighter bound, for example without the builder's root buffer
(about 35 ps, ``CLOCK_ROOT_BUFFERS``), and then judge the top's mismatch.

Not run: the sign-off command's whole runs and the other own checks on
the attempt. Its layouts are not part of any release.
