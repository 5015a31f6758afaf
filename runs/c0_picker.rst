C0 picker
=========

Revision C0 gives the engine's picker a second group ahead, so that a
sparse eligible set with banks repeating every third pick gets one
descriptor a cycle. The picker was built four times. Each form was
synthesized with the engine's constraints and the B0 overlay at the real
period, and again with the clock at 700 ps, the engine's internal target,
where only the register-to-register paths into and out of the picker are
judged (the port budgets of 600 ps do not fit a 700 ps clock in any form).
The rates are the C0 bench's ``rates`` run and a picker-level probe that
models the write-back as the pick three cycles later.

Combinational form of the plan
------------------------------

P1 searched the first and the second group after each of the three groups
that P2 may hold in the next cycle (its own, the first group ahead and the
second), eight searches of 32 groups where A0 has three, and the late
select chose among them. P2 took the swap under the plan's conditions.
The sparse set ran at 1.000 and all ten released bench runs passed. The
picker's paths met 700 ps by 32.6 ps (``eligible`` into ``second_above``),
but the engine grew by 2,741 cells, against about 800 in the plan.

Its first layout (run record Engine C0 layout) placed 2,938 um2 of cells on
the frozen outline, 65.1% against the 54% target.

Fairness
--------

A probe with fixed random eligible sets then found connections that the
picker never picks, in A0 and B0 as well as in this form. The starvation
register takes only the first masked bit of a jump, and only when it is
empty, and any other bit that P2 jumps is forgotten. With a fixed set the
lap repeats, and the same bit is forgotten in every lap. The probe's
figures, on the whole engine over 8,000 cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - eligible set
     - A0 and B0
     - combinational C0
   * - 0, 1, 4, 8 (three in bank 0)
     - 8 never picked
     - 8 never picked
   * - 40 random sets of up to 37
     - 10 sets starve a connection
     - 10 sets starve a connection
   * - finding C2's set
     - all picked
     - 4 picked once

The C0 bench's overtake assertion, which holds in every run, caught the
same fault in the ``reset`` and ``random`` runs. C0 therefore passes over
at most one eligible bit a cycle, and only into an empty register
(Mysid-TG specification, section Revision C0). The combinational form with
that rule starved nothing, but missed 700 ps by 12.7 ps in P1's search
(``eligible`` into ``second_group``) and had 16,387 cells.

Registered form
---------------

The plan allows P1 to take the second group from a registered search one
cycle old when the combinational search does not close. The built form
searches four times: the lowest eligible group, and the first group after
each of P2's group, the first group ahead and the second. After a
one-group switch the new second group is the group after the old second
group, the rule of finding C3, and after a swap it is unknown for a cycle.
P2's decision bits come from a tree that reduces each word to whether it
holds a first and a second bit, whether the first is masked and whether
the second is allowed, which settles ahead of the positions.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 20 18

   * - form
     - cells
     - area (um2)
     - picker at 700 ps
     - starves
   * - A0 and B0
     - 12,823
     - 7,290.9
     - +27.1 ps
     - yes
   * - combinational, plan's rule
     - 15,564
     - 7,585.0
     - +32.6 ps
     - yes
   * - registered, plan's rule
     - 14,445
     - 7,482.2
     - +19.5 ps
     - yes
   * - combinational, fair
     - 16,387
     - 7,661.0
     - -12.7 ps
     - no
   * - registered, fair (built)
     - 14,921
     - 7,543.3
     - +20.0 ps
     - no

Cells and area are those of the synthesis at 941 ps with the B0 overlay,
whose worst slack is +25.6 ps in the built form. The built form adds 2,098
cells, 16% of the engine, against the plan's 800. Most of them are the
third 32-bit word select of P2 (a 32-to-1 select over the 1,024-bit
bitmap), the extra searches and pointers of P1 (69 flops) and the
decision trees.

The built form gives 1.000 on the sparse set over 12,000 cycles, starves
none of the probe's 40 sets nor {0, 1, 4, 8}, and passes the ten released
bench runs. Four connections in one bank get 0.625 in the released bench's
``one_bank`` run, against 0.666 in A0 and B0, because a stored connection
waits for the write-backs of the three picks of its bank before it. A
two-entry starvation register was not tried.
