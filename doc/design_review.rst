===============================
Penobscot-SQM design review
===============================

1 First review
==============

The implementation plan was reviewed against the requirements before any
design work. Each finding below was shown with a failing case, and the plan
was changed to fix it. The last column names the testbench run (by its
plusargs), assertion or layout run that covers it.

=====  ========  ==========================================  ==========================================  ==========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
DR-1   high      With one read per lane word and an unpack   One read per sample every two cycles, the   RTL assertion ``a_sample_depth`` in the
                 stage, the second sample of a word reached  pointer advancing on every second read;     top, active in every run: every engine's
                 the wipeoff 9 cycles after the read, not 7  read register, source, three trunk stages,  input register equals the read register
                                                             padding and engine input register           six transfers earlier
DR-2   high      A first match of the 8-bit alignment word   A match is accepted only when it recurs     ``+test=align``: alignment values as data,
                 locked about 40% of acquisitions onto data  one period later; lanes are held only       skews up to 20 words, lock time and
                 or mismatched periods, pairing I with Q or  while all four fit the deskew window;       pairing through exact packets.
                 L1 with L2 for a whole period               ``ALIGN_PERIOD`` resets to 256 words        ``+test=slip``: skew beyond the window,
                                                                                                         lane flagged, block realigns
DR-3   high      APB toggles reset on one side only: after   Both bridge sides reset by either reset     ``+test=bridge``: each reset alone at 28
                 ``core_rst_n`` alone a held request was     through each domain's synchronizer;         phases of a transfer, then the first access
                 replayed, or a stale acknowledge ended the  ``apb_pslverr`` until both sides are out    performed once with its own data; RTL
                 next access; the mirror case for            of reset                                    assertion ``a_single_access``
                 ``apb_rst_n``
DR-4   high      With ``res_ready`` low the shared unit      Busy flag per bank, cleared when the        ``+test=stall``: ``res_ready`` low for
                 stalled mid-bank, the next epoch            satellite's packet is complete; an epoch    three epochs, every packet exactly one
                 overwrote the rest, and a mixed packet      that finds its bank busy is lost, counted   epoch, lost flags, ``LOST_EPOCHS`` and
                 went out unflagged                          and flagged                                 ``STATUS``
DR-5   medium    A code-phase write or a lower ``W_CHIPS``   A boundary during the drain discards its    ``+test=drain +wchips=16`` and
                 brought a boundary during the drain, and    interval and counts it; ``W_CHIPS`` takes   ``+test=drain +wchips=31``: code-phase and
                 18 of 29 words got a 2-sample interval      effect at the next boundary; a code-phase   ``W_CHIPS`` writes next to boundaries,
                                                             write restarts the interval                 packets compared with the model
DR-6   high      Engine logic in fixed 480 x 330 um regions  Regions sized from trial synthesis for      Placed layout: the utilization script
                 sat at 72 to 74% local density, above the   about 60%, as guides, setting the die       reports each engine region's density;
                 68% that routed on met1 to met4             height                                      global route overflow (run records)
DR-7   medium    At 12 engines the two-row floorplan needs   The plan keeps at most 10; more needs a     Trial synthesis record: 135,113 cells at
                 over 7 mm2 of core and a 3,269 um SRAM row  third macro row and a new area check        10 engines, 6 engines chosen
=====  ========  ==========================================  ==========================================  ==========================================

2 Second review
===============

A second reading of the plan against the requirements found the cases
below. Each held for the plan as written and is fixed in the design.

=====  ========  ==========================================  ==========================================  ==========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
SR-1   high      A slot reprogrammed for another satellite,  State-valid bit per slot, cleared by core   ``+test=minreset``: random start state,
                 or SRAM contents after power-up, seeded     reset and by a channel start; while clear   SRAMs included, then exact packets;
                 both divergence filters with foreign        the program initializes the states from     ``+test=workload``: first epoch of every
                 values                                      the current epoch                           channel compared with the model
SR-2   high      A lane reset mid-epoch fed zeros that the   A valid bit per band on the broadcast;      ``+test=resets``: lane resets in mid
                 engines integrated as data, and the packet  only valid samples are counted; the epoch   traffic, sample counts and incomplete
                 showed a full sample count                  is flagged incomplete and the filters       flags in exact packets
                                                             skip it
SR-3   medium    A lane that relocked later than the start   A confirmed lane that word 0 cannot reach   ``+test=slip``: a lane moved within and
                 margin missed its master slot every period  within the window restarts the common       beyond the window; lane unit test of a
                 and never rejoined                          alignment, counted in ``LANE_STATUS``       later relock
SR-4   medium    Both banks of one satellite queued back to  Programs do not overlap: the next program   ``+test=stall``: several epochs of one
                 back let the second program read states     starts after the previous one has written   satellite queued while ``res_ready`` is
                 before the first had written them           its states and packet                       low, packets compared with the model
SR-5   high      An asynchronous ``apb_rst_n`` or            The core sees ``apb_rst_n`` and             ``+test=bridge`` and ``+test=minreset``:
                 ``lane_rst_nN`` cleared part of a word      ``lane_rst_nN`` only through                resets at every phase of a transfer; the
                 that running core logic was capturing       synchronizers, assertion included; the      sign-off crossings check of the reset
                                                             held APB address and data have no reset     scheme
SR-6   medium    After a short ``apb_rst_n``, an SRAM        An outstanding-access flag that only core   ``+test=bridge``: APB resets at every
                 window read still waiting behind the drain  reset and the response clear; transfers     phase of a transfer, first access returns
                 answered the next transfer                  end with ``apb_pslverr`` while it is set    its own data
=====  ========  ==========================================  ==========================================  ==========================================

3 Test notes
============

A boundary that meets the drain of the previous interval is run in
``+test=drain +wchips=16``. One channel is alone on its engine and runs 16
chips in 24 samples (``CODE_FREQ`` 0xAAAAAAAB). One interval is shorter than
the 29-sample drain of an interval and two are longer than the 35-sample
drain at a close, so every second boundary is discarded. Its packets are compared with
the model and ``STATUS`` with the discards.

``+test=drain +wchips=31`` covers SR-6 for SRAM window reads. It asserts
``apb_rst_n`` while an engine window read still waits behind a drain, and the
transfers that follow must end with ``apb_pslverr`` until the first one that
is served, which must read the ``ID`` register.

``+test=rejoin`` moves one lane later, during a lane reset, in steps of one
core cycle from 3.25 words. The last step that still rejoins has the lane
confirm its alignment word just as word 0 is due, and that step is repeated
after an identical bring-up with exact packets. The next step must restart
the common alignment.

``+test=testmode`` releases each lane reset just before an alignment word
reaches the pins, once in each setting of ``scan_mode``. With ``scan_mode``
at 0 the write side leaves reset through the two-stage synchronizer on the
lane clock, so an alignment word captured at the first lane edge after the
release is never written, and the lane rejoins about two periods later
(141 to 147 words at an ``ALIGN_PERIOD`` of 64). With ``scan_mode`` at 1 the
reset pin acts directly, so a word captured at the second edge is written,
and the lane rejoins one period later (75 to 86 words). The run separates
the two at 96 words. The figures are those of the bench run on commit
b80c95b and of four more seeds.

The same run then starts all 12 channels at 12.8 samples per chip, so that
every 20-chip interval ends on every second period start and the boundaries
fall in two groups one period apart. It sends a time mark just after a
boundary of the larger group and writes ``CTRL`` with enable set and start
clear to each context, the contexts nearest their next boundary first. Such
a write must change nothing, so every epoch must still close at the next
boundary with an exact packet, and every write must land before that
boundary. In the bench run on commit b80c95b and three more seeds the
closest write landed 58 samples before it. The whole run takes about 1 s. The 12
bench runs together took 31.1 s in the mutant run of that commit, and the 11
earlier runs 33.2 s in the run of 6967dc5, because the figure moves with the
load of the machine.

The mutant draw of the sign-off left the five survivors below. Each row
names the ports that reach the change and the test that now catches it, or
the reason why no port does.

======  ==============================================  ===========================  ==============================
Mutant  Change                                          Reached by                   Answer
======  ==============================================  ===========================  ==============================
2       bit 20 of ``LOST_EPOCHS`` reads 0               APB, after 2^20 lost epochs  none within a bench run
10      the bank read of word 25 skips the divider      no port                      timing only, see below
        hold
29      the lane 1 reset synchronizer takes             ``lane_rst_n1``,             ``+test=testmode``
        ``scan_mode`` inverted                          ``scan_mode``
92      the context bit of the first drain stage of     no port in the RTL           see below
        engine 1 has no reset
97      every ``CTRL`` write to context 6 clears a      APB                          ``+test=testmode``
        pending close, not only a stop
======  ==============================================  ===========================  ==============================

The bench does not reach bit 20 of ``LOST_EPOCHS``. The counter has no write
and clears only with ``core_rst_n``. At the shortest epoch of 10,000 cycles
and one lost epoch per satellite and epoch, 2^20 lost epochs take 874
million core cycles, or 8.5 s of operation. Marks at every W boundary, which
break the epoch spacing, would still need 14 million cycles, about 20
minutes of simulation. ``+test=stall`` compares the low bits of the counter.

Mutant 10 lets the read of word 25 (L2 prompt Q) issue without waiting until
the divider has taken the ratio of word 20. It changes timing only. A bank
read takes 8 cycles from its issue to the word at the datapath, and the L2
PLL request leaves the 3-stage multiplier with the cross product of the
word's third cycle, 13 cycles after the earliest issue. The ratio of word 20
is in the holding register from the cycle after that earliest issue, and the
divider takes it at most 8 cycles later, because the read of word 20 itself
waited for the previous load and a division takes 17 cycles. No raw packet
write falls in those cycles to delay the divider. The early L2 PLL request
therefore never meets a full holding register, and it is loaded in the same
cycle as the held design's request, when the ratio-10 division ends, so the
packets and their timing stay the same. A temporary monitor on the RTL, not
kept in the repository, measured this over all 246 programs of the bench
runs: the hold delayed the read in every program, and the worst margin was 5
cycles in every run, equal to the bound. The earlier bank read moves only the
port cycle that a concurrent window read of the same engine takes, whose
timing the interface specification leaves open.

Mutant 92 removes the reset of the context bit of ``tag1``, the first stage
of the drain's item pipeline in engine 1. The stage's valid bit keeps its
reset, and every reader of the context bit is qualified by a valid bit: the
hold-busy flags, the operand register that is clocked only for a valid item,
the SRAM address that is taken only for a write, and the close notification,
which the shared queue takes only with its valid. At the first core clock
edge the stage loads the next item, whose context comes from the reset job
register. This also holds for a reset with ``scan_mode`` at 1 and the clocks
stopped, which a tester can apply. In the layout netlist the bit is a scan
flop, and a reset followed by a shift of its chain would show it, but the
RTL that the mutants are drawn on has no chains, and the scan shift
testbench holds every reset inactive.

The table below gives the mutant figures before and after ``+test=testmode``,
all from the same draw. The first row is the whole sign-off of run 9, the
others are runs of ``signoff run --only lock,design,bench,mutants``.

=================================  =======  =================  ====================  ==================
Run                                Commit   All (of 30)        Control (of 20)       Survivors
=================================  =======  =================  ====================  ==================
sign-off run 9                     87b68eb  27 caught (90%)    18 caught (90%)       2, 10, 29, 92, 97
mutants before the new run         6967dc5  27 caught (90%)    18 caught (90%)       2, 10, 29, 92, 97
mutants with ``+test=testmode``    2d76073  28 caught (93%)    19 caught (95%)       2, 10, 92
rewrites in all 12 contexts        b80c95b  28 caught (93%)    19 caught (95%)       2, 10, 92
=================================  =======  =================  ====================  ==================

In every run one more mutant of the 30 (number 22) was proved equivalent and
replaced.
``tests/cases`` holds the two faults that the run must catch, as patches for
the sign-off's fault check: every ``CTRL`` write clearing a pending close, and
the lane reset synchronizers with ``scan_mode`` inverted.

4 Floorplan and clock review
============================

The floorplan of the freeze outline and the clock structure that goes with
it (commits 87b68eb to 8a5f9b8) were read by a reviewer who had only the
requirements and the change: the floorplan, clock tree and flow settings and
sections 9 and 11.4 of the specification. Nothing was run for the review.
The table gives each finding, what changed and the run or report that
covers it. Figures are from run 15 of the run table.

=====  ========  ==========================================  ==========================================  ==========================================
ID     Severity  Finding                                     Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
FR-1   error     Section 9 gave 15 um strips along the       Section 9 now gives the script's two soft   Layout picture; the strips hold 28 and 71
                 state SRAM's port-0 edges and a 50 um       blockages (200 um of the west edge, 550 um  placed cells on run 15, 32 of them the
                 corner square, the script two partial       of the south edge) and why the square was   read-data buffers meant to stand there
                 strips and no square                        left out
FR-2   error     The designed core_clk trunk was in the      The trunk script is taken out of the flow;  ``make clock-report`` on the sign-off
                 flow but switched off, and a shell          its record names the commit that holds it.  extraction of run 15: 3.58 to 4.11 ns,
                                                                                                         0.53 ns of skew
                 variable could switch it on                 Section 10 describes the tree as built
FR-3   error     Section 9 sized the core from 2.990 mm2     Section 9 gives both figures with their     ``make utilization`` on run 15: 55.7%,
                 (58%), section 11.4 gave 2.87 mm2 (55.7%)   layouts: the outline was sized on run 9,    engine bands 46.5 to 50.3%
                 for the same outline                        the current layout holds 2.871 mm2
FR-4   risk      The south-edge core_clk pin makes a long    None                                        Sign-off slack in both modes at all three
                 tree, and the result outputs' 4.58 ns and                                               corners on run 15 (results outputs and
                 the time mark's hold absorb its delay                                                   ``time_mark`` included): all pass, setup
                                                                                                         +0.482 ns, results outputs +3.080 ns
FR-5   risk      With no rows beside the SRAMs, the read     Section 9 says where the buffers stand      Sign-off electrical check on run 15
                 buffers may stand far from their pins       (first row inside the band or spine)        (capacitance at every SRAM read pin):
                                                                                                         0 pins over, worst 4.0 fF of 27.6 fF
FR-6   risk      Section 9 said the regions guide global     Section 9 and the scripts' comments now     Sign-off clocks and electrical checks on
                 placement only; the legalizer keeps other   say that groups fence legalization until    run 15 (register clock slew, slew at the
                 cells out until the groups are dissolved    they are dissolved before the tree          gate copies' outputs): both pass, 102.5
                                                                                                         ps worst, 0 nets over 0.75 ns
FR-7   risk      The state SRAM's soft keep-outs may fill    None                                        Cells in the strips on run 15 (FR-1);
                 with tree and repair buffers                                                            global-route overflow of 33 tracks at the
                                                                                                         port-0 corner, listed as open
FR-8   risk      Cells may be stranded in the 6.44 um        None                                        The rows end at the SRAM's west edge; no
                 strip east of the state SRAM                                                            cell stands east of it on run 15
FR-9   risk      The engine SRAMs' port-0 edges are off      None                                        Global-route congestion report of run 15:
                 the 6.9 um gcell grid                                                                   no overflow along any engine SRAM edge
FR-10  risk      The south pin channel has no corridor and   None                                        Global-route congestion report of run 15:
                 the north APB corridor is not protected                                                 2 tracks in the north pin channel, none
                                                                                                         at the south pins or band boundaries
FR-11  remark    The lane and APB scan chains run far from   None                                        Sign-off slack in the shift mode on run
                 their south-edge scan ports                                                             15, and ``make scan-shift``
FR-12  risk      The outline was widened at freeze from a    None; the outline is the locked goal        Sign-off goals check (die area against
                 routed layout                                                                           the locked 5,253,100 um2)
FR-13  remark    The band fill leaves little margin to the   None                                        ``make utilization`` on run 15 (FR-3)
                 placement density
FR-14  remark    The hand-off timing view seemed to be       The flow settings' comment now says that    ``make views`` and ``make check-views``
                 built at the typical corner only            the views add the typical corner to the     on run 15, one view per corner
                                                             slow and fast ones
FR-15  remark    Section 9 said every engine has the same    Section 9 corrected (column widths, the     Reading of section 9 against the
                 shape, and overstated the pin spans         two narrower bands, pin spans of 120 and    floorplan script
                                                             124 um)
FR-16  remark    Section 9 lacked pin layers, the ban on     Section 9 gives them; the insertion delays  ``doc/integration.rst``, section 6
                 routing over the block, the engine limit    per corner stand in the integration notes
                 of the outline and the insertion delay
FR-17  remark    The area table's basis for the cell count   Basis corrected                             Section 11.4
                 named a derate
FR-18  remark    Comments narrated run history and cited a   Comments shortened, the citation removed    Reading of the flow scripts
                 run record by file name
=====  ========  ==========================================  ==========================================  ==========================================

5 Outline and clock tree review
===============================

The 58% outline and the fixed core_clk tree of release 1.1 were read, before
any layout of theirs was judged, by a reviewer who had only the
requirements, sections 9 and 10 of the specification and the floorplan,
clock gate, clock tree and balance scripts with their diffs. The reviewer
worked the cases by hand from the scripts, the SRAM views and the kit's
Liberty tables. The table gives each finding, what changed and the run
that covers it. Runs are those of the run table.

=====  ========  ==========================================  ==========================================  ==========================================
ID     Severity  Finding                                     Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
OR-1   medium    The 3,987-site core held 57.5 to 58.0%      Core widened to 3,995 sites, the widest     ``make utilization`` on run 20: 57.73%;
                 only for 2.871 to 2.896 mm2, and the        whose die meets the goal; the report now    the floor's fault case (59%) fails
                 routed area of the trial was not given      fails under 57.5% as well as over 58%
OR-2   medium    The hub and the nine branches were          Hub and taps moved west of any macro that   ``make clock-report`` on runs 20 and 21:
                 created inside the state SRAM, since the    holds their point, 20 um clear of it        3.63 to 4.15 and 3.52 to 3.99 ns
                 pin lies below it
OR-3   medium    A zone with clock gates and no ungated      Register groups are formed only where the   Reading of the script; no layout of this
                 register stops the tree script on an        zone has ungated registers                  outline has such a zone, so the branch
                 empty list                                                                              is not exercised
OR-4   medium    Nothing limits the tree builder to the      None needed: the flow passes the builder    Tree step log of run 20: the builder
                 lane and APB trees, so it could rebuild     ``-clk_nets`` with the lane and APB root    reports the four lane clocks and
                 core_clk                                    nets only (tools make include)              ``apb_clk`` only
OR-5   medium    Gate buffers sized by register count        Buffers sized by count and by load (pins    Placement estimate at tt_025C_1v80:
                 alone: four registers 100 um apart on a     and half-perimeter wire), the larger of     worst register clock slew 0.130 ns, none
                 clkbuf_4 give about 0.22 ns at tt           the two                                     over 150 ps; sign-off electrical check of
                                                                                                         the release run
OR-6   medium    Root and branch wires of 1,360 to 1,560     None: the constraints limit every net to    Sign-off electrical check of the release
                 um slew 0.48 to 0.55 ns at ss, and the      0.75 ns, and the clock report judges        run
                 SDC limit was not stated                    insertion and skew on the extraction
OR-7   medium    Gated lane registers behind a gate and a    None                                        ``make clock-report`` on runs 20 and 21:
                 buffer could trail the ungated ones by                                                  lane skew at most 0.058 ns at ss
                 0.6 ns, over the 0.5 ns lane limit
OR-8   low       Section 9 gave the state SRAM 6.44 um       Sections 9, 10, 11.4 and 13 corrected;      Reading of the specification
                 from the core edge, 11.4 and 13 the         fast-corner figures added; section 9
                 freeze figures, section 10 "8 or 9          counts six tied port-1 pins at the edges
                 cells" though a small zone has 7, no fast
                 figures, four tied port-1 pins where the
                 LEF has six at the edges                    ``clock_balance.tcl`` keeps its old
                                                             header until that script next changes
OR-9   low       The balance loops end after their last      None: the clock report fails any layout     ``make clock-report`` in CI and in ``make
                 round with an information message only      whose spread is over its limit              signoff``
=====  ========  ==========================================  ==========================================  ==========================================

6 Release 1.2 change review
===========================

The plan of the release 1.2 change (saturating status counters) was read
before its layout was taken for the release, by a reviewer who had only the
requirements, the change request and the plan: the patches, the cone
script and its output, the layout stage with the log of a trial run, the
make rules and the sign-off configuration. The reviewer worked the cases
by hand and in Python on the netlists and DEFs of the trial, without
layout tools or sign-off runs. The table gives each finding, what changed
and the run that covers it.

=====  ========  ==========================================  ==========================================  ==========================================
ID     Severity  Finding                                     Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
CR-1   high      The fault case that runs the patched bench  The list of patches is kept in a file that  Sign-off faults check of the release run:
                 on release 1.1's RTL built nothing: the     is rewritten when it differs, and the       ``release_1_1_rtl`` fails the slip run
                 patched copy only depended on file dates,   patched copy depends on it
                 so the bench ran the patched RTL again
CR-2   medium    Timing repair in the stage worked on every  Every existing cell and signal net is held  The stage stops (FLW-0528) if a held net
                 endpoint: 139 buffers went on paths the     during repair, so repair only sizes new     changes its pins; frozen check and scan
                 change never touches, 10 scan data pins     cells and buffers new nets                  trace of the release run
                 among them, and setup rose to the margin
CR-3   medium    The dead-gate sweep removed a full adder    A gate is removed only when none of its     Equivalence and frozen checks of the
                 while its carry output still had loads      outputs has a load left, with all its       release run; the trial's 886 removed
                 (they happened to die later), and left      output nets                                 cells and 0 empty nets
                 five nets without pins
CR-4   medium    Nothing showed that the rebuilt release     The release 1.1 DEF's SHA-256 is kept in    ``make release-1-1-check`` and ``make
                 1.1 layout is the released one, nor that    ``eco/`` and checked before the change;     counters-lef-check`` in ``make signoff``
                 the abstract is unchanged                   the two abstracts are compared              and CI
CR-5   low       The stage's stop test looked at setup       The test takes setup and hold in both       Stage summary of the release run; hold in
                 only, so a hold miss after routing left     modes at both corners, and slew and         the sign-off slack check
                 no error                                    capacitance
CR-6   low       Later rounds unwired every net of the new   From the second round only nets whose       Stage log of the release run
                 cells, not only those that repair changed   pins or cell sizes changed are unwired
CR-7   low       The size goals were fitted to one trial     Goals derived from the cone size, the       Sign-off goals check of the release run;
                 (1,547 cells added against 1,600)           anchor nets and the released cones, with    derivation in the run record
                                                             a quarter for repair
CR-8   low       The change's equivalence jobs wrote into    Each job's folder follows its build         ``make change-equiv`` and ``make equiv``
                 the base's folders, and CI ran the change   folder; CI builds the change after the      in CI
                 beside the routed sign-off on 22 threads    base's proof, on 4 threads
CR-9   low       Reports fall back to estimates when the     ``make signoff`` checks that the three      ``make change-parasitics`` in ``make
                 sign-off extraction is missing              extractions exist before the reports        signoff``
CR-10  low       The stage's own checks had no failing       ``make counters-fault``: an unknown         ``make counters-fault`` in ``make
                 case, and the four-state check reads the    register pattern, an anchor missing from    signoff``; the four-state check stays on
                 patched RTL, not the layout                 the database and a list of removed cells    the RTL, as for release 1.1
                                                             that lacks one must each fail
=====  ========  ==========================================  ==========================================  ==========================================


7 Release 1.3 clock and power review
====================================

The clock and power plan of release 1.3 was read before the release layout
by a reviewer who had no part in it, with the requirements, specification
sections 10 and 15, the flow's tree scripts and a development layout of
the plan (its databases, logs and the sign-off power check of run 28). The
reviewer extracted the layout with the project's extraction script and the
kit's rules, and worked the cases in the layout tool: the longest branch
(root, hub, ``clock_tap_0_2``, ``hold_a[0][7]``: 0.477 ns slew at the hub,
4.312 ns insertion, latest register 4.380 ns at ss_100C_1v60), the skew
between zones before and after balance, the largest gate group (24
registers, 109 fF, 0.118 ns at tt_025C_1v80), and scan shift on the new
tree (hold met at both corners in both modes, worst +0.112 ns; 2,529 gates
open with ``scan_en``; 21 chains each on one clock). No full sign-off,
IR drop, DRC or gate-level scan simulation was run in the review.

=====  ========  ==========================================  ==========================================  ==========================================
ID     Severity  Finding                                     Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
PR-1   high      APB and lane gate buffers were sized with   Every clock is propagated before the gates  Sign-off clocks check at tt on the release
                 only core_clk propagated, on pin load       are sized, and a clock net without          layout; the stage's own stop
                 alone: the four APB buffers became          estimated wire stops the step (FLW-0306)
                 clkbuf_8 at 39 to 41 fF (73 to 103 fF with
                 wire), and 24 register pins behind
                 ``u_apb_front.u_request_gate`` reached
                 0.159 ns at tt_025C_1v80
PR-2   high      The plan's savings do not reach the goal:   Specification section 15 gives each fix's   Power check of each candidate layout,
                 147.08 mW on the first layout against       expected saving from run 27's table; the    ``make clock-power``
                 140.0; no budget by class                   run record compares them with the measured
                                                             ones; the goal stays in ``tb/pending``
                                                             until a layout meets it
PR-3   medium    Data-path power recovery did nothing: at a  Margin 0.3 ns; its effect is measured (run  Power check of run 30; sign-off setup
                 0.5 ns margin, above the worst slack after  30: 0.25 mW)                                slack on the release layout
                 repair (0.43 ns), the repair took itself
                 back (RSZ-9930)
PR-4   medium    Balanced by construction did not hold:      A matched delay cell was tried (trial s7)   Trials s5, s7, s8 in the run record;
                 without the 990 balance cells the spread    and made the latest register 0.15 ns        balance count in the tree step's log
                 was 0.93 ns; the short leaves' small front  later, so a clkbuf_1 stands there; the
                 buffer is 0.2 to 0.3 ns faster than the     specification says that the balance evens
                 gate it stands for                          out the rest and gives the cell count
PR-5   medium    Margin claims rested on release 1.2: on     Specification section 10 gives the          Clock report on the sign-off extraction of
                 this tree the extraction adds 0.40 ns to    extracted figures of this tree on both      the release layout
                 the estimate, leaving 0.12 ns of insertion  placements and the margins
                 and 0.12 ns of skew
PR-6   medium    Repeaters could appear silently on one      The span is 0 and means none, on every      Reading; tree step log (0 repeaters)
                 branch if a zone centre moved past the      wire alike; repeaters are sorted by number
                 1,600 um span; a span of 0 divided by
                 zero; ten or more repeaters sized out of
                 order
PR-7   low       The tap balance delays a tap only when it   Specification text corrected to the rule    Reading
                 is at least 0.37 ns early (truncation),     as built
                 not 0.15 ns as the specification said
PR-8   low       Sizing claims did not hold after            Specification gives the extracted figures;  Sign-off electrical check
                 extraction: 14 of 20 trunk cells over 0.20  all within the 0.75 ns net limit
                 ns (root 0.458 ns), 16 cells below the
                 taps over 0.25 ns
PR-9   low       The largest group load is 109 fF at the     Specification gives the figure; the group   Sign-off clocks check at tt
                 estimate, over the 99 fF of the table;      limit stays
                 0.118 ns at tt at its farthest register
PR-10  low       Dead code (split loop, unused procedure,    Removed and rewritten                       Reading
                 group handling) and stale comments
PR-11  low       The leaf balance read a pin's first clock   Guard added; front cells go in every zone   Reading; tree step log
                 without checking the list; a zone without   once any gate has a buffer
                 gates with a buffer built no front cells
=====  ========  ==========================================  ==========================================  ==========================================

8 Release 1.3 fourth power-recovery review
==========================================

The fourth power-recovery change (Layout run: power recovery, section 8:
the balance window, the gates on the engines' ``reg_rdata`` and the
broadcast data, the mark-count preload bench) was read before the release
layout by a reviewer who had no part in it, with the requirements, the
plan and its review. The reviewer proved the new broadcast equal at its
outputs to the previous one (a model checker, each gate a load enable,
``scan_en`` at 0, from the 6th cycle of a 6-cycle reset, at 6, 10 and 12
engines; the same proof fails with the flags reset to 0, with a bit stuck
and with a 4-cycle reset), ran the old and the new broadcast side by side
in a four-state simulation through reset (every output known and equal at
release; a gate enable unknown for at most one cycle when the clock stops
in reset), traced the 18 flags and 36 gates in the scan chains of run 38's
netlist and ran the scan shift simulation on it (21 chains, passed),
timed the new gate enables on runs 37 and 38 (worst setup +2.44 ns at ss,
worst hold +0.38 ns at ff), argued ``reg_rdata`` by case analysis, and
ran the mark preload bench and its failing case. No sign-off run,
equivalence check of the new netlists or gate-level four-state simulation
was part of the review.

======  ========  ==========================================  ==========================================  ==========================================
ID      Severity  Finding                                     Fix                                         Covered by
======  ========  ==========================================  ==========================================  ==========================================
PR4-1   medium    The window's comment predicted about 0.53   The comment and specification section 10    Clock report on runs 37 and 38; make
                  ns of extracted skew; run 38 (density       give the measured skews of both             signoff's clock report on the release
                  0.46) has 0.548 ns, leaving 0.052 ns of     placements and corners with their runs,     layout
                  the 0.6 ns limit; the 0.35 ns layouts and   and say that the margin rules out a wider
                  the trials had no record                    window; runs 35 to 38 and trials s9 to s18
                                                              are in the run record
PR4-2   medium    Specification section 10 still described    Section 10 gives the 0.33 ns window, the    Reading
                  the 0.30 ns window, about 990 cells and     cell counts and both placements' figures;
                  that tree's skew                            PR-5's figures are superseded by them
PR4-3   medium    Specification section 12 called the         Section 12 describes the mark preload       make mark-preload, make
                  counter preload the only forced state;      bench and its failing case; the README      mark-preload-fault (CI and make signoff)
                  the new bench was not described             lists it
PR4-4   medium    The equivalence proof, the activity         The run record's section 8 gives the        Reading
                  figures and the gate-open shares had no     reason's figures, the proofs' setup,
                  record                                      failing cases and undecided cases, the
                                                              shares and the layouts
PR4-5   low       Section 15's table left out the window      The table has the window's row and the      Power check of run 37
                  and said no layout existed                  measured savings
PR4-6   low       The fault rule accepted any failure that    Every failed check other than the count     make mark-preload-fault, seen to fail on
                  named engine 1 and ignored failures         must be a mark count of engine 1            a patch that sticks engine 2's bit
                  naming no engine
PR4-7   low       The sign-off still counts the mark-count    The run record gives the draw's score (27   Sign-off mutants check in make signoff
                  mutant as a survivor; no score on the new   of 30, 90%, over the 85% bar; control 19
                  RTL was recorded                            of 20)
PR4-8   low       The 18 flags and two comparators repeat     Kept: each gate is exact on its own; the    Reading; equivalence proofs of the run
                  what ``tick`` and ``mark_pulse`` carry      control bits would save about 0.07 mW;      record
                                                              section 15 says so
PR4-9   low       Section 15 left the reset term out of the   Added                                       Reading
                  ``reg_rdata`` gate's enable
======  ========  ==========================================  ==========================================  ==========================================


9 Release 1.4 spare cell review
===============================

The spare cells of release 1.4 (specification, section 16, and the flow's
spare script) were read before the release layout by a reviewer who had no
part in their plan, with the requirements and the release request. The
reviewer worked cases on the first development layout with spares (118
groups, the enables tied low, 996 rows): the clock path of a spare
register at ss_100C_1v60 with the gates opened in a timing session, a
change of one register and two gates at the far corner of engine 3's
region wired in a timing session, the scan chain trace, the clock report
and the spare list on that layout, the sign-off's structure, electrical,
constrained and clock checks on it, and the outline arithmetic. The
equivalence tool, the sign-off's equiv and rtl checks, the shift
simulation, the workload power run and DRC and LVS were not part of the
review. The table below gives the findings and what was done.

======  ========  ==========================================  ==========================================  ==========================================
ID      Severity  Finding                                     Fix                                         Covered by
======  ========  ==========================================  ==========================================  ==========================================
SP-1    high      With GATE and SCE tied low, timing takes    The gate's enable comes from the group's    ``make clock-report`` on every later
                  each spare gate's clock as a constant: the  reset register, D tied low, so the gate     layout: 0 unclocked, 390 spare registers
                  354 spare registers had no clock in any     shuts at the first clock after power-up     listed apart with their arrivals
                  view and the clock report failed            and timing sees a clock (specification
                                                              16.1)
SP-2    high      Group ``spine_24`` was split across the     A row piece counts only within a group's    ``view-spares`` (a spread check of 40 um
                  state SRAM (590 um of gated clock), which   width of the group's point; the flow        per group), sign-off electrical check
                  failed the sign-off's electrical check      stops if a group does not fit
                  (4 pins at 1.677 ns) and left a site
                  170.8 um from any group
SP-3    high      The keep-out was tested at the grid point   A group's point keeps a group's width and   ``view-spares`` (keep-out test on every
                  only, and seven groups had cells inside it  half of it clear of the keep-out, and the   cell)
                                                              keep-out is 60 um, the extent of the
                                                              overflowing gcells
SP-4    medium    Spare registers, ignored by the balance,    Clocked through their enable, the spare     ``make clock-report``: spare registers
                  arrived up to 0.38 ns before the earliest   registers enter the leaf balance like any   3.820 to 4.024 ns against 3.814 to 4.144
                  design register, which a fix would have     other register                              ns on the first 1,001-row layout (the
                  taken into the skew                                                                     estimate); release layout in the run
                                                                                                          record
SP-5    medium    The spares cost about 0.91 mW of clock      Section 16 gives the figure measured by     Sign-off power check on the release
                  power (gate clock pins and the leaves that  the power check on the release layout       layout
                  serve them), not one gate's
SP-6    medium    The pin channel rows are 300 to 550 um      Kept out, as the release asks; section      ``view-spares`` prints the channel rows'
                  from a group                                16.3 states the figure and that fixes       distance
                                                              there are not covered
SP-7    medium    A proof rule that fails when a spare        The layout netlist's copy leaves out the    ``make equiv`` on the layout, ``make
                  drives a design cell would also fail a      spares whose outputs reach only their own   equiv-spare-fault``
                  later functional change; the sign-off's     group and fails on any other; the
                  equiv and rtl checks were untested with     sign-off's equiv, rtl and structure
                  the spares                                  checks passed on a spare layout
SP-8    medium    The scan trace failed with 354 spare flops  Spare registers are left out by name only   ``make scan-chains``, ``make
                  in no chain; the stitching text left out    while in no chain and with SCE off          scan-spare-fault``
                  the gate                                    ``scan_en``; section 16.1 gives the gate's
                                                              part of a stitch
SP-9    low       The four-state check runs on the RTL,       Section 16.5 says so; the check's make      Reading
                  which holds no spares                       include says why it needs no exclusion
SP-10   low       The reach counts the register's pin load    Section 16.2 states it and the way round    Reading
                  only
SP-11   low       Section 9 and the flow settings still gave  Both give the 1,001-row outline and its     ``make utilization``
                  991 rows; the row count was not derived     derivation
SP-12   low       The flow's reach figure came from sampled   The flow measures the reach again from the  ``view-spares`` on every site of every
                  grid points, not the placed groups          placed groups' centres and stops beyond     row
                                                              150 um
SP-13   low       A fix script must clear the do-not-touch    Section 16.1 says so                        Reading
                  mark before editing a spare
SP-14   low       A spare gate moved onto a lane tree adds    Section 16.1 says so                        Reading
                  0.35 to 0.41 ns against the 0.5 ns lane
                  skew limit
======  ========  ==========================================  ==========================================  ==========================================

The reviewer's change of engine 3 (launch register, two spare gates, spare
register, at 136 to 148 um) timed at +7.63 ns of setup slack at
ss_100C_1v60 on the placement estimate, and the way back from the spare
register at +8.04 ns.
