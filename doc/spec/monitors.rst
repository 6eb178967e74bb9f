Monitors
========

``mdt_monitor`` counts the events that the lane receivers, matchers, engines,
trigger unit and Ethernet unit report, measures the word rate of each
chamber and keeps a drift-time spectrum per chamber. Every event is a
one-cycle pulse in the clock of the unit that reports it, and it is counted
in that clock, because a pulse that can come in consecutive cycles cannot
pass a synchronizer. The host reads the counters from ``clk_sys`` through a
request and acknowledge bridge into each clock domain.

The RTL is ``rtl/mdt_monitor.v`` with three submodules:
``mdt_monitor_bank`` (one group of counters in one EBR),
``mdt_monitor_bridge`` (read bridge from ``clk_sys`` into one domain) and
``mdt_monitor_spectrum`` (the three spectra in one EBR).

Counter banks
-------------

A bank keeps a 32-bit total per counter in an EBR and a small pending
counter per event input in fabric. A sequencer visits the counters in turn,
one per cycle. For the visited counter it takes the pending count, restarts
the pending counter from zero and adds the count to the total with a
three-stage pipeline: the address is registered, the EBR reads the total,
and the sum is written back from the adder at the end of the third stage.
An event in the cycle of the visit enters the adder as its carry, so no
event is lost.

The pending counters are XNOR shift registers instead of binary counters,
because a step then needs one LUT for the feedback bit and nothing for the
other bits. The sequencer turns the taken state back into a count with one
constant table per bank, built at elaboration by stepping the shift
register. A pending counter of w bits holds 2\ :sup:`w` − 2 events.
Inputs whose events are far apart get a single flag bit instead, and inputs
that can see two events in one round get two bits, which hold two.

A word is written two cycles after its read and read again a round later at
the earliest, and a host read waits until the last visit is written, so a
read never meets a write to the same word. The RAM is therefore declared
without read-during-write bypass (``no_rw_check``), which saves 32 LUTs and
about 70 flip-flops per bank. The register that holds the total read takes
its zero for the first round after a reset from the flip-flops' own reset
input, so the adder needs no multiplexer in front of it. A host read of an
address above the last counter gets the same zero, which is how the
unmapped offsets of a domain are answered. ``read_ack`` and ``read_data`` are
valid in the acknowledge cycle only, and the bridge registers them.

A read from the bridge stops the sequencer for four cycles so the last visit
has been written back before the read. Reads of a bank come at least 12 of
its cycles apart because of the bridge round trip, so the sequencer keeps at
least two thirds of the cycles, and a round takes at most 1.5 times the
number of counters. The pending widths follow from the highest event rate
in one round. A lane delivers at most one character every 2.5 lane cycles,
a hit word every four characters and a realignment every second character.

===========  ==============  ========  ==============  ======  ===============  ========
Bank         Clock           Counters  Pending bits    Round   Most events in   Capacity
                                                       cycles  one round
===========  ==============  ========  ==============  ======  ===============  ========
errors       clk_lane_left   48        5               72      29 (errors)      30
lanes        clk_lane_left   78        5 (48), 1 (30)  117     24 (realign)     30
processing   clk_proc        33        6 (9), 2 (24)   50      50 (late hits)   62
right        clk_lane_right  11        4 (6), 2 (3),   17      7 (code errors)  14
                                       1 (2)
system       clk_sys         11        5 (8), 1 (3)    17      17               30
===========  ==============  ========  ==============  ======  ===============  ========

The single-bit inputs are edges of levels, which come at least an orbit or
a pretrigger frame (25 cycles) apart. The two-bit inputs are the engine
results (RESULTS, RESULTS_FLAGGED) and the trigger's NO_SLOT, NOT_FINISHED
and SENT. An engine can give two results 7 cycles apart, when a slot is
opened again right after its release and the matcher closes the new region
at once, and a third only after the next release. The trigger sends two
events of one cycle, one per pretrigger lane, as pulses in consecutive
cycles, and the events of one lane come at least 25 cycles apart, more than
a round of the right bank. The system bank has no bridge, and its reads are
answered in ``clk_sys``.

Totals are 32 bits and wrap. They are never cleared by the host, so several
readers do not disturb each other. The host takes the difference of two
readings modulo 2\ :sup:`32`, and must read a counter at least once per wrap
(89 s for an error counter at the full character rate). A read returns the
total written so far, so it lags the events by at most one round. A reset of
a domain clears the pending counters. The first round after it writes the
pending counts without reading the RAM, which clears the totals without
losing the events of that round, and the bank answers reads from the end
of that round on.

Chamber rates
-------------

For each chamber the word pulses of its eight lanes are summed over a gate
of 120 237 lane cycles, which is 1.000 ms at the nominal 40.079 MHz bunch
clock. At the end of each gate the sum is copied into the RATE register, so
RATE reads the words of the last complete gate, in kHz. At the full chamber
capacity of 96 M words/s it reads 96 000.

Drift-time spectra
------------------

The spectra are filled from the engine inputs ``hit_valid`` and ``hit_d``,
the matched hits and their offsets d = (t − 32 N) mod 114048 from the
collision crossing N of the region. A chamber delivers at most one matched
word per cycle. When that word matches several open regions it reaches all
of them in the same cycle with a different d, and we count it once, with
the d of its lowest slot. The bin is d / 16 (12.5 ns), 128 bins per
chamber. Matched hits have d < W ≤ 2047, so the bins cover every matched
hit for any MATCH_WINDOW. The full drift time of about 800 ns (1024 r(t)
entries) takes about 64 bins, which places the rising edge at t0 and the
falling edge at the maximum drift time to a bin or better, and the three
spectra of 128 words fit one EBR with the 32-bit counts.

Note that d still contains the t0 of the tube, so the spectrum is that of
d and not of d − t0. The engines compute the r(t) index
clamp(d − t0, 0, 1023) internally and do not bring it out.

Each chamber has a one-word holder in front of a read, add and write
pipeline that takes one word per cycle from the three holders in turn. A
word whose bin is still in the pipeline waits up to two cycles in its
holder. A word that finds its holder full is dropped and counted in
SPECTRUM_LOST, so the counts of a chamber plus its SPECTRUM_LOST always
equal the words delivered. Reads stop the pipeline as in the counter banks.
After a processing reset the 512 words are zeroed, one per cycle, before
reads are answered. The zeroing runs through the same pipeline as an
increment of a bin held at all ones (set by the flip-flops' own set input),
so the write port has no multiplexer. Words that arrive meanwhile wait in
the holders or are counted as lost.

Reading
-------

A request from the register file goes to the bridge of the addressed
domain. The bridge passes the address with a toggle, the domain side reads
its bank, spectrum or rate register and returns the data with a toggle.
Unmapped offsets of the left lane, processing and right lane domains are
read from a bank address above its last counter (127, 63 and 11 to 15), which
returns zero.
Both toggles go through two flip-flops, and both halves of a bridge are
reset when either clock domain is, as the configuration copy of the
register file is. A domain side that is in reset, in the first round of a
bank or zeroing the spectra does not take the request.

``mdt_monitor`` gives up on a request after 96 ``clk_sys`` cycles and then
acknowledges it with zero data. The register file has by then answered the
host with status 3 at its own limit of 64 cycles, and it accepts monitor
requests again once this late acknowledge has come. A read of a domain
whose clock has stopped or whose domain is in one of these states
therefore returns status 3 and never hangs the bus. A request whose bridge
is still busy with an abandoned request waits for it and may time out as
well.

Unmapped offsets in the window read as zero with status 0.

Register map
------------

Word address 0x01000 + offset, read-only, 32 bits. l is the lane 0 to 23
(8 c + lane in chamber), c the chamber 0 to 2, e the engine 0 to 11
(4 c + slot), p the pretrigger lane 0 or 1.

==============  =================  ==================================================
Offset          Name               Counts
==============  =================  ==================================================
0x000 + l       WORDS              Hit words assembled on lane l
0x020 + l       CODE_ERR           Invalid code groups and unexpected control characters
0x040 + l       DISP_ERR           Running-disparity errors
0x060 + l       REALIGN            Changes or losses of the character boundary
0x080 + l       DEAD               Times lane l was declared dead
0x0A0 + c       ORBITS             Orbit markers of chamber c
0x0A4 + c       SYNC_LOSS          Falls of the chamber's synchronized flag
0x0A8 + c       RATE               Words of chamber c in the last 1 ms gate
0x100 + c       LATE_HITS          Matching hits after the deadline
0x104 + c       FORMAT_ERR         Hit words with tube or bcid out of range
0x108 + c       SPECTRUM_LOST      Matched words not entered in the spectrum
0x110 + e       RESULTS            Results of engine e
0x120 + e       RESULTS_FLAGGED    Results of engine e with a quality other than 0
0x200 + p       PT_FRAMES          Pretrigger frames accepted
0x202 + p       PT_CRC_ERR         Pretrigger frames dropped
0x204 + p       PT_CODE_ERR        Code errors on the pretrigger lane
0x206 + p       PT_LOCK_LOSS       Falls of ``pt_locked``
0x208           NO_SLOT            Regions without a free slot
0x209           NOT_FINISHED       Engine results late at the release time
0x20A           SENT               Segment frame releases
0x300 + i       ETH_EVENT          Event i of the Ethernet unit (0 to 7, as numbered
                                   in the Ethernet section)
0x308           BUNCH_LOSS         Falls of ``bunch_ready``
0x309           LINK_LOSS          Falls of the RGMII link bit
0x30A           PHY_INT            Assertions of the PHY interrupt (falls of
                                   ``phy_int_n``)
0x400 + 128 c   SPECTRUM           Bin k of chamber c at 0x400 + 128 c + k,
+ k                                k = d / 16
==============  =================  ==================================================

The counters of 0x000 to 0x0AA, 0x100 to 0x5FF and 0x200 to 0x20A are cleared
by a reset of the left lane, processing and right lane domains. Those of
0x300 to 0x30A are cleared by ``rst_sys`` only.

Ports
-----

===============  ====  ===  ==============  ===============================
Port             Bits  Dir  Clock           Use
===============  ====  ===  ==============  ===============================
ev_word          24    in   clk_lane_left   Pulse per lane
ev_code_err      24    in   clk_lane_left   Pulse per lane
ev_disp_err      24    in   clk_lane_left   Pulse per lane
ev_realign       24    in   clk_lane_left   Pulse per lane
ev_orbit         3     in   clk_lane_left   Pulse per chamber
lane_dead        24    in   clk_lane_left   Level, rises are counted
chamber_synced   3     in   clk_lane_left   Level, falls are counted
ev_late_hit      3     in   clk_proc        Pulse per chamber
ev_format_err    3     in   clk_proc        Pulse per chamber
hit_valid        12    in   clk_proc        Matched hit of each engine
hit_d            204   in   clk_proc        d of each engine's hit
res_valid        12    in   clk_proc        Result pulse of each engine
res_quality      36    in   clk_proc        Quality of each engine's result
ev_frame         2     in   clk_lane_right  Pulse per pretrigger lane
ev_crc_err       2     in   clk_lane_right  Pulse per pretrigger lane
ev_pt_code_err   2     in   clk_lane_right  Pulse per pretrigger lane
ev_no_slot       1     in   clk_lane_right  Pulse
ev_not_finished  1     in   clk_lane_right  Pulse
ev_sent          1     in   clk_lane_right  Pulse
pt_locked        2     in   clk_lane_right  Level, falls are counted
bunch_ready      1     in   clk_sys         Level, falls are counted
ev_rx_frame      8     in   clk_sys         Pulses of the Ethernet unit
link_up          1     in   clk_sys         Level, falls are counted
phy_int          1     in   clk_sys         Level, rises are counted
mon_req          1     in   clk_sys         Read request, one outstanding
mon_addr         12    in   clk_sys         Word offset in the window
mon_ack          1     out  clk_sys         Acknowledge, with mon_rdata
mon_rdata        32    out  clk_sys         Read data
===============  ====  ===  ==============  ===============================

The parameter ``RATE_GATE`` (default 120237) sets the gate in lane cycles.
Testbenches may shorten it.

Resources and timing
--------------------

The unit was synthesized alone with yosys ``synth_ecp5 -nowidelut -top
mdt_monitor``. Logic cells are LUT4 plus two per CCU2C. The unit has no
distributed RAM and no multiplier. Packed cells are the TRELLIS_COMB count
of ``nextpnr-ecp5 --out-of-context --pack-only``, which decides the fit.

==============  ===========  ===========  ======  ======  =====  ======
Version         Packed COMB  Logic cells  LUT4    CCU2C   FF     DP16KD
==============  ===========  ===========  ======  ======  =====  ======
Before the cut               2,732        2,386   173     2,876  6
First cut       2,198        2,120        1,786   167     1,938  6
Now             2,189        2,115        1,787   164     1,938  6
==============  ===========  ===========  ======  ======  =====  ======

The last step writes the bank's test for an address above its last
counter as gates instead of a carry chain, which saves three CCU2C.

By part, from a synthesis of the first cut with the hierarchy kept:

====================  ======  =========
Part                  Before  First cut
====================  ======  =========
lanes bank            546     463
errors bank           477     379
processing bank       367     248
system bank           221     130
right bank            172     106
spectra               348     275
rates, edges, decode  567     492
bridges               27      27
====================  ======  =========

Most of the cut is fixed cost per bank: the RAM bypass that synthesis adds
without ``no_rw_check`` (32 LUTs), the multiplexers for the first round and
the spectrum zeroing, the decode table, which synthesis had built as a chain
of 31 comparators, and the output registers of the read path. A bank now
costs about 83 logic cells plus about 6.2 per wide counter and 1.5 per
single-bit counter. Of the 119 wide counters each takes one LUT for the
feedback bit, one for its clear and about four for the one-hot selection.

Place and route ran out of context with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static``, seeds 1 and 2, each
clock constrained to its target in a pre-pack script.

==================  ==========  ==========  ==========
Clock               Target      Seed 1      Seed 2
==================  ==========  ==========  ==========
``clk_lane_left``   160 MHz     181.0 MHz   183.4 MHz
``clk_lane_right``  160 MHz     192.0 MHz   183.6 MHz
``clk_proc``        107 MHz     167.6 MHz   158.0 MHz
``clk_sys``         133 MHz     194.1 MHz   194.3 MHz
==================  ==========  ==========  ==========

The unit is 539 packed cells over its budget of 1,650 (1,500 plus a tenth
for the spectra), and the spectra alone take 275 logic cells against the 150
of that tenth. The 181 counters of the register map set the floor. Every
event input needs its own pending counter in its own clock, and one wide
counter costs about six logic cells, so the counters alone take about 840
before the banks, the spectra, the rates and the read path. Of the six
logic cells, the clear takes one and the selection of the taken count about
four. The clear cannot go into the flip-flops' own reset input, because a
host read stalls the sequencer and the counter under the turn must then
keep counting. Reading by waiting for the sequencer to pass the addressed
counter would avoid the stall, but a round of the lanes bank is longer than
the 64 cycles in which the register file expects the answer. Free-running
pending counters, with the state last taken kept in the four spare bits of
each EBR word, would save the clear as well, but four bits hold at most 14
events of one round, and the error and realignment counters need 15 to 30.

Merging counters in the register map would bring the unit closer. One
error count per lane in place of CODE_ERR and DISP_ERR saves 24 wide
counters (about 150 logic cells), and per-chamber REALIGN and DEAD counts
save 21 wide and 21 single-bit counters (about 160). Together that gives
about 1,810, still over the budget. Both change the register map and have
not been done.

The spectra are of d, and the specification asks for drift-time spectra of
d − t\ :sub:`0`. The monitors do not see t\ :sub:`0`. The cheapest way is
an engine output with the r(t) index clamp(d − t\ :sub:`0`, 0, 1023) that
each engine already computes, about 10 bits per engine, which the spectra
would take in place of d. That changes the ports of ``mdt_engine`` and
``mdt_monitor``, and in the monitors a 6-bit bin of the index would
replace the 7-bit bin of d and its saturation, at no extra cost. A copy of the t\ :sub:`0` tables in the
monitors instead would need the tube of each hit, about two EBRs for 1,296
tubes, the table writes of the register file, and a 12-bit subtraction per
chamber. Neither has been built.

Verification
------------

The unit testbench (``make tb-monitors``, Icarus Verilog) reads every
counter through the register file and checks:

* Every counter against a count kept by the testbench, with all four
  clocks running at their nominal frequencies and events at the worst-case
  rates of the table above, read after the traffic stops. Reads in the
  middle of traffic are checked never to be ahead of the events.
* The spectra against the testbench's bins with sparse hits (exact), and
  counts plus SPECTRUM_LOST against delivered words with dense hits and
  reads in between.
* RATE with eight lanes of a chamber at one word per five cycles.
* A stopped processing clock (status 3, and the system counters still read
  correctly afterwards), and a reset of the left lane and processing
  domains alone in the middle of traffic with a read in the first cycle
  after each reset ends (status 3 until the first round is written).

It also reads the unmapped offsets 0x0AB, 0x10B, 0x20B, 0x30B, 0x600 and
0xFFF and expects zero. Two spectrum testbenches in the build folder check
the spectra alone with sparse and dense hits. All of them passed on this
version.

Each planted fault below, made in a copy of the RTL, was caught by a
failing run. The last two were run on this version.

=================================================  ================================
Fault                                              Caught by
=================================================  ================================
Spectrum holder not freed when its word is taken   Spectrum testbench
Bank read above the last counter not zeroed        Unmapped reads (0x0AB, 0x10B,
                                                   0x20B read unknown)
Decode table gives 4 for the state of 3 events     27 counter mismatches
=================================================  ================================
