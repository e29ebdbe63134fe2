.. ===========================================================================
.. specification.rst: micro-architecture and implementation plan
.. ===========================================================================

============================
Berwick-PAC Specification
============================

1. Design
=========

Berwick-PAC is the remote primitive attribute cache of one raster engine of a
two-die chiplet GPU. With screen-split raster, primitives forwarded from the
other die carry 48-bit vertex handles instead of attributes. The block looks
each handle up in a four-bank cache of 64-byte lines, fetches misses over the
die-to-die link, and returns one 512-bit line for each vertex in primitive
order. It also carries the shader array's export bus from its south edge to
its north edge through two cclk register stages. Each graphics die holds four
copies, one for each raster engine.

The block is implemented flat as the level ``berwick_pac`` in ASAP7 at
1.06 GHz, with 23 SRAM macros. It synthesizes to 61,801 cells with
``MISS_ENTRIES`` at its floor of 38 (run 7) and was 74,024 cells when placed
and routed (run 9), with buffers, clock tree and hold cells. The plan's
estimate of about 50,000 placed cells was left because synthesis already
exceeds it with the smallest entry count that keeps one fill every six cycles
(section 12.1). The ports,
registers and transfer rules are given in the interface document; this
document describes how the block meets them.

The RTL was frozen at commit ``87001e2``. A later RTL change needs a reason
from a report, a review or a failing test, and its commit names that reason.
One such change has been made since: the assembler's hit-only bypass from
the queue write to the read issue (commit ``b1dfa6a``, from the setup
misses of run 10; review table row I9 and section 7 of the design review),
so the RTL of runs 12 and 13 is that commit's.

2. Units
========

The RTL has one module per file. The instance names below are used by the
constraints and the floorplan scripts.

=====================  ========================  ================================================
Instance               Module                    Function
=====================  ========================  ================================================
u_cclk_rst             pac_reset_sync            cclk reset synchronizer
u_lclk_rst             pac_reset_sync            lclk reset synchronizer
u_pclk_rst             pac_reset_sync            pclk reset synchronizer
u_cclk_occ             pac_occ                   on-chip clock controller, cclk root
u_lclk_occ             pac_occ                   on-chip clock controller, lclk root
u_pclk_mux             pac_clock_mux             pclk or tclk for the APB registers
u_intake               pac_intake                intake buffer, handle sequencer, lookup stages 2 and 3
u_intake.u_queue       pac_rf_128x64             primitive queue
u_bank_0 to u_bank_3   pac_bank                  tag RAM, data RAMs, pin table, pseudo-LRU
u_bank_N.u_tag         pac_sram_64x256           tags of one bank
u_bank_N.u_data_K      pac_sram_256x128          slice K of the lines of one bank
u_miss                 pac_miss_table            lookup stage 4, miss entries, requests, fills
u_link                 pac_link                  request and response crossings, flits, credits
u_link.u_rsp_lo/hi     pac_rf_64x64              response FIFO, bits 63:0 and 127:64
u_asm                  pac_assembler             queue head, line reads, output buffer
u_export               pac_export_pipe           export bus, two stages
u_regs                 pac_regs                  APB registers and their crossings
=====================  ========================  ================================================

Every SRAM sits behind a wrapper whose macro instance is ``u_macro``. Clock
gates, synchronizers, reset synchronizers and the clock mux sit behind
``pac_clock_gate``, ``pac_sync``, ``pac_reset_sync`` and ``pac_clock_mux``.

3. Memories
===========

The wrappers map onto the ASAP7 platform macros as below. Each macro has a
typical timing view only, so sign-off derates it by 10%. Clock to output is
218 ps, setup and hold are 50 ps.

===================  =====================  ===============  =====  ======================
Wrapper              Macro                  Size (um)        Count  Clocks
===================  =====================  ===============  =====  ======================
pac_sram_256x128     fakeram_256x128        16.72 x 84.0     16     cclk
pac_sram_64x256      fakeram7_64x256        33.25 x 46.8     4      cclk
pac_rf_128x64        fakeregfile_128x64     8.36 x 33.6      1      cclk on both ports
pac_rf_64x64         fakeregfile_64x64      8.36 x 28.0      2      write lclk, read cclk
===================  =====================  ===============  =====  ======================

The SRAMs are single-port with a registered read. The register files have one
write port with a bit mask and one read port, each with its own clock. The
platform ships no usable simulation model for several of these macros, so the
project has its own behavioral model of each, with the LEF's pin names and
directions. A model ignores a disabled port and holds its read data. The design
never reads and writes one word in the same cycle unless it also forwards the
written value, so the read-during-write result is never used.

4. Data organization
====================

4.1 Index, bank and tag
-----------------------

A handle names one 64-byte line. Its 8-bit index is the XOR of its six bytes.
Index bits 1:0 select the bank and bits 7:2 the set. The tag is handle bits
47:8. Handle bits 7:0 are the index XOR the five upper bytes, so a handle is
recovered from its tag and index.

4.2 Tag RAM
-----------

One tag RAM row holds one set. Way w occupies bits 64w+63 to 64w, with the
valid bit at 64w+63, the tag at 64w+39 to 64w and zeros between. The RAM has no
write mask, so every write replaces the whole row.

4.3 Data RAMs
-------------

Data RAM k of a bank holds bits 128k+127 to 128k of every line of that bank,
at address {set, way}. A line is read from the four data RAMs of one bank in
one cycle, and a fill writes all four in one cycle.

4.4 Primitive queue
-------------------

The queue holds 128 primitives in one register file, an entry for each
primitive. An entry is laid out as below.

=========  ===============================================================
Bits       Field
=========  ===============================================================
15:0       primitive ID
31:16      reference of vertex 0
47:32      reference of vertex 1
63:48      reference of vertex 2
=========  ===============================================================

A reference is 16 bits. Bit 15 is 0 for a hit, with the line location
{bank, set, way} in bits 9:0. Bit 15 is 1 for a miss, with the miss-table
index in bits 5:0. Each lookup writes its own reference field with the write
mask, and vertex 0 also writes the ID. The queue's quarter is entry bits 6:5.

4.5 Pin table and replacement
-----------------------------

Each bank holds a pin table in flip-flops with four bits for each of its 256
lines, one for each quarter of the queue. A lookup that leaves a reference in
quarter q sets bit q of its line. When the head of the queue leaves quarter q,
bit q of every line in all four banks is cleared. The queue tail does not
enter a quarter while the head is still in it, so between 97 and 128 entries
are usable.

Replacement is tree pseudo-LRU with three bits for each set. Bit 0 points to
the pair {0, 1} when 0 and {2, 3} when 1, bit 1 to way 0 or 1, bit 2 to way 2
or 3. A hit or an allocation of way w points the bits on its path away from w.
A victim is found by following the bits, except that a subtree with no
eligible way is never entered. A way is eligible when none of its four pin
bits is set. The exception is rule 3 of section 5.4.

5. Lookup pipeline
==================

5.1 Stages
----------

A lookup is one handle. Lookups enter in primitive order, vertex 0 first, and
reach stage 4 in that same order. The stages are as follows.

=====  =======================================================================
Stage  Work
=====  =======================================================================
1      intake buffer, two primitives, loaded on the accepting edge
2      handle select (replay register first), index fold, tag RAM read issued
3      tag RAM data, way compare, tag row captured
4      handle compare against every live miss entry, then hit, merge, allocate
       or hold; queue write with head bypass of a hit; pin set; pseudo-LRU
       update
5      assembler decides the data RAM read and registers it
6      data RAM read
7      line merge by OR across the banks, output buffer
=====  =======================================================================

The first vertex of a primitive accepted into an empty block is offered on
``attr_valid`` seven cycles after the accepting edge. The limit is eight.

5.2 Stage 4 decision
--------------------

Stage 4 compares the lookup's handle with every live miss entry, including
one allocated in the cycle before, and then takes the first of these outcomes
that applies.

1. It matches an entry whose line has not been written yet. The lookup merges
   and its reference names the entry.
2. Its tag matched in stage 3. The lookup hits and its reference names the
   line. A matching entry whose line has been written takes no new waiter.
3. Otherwise it allocates a free entry and a victim way, rewrites the tag row
   with its own handle at once, and its reference names the new entry.

A lookup is held in stage 4, and compares again in every following cycle,
when vertex 0 finds no queue entry free, when an allocation finds no entry
free under ``miss_limit``, or when an allocation finds no eligible way.

5.3 Issue, squash and replay
----------------------------

The tag row read in stage 2 must not be older than an allocation to the same
set, and lookups must reach stage 4 in order. These rules ensure both.

1. No lookup is issued into stage 2 while the lookup in stage 4 missed its
   tag, or is a vertex 0 that finds no queue entry free. Every allocation
   hold is a tag miss, so no lookup is issued behind any hold. A lookup is
   not issued to a bank whose tag RAM is written in that cycle.
2. In such a cycle, the lookup in stage 3 is moved to the replay register,
   whatever stage 4 then decides. It is therefore never older than an
   allocation in its set, and the late stage-4 decision does not reach the
   stage-3 control.
3. A stage-4 lookup that hit its tag and is not fenced always leaves stage 4
   in that cycle, so the stage-3 lookup behind it moves on.
4. The tag row write of an allocation is registered in stage 4 and made in the
   next cycle. It takes that cycle from the bank's tag RAM.
5. The replay register is issued before the intake buffer, and the intake
   waits while it is full, so order holds.

The lookup after each miss therefore costs two or three cycles. Without rule
1 a squash of one set could let a younger lookup to another set overtake it,
reach stage 4 and hold there on a pinned set, while the head of the queue
waits for the squashed lookup. Nothing would move again.

The tag row and the pin bits used in stage 4 are registered at the end of
stage 3. A pin bit is set one edge after the stage-4 commit, so stage 4 adds
the pin sets of the last two commits to the registered pins of its set.

5.4 Victims
-----------

A miss chooses its victim way when it is allocated, not when its fill
arrives, so a fill never waits for a victim. Later lookups of the old handle
miss, and later lookups of the new handle merge.

1. A line referenced from the queue is pinned and is never a victim.
2. A set with all four ways pinned holds the allocation in stage 4.
3. A held allocation whose primitive has reached the head of the queue ignores
   the pin table, because every older reference has been read. It chooses
   among the ways that the primitive's own earlier vertices do not reference,
   and at most two are excluded. A vertex 0 that finds the queue empty has
   reached the head. Without this rule five lines of one set within one
   quarter deadlock the queue.

6. Miss table
=============

6.1 Entries
-----------

The table has ``MISS_ENTRIES`` entries (38, section 12.1). An entry holds its
handle, its victim way, a state and a count of waiters. Its bank and set
follow from the handle. The states are listed below.

=============  ====================================================================
State          Meaning
=============  ====================================================================
free           not in use
unrequested    allocated, request not yet sent to the link
requested      request sent, line not written
filled         line written into the data RAMs
=============  ====================================================================

An allocation sets the count to 1, each merge adds one, and each read of one
of its references by the assembler takes one away, one cycle after the read.
A filled entry whose count is zero is freed in the next cycle. The free entry
for an allocation is chosen one cycle ahead, and the comparison of live
entries with ``miss_limit`` is registered, so a new limit acts one cycle
later. A filled entry takes no waiters, so an
entry is never freed in a cycle in which a lookup merges into it.

6.2 Requests
------------

The lowest-numbered unrequested entry is chosen one cycle ahead and passed to
the link adapter's request FIFO, one every two cycles at most, and becomes
requested. While lclk is in reset as
seen in cclk, every requested entry returns to unrequested and no request is
passed. Those entries are requested again when the link is out of reset.

6.3 Responses and fills
-----------------------

The collector takes response flits from the response FIFO. A header is
accepted when its tag names a requested entry with the same handle, and its
four data flits are then gathered in a 512-bit fill register. Otherwise the
response is dropped and counted. The fill register is written to the four
data RAMs of its bank, at {set, way}, in a cycle in which the assembler does
not read that bank. The assembler goes first, and the response FIFO and its
credits absorb the wait. The entry becomes filled in the cycle of the write.
While the fill register waits, the collector may take the next header but no
data flit, so that one fill every five cycles is possible.

The head of the queue stops at a reference whose line is not written yet, so
a fill never waits for ever. An lclk reset, as seen in cclk, clears the
collector and the fill register in the same cycle that requested entries
return to unrequested. A write already made counts as filled.

7. Queue and assembler
======================

Vertex 0 of each primitive takes the queue entry at the tail. The tail, the
fence and the stage-4 queue write are kept in the miss table, next to the
stage-4 decision, and the intake writes the queue from the registered
stage-4 result. The head and tail pointers carry a lap bit, because a full
queue holds 128 entries when the head sits at the start of its quarter.

The assembler reads the queue entry after the head in every cycle. The entry
that stage 4 is still writing is taken from a copy of its written fields,
never from the queue. A registered stage-4 hit is bypassed to the read
issue in the cycle in which it is written to the queue. A miss written in
that cycle is read from the entry's fields in the next cycle, which keeps the
queue write out of the probe and release logic. The head and next-entry
snoops compare the assembler's own copy of the writer's entry and vertex,
which equals the queue write's because stage 4 writes in order.

For each vertex in turn, a hit reference gives the line location at once. For
a miss reference the assembler reads the entry's state and location through a
registered probe, which answers two edges after the index and is repeated
after every read, and the line is read once the entry is filled. The probe
of a miss written in the head's own cycle starts one cycle after the write,
so its line is read three cycles after the write at the earliest. The read
decision is registered in the assembler and reaches the four data RAMs of the
bank one cycle later, because the decision and the wire across the bank field
do not fit in one cycle together. Each bank drives its line only in the cycle
after its own read and zeros otherwise, so the four lines are merged by OR.
The line is written into a four-entry ring buffer, and the entry at its read
pointer drives the ``attr_`` ports. A read is issued only when the buffer will have room for
it, counting both reads still in flight, so ``attr_ready`` does not reach the
read path. It moves only the read pointer, never the buffered data. Four
entries keep one line a cycle with two reads in flight.

8. Link adapter
===============

8.1 Request path
----------------

Requests cross from cclk to lclk in a four-entry FIFO in flip-flops with Gray
pointers. On lclk a request is sent when a credit is held, with the current
epoch stamped into its flit (interface section 4). ``ltx_credit`` passes two
registers without reset, as many as the reset synchronizer has, and is counted
from the last of them while lclk is out of reset. A grant in the first cycles
after ``lclk_rst_n`` rises is therefore counted, one cycle after the
synchronized reset ends.

8.2 Response path
-----------------

``lrx_valid`` and ``lrx_flit`` are registered on lclk. The lclk side counts
the flits of each response, so it knows which flit is a header. It drops a
header of another type, and a response with an old epoch, before the FIFO.
Accepted flits are written into the two ``pac_rf_64x64``, side by side as one
64 x 128 FIFO with Gray pointers, and read on cclk.

The lclk side keeps the number of credits held by the link layer. It returns a
credit in each cycle in which that number plus the flits held by the block is
below 64. The flits held are those in the input register and in the FIFO, as
seen through the synchronized read pointer. A dropped flit is freed at once,
and a flushed FIFO frees all its flits, so every credit comes back.

8.3 Crossing reset
------------------

Both FIFOs, their pointers and their synchronizers form one crossing, reset as
a unit in a handshake, so that neither half ever sees the other's Gray pointer
jump while it is running. A half that enters reset stops reading and writing
at once and keeps its pointers until it sees the other half in reset; only
then are they cleared.

1. The cclk half stops at once while cclk is in reset or lclk's reset is seen
   in cclk (``link_reset``). ``req_ready`` and ``rsp_valid`` are low and its
   read stages are emptied.
2. Once the previous acknowledge has dropped, it raises ``crossing_reset``
   towards lclk.
3. The lclk half is in reset while ``lclk_rst_n`` is low or
   ``crossing_reset`` is seen. It clears its pointers only while
   ``crossing_reset`` is seen, and returns that as the acknowledge.
4. When the acknowledge is seen in cclk, the cclk half clears its own
   pointers, holds them for four cycles, and leaves reset once neither cause
   is active. The lclk half leaves reset after it.

The handshake is correct for any reset length while both clocks run. A cclk
flush takes at most about 9 cclk and 4 lclk cycles (12.5 ns). ``rsp_valid``
may drop between the flits of one response, because cclk drains the FIFO
faster than lclk fills it, but no flit of another response comes between
them.

The framing count, the transmit credit count, the count of credits held by the
link layer and the epoch are cleared only by ``lclk_rst_n``, because the link
layer keeps running through a cclk reset. Every registered flit is counted in
the framing, even during a reset. A header of another type is dropped alone.
A response with an old epoch, or whose header arrives while the lclk half is
in reset, is dropped whole. A response whose header arrived before the lclk
half entered reset is dropped to its end, including flits that arrive after
the half leaves reset. The epoch advances when the lclk side first sees a cclk
reset, and is not advanced by an lclk reset. That cclk reset is held towards
lclk (``core_reset``) until the cclk half is clearing, and the lclk half sends
nothing while it sees it. Because ``core_reset`` and ``crossing_reset`` are
synchronized separately, either can be seen first, and no request waiting at
the reset can leave after the epoch has advanced.

9. Resets
=========

9.1 Effect of each reset
------------------------

The RTL has no asynchronous reset, since no ASAP7 scan flip-flop has one. Each
reset port goes through ``pac_reset_sync`` and is used synchronously in its
domain. ``test_mode`` bypasses the synchronizer. A reset of one domain alone
does the following.

=============  ==============================================================================
Reset          Effect
=============  ==============================================================================
cclk_rst_n     clears intake, queue pointers, banks' pin tables and pseudo-LRU, miss table,
               assembler and the export bus's valid output; clears the tag RAMs in a 64-cycle
               sweep that starts in the first cycle out of reset; ``prim_ready`` stays
               low until the sweep has ended (interface 3.1); resets the crossing;
               advances the epoch
lclk_rst_n     clears the link adapter and resets the crossing; requested entries return to
               unrequested; the collector and fill register are cleared
pclk_rst_n     returns the APB registers to their defaults; traffic continues with the
               default configuration
=============  ==============================================================================

9.2 Minimum lengths
-------------------

A reset must last until every half of the crossing that it resets has been
held in reset with stable pointers. Each synchronizer takes up to three cycles
of its own clock.

* cclk: 3 cycles for the reset synchronizer and the crossing handshake of
  section 8.3, at most about 12.5 ns in all. The minimum is set at 16 cclk
  cycles (15.1 ns). A shorter reset only keeps the crossing in reset longer.
* lclk: 3 lclk cycles for the reset synchronizer and 3 cclk cycles for the
  cclk half to see it. The lclk half then stays in reset until the cclk half
  leaves it, so its own pulse needs only to be seen. The minimum is set at 16
  lclk cycles.
* pclk: 3 cycles for the reset synchronizer; the minimum is 4 pclk cycles.

The epoch is two bits and advances at each cclk reset. With the link layer's
longest response time of 2,048 lclk cycles, four cclk resets must not fall
within 2,048 lclk cycles, so the spacing must exceed 683 lclk cycles. It is
set at 1,024 cclk cycles (966 ns) from the end of one reset to the start of the
next.

10. Clocks, modes and test
==========================

10.1 Clocks
-----------

All clocks are created on their own ports.

=======  =========  =====================  ===========================================
Clock    Period     Source                 Registers
=======  =========  =====================  ===========================================
cclk     0.943 ns   core PLL               almost all, and the export stages
lclk     1.000 ns   die-to-die PHY         link TX and RX, FIFO write sides
pclk     10 ns      APB                    APB registers
tclk     10 ns      tester pin             every register in shift, pclk registers in
                                           capture
=======  =========  =====================  ===========================================

10.2 Modes
----------

There are three modes, each with its own constraint file.

=========  ===========  ========  ==========================================================
Mode       test_mode    scan_en   Clocks at the registers
=========  ===========  ========  ==========================================================
func       0            0         cclk, lclk, pclk
shift      1            1         tclk through every root
capture    1            0         one launch and one capture pulse of cclk and of lclk from
                                  the controllers; pclk registers on tclk
=========  ===========  ========  ==========================================================

10.3 Clock controllers
----------------------

Each ``pac_occ`` is an ICG on its fast clock and an ICG on ``tclk``, ORed at
the root. The tclk gate is enabled by ``test_mode`` and ``scan_en``. The fast
gate is always enabled in functional mode. In test mode it is enabled only by
the pulse counter, which runs on the raw fast clock. The counter synchronizes
``scan_en``, waits four cycles after it falls, opens the gate for exactly two
cycles, and stays closed until ``scan_en`` rises again. The first pulse is
therefore the sixth to ninth raw edge after ``scan_en`` falls, depending on
the synchronizer, and the second follows on the next edge. The ICG latches make
both pulses full width. The counter has no reset and returns to idle while
``test_mode`` is 0 or ``scan_en`` is 1. The root OR is the kit cell
``u_root_or`` (an OR2, placed beside the clock pin with the two gates) and the
pclk mux is ``u_mux_cell`` (AO22x2, since the kit
has no two-input clock mux), so the constraints find their pins by name. The controller's delay counts within the 350 ps
insertion limit.

10.4 Port timing
----------------

Every port budget of the interface counts from the mean clock arrival at the
registers of the port's clock, not from the clock pin. Counted from the pin,
the insertion delay would come out of every budget: at the full 350 ps cap
``exp_out_`` would keep 943 - 520 - 30 - 350 = 43 ps for clock to output,
buffer and derate, and every input with a minimum delay of 0 would need about
350 ps of added hold delay. With the mean arrival as reference the insertion
cancels, and what each group can afford is the skew of its registers from
that mean. The placed slack of run 1, divided by the 1.05 late derate, gives
the margins below.

================  ==============  =======================================
Output group      Slack (ps)      Skew it can afford from the mean (ps)
================  ==============  =======================================
``prim_``         264             251
``attr_``         156             148
``exp_out_``      200             190
``ltx_``          323             307
``lrx_``          298             283
================  ==============  =======================================

Inputs keep a hold margin of 3 to 81 ps against the mean before the clock
tree (``lrx_`` 3.1 ps and ``prim_`` 3.4 ps are the least), so hold repair
after the tree adds only a few delay cells at the ports. The neighbours'
constraints must use the same reference.

10.5 Scan
---------

Scan flip-flops are inserted by the project's own odb script, because
OpenROAD's scan_replace fails on ASAP7. It swaps flip-flops for ``SDFH``
cells and stitches 26 chains by placement, each in one domain with at most
600 flip-flops. The test enable of every functional clock gate is
``scan_en``. The controllers' own gates have it tied low, because
``scan_en`` must not open the fast gate during shift. The registers
below are left out of the chains.

==========================================  ===============================================
Registers                                   Reason
==========================================  ===============================================
OCC pulse counters and scan_en              run on the raw fast clocks, which are stopped
synchronizers                               while tclk shifts
reset synchronizer stages                   bypassed by test_mode
==========================================  ===============================================

Within each half strip of a chain, the flip-flops of one clock net (a clock
gate's output or the ungated root) follow each other, so that most shift
paths join two flip-flops of one leaf buffer and need no hold delay (13,024
of 13,761 in runs 8 and 9).

10.6 Clock tree
---------------

The cclk tree is built by the flow's own script. Every clock gate is copied
so that no copy drives more than 24 registers (16 for the export bus's first
gates, whose enable comes from ``exp_in_valid`` with 0.42 ns of budget), and
each copy stands at the centre of its registers. Plain registers are split
into groups of 32, each driven by a leaf buffer at its centre. The gate
copies and the leaf buffers are the leaf drivers, and all of them sit four
levels below a trunk buffer beside the controller, with 4, 4, 4 and 12
children a level from the top down. A copy of 24 registers and a leaf buffer
of 32 have about the same delay, so gated and plain registers arrive
together. The trunk and the top three levels are routed at twice the width
and spacing. lclk and pclk are local and are built by the tree builder below
their roots.

The RAMs' clock pins are taken off the tree before it is built, and each
gets a buffer of its own afterwards, beside the tree driver whose arrival
brings it nearest its target. The data RAMs and the register files are
aimed 50 ps (slow corner) ahead of the mean arrival of their registers:
their inputs come straight from registers and must meet the RAMs' 50 ps
hold time. The tag RAMs are aimed level with their registers, since their
address path is the one that binds. A RAM hangs no higher than four nets
above the registers, since the upper nets drive the long top-level wires
that every register shares.

In shift, tclk enters each tree through its own branch. The lclk and pclk
branches get delay cells at their tclk inputs until the mean arrival of
their registers comes within half a cell's delay of cclk's. Every path
between the domains in shift is timed, and its hold margin then depends on
the skew within the trees, not on the difference between their depths.

The reset ports are asynchronous. Each keeps a bound of its clock's period
(tclk's in the test modes) and has no hold check.

11. Floorplan and power
=======================

The floorplan follows the data flow from west to east.

1. West region: intake, queue RF, assembler, bank select and output buffer,
   beside the ``prim_`` and ``attr_`` pins.
2. Bank field: data RAMs in a north row (banks 0 and 1) and a south row
   (banks 2 and 3). The two banks of a row are interleaved by slice, so that
   channel k holds slice k of both, and the west RAM is mirrored so that both
   pin edges face the channel. The read data and fill data of one slice then
   stay in one column, and the line merge of a slice lies beside it. The
   south row is flipped, so every ``rd_out`` group lies beside the middle
   band.
3. Middle band: the four tag RAMs in one row, never two at one x position,
   with the lookup logic and pin tables. The merged line, 128 bits from each
   channel, runs west to the output buffer.
4. The miss table lies east of the tags in the middle band.
5. Export channel: a north-south channel between the bank field and the link
   region, with the first stage within 30 um of the south edge and the second
   within 30 um of the north edge, and the ``exp_`` pins in bit order.
6. East region: link adapter and response RFs beside the ``ltx_`` and
   ``lrx_`` pins.

The cclk pin is at the middle of the north edge with its controller beside
it, and the lclk pin at the middle of the east edge. Signals use M1 to M7.
M8 and M9 carry only power, with the supply pins on M9 straps and a mesh down
to the M1 rails and the macros' M4 pins.

12. Derived sizes
=================

12.1 Miss entries
-----------------

An entry lives from allocation until its line is written and read. The
190-cycle link round trip is 201.5 cclk cycles. The block adds request issue
and the request crossing (about 6 cycles), the response crossing (about 5),
five flits (5), the fill write (1 to 2) and the read and release (2 to 3),
about 22 cycles in all. An entry therefore lives about 224 cycles, and one
fill every six cycles needs at least 224 / 6 = 37.3, so 38 entries. The
requirements' figure of 32 gives one fill every seven cycles. ``MISS_ENTRIES``
is 38, the floor, because every synthesis gives more than 50,000 cells and
the accepted range is 24 to 48. The bench measures 5.94 cycles a fill with 38
entries.

12.2 Queue depth
----------------

The tail does not enter a quarter of 32 entries that holds the head, so at
least 97 of the 128 entries are usable. In the all-miss case 38 entries cover
about 13 primitives, well within the queue.

12.3 Outline
------------

Starting utilization is the standard-cell area of the scan netlist plus the
macro area, over the core area. The macros take 29,445 um2. The outline is
1.4:1, long east-west, and is recomputed from the first synthesis.
