=====================
Mysid-TG interface
=====================

You control Mysid-TG with 128-bit commands on its west port, receive
complete Ethernet frames on the MAC client bus at its east edge, and
configure and observe it over the register ring at its south edge. This
document gives what is seen at those ports and at the ports of the two
hardened partitions, with the outcome wherever two requests can meet. The
formats of commands, records and descriptors and the frame layout are given
in the Mysid-TG specification, section Formats and section Frame format.

Ports of ``mysid_tg``
=====================

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - command accepted when high together with ``cmd_valid``
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - command
   * - ``mac_valid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``mac_ready``
     - in
     - 1
     - ``clk``
     - MAC takes the beat when high together with ``mac_valid``
   * - ``mac_data``
     - out
     - 512
     - ``clk``
     - beat, frame byte ``64k + j`` of beat ``k`` on bits ``8j+7:8j``
   * - ``mac_start``
     - out
     - 1
     - ``clk``
     - first beat of a frame
   * - ``mac_end``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``mac_empty``
     - out
     - 6
     - ``clk``
     - unused bytes of the last beat, 0 on every other beat
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring word valid
   * - ``ring_in_start``
     - in
     - 1
     - ``ring_clk``
     - ring word is a header
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_in_valid`` one cycle later
   * - ``ring_out_start``
     - out
     - 1
     - ``ring_clk``
     - ``ring_in_start`` one cycle later
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - ring word one cycle later, as changed by this node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 42
     - ``clk``, ``ring_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 42
     - ``clk``, ``ring_clk``
     - scan chain outputs

Commands
========

A command transfers in every ``clk`` cycle in which ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` comes from a flop behind a
two-entry skid buffer, so you may hold ``cmd_valid`` high without looking at
``cmd_ready`` first. The top sends each command to the engine named by its
connection id bits 11:10. A command whose engine has no free command entry
stalls the port, and every later command waits behind it, also one for
another engine.

Each engine applies the commands for its connections in the order in which
the port accepted them. The outcome of each command depends on the state of
its connection at the time the command reaches the engine's pipeline:

.. list-table::
   :header-rows: 1
   :widths: 15 17 45 11 12

   * - command
     - state
     - outcome
     - DROPPED
     - ABORTED
   * - OPEN
     - CLOSED
     - record loaded, state OPEN, no bytes granted
     -
     -
   * - OPEN
     - OPEN or CLOSING
     - record loaded, state OPEN, no bytes granted, and the old session's
       remaining grant and any pending FIN discarded
     -
     - +1
   * - OPEN with segment size 0
     - any
     - dropped, record unchanged
     - +1
     -
   * - FEED
     - OPEN
     - grant added to bytes left, saturating at 2\ :sup:`28` - 1, peer
       sequence number replaced if bit 83 is set
     -
     -
   * - FEED
     - CLOSED or CLOSING
     - dropped, record unchanged
     - +1
     -
   * - CLOSE
     - OPEN
     - state CLOSING, a FIN follows the granted bytes
     -
     -
   * - CLOSE
     - CLOSED or CLOSING
     - dropped, record unchanged
     - +1
     -
   * - any
     - index at or above ``CONNECTIONS``
     - dropped
     - +1
     -
   * - opcode 0 or 4 to 15
     - any
     - dropped
     - +1
     -

Descriptors of an aborted session that have already been picked still
produce their frames. A FIN is sent after every byte granted before the
CLOSE. A FEED that arrives after a CLOSE is dropped, so you must grant every
byte of a session before you close it.

Frames
======

Every descriptor gives one frame. The frames of one connection leave in
the order of their sequence numbers and carry contiguous sequence ranges,
the FIN last. Frames of different connections interleave in an order that
depends on the picks of each engine and on the round-robin arbitration
between engines, and you must not rely on it.

A frame transfers one beat per cycle in which ``mac_valid`` and
``mac_ready`` are both high. ``mac_start`` marks its first beat and
``mac_end`` its last, and a 64-byte frame is a single beat with both set.
Once a frame has started, ``mac_valid`` stays high until its last beat has
transferred, so a frame has no gaps. ``mac_valid`` may rise and stay high
while ``mac_ready`` is low, and the beat holds until it transfers. The block
reacts to ``mac_ready`` in the same cycle, so a beat offered while
``mac_ready`` is low is neither lost nor repeated.

With ``mac_ready`` held high, a 64-byte frame's first beat leaves at most 16
cycles after the builder accepts its descriptor, and minimum-size frames
leave at one beat a cycle. One connection alone reaches this rate, and so
does a dense set of connections spread over the banks of their engines
(index bits 1:0), and up to three connections in one bank. Three patterns
within one engine fall short of it:

* Four or more connections that all sit in one bank get between one frame
  in two cycles and five in eight between them, five in eight when there
  are four in one 32-bit group of indices.
* A sparse set with one eligible connection in each 32-bit group of
  indices, whose banks repeat every third pick, gets about three frames in
  four cycles, whatever the engine did before.
* A connection that streams alone loses some slots for every command that
  arrives for another connection in its bank. The Mysid-TG specification
  gives the count in its section Bank rule.

The first two are avoided when connection ids are spread evenly over all
four values of index bits 1:0.

Every revision serves every eligible connection within the bound of
section Where requests meet. Revision C0 changes the engine's
picker so that a sparse set whose banks repeat every third pick gets one
frame a cycle when the three banks of the pattern differ. It stays at
about three frames in four cycles when the pattern repeats a bank in
adjacent groups (banks 1, 2, 1). The Mysid-TG specification gives the rules
and bounds in its sections Bank rule and Revision C0.

Register ring
=============

Transactions
------------

The ring connects the eight Mysid-TG nodes of the chip in a chain from one
node's ``ring_out_*`` to the next node's ``ring_in_*``. Every node registers
every word once, so a word reaches node ``n`` of the chain ``n`` cycles
after it enters node 0. A transaction is two words: a header with
``ring_in_start`` high, then a data word with ``ring_in_start`` low on the
next cycle in which ``ring_in_valid`` is high. Cycles with
``ring_in_valid`` low may come between them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - header bits
     - field
   * - 31
     - 1 write, 0 read
   * - 30
     - done, send 0
   * - 29:27
     - hop count, send the node's position on the chain (0 for the first)
   * - 26
     - taken, send 0
   * - 25:8
     - send 0
   * - 7:0
     - register address

A node that sees a header with done clear and a non-zero hop count
decrements the hop count. A node that sees done clear and a hop count of
zero is addressed. It sets done, and if it is out of ring reset it also sets
taken and carries out the access. For a write it uses the data word as sent,
and for a read it replaces the data word with the register value. Headers
with done set pass unchanged. When the transaction returns to the
controller, done shows that a node was addressed and taken shows that the
access was carried out. A header that returns with done clear had a hop
count beyond the end of the chain.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 48

   * - address
     - register
     - access
     - reset
     - content
   * - 0x00
     - CONTROL
     - RW
     - 0
     - bit 0 enable: the engines pick connections only while it is 1.
       Bits 31:1 read 0.
   * - 0x01
     - STATUS
     - R, W1C
     - see text
     - bit 0 idle, bit 1 overrun (write 1 to clear), bit 2 core in reset
   * - 0x02
     - TEMPLATE_ADDRESS
     - RW
     - 0
     - bits 5:0 template, bits 13:8 word (0 to 31 data, 32 info)
   * - 0x03
     - TEMPLATE_DATA
     - W
     -
     - template word, see Template writes
   * - 0x04
     - SNAPSHOT
     - W
     -
     - any write requests a counter snapshot
   * - 0x10 to 0x13
     - DESCRIPTORS_0 to DESCRIPTORS_3
     - R
     - 0
     - descriptors sent to the builder from engine 0 to 3
   * - 0x14
     - FRAMES
     - R
     - 0
     - frames whose last beat has transferred
   * - 0x15
     - BYTES_LOW
     - R
     - 0
     - bits 31:0 of the bytes of those frames, FCS included
   * - 0x16
     - BYTES_HIGH
     - R
     - 0
     - bits 47:32 of the same count in bits 15:0
   * - 0x17
     - DROPPED
     - R
     - 0
     - commands dropped
   * - 0x18
     - ABORTED
     - R
     - 0
     - sessions aborted by OPEN

Reads of TEMPLATE_DATA, SNAPSHOT and any unlisted address return 0. Writes
to unlisted addresses are ignored, as are writes to read-only registers and
to STATUS bits 0 and 2. The counters are
32 bits wide except the 48-bit byte count, wrap around, and clear on a core
reset. A counter read returns the snapshot taken by the last completed
SNAPSHOT write, and 0 after a ring reset until the first snapshot completes.

STATUS bit 0 (idle) is 1 when every engine holds no command and has no
eligible connection and all its credits home, every top FIFO and the command
skid buffer are empty, and the builder holds no descriptor or frame. It
shows only after these conditions have held for four ``clk`` cycles in a
row, and reaches the ring two to three ``ring_clk`` cycles later. Note that
a connection with bytes left is eligible also while enable is 0, so idle
shows only once every granted byte and FIN has been sent. STATUS bit 2 (core
in reset) is 1 from a core reset until the engines have finished their
sweep and returned their first command credits. Both status bits keep
following the core during a ring reset.

Template writes
---------------

A template is written in 33 words through TEMPLATE_ADDRESS and
TEMPLATE_DATA:

1. Write TEMPLATE_ADDRESS with the template in bits 5:0 and word 0 in bits
   13:8.
2. Write TEMPLATE_DATA 32 times. Word ``w`` carries template bytes
   ``4w`` to ``4w+3``, byte ``4w + b`` in bits ``8b+7:8b``. Every accepted
   write advances the word. The writes of words 7, 15, 23 and 31 each send
   one 32-byte column to the template store.
3. Write TEMPLATE_DATA once more for word 32, the info word, with the header
   length in bits 7:0 and the IPv4 offset in bits 12:8. This write sends the
   info word.

To rewrite one column ``c`` alone, start at word ``8c`` and write eight
words. To rewrite the info word alone, start at word 32.

The template must follow the rules in the Mysid-TG specification, section
Frame format: IPv4 offset 14, 18 or 22, IHL of 5 to 15, and a header length
of 54 to 128 bytes that reaches at least 18 bytes past the TCP offset.

A write that sends a column or the info word, and a SNAPSHOT write, send a
request to the core. Until the core has acknowledged it, every TEMPLATE_DATA
and SNAPSHOT write to that node is refused. A refused write stores nothing,
does not advance the word and sets STATUS.overrun. You must therefore leave
at least eight ``ring_clk`` cycles between the data word of a sending write
and the data word of the next TEMPLATE_DATA or SNAPSHOT write to the same
node. If a core reset starts meanwhile, wait until STATUS bit 2 reads 0.
Writes to other registers and to other nodes may go on meanwhile.
TEMPLATE_DATA writes with a word of 33 to 63 are ignored without setting
overrun, also while a request is pending.

Write templates only while CONTROL.enable is 0 and STATUS.idle is 1. This
rule does not bar writes during a core reset, whose outcome section Core
reset alone gives. A template rewritten while frames use it gives frames
that mix old and new 32-byte columns.

Counter snapshots
-----------------

A SNAPSHOT write takes every counter of the node at one ``clk`` edge. A
counter read whose data word reaches the node at least four ``ring_clk``
cycles after the SNAPSHOT data word returns the new snapshot. A read that
arrives earlier returns the previous one. To check that a snapshot was
taken, read STATUS and see that overrun is 0.

Control latency
---------------

A write to CONTROL.enable reaches the engines two to three ``clk`` cycles
after the node takes it. With enable 0 the engines stop picking, and
descriptors already picked still become frames. Commands are carried out
whatever the enable.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two commands to one connection
     - applied in port order
   * - commands to different engines
     - applied in port order within each engine, and the order of their
       effects across engines is free
   * - a command and picks of its connection in flight
     - the command takes its place among the picks in the cycle it enters
       the engine's pipeline, picks ahead of it see the old record and picks
       after it the new one, and which picks are ahead is free
   * - OPEN and frames of the old session
     - frames of picks made before the OPEN still leave, with the old
       session's sequence numbers
   * - a command and a pick in the same bank of one engine
     - the command waits at most three cycles and then enters, and no record
       is lost or read stale
   * - eligible connections of one engine and the picker
     - counted from a connection's last pick, at most four picks of
       connections picked more recently than it come before its next pick,
       six while the set sits in one bank, and four more for each command
       for its bank in that time
   * - several eligible connections in one bank
     - none is starved, up to three get one descriptor a cycle between them,
       and four or more between one in two cycles and five in eight
   * - descriptors of different engines
     - served round-robin by the top at one a cycle, and the order between
       engines is free
   * - a template write and frames that use the template
     - frames may mix old and new columns, so write only while disabled and
       idle
   * - two sending writes (TEMPLATE_DATA or SNAPSHOT) to one node within
       the minimum spacing
     - the second is refused, stores nothing and sets STATUS.overrun
   * - a counter read during a snapshot
     - returns the previous snapshot until the new one has completed
   * - a STATUS write of 1 to bit 1 and an overrun in the same cycle
     - overrun stays set
   * - a ring access during the node's ring reset
     - returns with done set and taken clear, and has no effect
   * - a TEMPLATE_DATA write that sends, or a SNAPSHOT write, during a core
       reset
     - refused, sets STATUS.overrun
   * - any other ring access during a core reset
     - carried out

Resets
======

Each reset is asserted asynchronously at its pin and takes effect two edges
of its own clock later. A node serves the ring words that it samples at the
first two ``ring_clk`` edges after ``ring_rst_n`` falls, and none from the
third. The reset is released through a synchronizer, so the
logic behind it leaves reset four or five edges of its own clock after the
pin rises. No port accepts a transfer while the logic behind it is in reset:
``cmd_ready`` and ``mac_valid`` are low during a core reset, and a ring node
takes no access during its ring reset.

Core reset alone
----------------

``rst_n`` alone resets every flop in the ``clk`` domain:

* Every record is written closed by a sweep of 256 cycles, and every command
  held in the block is lost.
* Every descriptor and frame in flight is dropped. A frame cut by the reset
  never gets its last beat. ``mac_valid`` is low within five ``clk`` cycles
  after ``rst_n`` falls, and ``cmd_ready`` within three. A command accepted
  in between is lost with the rest.
* The counters clear. The node's snapshot copy on the ring side keeps its
  values until the next snapshot.
* ``cmd_ready`` rises again about 270 cycles after ``rst_n`` rises, once
  every engine has finished its sweep and returned its command credits. The
  first command is accepted in the first cycle in which ``cmd_ready`` is
  high and is carried out like any other.
* STATUS.core-in-reset is 1 from the reset until ``cmd_ready`` can rise.
  During that time every TEMPLATE_DATA write that would send, and every
  SNAPSHOT write, is refused and sets overrun. Other ring accesses are
  carried out. The refusal and the status bit come from the same
  synchronized signal, so the first sending write after a read of STATUS
  with bit 2 clear is accepted. A request already pending when the reset
  starts always completes without overrun: the core carries it out before
  the reset or, once the reset has ended, after it. Until it completes,
  every TEMPLATE_DATA write is refused as well. A column or info word
  may then be written twice with the same bytes, and a SNAPSHOT that
  completes after the reset takes the cleared counters.
* CONTROL, TEMPLATE_ADDRESS and the staged template words keep their values,
  because they are in the ring domain. The generator resumes picking with
  the enable that CONTROL holds.
* The builder keeps its template macros and its info table, so you need
  not write the templates again. After power-up, write a template's four
  columns and its info word before any command names it. The top bench
  writes the templates again after every core reset, so this case is not
  yet checked.

Ring reset alone
----------------

``ring_rst_n`` alone resets the node's ring-domain flops:

* Words keep passing through the node, because its pass-through registers
  have no reset. A header addressed to the node during its ring reset
  returns with done set and taken clear, nothing is done, and its data word
  passes unchanged. A ring reset that falls between a header and its data
  word leaves the header marked taken with the access not carried out.
* CONTROL clears, so the engines stop picking. Commands are still carried
  out and frames already picked still leave.
* STATUS.overrun, TEMPLATE_ADDRESS and the staged template words clear.
  A template request sent to the core before the ring reset is always
  carried out. A pending SNAPSHOT is lost, and counter reads return 0 until
  a SNAPSHOT written after the reset completes.
* The first header that the node samples after its internal reset has
  ended is taken. Headers that reach it within five ``ring_clk`` cycles
  after ``ring_rst_n`` rises may still return with taken clear, and you
  repeat them.

Ports of ``mysid_engine``
=========================

Every port meets a flop next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, registered by the top
   * - ``cmd_valid``
     - in
     - 1
     - command valid, sent only against a credit
   * - ``cmd_data``
     - in
     - 128
     - command, engine bits ignored
   * - ``cmd_credit``
     - out
     - 1
     - one pulse per command entry freed, four pulses after the sweep
   * - ``cmd_enable``
     - in
     - 1
     - picks only while high, commands always carried out
   * - ``cmd_dropped``
     - out
     - 1
     - one pulse per dropped command
   * - ``cmd_aborted``
     - out
     - 1
     - one pulse per OPEN over an OPEN or CLOSING connection
   * - ``desc_valid``
     - out
     - 1
     - descriptor valid
   * - ``desc_data``
     - out
     - 128
     - descriptor, bits 127:126 and 10:0 zero
   * - ``desc_credit``
     - in
     - 1
     - one descriptor credit back per pulse, twelve at reset
   * - ``desc_idle``
     - out
     - 1
     - no command held, no connection eligible, pipeline empty and all
       twelve credits home
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - scan chains

After ``rst_n`` the engine sends four ``cmd_credit`` pulses when its sweep
ends. It sends ``desc_valid`` only while it holds a credit, so the top's
FIFO never overflows.

Ports of ``mysid_builder``
==========================

Every port meets a flop next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - as the engine
   * - ``desc_valid``
     - in
     - 1
     - descriptor valid, sent only against one of eight credits
   * - ``desc_data``
     - in
     - 128
     - descriptor
   * - ``desc_credit``
     - out
     - 1
     - one pulse per descriptor popped from the input FIFO, which is the
       acceptance from which latency counts
   * - ``tmpl_valid``
     - in
     - 1
     - one-cycle template write request
   * - ``tmpl_index``
     - in
     - 6
     - template
   * - ``tmpl_column``
     - in
     - 2
     - column ``c``: bytes ``32c`` to ``32c+31``, byte ``32c+k`` on bits
       ``8k+7:8k``
   * - ``tmpl_info``
     - in
     - 1
     - write the info word (header length 7:0, IPv4 offset 12:8 of
       ``tmpl_data``) instead of a column
   * - ``tmpl_data``
     - in
     - 256
     - column data
   * - ``stat_frame``
     - out
     - 1
     - pulse when a frame's last beat transfers
   * - ``stat_frame_bytes``
     - out
     - 11
     - that frame's length with its FCS, valid with ``stat_frame``
   * - ``stat_idle``
     - out
     - 1
     - input FIFO, pipeline and buffer empty
   * - ``mac_*``
     -
     -
     - MAC client bus, as at the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains

A template write completes within four cycles, and the sender must leave at
least 16 cycles between two of them. It takes one template-read slot, and a
descriptor that needs that slot waits one cycle. A descriptor that reaches
the pins at least four cycles after a template write to its template sees
the new contents. Closer together the order is free. The top keeps them
apart because templates are rewritten only while the generator is disabled
and idle.

The descriptor and template pin registers follow ``rst_n`` at the pins
directly, so a descriptor or template write in the first cycle with
``rst_n`` high is kept. The other outputs take their reset values one cycle
after ``rst_n`` falls, and ``stat_idle`` one cycle later.
