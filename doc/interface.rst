.. ===========================================================================
.. interface.rst   Brambling-EHP ports, registers and behaviour
.. ===========================================================================

=====================================
Brambling-EHP interface specification
=====================================

Brambling-EHP parses the IPv6 extension-header chain of every head that
enters one 400GbE ingress port. A head is the first 1 to 256 bytes of a
packet, starting with the IPv6 fixed header, and arrives as 1 to 4 beats of
64 bytes. Every beat leaves head-out exactly 14 cycles after it entered
head-in. The last beat of each head carries a 32-bit verdict that says
whether the packet is forwarded, dropped or trapped to the host, and why.

This document is the reference for the RTL, the reference model and the
testbench. Where it gives a number or a rule, that value is binding.

1 Ports
=======

All ports are synchronous to ``clk`` except ``scan_clk`` and the scan
chain ports, which belong to ``scan_clk`` in the ``shift`` mode. The port
list is given in the following table.

=================  =====  ====  ================================================
Port               Width  Dir   Function
=================  =====  ====  ================================================
``clk``            1      in    core clock, 1.19 GHz (0.840 ns)
``scan_clk``       1      in    scan shift clock, 250 MHz, asynchronous to clk
``rst_n``          1      in    reset, active low, sampled on the rising clk edge
``scan_mode``      1      in    0 in the ``func`` mode, 1 in the ``shift`` mode
``scan_en``        1      in    scan shift enable, 0 in the ``func`` mode
``scan_in``        16     in    scan chain inputs
``scan_out``       16     out   scan chain outputs
``in_valid``       1      in    a beat is present
``in_start``       1      in    first beat of a head
``in_end``         1      in    last beat of a head
``in_data``        512    in    beat bytes, lane n is ``in_data[8n+7:8n]``
``in_count``       7      in    valid bytes in the beat, 1 to 64
``in_profile``     5      in    policy profile of the head
``in_handle``      16     in    packet handle, passed through
``in_config``      1      in    the beat is a configuration packet
``out_valid``      1      out   a beat is present
``out_start``      1      out   first beat of a head
``out_end``        1      out   last beat of a head
``out_data``       512    out   beat bytes, with configuration read data
``out_count``      7      out   ``in_count`` of the beat
``out_profile``    5      out   ``in_profile`` of the beat
``out_handle``     16     out   ``in_handle`` of the beat
``out_config``     1      out   ``in_config`` of the beat
``out_verdict``    32     out   verdict, non-zero only on a beat with ``out_end``
=================  =====  ====  ================================================

Byte lane 0 is the first byte of the beat on the wire. Byte *b* of a head
is lane *b* mod 64 of beat *b* / 64, counted from 0. Every output is driven
by a register.

2 Heads and beats
=================

2.1 Input rules
---------------

A beat is a cycle with ``in_valid`` high. The sender keeps to the
following rules, and the block's behaviour outside them is not specified
except where section 2.2 gives it.

* A head is 1 to 4 beats. Its first beat has ``in_start`` high and its last
  beat has ``in_end`` high. A one-beat head has both high.
* ``in_count`` is 64 on every beat but the last, and 1 to 64 on the last.
  The head length *L* is the sum of the counts, 1 to 256.
* ``in_profile`` is sampled on the first beat and applies to the whole head.
* Heads follow each other with no gap, or with any number of idle cycles.
  Idle cycles may also fall between the beats of a head.
  There is no backpressure, so a beat may arrive in every cycle, and a
  one-beat head may follow a one-beat head in the next cycle.
* A head of 256 bytes may be the first 256 bytes of a longer packet. A head
  shorter than 256 bytes holds the whole packet.

2.2 Beats outside a head
------------------------

A beat with ``in_valid`` high, ``in_start`` low and no open head is
dropped: it does not appear on head-out. A head is open from its first beat
up to and including its last beat. A beat with ``in_start`` high while a
head is open starts a new head. The open head then leaves head-out without
an end beat and without a verdict. The neighbour drops a head that has no
end when the next start arrives.

2.3 Head-out
------------

Every accepted beat leaves head-out 14 cycles after it was on head-in, with
``out_valid``, ``out_start``, ``out_end``, ``out_count``, ``out_profile``,
``out_handle`` and ``out_config`` equal to the inputs of that beat, and
``out_data`` equal to ``in_data`` except for the read data of a
configuration read (section 7). ``out_verdict`` is the verdict on a beat
with ``out_end`` high and zero on every other beat. In every cycle in which
``out_valid`` is low, every head-out port is zero.

The throughput is one beat in every cycle, which is 609 Gb/s at 1.19 GHz,
and one head in every two cycles or faster, which is 595 Mpps.

3 Header chain
==============

3.1 Chain walk
--------------

The IPv6 fixed header occupies bytes 0 to 39. The chain starts at byte 40,
with the type of the first header in byte 6. A header at position *p* gives
the type of the next header in its byte *p* and its length in byte *p* + 1.
Header types fall into the classes given in the following table.

======  ===========================  =====================================  ======
Type    Header                       Length in bytes                        Class
======  ===========================  =====================================  ======
0       hop-by-hop options           8 x (byte *p* + 1 + 1)                 options
43      routing                      8 x (byte *p* + 1 + 1)                 routing
44      fragment                     8                                      fragment
51      authentication (AH)          4 x (byte *p* + 1 + 2)                 AH
60      destination options          8 x (byte *p* + 1 + 1)                 options
135     mobility                     8 x (byte *p* + 1 + 1)                 generic
139     HIP                          8 x (byte *p* + 1 + 1)                 generic
140     Shim6                        8 x (byte *p* + 1 + 1)                 generic
253     experimental                 8 x (byte *p* + 1 + 1)                 generic
254     experimental                 8 x (byte *p* + 1 + 1)                 generic
59      No Next Header               none                                   end
other   upper layer, ESP (50) too    none                                   upper
======  ===========================  =====================================  ======

Every extension header is a multiple of 8 bytes long except an AH whose
length byte is odd, which is malformed, so every header of a well-formed
chain starts on a multiple of 8.

A fragment header is non-first when its fragment offset, the upper 13 bits
of bytes *p* + 2 and *p* + 3, is not zero. A non-first fragment ends the
chain after itself. The header that follows it is a payload fragment, so no
upper-layer header is taken and no upper-layer lookup is made. That
header sets no header-map bit and raises no cause, and the offset reads 0.

3.2 Stop header
---------------

The chain stops at the first header of the following list that it meets.
That header is the stop header, and its type is the reported protocol.

* A header of class *end* or *upper*.
* The header that follows a non-first fragment. Its type is the fragment's
  byte *p*.
* A header that does not lie completely inside the head. For an extension
  header at *p* with length *n* that is *p* >= *L* or *p* + *n* > *L*, so a
  header that starts at *L* is one too.
* An AH with an odd length byte.

A header of class *end* or *upper* is never checked against *L* itself.
Section 5 gives the causes that follow from the stop header.

3.3 Heads shorter than 40 bytes
-------------------------------

A head with *L* < 40 has no complete fixed header. Its verdict is drop with
reason 7 (truncated head), and its protocol, transport offset and header
map read zero.

4 Options
=========

4.1 Option walk
---------------

Hop-by-hop and destination-options headers (class *options*) carry
options. The options area of such a header at *p* with length *n* is bytes
*p* + 2 to *p* + *n* - 1. Its walk starts at *p* + 2. An option at *q* has
its type in byte *q*. Type 0 (Pad1) is one byte long. Every other option
has its data length in byte *q* + 1 and is 2 + that length long, so the
next option starts at *q* + 2 + byte *q* + 1. Type 1 is PadN.

The walk ends when it reaches or passes the header's end *p* + *n*. If the
walk passes the end, the last option runs past its header, which is
malformed (section 5). A non-Pad1 option that starts at its header's last
byte runs past the end, also when its length byte is at or past *L*. The
option start bytes are the bytes *q* that the walk visits before the end,
and only those with *q* < *L* count.

An option's type byte and length byte may fall in different beats, and an
option may cover one or more whole beats.

4.2 Option selection
--------------------

Options other than Pad1 and PadN are checked against the policy. The
options of one beat are the checked options whose start byte lies in that
beat. The first ``OPTS_PER_BEAT`` of them, in byte order, are looked up in
the option policy table. If the beat holds more, the option next after
them is a cause (option limit) and the rest are not looked up.
``OPTS_PER_BEAT`` is 4.

5 Causes and action
===================

5.1 Causes
----------

A cause is an event with a byte position. Causes are taken in order of
position, and the first cause decides the action and the reason. Where two
causes have the same position, the option overrun comes first. No other
pair of causes can share a position. The causes are given in the
following table.

======  =========================================  ===================  =======
Reason  Cause                                      Position             Action
======  =========================================  ===================  =======
1       option policy entry reads drop or trap     option start *q*     entry
2       upper-layer policy entry reads drop/trap   stop header *p*      entry
3       routing-type policy entry reads drop/trap  routing header *p*   entry
4       option runs past its header's end          header end           drop
5       AH with an odd length byte                 AH start *p*         drop
6       hop-by-hop header not at byte 40           its start *p*        drop
7       truncated head (*L* < 256)                 *L*                  drop
8       window reached (*L* = 256)                 256                  trap
9       option limit                               option start *q*     trap
10      second routing header in a head            its start *p*        trap
======  =========================================  ===================  =======

Reason 0 is forward with no cause. Reasons 11 to 15 are kept for the
option-type actions of the ECO revision (section 11), and 16 to 63 are
spare.

The end cause (reason 7 or 8) applies when the stop header is an extension
header that does not lie completely inside the head, or is of class
*upper* and starts at or past *L*. It is reason 7 when *L* < 256 and reason
8 when *L* = 256. A chain that ends with No Next Header at *L*, or a
non-first fragment that ends at *L*, has no end cause.

5.2 Causes from absent bytes
----------------------------

A cause that would be taken from a byte at or past *L* is not a cause:

* options with *q* >= *L* are not counted, selected or looked up;
* an AH whose length byte *p* + 1 is at or past *L* is not checked for
  length;
* the routing-type lookup needs byte *p* + 2 before *L*.

An option overrun whose header end lies past *L* is always preceded by the
end cause at *L*, so it never decides the verdict.

5.3 Routing headers
-------------------

The first routing header of a head with *p* + 2 < *L* is looked up in the
routing-type table with its routing type, byte *p* + 2. Every later routing
header in the same head is a cause with reason 10. The chain goes on
through both.

5.4 Upper layer
---------------

When the stop header is of class *upper* and starts before *L*, its type
is looked up in the upper-layer protocol table, with the cause at its
start. A stop header of class *end* (No Next Header) and the header after a
non-first fragment are not looked up.

6 Verdict
=========

6.1 Fields
----------

The verdict is packed as given in the following table.

============  ============  =======================================================
Bits          Field         Value
============  ============  =======================================================
31:30         action        0 forward, 1 drop, 2 trap to the host; 3 is not used
29:24         reason        the first cause's code (section 5.1), 0 when forwarded
23:16         protocol      the stop header's type
15:8          offset        transport offset: the stop header's start when it is of
                            class *upper* and starts before *L*, else 0
7:0           header map    the classes of the headers that the chain reached
============  ============  =======================================================

The action and reason come from the first cause. The protocol, offset and
header map are reported whatever the action is. A forwarded offset is at
most 248.

The header map has one bit for each kind of extension header that the chain
reached at a position *p* < *L*, as given in the following table. The stop
header sets its bit too when it is an extension header that starts before
*L*.

===  ==============================
Bit  Header types
===  ==============================
0    hop-by-hop (0)
1    destination options (60)
2    routing (43)
3    fragment (44)
4    AH (51)
5    mobility (135)
6    HIP (139) and Shim6 (140)
7    experimental (253, 254)
===  ==============================

6.2 Policy entries
------------------

Each table entry is 64 bits and holds a 2-bit action for each of the 32
profiles, profile *f* in bits 2 *f* + 1 to 2 *f*. The action codes are
given in the following table.

====  ==========  ===========================================
Code  Name        Effect in this revision
====  ==========  ===========================================
0     default     permit, no cause
1     permit      no cause
2     drop        cause with action drop
3     trap        cause with action trap
====  ==========  ===========================================

The option policy table is indexed by option type, the upper-layer table
by protocol number and the routing-type table by routing type, each with
256 entries. The tables are not cleared by reset, and their contents after
power-up are unknown. The host must write all 768 entries before the first
head.

7 Configuration packets
=======================

7.1 Command
-----------

A configuration packet is one beat with ``in_valid``, ``in_config``,
``in_start`` and ``in_end`` high. Its command bytes are given in the
following table. The bytes not named are ignored and pass unchanged.

=========  ================================================================
Lanes      Field
=========  ================================================================
0          command: bit 0 is 1 for a write and 0 for a read; bits 7:1 are 0
1          table: 0 to 3 option policy copy 0 to 3, 4 upper-layer protocol,
           5 routing type
2          entry index, 0 to 255
8 to 15    entry data, lane 8 holding bits 7:0
=========  ================================================================

The command executes whatever ``in_count`` is. A write to table 0, 1, 2 or 3 writes the entry into all four option policy
copies. A read of table 0 to 3 reads that copy alone. A command with a
table number above 5 does nothing, and a read of it returns zero.

7.2 Response
------------

The packet leaves head-out in its own slot, 14 cycles after it entered,
with ``out_config`` high. For a read, lanes 8 to 15 hold the entry that was
read, lane 8 holding bits 7:0. For a write, and in every other lane, the
data is unchanged. The verdict of a configuration packet is zero: no
parsing, lookup or cause applies to it.

``in_config`` on a head of more than one beat executes no command. Such a
head is parsed as an ordinary head, and ``out_config`` follows
``in_config``.

8 Ordering on shared resources
==============================

The cases in which two requests meet on one address or resource are given
in the following table.

==========================================  ===================================================
Requests                                    Outcome
==========================================  ===================================================
configuration write, then a head whose      the head sees the new entry, including when it
lookup uses the entry                       enters head-in in the cycle after the write
a head, then a configuration write to an    every lookup of that head sees the old entry
entry that the head uses
configuration write, then a read of the     the read returns the new entry, from the next
same entry                                  cycle on
two configuration writes to one entry       the later one stays
head buffer write and read                  they never meet on one address; a beat is read
                                            11 cycles after it is written, and the buffer is
                                            64 entries deep
four option lookups of one beat             each uses its own table copy, so they never meet
==========================================  ===================================================

Every lookup and every configuration access reaches the tables in the
lookup stage, in its own beat's cycle, so that requests take effect in the
order in which their beats entered head-in.

9 Reset
=======

``rst_n`` is sampled at every rising edge of ``clk`` by one reset
register, whose output is the block's reset. The following holds.

* A beat on head-in is ignored when ``rst_n`` was sampled low at the
  previous edge. A beat on head-in at the edge that first samples ``rst_n``
  low is lost with the pipeline's contents.
* From the edge after the one that first samples ``rst_n`` low, until the
  first beat accepted after the reset reaches head-out 14 cycles after it
  entered, every head-out port is zero.
* After the reset, beats are dropped until a beat with ``in_start`` high.
  A beat with ``in_start`` in the first cycle after the edge that samples
  ``rst_n`` high is accepted.
* The policy tables and the head buffer keep their contents.
* A reset that falls while a head is partly out cuts it. Head-out then
  shows a start with no end.
* Whether a configuration write takes effect is not specified when its
  beat is still in the pipeline at the edge that first samples ``rst_n``
  low. The host must not reset the block with a write in flight.

10 Test ports
=============

In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In the ``shift``
mode both are 1, the flip-flops are clocked by ``scan_clk`` and the 16
chains shift from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched in the layout, so in the RTL ``scan_out`` reads zero and
``scan_in`` drives nothing.

With ``scan_mode`` at 1 and ``scan_en`` at 0 the block runs its function
on ``scan_clk``. The flip-flops, tables and head buffer are clocked by
``scan_clk``, and ``clk`` is ignored. Every rule of sections 2 to 9 then
holds with the rising edge and the cycle of ``scan_clk`` in place of those
of ``clk``, so heads, verdicts, reset and configuration packets behave as
in the ``func`` mode. The head-in ports and ``rst_n`` are sampled at the
rising edge of ``scan_clk``, and the head-out ports change after it. One
beat can enter at every rising edge, and every beat leaves head-out 14
cycles of ``scan_clk`` after it entered.

The settings of the test ports are given in the following table.

=============  ===========  ==================  ==============================
``scan_mode``  ``scan_en``  Clock of the logic  Use
=============  ===========  ==================  ==============================
0              0            ``clk``             the ``func`` mode
1              0            ``scan_clk``        the function on ``scan_clk``
1              1            ``scan_clk``        the ``shift`` mode
0              1            ``clk``             not used
=============  ===========  ==================  ==============================

The clock is selected by a plain AND-OR gate, which is not glitch free.
``scan_mode`` must therefore change only while both ``clk`` and
``scan_clk`` are stopped low. Either clock may be stopped low between two
rising edges, and ``scan_mode`` changed while both are, without loss of
state. After the ``shift`` mode the tables and the head buffer hold
unknown data, so the host resets the block and writes all 768 entries
again.

11 ECO revision
===============

11.1 Option-type actions
------------------------

The ECO revision ``brambling_eco`` differs from the base revision in one
rule. An option whose option policy entry reads default (code 0) for the
head's profile takes the action coded in the top two bits of its type
(type bits 7 and 6), as given in the following table.

=========  ===============================  =======  ======
Type bits  Destination                      Action   Reason
7:6
=========  ===============================  =======  ======
00         any                              none     none
01         any                              drop     11
10         any                              trap     12
11         not multicast                    trap     13
11         multicast                        drop     14
=========  ===============================  =======  ======

Code 00 leaves the option permitted with no cause, as in the base
revision. Codes 01 to 11 make the option a cause at its start byte *q*,
exactly like an entry that reads drop or trap, so the new causes take the
place of reason 1 in the order of section 5.1 and are ordered by *q*
among the other causes. No other cause can share the position. Reason 15
stays spare. Entries that
read permit, drop or trap act as in the base revision, whatever the type
bits are.

11.2 Multicast destination
--------------------------

The destination is multicast when byte 24 of the head, the first byte of
the destination address, is 0xFF. The flag is taken from the head's first
beat and applies to every option of the head. A head whose length *L* is
at most 24 bytes has no byte 24. Such a head is shorter than 40 bytes, so
its verdict is drop with reason 7 (section 3.3) and no option of it is
looked up.

11.3 Special cases
------------------

The following cases follow from the rules above.

* Options beyond the ``OPTS_PER_BEAT`` looked-up options of a beat are not
  looked up, so their type bits are not used. The option limit (reason 9)
  is unchanged.
* An option with *q* >= *L* is not looked up (section 5.2). In a truncated
  head an option with *q* < *L* is looked up, and its coded cause at *q*
  comes before the end cause at *L*.
* A configuration packet is not parsed, so no option of it is looked up
  and its verdict stays zero. A head of several beats with ``in_config`` is
  parsed as an ordinary head, and the coded actions apply to it.
* The protocol, the transport offset and the header map do not change.

In the base revision the same head gets no cause from a default entry, so
its verdict is decided by the next cause in byte order, or is forward with
reason 0 when there is none. Latency, throughput, ports and the
configuration commands are the same in both revisions.

12 Metal-only ECO revision
==========================

12.1 Control register
---------------------

The metal-only ECO revision ``brambling_meco`` is the base revision with
one control register, ``hbh_trap``, which sets the action of reason 6 (a
hop-by-hop header not at byte 40). The IPv6 specification, *Internet
Protocol, Version 6 (IPv6) Specification*, section 4 (IPv6 Extension
Headers), has a node answer a Next Header value of 0 in any header but the
IPv6 header with an ICMPv6 Parameter Problem message, which only the host
can send. With
``hbh_trap`` set, such heads are trapped to the host instead of dropped. Everything else is as
in the base revision, and the ECO revision of section 11 does not have the
register.

The register is given in the following table.

=====  =====  ===  ============  =====  ========================================
Table  Entry  Bit  Name          Reset  Function
=====  =====  ===  ============  =====  ========================================
6      0      0    ``hbh_trap``  0      action of reason 6, drop at 0 as in the
                                        base revision, trap at 1
=====  =====  ===  ============  =====  ========================================

With ``hbh_trap`` at 1, a verdict with reason 6 has action 2 (trap). Its
reason stays 6, and its protocol, offset and header map do not change.
Verdicts with any other reason are not affected.

12.2 Access
-----------

The register is written and read with the configuration packets of
section 7. The commands on table 6 and above are given in the following
table.

=================================  ==============================================
Command                            Outcome
=================================  ==============================================
write of table 6, entry 0          ``hbh_trap`` takes bit 0 of lane 8, and the
                                   other data bits are ignored
read of table 6, entry 0           lane 8 bit 0 holds ``hbh_trap``, and the other
                                   bits of lanes 8 to 15 are zero
write of table 6, entry 1 to 255   nothing
read of table 6, entry 1 to 255    lanes 8 to 15 are zero
any command on table 7 to 255      nothing, and a read returns zero, as in
                                   section 7.1
=================================  ==============================================

As in section 7.2, ``in_config`` on a head of more than one beat executes
no command, so such a head never writes the register.

12.3 Timing
-----------

A beat that is on head-in in cycle *c* is on head-out in cycle *c* + 14.
The cycles in which the register changes and is read are given in the
following table.

=========================================  ==================================
Event                                      Cycle
=========================================  ==================================
a write of ``hbh_trap`` is on head-in      *w*
``hbh_trap`` holds the written value       from *w* + 11 on
a read of table 6, entry 0, is on head-in  *r*
the read takes ``hbh_trap``                *r* + 11
a head's last beat is on head-in           *l*
the head's verdict takes ``hbh_trap``      *l* + 13
the verdict is on head-out                 *l* + 14
=========================================  ==================================

A write therefore takes effect from the cycle after its beat's lookup
stage, as a table write does, and a read returns the value of every write
that entered before it. Each head takes the bit once, where its verdict
enters the head-out register, in the cycle before the verdict leaves. The
beat that holds the reason-6 cause does not matter, so a head of four
beats whose cause lies in beat 0 takes the bit at *l* + 13 like any other.
A head therefore sees every write whose beat entered up to 2 cycles after
its last beat, which differs from the table lookups of section 8.

12.4 Ordering
-------------

The cases in which a head, a read and a write of ``hbh_trap`` meet are
given in the following table, with the write on head-in in cycle *w* and
the head's last beat in cycle *l*.

====================================================  ===================================
Requests                                              Outcome
====================================================  ===================================
a write, then a head with *l* > *w*                   the head sees the new value
a head with *l* = *w* - 1 or *w* - 2, then a write    the head sees the new value
a head with *l* <= *w* - 3, then a write              the head sees the old value
a write, then a read of table 6, entry 0              the read returns the new value,
                                                      from the next cycle on
two writes                                            the later one stays, and a head
                                                      sees the last write with
                                                      *w* <= *l* + 2
====================================================  ===================================

12.5 Reset
----------

The reset of section 9 sets ``hbh_trap`` to 0, so every head and read
accepted after it sees 0 until a write sets the bit again. Whether a
write still in the pipeline at the reset takes effect is not specified,
as for the tables.
