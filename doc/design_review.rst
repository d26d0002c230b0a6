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

The bench does not reach bit 20 of ``LOST_EPOCHS``. At the shortest epoch of
10,000 cycles and one lost epoch per satellite and epoch, 2^20 lost epochs
take 874 million core cycles, or 8.5 s of operation.
