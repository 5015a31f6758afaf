Top clock trim
==============

The builder's clock fix (run record Builder clock branches) changed the
partitions' views, and the top was built again on them. This record
follows the top's runs that came of it. Flow figures are from
``flow/mysid_tg/report_stage.tcl`` on the router's extraction, where the
partitions' means are their pins' arrivals plus the flop means of their
timing views. Flat figures are from ``make check-clock-insertion`` with
``CHECK_EXTRACTION=flow``, which times the partitions' own netlists and
extraction inside the top. Sign-off figures are in the last section.

Runs
----

=====  ================================================================  =================  ===============  ===============  ========  ======
Run    Change                                                            top flops SS, FF   mismatch SS, FF  mismatch SS, FF  setup     hold
                                                                         (flow)             (flow, views)    (flat)
=====  ================================================================  =================  ===============  ===============  ========  ======
T0     release 1.1 top settings on the new partitions                    33.4, 19.8         14.4, 10.7       not run          +49.1     +12.8
T1     tree balance measured on estimates from the rules; clock trim     23.4, 17.0         14.7, 10.8       not run          +68.3     +12.9
       of the top's gates and leaves on the global routes (18 ps window)
T2     T1 with the partitions' last buffers trimmed on the global        23.8, 17.5         12.5, 12.1       not run          +69.6     +13.0
       routes (8 threads)
T3     T2 on partitions trimmed again when routed; the top's own         17.8, 13.5         14.2, 15.5       not run          +35.8     +11.9
       trim again on its routed extraction
T4     T3 with every cell of a partition's own branch trimmed            17.7, 13.6         9.4, 15.1        19.4, 7.6        +46.3     +11.8
R1     T4 on a builder with a BUFx16f root buffer (12 threads)           17.8, 15.7         9.1, 15.1        9.0, 14.3        +53.9     +14.2
R2     R1 with every buffer size open to the branch trim (kept)          17.5, 15.7         11.5, 14.2       12.5, 13.5       +57.7     +14.1
=====  ================================================================  =================  ===============  ===============  ========  ======

Setup is the top's worst slack at SS and hold its worst at FF on the
router's extraction, in ps.

- T0: the top's own flops spread 33.4 ps at SS, over their 26 ps share.
  The balance of the register tree on the global routes, which delays
  early groups, measured them on the platform's wire figures: their mean
  came to 484.9 ps there, and to 452.1 ps on estimates from the rules.
  The balance then worked on errors of the estimate.
- T1: with the balance measured on the rules and the partitions' clock
  trim run on the top's own register tree (each gate and leaf buffer with
  a flop outside an 18 ps window resized; late groups too, which the
  balance leaves alone), the spread on the global routes came to 19.7 ps
  and after extraction to 23.4 ps.
- T2: the last buffer of each partition's branch was trimmed on the
  global routes against the larger of the two corners' mismatches, which
  took them from 14.3 and 10.8 ps to 11.9 and 12.0 ps there.
- T3: the partitions were trimmed again on their routed extraction, which
  changed the builder's view, and the top's tree came out differently on
  it. The top's own trim on its routed extraction (threshold twins only)
  found nothing outside its window; the spread stayed 17.8 ps. The last
  buffers alone could not move the mismatch (16.4 ps at SS before and
  after on the global routes).
- T4: with every cell of each partition's branch open to the trim, the
  mismatch on the global routes fell to 9.9 and 13.7 ps. Flat timing then
  showed what the views hid: the builder's flops came 7.7 ps earlier than
  its view said at SS, so the real mismatch was 19.4 ps at SS. Without a
  root buffer the builder's clock pin drove the long wire to its tree's
  first buffer (its slowest clock net, 56.3 ps), and the view lumps that
  wire's load at the pin. The engines' views were within 2.3 ps of flat.
- R1: the builder got a root buffer beside its pin, a low-threshold
  BUFx16f (run record Builder clock branches). Its view and flat timing
  then agreed within 1 ps, and the flat mismatch was 9.0 and 14.3 ps.
- R2: the branch trim took the larger of the two corners' mismatches as
  its aim with only a tenth of their sum beside it, and every size of
  buffer in both thresholds, since the lists of the tree stage moved a
  branch in steps too coarse to bring the two corners level. On the
  global routes it took the mismatch from 15.0 and 12.7 ps to 12.8 and
  13.1 ps; flat on the router's extraction it is 12.5 and 13.5 ps. This is
  the top that went into the release run.

The mismatch cannot come much lower with these partitions. In R2 the
builder's own flop mean falls from 314.1 ps at SS to 184.8 ps at FF
(a ratio of 1.70), the engines' from 277.2 to 145.6 ps (1.90), and the
top's branches to the partition pins by a ratio of about 1.65. A branch
that brought the builder level with the engines at SS would leave it
about 17 ps behind them at FF; set between the corners, about 10.5 ps
each way is the least, before the engines' 2 to 3 ps among themselves.

Not run on T0 to R1: the sign-off command and B0.

Release run
-----------

The release run of 1.2 (commit ``dadc769``) built R2's settings again
from a clean checkout, with the same top database. On the sign-off
command's extraction the own checks read, A0 at SS and FF: the top's own
flops 17.1 and 16.2 ps (share 26 ps), the partitions' mean insertions
10.1 and 15.6 ps apart (share 16 ps), 538.4 and 320.6 ps of latest
insertion and 58.3 and 51.0 ps of skew across the levels, and a worst
clock net of 51.9 ps on the top's own nets and 55.9 ps flat. B0 reads the
same but for a mismatch of 10.0 and 15.7 ps. The top's whole runs gave
SIGNOFF PASS with +56.9 ps of setup and +14.1 ps of hold (+9.1 ps in B0,
against 10 ps of uncertainty). The FF mismatch came 2.1 ps above the
router's extraction and leaves 0.4 ps of the share.

Clock cells by threshold
------------------------

The trims give a clock cell its twin of the other threshold, so every
tree now mixes regular and low-threshold cells. The own check of every
clock net counts the drivers of each level's clock nets by threshold
(``make check-clock-nets``), here on the router's extraction of the layouts
rebuilt after release 1.2 with its settings. B0 changes no clock cell.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - regular
     - low
     - super-low
   * - engine, A0 and B0
     - 171
     - 3
     - 0
   * - engine, C0
     - 123
     - 10
     - 0
   * - builder
     - 54
     - 879
     - 0
   * - top's own
     - 63
     - 1,175
     - 0

The engines' trees are built of regular-threshold buffers and the
builder's and the top's of low-threshold ones, and the two slow down by
different factors from FF to SS (1.90 for the engine's insertion, 1.70 for
the builder's). The partition mismatch is signed at SS and FF only, and
between those corners, or where the two flavours move apart within their
own process spread, the partitions' insertions can lie further apart than
at either signed corner. Nothing here measures that.
