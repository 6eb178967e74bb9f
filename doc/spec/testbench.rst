Top-level testbench
===================

The top-level testbench runs the real ``mdt_top`` in Verilator, with the
ECP5 cell models of ``sim/ecp5``, and drives it only at its pins and its
register bus. A C++ harness (``tests/top/harness.cpp``) sends every chamber
and pretrigger lane as a 480 Mb/s bit stream from its own 8b/10b encoder,
loads the case's registers and tables, decodes the six segment lanes with
its own decoder and compares every segment frame bit for bit, and in time,
with the case's ``expected.txt``. The harness follows the interface
document, the register file's section and the case format in the
generator's section. The RTL was read only to locate failures.

A thin wrapper, ``tests/top/mdt_top_tb.v``, instantiates ``mdt_top`` with
the behavioural SDRAM of the spy's unit testbench
(``tests/units/sdram/sdram_model.v``) on its SDRAM pins, and exposes the
domain clocks and resets. Most tests load the registers through the
register bus: the wrapper forces ``bus_req``, ``bus_we``, ``bus_addr`` and
``bus_wdata`` of ``mdt_top`` for the whole run while ``tb_bus_forced`` is
high, so ``mdt_eth`` never reaches the bus, and every access still goes
through the decoder, refusal rules and crossings of a host access. The
Ethernet tests leave the bus to ``mdt_eth`` and reach the board only at its
RGMII pins, through a PHY model and a host written in the harness
(``tests/top/rgmii_phy.h`` and ``tests/top/register_client.h``).

Timeline
--------

A case counts time in UI from its own start. The harness places case time 0
at 800 µs after power-up (``start_us`` of a test), on a crossing boundary,
because two things must be done before it:

* the table load, 7,205 register writes at two ``clk_sys`` cycles each, which
  ends with the tables active at about 155 µs;
* delay tuning of all 26 receivers, which scan up to 128 taps at 4.6 µs each.
  All receivers were locked and every chamber synchronized at 595 µs in
  every run without drift.

Before case time 0 every lane sends K28.5 on the character grid of its case
block, and the chamber lanes carry K28.1 at the first character boundary at
or after bunch 0 of each earlier orbit (every 42,768 UI before
``bunch0_ui``), as the interface requires of the multiplexer. Without these
markers the lanes would be declared dead before the case starts.

The bunch clock is exact, with its rising edge at the start of every crossing
of the case grid. The 25 MHz oscillator runs 37 ppm fast and the PHY receive
clock 23 ppm slow, so the system and Ethernet domains drift against the bunch
domains in every test.

Stimulus
--------

Character ``j`` of lane ``N`` starts at ``800 µs + (S + K + 10 j) UI`` plus the
drift, with S and K from the lane's header. A lane whose header has a step
J U sends character J and everything after it U UI later, and the line
holds its last bit over the gap. Characters outside the listed
ones are K28.5. One running disparity is kept from power-up, starting at
RD−. A dead lane is held low. A code group is sent with bit ``a`` first
(``abcdei fghj``), the usual 8b/10b order, which the interface leaves open.
Edges are rounded to 1 ps.

Drift is a common phase modulation of all 26 lanes against the bunch clock,
``A sin(2π t / 40 µs)`` with t from power-up. The ``phase_drift`` test uses
A = 0.4 UI (833 ps), a peak rate of 131 ppm. The receivers must follow a
swing of 0.8 UI every 40 µs from their lock until the end of the case, and
the pretrigger frames of the case arrive near the peak, 0.4 UI later than
without drift.

Register load
-------------

The bus driver follows the bus rules of the register file: a one-cycle
``bus_req``, then a wait for ``bus_ack``, and the next request in the cycle
after the acknowledge at the earliest. A request that sees no acknowledge
within 100 ``clk_sys`` cycles is a miss, and so is any status other than 0
on a case write.

The writes of ``registers.txt`` go out in file order once ``rst_sys`` is low.
Before the TABLE_SWAP write the driver polls STATUS until bit 2 is set,
because a swap requested without the processing domain returns status 3 and
is not recorded. It then polls TABLE_SWAP every 10 µs until it reads 0. If
that has not happened when the first pretrigger frame starts, the test
records a miss. After the swap it polls STATUS every 10 µs until both
pretrigger lanes are locked and the three chambers synchronized, and logs
the time. At the first pretrigger frame it logs STATUS and LANE_DEAD.

Checking
--------

Each segment lane is sampled at its edges. The bits between two edges are
counted on the nominal UI, so a run of bits needs no clock recovery. The
lane aligns on the first K28.5 after case time 0 and from then on every
group must decode. An invalid group, a running-disparity error, a control
character other than K28.5 and K27.7, or a control character inside a frame
is a miss. A frame is K27.7 and nine data characters.

Frames are paired, per lane, in order with the expected frames of that lane.
A missing frame, an extra frame and any byte that differs are misses. For
every pair the harness measures

.. code-block:: text

   offset = t(first bit of the segment K27.7) − t(first bit of the pretrigger K27.7) − 768 UI

with both times at the pins. The pretrigger time includes the lane's skew K
and the drift. The expected S of a case does not include K, so the log also
prints the offset from S. The output can change only on the grid of the
edge clock, while a pretrigger frame arrives at any phase, so a frame is on
time when its offset is within ±1 UI. The ``relock`` test allows ±2 UI, the
one UI of extra tolerance that the architecture allows where a relock
changed the delay taps.

A test passes when it has no miss. The harness prints a line for every
frame, a ``PASS`` or ``FAIL`` line per test, and closes with
``N passed, N failed``. It exits with 1 if any test failed.

Ethernet host
-------------

The PHY model drives ``eth_rxc`` at 125 MHz (23 ppm slow) and changes
``eth_rxd`` and ``eth_rx_ctl`` a quarter period after every RXC edge, as a
PHY with its internal receive delay does. A byte goes out as its low nibble
before the rising edge and its high nibble before the falling edge, with
RX_CTL high on both. Each frame gets seven 0x55, 0xD5 and its FCS, and at
least 12 idle bytes follow. Between frames RX_CTL is low and RXD carries the
in-band status of a 1000 Mb/s full-duplex link that is up (0xD). The model
ignores ``eth_rst_n``, because the PHY reset of 10 ms is longer than any
test. The transmit pins are sampled at both edges of ``eth_txc``.

The host is 02:00:00:00:00:10 at 192.168.1.1, UDP port 40000, and sends the
next frame only after the previous reply has been checked or has timed out
(300 µs). Every frame from the board must have exactly seven preamble bytes
and a start delimiter, no transmit error, 64 to 1518 bytes with a correct
FCS, the host as destination and the board's station address as source.
Replies over IPv4 must have a 20-byte header with a correct checksum,
identification 0, the don't-fragment flag, TTL 64, the board as source and
zero padding. A UDP reply must come from the port the request went to, with
matching lengths and a zero checksum. A register reply must echo the
sequence number, give result 0 and one record per operation, each with the
opcode, zero reserved bits, a completion count that agrees with its status,
and zero data from the first access that failed. A spy reply must echo the
request, report all words read and have exactly the length asked for. A
frame from the board that no request asked for is a miss.

In an Ethernet test the bus operations of the case (the table load, the
STATUS polls, the swap and its poll) are packed into register requests in
their original order. A request holds up to 122 writes, the most that fit in
one 1472-byte payload, and ends after its first read, because a read that
has to be repeated may gate the operations after it. Each record is handed
back to the operation as if it had come from the bus.

``eth_single_region`` runs as follows.

#. An ARP request for 192.168.1.10 at 20 µs, and an ICMP echo request with
   37 bytes of data. The ARP reply and the echo reply are checked field by
   field, and the echo data and identifier must come back unchanged.
#. The table load of ``single_region`` over UDP, then a write of 1 to the
   spy CONTROL register, which arms a record capture.
#. The case itself, with the segment frames checked as in every test.
#. After the case, the spy FILL register is polled until it counts the
   case's records, and STATUS must read running, no overflow and SDRAM
   ready. Each record is read over the spy port and checked word by word
   (below). Four words of the next row in the same bank are read at once
   after it, so the controller must close the open row, and only the reply
   is checked.
#. A burst of the seven configuration registers against the case's values,
   and a burst of 12 from address 0, which must stop with status 1 after
   nine words and give ID, VERSION and the three address registers.
#. An unmapped address, a write to ID and a tube index above 511, each with
   status 1.
#. Ten malformed register requests, one for each cause and code of the
   protocol (odd length, short payload, a payload ending inside an
   operation, opcode, reserved byte, count of a read, count of a burst,
   address, burst past 0x3FFFF, reply size), and a spy request of 8 bytes.
   Each must be answered with its code and no records.
#. A write to SCRATCH, then a request with the same sequence number that
   writes another value and reads SCRATCH. Its reply must be the kept reply
   of the write, and a new read must still give the first value.
#. A write to MAC_LOW, whose reply must already come from the new station
   address, and a write back to the old one.
#. One request that writes 1 to TABLE_SWAP and then a tube entry of chamber
   0. The write must be refused with status 2.
#. ``rst_proc`` forced, then one request that reads PROC_STATUS (status 3),
   requests a swap of chamber 1 (status 3), writes an r(t) entry of chamber
   1 (status 0) and reads STATUS (bit 2 clear). The reset is released at
   the next ``clk_proc`` edge, and PROC_STATUS is polled until it gives
   status 0 with no swap request recorded.
#. A request with a bad FCS, one to 192.168.1.11, one with RX_ER on its
   21st byte and a runt of 56 bytes with a good FCS. None of them may be
   answered within 30 µs.
#. The first 16 words of the tube and r(t) shadow tables of chamber 0,
   which after its swap must hold the case's tables again, and every block
   of the monitor map once, for the log.
#. A raw capture of 48 words of lane 0, polled until done. Every character
   must be K28.5 or K28.1, because the case has ended.
#. The monitor counters: WORDS of every live lane must equal the hit words
   the case sent on it, PT_FRAMES the good pretrigger frames of each lane,
   and the eleven Ethernet counters (0x300 to 0x30A) exactly what the host
   sent: good frames, bad frames, register requests, malformed requests, ARP
   and echo replies and spy requests, with no overflow, bunch-clock loss,
   link loss or PHY interrupt.

At the end the SDRAM model must have counted no timing or protocol error,
and every exchange must be finished within 600 µs after the case.

A spy record is checked against the case and the model:

=========  ==================================================================
Word       Must equal
=========  ==================================================================
0          0x5C, the slot that the record gives and the bcid of the
           pretrigger frame. Bits 23:18 and 15:12 zero.
1          The pretrigger frame's slope, upper half zero
2          The record number, in the order the regions open (arrival at
           the pins, lane 0 first)
3          Complete flag set, bits 30:24 zero
4 + 2 c    Intercept and slope correction of the model's segment, and of
           the segment frame sent on the lane
5 + 2 c    chi2, hits and quality of the model's segment and of the frame
           on the lane
16 + ...   Each recorded hit (the count of word 3, at most 32) must be a hit
           word that the case sent on the chamber's lanes, with a tube of
           the region's table entry, a bcid up to 3563 and
           d = (t − 32 N) mod 114048 below W, and with that d. Bits 31:29
           and 19:17 must be zero, and no sent hit may be used twice. The
           order is free, and the count must be at least the hits of the
           model's fit.
=========  ==================================================================

When the lane carries quality 6 and the model a fit, the segment words are
compared with the model only, because the engine's late result still
reaches the record.

Tests
-----

Every test reads one case folder of ``tests/cases``.

====================  =====================  =================================================
Test                  Case                   Changed by the harness, and what it adds
====================  =====================  =================================================
single_region         single_region
four_in_one_crossing  four_in_one_crossing
back_to_back          back_to_back
fifth_region          fifth_region
bad_crc               bad_crc
late_hits             late_hits
dead_lane             dead_lane              Lane 13 held low. Chambers 0 and 2 must match
                                             their model frames, chamber 1 sends quality 2.
max_deadline          max_deadline           D = 30 from the case's registers
arrival_orders        arrival_orders
phase_drift           back_to_back           0.4 UI drift of every input lane
reset_sys             single_region          ``rst_sys`` forced for 0.4 µs at 40 µs, in the
                                             middle of the table load. DEADLINE is read in
                                             the first cycle after the reset and must give
                                             status 0 and 26. The whole load is then repeated.
reset_proc            single_region          ``rst_proc`` forced for 0.4 µs at case time
                                             600 UI, in hit traffic and before the first
                                             region. PROC_STATUS is read in the first
                                             ``clk_sys`` cycle after the reset and must give
                                             status 0 or 3. The frames must match the case.
reset_lane_left       single_region          ``rst_lane_left`` as above, STATUS read after it
                                             must give status 0. The chambers retune and
                                             miss the marker at ``bunch0_ui``, so every frame
                                             must carry quality 7 with zero fields.
reset_lane_right      single_region          ``rst_lane_right`` as above. The pretrigger
                                             lanes retune for longer than the case lasts, so
                                             no segment frame may be sent.
relock                max_deadline           Bunch clock stopped at 600 µs for 10 µs and
                                             restarted 7 ns later in phase. No register
                                             write after the loss, D = 30 and bank 1 active.
                                             Frames must match the case within ±2 UI.
eth_single_region     single_region          Everything over RGMII, as above. Case time 0 at
                                             2,800 µs, because the table load over UDP ends
                                             at about 2,545 µs.
rejoin_after_window   rejoin_after_window    After the case, SYNC_LOSS of chambers 0 to 2 is
                                             read over the register bus and must give 0, 0
                                             and 1 with status 0.
rejoin_in_window      rejoin_in_window       SYNC_LOSS as in ``rejoin_after_window``. The
                                             frames of chambers 0 and 1 may be listed late,
                                             and chamber 2 must send quality 7 even when its
                                             engine has not finished, so it is never listed.
====================  =====================  =================================================

The domain resets are forced on the outputs of the reset synchronizers in
``mdt_top``, because the top level has no reset input per domain. The force
is released just after a rising edge of the domain's own clock. The net
then keeps its forced value until its synchronizer flop next writes it, so
the harness takes the end of the reset from the net and starts the register
access at that instant, which puts ``bus_req`` in the first ``clk_sys``
cycle after the reset ends. Note that ``rst_sys`` also holds the bunch
domains in reset through ``bunch_hold``, so ``reset_sys`` is a reset of
every domain except Ethernet.

The frames of ``reset_lane_left`` are derived by the harness from the case:
bits 51 to 8 set to zero, quality 7 and a new CRC-8. A lane reset in front
of the first region follows from the measured tuning time and not from a
rule of the specification, so these two tests must change if tuning gets
faster than one case.

Running
-------

.. code-block:: text

   make tb-top                    # build once, every test, TB_TOP_JOBS=4 at a time
   build/tb_top/verilator/Vmdt_top_tb --list
   build/tb_top/verilator/Vmdt_top_tb --jobs 2 single_region relock
   make tb-fourstate              # Icarus, control outputs after reset
   make tb-coverage               # outside CI, line coverage of rtl/
   make tb-gate                   # outside CI, netlist smoke test

``tests/top/top.mk`` holds these targets and is meant to be included by the
root Makefile. The harness forks one process per test, so a test that
crashes is reported as failed and the others go on. Before any test it runs
a self-test of the encoder and decoder (known code groups, and every data
and control character through both disparities) and of the CRC-8 against
the check value 0xF4.

The Verilator build took 1 min 20 s to 1 min 32 s on two cores at ``-O1``. A test takes
33 s of one core (800 µs of start-up and about 15 µs of case),
``relock`` about 60 s and ``eth_single_region`` 2 min 16 s. All 15 tests took 5 min 15 s with two jobs.
``make tb-top`` with four jobs, the CI setting, has not been timed.

Four-state run
~~~~~~~~~~~~~~

``tests/top/fourstate_tb.v`` runs ``mdt_top`` in Icarus with the bunch clock,
the oscillator and the PHY clock running and every lane held low. From
0.5 µs after the last domain leaves reset (``rst_sys``, ``bunch_ready``,
``rst_proc`` and both lane resets) it watches, for 8 µs and at every change,
the segment lanes, every SDRAM output but the data bus, the RGMII transmit
clock, control and data, the LEDs, MDC, the PHY reset and the flash select
and data out. Any X or Z is reported. The target takes about 25 s with the compile.

Gate-level smoke test
~~~~~~~~~~~~~~~~~~~~~

``tests/top/gate.ys`` synthesizes ``rtl/`` with ``synth_ecp5 -nowidelut
-noflatten``, with the stubs handled as in the build flow, and make writes
the netlist to ``build/tb_top/gate/``. The hierarchy is kept so the wrapper
can still reach the register bus and the domain resets by name.

The ECP5 library of the yosys installation (``yosys-config --datdir``,
``lattice/``) has models of LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 and
the I/O cells, but declares DP16KD only as a black box and has MULT18X18D
only among the black boxes of ``cells_bb_ecp5.v``.
``tests/top/gate_models.py`` therefore writes ``cells.v`` into the build
folder. It includes the installed library files, copies the installed
declarations of DP16KD and MULT18X18D with a behavioural body added to
each, and copies ``$_TBUF_`` from the installed ``simcells.v`` for the
SDRAM data bus. Nothing of the installation is copied into the repository.

The bodies implement what the yosys mapping files of this installation
produce, and the script fails on any other parameter value in the netlist:

==========  ================================================================
Cell        Modelled
==========  ================================================================
DP16KD      Widths 1 to 36 on either port, in one 1024 x 18 array (a 36-bit
            row r is the 18-bit words 2r and 2r + 1, and address bit 3
            selects the 9-bit half). NOREG outputs, chip selects tied off,
            clock inversion. Write modes NORMAL, WRITETHROUGH and
            READBEFOREWRITE. A synchronous reset clears the output
            regardless of CE and blocks the write, as the yosys mapping
            assumes. INITVAL must be zero.
MULT18X18D  No input, pipeline or output register. SIGNEDA and SIGNEDB
            select signed or unsigned operands.
==========  ================================================================

``make tb-cells``, one of the unit testbenches, checks both bodies against
RTL of the same kinds (a 36-bit ring RAM on two clocks, table RAMs at 18
and 9 bits with READBEFOREWRITE, and signed, unsigned and mixed products),
which covers every DP16KD configuration of the whole design.

Then the harness is built on the netlist and run on ``single_region``. The
target also runs the RTL harness of ``make tb-top`` on the same case and
requires the segment frame lines of both logs to be equal, bytes and
offsets. Both runs take the list of late frames of ``make tb-top``, so a
listed frame passes only in its exact late form. Both are built from
``rtl/`` as it is when the target runs, so ``rtl/`` must not change between
the synthesis and the RTL build. The target passes when the case passes on
the netlist.

Line coverage
~~~~~~~~~~~~~

``make tb-coverage`` builds the harness with ``--coverage-line``, runs every
test, merges the coverage files with ``verilator_coverage`` and prints the
line coverage of ``rtl/`` with ``tests/top/line_coverage.py``, per file, per
unit and in total, followed by the 15 largest uncovered blocks. A block is
a run of uncovered lines, counting only lines that carry a coverage point.
The target fails below the 90% release target, and on a coverage file that
it cannot read or that holds no line of ``rtl/``.

Results
-------

On commit d21d621, ``make tb-top`` passes all 17 tests. Of the 138 segment
frames, 55 carry the model's bytes and 83 leave on time with quality 6, each
listed in ``tests/top/late_frames.txt``. Every frame leaves within −0.14 to
+0.50 UI of its release time at the pins. The run took 5.4 min in CI with
four jobs, build included.

``make tb-gate`` passes on the same RTL: the netlist sends the same three
segment frames as the RTL in ``single_region``, bytes and offsets, and the
listed late frame of lane 2 in its exact late form. The target took
20 min, synthesis and build included, on a machine shared with place and
route.

``make tb-coverage`` gives 96.6% line coverage of ``rtl/`` on the same RTL,
and 40% of the flash, which has no path from the register map. The largest
other uncovered blocks are an SDRAM precharge of an open row when another
row is asked for and functions that run only at elaboration.

The first runs of these targets, before the design was complete, are in
``runs/2026-12-20-testbench-first-runs.md``.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input and failed as it should:

* a copy of ``fifth_region`` with one byte of a quality 5 frame changed in
  ``expected.txt`` gives a byte miss on exactly that frame, while the same
  frame is equal with the committed file;
* a copy of ``single_region`` with ``1bc*5x`` in ``lanes.txt`` fails with the
  file, line and text;
* ``+plant_x`` forces an X onto segment lane 2 in the four-state run, which
  then reports the segment lanes;
* ``line_coverage.py`` fails on a file without ``rtl/`` lines, on a line
  it cannot read (``DA:2,zz``) and on 50% coverage;
* the Ethernet checks, in three copies of the harness built in the build
  folder and run on ``eth_single_region``. One bit flipped in the last byte
  of every frame from the board gave an FCS miss on every reply, from the
  ARP reply on. One bit flipped in the IPv4 header of the echo reply, with
  the FCS computed again, gave a header checksum miss on that reply only.
  The bad-FCS request sent with a good FCS was answered, which gave an
  unexpected-frame miss, and the Ethernet counters 0x301 and 0x302 then
  differed by one from what the host had counted. An expected slope off by
  one gave a miss on word 1 of the spy record, a bit flipped in the first
  hit word of the spy reply gave a miss on that hit (tube 167 not sent)
  and on the raw capture, and a wrong expected ARP target address, a
  changed echo data byte and a wrong expected sequence number on the
  malformed requests each gave their miss;
* ``gate_models.py`` failed on the first netlist of the whole design with
  ``no simulation model for \$_TBUF_ (16 instances)``, before it copied
  that cell from ``simcells.v``, and on the small test design with
  ``DP16KD RESETMODE("ASYNC") is not modelled``, before the asynchronous
  reset was modelled.

Known gaps
~~~~~~~~~~

* Only ``eth_single_region`` goes through the Ethernet unit, and
  ``rst_tx`` and ``rst_rx`` are not reset alone. A full receive buffer, a
  frame above 1518 bytes and a spy read that times out are not tried, and
  the record capture is checked on one region only.
* The PHY model ignores ``eth_rst_n`` and the RGMII pin timing, because the
  cell models have no delays.
* The flash has no path from the register map, so ``mdt_flash`` is not
  exercised at the top level.
* A reset falls before the first region opens, never with a region open, and
  the two lane resets are checked against derived frames, not model frames.
* The table swap with regions open is not tested here. A write during a
  pending swap is, after the case, with no region open.
* There is no case with a region opened before its chamber saw an orbit
  marker, other than ``reset_lane_left``.
* The gate-level smoke test runs one case, with behavioural models of
  DP16KD and MULT18X18D written in the project and not taken from the
  device vendor. It has no timing, because the cell models have none.
