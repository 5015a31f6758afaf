=======================
Mysid-TG specification
=======================

Mysid-TG is the stateful TCP session generator behind one 400GbE test port.
A controller across the die opens, feeds and closes connections with 128-bit
commands. Four session engines hold 1,024 connection records each, pick
eligible connections round-robin and emit one segment descriptor per pick.
The top arbitrates the four descriptor streams onto one credit-based link to
the frame builder, which turns every descriptor into a complete Ethernet,
IPv4 and TCP frame with its TCP checksum and FCS. Frames leave on the 512-bit
MAC client bus at one 64-byte beat per cycle, 544 Gb/s, so minimum-size
frames leave at line rate.

The block is built in ASAP7 at 1.0625 GHz (941 ps) and closed for setup at
SS, 0.63 V, 100 C. Every figure in this document that rests on the SRAMs'
timing or power is an estimate, because the kit's SRAM models exist at the
typical corner only.

Levels and sizes
================

The block has three levels. The session engine ``mysid_engine`` is hardened
once and placed four times, the frame builder ``mysid_builder`` is hardened
once, and the top ``mysid_tg`` holds the spine logic and places the
partitions.

.. list-table::
   :header-rows: 1
   :widths: 15 16 11 11 11 11 15 10

   * - level
     - instances
     - estimate
     - synthesis
     - placed
     - routed
     - SRAMs
     - layers
   * - ``mysid_engine``
     - ``u_engine0`` to ``u_engine3``
     - 20,000
     - 13,135
     - 19,220
     - 18,193
     - 4 x ``fakeram_256x128``
     - M1 to M6
   * - ``mysid_builder``
     - ``u_builder``
     - 22,000
     - 38,834
     - 61,120
     - 60,228
     - 8 x ``fakeram7_64x256``
     - M1 to M6
   * - ``mysid_tg``
     - top
     - 10,000
     - 14,283
     - 19,382
     - 22,169
     - none
     - M1 to M7

The counts are cells of the level's own, without the partitions, in the A0
layouts of release 1.5. The synthesis column is the sign-off command's
count of synthesized cells in the whole runs of release 1.5. The placed
column counts the partitions' cells after repair and detailed
placement with taps (``make check-utilization``) and the top's without
taps. The routed column is the sign-off command's count of placed cells
without taps and filler on the final layouts, with scan flops, buffer
trees, repair buffers and hold buffers. The placed and routed counts were
read on a rebuild of commit ``c7e6f09`` whose final layouts equal the
release run's (run record Runs, section Sign-off runs). About 17,600 of
the builder's placed cells are net buffers for its wide selects, for the
90 ps limit on its 2,112 SRAM input pins and for the scan-enable tree.
The estimates add up to about 112,000 cells with four engines. The block
holds 24 SRAMs. The specification's ceilings bar the synthesized cells:
25,240 for the engine, twice the engine's 12,620 cells at RTL freeze, and
twice the estimate for the others, 44,000 for the builder and 20,000 for
the top. Every level's synthesis is within its ceiling. The
ceilings do not apply to the placed and routed counts, which include the
buffers that layout adds.

Utilization is the standard-cell area, taps included and fill excluded, over
the core area less the macros and their halos. The engine is planned at 54%
and the builder at 46%. The target is a floorplan figure. It is measured on
the placed layout, after scan insertion, placement, repair and detailed
placement and before the clock tree, which is the stage from which each
partition's outline is derived. The own check (``make check-utilization``)
holds that figure to the target within 3 points, and prints the routed
figure beside it without judging it, because the clock tree, the hold
buffers and the later repair are added after the outline is fixed. The top's rows lie in the spine, the margins and
the channels around the partitions, and hold only its own logic and port
buffers.

The sizing parameter is ``CONNECTIONS``, the number of connections per
engine, in the RTL package. It sets the width of the eligibility bitmap, the
picker and the used depth of each bank, and never the throughput or the SRAM
count. It could be set anywhere from 512 to 1,024 to bring the engine
nearest its estimate. At 1,024 the engine has 13,135 cells (11,635 with
2,684 flops in its first synthesis), and at 512 it had 8,383 cells (2,095
flops) in a synthesis before the picker repair of release 1.4. The
estimate of 20,000 cannot be reached within that range, so
``CONNECTIONS`` stays at 1,024, the depth of the banks. The cell counts
are estimates, and no level is padded to reach one.

The builder came out at 37,774 cells with 11,023 flops in its first trial
synthesis and now has 38,834, well above its estimate. Its three 1,024-bit
header stages (3,072 flops), the four-beat landing register (2,048 flops),
the two beat registers (1,036 flops), the input FIFO (about 1,100 flops),
the info table (832 flops) and the frame table (768 flops) account for
most of it, and about 8,300 inverters sit on flop outputs.

The top's trial synthesis gave 15,963 cells of its own, above the estimate of
10,000, and the top now has 14,283. Most of them are the four twelve-entry
descriptor FIFOs:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - top unit
     - cells
   * - descriptor FIFOs (4 x 12 entries)
     - 4 x 2,387
   * - counters
     - 1,819
   * - ring node
     - 1,326
   * - command skid buffer
     - 786
   * - descriptor arbiter and builder link
     - 670
   * - ring bridge
     - 567
   * - command distributor
     - 376
   * - spine registers, reset copies and glue
     - 776

The table is from the trial synthesis, when a FIFO entry held descriptor
bits 125:11 (115 bits). An entry now holds 109 bits, because the engine
drives the engine field and the spare bits as zero, and the flags are either
FIN and ACK or ACK and PSH, so only the FIN and PSH bits are kept. The link
fills them in again with the engine number.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - clock
     - port
     - period
     - levels
   * - ``clk``
     - ``clk``
     - 941 ps in ``func``, 10 ns in ``shift``
     - every level
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - top only, asynchronous to ``clk``

Every flop is clocked on the rising edge. The block has two modes, and every
level uses the same names for them:

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0625 GHz, ``ring_clk`` at 100 MHz
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

The core reset ``rst_n`` and the ring reset ``ring_rst_n`` are asserted
asynchronously at the top pins. Each passes through ``mysid_reset_sync`` in
its own domain, which has two asynchronous-reset stages followed by two
plain flops. The plain flops retime the assertion as well as the release,
because an asynchronous assertion that reached a synchronous-reset flop
directly could land inside its setup window. Both edges of each internal
reset are therefore synchronous, and a reset takes effect two clock edges
after its pin falls.

The top registers a copy of the core reset for every partition and spine
section, and every partition registers it again at its pin. Every other flop
has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. After a core reset every engine writes every record
closed (all zero) in a sweep of 256 cycles, one row of all four banks per
cycle. ``cmd_ready`` stays low until every engine has finished its sweep and
returned its first four command credits, about 270 cycles after ``rst_n``
rises, so no command meets a stale record.

Scan is full. Every flop except the asynchronous stages of the reset
synchronizers is on a chain, a chain never mixes ``clk`` and ``ring_clk``
flops, and no chain ends on a synchronizer's first stage. Chains hold at
most 1,000 flops each, which sets their number per level. They are built
as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - level
     - chains
     - scan flops
     - chain lengths
   * - ``mysid_engine``
     - 5
     - 2,694
     - 4 x 539, 538
   * - ``mysid_builder``
     - 12
     - 11,023
     - 11 x 919, 914
   * - ``mysid_tg`` own, ``clk``
     - 9
     - 7,090
     - 8 x 788, 786
   * - ``mysid_tg`` own, ``ring_clk``
     - 1
     - 606
     - 606
   * - ``mysid_tg`` ports
     - 42
     -
     - 4 x 5 + 12 + 9 + 1

The chain lengths are those that the chain trace of the netlist checks in
section Verification reads on the routed netlists of release 1.5, on the
rebuild of commit ``c7e6f09`` (run record Runs, section Sign-off runs), and
those checks find every scan flop on exactly one chain. On the top's
second floorplan its own chains are stitched clock gate by clock gate: nine
of 788 or 786 flops on ``clk`` and one of 606 on ``ring_clk``, which the
scan shift run of the routed netlist (``make scan-mysid_tg``) checks end to
end.

The top brings every partition's chains to its own ``scan_in`` and
``scan_out`` ports. Clock gates, synchronizers and SRAMs stand behind the
wrappers ``mysid_clock_gate``, ``mysid_sync``, ``mysid_reset_sync``,
``mysid_sram_256x128`` and ``mysid_sram_64x256``. SRAM read data is used only
in the cycle after a read with ``ce_in`` high, because the macro's output is
undefined otherwise.

Formats
=======

Command
-------

A command is 128 bits wide. The connection id names the engine in its two
upper bits and the index within the engine in the ten lower bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 127:124
     - opcode: 1 OPEN, 2 FEED, 3 CLOSE
   * - 123:122
     - engine
   * - 121:112
     - index
   * - 111:0
     - fields of the opcode, below

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - opcode
     - bits
     - field
   * - OPEN
     - 111:106
     - template
   * -
     - 105:74
     - local sequence number
   * -
     - 73:42
     - peer sequence number
   * -
     - 41:26
     - receive window
   * -
     - 25:15
     - segment size (1 to 2,047 bytes)
   * -
     - 14:0
     - zero
   * - FEED
     - 111:84
     - grant (bytes)
   * -
     - 83
     - update peer sequence number
   * -
     - 82:51
     - peer sequence number
   * -
     - 50:0
     - zero
   * - CLOSE
     - 111:0
     - zero

The controller runs TCP's windows and congestion control, and grants bytes
with FEED, so an engine only segments what it has been granted. The window
field is the receive window written into every header of the connection.

Connection record
-----------------

A record is 128 bits. Connection ``i`` of an engine lives in bank
``i[1:0]`` at row ``i[9:2]``, so dense round-robin picks rotate through the
banks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 127:125
     - state: 0 CLOSED, 1 OPEN, 2 CLOSING
   * - 124:119
     - template
   * - 118:87
     - local sequence number
   * - 86:55
     - peer sequence number
   * - 54:39
     - window
   * - 38:28
     - segment size
   * - 27:0
     - bytes left

A connection is eligible while it is OPEN with bytes left, or CLOSING. The
commands and a pick change a record as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - operation
     - effect on the record
   * - OPEN
     - loads template, sequence numbers, window and segment size, sets state
       OPEN and bytes left 0, in any state
   * - FEED of an OPEN record
     - adds the grant to bytes left, saturating at 2\ :sup:`28` - 1, and
       replaces the peer sequence number if bit 83 is set
   * - CLOSE of an OPEN record
     - sets state CLOSING
   * - any other command
     - is dropped and leaves the record unchanged
   * - pick with bytes left
     - sends ``min(segment size, bytes left)`` bytes at the local sequence
       number, then advances the local sequence number and reduces bytes
       left by that length
   * - pick of a CLOSING record with no bytes left
     - sends a FIN at the local sequence number, then advances the local
       sequence number by one and sets state CLOSED
   * - pick of any other record
     - sends nothing and returns the descriptor credit

Descriptor
----------

A descriptor is 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 127:116
     - connection id (the engine drives 127:126 as zero and the top fills
       them in)
   * - 115:110
     - template
   * - 109:78
     - sequence number
   * - 77:46
     - acknowledgement number (the peer sequence number)
   * - 45:30
     - window
   * - 29:22
     - TCP flags: 0x18 (ACK, PSH) for data, 0x11 (FIN, ACK) for a FIN
   * - 21:11
     - payload length (0 for a FIN)
   * - 10:0
     - zero

Session engine
==============

Pipeline
--------

The engine's record pipeline takes one operation a cycle, either a pick or a
command. A command takes the slot from the picker in its cycle and passes
through the same stages, so it is ordered with the picks of its connection
and forwarded like them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - P1
     - searches for the next 32-bit group with an eligible bit, starting
       after the group that P2 holds
   * - P2
     - finds the next allowed eligible bit within its group, after its own
       last index, which gives the index, and reserves a descriptor credit
   * - R1
     - issues the bank read, compares the index with the operations in R2,
       U and W and registers the result
   * - R2
     - registers the SRAM data
   * - U
     - selects the forwarded or the read record, advances the sequence number
       by the segment length, reduces bytes left and forms the descriptor
   * - W
     - writes the record back, registers the descriptor and updates the
       bitmap bit

P2 continues inside its group from its own last index while P1 searches
ahead from the next group, so each stage's loop closes in one cycle and a
sparse bitmap still gives one pick a cycle. The 1,024-bit bitmap is read as
32 groups of 32 bits.

Forwarding
----------

An operation whose connection is still in flight takes its record from the
pipeline instead of the bank. R1 compares the index with the operations in
R2, U and W and registers the distance to the nearest match.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - distance
     - source of the record
   * - 1
     - U's own result of the previous cycle, selected in U
   * - 2
     - the record in W, loaded in R2 in place of the bank's read data
   * - 3
     - the record that W wrote one cycle earlier, held one more cycle in a
       register of its own and loaded in R2
   * - 4 or more
     - the bank, read after the write-back

Every operation that reads a record writes it back, also when it leaves the
record unchanged. The critical loop is U itself: register, select between
the loaded record and U's own result, 32-bit add, register. The index
compare is in R1 and the two further sources are loaded in R2, so only a
two-way select and the add stay in the loop. The flags "bytes left above
zero" and "bytes left above the segment size" are stored beside the record,
which keeps both compares out of the loop too. The first estimate of the loop
was 350 ps. The engine's trial synthesis puts it at about 530 ps, inside the
740 ps of a stage, and every internal path of the engine meets 700 ps. The
worst are the picker's P2 into the starved-index register (643 ps), the
bitmap into P1 (641 ps) and W into the bitmap (629 ps).

Bank rule
---------

Each bank makes one access a cycle, and the write-back in W has priority over
a read in R1. An operation may therefore enter P2 only if it needs no read,
because it matches an operation in flight, or if its bank differs from the
bank that W writes in the operation's R1 cycle. The picker applies the rule
by masking that bank in its search, except for the index that W's operation
holds, which is forwarded.

P2 never jumps an eligible connection without remembering it. It looks at
two candidates: the first eligible bit after its last index, allowed or
masked, in the current group or else the first eligible bit of the next
group, and the next eligible bit after that one. The second candidate lies
in the same group as the first, or is the first eligible bit of the next
group when the first lies in the current group. P2 picks in this order:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - priority
     - pick
   * - 1
     - the starved connection, when its bank is open to it
   * - 2
     - the first candidate, when it is allowed
   * - 3
     - the second candidate, when the first is masked, the starvation
       register is empty and the second is allowed. The first candidate is
       passed over and goes into the starvation register.
   * - 4
     - none. When the first candidate is masked and the register is empty
       but the second is missing or masked, the first goes into the
       register and P2 stays on it. When the first candidate is masked and
       the register is full, P2 stays in front of it.

P2 moves into the group of its pick, or of the candidate that it stored.
Where it stores the last eligible bit of its group and picks nothing, it
moves in front of the first eligible bit of the next group instead. It
thus passes over at most one bit a cycle, and only into an empty register.
Three further bars keep the mask from starving anyone and from locking a
set into a slow pattern:

* When the mask makes the picker pass over an eligible connection, the picker
  remembers that connection and bars every other pick from its bank, the
  exempt index included, until it has been picked. Without the bar, four
  connections in one bank (0, 4, 8 and 12) left connection 12 unserved
  forever.
* While a command waits in front of P2, the picker is barred from that
  command's bank, the exempt index included. The command then waits at most
  three cycles. Without the bar, a command could wait for as long as one busy
  connection in its bank kept being picked.
* When the starved connection had to wait behind the write-back of another
  connection of its bank, its bank stays barred for one more cycle after its
  pick, in every group but the starved connection's own. Its bank was then
  written in two adjacent cycles, and a pick of the same bank from another
  group right after it would hold a sparse set in a pattern that loses two
  slots for every three picks.

The starvation bar bounds how long a passed-over connection waits. From the
cycle after the pass-over, no other index of its bank enters P2, so only the
picks already in R1, R2 and U can still hold its bank. The connection is
picked in the first cycle in which picks are allowed, no command of its bank
waits in front of P2, and U holds nothing of its bank or holds the connection
itself, whose record is then forwarded. That cycle comes at most four cycles
after the pass-over. Cycles in which picks are not allowed (``cmd_enable``
low, no descriptor credit, or a command entering P2), cycles in which a
command of its bank waits, and the cycle in which such a command is in U add
to the four.

With these rules, one connection alone gets one descriptor a cycle, and so
does a dense set of eligible connections that spans two or more banks, or
a set whose banks rotate through all four. Up to three connections in one
bank also get one a cycle, because the connection that W writes back is
exempt from the mask. Counted from a connection's last pick, at most four
picks of connections picked more recently than it come before its next pick
while the eligible set spans two banks, six while it sits in one bank, and
four more for each command for its bank in that time. The design falls
below one descriptor a cycle in three cases:

* Four or more eligible connections that all sit in one bank share that
  bank's single port and get between one descriptor in two cycles and five
  in eight between them. Four in one 32-bit group get five in eight,
  because the stored connection waits for the write-backs of the three
  picks of its bank before it.
* A sparse set, with one eligible connection in each 32-bit group, whose
  banks repeat every third pick gets 0.762 descriptors a cycle, three in
  four and a slot gained where the pattern wraps from group 31 to group 0.
  Each pick then meets the write-back of the pick three ahead of it in its
  bank, and P2 has no other candidate in its group. Banks 1, 2, 1 keep it
  from every state of the picker. In A0 and B0, banks 1, 2, 3 get 0.727
  from some states, where the wrap from group 31 to group 0 loses two slots
  instead of gaining one.
* A connection that streams alone loses five slots to each command for
  another index of its bank. Three are lost while the command waits behind
  the connection's picks in R1, R2 and U, one is the slot that the command
  takes, and one is the cycle in which the command is in U. In that cycle the
  connection is passed over, and the starvation register returns it in the
  next cycle as U's exempt index. A command in another bank, or for the
  connection itself, costs only the slot that it takes.

The controller avoids the first two by spreading connection ids evenly over
all four values of index bits 1:0. Four engines together still fill the MAC
link in the second case. Revision C0 removes the second limit for three
distinct banks with a second group ahead (section Revision C0).

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - eligible set
     - run
     - descriptors per cycle
   * - one connection
     - engine ``single``
     - 1.000
   * - two connections in two banks
     - engine ``single``
     - 1.000
   * - one connection per 32-bit group
     - engine ``groups``
     - 1.000
   * - connections 0, 4, 8 and 12 (one bank)
     - engine ``one_bank``
     - 0.625
   * - connections 0, 4, 8, 12, 1 and 6
     - engine ``one_bank``
     - 0.706
   * - one per 32-bit group, banks repeating 1, 2, 1, from seven picker
       states
     - engine ``sparse_states``
     - 0.762
   * - one per 32-bit group, banks repeating 1, 2, 3, from six picker
       states
     - engine ``sparse_states``
     - 0.727 to 0.762
   * - connections 105, 109 and 113 (one bank)
     - engine ``one_bank``
     - 1.000
   * - all 1,024 connections, two segments each
     - engine ``all_connections``
     - 1.000
   * - 32 dense connections
     - RTL bring-up
     - 1.000
   * - 9 connections over 3 banks in one group
     - RTL bring-up
     - 0.997
   * - one connection, credits returned 20 cycles late
     - RTL bring-up
     - 0.465

The runs named RTL bring-up were made on the engine alone while its RTL was
written, and are not part of the bench.

The one-bank set gets more than one descriptor in two cycles, because the
connection that W writes back is exempt from the mask and can be picked
again at once. In ``one_bank`` no connection waited for more than five
descriptors of the others with four connections in the bank, and six with
six. The ``fixed_set`` run holds fixed sets, 0, 1, 4 and 8 among them, to
the bound above at the ports.

The bitmap is updated in W, so a connection can be picked up to four more
times after it stops being eligible. Such a pick finds nothing to send in U,
emits nothing and returns its reserved credit four cycles after the pick.
Descriptors of one connection leave in pick order and carry contiguous
sequence ranges.

A command that is dropped (unknown opcode, index at or above
``CONNECTIONS``, or OPEN with segment size 0) is classified when it enters
the command FIFO. It reads no record, so it never waits under the bank rule.
It still takes a P2 slot, writes nothing, and pulses ``cmd_dropped`` from W
like the drops that depend on the record's state.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - engine latency, at the engine pins
     - cycles
   * - ``cmd_valid`` to ``cmd_credit``, no wait
     - 3
   * - ``cmd_valid`` to ``cmd_dropped`` or ``cmd_aborted``
     - 7
   * - ``cmd_valid`` to the bitmap bit seen by the picker
     - 7
   * - ``cmd_valid`` of a FEED to an idle engine, to its first
       ``desc_valid``
     - 13
   * - pick in P2 to ``desc_valid``
     - 5
   * - ``desc_credit`` to the credit usable by a pick
     - 2
   * - first cycle with ``rst_n`` high at the pin, to the four
       ``cmd_credit`` pulses
     - 258 to 261

Command credits
---------------

The top forwards commands to an engine over a credit link with four entries
in the engine's command FIFO. The top's counter starts at zero, and the
engine sends four credits when its sweep ends and one for every command it
takes from its FIFO. The loop runs from the top's issue to the engine's
credit and back:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - register on the loop
     - engines 0, 1 (west)
     - engines 2, 3 (east)
   * - issue register at the west end of the spine
     - 1
     - 1
   * - mid-spine command register
     - 0
     - 1
   * - engine pin register
     - 1
     - 1
   * - command FIFO entry
     - 1
     - 1
   * - engine credit register
     - 1
     - 1
   * - mid-spine credit register
     - 0
     - 1
   * - top credit counter
     - 1
     - 1
   * - loop, cycles
     - 5
     - 7

The loop is longer than the four credits, so a stream of commands to one
engine moves at four commands in five cycles (west) or seven cycles (east),
less any cycles that a command waits under the bank rule. Commands spread
over several engines can enter at one a cycle.

Credit links
============

Every descriptor link uses credit-based flow control between adjacent
stages, as the router in "Reconfigurable network-on-chip solutions for
complex systems" (hypothesis H2 and the router design) does between adjacent
routers. The sender holds a counter equal to the receiver's FIFO depth,
sends only while it is above zero, and gets one credit back for each entry
that the receiver frees. A link holds one descriptor a cycle only if its
depth covers its loop, the number of cycles from spending a credit to
spending it again.

Engine to top
-------------

An engine reserves a descriptor credit at P2, so the loop runs through the
engine pipeline, along the spine to the engine's FIFO in the top, and back
with the credit. Engines 0 and 1 stand at the west end of the spine and send
their descriptors over a mid-spine register, engines 2 and 3 stand at the
east end next to the FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - registers on the loop, from the credit's reservation in P2
     - engines 0, 1 (west)
     - engines 2, 3 (east)
   * - R1, R2, U, W and the engine's output register, from the pick in P2
       to ``desc_valid`` at the engine pin
     - 5
     - 5
   * - mid-spine descriptor register
     - 1
     - 0
   * - top FIFO write
     - 1
     - 1
   * - credit register at the pop (mid-spine for west engines, east end for
       east engines)
     - 1
     - 1
   * - engine credit pin register
     - 1
     - 1
   * - engine credit counter
     - 1
     - 1
   * - loop, cycles
     - 10
     - 9
   * - credits and FIFO entries (``ENGINE_DESCRIPTOR_CREDITS``)
     - 12
     - 12
   * - margin, cycles
     - 2
     - 3

The engine alone needs ``D + 7`` cycles, where ``D`` is the number of
cycles from ``desc_valid`` to ``desc_credit`` at its pins, so twelve credits
hold one descriptor a cycle while ``D`` is at most 5. In the RTL ``D`` is 3
for a west engine and 2 for an east one. A descriptor is pushed into its
FIFO in the cycle it reaches the FIFO, the FIFO shows it to the arbiter one
cycle later, and the arbiter's credit register drives the engine's
``desc_credit`` pin. The top bench's ``one_engine`` run holds one beat a
cycle from engine 0 (west) and from engine 3 (east). The same run with
``ENGINE_DESCRIPTOR_CREDITS`` lowered confirms the loops. Every frame of
the run is one beat, so beats a cycle are descriptors a cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - credits
     - engine 0 (west)
     - engine 3 (east)
   * - 12
     - 1.000
     - 1.000
   * - 10
     - 1.000
     - 1.000
   * - 9
     - 0.900
     - 1.000
   * - 8
     - 0.800
     - 0.889

Top to builder
--------------

The arbiter serves the non-empty engine FIFOs round-robin, one descriptor a
cycle while it holds a builder credit. The top's counter starts at eight,
matching the builder's eight-entry input FIFO, and the builder returns one
credit per descriptor that it pops.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - registers on the loop
     - cycles
   * - link register in the top
     - 1
   * - builder pin register, input FIFO write and pop, from ``desc_valid``
       at the builder pin
     - 3
   * - builder credit register
     - 1
   * - top credit counter, fed straight from the builder's credit pin
     - 1
   * - loop, cycles
     - 6
   * - credits and FIFO entries (``BUILDER_DESCRIPTOR_CREDITS``)
     - 8
   * - margin, cycles
     - 2

Frame builder
=============

Templates and frame buffer
--------------------------

The template store is four ``fakeram7_64x256`` side by side, 64 templates of
128 bytes, each read whole in one access. Macro ``c`` holds bytes ``32c`` to
``32c+31`` of every template. A template holds the Ethernet, IPv4 and TCP
headers, VLAN tags and options included, and a separate info word gives its
header length and IPv4 offset.

The frame buffer is four more macros, 64 lines of two beats (8 KB). Even
beats of the outgoing stream go to macros 0 and 1 and odd beats to macros 2
and 3, packed two to a line across frame boundaries. Each half line has its
own enables, because the macros have no write mask, so a lone beat is
written without waiting for its partner. Write and read slots alternate, so
each side moves one beat a cycle.

Cut-through read-out
--------------------

A 64-byte frame queued behind a 1,518-byte frame must still leave within 16
cycles of its acceptance. A buffer that held each frame until its last beat
was written would hold the short frame for the 24 beats of the long one. The
builder therefore starts reading a frame out as soon as its first beats are
written, without waiting for its last. The TCP checksum must then be known
before any beat of the frame is generated. The payload is the byte sequence
``(s + i) mod 256``, so its ones'-complement sum follows from the sequence
number and the length alone, and the header stages compute it in closed form
before the first beat.

The FCS is the only part of the frame that depends on every beat. It is ready
before the frame's last data beat leaves the buffer, and the read-out places
it after the last data byte, so the FCS may straddle the last two beats.

A line is read only when the output side has room for both of its beats,
counting the read latency, and read data always lands in a four-entry
landing register, so a fall of ``mac_ready`` never loses a line in flight. A
frame's first beat is read one write slot later than it could be, so that
its second beat is in the buffer too and the frame leaves without a gap.

Latency
-------

The schedule of a 64-byte frame with the MAC ready counts from the cycle in
which the builder pops the descriptor from its input FIFO. That pop is the
acceptance, and ``desc_credit`` pulses in the cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - stage
   * - 0
     - descriptor popped, template read issued
   * - 1
     - template registered, TCP offset found, payload sum terms formed
   * - 2
     - fields merged into the header, checksum partial sums
   * - 3
     - checksum totals
   * - 4
     - checksums folded, beat 0 formed
   * - 5 to 6
     - beat written to the buffer (at most one cycle's wait for a write
       slot)
   * - 8 to 9
     - line read
   * - 10 to 11
     - line in the landing register
   * - 11 to 12
     - first beat on the MAC bus

Counted from the pop to the cycle of the first beat, the worst latency in the
builder's RTL bring-up was 12 cycles, against the specification's limit of
16. The builder bench counts from the edge that samples ``desc_credit`` to
the edge on which the first beat transfers, and its ``latency`` and
``long_short`` runs each printed ``FIGURE latency_cycles 11``, the second
for 64-byte frames behind 1,518-byte frames. The bring-up sent 300
back-to-back 64-byte frames in 301 cycles, with one bubble after the first
frame only, and the bench's ``sustained`` run printed ``FIGURE
beats_per_cycle 1.000`` over 2,976 cycles. The FCS of a beat formed in
cycle 4 is in the frame table by the end of cycle 9, one cycle before the
beat that needs it reaches the output register. That margin is exact.

The builder admits a descriptor only when the generator will be free on its
arrival, at most 16 frames are in flight and the frame's beats fit in the
128-beat buffer. The latency can therefore exceed 16 cycles only while the
MAC is not ready.

The output register advances on ``mac_ready`` itself, which is one gate into
its pointer flops within the 471 ps that the builder's input budget leaves.
Only the stages behind a two-entry skid buffer use a registered copy of
``mac_ready``. In the builder's trial synthesis the ``mac_ready`` path had
81 ps of slack before repair, and every other port more than 200 ps.

A template write takes one template-read slot, and the pop waits for that
cycle. The info word is read when a descriptor arrives and the columns when
it is popped, so a template rewritten while it is in use can give frames
that mix old and new words. The template macros and the info table keep
their contents through a core reset (the info table has no reset). After
power-up, a template's four columns and its info word must be written
before any descriptor names it.

Frame format
------------

A frame is built from a template of header length ``H`` (54 to 128 bytes)
and IPv4 offset ``L`` (14, 18 or 22), and from a descriptor of payload length
``n``. The TCP offset is ``P = L + 4 * IHL``, where ``IHL`` is the low nibble
of template byte ``L`` and must be 5 to 15. ``H`` must be at least ``P + 18``,
so that the TCP checksum lies inside the header. Multi-byte fields are
big-endian.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - frame bytes
     - content
   * - 0 to H-1
     - template bytes, with the fields below replaced
   * - L+2, L+3
     - IPv4 total length, ``H - L + n``
   * - L+10, L+11
     - IPv4 header checksum over bytes ``L`` to ``P-1``
   * - P+4 to P+7
     - sequence number
   * - P+8 to P+11
     - acknowledgement number
   * - P+13
     - TCP flags
   * - P+14, P+15
     - window
   * - P+16, P+17
     - TCP checksum over the pseudo-header (source and destination
       addresses, protocol 6, TCP length ``H - P + n``), the TCP header and
       the payload, sent as computed (0x0000 is not replaced)
   * - H to H+n-1
     - payload, byte ``i`` is ``(sequence + i) mod 256``
   * - up to byte 59
     - zero padding, outside the TCP checksum and the IPv4 total length
   * - last 4 bytes
     - FCS, the Ethernet CRC-32 of every byte before it, least significant
       byte first

A frame is ``max(H + n, 60) + 4`` bytes long, from 64 to 1,518. The
controller must keep ``H + n`` at most 1,514. The bytes of the last beat
past the end of the frame are zero.

Register ring
=============

The ring is a parallel daisy chain on ``ring_clk`` that links the eight
Mysid-TG nodes of the chip. Each node has one register stage on the ring
(``ring_out_valid``, ``ring_out_start`` and ``ring_out_data``, all flops
without reset), so words keep passing while a node's own ring reset is
asserted. A transaction is a header word, marked by ``ring_in_start``, and a
data word on the next valid cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - header bits
     - field
   * - 31
     - write (1) or read (0)
   * - 30
     - done, set by the addressed node
   * - 29:27
     - hop count
   * - 26
     - taken, set by the addressed node if it carried out the access
   * - 25:8
     - zero
   * - 7:0
     - register address

A node decrements the hop count of every header that is not done and has a
non-zero count. The node that sees a count of zero is addressed. It sets
done, which keeps the next node from taking the same header, and sets taken
if it is out of ring reset. Headers with done set pass unchanged. The done
bit fixes a fault in which a node that found a count of zero passed on a
count that the next node also read as zero.

The registers are 32 bits wide:

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - address
     - name
     - access
     - content
   * - 0x00
     - CONTROL
     - RW
     - bit 0 enable
   * - 0x01
     - STATUS
     - R, bit 1 W1C
     - bit 0 idle, bit 1 overrun (sticky), bit 2 core in reset
   * - 0x02
     - TEMPLATE_ADDRESS
     - RW
     - bits 5:0 template, bits 13:8 word
   * - 0x03
     - TEMPLATE_DATA
     - W
     - template word at TEMPLATE_ADDRESS
   * - 0x04
     - SNAPSHOT
     - W
     - requests a counter snapshot
   * - 0x10 to 0x13
     - DESCRIPTORS_0 to DESCRIPTORS_3
     - R
     - descriptors sent to the builder from each engine
   * - 0x14
     - FRAMES
     - R
     - frames sent on the MAC bus
   * - 0x15, 0x16
     - BYTES_LOW, BYTES_HIGH
     - R
     - 48-bit count of bytes sent, FCS included
   * - 0x17
     - DROPPED
     - R
     - commands dropped
   * - 0x18
     - ABORTED
     - R
     - sessions aborted by OPEN

Crossings
---------

The enable bit crosses to ``clk`` through ``mysid_sync`` and reaches the
engines two to three ``clk`` cycles after the write. The idle and
core-in-reset status bits cross back through ``mysid_sync`` in two to three
``ring_clk`` cycles. Template writes and counter snapshots cross by a
request and acknowledge handshake, with the request's data held in
ring-domain flops until it is acknowledged. The core side serves a request
once. Every counter carries into its upper half one cycle late, so the
snapshot takes each upper half one cycle after its lower half and is exact
to one ``clk`` edge. The acknowledge is raised after both halves are taken.

Every path between ``clk`` and ``ring_clk`` ends in a two-flop synchronizer
or in a register that a synchronized request or acknowledge enables, and its
data is held until then. The constraints therefore bound each direction to
one ``clk`` period, less than the strobe takes through its synchronizer, and
check no hold between the two clocks.

Minimum spacing
---------------

A node accepts a new template write or snapshot only after the previous
request is acknowledged. The handshake, counted in ``ring_clk`` cycles from
the edge that takes the request-sending data word, runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - 0
     - request set
   * - 0 to 1
     - core side synchronizes the request, serves it and raises the
       acknowledge, within five ``clk`` cycles
   * - 2
     - acknowledge seen in the ring domain
   * - 3
     - request dropped
   * - 5
     - acknowledge seen low
   * - 6
     - next request accepted

The handshake needs six ``ring_clk`` cycles. The specification's minimum
spacing between two request-sending writes to one node is eight cycles,
which leaves two cycles of margin for a ``clk`` that runs late against
``ring_clk``. The derivation holds while five ``clk`` cycles fit in one
``ring_clk`` period, that is for ``clk`` at 500 MHz or faster. Template
writes reach the builder at least 40 ``clk`` cycles apart, well over the
16 cycles that the builder needs between two of them.

Ports and budgets
=================

Top ports
---------

Every top port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, and
every budget counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 22 32

   * - group
     - edge
     - clock
     - input and output delay
     - left inside the top
   * - ``cmd_*``
     - west, at the spine
     - ``clk``
     - 480 ps
     - 941 - 480 - 30 = 431 ps
   * - ``mac_*``
     - east
     - ``clk``
     - 400 ps
     - 941 - 400 - 30 = 511 ps
   * - ``ring_*``
     - south
     - ``ring_clk``
     - 4 ns
     - 6 ns less 30 ps
   * - ``scan_*``
     - south
     - ``clk``, and ``ring_clk`` for the last chain and for ``scan_en`` into
       the ``ring_clk`` flops
     - 4 ns in ``shift``, 480 ps in ``func``
     - 6 ns less 30 ps in ``shift``
   * - ``clk``, ``rst_n``
     - south
     -
     - ``rst_n`` asynchronous
     -

Partition ports
---------------

Every partition port meets a flop next to its pin, and so does the spine
register at the far end in the top. The partitions' link ports (``cmd_*``,
``desc_*``, ``tmpl_*``, ``stat_*`` and ``rst_n``) get 600 ps of input and
output delay, which the top spends as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - top's share of a link stage
     - ps
   * - clock to output of the top's register
     - 60
   * - buffered spine wire, up to 150 um between register stages
     - up to 510
   * - clock skew between the levels
     - 30
   * - input or output delay at the partition pin
     - 600

The partition keeps 941 - 30 - 600 = 311 ps for its pin stage. The spine
therefore has a register stage every 150 um, which puts one register at
mid-spine on the way to and from the engines that are farther from the
spine's ends.

The builder's ``mac_ready`` input gets 440 ps, the 400 ps at the top pin
plus 40 ps for the port buffer in the east channel and its wire. The builder
keeps 941 - 440 - 30 = 471 ps for the ``mac_ready`` gate into the output
pointer. Its minimum input delay is -50 ps, because at FF the builder's
registers are clocked up to 60 ps after the top's reference register, and
the builder's own hold repair then pads the branches that need it. Hold buffers at the top's
pin would delay the gate's enable too. Its MAC outputs get 500 ps, because
the top counts their 400 ps from the mean of its own registers, and the
builder's registers are clocked after those. The builder keeps
941 - 500 - 30 = 411 ps from its mean clock arrival to the pin. In ``shift``
the partitions' scan ports, ``scan_en`` included, get 4.5 ns, the top's
4 ns plus 500 ps of buffered wire from the south edge. In ``func`` the
chains keep the 600 ps link budget. ``test_mode`` is held at its value in
each mode, and ``scan_en`` at 0 in ``func``. In ``shift`` ``scan_en`` is
timed like the chains, for setup and hold, at every level. At the top it
carries its input delay on both clocks, and its paths are bound to one
shift cycle from the pin, input delay included, since it changes only
between loads and the one-cycle bounds of the ring crossings would
otherwise apply to it.

Interface budgets
-----------------

Each interface of the top is budgeted in three parts: the external delay at
the top pin, the top's own wire and buffers between its pin and the
partition's, and the partition's port budget. For a partition's output the
partition's budget must cover the other two and the partition's clock lag
behind the top's registers, so that the partition's own sign-off guarantees
the top's path. For a partition's input the lag adds time to setup, so the
maximum needs only the top's wire, and the minimum must be lowered by the
lag less the top's shortest wire. The top's wire and buffer figures are
at SS on the sign-off command's extraction of the release run of 1.0, read
across the levels by the project's flat timing, and were not read again on
later layouts. The whole runs of the top in release 1.5 time every one of
these paths with the top's own wires and pass.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 20 18

   * - interface
     - external delay
     - top's wire and buffers
     - partition budget
     - covers
   * - MAC outputs (``mac_valid``, ``mac_data``, ``mac_start``,
       ``mac_end``, ``mac_empty``)
     - 400 ps
     - 30 to 55 ps, one port buffer
     - builder 500 ps
     - 400 + 55 + 45 of clock lag
   * - ``mac_ready``
     - 400 ps
     - 24 to 29 ps, one port buffer
     - builder 440 ps, -50 ps minimum
     - 400 + 40, and 60 ps of lag at FF less 10 ps of wire
   * - ``cmd_valid``, ``cmd_data``
     - 480 ps
     - 180 to 260 ps to the command skid buffer
     - none, the top's registers
     - 431 ps in the top
   * - ``cmd_ready``
     - 480 ps
     - 192 ps from the skid buffer's register
     - none, the top's register
     - 431 ps in the top
   * - ``ring_*``
     - 4 ns on ``ring_clk``
     - 114 to 628 ps in, 131 to 258 ps out
     - none, the ring node's registers
     - 6 ns less 30 ps
   * - ``scan_*`` in ``shift``
     - 4 ns
     - 39 to 143 ps into the partitions' chains, 33 to 137 ps out
     - partitions 4.5 ns
     - 4 ns + 500 ps
   * - ``scan_*`` in ``func``
     - 480 ps
     - as in ``shift``
     - partitions 600 ps
     - 480 + 120 ps

The clock lag is the time by which the builder's mean register is clocked
after the top's reference register. For setup it takes both late arrivals,
and for hold at FF the builder's late arrival against the reference's early
one. Measured across the levels, it was 37 ps at SS and 57 ps for hold at FF
in the release run of 1.0, and 37 ps and 68 ps in the last run of the run
record MAC output margin; it was not measured on later layouts. The
budgets take 45 ps at SS and 60 ps at FF. A top tree that clocks the
builder later than that eats into the builder's 411 ps, and
the top's sign-off then reads the difference on the MAC outputs. In ``func``
the scan chains carry nothing, and the top's wire into engine 2's chain
(143 ps) is 23 ps more than the 600 ps link budget leaves, so only the top's
own sign-off covers those paths.

Floorplan
=========

The floorplan follows the data flow. Commands enter at the west edge, run
east along a horizontal spine at mid-height, turn north or south into the
engines, come back to the spine as descriptors and leave east into the
builder, which drives the MAC bus on the east edge. The top's own logic
stands on the spine: the command skid buffer and distributor at its west
end, the mid-spine registers, the four descriptor FIFOs, and the arbiter and
builder link at its east end. The ring node, the ring bridge and the
counters stand in the south margin under the builder's template pins, which
their 256-bit template bus reaches on short wires.

Top
---

The top is a 2:1 rectangle whose size follows from the partitions' outlines:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - size
   * - engine column, 2 x 92 um and a 22.01 um spine, the taller of the two
     - 206.01 um
   * - builder height
     - 204.12 um
   * - south margin for the ring and scan pins and the builder's template
       and status bus
     - 10.8 um
   * - north margin
     - 2.16 um
   * - die height
     - 218.97 um
   * - die width, twice the height
     - 437.94 um
   * - die area
     - 95,896 um\ :sup:`2`

Engines 0 and 1 form the west column and engines 2 and 3 the east column.
Engines 0 and 2 stand north of the spine (R0) and engines 1 and 3 south of
it (MX), so that every engine has its pins on the spine. The spine between
the engine rows is 22.01 um wide. The builder stands east of the engine
columns at full height (R0), with its descriptor pins toward the spine and
its MAC pins on the east edge. The channels are 2.16 um on the west, 11.718
um between the engine columns, 10.422 um between the east engines and the
builder, which carries the template and status bus down to the south margin,
and 6.75 um on the east, where the MAC port buffers stand. All are within
the 12 um limit. The mid-spine registers (the east engines' command stage
and command credits, the west engines' descriptor stage and descriptor
credits) are held in a 24 um region between the engine columns, because
each credit loop counts exactly one register there. The partitions use M1
to M6, and the top routes and straps on M7 above them.

The spine and the channel between the engine columns are wider than the
first floorplan's 20.12 um and 6.534 um. With those, the FIFOs spilled out
of the spine into that channel and the south margin, and about 600 of
their nets met the spine at the channel's mouth, where global routing
overflowed and nets detoured. The taller spine holds the FIFOs, and the
wider channel nearly doubles the tracks across its mouth (run record Top
routing).

Engine
------

The engine's height follows its banks, and its width follows its area:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - size
   * - bank height, ``fakeram_256x128``
     - 84 um
   * - core height: bank, 2 um halo, channel for the port registers under
       the banks, on whole rows
     - 90.72 um
   * - cells after scan, placement and repair, taps included, in the
       layout from which the outline was sized
     - 2,420 um\ :sup:`2`
   * - room for them at 54% utilization
     - 4,480 um\ :sup:`2`
   * - core width: a first core of 111.672 um had 3,655 um\ :sup:`2` of
       rows, and the missing 825 um\ :sup:`2` over the full core height add
       9.1 um, on 2,239 sites
     - 120.906 um
   * - die with a 1.08 um margin on each side
     - 123.066 x 92 um, 11,322 um\ :sup:`2`

The first estimate was 128 x 92 um, and the first outline, sized from the
synthesized area, was 113.832 x 92 um. It was 64.4% full once placed (run
record Session engine placement), and the final outline is 53.8% full after
placement, 2,428 um\ :sup:`2` of cells on 4,510 um\ :sup:`2` of rows, and
56.3% full as routed (``make check-utilization``). The
four banks stand in one row against the edge away from the spine, each on
whole rows. Banks 0 and 3 stand at the two ends with their pins facing
inward, and banks 1 and 2 stand back to back in the middle with their pins
facing outward. Banks 0 and 1 thus face a logic strip between them, and
banks 2 and 3 another. Each strip holds the pipeline slices and the bitmap
quarter of its two banks (index bit 1), and the picker's last stage joins
the two halves over banks 1 and 2 on M5 and M6. Every pin is on the spine
edge on M5: the command pins on the half toward the spine's west end, the
descriptor pins on the other half, and clock, reset and scan in the middle
10 um.

Builder
-------

The builder's height follows its template column, and its width follows its
area:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - size
   * - core height: four ``fakeram7_64x256`` of 46.8 um, two rows between
       the macros of each pair, the gap for the descriptor pins
     - 203.04 um
   * - cells after scan, placement and repair, taps included, in the
       layout from which the outline was sized
     - 8,380 um\ :sup:`2`
   * - room for them at 46% utilization
     - 18,220 um\ :sup:`2`
   * - core width: a first core of 137.808 um had 14,000 um\ :sup:`2` of
       rows, and the missing 4,220 um\ :sup:`2` over the full core height
       add 20.8 um, on 2,937 sites
     - 158.598 um
   * - die with a 1.08 um margin on each side
     - 160.758 x 204.12 um, 32,814 um\ :sup:`2`

The first estimate was 140 x 204 um. The final outline is 45.9% full after
placement, 8,388 um\ :sup:`2` of cells on 18,260 um\ :sup:`2` of rows, and
48.6% full as routed (``make check-utilization``). Before the chains were
stitched gate by gate it was 49.2% full as routed (run record Frame
builder utilization), because 3,022 of its 4,865 hold buffers served shift
paths that crossed between the builder's 21 clock branches. The template column of four
macros, with their pins east, stands on the builder's west edge, two above
and two below the descriptor pins. The merge, payload, checksum, read-out
and CRC logic fills the middle. The buffer column of four macros, with their
pins west, stands east of it, and the MAC output registers sit in a strip on
the east edge, whose inputs cross the buffer column on M6. The registers and
their port drivers are held in a region 4 um wide between the buffer
column's halo and a lane of 2 um along the core edge. Every other cell is
kept out of such a region when it is legalized, so the port buffers stand
in the lane, next to their pins.

Every SRAM is placed R0 or mirrored about the vertical axis so that its pin
edge faces its logic, on the manufacturing grid and with a halo of 2 um.

Timing budgets
==============

At SS a flop costs about 60 ps from clock to output and 25 ps of setup. The
clock keeps 30 ps of setup uncertainty, and the launch and capture flops of
one stage may differ by the 40 ps of flop spread inside a partition. With
the 5% late derate the logic and wire of a stage get

  (941 - 30 - 40 - 60 - 25) / 1.05 = 749 ps,

which is budgeted as 740 ps. The SRAM read costs 218 ps in the typical-only
model, 240 ps with the 10% derate that the SRAMs carry because they have no
slow view, and the SRAM inputs need 50 ps of setup and 50 ps of hold. The
stages that take SRAM data register it without logic.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - engine forwarding loop
     - select and 32-bit add, 350 ps first estimated, about 530 ps in the
       trial synthesis
   * - engine picker
     - two stages over 1,024 bits, about 400 ps each
   * - builder checksum and CRC
     - two stages each
   * - commands
     - pin to flop within 431 ps
   * - MAC outputs
     - flop to pin within 511 ps at the top, 411 ps from the builder's mean
       clock arrival
   * - spine
     - one register stage every 150 um

The whole sign-off runs of release 1.5 meet these budgets at every level
of A0 and B0, each with SIGNOFF PASS. In A0 they give 29 checks passed in
each partition and 30 in the top, with the partitions timed at the top by
their timing views:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure of the whole sign-off run
     - engine
     - builder
     - top
   * - worst setup slack at SS
     - +64.3 ps
     - +32.3 ps
     - +35.1 ps
   * - worst hold slack at FF
     - +9.2 ps
     - +13.8 ps
     - +11.3 ps
   * - timed endpoints
     - 14,843
     - 60,487
     - 41,593
   * - cell area, the level's own cells
     - 2,490 um\ :sup:`2`
     - 8,740 um\ :sup:`2`
     - 4,337 um\ :sup:`2`
   * - wire length
     - 143,634 um
     - 724,904 um
     - 223,524 um

Every path through an SRAM rests on its typical-only view, so its slack is
an estimate. The DRC deck ran on a sample of windows (36 of 130 in the
engine, 72 of 357 in the builder, 194 of 968 in the top) and found no
violation outside the rules that stock blocks also break. The project's
own flat timing (``make check-flat-timing``), which reads each partition's
netlist and the parasitics of its whole run under its instance, reads
+54.3 ps of setup at SS and +11.3 ps of hold at FF across the levels of
A0. The figures of B0 and C0, and those of every mode and corner, are in
the run record Timing summary.

Clock tree
==========

Insertion delay is at most 595 ps from the top ``clk`` pin to every flop and
SRAM at every corner, so that the block balances with the MAC and the
neighbouring ports. The first split gave 250 to 300 ps to each partition
and at most 250 ps to the top up to the partitions' clock pins. It is now
taken from the measured trees: 250 to 320 ps inside each partition and at
most 275 ps in the top up to the partitions' clock pins, with the same
595 ps in all. The builder needs the wider share since release 1.2, which
put a BUFx16f at its clock pin so that its timing view agrees with flat
timing (run record Builder clock branches). Its mean insertion is 313.1 ps
at SS, and the top reaches the builder's pin in about 225 ps. The top's own
flops are balanced to the same total. The 100 ps skew limit across all three
levels is shared out as follows, at SS and at FF alike:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - share
     - skew
   * - SRAM clock pins ahead of their flops
     - up to 20 ps
   * - insertion mismatch between partitions
     - 16 ps
   * - flop spread inside a partition
     - 28 ps
   * - top trunk and the top's own flops
     - 26 ps
   * - total
     - 90 ps

The remaining 10 ps is margin. The first split gave 10 ps to the mismatch
between partitions, 40 ps to the spread inside a partition and 20 ps to the
top. The routed partitions' trees slow down by different factors from FF to
SS (1.89 for the engine against 1.69 for the builder), so insertions that
are equal at SS lie 11 to 16 ps apart at FF, and no choice of the top's
branch buffers removes that at both corners (run record Top closure). The
partitions' own spread is under 25 ps at both corners, and the top's own
flops spread about 20 ps after the balance on the global routes. The
shares are therefore taken from those measured figures, with the same
90 ps total. The early SRAM clock eases the SRAMs' 50 ps
hold and lengthens their read path. Clock nets keep transitions under 60 ps.

Each partition's tree has one buffer at its root beside the clock pin: a
BUFx4 over the engine's tree of regular-threshold buffers, and a
low-threshold BUFx16f over the builder's tree of low-threshold buffers,
whose wires between cells are held to 60 um and leaf clusters to 20 um
across. The SRAMs' clock pins are taken off the clock net before the tree
is built and hung on it afterwards, each through a chain of three buffers of
its own (beside its tap, halfway, and beside the SRAM). The tap is chosen
among the load pins of the ungated tree by its arrival, so that the SRAM is
clocked about 10 ps ahead of the flops that launch into it, and is chosen
again on the delay measured; the middle and last buffers are then sized to
that aim. On the global routes, and again on the routed extraction, every
clock gate and leaf buffer with a flop outside a 20 ps window is resized to
bring its flops into it (on the routed database only to its twin of the
other threshold, so that no wire moves), and the SRAM buffers once more to
their aim. Arrivals are taken as the own check takes them, the mean of
early and late, on estimates from the extraction rules (run record Builder
clock branches). The routed partitions give:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - engine
     - builder
     - share
   * - mean insertion at SS
     - 258.3 ps
     - 313.1 ps
     - 250 to 320 ps
   * - mean insertion at FF
     - 134.5 ps
     - 184.9 ps
     -
   * - clock skew
     - 18.4 ps
     - 21.8 ps
     -
   * - flop spread at SS, FF
     - 18.4, 10.2 ps
     - 21.8, 15.8 ps
     - 28 ps
   * - SRAM lead at SS
     - 7.6 to 9.4 ps
     - 5.0 to 11.1 ps
     - up to 20 ps
   * - SRAM lead at FF
     - -3.3 to 0.2 ps
     - 2.6 to 9.3 ps
     - up to 20 ps
   * - worst clock transition
     - 30.2 ps
     - 28.1 ps
     - 60 ps

Both partitions lie within the share. The builder's figure is 13 ps over
the first split's 300 ps, for the root buffer named above, and the total of
595 ps holds with the margin that the top's figures below show.
Insertion and clock transition are the sign-off command's figures from
the release run of 1.5, and flop spread and SRAM lead those of the own
check (``make check-clock-insertion``) on the sign-off command's
extraction, each lead against the flops that launch into that SRAM. The
sign-off command gives its clock skew only in a run's logs, which the
repository does not hold, so both partitions' clock skew was read by the
command's clocks check on a rebuild of commit ``c7e6f09`` whose final
layouts equal the release run's (the same SHA-256 of each final DEF) and
whose insertion and clock transition agree with the release run's (run
record Runs, section Sign-off runs). Most
flops near the builder's buffer column and in its corners are
clock-gated, so some SRAM taps stand far away, and the chain of three
buffers lets any tap be used. A negative lead means that the SRAM is
clocked after its flops, which costs read time and eases its hold.

The top feeds the partitions by a trunk of repeaters from the clock port to
the middle of the spine, with a branch to each partition, and delays the
root of its own register tree so that the partitions' flops are clocked
about 20 ps after the top's own. Each engine's branch takes up to five
low-threshold delay buffers (BUFx4, BUFx3 and BUFx2), and the top reads
the builder's timing view 4.6 ps later at SS and 2.5 ps later at FF, the
amount by which the sign-off command's extraction puts the builder's tree
further after its view than the engine's (run record Clock mismatch after
the picker repair). The branch buffers of all partitions are chosen
together, to bring their mean insertions closest, and after global
routing every group of the top's registers that arrives more than 10 ps
early gets a delay buffer (run record Top closure). The register tree's
wire between two of its cells is held to 60 um and each leaf cluster to
20 um across, so that no inner net of the tree is slower than its
register pins (run record Top register tree). On the global routes every
clock gate and leaf buffer of the register tree with a flop outside an
18 ps window is then resized, and every cell of each partition's own
branch is resized to bring the partitions' mean insertions level at both
corners; on the routed extraction the register tree is trimmed once more,
each cell only to its twin of the other threshold (run record Top clock
trim). The release run of 1.5 gives:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - top
     - limit or share
   * - clock latency of the top's own registers at SS, sign-off
     - 474.8 ps
     - 595 ps
   * - port skew at SS, sign-off
     - 8.4 ps
     -
   * - top's own flop spread at SS, FF
     - 17.6, 14.9 ps
     - 26 ps
   * - partitions' mean insertion apart at SS, FF
     - 12.9, 12.3 ps
     - 16 ps
   * - latest insertion at SS, FF
     - 555.6, 324.3 ps
     - 595 ps
   * - skew across the levels at SS, FF
     - 51.1, 44.1 ps
     - 100 ps
   * - worst clock net at SS
     - 54.2 ps (top, and the worst flat)
     - 60 ps

The latency is the whole sign-off run's, and the port skew was read, like
the partitions' clock skew above, on the rebuild of ``c7e6f09``. The last
five rows are the own checks' on the sign-off command's extraction. The
register tree of release 1.0 missed the top's share
(34.9 ps at SS) and the 60 ps limit (82.5 ps on one inner net), because
the tree builder placed one of its buffers in the middle channel and drove
two loads 112 um apart from it. Both are met since its wires and leaf
clusters are bounded (run record Top register tree).

The own check ``make check-clock-nets`` traces each clock from its port
through every buffer, inverter and clock gate to the register and SRAM
clock pins, flat through the partitions, and judges every net of that
network at SS. It runs at the slow corner only, because every clock net is
faster at FF (worst of release 1.0: engine 36.4 ps, builder 48.9 ps). In
the release run of 1.5 no net of any level is over 60 ps in any revision.
The worst are 52.9 ps in the engine, 53.5 ps in the builder and 54.2 ps at
the top in A0 and B0, and 59.3 ps in the C0 engine, which the C0 top
carries in each engine.

Power grid
==========

The partitions have M1 and M2 rails and M5 and M6 straps over logic and
SRAMs, with their supply pins on M6. The M5 straps join the SRAMs' M4 supply
stripes. The top adds M7 straps over everything and is fed at its M7 pins.

The drops of the levels add, so the static IR drop limit of 3% per rail is
shared out as 2% in the top and 1% in each partition (14 mV and 7 mV at the
typical 0.7 V). The power estimate takes 3 mW for every ``fakeram_256x128``
(12 mW per engine) and 2 mW for every ``fakeram7_64x256`` (16 mW in the
builder), and is an estimate because the SRAM models are typical-only.

The whole sign-off runs of release 1.5 give, at TT with the activity of
one bench run each:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - engine
     - builder
     - top
   * - activity
     - ``bank_hazard``
     - ``latency``
     - ``workload``, 544 Gb/s
   * - static IR drop, the worse rail
     - 0.73% of 1%
     - 0.49% of 1%
     - 1.77% of 2%
   * - power
     - 28.0 mW
     - 52.5 mW
     - 169.5 mW

The top's figure counts each partition with the power of its own run
(164.5 mW for the five), so the top's own logic takes 5.0 mW at the
workload. The drops are within their shares, and the top's added to the
largest partition drop, the engine's, gives 2.50% of the 3%. Drop and
power rest on the SRAMs' typical-only figures and are estimates.

B0 stepping
===========

B0 raises the hold uncertainty from 5 to 10 ps and cuts the data-net
transition limit from 120 to 90 ps. It is an ECO on the routed A0 databases
with clock tree, macros, pins and power grid frozen, and may change at most
3% of each level's instances. The share counts the cells that the ECO adds,
removes, resizes or moves, as the sign-off command's frozen check gives
them, over the A0 layout's placed instances without filler and tap cells.
Fill is taken out and put back around every changed cell, and taps are
fixed by the floorplan, so neither is a cell that the ECO chooses to
change. The A0 layouts of release 1.5 hold 18,193 such instances in an
engine, 60,228 in the builder and 22,169 in the top (the sign-off command's
placed cells), so the ECO may change about 545, 1,806 and 665 of them.

The ECO runs on a copy of each routed A0 database (``make eco``). It reads
the A0 constraints followed by the B0 overlay, repairs slew against 90 ps
with a 5% margin and hold to 6 ps beyond the 10 ps uncertainty (the SRAM
inputs to 17 ps), legalizes only the new and resized cells, and routes the
touched nets again. The partitions go first, and the top's ECO reads their
B0 views. A0 is built so that B0
fits in that count:

* An SRAM input (5 fF) driven by a small scan flop reaches about 94 ps at SS.
  There are 552 such pins in an engine and 2,112 in the builder, more than
  3% of either level, so A0 holds every SRAM input net and every partition
  port net to 90 ps with a tighter limit on those nets, and leaves placement
  room beside the SRAM pin edges and the port registers.
* An endpoint with an A0 hold slack of ``s`` has ``s - 5`` ps under B0, so
  every endpoint between 0 and 5 ps of A0 slack would need repair. A0
  therefore repairs hold to at least 5 ps on every endpoint, scan paths
  included, within the limit of 8% of each level's cell area in hold
  buffers.

The B0 change count is estimated per level from A0's reports before the
ECO runs (``make check-b0-counts``): the data nets between 90 and 120 ps
at SS, and the hold endpoints with 0 to 5 ps of A0 slack at FF. The count
leaves out every net of the clock network that ``make check-clock-nets``
traces. The ECO repairs with margins of its own, so it changes more cells
than the estimate where a net or an endpoint lies just inside the B0
limit. Release 1.5 gives:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - engine
     - builder
     - top
   * - A0 data nets between 90 and 120 ps at SS
     - 1 (worst 91.4 ps)
     - 2 (worst 93.7 ps)
     - none (worst 75.8 ps)
   * - A0 hold endpoints under 5 ps at FF
     - none
     - none
     - none
   * - cells added, resized, moved by the ECO
     - 2, 2, 0
     - 13, 20, 1
     - 0, 0, 0
   * - share of the A0 instances
     - 0.022%
     - 0.056%
     - 0%
   * - B0 worst data transition at SS
     - 78.7 ps
     - 83.0 ps
     - 75.8 ps
   * - B0 setup at SS, hold at FF
     - +62.6, +4.2 ps
     - +30.8, +8.8 ps
     - +35.1, +6.3 ps

The ECO repairs slew against 90 ps less its 5% margin on the flow's
extraction, where it finds 2 nets in the engine and 28 in the builder, more
than the own check counts at the limit itself. The engine's two buffers and
two resized cells and the builder's 13 buffers, 20 resized cells and one
moved cell mend them. On the flow's extraction no endpoint of any level
lies under the ECO's 6 ps hold margin, so the ECO adds no hold buffer, and
the top needs no change. The slacks are the sign-off command's in the whole
B0 runs of release 1.5 and the B0 transitions the own check's in its
release run, with the clock network left out (``make check-b0-counts``).
The A0 counts and the ECO's changes (``make eco-counts``) were read on the
rebuild of commit ``c7e6f09``, whose A0 and B0 layouts equal the release
run's (run record Runs, section Sign-off runs). The shares are over the
placed instances above; the B0 configurations' share goals still divide by
17,571 and 60,189, the partitions' counts before the picker repair of
release 1.4, so the sign-off command records 0.023% and 0.056%.

Revision C0
===========

C0 removes the sparse-set limit of section Bank rule for three distinct
banks. A sparse eligible set, with one connection in each 32-bit group and
banks that repeat every third pick, gets 0.727 to 0.762 descriptors a cycle
in A0 and B0, because each pick meets the write-back of the pick three ahead of it in
its bank, P2 has no other candidate in its group, and the next group's only
bit is masked. In C0, P1 hands P2 a second group ahead, and P2 picks from
it in that case. C0 is derived from B0. It keeps B0's limits (10 ps of hold
uncertainty and 90 ps of data-net transition), and A0 and B0 are built from
the same checkout.

Picker
------

P1 hands P2 two registered groups. The first group ahead is the first
group after P2's current group, in cyclic order, that holds an eligible
bit. The second group ahead is the group after that one, taken from a
search that P1 made one cycle earlier. After P2 moves one group on, the new
second group is the group after the old second group, so that P2 never
sees one group twice (finding C3). After a swap, or when the first group
ahead has moved since that search, the second group is unknown, and P2
uses none, until P2 stays in its group for a cycle and P1 searches again.
A slot can then be lost where a search of the same cycle would have given
a pick, mostly in the first cycles after a reset. The sparse set still
gets one descriptor a cycle, because each swap is followed by a pick from
the starvation register, in which P2 stays in its group. Both groups are
one cycle old when P2 uses them, so P2 judges every candidate on the live
bitmap word of its group, and a group that has emptied gives no candidate.

P2 picks by the priorities of section Bank rule, with one more place for
the second candidate: when the first candidate is the first eligible bit of
the first group ahead and that group holds no other, the second candidate
is the first eligible bit of the second group ahead. Priority 3 across
those groups is the swap of the plan: the first group ahead holds exactly
one eligible bit, which is masked, and P2 picks from the second group ahead
instead. Each condition of the swap follows from the rule:

* A first group with two or more eligible bits is never skipped, because
  the second candidate is then that group's next bit. With 0, 5 and 10
  eligible in group 0 (banks 0, 1 and 2), 32 and 36 in group 1 (both bank
  0) and 67 in group 2, a swap at 32 would remember 32 and leave group 1,
  and 36 would never be picked.
* A swap with the register full is never taken. With 0, 4 and 9 eligible
  in group 0, and 32, 66, 96 and 131 alone in groups 1 to 4 (banks 0, 2, 0
  and 3), the swap at 32 remembers 32, and a second swap at 96 in the next
  cycle would pass over 96 with the register full.
* A swap is not taken while the current group still holds an eligible bit
  after P2's last index, because that bit is then the first candidate.
* A swap picks only the second group's first eligible bit. A masked bit
  before an allowed one in that group would otherwise be jumped.

The bar that follows a late starved pick covers the second group ahead as
well. Nothing else of the bank rule, the command bar, forwarding or credits
changes. P2 decides on the live bitmap words, so a count of eligible bits
is never a cycle old.

With the sparse set and three distinct banks, the masked pick is replaced
by the pick from the second group ahead, which lies in another bank, and
the passed-over connection is picked from the starvation register in the
next cycle, so the set gets one descriptor a cycle. The order then departs
from strict round-robin by one place at each swap. A sparse set whose
period-three pattern repeats a bank in adjacent groups (banks 1, 2, 1) meets
the same mask in both groups ahead and keeps the 0.762 of A0 and B0. Four
or more connections in one bank keep their limit, since their single port
is the bound, and a connection that streams alone keeps its loss of five
slots to each command for another index of its bank.

Bounds
------

The bound on a passed-over connection's wait is that of section Bank rule,
and a swap is a pass-over like any other, whose own pick is the pick of the
pass-over cycle. From the next cycle no other index of its bank enters P2,
so the connection is picked at most four cycles after the pass-over. Cycles
in which picks are not allowed (``cmd_enable`` low, no descriptor credit,
or a command entering P2), cycles in which a command of its bank waits in
front of P2, and the cycle in which such a command is in U add to the four.
At most four picks of other connections can therefore come between a
pass-over and the pick of the connection passed over.

A connection that stays eligible is therefore never jumped without being
remembered, and is picked within about one lap of the others. The C0 engine
bench holds every run to at most E + 5 descriptors of other connections
between two descriptors of a connection that stays eligible, where E is
the largest number of eligible connections in that time, with four more
for each command of its bank in flight. The highest count in the C0 runs
is E + 4. The bound rests on those runs and on the model's sets (section
Model checking), and is not proved for every set. In the runs with fixed
sets the bench also checks that a connection overtaken out of round-robin
order comes back within four descriptors, four more for each command of
its bank. The engine bench's ``fixed_set`` run holds every revision to the
bound of section Bank rule at the ports.

Rates
-----

The C0 bench's ``rates`` run measures every row on fixed sets with grants
that never run dry, after 200 cycles to settle, over 12,000 cycles for the
sparse set, 6,400 for the streaming connection and 4,000 for the rest. The
same run on the A0 RTL gives the A0 and B0 figures. The engine bench's
``sparse_states`` run measures both sparse sets from seven and six picker
states, and gives figures within this table's in every state.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - eligible set
     - A0 and B0
     - C0
     - C0 target
   * - one per 32-bit group, banks repeating 1, 2, 3
     - 0.727 to 0.762
     - 1.000
     - 0.99
   * - one connection
     - 1.000
     - 1.000
     - 1.000
   * - two connections in two banks
     - 1.000
     - 1.000
     - 1.000
   * - a dense set of 32
     - 1.000
     - 1.000
     - 1.000
   * - 105, 109 and 113 (three in one bank)
     - 1.000
     - 1.000
     - 1.000
   * - 0, 4, 8 and 12 (four in one bank)
     - 0.625
     - 0.625
     - 0.600
   * - one per group, banks repeating 1, 2, 1
     - 0.762
     - 0.762
     - 0.762
   * - one connection, a command for another index of its bank every 64
       cycles
     - 0.922
     - 0.922
     - 0.922

The limits of section Bank rule stand in C0 except the sparse set with
three distinct banks.

Timing and layout
-----------------

P1 and P2 each keep one cycle. The picker's register-to-register paths meet
the engine's internal target of 700 ps at synthesis by 20.0 ps, against
27.1 ps in A0. The synthesis at the real period gives 15,154 cells
against A0's 13,135 (whole runs of release 1.5), so C0 adds 2,019 cells,
15% of the engine, where the plan estimated about 800. The forms tried
are in run record C0 picker.

The C0 engine is a new layout of the patched netlist on the B0 engine's
floorplan: the same outline, pins and pin order, macro places and power
grid, built by the engine's own floorplan scripts, with the B0 constraint
overlay read from the first stage. An ECO on the routed B0 engine would
have to place about 2,000 new cells among the old ones. The engine's
cells then fill 65.3% of its rows after placement, against the 54% target
that sized the outline, because the outline stays as B0's. The own check
of utilization fails on C0 for that reason. Placed with the B0 constraints
from its first placement, A0's own netlist already fills 55.5% of the same
rows, so the 90 ps transition limit takes 3.6 points before any picker
change, and the plan's estimate of about 800 cells would bring the engine
to about 59% by proportion, an estimate (run record Engine C0 layout, section
Utilization). The clock tree is built behind two root
buffers, a BUFx4 and a small low-threshold buffer at the pin, with the
branch buffer ``clkbuf_3_2__f_clk`` a BUFx16f. A clock ECO on
the routed database, run before the routed setup repair, then changes the
tree: the BUFx2 root buffer at the pin is taken out, the BUFx4 root becomes
a BUFx8, the four far loads of ``clknet_leaf_1_clk`` go on a BUFx10 at
(86, 44) um between banks 2 and 3, and ``clkbuf_1_0_0_clk`` takes its
low-threshold twin. The whole sign-off runs of release 1.5 put the mean
insertion at 255.3 ps at SS and 137.9 ps at FF, against the B0 engine's
258.3 and 134.5 ps, and the own check on the sign-off command's extraction
puts the worst clock net at 59.3 ps, ``clknet_0__03276_``, within the
60 ps of every clock net (run record Clock mismatch after the picker
repair).

The C0 top is an ECO on the routed B0 top, run by the B0 ECO's script
against the C0 engine's views and merged with the C0 engine's layout and
the builder's B0 layout. The builder is the B0 builder, unchanged. In the
release run of 1.5 the ECO added 12 cells, resized 16 and moved 1, and no
trim of the partitions' branches was needed: the own check on the
sign-off command's extraction puts the partitions' mean insertions 9.0 ps
apart at SS and 9.1 ps at FF, against 12.8 and 12.3 ps in B0 and the
16 ps share.

Model checking
==============

The credit links and the engine pipeline were model-checked in Murphi
before their RTL was written, at the smallest sizes at which requests
collide. ``make model`` runs every run below with a limit
of 300 s each, and took 4 min 22 s in all on two threads.

.. list-table::
   :header-rows: 1
   :widths: 32 38 14 16

   * - run
     - configuration
     - result
     - states, time
   * - ``link``
     - two engines with two credits each, two builder credits
     - pass
     - 183,750, 3 s
   * - ``engine``
     - indices 0 and 4 in bank 0, index 1 in bank 1, every fix in
     - pass
     - 9,744,470, 95 s
   * - ``engine_one_bank``
     - indices 0, 4, 8 and 12 in bank 0, every fix in
     - pass
     - 8,591,936, 91 s
   * - ``engine_without_command_bank_rule``
     - command bank rule off (R1)
     - fails, read lost to the write-back
     - under 1 s
   * - ``engine_without_third_forward``
     - distance-three forwarding off (R2)
     - fails, P2 slot lost
     - under 1 s
   * - ``engine_without_command_bar``
     - command bar off (S5)
     - fails, command waits four cycles
     - under 1 s
   * - ``engine_one_bank_without_starvation_bar``
     - starvation bar off (S2)
     - fails, index 4 passed over seven times
     - 5 s

The runs without a fix show that each fix is needed. Altered versions of the
link model, with a credit returned only while the FIFO is not empty, with
builder credits lost for one engine, or with an unreachable liveness goal,
were each caught, so its checks are not vacuous.

What is checked
---------------

The link model sends descriptors and credits as messages with arbitrary
delays on each link. It checks that every credit is owned exactly once,
that no FIFO overflows, that no descriptor is lost, that each engine's
descriptors arrive in order, that the arbiter passes a non-empty engine FIFO
at most once (``ENGINES - 1`` times in general), and that the links cannot
deadlock. A credit that arrives while its sender holds all of its credits,
and a descriptor that arrives at a full FIFO or on another engine's link,
are errors.

The engine model runs P1 to W cycle by cycle and checks in every cycle:

* U selects a defined record, either read from the bank or forwarded from an
  operation on the same index, and it equals a reference record that applies
  every operation in P2 order.
* Descriptors leave W with contiguous sequence ranges per connection and
  session, none after the FIN and none outside an open session.
* The bank record and the bitmap bit equal the reference for every
  connection with nothing in flight.
* The credit counter plus the picks in flight, the descriptors not yet
  credited and the credits on their way back equal the number of credits,
  and the top FIFO never overflows.
* A command waits at most three cycles in front of P2.
* An eligible connection is passed over by at most four picks with indices
  0 and 4 in bank 0 and 1 in bank 1, and by at most six with 0, 4, 8 and 12
  in bank 0.
* No P2 slot stays empty while a credit is free and the eligible bits span
  two banks, or while one connection is alone and no command waits. While
  any bit is set, at most three cycles in a row pass without an operation
  entering P2.

Decisions
---------

The models fixed these rules, which the RTL follows:

* Every operation that reads a record writes it back in W, also an empty
  pick and a command dropped for the record's state, so the bank rule and
  the mask depend on the index alone.
* An operation entering P2 in cycle ``t`` needs no read if its index equals
  that of the operation in R1, R2 or U. It may enter if it needs no read, if
  U is empty, or if U's index is in another bank.
* The picker masks the bank of U's operation except U's own index. Indices
  of that bank that match R1 or R2 are masked too, which is conservative.
* U takes the nearest match: distance one, then two, then three.
* A waiting command that passes the rule has priority over the picker.
* The command bar holds in every cycle in which a command is at the head of
  the command FIFO, its first cycle included, and ends when the command
  enters P2. A bar that started one cycle late would allow four cycles of
  waiting.
* When the picker picks, the first eligible index after the round-robin
  pointer, ignoring mask and bars, is compared with the index picked. If
  they differ and no index is held, the starvation register takes the first
  one. While it holds an index, no other index of that bank is picked, U's
  exempt index included. It is released when its index is picked or its
  bitmap bit reads clear. A skip for any cause is recorded.
* Only picks reserve a descriptor credit. An empty pick returns its credit
  in U.
* While a command for another index of its bank waits, a lone connection
  loses up to three slots plus the slot that the command takes. That is the
  cost of the command bar.

What the models leave out
-------------------------

* The split of the picker into P1 and P2. Every modelled index sits in one
  32-bit group, and the picker is one round-robin step over the registered
  bitmap. P1's search ahead (R8) is covered by the engine bench's ``groups``
  run instead.
* Most of the record. The model keeps the state, the local sequence number
  modulo 4 (modulo 2 in the one-bank run) and bytes left from 0 to 3, with a
  segment size of 2 (1 in the one-bank run), grants of 3 and OPEN at
  sequence 0. Template, window, peer sequence number and the other
  descriptor fields are left out.
* Commands closer than five cycles apart, so forwarding from command to
  command is covered only through picks, which use the same paths. The
  command FIFO and its credit link, dropped commands and the counters are
  left out. The one-bank run sends FEED only and starts with all four
  connections open.
* Full credits. The engine model has 4 credits instead of 12, returned the
  cycle after W emits (a loop of 6 cycles), so the steady state of a long
  grant is not reached. A variant with credits returned at arbitrary times
  exceeds the time limit and was not run.
* Liveness of the engine, which is replaced by the bounds above, because
  the proof ran past the limit. The enable is always high and resets are
  left out, so the model starts after the sweep.
* In the link model, two engines instead of four and two credits per link
  instead of 12 and 8. Its arbitrary delays cover the fixed latency of the
  spine.

Counterexamples
---------------

Each counterexample is a directed engine test:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - trace
     - engine bench run
   * - C1
     - an OPEN of 0 enters P2 while U holds a pick of 4 in bank 0, W's
       write-back wins the bank and U finds no record
     - ``bank_hazard``
   * - C2
     - connection 0 alone gets three descriptors in six cycles without the
       distance-three source
     - ``single``
   * - C3
     - an OPEN of 0 waits four cycles while 4 in the same bank is picked
       every cycle as the exempt index
     - ``command_wait``
   * - C4
     - with 0, 4 and 8 eligible in bank 0, index 4 is passed over seven
       picks in a row
     - ``one_bank``
   * - C5
     - a FEED on a closed index 0 beside a streaming 4 in bank 0 costs 4 at
       most four slots and is dropped once
     - ``command_wait``, in which the RTL's streaming connection loses five
       slots (section Bank rule)
   * - C6
     - one segment and a FIN on 4 leave exactly two descriptors, and the
       stale picks return their credits
     - not yet a run

C0 picker
---------

The C0 model (``model/engine_c0.m``) keeps the record pipeline of the
engine model and replaces its round-robin step with the picker of section
Revision C0: 32-bit groups, P2's current group and last index, P1's two
registered groups ahead with the successor rule, the natural and the later
bit on the live bitmap, and the fair pass-over. Each connection has a group
and a bank from a table, so the sets of the design review fit. ``make
model`` runs these with the released runs, on two threads, in 15 min 31 s
in all:

.. list-table::
   :header-rows: 1
   :widths: 34 38 12 16

   * - run
     - set
     - result
     - states, time
   * - ``engine_c0_sparse``
     - one connection in each of four groups, banks 1, 2, 3 and 1
     - pass
     - 7,927,935, 126 s
   * - ``engine_c0_sparse_rate``
     - the same, no slot lost while every connection stays eligible and
       the second group ahead is known
     - pass
     - 7,927,935, 134 s
   * - ``engine_c0_two_masked``
     - the set of finding C1
     - pass
     - 2,455,902, 56 s
   * - ``engine_c0_register_full``
     - the set of finding C2, without sequence numbers
     - pass
     - 272,908, 8 s
   * - ``engine_c0_register_full_two_bytes``
     - the same with two bytes a connection
     - pass
     - 6,358,907, 159 s
   * - ``engine_c0_left_behind``
     - 0 and 4 in group 0, 32 in group 1, all in bank 0, and 66 in bank 2
     - pass
     - 772,227, 12 s
   * - ``engine_c0_one_group``
     - 0, 1, 4 and 8 in group 0, three of them in bank 0
     - pass
     - 11,217,841, 152 s
   * - ``engine_c0_sparse_without_swap``
     - the sparse set without the second group
     - fails, P2 slot lost
     - under 1 s
   * - ``engine_c0_one_group_without_fair_pass_over``
     - 0, 1, 4 and 8 with the pass-over of A0 and B0
     - fails, 0 passed over by eight picks
     - under 1 s

The three-bank sparse set of the plan was run too, but with one connection
in each of three distinct banks the mask spares every pick as W's own index
and no swap can happen, so the sparse runs use four groups. Every run checks
in every cycle that a connection in the starvation register is picked at
most four counted cycles after its pass-over (the longest was three), and
that an eligible connection is passed over by at most PASS_LIMIT picks:
7 in the sparse set, 5 in C1's, 8 in C2's (9 with two bytes), 7 in the
left-behind set and 7 in 0, 1, 4 and 8. Each limit is the highest reached,
so one less fails. At most four cycles in a row pass without an operation
entering P2 (three in C1's set and in 0, 1, 4 and 8).

Every C0 run is cut down, since the full record ran past the limit even
for four connections. OPEN, CLOSE and FIN are left out, as every connection
is open and fed from the start. Sequence numbers count modulo 2, and
segments are one byte, so descriptors of two bytes and segments cut short
by bytes left are not reached. The C2 runs and the left-behind run carry no
sequence number, and so check no descriptor sequence. The first cycles
after the sweep, in which P2 holds no group, are left out.

The C0 model found:

* With P1 modelled, four cycles in a row can pass without an operation
  entering P2, in A0's picker as well: two cycles without a credit, then P2
  moves into two groups that emptied after P1 found them. The bound of three
  cycles in section What is checked holds only for the model without P1.
* After a reset, or a swap, the registered second group repeats the first
  until P2 stays in its group for a cycle, so a chain of switches can lose
  a slot that a search of the same cycle would fill. The rate run skips
  those cycles, and section Revision C0 states the property.
* Without the second group, the sparse set loses a slot in its fifth cycle.
* With the pass-over of A0 and B0, 0, 1, 4 and 8 leave a masked connection
  jumped without being remembered, and it is passed over by eight picks.

Verification
============

Each level has its own self-checking testbench, and every bench compares
against the reference model of the connections and frames. The top bench
checks every frame byte. Every bench takes ``+test=NAME`` and ``+seed=N``
and ends with its verdict. The runs below are the run lists of the design
descriptions, and every one passes on the RTL in the sign-off command's
bench check.

.. list-table::
   :header-rows: 1
   :widths: 10 19 46 25

   * - bench
     - run
     - what it checks
     - result
   * - engine
     - ``bank_hazard``
     - commands meeting write-backs to the same bank, bursts of one to four
       segments at offsets 0 to 15 for each command kind, then 200 commands
       beside a busy bank
     - pass
   * -
     - ``single``
     - one connection on a grant saturated at 2\ :sup:`28` - 1 (131,137
       descriptors), then two connections in two banks
     - pass, 1.000 and 1.000 descriptors a cycle
   * -
     - ``one_bank``
     - connections 0, 4, 8 and 12, then with 1 and 6 added, then five more
       sets of four and one of three (105, 109, 113) in one bank, none
       starved
     - pass, 0.625, 0.706, 0.625 and 1.000 descriptors a cycle, worst gap
       5 (limit 8) and 6 (limit 16)
   * -
     - ``groups``
     - one-segment grants, one connection per 32-bit group, eight rounds,
       then every position of every group
     - pass, 1.000
   * -
     - ``all_connections``
     - all 1,024 indices opened with two segments each and served in strict
       index order at one a cycle, then every fifth index, then random
       grants to all
     - pass, 2,048 descriptors in 2,048 cycles
   * -
     - ``command_wait``
     - a FEED beside a connection picked every cycle, in each bank,
       commands dropped on entry beside it, and the slots that the streaming
       connection loses to single commands in its bank and elsewhere
     - pass, first descriptor 16 cycles after the FEED against 13 with the
       bank idle, five slots lost to a command in the bank and one to any
       other
   * -
     - ``lifecycle``
     - OPEN, FEED, CLOSE, FIN, and reopen in mid-stream and while closing
     - pass, 4 aborts
   * -
     - ``illegal``
     - 19 illegal commands, dropped one by one
     - pass, 20 drops
   * -
     - ``reset``
     - three resets in mid-traffic, a command in the first cycle after the
       sweep
     - pass, first credit 258 cycles after reset
   * -
     - ``random +seed=1``
     - mixed traffic, random credit return and enable
     - pass
   * -
     - ``fixed_set``
     - fixed sets 0, 1, 4, 8, then 0, 4, 8, 12, then the sets of findings C1
       and C2, then 0, 1, 4, 8 again, 2,000 descriptors each, against the
       bound of section Bank rule at the ports
     - pass, every connection served, at most 2 overtakes
   * -
     - ``pick_order`` (behind ``fixed_set``)
     - the first 12 descriptors of 13 small sets after a reset, in the
       order that section Bank rule gives: the second candidate allowed or
       masked in the same group, the first bit of the next group, a group
       wrapping onto itself, the register full, and the late bar
     - pass
   * -
     - ``sparse_states``
     - both sparse sets, banks 1, 2, 1 and 1, 2, 3, seven and six times from
       different picker states, over 3,000 cycles each
     - pass, 0.762 in every window
   * - builder
     - ``latency``
     - acceptance to first beat of a 64-byte frame
     - pass, ``FIGURE latency_cycles 11``
   * -
     - ``long_short``
     - 64-byte frames behind 1,518-byte frames
     - pass, ``FIGURE latency_cycles 11``
   * -
     - ``mixed``
     - frame sizes and templates mixed
     - pass
   * -
     - ``ready_random``
     - ``mac_ready`` random every cycle
     - pass
   * -
     - ``ready_phases``
     - ``mac_ready`` falling in each cycle position against the read slots
     - pass
   * -
     - ``sustained``
     - minimum-size frames back to back
     - pass, ``FIGURE beats_per_cycle 1.000``
   * -
     - ``template_write``
     - template writes between frames
     - pass
   * -
     - ``all_templates``
     - every template index, every header length from 54 to 128 bytes, and
       single column and info rewrites
     - pass
   * -
     - ``reset``
     - core reset in mid-frame, outputs low from the second cycle of the
       reset, and a descriptor in the first cycle after it
     - pass, after a fix that put the builder's pin registers on the port's
       own reset
   * -
     - ``random +seed=1``
     - random descriptors, templates and ``mac_ready``
     - pass
   * - top
     - ``workload``
     - minimum-size frames from 128 connections on four engines, MAC always
       ready
     - pass, ``FIGURE mac_gbps 544.10``, no bubble from beat 1,000 to 6,800
   * -
     - ``one_connection +then=descriptor_count``
     - all traffic on one connection; then engine 2 alone serves the
       rotating set of the fixed-set phase with 1,030 segments a member,
       and every counter is read whole once engine 2's DESCRIPTORS is past
       32,768, where bit 15 is set and its upper half is still zero
     - pass, 544.10 Gb/s; 32,992 descriptors at one frame a cycle, every
       counter equal to the reference model
   * -
     - ``one_engine``
     - 16 connections on engine 0 (west) over all four banks, then 16 on
       engine 3 (east), one in each group with the banks in rotation; then
       in each engine alone fixed sets held at the MAC port to the bounds
       of sections Bank rule and Revision C0 (the fixed-set phase below)
     - pass, one beat a cycle (544.10 Gb/s) in both; sparse sets 0.761 to
       0.762, four in one bank 0.625 to 0.626
   * -
     - ``mixed +seed=1``, ``mixed +seed=2``
     - 48 connections, mixed frame sizes and templates, ``mac_ready``
       stalls
     - pass
   * -
     - ``core_reset +seed=3 +then=core_reset_request``
     - core reset alone in mid-traffic, after a MAC stall of 400 cycles that
       fills the builder, a command and a ring access in the first cycle
       after it, staged template words kept; then a SNAPSHOT and a column
       send each met by a core reset at 25 offsets after the data word
     - pass, no request reported dropped that the core carried out
   * -
     - ``ring_reset +seed=4 +then=ring_reset_edge``
     - ring reset alone in mid-traffic, and a ring access in the first
       cycle after it; then reads, writes and a column send with the header
       and the data word at each edge around the reset taking effect
     - pass, words at the first two edges served and none from the third
   * -
     - ``ring +seed=5``
     - hop count and done, back-to-back sends and snapshots, refusals,
       overrun, and refusals during a core reset
     - pass
   * -
     - ``reopen +seed=6``
     - OPEN over an open and a closing connection in mid-stream, and a
       template rewrite after disable and idle
     - pass
   * -
     - ``illegal +seed=7``
     - dropped commands of every kind and their count
     - pass
   * -
     - ``templates +seed=8``
     - all 64 template entries, each with its own header length (54 to 125
       bytes)
     - pass
   * -
     - ``commands +seed=9``
     - command bursts that fill the command FIFO of every engine, equal
       shares of every engine, and STATUS.idle read in every ring cycle
     - pass, every connection served within two rounds, idle never early

The benches pass on these rules. The builder's latency counts between the
edges that sample ``desc_credit`` and the first beat's transfer. The
engine's outputs are ignored for the first four cycles of a reset and the
builder's for the first two, and they must then be low. At the
top, ``cmd_ready`` must be low within three ``clk`` cycles after ``rst_n``
falls and ``mac_valid`` within five, and the bench measured exactly three
and five. The first ``cmd_credit`` comes at least 256 cycles after the
reset ends and all four within 320. ``stat_frame`` follows the last beat
within three cycles. Dropped and aborted commands are compared by count at
idle points. The top bench drives its inputs 0.1 ns after the clock edge,
to avoid a race between the bench and the RTL in the simulator.

The benches leave unchecked the unused bytes of a last beat, ``desc_data``
while ``desc_valid`` is low, and ``scan_out``. A command index at or above
``CONNECTIONS`` cannot be sent while ``CONNECTIONS`` is 1,024. The
templates' survival across a core reset is not checked either. The builder
keeps its template macros and info table through the reset, but the
reference model clears its info table on reset, so the top bench writes the
templates again after every core reset.

The sign-off command's bench, mutant and coverage checks of each level
(``--only bench,mutants,coverage``), run on the frozen RTL with the benches
described above, gave:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - level
     - mutants caught
     - control-logic mutants caught
     - line and branch coverage
   * - engine
     - 30 of 30
     - 20 of 20
     - 100%, 100%
   * - builder
     - 28 of 30
     - 19 of 20
     - 100%, 100%
   * - top
     - 28 of 30
     - 20 of 20
     - 100%, 99.8%

The draw was the same as in the release run, so each mutant kept its
number. Every mutant that survived a level's draw in either run is listed
below with its answer. Each answered by an argument changes a value that no
input within the interface's rules brings to a port.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - survivor
     - change
     - answer
   * - engine 22
     - bit 1 of the starved index held at 1 in the compare with U's index,
       so a starved connection in bank 0 or 1 is not picked while U holds
       its own earlier pick
     - caught by engine ``command_wait``, in which the streaming connection
       loses seven slots to a command in its bank instead of the five of
       section Bank rule
   * - builder 8
     - slot 0 of the input FIFO loaded on the falling clock edge, half a
       cycle early
     - argument. A slot is written only after the descriptor that it held
       has been popped, because the sender holds one of eight credits for
       each descriptor. The new entry is counted only in the cycle after its
       write, so it cannot be popped earlier, and no head field is read
       outside a pop. The early half cycle is therefore never seen.
   * - builder 17
     - bit 17 of the odd payload sum held at 0
     - argument. A payload run holds every second byte of the payload
       (``(s + i) mod 256``), so its terms share one parity. The frame rule
       ``H + n`` at most 1,514 with ``H`` at least 54 gives at most 1,460
       payload bytes and 730 terms. Five whole periods of the 128 odd
       values sum to 81,920, and the largest 90 odd values left (77 to 255)
       add 14,940, so the sum is at most 96,860, below 2\ :sup:`17` =
       131,072.
   * - builder control 97
     - ``write_valid`` inverted in the info table's write enable, so the
       info word is written one cycle later and rewritten with the same
       word until the next template write
     - argument. The interface gives a template write four cycles to
       complete and asks for 16 cycles between writes, so the late write
       lands in time and the rewrites change nothing. Before the first
       template write after power-up the entry that the held index names
       can take an undefined word, but every entry must be written before a
       command names its template.
   * - top 8
     - the sequence increment of a FIN made 0 instead of 1
     - argument. A FIN closes the record, and a closed record's local
       sequence number never reaches a descriptor: a pick of it emits
       nothing, FEED and CLOSE on it are dropped, and OPEN loads a new
       sequence number.
   * - top 18
     - no reset on the builder's ``desc_credit`` register, so a pop in the
       builder's first reset cycle sends one more credit
     - argument at the top. The builder and the descriptor arbiter take
       their resets from the same synchronized core reset, registered once,
       and the builder registers it once more. With ``rst_n`` held low for
       at least four ``clk`` cycles (integration notes, section Resets), the
       synchronizer holds the core reset low for at least three, so the
       stray credit always reaches the arbiter while its own reset holds.
       A pulse shorter than a clock period gives two cycles of synchronized
       reset, and the arbiter then keeps nine credits, which the interface
       rules out. At the builder's pins
       the pulse breaks the rule that outputs take their reset values one
       cycle after ``rst_n`` falls. The builder bench's ``reset`` run checks
       that rule and fails on a copy of the RTL without this reset. The
       builder's own draw does not contain the mutant, so the figures above
       do not count that check.

C0 engine bench
---------------

The C0 engine bench is the released engine bench with the C0 patch
(``eco/c0``), which ``make c0-sources`` applies to a copy. It keeps the
runs above and adds two, ``sparse_states`` behind ``rates`` and
``fixed_set`` behind ``swaps`` in two of its runs, and it holds every run to the bounds of section
Revision C0 at the ports: the overtake count of every connection that stays
eligible, and in the fixed sets the return of every connection overtaken
out of round-robin order. Its model of eligibility takes each command four
cycles after its credit and each descriptor as it leaves.

.. list-table::
   :header-rows: 1
   :widths: 10 19 46 25

   * - bench
     - run
     - what it checks
     - result
   * - C0 engine
     - ``rates``
     - one figure for every row of the C0 rate table, each set on grants
       that never run dry, with no member allowed to go without a
       descriptor in its window
     - pass, figures in section Revision C0
   * -
     - ``swaps``
     - the sets of findings C1, C2 and C4, a set of 25 that meets a full
       register at a swap, a FEED into a group ahead at 32 phases and four
       banks, commands for each bank at 32 phases of the sparse set, core
       resets of two to four cycles at six phases of it, the picker's order
       after a reset on eight small sets and the three late-bar sets of
       ``pick_order``, and then ``fixed_set``
     - pass, every credit within six cycles, 1.000 after every reset

The second test of a run follows a reset of its own, and the sign-off
command's limit of twelve runs a bench is why two runs of the C0 bench and
of the top bench hold two tests each.

C0 top draw
-----------

The first whole run of the C0 top drew its mutants over the C0 RTL and met
both bars, with seven survivors. The top bench then built no fixed sparse
set in any engine, so five of them, all in the C0 picker, went unseen. The
top bench therefore has a fixed-set phase at the end of ``one_engine``,
first in the C0 patch (``eco/c0``) and now in the bench of every revision.
Each engine in turn serves fixed sets alone, with the generator held until
every member is granted: the sparse set of section Rates (one member in
each of 32 groups, banks 1, 2 and 3 repeating), one member per group with
the banks rotating through all four, 16 groups of two members, 0, 4, 8 and
12 in one bank, and two sets of three members in each of 16 groups. While
every member still owes segments, each frame of that engine is held at the
MAC port to the bound of section Bank rule, to the overtake bound of
section Bounds, to the return of a passed-over member within four frames,
and to at most one member passed over at a time. The sparse set must reach
0.75 frames a cycle in A0 and B0 and 0.99 in C0, the rotating set 0.99
and the one-bank set 0.60. Every frame is still compared with the
reference model. In release 1.4 the phase catches the six picker mutants
of the A0 top's draw that survived without it, and the mutation check of
the top catches 28 of 30 and 20 of 20; the two left are the same line and
mutation as top 8 and top 18.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - survivor
     - change
     - answer
   * - top C0 4
     - bit 27 of the shift-by-4 stage of the near search inverted, in
       ``g_base[0]`` of engine 3
     - caught by ``one_engine``: a frame passes over four members
   * - top C0 10
     - the constant 1 of a FIN's sequence increment made 0
     - argument, as top 8: a closed record's sequence number never reaches a
       descriptor
   * - top C0 15
     - bit 25 of the later group's position encoder never set, in engine 3
     - caught by ``one_engine``: a frame passes over a member while another
       is held
   * - top C0 20
     - the builder's ``desc_credit`` register left without its reset
     - argument, as top 18: the stray credit reaches the arbiter while its
       own reset holds, and the builder bench's ``reset`` run checks the
       rule at the builder's pins
   * - top C0 91
     - the mask term inverted in the later group's allowed bit, in engine 2
     - caught by ``one_engine``: after engine 2's pairs a frame differs from
       the reference model
   * - top C0 97
     - one bit of the masked request held at 1 in the next group's mask, in
       engine 3
     - caught by ``one_engine``: a frame passes over 31 members
   * - top C0 100
     - the pair term inverted in the later group's allowed bit, in engine 1
     - caught by ``one_engine``: engine 1's sparse set runs at 0.762 frames
       a cycle

Each of the five was also written by hand into a copy of the C0 RTL, in
the named engine alone at the top, and failed the patched bench in
``one_engine`` while passing every run of the released one. The mutation
check of the C0 top on the patched bench (``signoff run
signoff/mysid_tg_c0.toml --only mutants``, on the same draw) caught 28 of
30 and 20 of 20, and left only top C0 10 and 20.

What the phase does not cover: the order and rate checks work with one
engine active, since the MAC port does not show an engine's rate while
the others send. In the first five frames of a set the picker's pointer is
unknown, so a frame far behind it is taken as a return. The form of C0 97
with the second bit at position 3 and one bit in positions 0 to 1 is met
by no set here. The set of pairs has no rate in the specification, so a
lost pick there is only seen where it changes a frame, as for C0 91. The
C0 engine bench prints the figures of its ``rates`` run without failing
on them; the sign-off command's goals hold the sparse figure.

RTL freeze
----------

The RTL was frozen at commit ``93afde2``. The last change of function
before it was at commit ``f34d4d6``, in which the top's FIFOs came to store
109 bits an entry. Commit ``93afde2`` writes each FIFO entry of the top as a
register of its own and the distributor's credit counters as a packed
array, because the sign-off command's RTL check inferred both as memories
that no library maps, and changes no function. A later RTL change needs a
written reason: a failing test, a finding of a design review, or a sign-off
or layout report that shows a fault in the RTL. Two changes followed in
release 1.4, each for new tests that failed on the RTL before it: commit
``a548a6e`` mends the ring node (top bench runs ``ring_reset_edge`` and
``core_reset_request``), and commit ``21c0329`` mends the picker of
section Bank rule (engine bench runs ``fixed_set`` and ``sparse_states``).
The RTL has not changed since ``21c0329``.

Netlist checks
--------------

The project's own netlist checks (``make scan-checks``) trace every chain of
each level's netlist, shift a pattern through every chain in the simulator
(``scan-mysid_engine``, ``scan-mysid_builder``, ``scan-mysid_tg``), and
simulate a reset with four-state values to show that no control output is
unknown after it (``reset-mysid_engine``, ``reset-mysid_builder``,
``reset-mysid_tg``). They pass on the routed netlists of every level, with
the chains of section Clocks, resets and modes and every scan flop on
exactly one chain. Every control output of a partition is known from the second cycle after reset, and at the top
``cmd_ready`` from the third and the ``mac_*`` outputs from the fifth. Each
check fails on its broken copy (``scan-fault``, a chain cut at its 101st
flop, and ``reset-fault``, a ``desc_valid`` register without its reset).
