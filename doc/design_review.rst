Design review
=============

The plan was reviewed once before design work, against the requirements
alone, by three reviews that each looked for one kind of failure: ordinary
operation; limits, errors and mode changes; and budgets. Each finding below
was worked through with a concrete case, and the plan was corrected. The last
column names the test or run that covers the finding and its state at the
commit that the README names.

A second reading of the plan against the requirements, after the RTL was
frozen, raised five more cases (R13 to R17). Each was turned into a directed
test or check and run on the design as it stood. R13, R14 and R17 were faults
and were fixed in the plan, the model and the RTL. R16 was behaviour that the
plan left open, now settled there. R15 was already handled by the SRAM
wrapper, and its directed test passes.

The clock plan was revised for run r17 (clock gates copied to the leaves,
an own tree of equal depth) together with a floorplan change (the top
strip widened to about 100 um), and a fresh reading of the requirements and
the revised plan raised R18 to R22. R18 was fixed before the tree went on;
R19 is partly fixed; R20 to R22 are open or settled by a figure. R23 keeps
the clock trunk report's open state with its seven attempts.

After release 1.0 three more cases came to light (R24 to R26). R24 and
R25 were faults of the RTL, fixed and taken through a new layout run (run
r28). R26 was a gap in the constraints: shift mode now times scan_en, and
run r28 missed that setup, so the placement now builds the net as a tree.
R27 showed that R24's fix held only for a coder less than a line late; the
rule was changed and taken through run r30 with R26's tree. R28 showed that
R27's rule still held only across one frame start, so each stripe now keeps
its place in the coder's word stream over up to three ended frames. R29 and
R30 were faults of that place logic, with a word that fits no lagged frame
and with a word that fits no line at all. R31 is a clock-path slew miss of
the layout that sign-off's electrical item does not report.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Enables 1,1,1,0,1,1 at edges e1 to e6, reads at e1 to e3 for slots
       0 to 2. The capture flop loads D2 at the stalled edge e4 over D1, so
       slot 1 runs on the next stripe's weights and writes them back to its
       own address.
     - high
     - Port 1 reads every cycle; the macro sees the entering address on
       advance and a held copy otherwise; the capture flop loads only on
       advance (``pqr_sram``).
     - Bench run ``test=stalls`` (random single-cycle and longer stalls on
       both output streams in every phase, every word compared).
   * - R2
     - One full frame, then idle input. An enable that needs a sample keeps
       the last slots inside, so the final indices, tlast and reconstructed
       samples never leave.
     - high
     - A valid bit per stage; a missing input lets a bubble in; only output
       backpressure stalls; the loop keeps its state per stripe.
     - Every bench run ends its frame with idle input and checks every last
       word; ``test=stalls`` adds random input starvation.
   * - R3
     - Ns = 8, Nz = 4, Ny = 2. N at (1,0) is taken at (0,7) by the old rule,
       a line-0 slot where no beat is taken, so sigma and the directional
       differences at (1,0) and (1,1) are wrong.
     - high
     - The stream carries lines 0 to Ny-2; a beat is taken with each sample
       from (0, Ns-1) to (Ny-1, Ns-2).
     - Bench run ``test=sizes`` (cases min_ny2, min_ny3, wide_ny2, wide_ny3,
       single_line, nz80_narrow).
   * - R4
     - rst_n low for 10 cycles at line 10, column 50, while the DMA holds
       line-9 beats and the coder returns counts for lines 9 and 10.
     - high
     - tuser on s_prevline, m_recon and m_index at each frame's first beat,
       a line tag in the count word, and discard rules after a core reset.
     - Bench run ``test=resets`` (each reset alone in mid-traffic, partner
       models running, an access in the first cycle after release, then a
       full frame compared).
   * - R5
     - E(10) closed when (11,0,0) enters L3; the decision lands after that
       sample is quantized, so it carries m(10) while the rest of line 11
       uses m(11).
     - high
     - E(y) closes K = 8 samples before the line ends, counted in samples;
       each sample takes m at entry; the next line's first sample waits if
       the decision is late.
     - Bench run ``test=rate`` (case rate_control with random stalls; the m
       field of every index word is compared).
   * - R6
     - P = 3: d(z-2) is usable only six slots before band z's L1, so a
       partial-sum pipeline sized for twelve slots samples the wrong stripe.
     - medium
     - Six partial-sum stages; the weight read is issued nine slots before
       L1.
     - Bench runs at P = 3 on every stripe, and P = 4 where P_MAX allows;
       placed timing of the partial-sum stages (runs/).
   * - R7
     - A buf_16 at an SRAM address pin gives about 0.047 ns at the slow
       corner against the macro's 0.04 ns limit, on all 126 address pins.
     - high
     - A run-time copy of the SRAM Liberty with 0.10 ns in place of that
       limit, read by the flow and by sign-off, and wmask0 tied high. The
       plan's SDC limit was dropped because OpenSTA takes no transition limit
       on a pin from an SDC (STA-0100).
     - The placed flow's repair_design at the slow corner; sign-off's
       electrical check.
   * - R8
     - L4 as first planned (lookup and a 17 x 23-bit multiply) needs about
       11 adder levels and L5 about 9, against 7.5 available.
     - high
     - Seven adder levels a stage; lookups at entry; carry-save products;
       remainder from six bits; shift before a constant clip.
     - Placed slow-corner aged timing of each loop stage (runs/).
   * - R9
     - A clkbuf_8 leaf loaded to 0.40 ns at the slow corner gives 0.26 ns
       at the typical corner, over sign-off's 150 ps.
     - medium
     - The tree is built to about 0.23 ns at the slow corner; 0.40 ns stays
       the SDC limit.
     - Sign-off's clocks and electrical checks (after clock tree synthesis).
       Open: on the first tree 104 clock pins were over 150 ps at the
       typical corner; a leaf-buffer pass (flow/backend/clock_leaves.tcl)
       left 38, worst 0.227 ns, before routing.
   * - R10
     - A per-instance SRAM derate of 1.10 replaces the global 1.134, so the
       SRAM is the one cell without aging at the aged corner.
     - medium
     - 1.188 late and 0.90 early on the SRAMs at the aged slow corner.
     - The grade-set script's output, checked for drift in CI, and read back
       in sign-off's timing folder.
   * - R11
     - A count-return register clocked 0.12 ns after the port mean at the
       fast corner, with one buf_4, has hold slack -0.07 ns.
     - medium
     - Hold delay cells allowed on input paths; port registers on one
       balanced clock branch.
     - Sign-off hold at the fast corner and its port-skew check (after
       clock tree synthesis). Open: on the first tree 213 of the 214 clk
       port registers, all behind clock gates, arrive 0.3 to 1.28 ns after
       the clk mean at the slow corner, so the port-skew check will fail
       until they get a branch of their own.
   * - R12
     - A two-register change with a frame starting between the writes runs
       with a mixed configuration; a shadow copied at frame start reaches
       the previous frame's draining samples.
     - medium
     - Staging registers, an apply bit taken at the next frame start, and a
       changed frame waits for the pipeline to drain.
     - Bench run ``test=frames`` (writes during a frame, apply, back-to-back
       frames with and without a change, compared with the model).
   * - R13
     - After a core reset in line 0, the DMA's first beat of the cut frame,
       with tuser, waits at s_prevline, and the coder holds a count tagged
       0. The new frame takes both as its own, so its neighbours are
       shifted and it cannot be decoded.
     - high
     - The block is closed after every core reset: no sample is taken, and
       every previous-line beat and count word is dropped, until an apply
       requested after the reset. Software flushes the DMA and the coder
       first. STATUS.closed shows the state.
     - Bench run ``test=closed``.
   * - R14
     - lite_rst_n falls 0.1 ns before the clk edge that copies the staging
       registers into the shadow: some bits are copied as programmed and
       some as reset values. rst_n likewise changes m_index, m_recon and
       the status in mid-cycle under partners that keep running.
     - high
     - Every reset input is synchronized for assertion as well as release,
       so each clear starts just after an edge of its own clock. The flow
       repairs the clear paths with the clear arcs in its search, and an
       own check times them. The FIFO data bits and the register file's
       write merge no longer lie on them.
     - Bench run ``test=resets`` (resets at odd times, an output-edge
       monitor in every run); ``scripts/check_reset_paths.tcl`` in the
       placed checks (run r08: worst +0.492 ns), which fails on a copy
       with the old asynchronous assertion. Not checked: hold through the
       clear arcs at the fast corner.
   * - R15
     - Slot A enters E1 at edge 1 and edge 2 is stalled. A macro fed from
       the E0 address samples slot B at edge 2, so the capture at edge 3
       loads B's word for A, and A writes B's weights back to its own
       address.
     - high
     - None needed: the wrapper feeds the macro the held address during a
       stall (the fix of R1). The plan's memory rule now walks through this
       sequence.
     - Bench run ``test=stall_pattern`` (a stall after every advance at
       varied phases, every word compared). With the macro fed from the E0
       address in a scratch copy, runs ``test=rate``, ``test=stalls`` and
       ``test=resets`` fail.
   * - R16
     - Ns = 160, Nz = 80 applied, frames running, then rst_n alone: the
       shadow returns to its reset values and nothing reloads it, so the
       next frame runs on a geometry nobody programmed. After lite_rst_n
       alone it is open which configuration the next frame uses.
     - medium
     - After a core reset the sample port stays closed until an apply,
       which reloads the shadow from the staging registers that kept the
       programmed values. After a lite reset the core keeps its shadow until
       the next apply.
     - Bench runs ``test=closed`` and ``test=resets``.
   * - R17
     - Target 4.0 bits, a line costing 5.0 bits a sample at m = 0: +1.0 is
       over half of the 1.56-bit step, so m = 1; the line then costs 3.44,
       and -0.56 is over half of the 0.75-bit step from 1 to 2, so m = 0
       again, on every line.
     - medium
     - The dead band's lower side at m is half the cost of the step from
       m - 1 to m, its upper side half the step from m to m + 1.
     - Model unit tests (the example above alternated under the old law);
       bench run ``test=rate`` with case rate_hold, whose limits alternate
       under the old law.
   * - R18
     - A gate with 32 registers splits into two clusters of 16. Sixteen
       sdfxtp_1 clock pins (1.7 fF) and 100 um of wire give about 50 fF on
       an sdlclkp_4, the strongest gate of the kit, which is 159 ps at tt
       (186 ps with sdfrtp_1). Level 1 buffers with 12 gates over 300 um
       drive about 154 fF, 166 ps at tt on a clkbuf_16.
     - high
     - Clusters are also cut by estimated load: at most 40 fF on a leaf
       cell and 110 fF on a level 1 buffer.
     - Run r17 after the tree, STA at tt on placement estimates: no
       register or SRAM clock pin over 150 ps (worst 148 ps), against 460
       of 6,768 without the load limit. The gates' own clock pins reach
       205 ps; sign-off's clock pin check counts only the registers.
       Sign-off's clocks check on a routed run is still to come.
   * - R19
     - The root buffer was sized where its branch drivers stand and then
       moved to the clk pin, 1,130 um away, where it drives about 0.27 pF
       at 0.42 ns at ss. Long level 5 branches reach the same load, and
       a load over the largest size is only counted.
     - high
     - The root stays at the pin and drives one buffer at the centre,
       which drives the branch drivers beside it. Branches over the
       largest size's load are still only counted.
     - Run r17 after the tree: 5 of 2,180 clock cell outputs at 0.400 to
       0.411 ns at ss on placement estimates (one in the bypass tree).
       Sign-off's electrical check on a routed run is still to come.
   * - R20
     - The first cut of the tree runs down the middle of the central
       region, where the predictor's loop sits, so loop registers on
       either side share only the root, about 3.3 ns of uncommon clock
       path and 0.5 ns of derate spread.
     - medium
     - None yet. The loop keeps its slack with the tree.
     - ``scripts/loop_slack.tcl`` with propagated clocks on run r17's tree:
       the worst loop stage (L1) keeps +0.80 ns, against +1.49 ns with
       ideal clocks.
   * - R21
     - WEIGHT2 dout1[7] (29.0 fF in run r16) stands on WEIGHT2's top edge
       in the bypass corridor, which keeps its 204 um height. Widening the
       strip above the top SRAMs does not reach it.
     - medium
     - None yet.
     - Sign-off's capacitance check on a routed run of the new floorplan.
   * - R22
     - The grade set's text said hold is checked fresh at ff while the own
       reports also check it aged, where run r16 had 0.000 ns at
       u_core/u_beat_fifo/ring[11]. The floorplan text gave planning-era
       sizes (0.40 mm2, 2,820 x 1,880 um, a 1,350 um central region).
     - low
     - Plan text corrected; the ECO repairs hold to 0.10 ns.
     - Plan review; hold matrix on a routed run.
   * - R23
     - The clock trunk report holds every trunk net to met3 and met4 beyond
       1.5 um of its pins, and no routed run has met it: the router lays
       met1 and met2 pieces of up to 27 um beside the pins of the gate
       copies and tree buffers (median 2.8 um on run r17's routed
       database), although every met1 and met2 guide of a trunk net is pin
       access.
     - medium
     - Seven attempts, the last kept for the route only: guides on met3 and met4 for clock
       nets (runs r11, r12), the trunk rule through the ECO (r14), gates
       at the leaves and a tree of equal depth with fewer trunk nets
       (r17), and the trunk nets routed alone before the signal nets
       (run r18's trials on run r17's global route: with every layer open
       2,496 deviations, median 2.9 um, against 2,518 and 2.8 um; held to
       met3 and met4, none on the trunk-only route, but the signal route
       after it ran about thirty times slower and was stopped). The
       pieces come from the router's own pin access for a 0.6 um wire.
       Release 1.0 (run r21): 2,516 deviations on the routed database and
       3,459 on the final database (median 2.52 um), after the ECO routes
       every trunk net whole again (keeping the routed trunk wires left
       two trunk nets open in run r20).
       Sixth attempt (run r22): the trunk nets first in a session of their
       own, the signal route in a new one. The slowness of run r18 came
       from one session (the router keeps its first layer range); in a
       new session the signal route takes its usual time, but the
       met3-met4 wires come back with about 1,000 same-net markers and
       are laid again on every layer (1,991 and 1,789 deviations), and
       with met1 and met2 blocked outside windows round the pins (381,
       80 with smaller windows) the signal route left ten trunk nets
       without guides open (trial D, 423); with their guides kept it laid
       58 again (trial D2, 638) and left the bypass clock's port net
       unconnected. Not kept; runs/r22_trunk_study.rst.
       Seventh attempt (run r23): the router reads a regular 0.60 um wire
       as 0.30 um wide (a probe wire 0.15 um from it passes its check),
       and keeps a FIXED wire shape for shape; so after the trunk-only
       route the trunk wires are encoded FIXED and shadowed by a special
       net of their true boxes while every other net routes. On run
       r21's global route: 0 router violations, 0 deviations on the
       routed database, DRC and LVS clean, no open net; kept as the
       flow's detailed route. Open: the ECO routes every trunk net again
       (395 of 711 have new or changed pins), so the final database
       still fails; runs/r23_trunk_hold.rst. Run r25 (the flow with
       the held route): routed database 0, final database 3,192, with
       SIGNOFF PASS; runs/r24_clean_checkout.rst.
     - ``scripts/clock_trunks.py`` on the final database fails, on the
       routed database it passes since run r25; ``scripts/trunk_sort.py`` sorts the pieces by what stands
       over the pin.
   * - R24
     - Ns 8, Nz 4, Ny 33, LIMIT 8, TARGET 100, two frames back to back.
       The first frame's count of line 32 (tag 0, 0xFFFFFF) reaches the
       block after the second frame's line-0 close of its stripe. A frame
       start reset the expected tag to 0, so the word was taken as line
       0's count: line 1 ran at m = 7 and line 2 at m = 8 in place of 6,
       and the frame's own line-0 word was dropped. With other Ny the
       last line's words were dropped and counted at every frame boundary
       without a gap (6 a boundary) and accepted with one.
     - high
     - A frame start leaves each stripe owing the last line's count when
       it has not come; the stripe's first word after the start is
       discarded uncounted when it carries that line's tag. A count that
       came before the start is released unused, as before.
     - Bench test=count_frames (prompt coder, the late tag-0 word, a
       frame of one line); test=frames, test=closed and test=resets
       count no drop at frame boundaries.
   * - R25
     - lite_clk at half the clk rate, edges aligned. A write-1-to-clear of
       STATUS bit 8 whose bvalid rises one clk edge before the core sets
       COUNT_MISSING bit 0 lost the set: the register file holds the clear
       for one lite_clk cycle and the core applied it at both clk edges.
     - medium
     - The core acts on the first clk cycle of a clear only.
     - Bench test=missing_clear, the set 3 edges before to 3 edges after
       the edge that raises bvalid.
   * - R26
     - No mode timed scan_en: shift mode held it at 1 and functional mode
       at 0 by case analysis, and the flow false-pathed it while its
       comment said shift mode timed it. The tree to the scan flops' SCE
       pins and the clock gates' test enables had no figure.
     - medium
     - Shift mode times scan_en as a clk input with 25 ns of the 50 ns
       period. The flow checks only the port's hold, since a 5 ns budget
       at its 12.5 ns period could not be met (runs r26 and r27), and the
       placement builds the net as a buffer tree of three levels
       (flow/scan_enable_tree.tcl), since repair_design alone made it a
       chain (run r28).
     - Sign-off's shift-mode items: run r28 failed setup (-3.315 ns at ss
       aged on 390 SCE pins, a chain of 38 cells); run r30 passes every
       shift item, setup +14.846 ns at ss aged.
   * - R27
     - As R24, three frames back to back, with the coder returning every
       word in line order 288 index words (1.5 lines) late. R24's fix let
       the stripe's first word after a frame start end the owing whatever
       its tag, so the first frame's line-31 word ended it and the
       line-32 word (tag 0) was taken as the next frame's line-0 count:
       line 2 ran at m = 8 in place of 6. Ny 34 with the last two words
       late after the new line-0 close gave the same, with COUNT_DROPS 12.
     - high
     - A stripe that owes keeps the tag of its last word. A word whose
       tag follows it is a late word of the old frame: the owed tag ends
       the owing uncounted, any other is dropped. The first word out of
       that order is the new frame's and is judged. A stripe that heard
       no word of the old frame takes only the owed tag as the old
       frame's. Replaced by R28's rule.
     - Bench tests late_coder and late_last_lines (run frames) fail on
       the RTL before the fix and pass after it, at P_MAX 3 and 4;
       lost_last_words (run stall_pattern) loses every stripe's last
       word and catches sign-off's mutant 20.
   * - R28
     - Four frames of Ny 4 back to back with the coder returning every
       word in line order 864 index words (4.5 lines) late, all counts
       0xFFFFFF. At the second frame's start no word of the first had
       come, so R27's rule took only the owed tag as old, and the first
       frame's words of lines 0 to 2 were taken as the second frame's
       counts: lines 2 and 3 ran at m = 8 and 9 in place of 6 and 5 from
       the second frame on, and COUNT_DROPS read 24 in place of 72. With
       the coder 3.5 lines late the limits held, but the old line-0 words
       were held as new counts and not counted as drops.
     - high
     - Each stripe keeps its lag (0 to 3 ended frames), the lines still
       owed of the oldest and the tag of the first of them, with the
       lengths of the last three frames. A word belongs to the first owed
       line with its tag; one that fits none passes on to the next frame.
       A stripe that would lag a fourth frame drops every word until a
       core reset. A frame with no word now looks like a coder a frame
       late, so test_rate resets the core after rate_open.
     - Bench tests lagging_frames (Ny 4), lagging_frames_ny5 (Ny 5, 5.5
       lines late) and lagging_drops (3.5 lines late, COUNT_DROPS read in
       the second frame) fail on the RTL before the fix and pass after
       it, at P_MAX 3 and 4; lagging_lengths, lagging_lost and
       lagging_three cover the kept lengths, the lost stripe and a lag
       of exactly three frames, and kill sign-off's mutants of them (run
       frames). test_rate shows rate_hold's words all dropped after
       rate_open, then resets the core.
   * - R29
     - Ns 8, Nz 4, LIMIT 8, rate control on, counts 0xFFFFFF, frames of
       4, 2, 8 and 8 lines. The first frame's words of lines 0 to 2 come
       during the second frame, no further word comes until the third
       frame's line 2, and from then on each word comes one cycle after
       its line. At the third frame's start every stripe lags two frames.
       The third frame's line-2 word fits no owed line of either, so it is
       that frame's count, but it was dropped: the close of line 3 kept
       the last bias, set COUNT_MISSING, and line 4 ran at m = 4 in place
       of 6. With three lagged frames the third frame's last word was
       dropped and the fourth frame's words of lines 0 to 3 were taken
       for the third's (line 2 at m = 6 in place of 8).
     - high
     - A word that fits no owed line of the oldest lagged frame is tried
       against each later lagged frame from its line 0 and then against
       the frame being closed, where it is judged as usual.
     - Bench tests lagged_current and lagged_three_current (run
       count_delay) fail on the RTL before the fix and pass after it;
       lagged_second (same run) covers a word of the second lagged frame
       and kills a mutant of that lag step.
   * - R30
     - Ns 8, Nz 4, Ny 3, rate control on, two frames back to back, the
       first frame's line-1 words tagged 30 and its line-2 words after the
       second frame's start. The stray word left its stripe owing a line
       of tag 31, so the late line-2 words fit nothing and were dropped:
       COUNT_DROPS grew by 12 in place of 6. With Ny 33 and the line-30
       words tagged 5, the first frame's line-32 word was taken as the
       second frame's line-0 count (line 2 at m = 8 in place of 6).
     - high
     - A word that fits no closed line from the stripe's place (a
       duplicate or a wrong tag) belongs to no line and leaves the place
       where it was. One passed on from a lagged frame leaves the stripe
       at line 0 of the frame being closed. The plan, Count return, says
       so.
     - Bench tests stray_tag and stray_tag_late (run stall_pattern) fail
       on the RTL before the fix and pass after it; lagged_duplicate
       (same run) repeats a word of the ended frame at the new frame's
       start and kills a mutant of the place it leaves.
   * - R31
     - Layout of run r44 (rebuilt as run r45) at ss 100C 1.60 V, func and
       shift mode, with the SDC's set_max_transition -clock_path 0.40. A
       level 2 clkbuf_16 of the clk tree drives 17 level 1 buffers over
       476 um; their inputs read 0.4502 ns, 19 clock pins in all over the
       limit. Sign-off's electrical item passes.
     - high
     - The tree builder sizes every net for at most 0.30 ns of Liberty
       slew at ss, splits a level 2 or 3 node over 12 children or
       180 fF into buffers at the same level, and puts a repeater on each
       top-level branch and pin trunk; the ECO's slew guard holds every
       clock cell to 0.36 ns at ss on the extracted wires (the plan,
       Clock tree).
     - Own check scripts/clock_slew.tcl (every clock pin at ss, tt and ff
       in both modes): fails on run r45's final database (19 pins, run
       r45) and on the placed database (checks-bad, run by hand on run
       r45's placement: 7,216 of 7,216 pins). On run r46's final
       database, 0 of 12,012 pins over at ss, tt and ff (0.3468 ns
       worst, run r46); no whole sign-off run of run r46 yet.
