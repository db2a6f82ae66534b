.. ===========================================================================
.. design_review.rst  Review findings on the teak_ct plan
.. ===========================================================================

=====================
Teak-CT Design Review
=====================

----------------
1. Plan review
----------------

The plan of teak_ct was reviewed against the requirements before design work
began. Concrete cases were worked through it step by step, covering area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every fault
below was shown with its failing case, and the plan was fixed before the RTL
was written. The findings are listed below, most severe first, with the test
or run that covers each fix. Run names in quotes are testbench runs
(Teak-CT Specification, section 13.3).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A dead neighbour stops returning credits. The transmitter feeding it
       waits at zero, the diagonal scheduler stops all four outputs, the row
       halves stay held, and within about two frame periods every live chip
       holds ``in_ready`` low.
     - high
     - A transmitter without credit for longer than LINK_TIMEOUT marks its
       link down and drops its traffic, and the host can disable a link. One
       dead neighbour costs only its own sources, which are zero-filled and
       flagged.
     - "dead_neighbour"
   * - R2
     - While idle, the first of two back-to-back flits is taken by the free
       input register before the wake reaches the root gate, and the first
       gated edge writes only the second. The flit, its credit and the flit
       pairing are lost, and the ingress loses its first word the same way.
     - high
     - The first gated stage behind each free input register opens
       combinationally on that register's valid bit. The credit inputs and
       counters stay on the free clock.
     - "wake_idle"
   * - R3
     - The farthest sinks lay 3.8 to 3.9 mm from the clock pin, and with a
       divider flop in the divided trees the far gated sink came to 3.6 ns,
       about 4 ns with one leaf buffer, against the 3.5 ns limit.
     - high
     - The divided clocks come from root gates, so no divider flop sits in any
       tree and every tree has the same cells. The south banks turn to R180
       and the packer gathers in the middle of the south channel, which
       brings the farthest sink to about 3.4 mm and the budget to 3.06 ns.
     - trial tree at placement, at ss with and without derate, and the clock
       script on every routed run
   * - R4
     - A source late at its row-mate is zero-filled there and sent on time to
       the destination. The column header named only source columns, so the
       destination emitted zeros with the late flag clear, for twelve of the
       sixteen sources.
     - medium
     - The column header carries the sender's four row-bank late flags, and
       each output flag is the OR of that flag and the column-hop flag.
     - "late_sources"
   * - R5
     - Reset stopped the divider flops first, so clk_half and clk_quarter
       stopped with ``bf_valid`` still high, and the first ``bf_clk`` edge
       after release delivered a stale word with no header.
     - medium
     - During reset the divided gates open on every cycle, so every domain is
       reset within a few edges and no clock stops first. The domain resets
       are held for two clk_quarter periods after the divided clocks restart.
     - "reset_phases"
   * - R6
     - A chip that leaves reset before its neighbour returns its initial
       credits while the neighbour's counters are still in reset, and they
       are lost for good.
     - medium
     - Initial credits start 64 clk_root cycles after reset ends, and the
       releases of all chips must lie within 48 cycles.
     - "reset_skew", ``model/link.m``
   * - R7
     - While the output is busy with frames, a read response that waits for
       a slot in which no frame is ready gets one about 1,550 clk_root cycles
       after the read, and none before the observation ends when the packer
       always has the next frame ready (a backed-up array, or a chip whose
       row is ahead of the others). A burst of reads overflows a short queue,
       stalls the ingress for about a frame, and the chip is zero-filled at
       every other chip.
     - high
     - A waiting response takes the slot after each frame's last word, so it
       leaves within 1,039 cycles and each response ahead of it adds 1,032.
       An eight-entry response queue and a host limit of eight outstanding
       reads. A ninth read holds ``in_ready`` low and nothing is lost.
     - "config_reads", "response_latency"
   * - R8
     - Idle enable registers on an early clock branch (about 1.1 ns), fed from
       registers at 3.2 ns, give clk_root paths 2 ns of skew against the
       0.6 ns limit.
     - medium
     - The enable registers are ordinary clk_root registers. The gating check
       still keeps about 9 ns of slack.
     - skew per domain from the clock script, and the gating slack at sign-off
   * - R9
     - The unit estimates sum to about 24,000 placed cells at a buffer depth
       of 32 and about 33,000 at 64, short of the planned 35,000.
     - medium
     - RX_DEPTH is set within 16 to 64 after the first synthesis. If 64 still
       falls short, the planned size is corrected in the specification, and
       no logic is added to reach it.
     - cell count of the first synthesis and placement, recorded in
       ``runs/`` with the depth chosen
   * - R10
     - The two link budgets of 7.3 ns exceed one period together, so the
       credit round trip is at least 16 cycles with the adapter stages, and
       a depth of 16 has no margin.
     - low
     - The round trip is stated with its adapter stages. The scheduler stalls
       all outputs together when a column transmitter runs short, and a frame
       still fits in its period for round trips up to about 30 cycles.
     - "round_trip rt=16", "round_trip rt=24"
   * - R11
     - Ten pins on each side face of an end bank are reachable only through a
       1 um core margin.
     - low
     - A 10 um channel under a hard placement blockage between each end bank
       and the core's side edge. The channel carries no pins and holds no
       cells.
     - floorplan check at placement, and routing without an open or DRC
       marker at those pins
   * - R12
     - Divider flops clocked from the ``clk_root`` pin see no scan_clk in
       shift mode, which breaks full scan.
     - low
     - Removed with R3. The divide counter is an ordinary clk_root register on
       a scan chain.
     - scan shift simulation through every chain of the final netlist

------------------
2. Second review
------------------

A second review of the plan worked six further cases through it by reading
alone. Every case held for the plan as written, and each is fixed in the
specification. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One chip is reset with its six neighbours, as the plan allowed. A
       neighbour then returns its initial credits to a chip outside the reset
       whose counter is already full, which can overflow the receive buffer,
       while the credits owed in the other direction are never sent again and
       that live link times out.
     - high
     - Only whole-array resets are supported, and the integration notes say
       so. A link reset handshake was not added, because the array is reset
       as a whole between observations and a handshake would add a state to
       every link for a case that the array does not need.
     - ``model/link.m``, configurations link-lone-rx and link-lone-tx, which
       must fail
   * - S2
     - In reset the divided gates open on every cycle, so ``bf_clk`` ran at
       75 MHz and clocked the beamformer at four times its rated speed, and a
       24 ns output budget cannot fit the 13.333 ns period. Timing passes
       because ``bf_clk`` is only defined at 53.332 ns.
     - high
     - ``bf_clk`` has its own root gate, closed in reset and reopened on the
       divided phase with the first clk_quarter edge out of reset, so its
       period is never shorter than 53.332 ns.
     - "reset_phases", which measures every ``bf_clk`` period, in reset too
   * - S3
     - After a neighbour dies, its row-mates stall for a link timeout and fall
       about a frame behind. A column deadline short enough for full rate then
       zero-fills their live sources in every frame. One long enough to keep
       them makes the dead chip's column-mates wait for it in every frame,
       which leaves 81% of the required rate.
     - high
     - The bank of a down link is closed late at once in every frame once its
       group's counter has started, the start of each counter is defined, and
       COL_DEADLINE (1,400) exceeds LINK_TIMEOUT + ROW_DEADLINE (1,284) and
       stays below LINK_TIMEOUT + 502 (1,530). Still open: a column neighbour
       that keeps returning credits but sends nothing is never marked down,
       so every frame waits COL_DEADLINE and the output falls to about one
       frame per 1,795 cycles (57% of the rate). The host must disable such a
       link by LINK_DISABLE.
     - "dead_neighbour", ``model/bank.m``; the silent column neighbour has no
       run yet
   * - S4
     - ``bf_clk`` branched below the idle gate, so an idle count shorter than
       the last frame stopped it with the final word still in the
       beamformer's pipeline.
     - medium
     - The ``bf_clk`` root gate ignores idle. Idle stops only the packer's
       clk_quarter branch.
     - "resync", which checks that ``bf_clk`` runs after the last frame while
       the block is idle
   * - S5
     - A new observation after idle restarts its frame numbers at 0 while
       every bank expects the old sequence to continue. Every frame is
       dropped, and the output stays silent until a reset.
     - high
     - The expected frame is zero after reset, and a FRAME_NEXT write sets the
       expected frame of every writer, the scheduler and the packer while no
       frame is open. The host writes it before such an observation.
     - "resync"
   * - S6
     - With an idle count below 64, the block stops its gated clocks before
       the receivers have sent their initial credits. No neighbour can send a
       flit to wake it, and its links time out at the other chips.
     - medium
     - Idle entry waits until every receiver has returned its initial credits
       and has no credit return pending, whatever the idle count.
     - "resync", with IDLE_COUNT = 32 right after reset

---------------------------
3. Findings of the models
---------------------------

The protocol models of the Teak-CT Specification, section 13.2, found one
further fault, listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A deadline counter started only by a complete close never starts when
       every linked bank of a group is down and the unlinked bank closes the
       frame late. The down banks are never closed and the group deadlocks.
     - medium
     - The counter starts at the first close of the frame, complete or late.
     - ``model/bank.m``, configuration bank-complete-close, which must fail

-----------------------------------
4. Findings of the gate-level bench
-----------------------------------

The sign-off's gate-level bench runs every test from all-ones and random
register starts on the synthesized and final netlists. It found one fault,
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At power-up the registered enable of the ``bf_clk`` root gate and the
       divide counter are unknown until the reset synchronizer has run, so
       with the enable at 1 ``bf_clk`` ran at the clk_root rate (13.3 ns) in
       the first cycles of reset, against the rule of case S2. Holding the
       enable low with the raw ``rst_n`` instead let the pin change the
       enable near a clk_root edge. With ``rst_n`` falling 0.26 to 0.42 ns
       before an edge that ends a cycle with the enable high (the latch's
       setup window at ss), or rising just before the fourth edge of a
       3-cycle reset in which the enable was still set, the latch could
       resolve late and give a runt pulse.
     - high
     - The enable is registered on clk_root alone and rises only after three
       cycles without a pulse, so ``bf_clk`` pulses are at least four
       clk_root cycles apart from any start state, and ``rst_n`` reaches the
       gate only through the synchronizer (A + 1 in the Teak-CT
       Specification, section 7.3). No path from the pin to the gate is
       left, and no crossing of it is waived.
     - not shown in a two-state simulation. The bench runs from all-ones
       and random starts in the sign-off's gate-level bench check the
       period from the first edge. The crossings check finds no path from
       ``rst_n`` to the gate.

-------------------------------------
5. Review of the idle clock change
-------------------------------------

The change to sections 7.2 and 11.1 of the Teak-CT Specification, which
moves the receive buffers, the skid buffer and their write pointers to the
gated clk_root branch and opens ``u_gate_root`` on ``wake``, was reviewed
against the RTL before any RTL was changed, and its findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Section 11.1 opens the credit return gate only in reset, while
       initial credits are returned, while a credit is owed and while
       ``rx_credit`` is high. After reset the credit count is 0 and must
       count 63 cycles before the first initial credit, but none of these
       terms holds then, so the count stays at 0, no initial credit is ever
       returned and every neighbour's link times out.
     - high
     - The gate is open in reset, for as long as the credit count is short
       of its end value (the 64-cycle wait and the initial credits), while a
       credit is owed and while ``rx_credit`` is high.
     - "reset_skew", "resync", and every run that counts initial credits
   * - I2
     - Section 12.9 gives about 9 ns of gating slack for registered enables
       at 3.1 ns of insertion. ``wake`` adds an OR of seven registers and up
       to 3 mm of wire, and the routed insertion is 5.47 ns at ss, so it
       arrives about 8.5 to 11 ns after the pin edge against about 13.2 ns
       at the root gate, 2 to 4.5 ns of slack. The port-enabled data gates
       are not budgeted at all.
     - low
     - Section 12.9 derives the ``wake`` path separately, with the OR placed
       beside the root cluster and the wire buffered along the clock lane.
       It also gives the data gates, whose clock pins lead their registers
       by about 0.6 ns, which leaves about 4.5 ns after the 7.3 ns link
       delay and about 6 ns after the 5.3 ns ingress delay.
     - gating checks in sign-off timing, func mode at ss and ff
   * - I3
     - The change gives no estimate of the idle figure it must reach. In the
       idle window of rx64-full4 the free branch takes 11.46 mW. Of this,
       7.62 mW goes to the 388 receive and skid entry gates and their share
       of the free buffers, 3.84 mW to the rest (0.87 mW of it in the 291
       free registers). The limit of 15% needs at most 9.57 mW. If the
       trunk lines to the link units stay, only the gates, their leaf
       clusters and most registers go, and the margin is small.
     - low
     - Section 11.2 states the estimate, an idle figure of about 3 mW if the
       free buffers fall with their sinks and about 9 mW if every trunk
       stays, and the
       change is accepted only on the routed figure. Delay that the balance
       step adds to the shorter free branch counts against it.
     - check-idle-power on the routed block, from the "workload" run
   * - I4
     - Section 11.1 says clk_half and clk_quarter restart within 2 clk_root
       cycles. Their enables are live from the second edge after the valid
       bit is captured, but the first clk_half edge comes 3 or 4 edges after
       it and the first clk_quarter edge 3 to 6, on the divide phase.
     - low
     - The section gives the edges (3 or 4, and 3 to 6) and says that no
       data waits on them before the write into the buffer.
     - "wake_idle"
   * - I5
     - Section 7.2 gives the root gate enable as ``root_enable`` ORed with
       ``wake``, and only section 11.1 says that ``root_enable`` also takes
       ``wake``. The free branch of section 7.2 leaves out ``in_ready``,
       which section 11.1 lists. Without the second term a single flit
       leaves the gated branch closed for one edge after its write, which
       costs a cycle but loses nothing.
     - low
     - The enable rule and the free registers are given once, in section
       7.2, and section 11.1 refers to them.
     - "wake_idle", with a single flit in the first cycle of idle
   * - I6
     - Worked cycle by cycle from the capture edge E of the valid bit: a flit
       in the first closed cycle of idle (written at E + 1 by ``wake``, the
       branch open at E + 2 by ``root_enable`` and at E + 3 by the released
       stop), a flit in the cycle in which the stop is set, two
       back-to-back flits (written at E + 1 and E + 2, each from its own
       data capture), a flit and a word together, and a burst of words
       against ``in_ready``. Extra edges of the gated branch in idle see a
       quiet state with ``half_tick`` low and change nothing.
     - none
     - No fault found. The credit after idle now leaves one cycle sooner
       than before (E + 3).
     - "wake_idle"
   * - I7
     - Worked: a credit pulse while idle (counted by its own gate on the
       free branch), the credit return gate with I1 fixed, reset entered
       during idle and released (the root gate open from A + 2 through
       ``root_enable``, whatever ``wake`` holds), unknown valid bits at
       power-up, and the idle conditions with both buffer pointers on the
       gated branch.
     - none
     - No fault found.
     - "wake_idle", "reset_phases", "resync", "reset_skew"
   * - I8
     - Worked: glitches on ``wake`` and on the port enables into the
       sdlclkp latch, which is open only while its clock is low, so a
       glitch cannot reach its output. Hold at the root gate and at the data
       gates, whose clock pins lead their registers. The new crossings from
       the free registers to the gated buffers, which are single clk_root
       paths held by the domain skew limit.
     - none
     - No fault found.
     - sign-off timing at ss and ff, skew from the clock script
   * - I9
     - Worked: scan shift with ``scan_en`` opening every gate, the scan
       stitch tracing each flop through its leaf gate to a root gate before
       the tree is built, equivalence with the same kit gates on both sides,
       and the gate-level bench, where the link and ingress models drive
       the valid ports 1 ns after the edge, so a zero-delay netlist latch
       is already closed.
     - none
     - No fault found. Every flop stays on a chain.
     - scan shift simulation, check-scan, sign-off equivalence and
       gate-level bench

---------------------
6. Known weaknesses
---------------------

The weaknesses below are known. Each was found by a run, a probe or by
reasoning, and none is hidden by a change to the design or to the mutant
draw. A row whose status names a run was closed by a testbench check, and
the others stay open. Mutant numbers are those of the default draw or of
the draw ``--seed 2``, as the row states.

.. list-table::
   :header-rows: 1
   :widths: 4 40 20 36

   * - No.
     - Weakness
     - Found by
     - Status
   * - W1
     - A column neighbour that keeps returning credits but sends nothing is
       never marked down. Its column bank is closed late at COL_DEADLINE in
       every frame, zero-filled and flagged, and the output falls to 0.7022
       words per clk_quarter cycle until the host disables the link by
       LINK_DISABLE (row S3). The live column neighbours then wait 1,029
       cycles for credit in every frame of releases 1.1, 1.2 and 1.4,
       against a LINK_TIMEOUT of 1,028, where the Teak-CT Specification,
       section 12.5, gives about 834 cycles for a single late frame. A
       neighbour of this design may therefore mark its link down.
     - reasoning, ``model/bank.m``, "silent_neighbour"
     - open in releases 1.1, 1.2 and 1.4. In release 1.5 the hold limit of
       section 9 keeps every wait below LINK_TIMEOUT and drops the waiting
       live frame instead; release 1.3 and 1.6 mark the source silent. The
       "silent_neighbour" run checks the late close, zero fill and flags of
       every frame and the data of every other source, and reports the
       rate and the wait
   * - W2
     - The idle-power figure propagates activity from the 1,689 pins that the
       RTL workload run names, through the rest of the netlist, and the SRAM
       has a typical view only. It is an estimate. The sign-off's gate-level
       run writes the activity of the whole workload but of no idle window.
     - ``make check-idle-power``
     - open; the figure is marked as an estimate wherever it is quoted
   * - W3
     - Mutant 0 of the default draw holds column bank 1's write select on
       after reset. It only repeats the last write to the same address with
       the same data, which the SRAM model cannot tell apart, so no pin
       sequence shows it. A repeated write that meets a port 1 read of the
       same address is not modelled beyond the SRAM model's warning.
     - mutants, default draw
     - survives; no test can catch it at the pins
   * - W4
     - Mutant 101 of the default draw holds a FRAME_NEXT load through reset.
       It reloads frame number 0 into registers that reset has just set to
       0, and ends at the first edge out of reset, so no pin sequence shows
       it.
     - mutants, default draw
     - survives; no test can catch it at the pins
   * - W5
     - Mutant 6 of the default draw holds the idle countdown above 1, so the
       block never goes idle. Since the idle clock change, a word, flit or
       credit is handled from idle in the same cycle as with IDLE_COUNT 0,
       and STATUS has no idle bit, so no pin sequence shows it. The wake_idle
       run caught it by the wake delay of the earlier design.
     - mutants, default draw
     - survives; only the idle-power check shows its effect
   * - W6
     - Mutant 11 of the draw ``--seed 2`` lets idle ignore the receivers'
       busy bits. The only receiver state that no other busy bit covers for
       more than a cycle is the first flit of a word waiting for its second.
       That flit wakes the block in the same cycle as with IDLE_COUNT 0, so
       no pin sequence shows the mutant. A probe with IDLE_COUNT at 2 and
       column flits held back for 60 and 200 cycles gave the same pins as
       the design.
     - mutants, draw ``--seed 2``
     - survives; no test can catch it at the pins
   * - W7
     - Mutant 24 of the draw ``--seed 2`` inverts word_valid in the busy bit
       of row receiver 1, which then reads busy whenever it holds no word,
       so the block never goes idle. As for W5, no pin sequence shows it.
       The probe of W6 gave the same pins with the root clock gate never
       closed.
     - mutants, draw ``--seed 2``
     - survives; only the idle-power check shows its effect
   * - W8
     - Mutant 90 of the draw ``--seed 2`` drops link_down from the word drop
       term of row transmitter 2. In the cycle in which that link goes down
       with a full queue, the transmitter holds its input ready low once
       more, and the ingress resumes one cycle later.
     - mutants, draw ``--seed 2``
     - caught by "dead_neighbour", which expects the ingress to resume
       exactly LINK_TIMEOUT + 6 cycles (1,034) after the last flit to the
       later dead row neighbour, where it allowed 1,028 to 1,052 before
   * - W9
     - Mutant 94 of the draw ``--seed 2`` holds open the clock gate of the
       timeout counter of row link 0. The counter then also steps in the
       first cycle after a stall, so a stall of LINK_TIMEOUT + 1 cycles
       marks the link down, one cycle early.
     - mutants, draw ``--seed 2``
     - caught by "reset_traffic", which holds the credits of row neighbour
       0 back for LINK_TIMEOUT + 1 cycles and expects the link to stay up;
       a probe one cycle longer marks it down
   * - W10
     - Mutant 102 of the draw ``--seed 2`` holds the in_ready of column
       transmitter 1 high while its queue is full. The column transmitters'
       in_ready is not connected, and inside it only gates the drop
       decision for a header offered into a full queue. The scheduler
       issues a word only when every live column transmitter has room for
       it and for the words in its pipeline, so no header meets a full
       queue and no pin sequence shows the mutant.
     - mutants, draw ``--seed 2``
     - survives; no test can catch it at the pins

--------------------------------------------
7. Review of the silent column source change
--------------------------------------------

The release 1.3 change, section 5.4 of the Teak-CT Specification and the
sections that it touches, was reviewed against the requirements and the whole
specification by a reviewer who had no part in it. It was reviewed as release
1.2, a name that now belongs to the physical closure of release 1.1, which
keeps its RTL. The figures come from a prototype of the rule in a copy of the
frozen RTL, run on a copy of the testbench with probe tests added, whose
neighbours send each column frame 24 cycles after this chip's ingress has
taken it. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A column source falls silent after one earlier frame of the same
       observation was closed at COL_DEADLINE. That close left the ingress
       backed up, because input and output then run at the same rate, and
       the live column writers stalled about 430 cycles in every frame. The
       first close of the silent bank then made the live column neighbours
       wait 1,319 cycles for credit, against a LINK_TIMEOUT of 1,028. A
       second link falling silent gave 1,319 cycles, and a link whose count
       LINK_DISABLE had left at 1 gave 1,315. Section 12.5 claimed that
       N = 2 meets both bounds, and section 5.4 that the live neighbours get
       their credits back as at full rate.
     - high
     - No fix within release 1.3, because the wait is then about
       COL_DEADLINE - 86 cycles and the window of section 12.5 needs
       COL_DEADLINE above LINK_TIMEOUT + ROW_DEADLINE, so no N and no
       register setting meets it. Releases 1.5 and 1.6 add the column
       writer hold limit of section 5.3 (section 9). The live writer drops
       the frame it waits with once its neighbour has waited
       LINK_TIMEOUT - 32 cycles for credit, so the live neighbours get
       credit before their own timeout, and that frame of each live source
       is zero-filled and flagged.
     - "column_stall" and "silent_neighbour", which fail a live
       neighbour's wait of LINK_TIMEOUT or more and count the dropped
       frames against DROP_COUNT
   * - E2
     - A silent neighbour resumes with frame numbers four behind the
       expected frame. Every header cleared the count whatever the frame
       check did, so each dropped frame reset it, the link was never silent
       again, every frame waited COL_DEADLINE, the output fell to 0.69 to
       0.71 words per clk_quarter cycle and the live column neighbours
       waited 1,319 cycles.
     - medium
     - Only a header for frame E - 1, E or E + 1 (modulo 2^16) clears the
       count, and a header for any other frame is dropped and leaves it.
       With this rule in the prototype the link stayed silent at full rate,
       and a resume in step, 700 or 1,300 cycles late, still ended the
       silence. Sections 5.4 and 12.5, and Teak-CT Ports and Registers,
       sections 2.5 and 4, are changed.
     - "silent_neighbour" in release 1.3, with headers out of step and then
       in step, and the model's unit test
   * - E3
     - A whole row stops its ingress in mid-observation. The chip's own
       scheduler then sends nothing, and column bank 0, which the rule left
       out, was closed at COL_DEADLINE in every frame. With no ingress and
       no row traffic the output frames came 1,404 and 1,544 cycles apart
       and the live column neighbours waited 1,029 cycles, as in W1.
     - medium
     - The rule covers column bank 0, with the headers of the chip's own
       scheduler, and LINK_SILENT bit 6 shows it. Sections 5.1 and 5.4, and
       Teak-CT Ports and Registers, sections 2.5 and 3, are changed. The fix
       was not run.
     - "silent_neighbour" in release 1.3, in a test of its own with no
       ingress and no row traffic
   * - E4
     - The verification plan was not changed. On the prototype the
       "silent_neighbour" run as section 13.3 states it failed 8 times,
       because the output headers of frames 2 to 9 came 512 to 888 cycles
       after the group began to time them, against 1,400 to 1,416. The
       "config_regs" run expects ID 0x5443_0100 and reads address 0x0E as
       unmapped. Neither the
       reference model nor ``model/bank.m`` has a silent count, though the
       change adds a new collision, a header and a close at once at one
       clk_half edge.
     - medium
     - Sections 13.1, 13.2 and 13.3 state what the model, ``model/bank.m``
       and the changed runs cover in release 1.3, before the ECO RTL. The
       "late_sources" run also reads the ID, in mid-observation, which the
       ECO RTL showed on the frozen testbench, so section 13.3 lists it as a
       third changed run.
     - the release 1.3 runs of section 13.3, the model's unit test under
       pytest, ``model/bank.m`` with the silent count
   * - E5
     - A header taken in the same cycle as the close by COL_DEADLINE had to
       leave the count at zero. The count is kept on clk_root and the header
       is taken at a clk_half edge, and in the frozen RTL the close reaches
       the writer one or two clk_root cycles after the counter reaches
       COL_DEADLINE. A header in between left the count at 0 or 1 by
       internal timing that the pins do not show, so the outcome could not
       be checked.
     - low
     - Within the clk_half cycle of the close the order is free and the
       count is left at 0 or 1. The close takes effect first, so the header
       is checked against the advanced frame. Section 5.4 and Teak-CT Ports
       and Registers, section 4, are changed.
     - ``model/bank.m`` with the silent count, and a testbench that accepts
       either count
   * - E6
     - The register table gave the ID reset value as 0x5443_0100 while the
       release table gave a new ID for the change, so a bench of the change
       that reads the register table fails. The specification also
       calls the block that ``make`` builds from the frozen RTL release 1.1,
       while the README and the run records call it release 1.0, and no
       document says what release 1.1 is.
     - low
     - The register table gives the ID by release. The README and the run
       records now call the result of run rx64-r11 release 1.1, and the
       Teak-CT Integration Notes, section 4.4, list the releases with their
       IDs.
     - "config_regs" and "late_sources" in release 1.3
   * - E7
     - Teak-CT Ports and Registers, section 2.5, wrote the frame that ends
       the silence if its half was still open, and the specification if it
       is frame E or E + 1. A header for frame E + 2, whose half E[0] is
       open, was written by one and dropped by the other.
     - low
     - Section 2.5 follows the rule of E2.
     - "silent_neighbour" in release 1.3, with headers out of step
   * - E8
     - Teak-CT Ports and Registers, section 4, left the count unchanged
       while LINK_DISABLE is set. The receiver and the writer of a disabled
       link still take frames, so a header in that time clears the count by
       rule 2 of section 5.4, and the link is no longer silent when the bit
       is cleared.
     - low
     - The row says that the closes at once leave the count unchanged and
       that a header that clears the count ends the silence whether the bit
       is set or not.
     - "silent_neighbour" in release 1.3, with a header while the bit is set
   * - E9
     - Proposed change, not built. A cure of E1 and W1 changes the
       link-down rule of section 5.3: a transmitter does not mark its link
       down while the receiver of the same link still takes flits from that
       neighbour. A neighbour whose receiver has died while its transmitter
       runs would never be marked down, and the rule does not shorten the
       wait for credit itself.
     - high
     - Not built. The column writer hold limit (section 9) bounds the wait at the receiving chip instead and keeps the
       link-down rule.
     - section 9
   * - E10
     - Rule 2 of section 5.4 left the count at 0 or 1 when a header and a
       close by COL_DEADLINE fall in the same clk_half cycle. That holds
       only from a count of 0. From a count of 1, a header for frame E - 1,
       where E is the frame being closed, is checked after the close, as
       Teak-CT Ports and Registers, section 4, requires. Against the
       advanced expected frame it is frame E - 2 and is dropped, so the
       count reaches 2 and the bank is silent. The ECO RTL gives 2, where
       the header taken first would give 1. A healthy source does not meet
       the case, because that header comes more than twice COL_DEADLINE
       after its frame's timing start (section 12.5).
     - low
     - Rule 2 says that the order is free and the count ends as either
       order would leave it, and it gives this case. The RTL is unchanged.
     - not covered. The sweep of a header across the close by COL_DEADLINE
       in "silent_neighbour" (row E5) starts from a count of 0, so the case
       from a count of 1 is not run. ``model/bank.m`` takes the close first,
       as the RTL does, so it cannot tell the two orders apart.

The cases below held on the prototype. A silent link from reset had frames
0 and 1 closed at COL_DEADLINE with waits of at most 889 cycles and ran at
full rate from frame 2. A live link whose frame was 1,500 cycles late
reached a count of 1, which its header cleared. A link silent in one
observation resumed at the first frame after a FRAME_NEXT write. The other
eleven runs of the testbench passed with the rule in place.

The change goes ahead with N = 2 and the fixes of rows E2 to E8. Row E1
stays open in release 1.3 and is closed in releases 1.5 and 1.6 by the hold
limit of section 9, and row E9 is not built. Row E10 changes the wording of
section 5.4 only.

----------------------------------------------
8. Review of the cloned-leaf clock tree change
----------------------------------------------

The fifth clock tree (every leaf gate cloned by region, enable nets
buffered, balance on global-route parasitics, bf_clk within its budget)
changes the clock architecture of section 10 of the Teak-CT Specification.
It was reviewed against the specification and a description of the change
alone, before its figures were known. No figure below was run by the
review. C3, C4 and C5 estimate from the specification's own measurements.
The findings are listed below, most severe first. The change was run to
global route (run record "Clock tree with cloned leaf gates", section 5),
then routed and signed off as release 1.4 (run record "Release 1.4,
cloned-gate clock tree").

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Balancing each domain to its own latest sink lets two windows of
       0.6 ns differ by their latest sinks, about 0.27 ns (bf registers 1.7
       to 3.2 mm from the pin, farthest clk_half sink 3.4 mm), so scan_clk
       and the crossings can spread 0.87 ns. A 0.6 ns target on global
       routes leaves nothing for the rise to extraction (clk_half rose from
       0.264 ns at CTS to 0.847 ns routed on the current tree).
     - high
     - Balance every branch to one block-wide window of 0.25 ns, port
       registers included. The run balanced to 0.25 ns of the latest sink
       of the block.
     - run6 at global route: scan_clk 0.319 ns, crossings 0.200 ns at ss.
       Routed, rx64-r14a: scan_clk 0.674 ns at ss, over the limit, because
       the balance read the lines at the platform's resistance. With the
       balance on sign-off's wire figures, rx64-r14e: scan_clk 0.487 ns,
       crossings 0.314 ns at ss.
   * - C2
     - The estimate of 3.93 ns misses the 3.5 ns limit before the balance,
       and the adoption criterion (0.5 ns under 5.84 ns) accepts 5.34 ns.
       The budget of section 12.9 keeps 0.05 ns after derate, and only with
       lines on double-width met3 and met4, while 159 of 169 mm of trunk
       wire of rx64-r11 lay on met1 and met2.
     - high
     - None within the change. Insertion stays listed as open with the
       best routed figure.
     - run6: 4.161 ns at ss on global routes. Routed, rx64-r27 (release
       1.5): 4.732 ns at ss, set by balanced branches; after the clock
       trim, rx64-r27t: 4.663 ns at ss. Listed as open with the budget's
       best of about 3.70 ns (run record "Clock insertion budget at
       ss").
   * - C3
     - About 120 more clones on the free branch toggle in idle, at about
       19.6 uW each (7.62 mW over 388 entry gates), about 2.3 mW against
       the idle margin.
     - medium
     - Leave the free-branch gates uncloned, or cap their clones. Add the
       idle figure to the criteria.
     - rx64-r14e, ``make check-idle-power``: 3.10 mW idle against
       87.45 mW at load (3.5%, release 1.2.1 3.0%). The free-branch gates
       were cloned like the others.
   * - C4
     - The bf_clk trim runs before the balance moves the register means.
       A mean rise of 0.22 ns at ss is 0.085 ns at ff, the whole margin of
       the bf output hold in shift.
     - medium
     - Trim bf_clk and set its output delay gates after the balance,
       before hold repair.
     - run6: the finish step trims after the balance, +0.088 / +0.044 ns
       at tt / ff on global routes. Routed, rx64-r14e: sign-off slack
       passes at every corner in both modes, bf_clk output hold in shift
       included (hold +0.018 ns at ff).
   * - C5
     - A balance on global-route estimates did not finish a pass in 13
       minutes on the current tree, and late delay cells moved the latest
       sink after legalization. The hold cell counts of the earlier attempt
       were taken at different steps.
     - medium
     - Legalize and route each pass before measuring it, and count hold
       cells of both trees at the same step.
     - run6: balance at ss 221 s, latest sink 4.200 to 4.221 ns during the
       balance; hold cells 1,095 against 1,801 after the hold steps.
       Routed, rx64-r14e: 1,222 hold cells in the final layout against
       1,810 in release 1.2.1.
   * - C6
     - Hubs of 16 loads with no span limit: a tap of 12 loads reached
       0.48 ns on estimates, over the 0.45 ns stage budget.
     - low
     - At most 16 loads within 250 um a hub.
     - run6: no clock pin over 0.5 ns on global routes. Routed, rx64-r14a:
       13 line repeater inputs over 0.5 ns at ss (0.660 ns at worst), the
       segments and not the hubs; with 800 um segments, rx64-r14e: none
       over, worst 0.470 ns.
   * - C7
     - Enable nets of 16 loads within 250 um beside the banks can carry
       500 um of wire and 16 pins, near the 138 fF at which a buf_4 reaches
       0.6 ns.
     - low
     - Repair the enable trunks before timing repair.
     - run6: 10 slew pins on 4 nets before the global-route stage's repair,
       0 after it. Routed, rx64-r14e: sign-off's electrical check passes at
       every corner.

-------------------------------------------
9. Review of the column writer hold limit
-------------------------------------------

The hold limit of the Teak-CT Specification, section 5.3, was worked through
the cases below against the specification and the RTL of release 1.5. Its
figures come from runs of the testbench at RX_DEPTH 16 and 64 over 12 seeds
each, with the RTL changed in a copy.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - In a backed-up array a close at COL_DEADLINE held the live column
       writers on frame G + 2 until the packer had read frame G, and their
       neighbours held a flit without credit for 1,029 to 1,079 cycles,
       against a LINK_TIMEOUT of 1,028 (row E1).
     - high
     - A linked column writer that waits with the header of frame E drops
       that frame once its neighbour has waited LINK_TIMEOUT - 32 cycles
       for credit, counted in the cycles in which the writer holds its
       input and the link's receive buffer is full. Longest neighbour wait
       1,005 cycles at RX_DEPTH 64, where the limit ends it. RX_DEPTH 16
       was not run with the repaired limit.
     - "column_stall", "silent_neighbour"
   * - H2
     - The drop loses a live source's frame, which reaches the output
       zero-filled and flagged. In the "silent_neighbour" run of release
       1.5 the limit dropped no live frame, in that of release 1.6 four
       (frames 60 and 61 on column links 0 and 2), and in "column_stall"
       and "column_stall_rotated" none in release 1.5 and one each in
       release 1.6 (frame 9).
     - medium
     - Accepted: a lost frame costs less than a healthy link marked down
       until reset. The limit fires only when the neighbour's wait comes
       within 32 cycles of its timeout. The dropped words are counted in
       DROP_COUNT and the close in LATE_COUNT, so the host sees every
       loss.
     - "silent_neighbour", which counts the dropped live frames against
       DROP_COUNT
   * - H3
     - Dropping a header for frame E + 1 leaves the writer two frames
       behind its source, and every later frame is dropped by the frame
       check.
     - high
     - Only a header for the expected frame E is dropped by the limit.
     - reasoning on the RTL, "column_stall"
   * - H4
     - With a LINK_TIMEOUT of 256 the neighbours' steady wait in a
       backed-up array (up to about 510 cycles at an RX_DEPTH of 16) passes
       the limit, and a live frame is dropped in every frame. Waits of 322
       cycles at 256 were seen without the limit.
     - medium
     - The integration notes, section 4.2, raise the floor of LINK_TIMEOUT
       to 550, which keeps that wait below LINK_TIMEOUT - 32.
     - reasoning, section 12.5
   * - H5
     - A neighbour whose LINK_TIMEOUT is shorter than this chip's times out
       before the limit fires.
     - medium
     - LINK_TIMEOUT must be the same on every chip (integration notes,
       section 4.2). The 32 cycles cover the delays of the link, the last
       flit's way in and the credit's way back.
     - reasoning
   * - H6
     - Column bank 0 is written by the chip's own scheduler, which has no
       link timeout, and a drop there would only lose data.
     - low
     - Bank 0 has no limit.
     - reasoning on the RTL
   * - H7
     - A single late frame at the default settings must not drop a live
       frame, or every neighbour's death costs data at the other rows.
     - medium
     - A single late frame holds the writer for COL_DEADLINE - 502 cycles,
       and the neighbour waits for the part of it after the RX_DEPTH flits
       of the receive buffer have filled. That wait stays below the limit
       while COL_DEADLINE < LINK_TIMEOUT + 470 + RX_DEPTH, which the
       default of 1,400 meets with 162 cycles to spare at RX_DEPTH 64.
     - section 12.5, "late_sources", "dead_neighbour"
   * - H8
     - The limit as first built counted the writer's hold from the cycle
       in which it took the header. The neighbour runs out of credit only
       once it has filled the receive buffer, about RX_DEPTH cycles later,
       so the limit dropped live frames that no timeout threatened, the
       more the deeper the buffer. At RX_DEPTH 64 with the default
       registers and a silent column source, it dropped frame 9 of a live
       neighbour in 8 of 40 draws of the "hold_limit_live" traffic run to
       14 frames, 941 cycles into the neighbour's wait in draw 19.
     - medium
     - The limit counts the neighbour's own wait, as in H1. The count
       starts again when the writer takes its input again or the receive
       buffer returns a credit, as the neighbour's does when a credit
       reaches it.
     - "hold_limit_live", with fixed link delays at
       RX_DEPTH 64, and "column_stall" and "column_stall_rotated", which
       expect a drop only when the neighbour's wait reaches the limit

