.. ===========================================================================
.. design_review.rst: findings against the plan and their cover
.. ===========================================================================

==========================
Berwick-PAC Design Review
==========================

1. Scope
========

The plan was reviewed before design work against the requirements alone.
Each finding below is a case that was worked through the plan and failed.
Severity is serious where the case loses data, order or progress, or misses a
stated target, and minor otherwise. The last column names the bench run,
model or flow run that covers the case, and says so where that does not exist
yet.

2. Findings on the plan
=======================

The findings of the first review are listed below.

=====  =========================================  ========  ==============================================  ==========================================
Ref    Failing case                               Severity  Fix                                             Cover
=====  =========================================  ========  ==============================================  ==========================================
R1     five lines of one set within one queue     serious   a held allocation whose primitive is at the     bench ``test=sets``; lookup model;
       quarter pin all four ways; the head waits            head ignores the pins and avoids only its own   random runs
       at the fifth and the quarter never clears            earlier vertices' ways (spec 5.4, rule 3)
R2     a lookup one behind an allocation reads    serious   a stage-3 lookup behind a stage-4               bench ``test=sets``; lookup model
       the old tag row, hits the victim or                  tag miss is replayed from stage 2, so no row
       restores it in a full-row write                      it uses predates an allocation (spec 5.3)
R3     a handle compare before stage 4 misses     serious   compare in stage 4 against the live entries,    bench ``test=merge`` and ``test=stress``;
       an allocation or keeps a match on an                 every cycle while held; a filled entry takes    lookup model
       entry released meanwhile                             no waiters (spec 5.2, 6.1)
R4     fills written flit by flit block line      serious   the four data flits are gathered and written    bench ``test=stress``; ``workload``
       reads; line rate falls to about 67%                  in one cycle, reads first (spec 6.3)            mixed line rate
R5     32 miss entries cover one fill per seven   serious   floor derived from the entry lifetime (38);     bench ``workload``,
       cycles, not six                                      ``MISS_ENTRIES`` is 38 (spec 12.1)              ``miss_fill_interval_cycles``
R6     an epoch cleared by lclk reset repeats     serious   epoch held on lclk, advanced by each cclk       bench ``test=core_reset``; link model
       and lets old responses fill new lines                reset; lclk reset is a link reset; reset
                                                            spacing given (spec 8.3, 9.2)
R7     a lone reset clears one half of a          serious   each crossing reset as a unit, the lclk half    bench ``test=link_reset`` and
       crossing; old pointers read old flits                held until the cclk half has left reset         ``test=reset_sweep``; link model
                                                            (spec 8.3)
R8     the four 512-bit read buses do not fit     serious   banks of a row interleaved by slice, idle       global route of each placement
       the middle band                                      banks drive zeros and the lines merge by OR     (runs 3 and 6)
                                                            beside each channel, so one 512-bit bus runs
                                                            west (spec 7, 11)
R9     OCC counters and scan_en synchronizers     minor     left out of the chains and listed (spec 10.5)   scan shift simulation, 26 chains, passes
       cannot shift on tclk                                                                                 on run 7's placed netlist
R10    cclk insertion is tight from a north-edge  minor     pin at the middle of the north edge, trunk on   clock report: 517.6 ps at slow in run 7,
       pin                                                  M5 to M7 (spec 11)                              still open (signoff/pending)
R11    cell area may be nearer 7,500 um2,         minor     outline recomputed from the first synthesis     utilization check on the first floorplan
       shrinking the middle band                            (spec 12.3)
=====  =========================================  ========  ==============================================  ==========================================

3. Findings of the second review
================================

The cases below came from a second reading of the plan. Each was checked on
the design as it stands.

=====  =========================================  ========  ==============================================  ==========================================
Ref    Failing case                               Severity  Fix                                             Cover
=====  =========================================  ========  ==============================================  ==========================================
S1     a squash of one set lets a younger lookup  serious   no lookup is issued while stage 4 holds a tag   bench ``test=sets``; lookup model
       to another set overtake it and hold on a             miss, so lookups reach stage 4 in order
       pinned set while the head waits for the              (spec 5.3, rule 1)
       squashed one
S2     a cclk reset alone clears framing and      serious   framing, credit counts and epoch are cleared    bench ``test=core_reset``; link model
       credits that the running link layer                  only by lclk reset; flits during a cclk reset
       still relies on                                      are dropped with their credits (spec 8.3)
S3     an lclk reset re-requests a line already   serious   the fill register and flit count are cleared    bench ``test=link_reset``; link model
       held in the fill register; the second                in the cycle in which requested entries return
       response fills a reallocated entry                   to unrequested (spec 6.3)
S4     port delays taken from the clock port      serious   port budgets count from the mean clock arrival  early sign-off ``sdc`` check passes; the
       leave no room for the 350 ps insertion               at the registers, as the limits state (spec     full ``clocks`` and ``slack`` checks wait
                                                            10.4)                                           for a routed layout (not run yet)
=====  =========================================  ========  ==============================================  ==========================================

4. Findings of the protocol models
==================================

The two protocol models were first run on the specification as written. The
cases below failed there, and the specification was changed before the RTL
was accepted. The models' document gives the traces.

=====  =========================================  ========  ==============================================  ==========================================
Ref    Failing case                               Severity  Fix                                             Cover
=====  =========================================  ========  ==============================================  ==========================================
M1     vertex 0 held for a full queue after a     serious   no issue behind a vertex 0 that finds no queue  lookup model; bench case
       hit lets the next primitive's vertex 0               entry free (spec 5.3, rule 1)                   ``lookup_queue_fence_order`` (not built
       reach stage 4 first                                                                                  yet)
M2     a crossing half clears its pointers while  serious   a half keeps its pointers until it sees the     link model; bench ``test=core_reset``
       the other runs; an old request is sent               other half in reset (spec 8.3)                  and ``test=link_reset``
       again or a stale flit fills a line
M3     data flits of a response whose header      serious   such a response is dropped to its end, also     link model; bench case
       came before a crossing reset are taken               after the reset (spec 8.3)                      ``link_cclk_reset_mid_response`` (not
       as headers after it                                                                                  built yet)
M4     the head override never applies to a       serious   a vertex 0 that finds the queue empty has       lookup model; bench case
       vertex 0 with the queue empty; the head              reached the head (spec 5.4, rule 3)             ``lookup_head_override_vertex0`` (not
       sits in a pinned quarter for ever                                                                    built yet)
=====  =========================================  ========  ==============================================  ==========================================

5. Findings of the implementation
=================================

The cases below came from the flow runs and their sign-off, not from the
plan. Each row names the run that showed it and the one that covers the fix.

=====  =========================================  ========  ==============================================  ==========================================
Ref    Failing case                               Severity  Fix                                             Cover
=====  =========================================  ========  ==============================================  ==========================================
I1     RAMs clocked about 100 ps after their      serious   RAM clock buffers hung by arrival, data RAMs    run 8: 2,512 hold buffers, detailed route
       registers and chains that mix clock                  and register files 100 ps early; chains kept    clean in 52 minutes
       nets take 12,101 hold buffers; the                   within a clock net (spec 10.5, 10.6)
       detailed route does not converge
I2     the reset ports keep a hold check          minor     set_false_path -hold on the reset ports, which  run 9 after the tree: no hold miss from
       against the ideal edge: 370 ps of                    keep their bound (spec 10.6)                    a reset port
       delay on an asynchronous path
I3     in shift, tclk runs through all three      serious   lclk and pclk tclk branches lengthened to       run 10 signed off: -43.1 ps on 13
       trees; crossings and APB outputs miss                cclk's mean arrival, then hold repaired in      synchronizer inputs, ``ltx_`` -4.2 ps (run
       hold by up to 274 ps                                 shift and capture (``flow/hold_modes.tcl``)     9: -101.2); run 13 signed off: -48.2 ps at
                                                                                                            FF, -29.7 ps at SS on 18 synchronizer
                                                                                                            inputs, ``ltx_`` -9.5 ps; ECO round in
                                                                                                            shift on the extracted wires
                                                                                                            (``r13_tree_repeaters.rst`` section 8);
                                                                                                            open
I4     placement estimates miss long nets'        serious   setup and hold repaired on global-route         run 9: -186.6 ps signed off; run 10:
       detours: +10 ps estimated, -271 ps                   parasitics before the detailed route; signal    -140.3 ps; calibration applied from run
       extracted on the line read path                      wire capacitance of 0.206 fF/um proposed        11; run 13: -0.007 ps on global routes,
                                                            (``r09_wire_correlation.rst``)                  -80.5 ps on 122 endpoints signed off; the
                                                                                                            ECO round repairs on the extracted wires
                                                                                                            (run 13: +0.1 ps before its reroute); open
I5     one tie cell of each kind for the          serious   one tie cell per load at the global stage       run 10 signed off: no tie or constant
       design (459 loads) and nets that                     (458 low, 130 high); constant nets repaired     net over a limit, capacitance and tclk's
       test_mode holds constant break slew                  at placement with case analysis lifted          buffer pass; closed
I6     routed cclk skew 362.7 ps and insertion    serious   cclk tree built by script: gate copies of 24,   run 10 routed: skew 161.1 ps, insertion
       622.2 ps (run 8); run 9's tree buffers               leaf buffers of 32, four levels by bisection    459.1 ps at SS, clock slew 152.6 ps; run
       the port net and balances a separate                 (spec 10.6; ``r10_cclk_tree.rst``)              13 routed (top-level repeaters, four-pass
       gate tree with 187 ps of delay buffers                                                               RAM hanging): skew 134.8 ps (registers
                                                                                                            alone 64.4 ps), insertion 379.4 ps at SS,
                                                                                                            clock slew 70.7 ps at 13 pins; open
I7     the clock trunk rule at twice the width    serious   the rule doubles the spacing only               run 10's second route: 0 violations
       leaves 198 Rect Only violations that the                                                             after six passes; closed
       detailed router cannot clear (run 10)
I8     the tree built by script starts at the     serious   a buffer on the cclk port net ahead of the      runs 11 to 13; run 13 signed off: the tree
       controller's root gate, so the cclk port             controller                                      from each port and the input buffers pass;
       drives the controller's 6 registers with                                                             closed
       no buffer (run 10 sign-off)
I9     run 10 signed off: 95 endpoints to         serious   only a hit is bypassed from the queue write to  bench 12 of 12 at 7 cycles' hit latency
       -140.3 ps from ``queue_write`` through               the read issue; a miss written in the head's    and 100% hit throughput; run 13 signed
       the head bypass, the probe compare and               own cycle is probed from the next cycle; the    off: no failing endpoint at
       the issue logic to ``release_valid``                 snoops compare the writer copy (spec 5.1, 7)    ``release_valid``; 6 of its 122 setup
                                                                                                            misses start at ``queue_write`` (to
                                                                                                            ``head_fields`` and ``queue_read_entry``),
                                                                                                            all but one of the rest in the miss
                                                                                                            table; open under I4
=====  =========================================  ========  ==============================================  ==========================================

6. Findings of the mutation check
=================================

The sign-off mutation check (draw of 30 mutants over the design and 20 over
its control logic) leaves the two mutants below alive at commit ``b189e4e``.
Both were applied by hand to a copy of the RTL and driven with directed
probes at the ports. Neither can be told apart from the design at its ports
under the interface's clocking and timing rules, so no test was added and the
weakness is listed instead. The bench alone catches 26 of 30 of the first
draw, exactly the bar that binds at a release.

=====  =========================================  ==============================================  ==========================================
Ref    Mutant                                     Effect at the ports                             Why the bench cannot catch it
=====  =========================================  ==============================================  ==========================================
V1     ``config_toggle_seen`` inverted in the     the cclk copy of CONFIG is loaded every cycle   the interface sets only an upper bound of
       configuration crossing to cclk             rather than after the synchronized toggle, so   8 cclk cycles (Registers section); both
                                                  a new ``miss_limit`` acts 3 cclk edges after    meet it, with equal values in equal order;
                                                  the write instead of 5                          the real hazard, a multi-bit value sampled
                                                                                                  while it changes, needs a delayed model
V2     ``snap_ack`` follows the request during    a counter snapshot requested while cclk is in   the same synchronizer carries
       a cclk reset                               reset is acknowledged without being loaded      ``core_reset`` to pclk, which stays high for
                                                                                                  at least 80 cclk cycles, so the read ends in
                                                                                                  an error either way, and every later read
                                                                                                  loads a new snapshot first; only a pclk
                                                                                                  below about 13 MHz, which the interface
                                                                                                  rules out, shows it
=====  =========================================  ==============================================  ==========================================

The probes also found that the bench does not check the 8-cycle bound on a
new ``miss_limit``: raising the limit is never timed, and a lowered limit is
checked only once the block is idle, so a crossing of 100 cycles would pass.
The interface gives no bound from an allocation to its request flit, so the
bound can be checked from the ports only with a margin taken from the RTL.
This weakness is open.

7. Review of the queue-write change
===================================

The change of row I9 was reviewed before it was built by a reviewer new to
the design, with the requirements, the specification and the change. The
review worked seven cases cycle by cycle on the RTL before and after the
change: a hit and a miss written in the cycle the head reaches its vertex, a
write to another entry, a merge into an entry filled in the same or the next
cycle, writes across the last vertex and around the queue, reset with a
write in the first cycle after it, and a full queue with ``attr_ready``
toggling. A side-by-side simulation of the old and new assembler on the same
input (directed cases and 6 x 20,000 random lines for each of two seeds)
gave the same lines and releases in the same order, with misses at most one
cycle later. The bench passed 12 of 12 on both with the same figures, and
the four-state reset check passed on the change. The findings follow.

=====  ===========  ==============================================  ==========================================
Ref    Severity     Finding                                         Action
=====  ===========  ==============================================  ==========================================
Q1     should fix   section 7 of the specification still said that  sections 5.1 and 7 changed with the RTL
                    every stage-4 result is bypassed to the read
                    issue
Q2     should fix   the gain was measured in synthesis without      run 12: -14.6 ps after the tree and -1.2 ps
                    wires; ``line_read``, ``head_fields`` and       on global routes (run 11: -68.6 and -8.0);
                    ``head_entry`` are still reached from           routed figures open; the change takes
                    ``queue_write``, and ``queue_write_reference``  ``release_valid``, ``release_index`` and
                    lies in the miss table                          ``probe_index`` off ``queue_write`` only
Q3     note         ``probe_ready`` and ``probe_active`` are still  not taken; a one-line change clearing
                    reached from ``queue_write`` through ``issue``  ``probe_ready`` on a miss issue only would
                                                                    remove them, and was checked only in the
                                                                    side-by-side simulation
Q4     note         ``queue_write_entry`` now feeds only the        none
                    assertion, so synthesis leaves the input
                    unused in the assembler
Q5     note         a miss written in the head's own cycle is read  none; the entry lifetime of spec 12.1
                    one cycle later, with no change in any bench    still holds
                    figure
=====  ===========  ==============================================  ==========================================

The review confirmed the two claims the change rests on. ``probe_ready`` is
0 whenever the head reaches a new vertex, and stage 4 writes the queue in
order, so the writer copy equals the queue write. A deliberately broken
write order in a copy of the miss table stopped the bench at the new
assertion.
