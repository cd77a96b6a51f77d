Design review
=============

The plan was reviewed against the customer's requirements before design work
started, by working concrete cases through it and recomputing its budgets.
Findings R1 to R13 came from that review and S1 to S5 from a second review of
the revised plan. Every fix of R1 to S5 is in the plan as it stands in the
Specification, Interface and Floorplan chapters.

Findings C1 to C6 come from a review of the closure decisions after the first
full pass, with every level routed.

Findings L1 to L6 come from the same kind of review of the detector lane after
it moved from one setup unit and one selector per level to shared units (the
Detector lane chapter). The fixes of L2, L3, L5 and L6 are in the design, and
L1 and L4 are open.

Severity S means that a requirement is missed or the design fails, and M
means cost or risk. The covering tests are the bench runs and the flow runs
named in the Verification chapter. A status of planned means that the test or
run is written into the plan but has not passed yet, and open means that the
fix itself is not settled.

.. list-table::
   :header-rows: 1
   :widths: 5 5 34 32 16 8

   * - ID
     - Sev.
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - S
     - Each ``fakeram_256x128`` has 267 pins on one M4 edge and blocks M1 to
       M4, and a lane has no M6. With two rows of macros at the far side,
       about 1,036 nets had to cross an 8 um gap of about 340 tracks, and a
       facing pair put 534 pins into one 12 um channel of 583 tracks.
     - A pin channel of about 10 um for each macro, the rows at the lane's
       top and bottom edges facing a central logic band, and the factor word
       stored by column so that only rotated values and ``R`` cross the band.
     - lane global route (R1), no overflow, before RTL freeze
     - met: no overflow, with every cell on the banks' signal pins placed at
       its own channel mouth (run ``detector_lane_groute_27``)
   * - R2
     - S
     - At power-up the activity controller closed the partition gates before
       the pipelined reset reached the partitions, so their flops were never
       reset and a stray acknowledge or beat followed. A gate on the top's
       own tap could stop the logic that drives it.
     - Every gate is held open from reset assertion until the farthest
       partition has left reset plus 2 cycles. The top's tap is a matched
       buffer.
     - four-state reset simulation with the partition ports, reset_core,
       reset_both
     - passed: reset_core, reset_both, four-state reset simulation
   * - R3
     - S
     - ``hest_ready`` rose at edge 3 while the QR engine left reset at edge 4
       or later, so a beat offered in between was taken by logic in reset and
       the three-beat framing slipped.
     - The input readies come from the last stage of the longest reset
       pipeline (made exact by S3).
     - reset_core, reset_both, each with a beat in the first cycle after
       release
     - passed: reset_core, reset_both
   * - R4
     - S
     - With a single descriptor, the next packet's descriptor written while
       about 1,054 vectors of the current packet were buffered reformatted
       them. A missing descriptor silently reused the last one.
     - Two descriptor slots and a packet tag carried by every vector through
       lane, order queue and merger. Estimates and vectors wait for a pushed
       descriptor. A push into a slot in use fails with ``apb_pslverr``.
     - backtoback, errors (missing descriptor)
     - passed: backtoback, errors
   * - R5
     - S
     - A vector with index 1960 at ``N`` = 1960 went to lane 0 address 490,
       which is never acknowledged, and blocked the buffer. A lost
       end-of-packet made the next packet use stale factors.
     - The packet ends by the descriptor's count of accepted vectors, and the
       flag is only cross-checked and counted. Factor beats and acknowledges
       carry the tag. An index of ``N`` or more is handled as in S1.
     - errors (index at or above ``N``, lost end-of-packet)
     - passed: errors
   * - R6
     - S
     - Only request and acknowledge crossed. A push during a core reset held
       ``apb_pready`` low for the whole reset, a push acknowledged just before
       the reset was lost without error, and an ``rst_n`` pulse shorter than
       2 ``pclk`` periods was not seen on the APB side.
     - A synchronized core-reset flag in ``pclk``, a four-phase handshake, a
       pending push completed with ``apb_pslverr``, the sticky bit
       ``STATUS[1]`` and a minimum reset length of four ``pclk`` periods.
     - apb, reset_core
     - passed: reset_core, apb
   * - R7
     - S
     - With ``llr_ready`` only sampled into a register, the merger could send
       one beat every 2 cycles, 8 cycles per four-stream 1024-QAM tone
       against the FFT's 7.4, and the buffer filled about 179,000 cycles after
       the QR engine finished.
     - ``llr_ready`` drives the load enable of a two-entry output stage, so
       the port can send a beat in every cycle.
     - workload (cycles per tone at most 4.0), backpressure seeds 1 and 2
     - passed: workload (4.000), backpressure
   * - R8
     - S
     - Skew terms of 20 ps between taps, 40 ps inside a tree and 30 ps between
       levels could add to 130 ps against 100 ps. Insertion of 200 + 320 + 30
       + 20 = 570 ps left no room in 595 ps. Leaf gates below a scripted tree
       are not balanced by the tree builder.
     - Taps within 20 ps, every sink within 25 ps of one common below-tap
       target and level means within 5 ps, 80 ps in all. Insertion of 200 +
       330 ps. No leaf gates from synthesis.
     - clock tap/skew report at every corner, flat timing
     - partly: pin to tap 147.8 to 177.7 ps at SS extracted on interim
       views (run ``pregel_demod_route_7``); open: tap spread 29.9 ps, the
       QR engine 27 ps below the common target, and the lane's synthesis leaf
       gates, which this fix rules out; the lane's tree stage balances their
       branch means to 327 to 354 ps at SS (run ``detector_lane_cts_5``)
   * - R9
     - M
     - A partition input due by 35% of the period left the top 214 ps after
       the launching flop's clock-to-output. The 750 ps stage figure left out
       skew and OCV.
     - The top delivers partition inputs by 65% and a partition drives its
       outputs by 35%. Stages get 665 ps inside a tree and 575 ps between
       levels.
     - placed timing per level, flat timing
     - planned
   * - R10
     - M
     - 1,104 SRAM inputs per lane with about five hold buffers each came to
       about 13% of the lane's cell area against 10%.
     - Hold buffers on the common net ahead of the bank split, reported on a
       line of their own.
     - hold-buffer area report
     - planned
   * - R11
     - M
     - At ``N`` = 234 lanes 0 and 1 own 59 tones, so a symbol takes 944
       cycles, 4.03 per tone, above the 4 stated.
     - The rate is stated as ``16 ceil(N/4) / N`` and the 4-cycle goal is
       measured at ``N`` = 1960.
     - workload, n234
     - passed: n234 (4.034), workload
   * - R12
     - M
     - OpenSTA passes no edge through an ASAP7 clock gate whose enable or test
       enable is held at 1, so a constant enable or a case-set ``scan_en``
       left registers untimed in the flow.
     - The top's tap is a buffer. The flow's SDC and the shift sign-off
       mode leave ``scan_en`` and ``test_mode`` free, and only the
       functional mode sets them.
     - placed timing per level in both modes (no unconstrained endpoint in
       ``check_setup``, which still sees a clock at a register behind such a
       gate)
     - planned
   * - R13
     - M
     - Soft bits depend on ``K``, so setting ``K`` after synthesis made every
       expected output written before it wrong.
     - The model takes ``K`` as a parameter, ``make`` regenerates the cases
       when it changes, and ``K`` is set once after the first synthesis.
     - directed, workload and the other bench runs on the regenerated cases
     - passed: cases regenerated at K = 4
   * - S1
     - S
     - With ``N`` = 4, one symbol and vectors 0, 1, 2 and 7, dropping vector 7
       left the packet one vector short. The next packet's first vector would
       have completed it, or the next packet's estimates would have waited
       forever, and ``llr_`` would have carried 3 tones where 4 were
       expected.
     - Every accepted beat counts toward the packet. A vector with index
       ``N`` or more stays in its place as an error tone and leaves as zero
       soft bits with the error flag.
     - errors
     - passed: errors
   * - S2
     - S
     - The release of a descriptor slot was not defined, so a third push
       could reformat tones of the first packet that were still in flight.
     - A slot stays in use until its packet's last soft-bit beat is accepted
       on ``llr_`` and the estimates of all its tones have been taken. A push
       into a slot in use fails with ``apb_pslverr``.
     - backtoback
     - passed: backtoback
   * - S3
     - S
     - ``hest_ready`` and ``rx_ready`` stayed high for several cycles after
       the logic behind them had entered reset.
     - Both are low after the third edge that follows the fall of ``rst_n``,
       one cycle before any register behind them is reset, and rise only
       after the last partition has left reset.
     - reset_core
     - passed: reset_core
   * - S4
     - S
     - A 240 um spine leaves gaps of 50 to 85 um beside it where channels may
       be at most 12 um. Narrowing the spine changes the die ratio, and the
       lane outline depends on both.
     - The spine is sized from its contents, and the lane outline and the die
       are solved together from the first synthesis.
     - lane global route (R1), placed timing per level
     - partly: spine 152 um from its contents, channels at most 11.9 um; the die ratio is 1.11, listed as open
   * - S5
     - S
     - The top's IR-drop check had no current for the partitions. Its power
       table lists only the symbol-buffer macros, while its straps also feed
       the lanes and the QR engine.
     - The top's drop analysis takes each hardened partition's full-load
       power, SRAMs included, drawn at its M5 supply pins. This is the
       sign-off default for a hardened block, which uses the block's own
       run.
     - IR drop in the top's sign-off run
     - open: with the partitions' own sign-off runs in its build folder, the
       top's run draws 62.4 mW for each lane and 27.8 mW for the QR engine
       and reads 2.28% on VDD and 2.40% on VSS, the worst inside ``u_lane3``
       (run ``pregel_demod_final_6``); earlier runs had no partition run of
       the same GDS beside them and drew 0 W for the partitions
   * - L1
     - S
     - At the planned ``K`` = 8 each shared unit passes 4K = 32 records a
       tone and the frame is 3K + 12 = 36 cycles, so the four lanes take a
       tone every 9.0 cycles against 4. From ``K`` = 6 (7.5 cycles) the rate
       is also below the FFT's one tone per 7.4 cycles. The lane bench
       measured 16, 27, 30, 33, 36, 39, 42, 45 and 48 cycles a lane tone at
       ``K`` = 4 to 12, bit-exact at every ``K``. No schedule can do better
       than 4K cycles a lane tone, because each unit serves four levels of
       ``K`` records.
     - None within this structure. Four cycles a tone above ``K`` = 4 need
       ``ceil(K/4)`` sets of setup units and selectors in each lane, which
       the cell ceiling does not allow (L4). ``K`` stays at 4, where the rate
       is met. The 16-cycle schedule of the Interface chapter holds only at
       ``K`` = 4. Since the stream of L3 takes 28 cycles, the lane bench
       measures 16, 24, 26, 41, 44, 47, 50, 53 and 56 cycles a lane tone at
       ``K`` = 4 to 12, bit-exact at every ``K``.
     - lane bench rate test at ``K`` = 4 to 12, workload
     - open
   * - L2
     - S
     - The selector gives one survivor a cycle, so the offer select, the
       compare tree over ``K`` offers, the take decode, the saturated 21-bit
       step and the compare of the two frontiers form one register-to-register
       loop. The selector alone, mapped to RVT cells and timed unplaced at SS,
       misses by 514 ps over 37 cells at ``K`` = 4 (1,076 ps at 8, 1,589 ps
       at 12). In the placed lane its frontier registers miss by 343 ps after
       repair with faster cells (run ``detector_lane_place_5``). A pipeline
       stage cannot be added, because the loop must close in one cycle.
     - Each parent forms a cycle ahead the state that it will have if taken
       (moved metric and step, validity and the side it offers next) from its
       own registers, in parallel with the tree. The loop then holds only the
       offer tree, the take decode and a 2:1 select. As built, each parent
       keeps its offered side and its other side in registers, with the
       offered side's metric one point further out and its own copy of the
       weight, every pair of offers is compared at once, and both outcomes
       of a take are formed beside the compares (28 flops a parent, 112 in
       each selector at ``K`` = 4).
     - ``tests/unit/detector_lane/review_selector_loop.sh`` (fails while the
       loop misses), lane placement
     - partly: the script, now with the flow's adder mapping, reads -3 to
       -10 ps at ``K`` = 4 against -433 ps on the RTL before; placed, the
       selectors' paths read -21 ps at most (run
       ``detector_lane_rtl_place_12``) and meet timing with clock gating
       (run ``detector_lane_rtl_place_13``)
   * - L3
     - S
     - At ``K`` = 4 the four windows of each unit fit 16 cycles only because
       a stream takes 2K + 12 = 20 cycles, 4 more than the frame. One more
       stage in the I unit, the Q unit or a selector, such as the split of the
       I unit's 12x6 products that the Specification chapter (Stage budgets)
       asks for, makes it 21 cycles. The lane's own frame rule then gives 17
       cycles, 4.25 cycles a tone. Streams of 22 to 26 cycles give frames of
       18, 19, 19, 20 and 21, and only 28 and 36 give 16 again. The stages
       that miss timing (L2, Detector lane chapter) cannot be deepened
       without this loss.
     - Keep every stream at 20 or 28 cycles. Stages are added in the I and
       Q paths together with a delay line on the record from the Q selector
       to the I unit (about 60 bits, so about 60 flops a cycle) that brings
       the stream to 28 cycles. A column can take one more stage only, since
       its I rounding would otherwise read the next tone's exponent after the
       capture at phase 1. As built, the stream takes 28 cycles with five
       stages added to the I unit and three to the Q unit, each of them a
       split of a stage that missed timing (Detector lane chapter), and no
       delay line.
     - workload (cycles per tone at most 4.0) and the lane bench rate test
       (16.00) after every change of depth
     - passed: workload (4.000), lane bench rate test (16.00)
   * - L4
     - S
     - The lane synthesizes to 58,270 cells at ``K`` = 4 (run
       ``detector_lane_synth_2``), 27% over the ceiling of 46,000, and about
       24,000 of them are the 8,134 flops with their enables. At 54% the
       placed core is 182.7 x 198.7 um (run ``detector_lane_place_5``), while
       the top floorplan gives each quadrant a lane of 135 x 200 um. With the
       placed lane the die is 2 x (10 + 182.7 + 12) + 152.0 = 561.4 um wide
       instead of 466.0 um, 20% more area.
     - None settled, and the ceiling is not relaxed. Each selector keeps four
       copies of a parent's state (staging bank, frontier registers and two
       payload banks), and a structure with less state per parent is needed.
       Its cost must include the fixes of L2 and L3. With those fixes the
       lane synthesizes to 68,064 cells and 10,386 flops (run
       ``detector_lane_rtl_place_12``), and with clock gating at synthesis
       to 49,878 logic cells (run ``detector_lane_rtl_place_13``).
     - lane size check, top floorplan check
     - open
   * - L5
     - M
     - The hold is registered and acts once the FIFO count would pass 2, so a
       push in the cycle after the decision can take the count only from 2 to
       3, and the fourth entry never holds a beat. With the top's buffer
       draining in 10% and 2% of cycles the lane was held for 602 and 31,632
       cycles, and the count never passed 3.
     - Hold once the count would pass 3. The push after the decision then
       fills the fourth entry at most, and under backpressure the lane is
       held one beat later. As built, the soft-bit beat is registered before
       the FIFO, so the beat pushed in the cycle of the decision fills the
       fourth entry, and the hold still acts at a count of 2.
     - ``tests/unit/detector_lane/review_hold.sh`` (fails while the count
       stops at 3)
     - passed: review_hold.sh, 4 of 4 entries at 10% and 2% drain
   * - L6
     - M
     - The lane bench's stall test drains the top's buffer in 30% of cycles,
       more than its cases need at 1.7 beats a tone, so the hold never acts
       in it (0 held cycles). At 10% and 2% drain the same bench held the
       lane for 602 and 31,632 cycles and stayed bit-exact. The hold is
       covered only by the top bench. A copy of it with a hold counter, not
       kept, showed backpressure seeds 1 and 2 holding each lane for 241 to
       348 and 35 to 49 cycles.
     - Lower the stall test's drain to 10%.
     - ``tests/unit/detector_lane/review_hold.sh`` (fails while the stall
       test holds nothing)
     - passed: review_hold.sh, the stall test holds the lane for 602 cycles
   * - C1
     - S
     - With the plan's windows a channel register can launch 50 ps ahead of
       a lane port register on its mean leaf, so hold at FF needs about 75 ps
       with 5% OCV and 8 ps of uncertainty, while the fastest data arrives at
       about 52 ps. The lane met it with up to seven hold buffers a port and
       then missed setup by 121.8 ps (run ``detector_lane_eco_6``).
     - Port registers on leaves at the mean. The top delivers every data
       input of a partition at least 50 ps after the partition's mean clock,
       by its own repair in the channel, and the partitions take 50 ps as
       their minimum input delay in both modes (Specification chapter,
       partition port budgets).
     - flat hold at SS and FF on the final data, with no hold buffer in front
       of a partition port register
     - open: hold buffers in front of port registers fell from 1,590 to 506
       in the lane and from 598 to 83 in the QR engine (runs
       ``detector_lane_eco_7``, ``qr_engine_final_3``), since 50 ps falls
       short of the 57 ps that the corrected derivation gives; the lane's
       setup misses at its ports are gone; flat hold passes at SS and FF on
       the final data, the worst boundary +7.5 ps at FF (run
       ``own_checks_final_5``)
   * - C2
     - S
     - The lane's gated branches balance to 327 to 354 ps at SS and delay
       buffers can only add, so sinks within 25 ps of 354 ps reach 379 ps
       while the top's start near 275 ps, 124 ps of skew with the tap spread.
     - One common below-tap target set by the latest branch that cannot be
       shortened, every level balanced to it, or the gates moved up towards
       the tap.
     - own skew and insertion script from the ``clk`` pin at every corner
     - open: every tree still aims at 300 ps, skew 109.4 ps at SS (run
       ``own_checks_final_5``), best 104.8 ps (run ``own_checks_final_4``)
   * - C3
     - S
     - At the spine's 152 um width the QR engine would be 87.5 um tall, and
       the region south of it 23,010 um2, as large as today's south region
       and side gaps together. The top's cells fill at most 18% of it.
     - The QR engine keeps its signed-off outline, and the 30.9 um gaps
       beside it stay listed against the 12 um rule with their cause.
     - own channel script, which lists every gap and the logic region's
       density (10.7% placed, 11.5% final, run ``pregel_demod_final_6``)
     - open, listed as ``floorplan_aspect_ratio``
   * - C4
     - S
     - The top's run fed each net along whole M7 straps held ideal. Between
       chip contacts about 40 um apart the M6 and M7 mesh would drop most of
       the top's 8.4 mV sideways.
     - The chip's M8 straps cross every M7 strap at most 43.2 um apart, and
       the top's sign-off run feeds each net at those points
       (``power.sources``). The own IR script, with the partitions' current
       along their straps, reads 0.71% on both nets, the lanes' pins 0.2%.
     - own IR script (run ``pregel_demod_ir_contacts_1``) and the top's
       sign-off ``ir`` check
     - own script passed (0.67% and 0.73%, run ``own_checks_final_5``); the
       sign-off check reads 2.65% and 4.32% (runs ``pregel_demod_final_7``
       and ``pregel_demod_final_9``),
       since it ties a partition's current to the middle of each strap, and
       stays open as a ``tool:`` row
   * - C5
     - S
     - M4.S.2 inside the ``fakeram7_2048x39`` copies is no class that stock
       blocks break, and the project's stream drew the SRAMs from their LEF,
       where the platform's stream leaves them empty.
     - Every level streams the SRAMs as empty cells, as the platform does.
     - sign-off ``drc`` and ``lvs`` on the restreamed GDS of every level
     - passed: DRC and LVS pass at every level on the restreamed GDS (runs
       ``detector_lane_eco_10``, ``qr_engine_final_3``,
       ``pregel_demod_final_9``)
   * - C6
     - M
     - Judged on the final databases the lane reads 56.7% and the QR engine
       60.8%, against 54.9% and 58.3% before the tree.
     - None: the target sets the outline. The floorplan check judges the
       placed database and reports the final figure beside it.
     - own utilization script
     - passed on the placed databases

Checked without a fault
-----------------------

We worked the lane's other hazards through and found them sound:

- The windows of each unit and selector stay apart at every ``K``. Above
  ``K`` = 4 the frame of 3K + 12 is the shortest for the present latencies,
  with the four windows at 0, 12, K + 12 and 2K + 12. The lane bench passes its rate, stall,
  overlap and reset tests bit-exact at ``K`` = 4 to 12 (45 runs).
- A factor write that meets the read slot waits one cycle. Beats of one
  column are at least 16 cycles apart, so the waiting write never meets the
  next beat. The overlap test deferred 91 writes and stayed bit-exact
  (``review_hold.sh``).
- A reset in mid-tone clears every valid bit and counter, and the registers
  without a reset are reloaded before they are read. The root-valid stage at
  ``K`` = 4 has no reset, but the reset holds the phase at 0 with the hold
  open, so the stage loads the cleared tone valid after two reset cycles. The
  reset test passes at every ``K``. A copy of the lane bench that moved the
  reset over 221 offsets, 0 to 220 cycles after the sixth vector, stayed
  bit-exact at every offset. That copy is not kept.
- A vector credit reaches the dispatcher 3 cycles after the read, and the
  next vector reaches the lane's buffer about 11 cycles after the read, a
  re-read of the held word included. Two credits cover 32 cycles, one frame
  for the buffered vector and one for the replacement.
- The soft-bit credit of eight beats covers at least two tones, since a tone
  has at most four beats.
- At ``N`` = 1960 the workload gives 4.000 cycles a tone. Where ``N`` is not
  a multiple of 4 the rate is ``16 ceil(N/4) / N`` as stated (R11), 4.034 at
  ``N`` = 234.
