Extraction of the flat timing check
===================================

The flat timing check (``make check-flat-timing``) links the netlists of
every level, reads each level's parasitics (a partition's with
``read_spef -path`` for each copy) and times the paths across the
partitions' pins. It read the flow's extraction (``6_final.spef``, written
by the layout tool at the final stage) until this run. On the routed A0
engine it then read -0.8 ps of setup at SS, where the engine's whole
sign-off run (``runs/signoff/mysid_engine.txt``) reads +2.1 ps on the same
path::

    scan_in[3] (in) -> input145 -> hold8203 -> hold8204 -> hold8608 -> hold8609 -> hold8610
      -> descriptor_window[11]$_DFF_P_/SI                         -0.8 slack (VIOLATED)   flow
                                                                  +2.1 slack (MET)        sign-off

Cause
-----

The sign-off command extracts the final layout again with OpenROAD's
``extract_parasitics`` and the platform's ``rcx_patterns.rules``, with
its own via resistances, and writes one SPEF per corner
(``build/signoff/NAME/parasitics/SS.spef`` and ``FF.spef``, equal on
ASAP7, which has one rule set) beside the netlist it timed
(``build/signoff/NAME/layout/final.v``). On the engine's 18,300 nets the
flow's extraction reads 25.19 pF of capacitance and sign-off's 23.36 pF,
7.3% less. Resistance differs by 1.7% (6.20 against 6.31 MOhm summed).
On the path above, the data arrive 1.0 ps later and the capturing
flop's clock 2.1 ps earlier on the flow's extraction.

Fix
---

The flat checks (flat timing, clock insertion and the B0 counts) now read
sign-off's extraction and netlist of each level, so that they judge the
paths across the levels on the same wires on which sign-off judges each
level. A level timed alone then gives sign-off's own figures. The flow's
extraction adds about 5 ps of setup pessimism that the specification does
not ask for, and a path that fails there but passes sign-off, as on the
engine, could only be closed with margin beyond the limits. You can still
read the flow's extraction before the whole runs exist::

    make check-flat-timing-mysid_engine-slow CHECK_EXTRACTION=flow

The check's test that every loaded net is annotated counted an unread
input port (``cmd_data[0]`` and 17 more on the engine) as its own load.
Sign-off's extraction writes no net for a port without loads, so the
check now counts only input pins and output ports as loads.

Comparison
----------

Both extractions were timed on the routed A0 layouts in OpenSTA, each with
the netlist written beside it (the same cells and nets), through the
check's own reading of the design (``scripts/flat_design.tcl``): the same
constraints and 10% SRAM derate, at SS for setup and FF for hold. The table gives the 10 worst setup endpoints of the engine
alone under the flow's extraction, in ps. Every path through an SRAM rests
on its typical-only model, so those slacks are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 32 9 9 9

   * - endpoint
     - startpoint
     - flow
     - sign-off
     - change
   * - ``descriptor_window[11]/SI``
     - ``scan_in[3]``
     - -0.8
     - +2.1
     - +2.9
   * - ``u_pipeline.w_record[117]/D``
     - ``u_pipeline.u_base[88]/QN``
     - +18.8
     - +26.0
     - +7.2
   * - ``u_pipeline.w_record[118]/D``
     - ``u_pipeline.u_from_w/QN``
     - +21.9
     - +27.3
     - +5.3
   * - ``u_pipeline.w_over_segment/D``
     - ``u_pipeline.u_from_w/QN``
     - +24.8
     - +31.2
     - +6.4
   * - ``u_picker.next_group[0]/D``
     - ``u_bitmap.eligible[662]/QN``
     - +24.8
     - +34.9
     - +10.1
   * - ``credit_in/D``
     - ``desc_credit``
     - +27.0
     - +31.4
     - +4.4
   * - ``u_pipeline.w_record[26]/D``
     - ``u_pipeline.u_from_w/QN``
     - +30.7
     - +37.1
     - +6.4
   * - ``u_picker.next_one_hot[22]/D``
     - ``u_bitmap.eligible[64]/QN``
     - +33.3
     - +44.6
     - +11.3
   * - ``command_fields[56]/D``
     - ``cmd_data[71]``
     - +33.4
     - +35.7
     - +2.3
   * - ``u_pipeline.w_record[108]/D``
     - ``u_pipeline.u_from_w/QN``
     - +34.2
     - +39.6
     - +5.4

Over the 392 endpoints among the 400 worst of both runs, sign-off's
extraction reads 5.2 ps more setup slack on average (-4.7 to +14.5 ps).
Hold at FF moves little, because the short hold paths have little wire:
the engine's worst is +10.4 ps on the flow's extraction and +10.0 ps on
sign-off's (``u_pipeline.u_fields[73]/SI``, equal to sign-off's hold
figure), and the 389 shared endpoints differ by -1.8 to +1.8 ps.

Flat across the whole top at SS, the 10 worst endpoints are the engine's
own pipeline paths above in each of the four copies and one builder path
(``u_header.s4_tcp_total[18]/D``, +24.4 ps on the flow's extraction and
+32.6 ps on sign-off's). The worst is +18.8 ps on the flow's extraction
and +26.0 ps on sign-off's, and the 1,170 shared endpoints differ by
+5.6 ps on average (-7.3 to +22.6 ps).

The check itself was then run on the whole top with each extraction. The
flow's figures are from the run of ``make check-flat-timing`` that the
README's table quotes, and sign-off's from the same check with this
change. Every crossing passes with either.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - worst path across
     - check
     - flow
     - sign-off
   * - ``u_engine0``
     - setup at SS
     - +36.0
     - +42.4
   * - ``u_engine1``
     - setup at SS
     - +39.0
     - +48.8
   * - ``u_engine2``
     - setup at SS
     - +36.6
     - +42.7
   * - ``u_engine3``
     - setup at SS
     - +39.9
     - +47.3
   * - ``u_builder``
     - setup at SS
     - +51.5
     - +55.9
   * - whole design
     - setup at SS
     - +18.8
     - +26.0
   * - ``u_engine0``
     - hold at FF
     - +36.8
     - +40.4
   * - ``u_engine1``
     - hold at FF
     - +32.9
     - +32.6
   * - ``u_engine2``
     - hold at FF
     - +48.9
     - +46.3
   * - ``u_engine3``
     - hold at FF
     - +47.4
     - +45.2
   * - ``u_builder``
     - hold at FF
     - +7.5
     - +6.7
   * - whole design
     - hold at FF
     - +7.5
     - +6.7

The worst setup paths across the engines start at the top's scan inputs
(``scan_in[3]`` to ``u_engine0/descriptor_window[11]/SI``), and the worst
hold path across the builder is
``u_ring_bridge.tmpl_data[149]`` to ``u_builder/u_store.write_data[149]/D``
with either extraction. At B0's 10 ps of hold uncertainty that path would
keep 1.7 ps before the ECO.

Not checked
-----------

The comparison covers the A0 layouts only. The B0 levels are judged the
same way once their whole runs have written their extraction. Sign-off's
extraction joins no net across a partition's pin either, so the far side
of about 2,000 port nets at the top is still timed without its wire, as
with the flow's extraction.
