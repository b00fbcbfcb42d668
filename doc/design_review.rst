Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each finding below came with a
failing case, and the plan was fixed before the RTL was written. A second set
of cases, found by reading the plan and the requirements, is listed as S1 to
S5. Bench runs are named as in ``designs/txeq.json`` (``test=NAME``).

================================================== ======== ============================================ =====================================
Failing case                                       Severity Fix                                          Covered by
================================================== ======== ============================================ =====================================
R1. A tone at bin 1 with unity weights enters the  serious  Reorder into bit-reversed order in front of  bench ``tones`` (bins 1, 5, 15),
inverse pipeline as indices 2 and 3 and leaves at           the inverse pipeline, which is decimation in  transform unit tests
the wrong frequency, because bins leave the                 time and gives natural order
equalizer in image-pair order
R2. A full sample bus has no idle beat, so a       serious  The cost is stated (47 beats, three frame     bench ``loadcost``; throughput from
weight load (2,944 bits, 46 beats) takes three              slots) and loads are packed densely           the frames-only ``workload``
frame slots and their output is lost
R3. Per-bin LMS grows responses past the 9 taps    serious  Each epoch holds every response to 9 taps     model window study and its test,
that an 8-sample overlap holds, and the tail                (window constraint)                           bench ``adapt`` over several epochs
wraps into the kept samples
R4. Word 0 carries DC and Nyquist, and a complex   minor    Word 0 holds two real gains and two real      bench ``tones`` (DC-only and
multiply couples them (Y0 = pX0 - qX16)                     image gains, with its own case in the         Nyquist-only frames with unequal
                                                            equalizer and the gradient                    gains), equalizer unit test
R5. A page taken at the frame builder flips in     serious  The page is a tag carried with each frame;    bench ``pageswap`` (swap at each of
the middle of an earlier frame's weight reads               ``wt_page_act`` changes when the last         the 16 offsets in a frame)
                                                            old-page frame leaves the equalizer
R6. A DAC reset alone clears only the read         serious  Each FIFO clears as a whole through a clear   bench ``reset_core``, ``reset_dac``,
pointer, and old entries are replayed with                  request and acknowledge in each direction     ``reset_mon``; FIFO unit test
``dac_valid`` high
R7. A clock that starts after its reset is         serious  Resets are held for four edges of a running   bench ``clocks`` (late DAC clock,
released leaves pointers unknown; a stopped                 clock; the far side's reset is synchronized   stopped DAC clock, stopped
``mon_clk`` hangs the epoch                                 in each FIFO side; the capture has a timeout  ``mon_clk``)
R8. In shift mode the crossings' first stages are  minor    Shift constraints state that their            shift-mode hold report at FF
``scan_clk`` paths between trees, about 300 ps              functional input is not selected while
short of hold at FF                                         ``scan_en`` is 1
R9. Nothing in the lane reads ``scan_mode``, and   minor    ``scan_mode`` is not a lane pin               early sign-off of the lane
the structure check fails an unread input
R10. The macros want 50 ps of hold on some 430     serious  Every macro clock pin is clocked about 60 ps  top FF hold with and without the
inputs, and hold buffers would exceed 8% of the             early, and ``wmask_in`` is tied high          offsets, hold-buffer share
top's cell area
R11. The east column's macros give about 4% of     serious  The limit is split 0.5% in a partition and    static drop at both levels with the
drop against a 2% share at the top                          2.5% at the top; feeds at a 40 um pitch on    real feed points
                                                            the M9 straps
R12. 26,000 cells in 55 x 110 um is 56%, and scan  minor    The outline is sized from the scan-inserted   floorplan check in CI
flops add about 12%                                         netlist with 5% for tree and repair
R13. The top's clock mux, buffer and port buffer   minor    The lane's outputs get about 290 ps from its  top SS report from ``dac_clkN`` to
take about 85 ps of the 379 ps DAC output budget            ``dac_clk`` pin                               ``dac_dataN``
R14. About 380 ps of unshared clock path on each   minor    Boundary paths are budgeted at 800 ps         flat timing of both levels at SS and
side of the partition boundary costs 38 ps of               and their hold buffers counted at the top     FF
setup with 5% OCV
S1. Nothing pairs a loopback frame with its        serious  The monitor returns one burst of 32 words     bench ``adapt`` (pairing), ``reset_mon``
reference frame, and a 32-sample frame takes 64             per reference frame in order; short or long   and ``clocks`` (aborts), capture unit
core cycles against 16 for the next frame                   bursts, a monitor reset and a timeout abort   test
                                                            the epoch
S2. A weight load arriving while the LMS's page    serious  The inactive page has one owner from its      bench ``packets`` (``LOAD_REJECT``,
waits for its swap overwrites it                            first write until every lane shows the new    ``SWAP_REJECT``), writer unit test
                                                            page; a load meanwhile is rejected whole
S3. Writing the constrained weights back through   serious  The window is computed on the accumulators    model window study (small steps
a 16-bit transform rounds away the accumulators'            at full precision by an engine of its own     survive), window unit test
low bits every epoch, and adaptation stops
S4. A core reset while ``dac_clk0`` is stopped     serious  A clear request is held until the far side    FIFO unit test (core reset with the
clears only the write pointer, and the DAC sends            acknowledges; both ports idle until done      read clock stopped), bench ``clocks``
27 stale words when its clock returns
S5. After a DAC reset the output resumes in mid-   serious  Only whole frames enter the DAC FIFO, and     bench ``reset_dac``
frame, and the DAC lane misplaces every later               after a clear the lane starts at the next
frame                                                       frame boundary
================================================== ======== ============================================ =====================================

The window constraint first went through the shared transform. S3 moved it
onto the accumulators, which is an architecture change. It adds one
multiplier and about 600 cycles a response to the epoch and removes the
second use of the shared transform.

The model run that covers R3 showed one more fault, in the plan's LMS target
rather than in its window. With the error taken against the reference at
its own sample positions, the adapted responses are centred on tap 0, and
the window keeps only their causal half. A lag of a quarter sample left
14.7 LSB of residual with the window against 7.2 LSB without it. The target
is now the reference delayed by 4 samples, which centres the responses in
the 9 kept taps. The model's window study covers it.

Review of the changes
---------------------

The changes above (the window engine, the time-domain error, the FIFO clear
handshake, page ownership, capture pairing and DAC realignment) were
reviewed the same way, by a reviewer who got only the requirements, the
plan and the interface document. The findings and what settled them:

======================================================== ======== ============================================ ==================================
Failing case                                             Severity Fix                                          Covered by
======================================================== ======== ============================================ ==================================
C1. A cleared write pointer seen on the read side one    serious  The pointers cross one stage behind the      FIFO unit test (random phases)
edge before the clear request lets an old entry out               requests, stated in the interface
C2. A restarting DAC clock passes up to two old words    minor    The converter ignores its port while in      interface and integration notes
while the block's reset synchronizer still waits                  reset, stated as an integration rule
C3. An arm header at the start of a frame slot leaves    serious  Beats between the arm and R0 are not looked  capture unit test, bench ``adapt``
idle beats before R0, and each aborted the epoch                  at
C4. Bursts left over from an aborted epoch pair with the serious  Integration rule: the monitor finishes the   integration notes (no check in the
next epoch's reference frames                                     aborted bursts before the next arm           block)
C5. A frame inside the frame builder took the old page,  serious  A frame holds ``wt_page_act`` from its       ane unit test (swap one cycle
but did not hold ``wt_page_act``, so a load could                 l first beat at ``frm_*``                    before a frame)
rewrite the page before the frame read it
C6. A load, a swap and an epoch claiming the inactive    serious  Claims are decided one a cycle, load before  writer unit test (same-cycle
page in one cycle had no stated outcome                           swap before epoch                            claims)
C7. A core reset alone cuts a frame at the DAC port, and serious  The DAC port completes a cut frame with zero lane unit test, bench
a converter that was not reset loses its framing                  words                                        ``reset_core``
C8. The LMS error ignored ``out_gain`` and bypass, so    serious  The target is shifted by the gain latched at model test, adaptation unit test
the weights cancelled the gain or drifted                         the arm; an arm with bypass is rejected
C9. The loopback input after a monitor reset and around  minor    Readiness, drop and guard rules stated       capture unit test, bench
an arm was undefined                                                                                           ``reset_mon``
C10. An export raised into a full status queue was       minor    An export is never dropped; the write-back   status unit test
dropped while the epoch still swapped pages                       waits for a place
C11. Reset values, W1C against a same-cycle event and    minor    Stated in the register section               packet decoder unit test
counter wrap were open
C12. The boundary and DAC budgets left out OCV on the    minor    Restated as about 790 ps and 275 ps          flat timing and the DAC path
launch path                                                                                                    report
======================================================== ======== ============================================ ==================================


Review of the clock gating
--------------------------

The clock gating of release 1.2 (the plan's clock gating section) was
reviewed before its RTL by a reviewer who had no part in it and got only the
requirements and the plan. Its findings and what settled them follow, with
G10 from the layout that followed and G11 to G15 from the review of the
plan as G10 changed it:

======================================================== ======== ============================================ ==================================
Failing case                                             Severity Fix                                          Covered by
======================================================== ======== ============================================ ==================================
G1. A memory gate fed from a register one stage ahead of serious  Each gate sits in the memory's wrapper and   gating unit tests (gate against the
the macro's enable pin passes the edge a cycle early,             takes the net on the macro's enable pin      pin, lockstep against open gates);
and the write is lost                                                                                          bench ``packets``
G2. The pipe's bypass entries stay valid when its gate   serious  The pipe's enable held while any bypass      gating unit test (update, three idle
closes, so an update after a packet write of the same             entry was valid; the pipe now keeps its      cycles, packet write, update)
entry adds to a stale sum                                         clock (G10)
G3. Capture and gradient enables taken from the epoch    serious  Every enable is the unit's start, its own    gating unit tests (each abort, then
phase freeze a unit that an abort left mid-burst, and it          state and every valid bit, so a unit runs    an arm at once); bench
resumes there at the next arm                                     on until idle as with a free clock; capture  ``reset_mon``, ``clocks``
                                                                  and gradient now keep their clocks (G10)
G4. The loopback FIFO's core side under the capture's    serious  Both sides of the FIFO keep their clocks,    bench ``reset_mon``; gating unit test
gate never answers a monitor reset's clear while idle             and the capture keeps its clock (G10)        (monitor reset while idle, then an
                                                                                                               arm)
G5. With ``scan_en`` held at 1 the timer passes no edge  serious  Sign-off times the gates in shift mode and   sign-off shift timing; clock report
through a gate, so gated registers could go untimed in            must show paths to gated flops; own shift    in shift mode
shift mode                                                        sessions hold the flops' SE pins instead
G6. A unit gate hung 250 ps up the tree shares less      serious  Only the two compact units are gated, their  run gating-1, hold-cell share, clock
clock path with the paths leaving the unit, about 10 ps           gates about 150 ps above their registers     report
more OCV at FF on the memories' write inputs                      (G10)
G7. The saving had no measurable baseline                serious  Sign-off's power check at TT on the follower runs power-1 and release-1.2
                                                                  run, on release 1.1 and on the new layout
G8. The memories have twelve clock pins, not eleven, and minor    Corrected; the breakdown shows the fixed     run power-1
the figure also carries the limits' fixed 24 mW                   and the model power apart
G9. The offsets were given two ways, and the unit names  minor    Figures and names aligned. The memory gates  none needed
differed from the top table; memory gates pass                    keep ``scan_en``: in shift the chains drive
``scan_clk`` in shift                                             their enables either way
G10. The layout could not balance the trees behind the   serious  The capture, the gradient and the pipe keep  run gating-1; sign-off of release 1.2
capture's, the gradient's and the pipe's gates: their             their clocks; the memories and the two
registers span the die, and at the tree stage they                compact units still give 16.7% by the
landed 29 to 58 ps late with 6,884 hold cells                     plan's estimate
G11. The memories alone save 14.99%, so the 15% rests on minor    The release record gives the budget by group run power-1, release 1.2 power check
the two units, and the gates' own power was left out              from the measured runs, gates included
G12. A response still in the pipe, or a one-cycle done,  serious  No fault in the RTL: each unit stays busy    gating lockstep (gated against open
after a unit's own state is idle would be lost or left            until its last response, ``done`` is in its  gates), bench ``adapt``
set behind a closed gate                                          busy term, enables come from flops
G13. An abort after the capture would leave the window   serious  No fault: every abort (reference, timeout,   bench ``reset_mon``, ``clocks``;
or write-back running into the next epoch                         monitor reset) ends the capture phase, the   gating unit test (each abort, then
                                                                  only phase with an abort                     an arm at once)
G14. Sign-off might leave gated flops untimed in shift   serious  Sign-off's shift report must show paths to   sign-off shift timing of release 1.2
mode, as the flow's timer would                                   the window's flops
G15. The enable budget counted 13 ps of OCV where the    minor    Corrected to about 30 ps and 610 ps          flat timing, enable checks at SS
launch and capture split at the core mux                          of slack
======================================================== ======== ============================================ ==================================

Review of the FIFO drop counters
--------------------------------

The release 1.3 change (the ``FIFO_DROPS`` register, made as an engineering
change on release 1.2's routed top) was reviewed by a reviewer who had no
part in it and got the requirements, the plan with its section on the change
and the interface document. The findings and what settled them:

======================================================== ======== ============================================ ==================================
Failing case                                             Severity Fix                                          Covered by
======================================================== ======== ============================================ ==================================
E1. The frozen comparison keeps placement and the clock  serious  The frozen table is written from the patch   sign-off ``frozen`` of the patched
tree with nothing excepted, so the 440 gates that the             run with the removed gates and the new       top; ``eco-frozen-check`` in
patch removes and its 34 new sinks fail it                        registers by name, and each build compares   ``make signoff``
                                                                  it with the committed copy
E2. The goal of 1,500 rerouted nets leaves out the nets  serious  The estimate is taken from the patch's first sign-off goals of the patched top
that lose a sink and the buffers of the repair, about             measured pass (957 cells added, 440 removed,
1,400 to 1,450 before the repair                                  2,371 nets), and the goals from it
E3. The cycle at which a drop meets a register packet    serious  The interface gives it: a header 117 cycles  bench ``fifo_drops`` (clear and
was not stated, so the counters could not be verified             after the dropped frame's first beat meets   read in a drop's cycle and in the
from the document, nor whether they count the lane's              the drop. The counters take the registered   next on every lane; a latency of
pulse or its registered copy                                      pulse that ``ERRORS`` takes                  116 or 118 in the vectors fails
                                                                                                               it)
E4. ``FIFO_DROPS`` is called read only while a write     minor    The register is described as cleared by any  bench ``packets`` of release 1.3
clears it, and the events table left out the count                write, and the events table names the count  (writes 0xFFFFFFFF to 0x08 and
                                                                                                               reads it back)
E5. A frame that a DAC reset cuts after it was taken,    minor    The interface states that only frames        bench ``fifo_drops`` (a frame that
and words that a clear removes, are lost uncounted                refused whole are counted, and that cut      meets a clearing FIFO counts one);
                                                                  frames and cleared words are not             no test of a cut frame
E6. The north band's rows are closed with fill, so no    minor    Fill is taken out before the new cells are   ECO build; sign-off ``placement``
site is free for the new cells                                    placed and put back in the finish step,      and ``drc`` of the patched top
                                                                  which the frozen placement does not count
E7. The nearest register's scan enable net already has   minor    A new register takes the clock leaf and scan floorplan check and scan shift on
24 loads in places, and the nearest register may be               enable of the nearest register of its own    the patched top; shift hold in its
gated, so a chain hop could go unrepaired                         ungated clock with room (eight new sinks a   sign-off
                                                                  leaf, 24 loads an enable net), and the chain
                                                                  is entered ahead of one of those registers
E8. Replacing ``clocks`` at seed 7 left only one run     minor    ``fifo_drops`` runs at seed 7                the patched top's bench and gate
with a second set of DAC and monitor clock phases                                                              simulation
E9. Nothing in the plan recorded the patched top's       minor    Its figures are recorded, and make signoff   release-1.3
figures, ran the own checks on it or measured its                 runs every own check and the power check on
follower power                                                    the patched top
======================================================== ======== ============================================ ==================================

The spare cells of release 1.4 (the plan's part on spare cells) were
reviewed by a reviewer who had no part in them and got the requirements,
the plan with that part, the flow and the placed layouts. The reviewer
worked five cases through the part: a new register with scan in the top's
register block, a four-bit decode in the packet decoder, an inverted enable
at the lane's south-east corner, a long wire across a lane or up to the
north band, and registers on the DAC and monitor clocks. The findings and
what settled them:

======================================================== ======== ============================================ ==================================
Failing case                                             Severity Fix                                          Covered by
======================================================== ======== ============================================ ==================================
P1. A spare flop whose clock pin is left open cannot     serious  In the lane the insertion joins the clock    ``check_spares.py`` (the flops'
take a fix's register (the first lane build had all               pin to the nearest register's ungated clock  clock pins on clock nets in the
49 open, and sign-off's structure check failed them as            before the tree. At the top, where the spare lane, on their group's low tie at the
undriven)                                                         flops as sinks cost 90 ps of insertion, it   top) on both final DEFs and both
                                                                  is tied low and the fix joins it to a leaf   placed ones in CI; sign-off
                                                                                                               ``structure``
P2. Nothing showed that a fix with the spares can be     serious  A scripted trial wires a spare inverter in   ``make spare-trial`` in
made in metal and vias alone                                      front of the DAC port register at the        ``make signoff``: sign-off
                                                                  lane's south-east corner on the routed lane  ``frozen`` (ports, base layers,
                                                                  and routes the three touched nets again      pins, pin order, outline),
                                                                                                               ``drc``, ``lvs``
P3. A sticky flag with a clear and a read-back needs two minor    The plan states that a new register draws    plan, spare cells
AND or OR gates and three inverters, more than one                on two neighbouring groups, and the distance
group holds                                                       rule keeps two within reach
P4. Only a few spare flops sit on the DAC and monitor    minor    The plan gives the count on each clock and   plan, spare cells; the clock
clocks, so a counter there has no spare flops                     the rule for moving a flop to another        report and FF hold of the fix
                                                                  clock's leaf, with hold checked at FF
P5. The top's groups follow its rows, so the south       minor    Kept: the distance rule needs groups along   ``check_spares.py`` figures; plan
strip holds a fifth of them for little logic                      the strip, whose cells are the DAC ports'    (share 2.3% at the top)
                                                                  drivers. The top's share is stated
P6. A scan hook-up on a scan enable net that already     minor    The fix takes a neighbour's enable net with  floorplan check (enable fanout);
has 24 loads breaks the fanout rule                               room under 24 loads and checks the new SI    shift hold in sign-off of the fix
                                                                  hop for hold
P7. A used spare still reads as a spare to the checks    minor    The plan states that a fix keeps the spare's the next release's fix; the trial
and the list                                                      name, so that the frozen comparison adds     shows that a renamed spare counts
                                                                  and removes no cell, and lists the spares    as one cell removed and one added
                                                                  that it used for the checks to leave out
P8. The top's hold-cell share counted the spares in its  minor    The spares are left out of the own area of   hold-cell table, ``hold_share.tcl``
own area                                                          the top, and of the lane's cell area         and ``check_routed_cells.py``
P9. The spare checks did not run in make or CI           minor    ``check-spares`` runs in ``make signoff``,   ``make signoff``, ``make views``,
                                                                  ``check-spares-placed`` in CI, and the spare CI
                                                                  lists are part of ``make views``
P10. A polarity change after the DAC port register       minor    The plan puts such a fix in front of the     plan, spare cells; the trial
would take most of the port's setup                               port register                                does so
P11. A fix that needs a new partition pin is not         minor    Stated as outside the plan                   plan, spare cells
metal-only at the top
P12. The spare flops' clock pins add power that the      minor    The power groups give the spares' share at   ``make check-power``
follower figure must absorb                                       both levels, inside both ceilings
P13. The tie cells were RVT where the function's ties    minor    The spares take the function's LVT ties      ``check_spares.py`` (cell of each
are LVT                                                                                                        kind)
P14. Legalization spreads a group over up to three rows  note     The plan gives the spread, and the check     ``check_spares.py`` (complete
                                                                  allows 12 x 3 um                             groups)
======================================================== ======== ============================================ ==================================

Review of the read-only write flag
----------------------------------

The release 1.5 part of the plan (read-only writes flagged, made with the
spare cells on release 1.4's routed top) was reviewed by working concrete
cases through it. The reviewer had no part in it, got the requirements, the
plan with that part and the interface document's registers, events and
requests that meet, and read the change's scripts and both routed tops
without changing them. The findings and what settles them:

======================================================== ======== ============================================ ==================================
Failing case                                             Severity Fix                                          Covered by
======================================================== ======== ============================================ ==================================
W1. Hold at FF on the new D path of                      minor    The plan gives the shortest path (one gate)  path classes ``read_only_set``,
``u_regs.errors[9]``. The shortest path is one gate (the          and the repair: the set group's own          ``errors9_read`` and ``id_read``
QN of ``reg_wr_valid`` into A2 of ``spare_047_oai21``),           ``BUFx2`` in front of the ``OAI21``'s A2,    (``make path-classes`` in
not four, and has +24.0 ps in both modes, against +43.2           one more changed net (33 of the 34 allowed), ``make signoff``)
ps on release 1.4's D path. The plan asks for 7 ps in             and beyond that a group that no role has
both modes, but the flow's finish step times only                 taken. The path classes hold every new path
``func``, sign-off fails only a negative slack, and the           to the 7 ps margin at FF in both modes
plan names no repair
W2. A spare group farther than planned. The patch step   minor    The patch step stops at a group beyond 25    ``flow/txeq/ro_write.tcl`` (patch
takes the nearest complete untouched group at any                 um, and the spare check gives the distance   step),
distance and only logs it. Without 037, ``id_decode``             with the used groups left out (27.9 um at    ``make check-spares-ro-write``;
would take 058 at 18.8 um. A group 30 um away adds about          ``_44495_``). Taking the unused cells of a   partly used groups open
6 fF of M4 to a net, some 30 ps at SS behind an x1 gate,          partly used group, which the next change in
against 146 ps of setup on the paths through the moved            the register block needs, is still open
gates (412 ps through ``eco_ro_write_id_read``), and a
longer wire only adds hold. Nothing bounds the distance,
though, and a longer net passes more clock wires (W10).
After this change the nearest untouched group to
``_44495_``, beside ``errors[9]``, is 27.9 um away, past
the 25 um aim
W3. A new scan hop that breaks shift hold. No chain      note     None needed in this release. A change with a sign-off ``frozen`` (clock tree)
changes: between the two final DEFs no SI, SE or clock            flop needs an except entry for the sink,     and shift timing in
pin moves to another net, and ``errors[9]`` keeps its SI          goals of its own and a scan shift simulation ``make signoff-txeq_ro_write``
hop at +18.1 ps of shift hold at FF before and after.             of the patched top
Had a spare flop been needed, its clock pin would leave
the tie for a leaf, a new sink that the frozen
``clock_tree`` fails without an except entry, and its SI
hop would have only its group's one ``BUFx2`` for delay
W4. A write that sets bit 9 and a write that clears it   note     None needed                                  bench ``ro_write`` (back-to-back
in one cycle. They cannot meet. The decoder raises                                                             headers) on the RTL, and in gate
``reg_wr_valid`` once per header with one 3-bit address,                                                       simulation of the patched top
the clear decodes 6 and the set 0, 5 or 7, and in the
netlist both read the same three address flops and the
same valid flop. Were both to act, D = old D or set, and
the bit would stay set as for any event. The interface
document gives the case and the back-to-back outcomes
W5. The ``EPOCHS`` load cut by a low input of the        note     None needed                                  sign-off ``equiv`` and ``rtl`` of
``AND3``, with ``EPOCH_DONE`` or an abort in the write's                                                       the patched top, bench
cycle. ``_42376_`` is the only path from                                                                       ``ro_write`` (an abort and an
``reg_wr_valid`` and ``reg_wr_addr`` into the 32 counter                                                       ``EPOCH_DONE`` inside strings of
flops (without it their fan-in is the write data, the                                                          ``EPOCHS`` writes)
adaptation's event and the core reset). With A low the
counters follow release 1.4's else branch, which is the
new RTL, and an event in the write's cycle counts
W6. The reset of the set term. By case analysis on the   note     None needed                                  bench ``ro_write`` (a core reset
patched netlist ``net3396`` is 1 out of reset, and the                                                         clears bit 9), sign-off ``equiv``
address test is 1 for 0, 5 and 7 and for no other                                                              of the patched top
address. In reset the ``NAND2`` gives 1, so the
``OAI21`` passes the old D, which is 0, and a write in a
reset cycle leaves bit 9 clear as in the RTL
W7. ``ID`` bits 1:0 in every status queue entry.         note     None needed                                  sign-off ``equiv`` and ``rtl`` of
``_14737_`` and ``_14746_`` load only the two rebuffers,                                                       the patched top, bench ``packets``
and every register they reach is                                                                               and ``ro_write`` (reads of ``ID``)
``u_status.queue_data[0..3]`` bit 0 or 1 behind those
rebuffers. Their fan-in is the read mux and
``reg_rd_addr`` only, so no other message changes. With
``reg_rd_addr`` at 0 the moved nets give bits 1:0 = 10
W8. The 32 nets and the layers. Compared DEF to DEF, 32  note     None needed                                  sign-off ``frozen`` and the
nets change pins (13 of them new), only the 19 older                                                           ``nets_rerouted`` goal of the
ones are routed differently, and no component, special                                                         patched top
net, via definition or pin changes. The changed nets ran
on M5 at most before (``net3396``, ``net4280`` and
``net14699``) and still do, with no via above V4. The
frozen layer list (M6 to M9, Pad, V5 to V9) is the
plan's
W9. A changed net that the router leaves open. The       minor    The splice step fails on a changed net of    sign-off ``routing`` and ``lvs``
splice step asks only that each changed net carry a               two pins or more without a route, and the    of the patched top;
route, and the route step only that the router report no          route step on any violation of the router on ``held_nets.py splice`` and
rule violation, so a net routed to some of its pins               a changed net. A route that reaches only     ``violations`` in the build
passes both. A net of fewer than two pins is passed               some pins is left to sign-off
unrouted. In this build all 32 nets carry routes
W10. A changed net beside a clock wire. The scratch DEF  serious  The scratch DEF widens each shape of a net   ``held_nets.py spacing`` in the
keeps the widths of each held net but drops its rule, so          with the tree's rule by the rule's extra     build, and the make target
the router keeps only the default 24 nm from clock wires          spacing, and the change was routed again.    ``check-rule-spacing-ro-write``,
whose ``CTS_NDR_0`` asks 48 nm on M4 and M5.                      The flow's figures are then release 1.4's    which fails on a route made
``eco_ro_write_id_read_n`` runs 13.9 um and ``net4280``           again (+30.6 ps setup, +10.5 ps hold), and   without the widening; clock report
5.7 um beside ``clknet_4_1_0__10378_`` on M4, and                 the build checks the changed nets' spacing   in ``check-backend-ro-write``
``_00296_`` 11.2 um beside ``clknet_5_2_0__10378_`` on            to every rule net
M5, all at 24 nm. ``clknet_4_1_0__10378_`` takes 2.0 fF
of coupling from them, the registers below it arrive
about 4 ps later at SS (``errors[9]`` at 464.8 ps
against 460.9 ps), and the flow's top figures fall from
+30.6 to +27.9 ps of setup and from +10.5 to +9.4 ps of
hold, in shift too (``u_status.fifo_word[17][8]`` SI).
The plan says that the tree is release 1.4's
W11. The list of used spares. The committed list holds   minor    The committed list holds the 14 rows that    ``make check-used-spares`` and
the 13 gates but not ``spare_047_tielo``, which now ties          the patch step writes, the tie among them,   ``make check-spares-ro-write`` in
``_42376_`` A, while the patch step lists that tie too,           and make compares the two                    ``make signoff``
so ``make check-used-spares`` fails on its first run. A
spare check that leaves out only the listed spares finds
``_42376_`` A on ``spare_047_lo``. The build folder
holds no list from the patch step, so the comparison has
not run
W12. What ``make signoff`` signs off. It now builds      serious  ``make signoff`` signs off the lane and the  ``make signoff``,
release 1.4's top from the RTL copy and judges it with            patched top and runs the own checks on the   ``make check-released-defs``
``signoff/txeq.toml``, whose design file names ``rtl/``           patched top. Release 1.4's top is held by
(release 1.5) and the release 1.5 vectors. That run's             the byte comparison with its signed-off DEFs
``rtl`` check will find ``ID``, ``errors[9]`` and the             only, and its sign-off configuration left
``EPOCHS`` counters different, and gate simulation will           the tree
fail ``packets`` (``ID`` 0x02) and ``ro_write``. The
patched top, which is release 1.5's database, is signed
off only by ``make signoff-txeq_ro_write``, and
``make signoff`` runs neither it nor
``check-released-defs`` nor ``check-used-spares``
======================================================== ======== ============================================ ==================================

The slacks and clock arrivals above come from the layout tool's timer on the
final databases of release 1.4's top and of the patched top, with their
extracted parasitics and the flow's corners and constraints, in both modes.
W10 and W12 must be fixed before the patched top can be signed off.
