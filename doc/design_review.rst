========================
Mysid-TG design review
========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and reviewed again after the first changes to
its architecture. Rows R1 to R10 come from the first review and S1 to S6
from the second. Each was shown by a concrete case and fixed in the plan
and then in the RTL. S7 was found by measurement after the RTL was written.
A0 and B0 keep it as a stated limit, and revision C0 fixes it. The last column names the testbench run (bench and
``+test`` name), the model run or the layout report that covers the
finding. Every bench run named here passes on the RTL, as the Mysid-TG
specification gives in its section Verification. The model runs with every
fix pass, and each run without a fix stops on its error, as the
specification gives in its section Model checking. The top is routed, and
its whole sign-off run is recorded in ``runs/signoff/mysid_tg.txt``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A FEED for connection 8 enters P2 while a pick of connection 4, also
       in bank 0, is in U, so in the FEED's read cycle the write-back takes
       bank 0 and the FEED writes back undefined SRAM data.
     - high
     - A command enters P2 only if it matches an operation in flight or its
       bank differs from the bank that W writes in its read cycle, and
       otherwise waits.
     - engine ``bank_hazard``, models ``engine`` and
       ``engine_without_command_bank_rule``
   * - R2
     - Connection 5 alone is eligible, and the bank mask blocks it for three
       cycles after every three picks, so it gets three descriptors in six
       cycles.
     - high
     - A third forwarding source (distance three), and the mask spares the
       index that W holds. Connections that share one bank are a stated
       limit of one descriptor every two cycles.
     - engine ``single`` and ``one_bank``, top ``one_connection``, model
       ``engine_without_third_forward``
   * - R3
     - With eight credits against a loop of nine or eleven cycles, one
       engine alone sends 8/9 or 8/11 of line rate.
     - high
     - Twelve credits and twelve FIFO entries per engine, and each loop
       derived per engine position (10 cycles west, 9 east, as built).
     - top ``one_engine`` (engine 0, west, then engine 3, east), model
       ``link``
   * - R4
     - An output stage that advances on a registered ``mac_ready`` drops a
       beat offered while ``mac_ready`` is low, or sends one twice.
     - high
     - The output register advances on ``mac_ready`` itself, and only the
       stages behind a two-entry skid buffer use a registered copy.
     - builder ``ready_random``, top ``mixed +seed=1`` and
       ``mixed +seed=2``
   * - R5
     - ``mac_ready`` falls just after a buffer line was read, and its two
       beats have nowhere to land.
     - high
     - A line is read only when the output side has room for both beats,
       and read data always lands in a register of its own.
     - builder ``ready_phases``
   * - R6
     - A second template write arrives while the first is still crossing
       and is lost, a counter read returns an old value, a dropped header
       shifts every later word pair after a ring reset, and the node takes
       template writes during a core reset.
     - high
     - Start flag on headers, pass-through registers without reset, one
       request at a time with a stated minimum spacing, refusals set a
       sticky overrun, and counter reads return an earlier snapshot.
     - top ``ring +seed=5``, ``ring_reset +seed=4`` and
       ``core_reset +seed=3``
   * - R7
     - An SRAM input driven by a small flop reaches about 94 ps at SS, and
       552 such nets in an engine and 2,112 in the builder exceed B0's
       3% change budget at a 90 ps limit.
     - high
     - A0 holds every SRAM input net and partition port net to 90 ps, and
       the B0 change count is estimated from A0's reports before the ECO.
     - run records Session engine routing, Frame builder routing and Top
       routing (worst SRAM input or port net 72.4, 82.0 and 55.5 ps), and
       ``make check-b0-counts`` (no top net between 90 and 120 ps)
   * - R8
     - Connections 5, 40 and 75 sit one per group, and a picker pointer one
       pick stale gives 5, none, 40, none, 75, none.
     - medium
     - P2 continues within its group from its own last index while P1
       searches ahead from the next group.
     - engine ``groups``
   * - R9
     - An OPEN of connection 5 during its pending CLOSE is dropped and the
       next FEED goes to the old session, and a FIN waiting in a FIFO takes
       a rewritten template.
     - medium
     - OPEN always loads the record and counts the abort, and templates are
       rewritten only while disabled and idle.
     - top ``reopen +seed=6``
   * - R10
     - The plan's skew shares leave about 10 ps for the top trunk, the
       top's flops and a 30 ps flop spread.
     - medium
     - Skew table of 20, 10, 40 and 20 ps (90 ps) at SS and FF.
     - own check ``make check-clock-insertion`` on the final layouts, in
       the release run of 1.5: the partitions' means 12.9 ps apart at SS
       and 12.3 ps at FF in A0, within their 16 ps share, and skew across
       the levels 51.1 ps at SS and 44.1 ps at FF, within 100 ps
   * - S1
     - A 64-byte frame queued behind a 1,518-byte frame waits for the long
       frame's 24 beats to be buffered and misses the 16-cycle limit.
     - high
     - Cut-through read-out, with the TCP checksum computed from sequence
       number and length before the first beat.
     - builder ``long_short`` and ``latency``
   * - S2
     - Connections 0, 4, 8 and 12 share bank 0, and the bank mask passes
       over connection 12 forever.
     - high
     - A connection that the mask passes over is remembered, and every
       other pick from its bank is barred until it is picked.
     - engine ``one_bank`` and ``command_wait``, models
       ``engine_one_bank`` and ``engine_one_bank_without_starvation_bar``
   * - S3
     - The addressed node forwards a hop count of zero, and the next node
       takes the same transaction.
     - high
     - The addressed node sets a done bit, and a taken bit shows that the
       access was carried out.
     - top ``ring +seed=5`` and ``ring_reset +seed=4``
   * - S4
     - B0's extra 5 ps of hold uncertainty fails the endpoints with 0 to
       5 ps of A0 hold slack, which the plan's estimate did not count.
     - medium
     - The estimate counts that band, and A0 repairs hold to at least 5 ps
       on every endpoint, scan included, within the 8% hold-buffer limit.
     - run records Session engine routing, Frame builder routing and Top
       routing (no endpoint under 5 ps)
   * - S5
     - A command waits in front of P2 while one busy connection in its bank
       is picked every cycle as the exempt index.
     - high
     - While a command waits, the picker is barred from its bank, exempt
       index included, and the command waits at most three cycles.
     - engine ``command_wait``, models ``engine`` and
       ``engine_without_command_bar``
   * - S6
     - The reset synchronizer's asynchronous stages fall at any time and
       reach synchronous-reset flops inside their setup window.
     - medium
     - Two plain flops after the asynchronous stages retime the assertion.
     - top ``core_reset +seed=3`` and ``ring_reset +seed=4``, the top's
       four-state reset run (``make reset-mysid_tg``) and the crossings
       check of its whole sign-off run
   * - S7
     - Eligible connections one per 32-bit group whose banks repeat 1, 2, 3
       get 0.727 to 0.762 descriptors a cycle in A0 and B0, depending on
       the state of the picker, because each pick meets the write-back of
       the pick three ahead in its bank and P2 has no other candidate;
       where the wrap from group 31 to group 0 loses two slots instead of
       gaining one, the set gets 0.727.
     - medium
     - In A0 and B0 the specification states the limit, the controller
       spreads connection ids over all four banks, and four engines
       together still fill the link. Revision C0 builds the fix in which
       P1 hands P2 a second group.
     - engine ``sparse_states`` in A0 and B0, and the C0 bench's
       ``rates`` run (``sparse_descriptors_per_cycle``) for the fix built
       in revision C0

Revision C0
===========

Revision C0 fixes S7: P1 hands P2 a second group ahead, and P2 picks from
it when the first group ahead holds only a masked bit. The change was
reviewed by working cases through it by hand before it was built. Rows C1
to C5 come from that review. C6 was found while the rule was written into
the Mysid-TG specification, section Revision C0, and C7 by a probe with
fixed random eligible sets after the first C0 picker was built. The C0
bench runs named here are those of the C0 engine bench, the released engine
bench with the C0 patch applied, and every one passes on the C0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Eligible 0, 5 and 10 in group 0 (banks 0, 1, 2), 32 and 36 in group
       1 (both bank 0) and 67 in group 2. In the fourth cycle the
       write-back of 0 masks 32 and 36, the swap picks 67 and remembers
       only 32, and P2 leaves group 1. The picks then run 67, 32, 0, 5, 10
       forever and 36 is never picked.
     - high
     - A swap is taken only when the first group ahead holds exactly one
       eligible bit. In the built rule the later bit is then that group's
       second bit.
     - C0 engine ``swaps``, model ``engine_c0_two_masked``
   * - C2
     - Eligible 0, 4 and 9 in group 0, and 32, 66, 96 and 131 alone in
       groups 1 to 4 (banks 0, 2, 0, 3). The swap at 32 picks 66 and
       remembers 32. In the next cycle 96 is masked and barred, the swap
       picks 131 and passes over 96 with the register full, so 96 is never
       picked.
     - high
     - A swap also needs an empty starvation register.
     - C0 engine ``swaps`` (with a set of 25 that meets a full register at a
       swap), models ``engine_c0_register_full`` and
       ``engine_c0_register_full_two_bytes``
   * - C3
     - If P1 takes the second group as the successor of the previous
       cycle's first group, then after each one-group switch both groups
       handed over are the same group. The sparse set with banks 1, 2, 3
       then loses a slot every fourth cycle, 0.75 a cycle.
     - medium
     - After a one-group switch the new second group is the successor of
       the old second group. The sparse run must pass on the form built,
       which is the registered one.
     - C0 engine ``rates`` (``sparse_descriptors_per_cycle``, 1.000), model
       ``engine_c0_sparse_rate``
   * - C4
     - A period-three set with banks 1, 2, 1 has adjacent groups in bank 1,
       so both groups ahead are masked in the same cycle and the rate stays
       near 0.75.
     - medium
     - The limit stays in the specification for such sets, with a row in
       the rate table.
     - C0 engine ``rates`` (``banks_121_descriptors_per_cycle``, 0.762) and
       ``swaps``
   * - C5
     - The planned model held four connections with at most two in a bank,
       while C1 needs three in one bank and C2 four.
     - medium
     - The model is run on the sets of C1 and C2 as well, cut down where a
       run passes five minutes.
     - ``make model``, runs ``engine_c0_*``
   * - C6
     - The current group still holds a masked eligible bit after P2's last
       index, the first group ahead holds one masked bit, and the register
       is empty. A swap would pass over both bits in one cycle, and the
       register can take only one of them.
     - high
     - A swap also needs the current group to hold no eligible bit after
       P2's last index. In the built rule that bit is the natural bit.
     - model ``engine_c0_left_behind``, C0 engine ``swaps``
   * - C7
     - In A0 and B0, and in the first C0 picker, the starvation register
       takes only the first masked bit of a jump. With 0, 1, 4 and 8
       eligible (0, 4 and 8 in bank 0), 4 and 8 are masked together, 4 is
       remembered, and 8 is never picked while the set stays the same. Ten
       of 40 random fixed sets starved a connection.
     - high
     - P2 passes over at most one eligible bit a cycle, and only into an
       empty register, and otherwise makes no pick. Built in every
       revision (Mysid-TG specification, section Bank rule).
     - engine ``fixed_set``, C0 engine overtake assertion in every run and
       ``swaps``, models ``engine_c0_one_group`` and
       ``engine_c0_one_group_without_fair_pass_over``
