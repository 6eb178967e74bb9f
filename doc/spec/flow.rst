Build flow
==========

The design is built with Yosys, nextpnr-ecp5 and ecppack from the Makefile
at the top of the repository. Each stage writes into its own folder under
``build/`` and is redone only when the content of its inputs changes: a
stamp file holds the SHA-256 of every input file and of the tool version,
and it is rewritten only when that list differs (``flow/stamp.py``). Touching
a file without changing it rebuilds nothing.

Targets
-------

==============  ==============================================  ==========================================
Target          Runs                                            Output
==============  ==============================================  ==========================================
make lint       ``verilator --lint-only -Wall --timing`` on     messages only
                ``rtl/*.v`` and the cell models, top mdt_top
make models     cell-model testbench in Icarus and Verilator    ``build/models/``
make tb-clocks  clock and reset testbench of mdt_top, Icarus    ``build/tb_clocks/``
                and Verilator
make pincheck   ``flow/pincheck.py`` on the LPF, then on        ``build/pins/``
                twelve broken copies that must all fail
make synth      ``yosys -s flow/synth.ys``                      ``build/synth/mdt_top.json``,
                                                                ``resources.txt``
make pack       pin check, then ``nextpnr-ecp5 --pack-only``    ``build/pack/pack.log``
make pnr        ``nextpnr-ecp5 --placer static --seed SEED``    ``build/pnr/seedN/``: ``mdt_top.config``,
                                                                ``report.json``, ``nextpnr.log``,
                                                                ``timing.txt``, ``placed.png``
make bit        ``ecppack --compress``                          ``build/bit/seedN/mdt_top.bit``
make test       ``tests/run_checks.py``                         one ``N passed, N failed`` line
==============  ==============================================  ==========================================

Testbench targets of the units are kept in ``tests/<unit>/<unit>.mk`` and
included by the Makefile, which gives them ``RTL`` (every file in ``rtl/``)
and ``MODELS`` (the cell models).

The committed seed is 1 (``SEED ?= 1``), and ``make pnr SEED=n`` runs
another. Seeds can run side by side because each has its own folder.
nextpnr runs without ``--timing-allow-fail`` and without
``--lpf-allow-unconstrained``, so a missed clock or an unplaced port fails
the stage. ``make pnr`` still writes ``timing.txt`` and the placement
picture before it fails, so the figures of a failed run can be read.

The placement picture is nextpnr's ``--placed-svg`` with the empty bel
outlines removed (they hide the occupied cells at this size), converted to
a 1000-pixel-wide PNG by ``rsvg-convert`` from Debian's ``librsvg2-bin``
package, which must be installed for ``make pnr``. The stage fails if the
PNG reaches 300 kB.

Synthesis
---------

``flow/synth.ys`` reads every file in ``rtl/``, elaborates ``mdt_top`` and
runs ``check -assert`` on the RTL, then ``synth_ecp5 -nowidelut -noflatten``,
flattens the mapped netlist and runs a second ``check -assert``. Any
multiple driver, undriven used wire or combinational loop stops the stage.

We map the units one by one and flatten afterwards because the ``share``
pass of ``synth_ecp5`` on the flattened design did not finish: it had
analysed 43 of 2,227 candidate cells after 13 minutes. With
``-noflatten`` it runs once per module, and the whole design with twelve
engines synthesized in 8 min 53 s. The cost is that constants do not
propagate across unit boundaries. Note that ``opt_clean -purge`` must not
follow the flatten, because it drops the top-level names (``clk_proc`` and
the others) that the LPF's FREQUENCY NET constraints refer to. ``make
pack`` and ``make pnr`` fail if nextpnr reports that it ignored a clock
constraint.

A unit that is still a port-only stub is read by Yosys as a black box. The
script lists these in ``build/synth/stubs.txt``, leaves them out of the RTL
check, and then synthesizes them as empty modules, so their outputs become
constants and the logic behind them is removed. ``resources.txt`` names
them on its last line, so a partial build is never taken for a full one.

``flow/resources.py`` prints the cell counts against the device (83,640
LUT4s, 208 EBRs, 156 multipliers). Carry cells count as two LUT4s each.

Carry chains
~~~~~~~~~~~~

nextpnr-ecp5 (0.11) gives a carry chain a CCU2C of its own at each end
where the end has a net: a feed-in where the first CIN is driven, even by a
constant, and a feed-out where the last COUT has a net, even one without a
load. Yosys leaves a net on every unused carry-out and starts every chain
with a constant carry-in, so each chain paid four logic cells more than its
bits. At commit aa7a005 that was 11,246 of 126,178 packed logic cells.

Two steps of the flow remove most of it. ``flow/arith_map.v`` replaces the
stock ``$alu`` map: where the carry-in is a constant, the low half of the
first CCU2C generates it (LUT4 0, so the cell ignores its CIN, and the LUT2
gives the constant) and the bits start in the high half. Where that leaves
the high half of the last CCU2C free, the final carry comes out as its sum,
so a compare needs no feed-out. A chain of odd width or a compare then costs
one CCU2C less, and a chain of even width the same. After synthesis,
``flow/carry_ends.py`` sets every unused COUT and the CIN of every generated
chain start to no connection in the JSON netlist, which nextpnr then leaves
without feed cells. The CIN of a generated start is never read, so what the
carry wiring of the placed slice brings there does not matter.

On the design of commit aa7a005 the packed count went from 126,178 to
120,348 logic cells (121,816 with the unused carry-outs disconnected alone).
``make arith-check`` proves with Yosys's equivalence passes
(``equiv_simple``, ``equiv_induct``) that the map gives the same function
as the operators of ``tests/flow/arith_ops.v`` (every signedness, odd and
even widths, compares, a variable carry-in, widths of four bits and less),
and that a copy of the map with a wrong generated carry fails. The
gate-level smoke test synthesizes with the same map.

Place and route
---------------

``make pnr`` places with ``--placer static`` and routes with ``router1``.
With five of the twelve engines in place (84% of the logic cells),
router2's overuse fell for 19 passes and then grew, while router1 routed the
same placement in 29 minutes with every clock met
(runs/pnr-7741d70-five-engines). nextpnr also writes the routed netlist,
from which ``flow/placement_units.py`` draws ``units.png``, each tile in the
colour of the unit with most cells in it.

``flow/timing.py`` reads the last block of ``Max frequency`` lines in the
nextpnr log (the post-route one) and the report JSON, and prints one row per
clock with its target, its Fmax and the margin. It fails when a clock
fails, when the log holds no such lines, or when routing did not complete.

nextpnr times every path between two constrained clocks, including the
first flop of a synchronizer, because it has no false-path command. Those
rows are listed, not waived.

Hold and clock crossings
------------------------

nextpnr-ecp5 reports setup figures only, so hold is checked by
``flow/hold.py``, which nextpnr runs after routing (``--post-route``). The
script reads the routed design through nextpnr's Python API and computes,
for every register input, the earliest time at which new data can arrive.
It compares that time with the capture register's hold requirement and
with the clock arrival at both registers as routed.

For one path from a launch register to a capture register in the same
clock domain the slack is::

   slack = launch clock (earliest) + clock to output (min) + data path (min)
           - capture clock (latest) - hold (max) + common clock pessimism

The data path is the sum of the routed net delays and the delay through
every LUT, carry, distributed-RAM or multiplier cell on the way. The clock
arrival at a register is the routed delay from the clock's root through
every buffer on the way (DCCA, ECLKSYNCB, ECLKBRIDGECS, the edge-clock
buffers and any LUT). A root is a PLL output, a CLKDIVF output, an input
pin or a register output. Two paths that share the start of their clock
tree cannot be early and late on the same wires at once, so the difference
between the latest and earliest delay up to the point where the two clock
paths part is credited back (common clock pessimism removal). We work
this credit out over every start point of an endpoint's fan-in only where
the slack without it is below the spread of the capture clock's path.
Elsewhere the slack without the credit is reported, which is the lower of
the two. A clock that
passes through a LUT keeps the root it came from, so a register on a
fabric-delayed copy of a clock is checked against the undelayed one.

Where the figures come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  =================================================
Figure                      Source
==========================  =================================================
Routed net delay            ``ctx.getPipDelay`` for every pip of the route,
                            the smaller of its two figures for the earliest
                            arrival and the larger for the latest
Clock to output, LUT,       Trellis timing database of the speed grade
carry, RAM and multiplier   (``ECP5/timing/speed_N/cells.json``), minimum
delays                      corner
Hold requirement            same database, maximum corner
DCCA, ECLKSYNCB,            no figure anywhere, taken as zero
ECLKBRIDGECS, ECLKBUF
==========================  =================================================

The Python API gives pip delays but no cell delays, so the cell figures are
read from the database that nextpnr's chip database is built from. On
every run we check the route walk against nextpnr. The sum of the pip
maxima to each sink must equal ``ctx.getNetinfoRouteDelay`` for that sink,
or the check fails. On the board all 179,740 routed data sinks agree. nextpnr
returns zero for the sinks of a clock buffer (26,440 on the board), so
there the pips are summed without that comparison.

The following figures have no minimum, or no figure at all, and the script
prints each one as a note when it is used:

* the global clock pips carry one 50 ps figure each in nextpnr's chip
  database, the same for minimum and maximum, because the Trellis database
  has no figures for them. The skew between two
  registers on one global clock is therefore only the difference in pip
  count, about 10 ps on the board. This is the weakest part of the check.
* the I/O logic (IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F) and the distributed-RAM
  write port (TRELLIS_RAMW) have one figure for all corners, used as the
  minimum.
* ODDRX1F has no setup or hold figure, so its data inputs take those of the
  same output flops in OREG mode (hold 0 ps).
* MULT18X18D takes the smallest minimum and the largest maximum over all of
  its register modes. The EBR takes the figures of its own REGMODE, and at
  36 bits the A outputs run on port B's clock and the B inputs on port A's
  clock.
* a register on the falling edge of a clock is checked as if on the rising
  edge. This is pessimistic by half a period.

Clock crossings
~~~~~~~~~~~~~~~

For a path between two clock roots the script reports the smallest and
the largest routed data delay, from the launch register's clock pin to the
capture pin (clock to output, routing and logic, without clock arrival).
There is one row for each ordered pair of clocks, with the endpoints of
both extreme paths. The clock and reset plan can take the maximum as the
bound of each synchronizer. Paths through a distributed RAM that is written
in one clock and read in another start at the write clock (WCK to F).

What is not timed
~~~~~~~~~~~~~~~~~

A path is not timed when it starts at an input pin, at a cell with no
figures in the database (the PLL's LOCK output, for example), or at a
clock used as data, or when a net on it is not routed. Every such path
appears in the report grouped by its reason and clock, and it fails the
check unless ``flow/hold_exceptions.txt`` names it. Each line of that file
is a pattern on the reported reason (``fnmatch``), a ``|`` and the reason
why the path may stay untimed. A line without a reason is an error.

Paths from a register to an output pin are not timed, and the transfers
between ECLK and SCLK inside IDDRX2F and ODDRX2F are not timed either,
because they depend on the start-up order in the clock and reset plan and
not on routing. The edge-clock domain (``clocks.pll_eclk``) has no
register-to-register path in the fabric, so its only entries are the lane
pins.

Running it
~~~~~~~~~~

The script takes its settings from the environment:

================  ========================================================
Variable          Meaning
================  ========================================================
HOLD_SPEED        speed grade passed to nextpnr with ``--speed``, required
HOLD_EXCEPTIONS   exception file, none if unset
HOLD_REPORT       report file, ``hold.txt`` in the working folder if unset
TRELLIS_DB        Trellis database folder, if it is not in
                  ``/usr/local/share/trellis/database``
================  ========================================================

It writes one section per clock (worst hold slack, number of timed
endpoints, the worst path with its terms, and the worst path that starts or
ends in an I/O register), the crossing table, the untimed groups and the
notes. The last line is ``hold: PASS`` or ``hold: FAIL``. It fails on any
negative slack, on any untimed group without an exception, on a route
delay that disagrees with nextpnr, when no register-to-register path is
found, and on any error, including a missing database or ``HOLD_SPEED``.
The script never stops nextpnr, so the other outputs of a failed run are
still written, and ``make pnr`` reads the verdict from the report.
An endpoint is one register input pin, timed on its earliest path, so the
endpoint count is not a count of all paths.

The same script runs on a routed JSON written by nextpnr's ``--write``,
which takes about 3 minutes for the board instead of a new place and
route::

   HOLD_SPEED=8 HOLD_EXCEPTIONS=flow/hold_exceptions.txt HOLD_REPORT=hold.txt \
       nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json routed.json \
       --lpf constraints/mdt_top.lpf --run flow/hold.py

Results on the board
~~~~~~~~~~~~~~~~~~~~

We ran the check on the board with the engines as black boxes, built as in
the run record "Place and route without the engines, seed 1" but from a
later tree, with the committed LPF, ``--placer static --seed 1`` and
``--post-route flow/hold.py``. Place, route and check took 17 min 24 s on
one core, of which the check took 178 s. The clocks met their targets as
in that record (``clk_sys`` 102.83 MHz, ``clk_proc`` 110.24 MHz), and the
check passed.

================  ==============  =========  ====================  =========
Clock             Worst hold      Endpoints  Worst I/O register    I/O
                  slack (ns)                 slack (ns)            endpoints
================  ==============  =========  ====================  =========
clk_lane_left     0.347           22,527     0.565                 96
clk_lane_right    0.347           6,256      0.520                 32
clk_proc          0.347           26,362     none                  0
clk_sys           0.347           9,065      1.140                 100
clk_tx            0.347           552        1.808                 10
eth_rxc           0.347           607        0.587                 10
================  ==============  =========  ====================  =========

Every worst path is a register feeding the M input of the next register
directly: 0.328 ns clock to output, 0.261 ns of routing and 0.232 ns of
hold, with about 10 ps of skew. The untimed groups were the 26 lane pins,
the RGMII and SDRAM data pins, ``board_rst_n``, ``phy_int_n`` and the
LOCK outputs of both PLLs, all 54 covered by exceptions.

Routed data delay of the crossings, against nextpnr's own "Max delay"
line for the same pair:

==================  ==================  =====  ========  ========  =========
From                To                  Paths  Min (ns)  Max (ns)  nextpnr
                                                                   max (ns)
==================  ==================  =====  ========  ========  =========
clk_lane_left       clk_proc            39     0.636     4.371     4.66
clk_lane_left       clk_sys             75     0.639     2.571     2.79
clk_lane_right      clk_proc            52     0.634     1.448     1.18
clk_lane_right      clk_sys             37     0.768     3.157     3.16
clk_proc            clk_lane_left       6      1.734     2.189     2.48
clk_proc            clk_lane_right      886    0.634     3.531     1.65
clk_proc            clk_sys             68     0.632     2.619     2.62
clk_sys             clk_lane_left       37     0.632     3.016     3.30
clk_sys             clk_lane_right      12     0.736     2.411     2.69
clk_sys             clk_proc            82     0.634     3.830     4.09
clk_sys             clk_tx              12     0.636     2.021     2.31
clk_sys             eth_rxc             12     0.632     2.693     2.95
clk_tx              clk_sys             12     0.768     1.365     1.62
eth_rxc             clk_sys             15     0.739     1.247     1.50
==================  ==================  =====  ========  ========  =========

Where the two differ by 0.22 to 0.29 ns, the longest path ends at an LSR
pin, and nextpnr adds the LSR setup time, which our data delay leaves out.
The two rows where our figure is larger start at the write clock of a
distributed-RAM FIFO (``trigger.request_fifo`` and ``trigger.result_fifo``),
whose write-to-read path nextpnr does not time. The longest crossing is
4.37 ns, from the lane reset copy of chamber 1 into the matcher's
``clk_proc`` side.

Failing case
~~~~~~~~~~~~

``flow/hold_bad/`` holds a design that must fail: a register pair whose
capture register is clocked through four LUTs from the launch register's
clock. ``make hold-bad`` places and routes it with the check and passes
only if the report fails on hold slack and on nothing else (its one input
pin is listed in ``flow/hold_bad/exceptions.txt``). On seed 1 it fails
with a slack of -1.642 ns. With the capture register moved onto the
undelayed clock the same rule fails, because the check then passes with
0.359 ns.

Cell models
-----------

``sim/ecp5/`` holds behavioural models of the ECP5 cells that the design
instantiates, written for simulation only (Yosys uses its own cell library
for synthesis). They run in Icarus and in Verilator with ``--timing`` and
use ``timescale 1ps/1ps``, so Verilator needs ``--timescale 1ps/1ps`` for
the RTL files, which have none. What a testbench can rely on:

============  ===============================================================
Cell          Behaviour of the model
============  ===============================================================
EHXPLLL       Outputs are rebuilt on every reference period and follow a
              drifting reference edge for edge. LOCK rises after 16 steady
              periods (within 1 %) and falls within half a period of a
              missing reference edge. Only CLKOP feedback and whole output
              cycles per reference period are modelled, and CPHASE above
              divider minus one delays the output by whole VCO cycles.
ECLKSYNCB     STOP is taken on the falling edge, so the output never has a
              runt pulse.
CLKDIVF       DIV "2.0" only. RST holds CDIVX low. A rising ALIGNWD holds
              the output for one CLKI cycle, a slip of two bits.
DELAYF        25 ps per tap, taps 0 to 127, start at DEL_VALUE. A rising
              MOVE steps one tap up for DIRECTION low and down for
              DIRECTION high, LOADN low returns to DEL_VALUE. CFLAG is high
              at tap 127 when DIRECTION is low and at tap 0 when it is high.
              The delay is a transport delay.
IDDRX2F       Bits are taken on both ECLK edges. On each SCLK rising edge Q0
              to Q3 take the last four, Q0 the oldest (taken 1.5 ECLK
              periods before the edge) and Q3 the one taken on that edge.
              ALIGNWD is ignored.
ODDRX2F       D0 to D3 are loaded on the SCLK rising edge and leave in that
              order, D0 from the next ECLK falling edge, each for half an
              ECLK period.
IDDRX1F       Q0 is the bit of the previous rising SCLK edge, Q1 that of
              the falling edge after it.
ODDRX1F       D0 drives the high phase and D1 the low phase of the same
              SCLK cycle.
ECLKBRIDGECS  A plain multiplexer on SEL.
USRMCLK       Drives its internal net MCLK, for testbenches to probe.
============  ===============================================================

SCLK of the gearbox models must come from CLKDIVF of the same ECLK. The
models rely on SCLK changing one delta after ECLK, as it does there.
``sim/ecp5/tb/ecp5_models_tb.v`` checks the PLL ratios (edge clock within
1 ps of 4166.7 ps), a loopback through ODDRX2F, DELAYF and IDDRX2F at a
fixed latency, a one-bit shift for 84 taps, the tap limits and CFLAG, and
relock on a drifted reference.

Results
-------

These figures come from copies of ``rtl/`` taken while the units were
being written, built with this flow. They show where the design stood,
not its final size.

Synthesis and pack:

=====================================  =========  ========  ====  =====  ===========
Build                                  LUT4 eq.   FF        EBR   MULT   Stubs
=====================================  =========  ========  ====  =====  ===========
Whole design, twelve engines           360,576    128,572   99    138    chamber_rx,
                                       (431 %)    (154 %)                flash, monitor,
                                                                         sdram, spy
Engines left out as stubs              36,556     24,958    45    1      engine, flash,
                                       (43.7 %)   (29.8 %)               sdram, spy
=====================================  =========  ========  ====  =====  ===========

LUT4 equivalents count each carry cell as two LUT4s. The first build does
not fit: one engine alone mapped to about 27,000 LUT4 equivalents
(``mdt_engine`` 6,962 LUT4 and 795 carry cells, ``mdt_engine_fit`` 11,852
LUT4 and 3,234 carry cells), against about 2,600 in the plan. Place and
route was therefore run with the engines as stubs. Without the engines the
design already takes 36,556 LUT4 equivalents, where the plan has 21,800 for
the same units. nextpnr packed it into 41,948 logic cells (50.2 %).

Place and route without the engines, ``--placer static``, about 15 min
each. Runs A and B are seeds 1 and 2 of the first build. Run C is seed 1
after the reset copies went in, on a later copy of ``rtl/`` in which the
monitor and SDRAM controller had also been written (35,285 LUT4
equivalents), so C differs from A in more than the resets.

=================  ==========  ===========  ===========  ===========
Clock              Target MHz  A, Fmax MHz  B, Fmax MHz  C, Fmax MHz
=================  ==========  ===========  ===========  ===========
clk_lane_left      120         121.62       124.81       141.42
clk_lane_right     120         157.90       150.42       156.57
clk_proc           80          107.17       112.21       109.47
clk_sys            100         144.57       138.12       127.45
clk_tx             125         189.21       182.65       176.62
eth_rxc            125         209.12       231.59       228.15
=================  ==========  ===========  ===========  ===========

Every run met every clock, and ``make bit`` packed run A into a
1,015,787-byte bitstream. The edge clocks and ``clk_tx90`` drive only I/O
cells, so nextpnr gives them no Fmax line. In run A the critical path of
``clk_lane_left`` was the reset net from the single ``rst_lane_left`` flop:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source lane_reset_left.rst_out_TRELLIS_FF_Q.Q
   Info:    routing  5.94  6.34 Net rst_lane_left (98,35) -> (3,80)

This led to the reset copies described in the clock and reset plan. In run
C the critical path of ``clk_lane_left`` is lane logic inside
``chamber[2].rx``. The longest crossing path in run A was 5.35 ns, from
``clk_lane_left`` to ``clk_proc``. nextpnr printed no hold analysis for
this device, so hold was not checked in these runs, and seeds 3 and 4 were
not run.
