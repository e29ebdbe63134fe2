.. ===========================================================================
.. interface.rst: ports, registers and transfer rules of berwick_pac
.. ===========================================================================

========================
Berwick-PAC Interface
========================

1. Overview
===========

Berwick-PAC (level ``berwick_pac``) is the remote primitive attribute cache of
one raster engine. It accepts primitives whose three vertices are 48-bit
handles of attribute lines held on the other die, and returns one 512-bit
attribute line for each vertex, in primitive order. Lines that are not cached
are fetched over the die-to-die link. The block also carries the shader
array's 512-bit export bus through two register stages.

This document states everything that is seen at the ports and the APB
registers. It is the reference for the testbench and for chip integration.

2. Clocks and resets
====================

The block has four clocks and three resets. Every reset is active low and
asynchronous at its port. Each reset is synchronized inside the block into
its own domain, so its effect starts two or three cycles after the port is
asserted.

The clocks are listed below.

=========  ===========  ==========================================  ============
Port       Frequency    Source                                      Relation
=========  ===========  ==========================================  ============
cclk       1.06 GHz     core PLL                                    main clock
lclk       1.0 GHz      die-to-die PHY (16 lanes at 8 Gb/s)         asynchronous
pclk       100 MHz      APB                                         asynchronous
tclk       100 MHz      tester pin, scan shift and slow capture     test only
=========  ===========  ==========================================  ============

The resets and their minimum asserted lengths are listed below. A shorter
pulse is not allowed. The derivation of each length is in the specification,
section 9.

=============  =======  ==================  ==========================================
Port           Domain   Minimum length      Also required
=============  =======  ==================  ==========================================
cclk_rst_n     cclk     16 cclk cycles      at least 1,024 cclk cycles from the end
                                            of one cclk reset to the start of the next
lclk_rst_n     lclk     16 lclk cycles      the link layer is reset with it
pclk_rst_n     pclk     4 pclk cycles
=============  =======  ==================  ==========================================

All three clocks must run while their reset is asserted. The resets may be
asserted in any order and at any time, alone or together.

3. Ports
========

Every output changes only at a rising edge of its own clock root, except
``exp_out_valid`` in the test modes, which there also follows ``cclk_rst_n``
because ``test_mode`` bypasses the reset synchronizer. The
``attr_`` outputs come from the output buffer through a select by its
registered read pointer, and ``exp_out_valid`` from its stage register masked
by the synchronized cclk reset. The others come straight from registers.

3.1 Primitive intake (west edge, cclk)
--------------------------------------

The intake port uses a valid/ready handshake. A primitive is accepted on a
rising edge of cclk at which ``prim_valid`` and ``prim_ready`` are both high.
While ``prim_valid`` is high and ``prim_ready`` is low, the source must hold
``prim_valid`` and the payload stable.

=====================  =====  ====  ================================================
Port                   Dir    Bits  Description
=====================  =====  ====  ================================================
prim_valid             in     1     a primitive is offered
prim_ready             out    1     the block accepts a primitive at this edge
prim_handle0           in     48    handle of vertex 0
prim_handle1           in     48    handle of vertex 1
prim_handle2           in     48    handle of vertex 2
prim_id                in     16    primitive ID, returned with each vertex
=====================  =====  ====  ================================================

``prim_ready`` is low while cclk is in reset and while the tag RAMs are
cleared after it. Counted from the rise of ``cclk_rst_n``, it is first high at
the 68th rising edge of cclk, or at the 69th when the reset synchronizer takes
three cycles.

3.2 Attribute output (west edge, cclk)
--------------------------------------

The output port uses a valid/ready handshake. A line is delivered on a rising
edge of cclk at which ``attr_valid`` and ``attr_ready`` are both high. Once
``attr_valid`` is high it stays high, with ``attr_data``, ``attr_id`` and
``attr_vertex`` stable, until the line is delivered.

=====================  =====  ====  ================================================
Port                   Dir    Bits  Description
=====================  =====  ====  ================================================
attr_valid             out    1     a line is offered
attr_ready             in     1     the sink takes the line at this edge
attr_data              out    512   the attribute line of the vertex's handle
attr_id                out    16    ``prim_id`` of the primitive
attr_vertex            out    2     vertex number, 0, 1 or 2
=====================  =====  ====  ================================================

Lines leave in the order in which their primitives were accepted, vertex 0,
then 1, then 2 of each primitive. ``attr_data`` is always the line that the
remote memory holds for the vertex's handle. ``attr_valid`` is low while cclk
is in reset.

3.3 Link transmit (east edge, lclk)
-----------------------------------

The block sends request flits to the die-to-die link layer under credit
control. There is no ready signal.

=====================  =====  ====  ================================================
Port                   Dir    Bits  Description
=====================  =====  ====  ================================================
ltx_valid              out    1     ``ltx_flit`` holds a flit in this cycle
ltx_flit               out    128   request flit (section 4)
ltx_credit             in     1     the link layer grants one credit in this cycle
=====================  =====  ====  ================================================

The block holds a count of transmit credits. It is zero after ``lclk_rst_n``
and is not changed by any other reset. Each cycle with ``ltx_credit`` high adds
one credit, also in the first cycles after ``lclk_rst_n`` rises, and each
cycle with ``ltx_valid`` high uses one. The link layer
must never have more than 255 credits granted and unused. ``ltx_valid`` is
high only while the block holds a credit, and is low while lclk is in reset or
the request path is being flushed (section 6).

3.4 Link receive (east edge, lclk)
----------------------------------

The link layer sends response flits to the block under credit control.

=====================  =====  ====  ================================================
Port                   Dir    Bits  Description
=====================  =====  ====  ================================================
lrx_valid              in     1     ``lrx_flit`` holds a flit in this cycle
lrx_flit               in     128   response flit (section 4)
lrx_credit             out    1     the block returns one credit in this cycle
=====================  =====  ====  ================================================

The block has room for 64 flits. After ``lclk_rst_n`` the link layer holds no
credit, and the block returns 64 credits, one in each cycle, starting within
8 lclk cycles after the reset ends. Afterwards it returns one credit for each
flit that it has consumed or dropped. The link layer sends a flit only with a
credit. ``lrx_credit`` is low while lclk is in reset. Flits that arrive while
cclk is in reset are dropped, and their credits are returned.

3.5 APB control port (north edge, pclk)
---------------------------------------

The control port is an AMBA APB slave with wait states and error response
(section 5).

=====================  =====  ====  ================================================
Port                   Dir    Bits  Description
=====================  =====  ====  ================================================
apb_psel               in     1     slave select
apb_penable            in     1     access phase
apb_pwrite             in     1     write when high
apb_paddr              in     12    byte address, bits 1:0 are ignored
apb_pwdata             in     32    write data
apb_prdata             out    32    read data, valid with ``apb_pready``
apb_pready             out    1     the transfer completes at this edge
apb_pslverr            out    1     error response, valid with ``apb_pready``
=====================  =====  ====  ================================================

``apb_pready`` is low while pclk is in reset, so no transfer completes then.
``apb_pslverr`` is low whenever ``apb_pready`` is low. Every APB output changes
only at a rising edge of the pclk root, which is pclk in functional mode and
tclk in both test modes. A transfer still selected when ``pclk_rst_n`` ends
completes after it, on the registers' reset values.

3.6 Export bus (south edge in, north edge out, cclk)
----------------------------------------------------

The export bus from the shader array to the render back-end passes through
the block with a latency of exactly two cclk cycles. It has no flow control.

=====================  =====  ====  ================================================
Port                   Dir    Bits  Description
=====================  =====  ====  ================================================
exp_in_valid           in     1     south edge
exp_in_data            in     512   south edge
exp_out_valid          out    1     north edge, ``exp_in_valid`` two cycles before
exp_out_data           out    512   north edge, ``exp_in_data`` two cycles before
=====================  =====  ====  ================================================

A beat is taken at each rising edge of cclk at which ``exp_in_valid`` and
``cclk_rst_n`` are high, the first edge after a reset included, and
``exp_out_valid`` is high exactly two cycles later. Beats offered while
``cclk_rst_n`` is low are ignored. ``exp_out_data`` takes ``exp_in_data`` in
each cycle in which ``exp_in_valid`` was high two cycles before, even for a
beat that a reset ignores, and holds its value otherwise, also through a cclk
reset.

3.7 Clocks, resets and test (north and east edges)
--------------------------------------------------

=====================  =====  ====  ================================================
Port                   Dir    Bits  Description
=====================  =====  ====  ================================================
cclk                   in     1     north edge, middle
cclk_rst_n             in     1     north edge
pclk                   in     1     north edge
pclk_rst_n             in     1     north edge
tclk                   in     1     north edge
lclk                   in     1     east edge, middle
lclk_rst_n             in     1     east edge
test_mode              in     1     0 in functional mode, 1 in both test modes
scan_en                in     1     1 during scan shift
scan_in                in     26    one bit for each scan chain
scan_out               out    26    one bit for each scan chain
=====================  =====  ====  ================================================

In functional mode ``test_mode`` and ``scan_en`` must be 0 and ``tclk`` may be
stopped. The test modes are described in the specification, section 10.

4. Flit formats
===============

4.1 Request
-----------

A request asks the remote side for one 64-byte line. Its single flit is laid
out as follows.

============  ======  ==================================================
Bits          Name    Value
============  ======  ==================================================
127:124       type    4'h1, line request
123:122       epoch   current link epoch (section 6.2)
121:116       tag     miss-table index, returned in the response
115:48        \-      0
47:0          handle
============  ======  ==================================================

4.2 Response
------------

A response is a header flit followed by four data flits. The five flits of
one response are contiguous on ``lrx``: no flit of another response comes
between them, although cycles without ``lrx_valid`` may. Responses may come
in any order.

============  ======  ==================================================
Bits          Name    Value of the header flit
============  ======  ==================================================
127:124       type    4'h2, line response
123:122       epoch   the request's epoch
121:116       tag     the request's tag
115:48        \-      0
47:0          handle  the request's handle
============  ======  ==================================================

Data flit k (k = 0 to 3) carries bits 128k+127 to 128k of the line, so the
line's byte 0 is in bits 7:0 of data flit 0.

The block treats the first flit after lclk reset, and each flit that follows
the last data flit of a response or a dropped single flit, as a header. A
header whose type is not 4'h2 is dropped alone. A response whose epoch is not
the current one is dropped with its four data flits. A response whose tag does
not name a request awaiting its line, or whose handle differs from that
request's, is dropped and counted in ``DROP_COUNT``. Every dropped flit has
its credit returned.

5. Registers
============

The APB registers are listed below. Addresses are byte offsets. Reserved bits
read as 0 and ignore writes.

=========  ============  ====  ============  ==============================================
Offset     Name          Type  Reset         Description
=========  ============  ====  ============  ==============================================
0x000      ID            RO    0x5041_4301   block identifier
0x004      CONFIG        RW    0x0000_0026   bits 5:0 ``miss_limit``
0x008      STATUS        RO    see text      bit 0 ``core_reset``, bit 1 ``link_reset``
0x010      HIT_COUNT     RO    0             lookups that found their line
0x014      MISS_COUNT    RO    0             lookups that allocated a miss entry
0x018      MERGE_COUNT   RO    0             lookups that joined an outstanding miss
0x01C      DROP_COUNT    RO    0             responses dropped for a wrong tag or handle
=========  ============  ====  ============  ==============================================

``miss_limit`` is the number of miss entries that may be outstanding at once,
from 1 to 38. A value of 0 or above 38 means 38. The range and the reset value
are 38 whatever the number of miss entries (``MISS_ENTRIES``) is. A new value takes effect
within 8 cclk cycles after the write completes. Entries that are outstanding
above a lowered limit complete normally.

``core_reset`` is 1 while the cclk domain is in reset or clearing its tags.
``link_reset`` is 1 while lclk is in reset. Both are sampled in pclk and lag
the domain by up to four pclk cycles.

The four counters count in cclk from zero after each cclk reset and wrap at
2^32. A read of a counter takes a snapshot of all four counters in cclk.
``apb_pready`` is high at the latest at the tenth rising pclk edge of the
access phase, the first counting as one. The value
returned is the count at some time between the setup phase and the completion.

Errors and accesses during reset are handled as follows.

* An access to an address that is not listed completes with ``apb_pslverr``
  high, reads 0 and changes nothing.
* A write to a read-only register completes without error and changes nothing.
* A read of a counter while ``core_reset`` is 1, or whose cclk domain enters
  reset before the snapshot returns, completes with ``apb_pslverr`` high and
  reads 0.
* ``ID``, ``CONFIG`` and ``STATUS`` are always served while pclk is out of
  reset, whatever the state of cclk and lclk.
* A ``pclk_rst_n`` returns ``CONFIG`` to its reset value. Traffic continues,
  and the default ``miss_limit`` takes effect within 8 cclk cycles.

6. Link rules
=============

6.1 Requests
------------

The block sends one request for each miss that it allocates and never has two
outstanding requests with the same handle in one epoch. A request is
outstanding from its flit until its response has been received or a reset has
discarded it. At most ``miss_limit`` requests are outstanding.

6.2 Epoch
---------

Every request carries the current 2-bit epoch. The epoch is 0 after
``lclk_rst_n`` and advances by one, modulo 4, at the start of each
``cclk_rst_n``. A response is accepted only if it carries the current epoch.
Responses to requests sent before a cclk reset therefore are dropped, with
their credits returned. Where a cclk reset overlaps an lclk reset, the epoch
after both is 0 or 1.

The link layer must deliver each response within 2,048 lclk cycles of its
request. With cclk resets at least 1,024 cclk cycles apart, four epochs span
more than 2,048 lclk cycles, so a response can never meet its epoch again.

6.3 Link reset
--------------

A ``lclk_rst_n`` is a link reset. The link layer and the remote side must
discard every request and response in flight when it is asserted, and must
not deliver any of them afterwards. Every miss whose line had not been written
into the cache is requested again once the link is out of reset. Lines already
written are kept.

6.4 cclk reset alone
--------------------

During a cclk reset the link stays up. Requests waiting in the block are
discarded, flits that arrive are dropped with their credits returned, and the
rest of any response in progress is dropped. The transmit credit count is kept.

7. Ordering and shared resources
================================

The outcomes where requests meet on one address or resource are listed below.

======================================  ==================================================
Case                                    Outcome
======================================  ==================================================
one handle twice or three times in      each vertex returns the line; at most one request
one primitive                           is sent for the handle
a handle that matches an outstanding    no request is sent; the vertex returns the line
miss                                    when it arrives, in primitive order
a hit on a line chosen for eviction     a line referenced by a queued vertex is never
by a later miss                         evicted, so the vertex returns its own line
two misses to one set back to back      both lines are fetched and returned correctly
a fill and a line read of one bank in   the read goes first and the fill waits; the order
one cycle                               is not visible at the ports
five or more lines of one set           the lookup that finds all four ways referenced
referenced from the start of the queue  waits, and proceeds when its primitive reaches the
quarter (32 entries) that holds the     head of the queue; no deadlock
head to the tail
responses to outstanding requests       accepted in any order
lines whose responses arrive out of     returned in primitive order
order
an APB access during a reset            as in section 5
an lclk reset with misses outstanding   the misses are requested again; every vertex still
                                        returns its line in order
a cclk reset with traffic in flight     every accepted primitive and queued line is
                                        discarded; no line is returned for them
======================================  ==================================================

8. Performance
==============

The figures below hold with ``attr_ready`` high and the link layer granting
credits without delay.

==============================  ===========================================  ==========
Figure                          Condition                                    Value
==============================  ===========================================  ==========
hit throughput                  every lookup hits                            1 line per cycle
hit latency                     queue empty, from the accepting edge of      7 cycles
                                ``prim_valid`` to the first edge with        (limit 8)
                                ``attr_valid`` high
miss fill interval              every lookup misses and no lookup waits      at most 6 cycles
                                for a set (section 7), 190 lclk cycles from  per fill
                                request flit to response header
primitive rate                  every lookup hits                            1 per 3 cycles
==============================  ===========================================  ==========
