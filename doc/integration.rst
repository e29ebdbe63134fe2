.. ===========================================================================
.. integration.rst: integration notes of berwick_pac for the chip
.. ===========================================================================

===============================
Berwick-PAC Integration Notes
===============================

1. Design
=========

Berwick-PAC (level ``berwick_pac``) is the remote primitive attribute cache of
one raster engine. Each graphics die holds four copies, one for each raster
engine. The block is a flat ASAP7 hard macro with 73,927 placed cells and 23
SRAM macros, clocked by cclk at 1.06 GHz, lclk at 1.0 GHz, pclk at 100 MHz
and, in test, tclk at 100 MHz.

Every figure below comes from the routed database of run 13, signed off by
``make signoff`` at commit ``52b1650`` and released as release 1.1
(section 10), unless another run is named. The views are written by
``make handoff`` into the ``handoff`` folder of the flow folder that ``FLOW``
names, and are not kept in the repository. They are listed below.

========================================  ===================================================
File                                      Content
========================================  ===================================================
``berwick_pac.gds``                       layout, standard cells and macros included
``berwick_pac.lef``                       abstract: outline, pins, obstructions
``berwick_pac_pins.csv``                  every signal pin with side, layer and centre in um
``berwick_pac.v``                         routed netlist
``berwick_pac_pg.v``                      routed netlist with supply connections
``berwick_pac.spef``                      extracted parasitics, for SS, TT and FF alike
``berwick_pac_MODE.sdc``                  constraints of func, shift and capture
``berwick_pac_MODE_CORNER.lib``           timing model of each mode at ss, tt and ff
``berwick_pac_MODE_CORNER.latency.csv``   clock arrival at the registers of each port group
``MANIFEST``                              source flow folder, commit and checksums
========================================  ===================================================

The kit's extraction rules have a single corner, so one SPEF file serves SS,
TT and FF, and each corner differs only in its cell delays.

2. Outline, orientation and pins
================================

2.1 Outline
-----------

The die is 342.36 x 245.97 um (84,211 um2), long east-west, with the core
inset by 2.16 um on every side. The block must be placed in R0. The pin
orders hold for that orientation only, and a mirrored copy puts the raster
and link pins, or the export bus's input and output, on the wrong edges.

2.2 Signal pins
---------------

Every signal pin is a 0.024 x 0.240 um rectangle at the die edge, on M4 at
the west and east edges and on M5 at the north and south edges. The groups
are placed as below, with offsets measured from the south-west corner of the
die along the edge (y on west and east, x on north and south).

============================  =======  =====  =====  ====================
Group                         Side     Layer  Pins   Offsets (um)
============================  =======  =====  =====  ====================
``prim_``                     west     M4     162    125.340 to 241.260
``attr_``                     west     M4     532    4.236 to 106.188
``ltx_``                      east     M4     130    127.404 to 238.860
``lrx_``                      east     M4     130    4.572 to 116.028
``lclk``, ``lclk_rst_n``      east     M4     2      122.988, 121.068
``exp_in_``                   south    M5     513    243.036 to 292.188
``exp_out_``                  north    M5     513    243.036 to 292.188
``apb_``                      north    M5     81     126.156 to 164.556
``pclk``, ``tclk``, straps    north    M5     7      165.036 to 173.100
``cclk``                      north    M5     1      171.180
``scan_in``, ``scan_out``     north    M5     52     175.644 to 224.604
============================  =======  =====  =====  ====================

Bit i of ``exp_in_data`` and of ``exp_out_data`` lie at the same x, so the
export bus passes straight through the block. The pin orders for the raster,
link and export-bus neighbours and for the control pins are kept in ``pins/``
(one CSV file per neighbour, columns ``order``, ``pin``, ``side``, ``layer``
and ``offset_um``). The floorplan places the pins from them, and
``scripts/check_lef.tcl`` holds the abstract to them.

2.3 Supplies and obstructions
-----------------------------

VDD and VSS are 16 straps each on M9, 1.6 um wide on a 21.6 um pitch, from
y = 2.151 um to y = 243.819 um. The chip's grid connects to them on M9. The
abstract obstructs M1 to M7 over the whole die except a spacing halo around
each signal pin, M8 over the whole die, and M9 between the supply straps, so
that the chip's straps can land anywhere along them. Signals of the chip must
not cross the block on any layer.

3. Clocks
=========

3.1 Clocks and insertion delay
------------------------------

Each clock enters on its own pin. cclk and lclk pass through their clock
controller (``u_cclk_occ``, ``u_lclk_occ``) at the root of the tree, and
pclk through a mux with tclk. The insertion delay below is the model's clock
tree path in func mode, from the pin to the earliest and the latest register
or macro clock pin. The earliest includes the RAMs, which are clocked ahead
of their registers on purpose.

The figures are listed below.

=======  ===========================  ===========================  ===========================
Clock    SS earliest / latest (ps)    TT earliest / latest (ps)    FF earliest / latest (ps)
=======  ===========================  ===========================  ===========================
cclk     17 / 380                     14 / 312                     12 / 277
lclk     59 / 161                     50 / 122                     46 / 102
pclk     83 / 101                     59 / 76                      47 / 62
=======  ===========================  ===========================  ===========================

The latest figure is taken over the rising and falling clock edges. The
earliest cclk figure is the clock controller's own registers behind the
input buffer at the port. Of the other sinks, the RAM clock pins arrive
from 244.6 ps and the registers from 315.0 ps at SS, because the data RAMs
are clocked ahead of their registers on purpose. The block's own clock
report, which keeps the constraints' driving cell on the pin, reads
379.4 ps for the latest cclk arrival at SS, as the model does.

The target of 350 ps for insertion is met by lclk and pclk, not by cclk
(section 9).

3.2 Latency per port group
--------------------------

Every port budget counts from the mean clock arrival at the registers of the
port's clock, not from the clock pin. In the hand-off constraints this
reference is the register nearest the mean arrival, named in each mode file.
To balance the chip's tree, a neighbour's registers should see the clock at
the same latency as the block's port registers. The table gives the latest
clock arrival at the registers that launch or capture the worst path of each
port, in func mode at SS (``berwick_pac_func_ss.latency.csv``).

======================  =====  =========  ===============================
Group                   Clock  Registers  Latency min / mean / max (ps)
======================  =====  =========  ===============================
``prim_`` inputs        cclk   348        304 / 358 / 367
``prim_ready``          cclk   1          353
``attr_ready``          cclk   6          322 / 327 / 328
``attr_`` outputs       cclk   3          322 / 326 / 328
``exp_in_``             cclk   545        291 / 328 / 345
``exp_out_``            cclk   513        317 / 334 / 341
``ltx_`` outputs        lclk   57         124 / 125 / 152
``lrx_`` inputs         lclk   129        149 / 152 / 159
``apb_`` inputs         pclk   46         93 / 98 / 105
``apb_`` outputs        pclk   34         93 / 97 / 105
======================  =====  =========  ===============================

Only three registers launch the worst paths of the ``attr_`` outputs,
because each output's worst path starts at the output ring's read pointer.
The files for the other modes and corners give the same figures for shift,
capture, TT and FF.

4. Resets
=========

The three resets are active low, asynchronous at their ports and
synchronized inside the block into their own domains. Their minimum lengths
are given in the interface document, section 2, and derived in the
specification, section 9.2.

=============  =======  ==================  ==========================================
Port           Domain   Minimum length      Also required
=============  =======  ==================  ==========================================
cclk_rst_n     cclk     16 cclk cycles      at least 1,024 cclk cycles from the end
                                            of one cclk reset to the start of the next
lclk_rst_n     lclk     16 lclk cycles      the link layer is reset with it
pclk_rst_n     pclk     4 pclk cycles
=============  =======  ==================  ==========================================

All three clocks must run while their reset is asserted. A reset of one
domain alone acts at the ports as below (specification, section 9.1, and
interface document, sections 6.3 and 6.4).

=============  ==============================================================================
Reset          Effect at the ports
=============  ==============================================================================
cclk_rst_n     ``prim_ready`` is low during the reset and for 65 cycles after it, while the
               tag RAMs are cleared. The link stays up: requests waiting in the block are
               discarded, arriving flits are dropped with their credits returned, the
               transmit credit count is kept, and the epoch advances.
lclk_rst_n     a link reset: the link layer must discard every request and response in
               flight. Misses whose lines were not yet written are requested again once the
               link is out of reset. Cached lines are kept.
pclk_rst_n     the APB registers return to their defaults. Traffic continues with the
               default configuration.
=============  ==============================================================================

5. Modes and test
=================

The block has three modes, set by two straps.

=========  ===========  ========  ==========================================================
Mode       test_mode    scan_en   Clocks at the registers
=========  ===========  ========  ==========================================================
func       0            0         cclk, lclk, pclk. tclk may be stopped.
shift      1            1         tclk through every root
capture    1            0         one launch and one capture pulse of cclk and of lclk from
                                  the controllers, pclk registers on tclk
=========  ===========  ========  ==========================================================

The block has 26 scan chains, each within one clock domain and at most 600
flip-flops long (53 to 562 in run 13), on ``scan_in[25:0]`` and
``scan_out[25:0]``. A full shift takes 818 tclk cycles (run 13). The
OCC pulse counters, the ``scan_en`` synchronizers and the reset synchronizer
stages are not scanned.

Each clock controller is an ICG on its fast clock and one on tclk, ORed at
the root. The chip controls them only through ``test_mode`` and ``scan_en``.
With ``test_mode`` high, the controller waits four cycles of its raw clock
after ``scan_en`` falls and then passes exactly two full-width pulses. The
first pulse is the sixth to ninth raw edge after ``scan_en`` falls, and the
second follows on the next edge. The fast clocks must therefore run during
capture. ``scan_en`` must rise again before the next shift.

6. Constraints
==============

The hand-off constraint files ``berwick_pac_func.sdc``,
``berwick_pac_shift.sdc`` and ``berwick_pac_capture.sdc`` are the mode files
of ``constraints/`` with their sourced files written in place, and with each
clock's budget reference written as the register pin that was picked on this
layout. Times are in ps. Port budgets are listed below.

==========================  ==========  ================  =================
Group                       Clock       Input max / min   Output max / min
==========================  ==========  ================  =================
``prim_``                   cclk        425 / 0           425 / 0
``attr_``                   cclk        470 / 0           470 / 0
``exp_in_``, ``exp_out_``   cclk        520 / 0           520 / 0
``ltx_``, ``lrx_``          lclk        400 / 0           400 / 0
``apb_``                    pclk        5000 / 0          5000 / 0
``scan_``                   cclk        300 / 0           300 / 0
==========================  ==========  ================  =================

In shift, every port is referred to tclk with 2,000 ps, and in capture the
APB ports are referred to tclk. The exceptions and their reasons are below.
Each file carries the same reason beside each exception.

=========  ===================================================  ==========================================
Mode       Exception                                            Reason
=========  ===================================================  ==========================================
all        case analysis of ``test_mode`` and ``scan_en``       the straps are held for the mode
func       ``tclk`` held at 0                                   tclk may be stopped in functional mode
shift      ``cclk``, ``lclk`` and ``pclk`` held at 0            the functional clocks are stopped while
                                                                tclk shifts through every root
capture    ``pclk`` held at 0                                   the APB registers capture on tclk
                                                                through the clock mux
all        max delay of the clock period (tclk's in test) from  the resets are asynchronous and go only
           each reset port, clock latency ignored               into their synchronizers (in test, the
                                                                tester changes them only at tclk's pace)
all        no hold check from the reset ports                   a reset edge has no fixed relation to
                                                                the clock edges
func,      max delay of the faster period between cclk, lclk    every crossing goes through a synchronizer
capture    and pclk (tclk in capture), latency ignored, and     or a Gray-pointer FIFO
           no hold check across them
=========  ===================================================  ==========================================

7. Power and IR drop
====================

On the testbench's sustained workload, run 13 draws 186.3 mW, of which
155.0 mW is in the RAMs and 11.0 mW in the clock trees. The RAM figures rest
on the specification's estimates per macro, so the total is an estimate.
The worst static drop is 2.86% of the 0.7 V supply (20.0 mV), against the
specification's limit of 3% per rail for the block.

The drops of the die grid and the block's own grid add. The block therefore
takes 2.86% of the supply out of the die-level static budget, and the die
grid must bring each copy's M9 straps within the die budget less 2.86%. Each
copy draws 186.3 mW / 0.7 V = 266 mA, so the four copies draw 1.06 A from
the die grid.

8. Timing model
===============

The Liberty models are written by OpenSTA's ``write_timing_model`` from the
routed database with its extracted parasitics, one file for each mode (func,
shift, capture) and corner (ss, tt, ff). Each is written in a session with
only its own corner's libraries loaded, from the mode's constraints without
input drivers, port delays or loads. Arcs start at the ports with an ideal
edge. The model holds, for each port and clock:

* setup and hold of each input against the clock pin,
* clock to output, as a table in the load on the output, read at the chip's
  load plus the block's own net load,
* the clock tree path from each clock pin, earliest and latest.

The model leaves out the following:

* On-chip variation. The chip applies its own derates to the model's arcs.
* The earliest output change. Clock-to-output gives the latest arrival at
  the corner, so hold at the chip level is checked against it.
* Corners of the SRAM and register file macros. Their views are typical only
  and serve every corner, so every arc through a macro is an estimate.

``make handoff_checks`` compares each model with the routed block at the same
mode and corner (``scripts/check_model.tcl``). For six ports of each group,
input setup and hold and clock to output of every clock are timed on the
block without derate or uncertainty and must agree with the model within
2 ps. On run 13, in each of the three modes and at each of SS, TT and FF,
64 arcs of 48 ports agreed, within 1.13 ps at SS, 1.00 ps at TT and 0.85 ps
at FF (the worst ``apb_prdata[19]`` against pclk, or tclk in test).
``scripts/check_lef.tcl`` found all 2,122 signal pins of the abstract on the
side, layer and offset of their pin orders, the supplies on M9 and M1 to M7
obstructed clear of the pins.

9. Not signed off
=================

Run 13 is not signed off. ``make signoff`` at ``52b1650`` gave SIGNOFF
FAIL, with 24 checks passing and crossings, slack, clocks and electrical
failing. Crossings failed only on the entry for the lclk and pclk scan
outputs, which named run 10's chain ends; with the entry renewed at
``152ec33``, ``signoff run --only crossings`` on run 13 passed. The misses
are below, with run 10's figures beside them.

=================================  ==================================  ==================================
Check                              Run 13                              Run 10
=================================  ==================================  ==================================
Setup, SS                          -80.5 ps in func and capture,       -140.3 ps, 783 endpoints
                                   122 endpoints
``attr_data`` output setup, SS     met                                 -4.9 ps, 8 endpoints
Hold, FF                           -6.3 ps in func and capture,        -18.4 ps, 2 endpoints;
                                   7 endpoints; -48.2 ps in shift      -43.1 ps in shift
``ltx_`` output hold, shift, FF    -9.5 ps, 20 endpoints               -4.2 ps, 8 endpoints
Clock slew, TT                     70.7 ps against 60 ps at 13 of      152.6 ps at 937 pins
                                   13,805 clock pins
Slew, SS                           83 pins over, worst 0.379 ns        286 pins over, worst 0.423 ns
Capacitance                        1 pin, 23.51 fF against 23.04 fF    met
cclk skew                          134.8 ps at SS against 80 ps        161.1 ps
cclk insertion                     379.4 ps at SS against 350 ps       459.1 ps
=================================  ==================================  ==================================

The input buffers on every clock port, which cclk lacked in run 10, pass in
run 13. The model reproduces the misses at the ports. In particular, the
chip must balance cclk against the block's insertion of section 3.1 and not
against the 350 ps target. The shift hold misses lie between the lclk and
cclk domains inside the block and do not reach the ports other than the
``ltx_`` outputs.

A later sign-off, of run 13 with its ECO round (``make signoff
FLOW=build/flow13e 'ECO_MODES=func shift'`` at ``8d568a7``), is not the
release's database. It gave SIGNOFF FAIL with 25 checks passing: hold in
every mode and corner (worst +0.7 ps), the ``ltx_`` output hold and
capacitance pass there; setup at SS misses by 47.3 ps at 19 endpoints,
clock slew at TT reads 102.8 ps at 13 pins and signal slew 0.520 ns at 40
pins at SS; cclk skew is 136.3 ps and insertion 382.2 ps at SS, tclk in
shift 151.2 and 420.8 ps. Power (186.3 mW) and IR drop (2.86%) are as in
run 13. The round moves no port or pin; its clock
insertion differs from run 13's by under 3 ps at each corner. The run's
record gives the causes of the three worse figures.

The first ``make signoff`` from a clean checkout, run 14 at ``9210b2e``,
built run 13's design again with the ECO round by default and with
resistance-aware layers in the round's global route. It gave SIGNOFF FAIL
with 25 checks passing: setup at SS misses by 154.8 ps at 58 endpoints,
the ``ltx_`` outputs in shift miss hold by up to 3.8 ps at FF (9
endpoints), signal slew reads 0.887 ns at 120 pins at SS and clock slew
67.6 ps at 15 pins at TT; cclk skew is 140.4 ps and insertion 387.2 ps at
SS, tclk in shift 150.3 and 420.8 ps. Power and IR drop are as in run 13.
It is not released, and the round runs without those layers again from
``7727558``.

From ``09cbd04`` a swap stage follows the ECO round: cells change only
their threshold-voltage flavour, which keeps every outline, pin and wire,
so the pins, the LEF abstract and the port positions are unchanged by it.
On run 14's routed database with the round of ``7727558`` it brought setup
at SS to +7.1 ps and hold at FF to +3.5 ps in every mode, the ``ltx_``
outputs included (a sign-off of slack, electrical and clocks only, at
``2b9b964``); signal slew still reads 0.845 ns at 122 pins. That database
is not released, and no whole sign-off of it has ended.

10. Release
===========

Release 1.1 is the commit that the README names, which builds run 13's
routed database, and is not signed off. Its flow scripts up to the
detailed route are those of commit ``52b1650``, whose ``make signoff`` gave
the figures above; the later commits change the ECO round, which the
default settings leave out, the crossing entry and the documents. ``make
signoff`` at the release commit, with its default settings (8 threads up
to the clock tree, 10 for the route, no ECO round), runs the scripts that
built run 13 and writes the views again. A rebuild of run 13 from a clean
checkout gave the same reports as run 13 from synthesis to the repair on
global routes. Its detailed route departs from run 13's by two wires in
track assignment, so the figures of a rebuild will differ a little; that
route and its sign-off had not ended when this release was made. From
``9210b2e`` on, the default settings run the ECO round; at the release
commit they do not. Release 1.0 (commit ``e020f0b``, run 10) is superseded.
