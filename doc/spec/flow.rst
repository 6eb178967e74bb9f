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

Place and route
---------------

``flow/timing.py`` reads the last block of ``Max frequency`` lines in the
nextpnr log (the post-route one) and the report JSON, and prints one row per
clock with its target, its Fmax and the margin. It fails when a clock
fails, when the log holds no such lines, or when routing did not complete.

nextpnr times every path between two constrained clocks, including the
first flop of a synchronizer, because it has no false-path command. Those
rows are listed, not waived.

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
this device, so hold is not checked by this flow, and seeds 3 and 4 were
not run.
