Design review
=============

The board's plan was worked through by reviewers who had no part in it, with
concrete cases for rates, buffer depths, clock crossings, resources and pins.
Each fault they could show is listed here with the fix the plan took and the
test or run that covers it. A finding is closed only when that test or run
exists in the repository and passes. Later faults, and later changes of the
architecture, are added at the end of the table (R-4 onwards). An open
finding has its fix in the design but its covering test missing or failing:
DR-3, DR-4, DR-5, DR-6 and DR-10 wait for the top-level cases, which still
miss on segments that are not finished, DR-7 and R-3 for the register and
matcher testbenches, which have run but are not yet committed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 22 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - At 200 kHz per tube a chamber runs at 93 to 94% of its lane capacity. With a queue per lane hits wait about 650 ns, and even one shared queue loses a hit on 11% of 6-hit tracks at a 20-crossing deadline.
     - The multiplexer is expected to keep one queue for its eight lanes, and the model's generator sends hits that way. The engine tail was cut so the deadline can reach 30 crossings (nominal 26).
     - Physics study, deadline-miss figures at 200 kHz and at 2.8 Gb/s
     - closed
   * - DR-2
     - serious
     - With positions relative to each multilayer's middle, a track's candidates fall in two bins 60 mm apart at m̄ = 0.3, so a 3 + 3 track keeps one multilayer.
     - One frame per chamber with the origin at its middle, and a two-bin peak window with ties to the lowest bin, in the model and in the double-precision run.
     - Model unit test of a 3 + 3 track at slopes 0.3 and 0.8, physics study
     - closed
   * - DR-3
     - serious
     - At D = 24 the last hit, a one-candidate-per-cycle histogram and the unbudgeted transmit path add up to 63 to 67 crossings.
     - D is measured at the pins, candidates are held in registers two per cycle, the fit has a fixed cycle budget, and every stage including transmit is in the budget.
     - Top-level case at D = 30 with eight hits in the last crossing, 16 hits and open signs, segment on time with a full fit
     - open
   * - DR-4
     - serious
     - With 17 hits or a duplicate tube, evicting a counted hit leaves a stale peak, so the result depends on arrival order.
     - Every matched hit is counted and none is removed. Above 16 hits the overflow code goes out with no fit. Duplicate tubes are resolved in selection.
     - Model and top-level cases with one hit set in several orders (17 hits, duplicate tubes, tied peaks)
     - open
   * - DR-5
     - serious
     - A bunch-clock loss resets the deadline, lookback and active bank in the bunch domains while the host still holds the old shadow index and writes the live bank.
     - Configuration and active banks live in the system domain and are copied to the processing domain after every reset release.
     - Top-level relock case with non-default settings and no register writes
     - open
   * - DR-6
     - serious
     - A reset of the processing domain alone zeroes a result FIFO's write pointer while the read pointer stays, and six stale results go out.
     - Every crossing FIFO and bridge is reset from both sides and held until both have left reset. Results carry slot and sequence tags, checked at release.
     - Each domain reset alone in mid-traffic, and an access in the first cycle after each reset
     - open
   * - DR-7
     - moderate
     - Host writes continue into a shadow bank whose swap is pending, so the new bank mixes two updates.
     - Shadow writes are refused with the busy status from the swap request until the acknowledge.
     - Register testbench: write during a pending swap, swap with four regions open
     - open
   * - DR-8
     - moderate
     - A tube entry of 37 to 41 bits does not fit one 512 x 36 EBR.
     - Tube tables take more than one EBR width per bank.
     - Synthesis report, full-chamber table load and readback
     - closed
   * - DR-9
     - moderate
     - An EBR histogram cleared by replay keeps stale counts after a reset in mid-region.
     - Register-held candidates, nothing kept between regions.
     - Processing reset in mid-region, next region against the model
     - closed
   * - DR-10
     - moderate
     - A lookback counted from the time a region opens misses 27% of the second frame's hits.
     - Scans start at the pointer-table entry of the frame's own crossing minus the lookback, and one history pass serves every region opened before it began.
     - Four regions in one crossing with hits at the earliest times of the window
     - open
   * - R-1
     - serious
     - A track along a row of wires within 1 mm of four of them leaves four signs open, but the fitter tried only eight combinations.
     - The largest open count follows from the geometry: one open hit per layer, six per chamber. The fitter enumerates all 64 combinations.
     - Model unit tests with four and six open signs
     - closed
   * - R-2
     - serious
     - The deadline cut of a frame 8.33 crossings after another falls between two pointer-table entries, and the lane and pretrigger clocks are asynchronous, so the cut moves after a relock.
     - Deadline and lookback are whole crossings on the chamber's arrival stamp, counted from its orbit marker, and derived from the frame's bunch ID in both the RTL and the model.
     - Model unit tests of the window edges, top-level relock case
     - closed
   * - R-3
     - serious
     - A 64-entry pointer table is overwritten before a region with lookback above about 45 opens.
     - The pointer table has 128 entries and the pass time is derived for the largest lookback.
     - Matcher test at lookback 63 with the second frame opening late
     - open
   * - R-4
     - serious
     - At 200 kHz per tube the tube-range bands of steep regions hold 54 tubes, and 15% of regions went above 16 matched hits with no fit (physics study, run record "Physics study: road and exact bins").
     - A road of half-width R around the pretrigger line, applied in the engine after calibration, before anything is counted.
     - Physics study at full statistics (0.56% above 16 hits), model road-edge tests, engine unit testbench
     - closed
   * - R-5
     - moderate
     - Bins of 0.99998 mm drift up to 20 µm from the 1 mm grid over a metre, so 2.1% of tracks chose other hits than the double-precision run.
     - Candidates binned at LU/4 on exact 1 mm bins from the region reference.
     - Physics study (99.07% agreement), exhaustive bin-rule test, known-answer regions on bin edges
     - closed
   * - R-6
     - serious
     - One engine takes about 23,000 LUT4 equivalents and 82 to 101 processing cycles from its last hit to the result, so twelve do not fit the device and no segment is finished at its release time.
     - A compact engine architecture over the same arithmetic, then the third (43 / 53 cycles with no open sign, 7,680 logic cells) and the fourth (51 / 61 cycles, 4,872 logic cells, in rtl/ for its area, R-15). With the fourth, regions with an open sign finish after their release.
     - Engine unit testbench, synthesis report, top-level cases
     - open
   * - R-7
     - moderate
     - Regions open 21 to 25 crossings after the frame start, not about 10, because the frame, the receiver and the serial root and divider come first.
     - Partly fixed: the region table is read from a record that crosses to the processing clock at acceptance, while S and U are still computed, and the root starts from the top bits of M², so a region opens 177 to 219 UI (14.8 to 18.3 crossings) after its frame start, 3 to 3.8 crossings sooner. Opening in the matchers before S and U are ready would need the engine to take S and U after ``rgn_open``.
     - Trigger unit testbench, top-level cases
     - open
   * - R-8
     - moderate
     - The release counted 768 UI from the IDDRX2F sampling edge, after the tuned input delay, so frames left 1.1 to 1.9 UI late at the pins.
     - The release is corrected by the DELAYF tap delay rounded to whole UI.
     - Top-level exit-time check at the pins
     - closed
   * - R-9
     - moderate
     - During a reset of the right lane domain the segment lanes sent nothing, while the interface has K28.5 in every gap.
     - The transmitters send idles whenever their clocks run.
     - Top-level right-lane reset case
     - closed
   * - R-10
     - moderate
     - A live word reaches the engine 6 to 11 crossings after it enters the ring, against 3 in the budget, and at lookback 63 the last hit of a region comes 12 to 14 crossings after its deadline, because a word is read only once the next crossing has begun and crossed clock domains, and a pass at L = 63 reads 26 words per lane.
     - None in the matcher yet. The latency budget in the specification takes the measured figures.
     - Matcher testbench figures in the matcher section
     - open
   * - R-11
     - serious
     - With four regions in one crossing, regions opened after the first history pass began wait for it, and the chamber's single merge, busy in 46 to 51 of 52 to 54 cycles, delivers their hits up to 58 crossings after the frame start.
     - Partly fixed: history words get a coarse bcid-block check per lane before the merge, so a pass is bound by the readers rather than the merge where every region of the pass shares one bcid block, and a region becomes active one crossing earlier. Passes still run one after another, so a hit of the last of four regions can reach its engine up to 39.6 crossings after its deadline. Overlapping passes, or letting a region join a running pass, remain the candidates.
     - Top-level case four_in_one_crossing, matcher testbench run four_l63 (hit_done at most 7.1 crossings after the deadline, was 18.0)
     - open
   * - R-12
     - serious
     - At D = 30 the eight matching words of the last used crossing (q = 29) never reached the merge in the top-level testbench, so the engines fitted 8 of 16 hits. The cause was the testbench, whose bus master dropped a register write taken while the system reset was still asserted, so D stayed at its reset value of 26.
     - The testbench puts an operation cut by the reset back at the front of its queue. The matcher's own regression gained cases at D = 30 with words in the last used crossing and in the late band.
     - Top-level cases max_deadline and relock now see all 16 hits and miss only on quality 6 (R-6)
     - closed
   * - R-13
     - minor
     - The spy record format gave its hits in arrival order, but the first spy readback over Ethernet found the lookback hits of every chamber after one or two hits that reached the pins later, because the spy records the matcher's delivery order and history passes run after live reads.
     - The interface now leaves the order free and the host treats the hits as a set. Recording in arrival order would need a sort per record, which no user of the spy asked for.
     - Top-level case eth_single_region checks every recorded hit against the hits sent in the region's tubes and window
     - closed
   * - R-14
     - moderate
     - A chamber's table swap could be granted in the cycle before ``rgn_open``, so the bank flipped in the same edge as the engines took it with the region, and the region computed with the new bank against the rule that a region opened with a swap uses the bank active before it. The trigger unit testbench hit it with a swap requested three cycles after ``cfg_valid`` while a region waited for the configuration.
     - The cycle that raises ``rgn_open`` counts as busy for the swap.
     - Trigger unit testbench, swap checks in both delay runs
     - closed
   * - R-15
     - serious
     - Twelve engines of the third architecture with the other units packed into 116,825 logic cells (140% of the device) after the second area round. The packer also added two CCU2C to nearly every carry chain (11,246 logic cells at commit aa7a005).
     - The project's carry map and carry-end step in the flow, and the fourth engine architecture (4,872 logic cells, 8 MULT18X18D, 8 DP16KD), which is slower: 51 / 61 cycles from the last hit with no open sign against 43 / 53, so every region with an open sign now finishes after its release (R-6).
     - ``make pack`` (78,222 logic cells, 93.5%, at commit 85c6b07), ``make arith-check``
     - closed
   * - R-16
     - serious
     - The scheduler frees a slot at its release, and under load the matcher still serves the slot's region then (a history pass at L = 63 with many words). The next region of the slot got words of the old one: a region with no word in its window left with one hit.
     - An ``rgn_open`` on a busy slot ends the old region at once, drops its words in the readers, merge and filter and takes it out of the history pass. Holding the slot past its release is not allowed, because four regions in 64 crossings must still be served.
     - Matcher testbench runs reopen_history, reopen_l24, reopen_l40
     - closed
   * - R-17
     - serious
     - A refresh that fell due one cycle after a READ gave PRECHARGE ALL at READ + 1, which cut the burst: the second column of the word was not driven.
     - Every path that closes a row waits until READ + 2.
     - SDRAM testbench, 16 readouts of 256 words with the model's precharge check
     - closed
   * - R-18
     - serious
     - The read budget took the board delays as equal on clock and data, which does not hold for reads. Counting the forwarded clock's way out and the data's way back, the falling-edge sample had 0.19 ns of setup less twice the flight.
     - Reads are sampled by the rising edge at READ + 5, with a budget of the round trip (setup 3.18 ns, hold 0.78 ns at the worst ends of 0 to 150 mm traces, device figures of the Trellis database, SDRAM figures assumed).
     - SDRAM testbench at 0 and 150 mm with the delayed read window of the model
     - closed
   * - R-19
     - moderate
     - A pretrigger lane with its own tap mover could lose its park move when a miss tick came in the cycle after park_load, because the miss count kept its power-up value through the scan, and then aligned at the last tap of the scan.
     - The miss count is held at zero outside hunting and tracking. The chamber lanes' shared mover has no give-up.
     - Lane testbench lane_park, power-up miss counts 0 to 7
     - closed
   * - R-20
     - serious
     - A region opening after C\ :sub:`T` + D, while errors went on past its window end (a dead lane), lost quality 2, because the loader kept only the age of the latest err entry.
     - Table entries carry the ages of the latest err and unsync entries, and such a region reads its window end entry again. A window that starts before the last break entry carries the unsync flag, so a sync loss that begins inside the window and ends with a rejoin after the window end gives quality 7.
     - Matcher testbench runs dead_d8, err_run_d8 and sync_after_end to sync_rand, top-level test rejoin_after_window
     - closed
   * - R-21
     - moderate
     - The spy stopped a capture with overflow when an open met a pending result of its slot, and a result in the cycle of the open went into the new region's record.
     - A pending result is dropped at the next open of its slot and its record left incomplete, and results in the open cycle and the three after it are ignored.
     - Spy testbench runs late_fits and load_1 to load_4
     - closed
   * - R-22
     - moderate
     - SENT, NO_SLOT and NOT_FINISHED lost the second of two events of one cycle, which the trigger sends as pulses in consecutive cycles, and the engine result counters lost a result 7 cycles after the previous one.
     - Two-bit pending counts for these inputs.
     - Monitor testbench, pairs and mixed sequence
     - closed
   * - R-23
     - moderate
     - ROAD was clamped only above 16 bits, and the engines took its low 13 bits, so 8192 gave a road of 0. The spy's LANE compared only bits 4:0, so 32 selected lane 0.
     - ROAD is a 13-bit field clamped to 8191, LANE is clamped for any value above 23.
     - Register testbench sweep of every configuration field, spy testbench LANE and LENGTH
     - closed
   * - R-24
     - minor
     - The pretrigger receiver accepted K28.1, which belongs to the chamber lanes, so PT_CODE_ERR missed it.
     - K28.1 is a code error on a pretrigger lane.
     - Trigger unit testbench, four K28.1 frames on each lane
     - closed
   * - R-25
     - moderate
     - The bunch clock was constrained at 40.000 MHz while the board runs at 40.079 MHz, so a clk_proc path between 12.476 and 12.500 ns passed the constraint.
     - Every clock of the bunch PLL is constrained at 40.079 MHz or its multiple.
     - Pin check, place and route of commit 85c6b07
     - closed
   * - R-26
     - moderate
     - The unsync age of R-20 is reset on a break entry, so the matcher's stamp compare (``tick_new``) now feeds a register of its own. That path is the critical ``clk_lane_left`` path on seeds 3 and 4 of commit 85c6b07, and seed 3 reaches 112.32 MHz against 120.237.
     - The unsync age of a break entry is cleared in the cycle after its tick, from ``brk_pend``. The chamber receiver decides the step of its stamp in the tick stage and sends it with the stamp (``stamp_step``), so the matcher compares no stamps and ``tick_new`` is one LUT from a register. The matcher checks the step against the stamps in simulation.
     - Matcher testbench and top-level cases with the step check, place and route (runs/pnr-2ae8e46, runs/pnr-dc18d74, runs/pnr-373f829: clk_lane_left 21.0% above its target on seed 4 and 4.5% on seed 3, 3.7% and 10.2% short on seeds 1 and 2 where the placer split a receiver)
     - open
   * - R-27
     - serious
     - The spy's records FIFO, with its RAM write staged a cycle, published the write pointer at the edge of the write. A bunch clock that stopped after that edge let ``clk_sys`` read the row before it was in the RAM, so the record builder could take an older row as part of the running capture.
     - The staged FIFO publishes its pointer at the edge of the RAM write.
     - Spy FIFO testbench run clock_loss, spy testbench run clock_loss
     - closed
   * - R-28
     - moderate
     - An engine reported an unsynchronized region only when its selection and fit ended, up to 209 cycles with open signs, so the trigger sent quality 6 where quality 7 was known long before the release.
     - The engine reports such a region two cycles after ``rgn_final``, with its fields already zero, and the end of the fit sends no second pulse.
     - Engine testbench check of every unsynchronized region, top-level test rejoin_in_window
     - closed
   * - R-29
     - moderate
     - The critical ``clk_proc`` path of both routed seeds of commit 2ae8e46 ran from ``rgn_open`` through the matcher's mask of the open slot into ``hit_valid`` and the spy's row write (seed 1 at 75.68 MHz against 80.158).
     - The matcher also gives its hit, done and final flags before that mask. The engines and the spy take those and mask the open themselves, and the spy registers each row once before its FIFO.
     - Top-level testbench, spy and engine testbenches, place and route (runs/pnr-dc18d74, runs/pnr-373f829: clk_proc met on seeds 1, 3 and 4, 0.6% short on seed 2)
     - open
